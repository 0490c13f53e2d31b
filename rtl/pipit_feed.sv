module pipit_feed
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [9:0] fft_scale,

  input  logic comp_valid,
  input  logic [BEAT_WIDTH-1:0] comp_data,
  input  logic comp_strobe,
  input  logic comp_body,
  input  logic comp_window_start,
  input  logic comp_abandon,
  input  logic [SYMBOL_TAG_WIDTH-1:0] comp_tag,

  output logic fft_in_advance,
  output logic fft_in_start,
  output logic [2*FFT_WIDTH-1:0] fft_in_data,
  output logic [9:0] fft_in_scale,
  output logic [META_WIDTH-1:0] fft_in_meta,

  output logic feed_abandon,
  output logic [SYMBOL_TAG_WIDTH-1:0] feed_abandon_tag,
  output logic feed_symbol_start,
  output logic [SYMBOL_TAG_WIDTH-1:0] feed_symbol_tag
);

  // slot sequence
  // slot 0 of a body beat is taken in the cycle of comp_valid and slots 1 to 7
  // in the seven cycles after it, from comp_data, which holds the beat until
  // the next one
  logic beat_in;
  logic serial;
  logic [2:0] slot;
  logic slot_now;
  logic [2:0] slot_select;

  assign beat_in = comp_valid & comp_body;
  assign slot_now = beat_in | serial;
  assign slot_select = beat_in ? 3'd0 : slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      serial <= 1'b0;
      slot <= 3'd0;
    end
    else if (beat_in) begin
      serial <= 1'b1;
      slot <= 3'd1;
    end
    else if (serial) begin
      serial <= slot != 3'd7;
      slot <= slot + 3'd1;
    end
  end

  // frame position
  logic in_frame;
  logic [9:0] frame_beats;
  logic last_beat;
  logic [1:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_beats <= 10'd0;
      last_beat <= 1'b0;
      window <= 2'd0;
    end
    else if (beat_in) begin
      if (comp_window_start) begin
        in_frame <= 1'b1;
        frame_beats <= 10'd1;
        last_beat <= 1'b0;
        window <= comp_strobe ? 2'd0 : window + 2'd1;
      end
      else begin
        frame_beats <= frame_beats + 10'd1;
        last_beat <= frame_beats == 10'd1023;
      end
    end
    else if (serial & slot == 3'd7 & last_beat) begin
      in_frame <= 1'b0;
    end
  end

  // rounding to one bit less than the fft width
  logic [2*SAMPLE_WIDTH-1:0] sample;
  logic [FFT_WIDTH-1:0] rounded_re;
  logic [FFT_WIDTH-1:0] rounded_im;

  assign sample = comp_data[2*SAMPLE_WIDTH*slot_select +: 2*SAMPLE_WIDTH];

  pipit_feed_round #(
    .WIDTH (FFT_WIDTH)
  ) u_round_re (
    .sample  (sample[SAMPLE_WIDTH-1:0]),
    .rounded (rounded_re)
  );

  pipit_feed_round #(
    .WIDTH (FFT_WIDTH)
  ) u_round_im (
    .sample  (sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
    .rounded (rounded_im)
  );

  // slot register
  // the data register loads zero in the cycle after the last slot and then
  // stops, so the flush slots between frames carry zero
  logic slot_last;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_last <= 1'b0;
    end
    else begin
      slot_last <= slot_now;
    end
  end

  pipit_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (slot_now | slot_last | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (slot_now & !rst) begin
      fft_in_data <= {rounded_im, rounded_re};
    end
    else begin
      fft_in_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_in_advance <= 1'b0;
      fft_in_start <= 1'b0;
    end
    else begin
      fft_in_advance <= slot_now | !in_frame;
      fft_in_start <= beat_in & comp_window_start;
    end
  end

  // frame tags, fixed for every window of a symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_in_scale <= '0;
      fft_in_meta <= '0;
    end
    else if (beat_in & comp_window_start) begin
      if (comp_strobe) begin
        fft_in_scale <= fft_scale;
        fft_in_meta <= {2'd0, comp_tag};
      end
      else begin
        fft_in_meta <= {window + 2'd1, comp_tag};
      end
    end
  end

  // symbol events to the power unit
  logic [SYMBOL_TAG_WIDTH-1:0] current_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_abandon <= 1'b0;
      feed_symbol_start <= 1'b0;
      feed_abandon_tag <= '0;
      feed_symbol_tag <= '0;
      current_tag <= '0;
    end
    else begin
      feed_abandon <= comp_valid & comp_strobe & comp_abandon;
      feed_symbol_start <= beat_in & comp_strobe;
      if (comp_valid & comp_strobe) begin
        feed_abandon_tag <= current_tag;
        feed_symbol_tag <= comp_tag;
      end
      if (comp_valid) begin
        current_tag <= comp_tag;
      end
    end
  end

endmodule
