module pipit_comp
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [15:0][11:0] gain_table,

  input  logic beat_valid,
  input  logic [BEAT_WIDTH-1:0] beat_data,
  input  logic [4*ANTENNAS-1:0] beat_gain_index,
  input  logic beat_strobe,
  input  logic beat_body,
  input  logic beat_window_start,
  input  logic beat_abandon,
  input  logic [SYMBOL_TAG_WIDTH-1:0] beat_tag,

  output logic comp_valid,
  output logic [BEAT_WIDTH-1:0] comp_data,
  output logic comp_strobe,
  output logic comp_body,
  output logic comp_window_start,
  output logic comp_abandon,
  output logic [SYMBOL_TAG_WIDTH-1:0] comp_tag
);

  localparam int PAIRS = ANTENNAS / 2;
  localparam int PAIR_WIDTH = 4 * SAMPLE_WIDTH;

  // pair schedule
  // pair 0 is taken straight from the inputs in the beat's own cycle and
  // pairs 1 to 3 from the hold register in the three cycles after it.
  // phase[k] is the beat delayed by k + 1 cycles
  logic [4:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end
    else begin
      phase <= {phase[3:0], beat_valid};
    end
  end

  // hold register
  logic hold_clk;
  logic [PAIR_WIDTH-1:0] hold_data [1:PAIRS-1];
  logic [7:0] hold_index [1:PAIRS-1];
  logic hold_strobe;
  logic hold_body;
  logic hold_window_start;
  logic hold_abandon;
  logic [SYMBOL_TAG_WIDTH-1:0] hold_tag;

  pipit_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int p = 1; p < PAIRS; p++) begin
      hold_data[p] <= beat_data[PAIR_WIDTH*p +: PAIR_WIDTH];
      hold_index[p] <= beat_gain_index[8*p +: 8];
    end
    hold_strobe <= beat_strobe;
    hold_body <= beat_body;
    hold_window_start <= beat_window_start;
    hold_abandon <= beat_abandon;
    hold_tag <= beat_tag;
  end

  // operand select and factor lookup
  logic pipe_clk;
  logic [PAIR_WIDTH-1:0] pair_data;
  logic [7:0] pair_index;
  logic [SAMPLE_WIDTH-1:0] operand_sample [4];
  logic [11:0] operand_factor [2];

  pipit_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (beat_valid | phase[0] | phase[1] | phase[2] | phase[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_comb begin
    if (phase[0]) begin
      pair_data = hold_data[1];
      pair_index = hold_index[1];
    end
    else if (phase[1]) begin
      pair_data = hold_data[2];
      pair_index = hold_index[2];
    end
    else if (phase[2]) begin
      pair_data = hold_data[3];
      pair_index = hold_index[3];
    end
    else begin
      pair_data = beat_data[PAIR_WIDTH-1:0];
      pair_index = beat_gain_index[7:0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int m = 0; m < 4; m++) begin
      operand_sample[m] <= pair_data[SAMPLE_WIDTH*m +: SAMPLE_WIDTH];
    end
    operand_factor[0] <= gain_table[pair_index[3:0]];
    operand_factor[1] <= gain_table[pair_index[7:4]];
  end

  // multipliers, I and Q of two antennas
  logic [SAMPLE_WIDTH-1:0] product [4];

  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    pipit_comp_multiplier u_multiplier (
      .clk     (pipe_clk),
      .sample  (operand_sample[m]),
      .factor  (operand_factor[m / 2]),
      .product (product[m])
    );
  end

  // output assembly, one pair a cycle
  // each slice holds until the same pair of the next beat arrives, and the
  // feed depends on this while it serializes the beat
  logic [PAIRS-1:0] slice_clk;

  for (genvar p = 0; p < PAIRS; p++) begin : g_slice
    logic [PAIR_WIDTH-1:0] slice;

    pipit_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (phase[p+1] | rst),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[p])
    );

    always_ff @(posedge slice_clk[p]) begin
      if (rst) begin
        slice <= '0;
      end
      else begin
        slice <= {product[3], product[2], product[1], product[0]};
      end
    end

    assign comp_data[PAIR_WIDTH*p +: PAIR_WIDTH] = slice;
  end

  always_ff @(posedge slice_clk[PAIRS-1]) begin
    if (rst) begin
      comp_strobe <= 1'b0;
      comp_body <= 1'b0;
      comp_window_start <= 1'b0;
      comp_abandon <= 1'b0;
      comp_tag <= '0;
    end
    else begin
      comp_strobe <= hold_strobe;
      comp_body <= hold_body;
      comp_window_start <= hold_window_start;
      comp_abandon <= hold_abandon;
      comp_tag <= hold_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      comp_valid <= 1'b0;
    end
    else begin
      comp_valid <= phase[4];
    end
  end

endmodule
