module pipit_fft_twiddle
  import pipit_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic advance_next,
  input  logic restart,
  input  logic [2*FFT_WIDTH-1:0] in_data,
  input  logic in_start,
  output logic [2*FFT_WIDTH-1:0] out_data,
  output logic out_start
);

  localparam int W = FFT_WIDTH;
  localparam int POINT_BITS = 10 - 2 * PAIR;
  localparam int INDEX_BITS = POINT_BITS - 2;
  localparam int COUNT_BITS = POINT_BITS + 3;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int SUM = W + 16;
  // rounding half of rshift(v, 14), less the sign offsets of the booth rows
  localparam longint OFFSET = 8192 - 2 * 21845 * (longint'(1) << W);
  localparam logic signed [W+1:0] HIGH = (W+2)'((2 ** (W - 1)) - 1);
  localparam logic signed [W+1:0] LOW = -HIGH - 1;

  logic advance;
  logic slot_clk;
  logic [COUNT_BITS-1:0] count;
  logic [1:0] quarter;
  logic [INDEX_BITS-1:0] index;
  logic [9:0] multiple;
  logic [9:0] exponent;
  logic [7:0] residue;
  logic [1:0] fold_quadrant;
  logic fold_swap;
  logic [7:0] fold_octant;
  logic [1:0] octant_quadrant;
  logic octant_swap;
  logic [7:0] octant;
  logic [14:0] rom_cosine;
  logic [14:0] rom_sine;
  logic [1:0] value_quadrant;
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;
  logic negative_re;
  logic negative_im;
  logic [DIGITS-1:0] one_re;
  logic [DIGITS-1:0] two_re;
  logic [DIGITS-1:0] sign_re;
  logic [DIGITS-1:0] one_im;
  logic [DIGITS-1:0] two_im;
  logic [DIGITS-1:0] sign_im;
  logic [W-1:0] data_re;
  logic [W-1:0] data_im;
  logic [ROWS*SUM-1:0] rows_re;
  logic [ROWS*SUM-1:0] rows_im;
  logic [4*SUM-1:0] reduced_re;
  logic [4*SUM-1:0] reduced_im;
  logic [4*SUM-1:0] saved_re;
  logic [4*SUM-1:0] saved_im;
  logic [2*SUM-1:0] pair_re;
  logic [2*SUM-1:0] pair_im;
  logic start_product;
  // only the carry out of the bits below the rounding point is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] low_re;
  logic [14:0] low_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic carry_re;
  logic carry_im;
  logic [W+1:0] high_re [2];
  logic [W+1:0] high_im [2];
  logic [W+1:0] shifted_re;
  logic [W+1:0] shifted_im;
  logic start_sum;

  function automatic logic [W-1:0] fit(input logic signed [W+1:0] value);
    if (value > HIGH)
      return HIGH[W-1:0];
    else if (value < LOW)
      return LOW[W-1:0];
    else
      return value[W-1:0];
  endfunction

  function automatic logic [SUM-1:0] booth_row(
    input logic [W-1:0] data,
    input logic one,
    input logic two,
    input logic negative,
    input logic carry,
    input int digit
  );
    logic [W:0] chosen;
    logic [W:0] flipped;
    logic [SUM-1:0] row;
    if (one)
      chosen = {data[W-1], data};
    else if (two)
      chosen = {data, 1'b0};
    else
      chosen = '0;
    flipped = chosen ^ {(W+1){negative}};
    row = SUM'({~flipped[W], flipped[W-1:0]}) << (2 * digit);
    if (digit > 0)
      row[2*digit-2] = carry;
    return row;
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

  // twiddle position, restarted four slots ahead of the first product
  always_ff @(posedge slot_clk) begin
    if (rst | restart)
      count <= '0;
    else
      count <= count + 1'b1;
  end

  // exponent i * t(q) * 4^p with t = (0, 2, 1, 3)
  assign quarter = count[COUNT_BITS-1 -: 2];
  assign index = count[3 +: INDEX_BITS];

  always_comb begin
    case (quarter)
      2'd0: multiple = '0;
      2'd1: multiple = 10'(index) << 1;
      2'd2: multiple = 10'(index);
      default: multiple = 10'(index) + (10'(index) << 1);
    endcase
  end

  always_ff @(posedge slot_clk) begin
    exponent <= multiple << (2 * PAIR);
  end

  // fold into the first octant
  assign residue = exponent[7:0];
  assign fold_quadrant = exponent[9:8];
  assign fold_swap = residue > 8'd128;
  assign fold_octant = fold_swap ? 8'(9'd256 - 9'(residue)) : residue;

  always_ff @(posedge slot_clk) begin
    octant_quadrant <= fold_quadrant;
    octant_swap <= fold_swap;
    octant <= fold_octant;
  end

  pipit_fft_twiddle_rom u_rom (
    .index  (octant),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge slot_clk) begin
    value_quadrant <= octant_quadrant;
    cosine <= octant_swap ? rom_sine : rom_cosine;
    sine <= octant_swap ? rom_cosine : rom_sine;
  end

  // radix-4 booth digits of the weights, the sign taken into each digit
  assign magnitude_re = {1'b0, value_quadrant[0] ? sine : cosine};
  assign magnitude_im = {1'b0, value_quadrant[0] ? cosine : sine};
  assign negative_re = value_quadrant[0] ^ value_quadrant[1];
  assign negative_im = ~value_quadrant[1];

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] bits_re;
    logic [2:0] bits_im;

    if (k == 0) begin : g_first
      assign bits_re = {magnitude_re[1:0], 1'b0};
      assign bits_im = {magnitude_im[1:0], 1'b0};
    end else begin : g_next
      assign bits_re = magnitude_re[2*k+1:2*k-1];
      assign bits_im = magnitude_im[2*k+1:2*k-1];
    end

    always_ff @(posedge slot_clk) begin
      one_re[k] <= bits_re[1] ^ bits_re[0];
      two_re[k] <= (bits_re == 3'b100) | (bits_re == 3'b011);
      sign_re[k] <= bits_re[2] ^ negative_re;
      one_im[k] <= bits_im[1] ^ bits_im[0];
      two_im[k] <= (bits_im == 3'b100) | (bits_im == 3'b011);
      sign_im[k] <= bits_im[2] ^ negative_im;
    end
  end

  // partial products of re = ar * wr - ai * wi and im = ar * wi + ai * wr
  assign data_re = in_data[W-1:0];
  assign data_im = in_data[2*W-1:W];

  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic previous_re;
    logic previous_im;
    logic previous_minus;

    if (k == 0) begin : g_first
      assign previous_re = 1'b0;
      assign previous_im = 1'b0;
      assign previous_minus = 1'b0;
    end else begin : g_next
      assign previous_re = sign_re[k-1];
      assign previous_im = sign_im[k-1];
      assign previous_minus = ~sign_im[k-1];
    end

    assign rows_re[k*SUM +: SUM] = booth_row(data_re, one_re[k], two_re[k], sign_re[k], previous_re, k);
    assign rows_re[(DIGITS+k)*SUM +: SUM] = booth_row(data_im, one_im[k], two_im[k], ~sign_im[k], previous_minus, k);
    assign rows_im[k*SUM +: SUM] = booth_row(data_re, one_im[k], two_im[k], sign_im[k], previous_im, k);
    assign rows_im[(DIGITS+k)*SUM +: SUM] = booth_row(data_im, one_re[k], two_re[k], sign_re[k], previous_re, k);
  end

  assign rows_re[2*DIGITS*SUM +: SUM] = SUM'(sign_re[DIGITS-1]) << (2 * DIGITS - 2);
  assign rows_re[(2*DIGITS+1)*SUM +: SUM] = SUM'({~sign_im[DIGITS-1]}) << (2 * DIGITS - 2);
  assign rows_re[(2*DIGITS+2)*SUM +: SUM] = SUM'(OFFSET);
  assign rows_im[2*DIGITS*SUM +: SUM] = SUM'(sign_im[DIGITS-1]) << (2 * DIGITS - 2);
  assign rows_im[(2*DIGITS+1)*SUM +: SUM] = SUM'(sign_re[DIGITS-1]) << (2 * DIGITS - 2);
  assign rows_im[(2*DIGITS+2)*SUM +: SUM] = SUM'(OFFSET);

  // carry-save sums, then the carry-propagate add
  pipit_fft_compressor #(
    .WIDTH   (SUM),
    .INPUTS  (ROWS),
    .OUTPUTS (4)
  ) u_tree_re (
    .rows_in  (rows_re),
    .rows_out (reduced_re)
  );

  pipit_fft_compressor #(
    .WIDTH   (SUM),
    .INPUTS  (ROWS),
    .OUTPUTS (4)
  ) u_tree_im (
    .rows_in  (rows_im),
    .rows_out (reduced_im)
  );

  always_ff @(posedge slot_clk) begin
    saved_re <= reduced_re;
    saved_im <= reduced_im;
  end

  pipit_fft_compressor #(
    .WIDTH   (SUM),
    .INPUTS  (4),
    .OUTPUTS (2)
  ) u_last_re (
    .rows_in  (saved_re),
    .rows_out (pair_re)
  );

  pipit_fft_compressor #(
    .WIDTH   (SUM),
    .INPUTS  (4),
    .OUTPUTS (2)
  ) u_last_im (
    .rows_in  (saved_im),
    .rows_out (pair_im)
  );

  // the lower bits give the carry into the rounding point, the upper sum waits one slot
  assign low_re = {1'b0, pair_re[13:0]} + {1'b0, pair_re[SUM+13:SUM]};
  assign low_im = {1'b0, pair_im[13:0]} + {1'b0, pair_im[SUM+13:SUM]};

  always_ff @(posedge slot_clk) begin
    carry_re <= low_re[14];
    carry_im <= low_im[14];
    high_re[0] <= pair_re[SUM-1:14];
    high_re[1] <= pair_re[2*SUM-1:SUM+14];
    high_im[0] <= pair_im[SUM-1:14];
    high_im[1] <= pair_im[2*SUM-1:SUM+14];
  end

  // upper sum and saturation
  assign shifted_re = high_re[0] + high_re[1] + (W+2)'(carry_re);
  assign shifted_im = high_im[0] + high_im[1] + (W+2)'(carry_im);

  always_ff @(posedge slot_clk) begin
    out_data <= {fit(shifted_im), fit(shifted_re)};
  end

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      start_product <= 1'b0;
      start_sum <= 1'b0;
      out_start <= 1'b0;
    end else begin
      start_product <= in_start;
      start_sum <= start_product;
      out_start <= start_sum;
    end
  end

endmodule
