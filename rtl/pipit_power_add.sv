module pipit_power_add (
  input  logic clk,
  input  logic [15:0] first,
  input  logic [15:0] second,
  output logic [15:0] sum
);

  logic [15:0] larger;
  logic [15:0] smaller;
  logic [5:0] difference;

  logic [5:0] aligned_exponent;
  logic [10:0] larger_mantissa;
  logic [10:0] smaller_mantissa;
  logic [3:0] alignment;

  logic [10:0] shifted;
  logic [11:0] total;

  // order by exponent alone, since equal exponents need no alignment
  always_comb begin
    if (first[15:10] >= second[15:10]) begin
      larger = first;
      smaller = second;
    end else begin
      larger = second;
      smaller = first;
    end
    difference = larger[15:10] - smaller[15:10];
  end

  always_ff @(posedge clk) begin
    aligned_exponent <= larger[15:10];
    larger_mantissa <= {larger[15:10] != '0, larger[9:0]};
    smaller_mantissa <= {smaller[15:10] != '0, smaller[9:0]};
    if (difference > 6'd11)
      alignment <= 4'd11;
    else
      alignment <= difference[3:0];
  end

  // aligned add, bits below the larger operand's last mantissa bit dropped
  always_comb begin
    shifted = smaller_mantissa >> alignment;
    total = {1'b0, larger_mantissa} + {1'b0, shifted};
  end

  always_ff @(posedge clk) begin
    if (total[11])
      sum <= {aligned_exponent + 6'd1, total[10:1]};
    else
      sum <= {aligned_exponent, total[9:0]};
  end

endmodule
