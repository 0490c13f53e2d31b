module pipit_fft
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [FFT_CHAINS-1:0] scan_in,
  output logic [FFT_CHAINS-1:0] scan_out,
  input  logic fft_in_advance,
  input  logic fft_in_start,
  input  logic [2*FFT_WIDTH-1:0] fft_in_data,
  input  logic [9:0] fft_in_scale,
  input  logic [META_WIDTH-1:0] fft_in_meta,
  output logic fft_out_valid,
  output logic fft_out_start,
  output logic [2*FFT_WIDTH-1:0] fft_out_data,
  output logic [3:0] fft_out_shift,
  output logic [META_WIDTH-1:0] fft_out_meta
);

  localparam int W = FFT_WIDTH;
  localparam int FRAME_BITS = 14 + META_WIDTH;

  logic reset;
  logic in_advance;
  logic in_start;
  logic [2*W-1:0] in_data;
  logic [9:0] in_scale;
  logic [META_WIDTH-1:0] in_meta;
  logic entry_clk;
  logic entry_frame_clk;
  logic [2*W-1:0] entry_data;
  logic entry_start;
  logic [FRAME_BITS-1:0] entry_frame;
  logic [3:0] scale_count;
  logic [2*W-1:0] stage_data [1:10];
  logic stage_start [1:10];
  logic [FRAME_BITS-1:0] stage_frame [1:10];
  logic stage_restart [1:10];
  logic [2*W-1:0] twiddle_data [1:4];
  logic twiddle_start [1:4];
  logic output_advance;
  logic output_clk;
  logic running;
  logic [12:0] position;
  logic live;

  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_advance <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_advance <= fft_in_advance;
      in_start <= fft_in_start;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fft_in_data;
    in_scale <= fft_in_scale;
    in_meta <= fft_in_meta;
  end

  // entry register, one cycle ahead of the stages' own advance
  pipit_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (in_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data <= in_data;
  end

  always_ff @(posedge entry_clk) begin
    if (reset)
      entry_start <= 1'b0;
    else
      entry_start <= in_start;
  end

  always_comb begin
    scale_count = '0;
    for (int i = 0; i < 10; i++)
      scale_count = scale_count + {3'd0, in_scale[i]};
  end

  pipit_clock_gate u_entry_frame_gate (
    .clk         (clk),
    .enable      ((in_advance & in_start) | reset),
    .test_enable (scan_en),
    .gated_clk   (entry_frame_clk)
  );

  always_ff @(posedge entry_frame_clk) begin
    entry_frame <= {scale_count, in_meta, in_scale};
  end

  // stages and twiddle multipliers
  for (genvar s = 1; s <= 10; s++) begin : g_stage
    logic [2*W-1:0] source_data;
    logic source_start;
    logic [FRAME_BITS-1:0] source_frame;

    if (s == 1) begin : g_entry
      assign source_data = entry_data;
      assign source_start = entry_start;
      assign source_frame = entry_frame;
    end else if (s % 2 == 1) begin : g_twiddled
      assign source_data = twiddle_data[(s-1)/2];
      assign source_start = twiddle_start[(s-1)/2];
      assign source_frame = stage_frame[s-1];
    end else begin : g_chained
      assign source_data = stage_data[s-1];
      assign source_start = stage_start[s-1];
      assign source_frame = stage_frame[s-1];
    end

    pipit_fft_stage #(
      .STAGE      (s),
      .FRAME_BITS (FRAME_BITS)
    ) u_stage (
      .clk          (clk),
      .rst          (reset),
      .scan_en      (scan_en),
      .advance_next (in_advance),
      .in_data      (source_data),
      .in_start     (source_start),
      .in_frame     (source_frame),
      .out_data     (stage_data[s]),
      .out_start    (stage_start[s]),
      .out_frame    (stage_frame[s]),
      .restart      (stage_restart[s])
    );

    if (s % 2 == 0 && s < 10) begin : g_twiddle
      pipit_fft_twiddle #(
        .PAIR (s / 2 - 1)
      ) u_twiddle (
        .clk          (clk),
        .rst          (reset),
        .scan_en      (scan_en),
        .advance_next (in_advance),
        .restart      (stage_restart[s]),
        .in_data      (stage_data[s]),
        .in_start     (stage_start[s]),
        .out_data     (twiddle_data[s/2]),
        .out_start    (twiddle_start[s/2])
      );
    end
  end

  // output frame
  always_ff @(posedge clk) begin
    if (reset)
      output_advance <= 1'b0;
    else
      output_advance <= in_advance;
  end

  pipit_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  assign live = stage_start[10] | running;

  always_ff @(posedge output_clk) begin
    if (reset) begin
      running <= 1'b0;
      position <= '0;
    end else begin
      running <= stage_start[10] | (running & (position != 13'(FRAME_SLOTS - 1)));
      position <= stage_start[10] ? 13'd1 : position + 1'b1;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      fft_out_valid <= 1'b0;
      fft_out_start <= 1'b0;
    end else begin
      fft_out_valid <= output_advance & live;
      fft_out_start <= output_advance & stage_start[10];
    end
  end

  always_ff @(posedge clk) begin
    fft_out_data <= stage_data[10];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fft_out_shift <= '0;
      fft_out_meta <= '0;
    end else if (output_advance & stage_start[10]) begin
      fft_out_shift <= stage_frame[10][FRAME_BITS-1 -: 4];
      fft_out_meta <= stage_frame[10][10 +: META_WIDTH];
    end
  end

endmodule
