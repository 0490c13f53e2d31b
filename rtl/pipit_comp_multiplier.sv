module pipit_comp_multiplier (
  input  logic clk,
  input  logic [15:0] sample,
  input  logic [11:0] factor,
  output logic [15:0] product
);

  localparam int WIDTH = 28;
  localparam int ROWS = 13;
  localparam int HALF = WIDTH / 2;

  function automatic logic [WIDTH-1:0] carry_of(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // carries into every bit of a + b + carry_in and out of the top, by a
  // Sklansky prefix tree
  function automatic logic [HALF:0] carries_of(
    input logic [HALF-1:0] a,
    input logic [HALF-1:0] b,
    input logic carry_in
  );
    logic [HALF-1:0] group_generate;
    logic [HALF-1:0] group_propagate;
    logic [3:0] lower;
    group_generate = a & b;
    group_propagate = a ^ b;
    group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);
    for (int level = 0; level < $clog2(HALF); level++) begin
      for (int i = 0; i < HALF; i++) begin
        if (((i >> level) & 1) == 1) begin
          lower = 4'(((i >> level) << level) - 1);
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[lower]);
          group_propagate[i] = group_propagate[i] & group_propagate[lower];
        end
      end
    end
    return {group_generate, carry_in};
  endfunction

  // partial products
  // every row has its sign bit inverted, and the last row adds the matching
  // correction of -2^15 per row (2^27 + 2^15 modulo 2^28) together with the
  // rounding bit 2^9 of the shift by 10
  logic [WIDTH-1:0] row [ROWS];

  always_comb begin
    for (int j = 0; j < ROWS - 1; j++) begin
      row[j] = WIDTH'({~(sample[15] & factor[j]), sample[14:0] & {15{factor[j]}}}) << j;
    end
    row[ROWS-1] = 28'h800_8200;
  end

  // carry-save tree, 13 rows to 2
  logic [WIDTH-1:0] level_1 [9];
  logic [WIDTH-1:0] level_2 [6];
  logic [WIDTH-1:0] level_3 [4];
  logic [WIDTH-1:0] level_4 [3];
  logic [WIDTH-1:0] level_5 [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level_1[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      level_1[2*g+1] = carry_of(row[3*g], row[3*g+1], row[3*g+2]);
    end
    level_1[8] = row[12];

    for (int g = 0; g < 3; g++) begin
      level_2[2*g] = level_1[3*g] ^ level_1[3*g+1] ^ level_1[3*g+2];
      level_2[2*g+1] = carry_of(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level_3[2*g] = level_2[3*g] ^ level_2[3*g+1] ^ level_2[3*g+2];
      level_3[2*g+1] = carry_of(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end

    level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    level_4[1] = carry_of(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];

    level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    level_5[1] = carry_of(level_4[0], level_4[1], level_4[2]);
  end

  // low half of the final add
  // the adds of the low and high halves use only some of their carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HALF:0] low_carries;
  logic [HALF:0] high_carries;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_carries = carries_of(level_5[0][HALF-1:0], level_5[1][HALF-1:0], 1'b0);

  logic [HALF-1:0] high_sum;
  logic [HALF-1:0] high_carry;
  logic [HALF-11:0] low_result;
  logic low_carry;

  always_ff @(posedge clk) begin
    high_sum <= level_5[0][WIDTH-1:HALF];
    high_carry <= level_5[1][WIDTH-1:HALF];
    low_result <= level_5[0][HALF-1:10] ^ level_5[1][HALF-1:10] ^ low_carries[HALF-1:10];
    low_carry <= low_carries[HALF];
  end

  // high half of the final add and saturation
  // the full product fits in 28 bits, so the shifted value leaves the 16-bit
  // range exactly when its three top bits differ
  logic [17:0] shifted;

  assign high_carries = carries_of(high_sum, high_carry, low_carry);
  assign shifted = {high_sum ^ high_carry ^ high_carries[HALF-1:0], low_result};

  always_comb begin
    if (shifted[17:15] == 3'b000 || shifted[17:15] == 3'b111) begin
      product = shifted[15:0];
    end
    else if (shifted[17]) begin
      product = 16'h8000;
    end
    else begin
      product = 16'h7FFF;
    end
  end

endmodule
