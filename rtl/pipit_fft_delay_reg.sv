module pipit_fft_delay_reg #(
  parameter int SAMPLE = 28,
  parameter int DELAY = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic advance,
  input  logic [SAMPLE-1:0] push_data,
  output logic [SAMPLE-1:0] pop_data
);

  logic slot_clk;
  logic [SAMPLE-1:0] line [DELAY];

  pipit_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    line[0] <= push_data;
    for (int i = 1; i < DELAY; i++)
      line[i] <= line[i-1];
  end

  assign pop_data = line[DELAY-1];

endmodule
