module pipit_feed_round #(
  parameter int WIDTH = 14
) (
  input  logic [15:0] sample,
  output logic [WIDTH-1:0] rounded
);

  localparam int SHIFT = 17 - WIDTH;
  localparam int SHIFTED_WIDTH = 17 - SHIFT;
  localparam int LIMIT = 2 ** (WIDTH - 2) - 1;
  localparam logic signed [16:0] HALF = 17'sd1 <<< (SHIFT - 1);

  logic signed [16:0] biased;
  logic signed [SHIFTED_WIDTH-1:0] shifted;

  assign biased = $signed({sample[15], sample}) + HALF;
  assign shifted = SHIFTED_WIDTH'(biased >>> SHIFT);

  // only the top of the positive range can overflow one bit less than the width
  always_comb begin
    if (shifted > SHIFTED_WIDTH'(LIMIT)) begin
      rounded = WIDTH'(LIMIT);
    end
    else begin
      rounded = WIDTH'(shifted);
    end
  end

endmodule
