module pipit_power_convert
  import pipit_pkg::*;
#(
  parameter int WIDTH = 2 * FFT_WIDTH
) (
  input  logic clk,
  input  logic [WIDTH-1:0] value,
  input  logic [3:0] shift,
  output logic [15:0] code
);

  logic [5:0] exponent;
  logic [5:0] first_exponent;
  logic [WIDTH-1:0] first_value;
  logic [4:0] first_shift;
  logic [9:0] mantissa;
  logic [5:0] corrected;

  // leading one
  always_comb begin
    exponent = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i])
        exponent = 6'(i + 1);
    end
  end

  always_ff @(posedge clk) begin
    first_exponent <= exponent;
    first_value <= value;
    first_shift <= {shift, 1'b0};
  end

  // truncated mantissa and scaling correction
  always_comb begin
    mantissa = 10'({first_value, 11'b0} >> first_exponent);
    corrected = first_exponent + 6'(first_shift);
  end

  always_ff @(posedge clk) begin
    if (first_exponent == '0)
      code <= '0;
    else
      code <= {corrected, mantissa};
  end

endmodule
