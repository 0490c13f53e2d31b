module pipit_comp_multiplier (
  input  logic clk,
  input  logic [15:0] sample,
  input  logic [11:0] factor,
  output logic [15:0] product
);

  // partial products of the three factor nibbles
  // the rounding constant of the shift by 10 is added to the low product,
  // whose four low bits never carry into the others and are not kept
  logic signed [19:0] partial_low;
  logic signed [15:0] partial_low_upper;
  logic signed [19:0] partial_middle;
  logic signed [19:0] partial_high;

  assign partial_low = $signed(sample) * $signed({1'b0, factor[3:0]}) + 20'sd512;

  always_ff @(posedge clk) begin
    partial_low_upper <= 16'(partial_low >>> 4);
    partial_middle <= $signed(sample) * $signed({1'b0, factor[7:4]});
    partial_high <= $signed(sample) * $signed({1'b0, factor[11:8]});
  end

  // sum, shift and saturation
  logic signed [23:0] sum;
  logic signed [17:0] shifted;

  assign sum = (24'(partial_high) <<< 4) + 24'(partial_middle) + 24'(partial_low_upper);
  assign shifted = 18'(sum >>> 6);

  always_comb begin
    if (shifted > 18'sd32767) begin
      product = 16'h7FFF;
    end
    else if (shifted < -18'sd32768) begin
      product = 16'h8000;
    end
    else begin
      product = shifted[15:0];
    end
  end

endmodule
