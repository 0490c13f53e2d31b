module pipit_fft_stage
  import pipit_pkg::*;
#(
  parameter int STAGE = 1,
  parameter int FRAME_BITS = 20
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic advance_next,
  input  logic [2*FFT_WIDTH-1:0] in_data,
  input  logic in_start,
  input  logic [FRAME_BITS-1:0] in_frame,
  output logic [2*FFT_WIDTH-1:0] out_data,
  output logic out_start,
  output logic [FRAME_BITS-1:0] out_frame,
  output logic restart
);

  localparam int W = FFT_WIDTH;
  localparam int DELAY = (FFT_POINTS / 2 * ANTENNAS) >> (STAGE - 1);
  localparam int MODE_BIT = $clog2(DELAY);
  localparam int PHASE_BITS = MODE_BIT + 2;
  localparam int LEAD = 4;
  localparam logic signed [W+1:0] HIGH = (W+2)'((2 ** (W - 1)) - 1);
  localparam logic signed [W+1:0] LOW = -HIGH - 1;

  logic advance;
  logic slot_clk;
  logic frame_clk;
  logic emit_clk;
  logic [2*W-1:0] b;
  logic start_b;
  logic [PHASE_BITS-1:0] phase;
  logic armed;
  logic emit;
  logic mode;
  logic halve;
  logic [FRAME_BITS-1:0] frame;
  logic [2*W-1:0] a;
  logic [2*W-1:0] push;
  logic [2*W-1:0] total;
  logic signed [W+1:0] carry;
  logic signed [W+1:0] sum_re;
  logic signed [W+1:0] sum_im;
  logic signed [W+1:0] difference_re;
  logic signed [W+1:0] difference_im;

  function automatic logic [W-1:0] fit(input logic signed [W+1:0] value);
    if (value > HIGH)
      return HIGH[W-1:0];
    else if (value < LOW)
      return LOW[W-1:0];
    else
      return value[W-1:0];
  endfunction

  // halving adds the carry of rshift(v, 1) into the butterfly adder
  function automatic logic [W-1:0] scale_fit(input logic signed [W+1:0] value, input logic scaled);
    if (scaled)
      return fit(value >>> 1);
    else
      return fit(value);
  endfunction

  function automatic logic [W-1:0] negate(input logic [W-1:0] value);
    logic signed [W+1:0] widened;
    widened = -{{2{value[W-1]}}, value};
    return fit(widened);
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  pipit_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // butterfly input and frame phase
  if (STAGE % 2 == 0) begin : g_rotate
    logic [PHASE_BITS-1:0] phase_next;
    logic rotate;

    assign phase_next = in_start ? '0 : phase + 1'b1;
    assign rotate = phase_next[MODE_BIT] & phase_next[MODE_BIT+1];

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        phase <= '0;
        start_b <= 1'b0;
      end else begin
        phase <= phase_next;
        start_b <= in_start;
      end
    end

    // the second quarter of each half block is taken times -j
    always_ff @(posedge slot_clk) begin
      if (rotate)
        b <= {negate(in_data[W-1:0]), in_data[2*W-1:W]};
      else
        b <= in_data;
    end
  end else begin : g_direct
    logic [PHASE_BITS-1:0] count;

    assign phase = in_start ? '0 : count;
    assign b = in_data;
    assign start_b = in_start;

    always_ff @(posedge slot_clk) begin
      if (rst)
        count <= '0;
      else
        count <= phase + 1'b1;
    end
  end

  // start token
  assign emit = armed & (phase == PHASE_BITS'(DELAY));
  assign restart = armed & (phase == PHASE_BITS'(DELAY - LEAD));

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      armed <= 1'b0;
      out_start <= 1'b0;
    end else begin
      armed <= start_b | (armed & ~emit);
      out_start <= emit;
    end
  end

  // frame words of the active and the emitted frame
  pipit_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((advance & start_b) | rst),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= in_frame;
  end

  pipit_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      ((advance & emit) | rst),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    out_frame <= frame;
  end

  // butterfly
  assign mode = phase[MODE_BIT];
  assign halve = frame[STAGE-1];
  assign carry = (W+2)'($signed({1'b0, halve}));
  assign sum_re = (W+2)'($signed(a[W-1:0])) + (W+2)'($signed(b[W-1:0])) + carry;
  assign sum_im = (W+2)'($signed(a[2*W-1:W])) + (W+2)'($signed(b[2*W-1:W])) + carry;
  assign difference_re = (W+2)'($signed(a[W-1:0])) - (W+2)'($signed(b[W-1:0])) + carry;
  assign difference_im = (W+2)'($signed(a[2*W-1:W])) - (W+2)'($signed(b[2*W-1:W])) + carry;
  assign total = {scale_fit(sum_im, halve), scale_fit(sum_re, halve)};
  assign push = mode ? {scale_fit(difference_im, halve), scale_fit(difference_re, halve)} : b;

  always_ff @(posedge slot_clk) begin
    if (mode)
      out_data <= total;
    else
      out_data <= a;
  end

  // delay line
  if (STAGE <= 3) begin : g_wide
    pipit_fft_delay_sp #(
      .SAMPLE (2 * W),
      .DELAY  (DELAY),
      .LANES  (4),
      .BANKS  (DELAY / 1024),
      .WORD   (128)
    ) u_line (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .advance      (advance),
      .advance_next (advance_next),
      .push_data    (push),
      .pop_data     (a)
    );
  end else if (STAGE == 4) begin : g_narrow
    pipit_fft_delay_sp #(
      .SAMPLE (2 * W),
      .DELAY  (DELAY),
      .LANES  (2),
      .BANKS  (1),
      .WORD   (64)
    ) u_line (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .advance      (advance),
      .advance_next (advance_next),
      .push_data    (push),
      .pop_data     (a)
    );
  end else if (STAGE <= 8) begin : g_two_port
    pipit_fft_delay_2p #(
      .SAMPLE (2 * W),
      .DELAY  (DELAY),
      .LANES  ((STAGE <= 6) ? 2 : 1),
      .WORD   ((STAGE == 8) ? 46 : 64)
    ) u_line (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .advance      (advance),
      .advance_next (advance_next),
      .push_data    (push),
      .pop_data     (a)
    );
  end else begin : g_flops
    pipit_fft_delay_reg #(
      .SAMPLE (2 * W),
      .DELAY  (DELAY)
    ) u_line (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .advance   (advance),
      .push_data (push),
      .pop_data  (a)
    );
  end

endmodule
