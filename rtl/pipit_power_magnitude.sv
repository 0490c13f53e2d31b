module pipit_power_magnitude
  import pipit_pkg::*;
#(
  parameter int WIDTH = FFT_WIDTH
) (
  input  logic clk,
  input  logic signed [WIDTH-1:0] real_part,
  input  logic signed [WIDTH-1:0] imag_part,
  output logic [2*WIDTH-1:0] power
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic signed [HIGH-1:0] real_high;
  logic [LOW-1:0] real_low;
  logic signed [HIGH-1:0] imag_high;
  logic [LOW-1:0] imag_low;

  logic [2*HIGH-1:0] real_hh;
  logic signed [WIDTH:0] real_hl;
  logic [2*LOW-1:0] real_ll;
  logic [2*HIGH-1:0] imag_hh;
  logic signed [WIDTH:0] imag_hl;
  logic [2*LOW-1:0] imag_ll;

  logic signed [2*WIDTH+1:0] sum;

  assign real_high = real_part[WIDTH-1:LOW];
  assign real_low = real_part[LOW-1:0];
  assign imag_high = imag_part[WIDTH-1:LOW];
  assign imag_low = imag_part[LOW-1:0];

  // partial products, x = high * 2^LOW + low
  always_ff @(posedge clk) begin
    real_hh <= real_high * real_high;
    real_hl <= real_high * $signed({1'b0, real_low});
    real_ll <= real_low * real_low;
    imag_hh <= imag_high * imag_high;
    imag_hl <= imag_high * $signed({1'b0, imag_low});
    imag_ll <= imag_low * imag_low;
  end

  // x^2 = hh * 2^(2 LOW) + hl * 2^(LOW + 1) + ll
  always_comb begin
    sum = (2*WIDTH+2)'(real_hh) <<< (2 * LOW);
    sum = sum + ((2*WIDTH+2)'(real_hl) <<< (LOW + 1));
    sum = sum + (2*WIDTH+2)'(real_ll);
    sum = sum + ((2*WIDTH+2)'(imag_hh) <<< (2 * LOW));
    sum = sum + ((2*WIDTH+2)'(imag_hl) <<< (LOW + 1));
    sum = sum + (2*WIDTH+2)'(imag_ll);
  end

  always_ff @(posedge clk) begin
    power <= sum[2*WIDTH-1:0];
  end

endmodule
