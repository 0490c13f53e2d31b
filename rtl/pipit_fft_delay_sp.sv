module pipit_fft_delay_sp #(
  parameter int SAMPLE = 28,
  parameter int DELAY = 4096,
  parameter int LANES = 4,
  parameter int BANKS = 4,
  parameter int WORD = 128
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic advance,
  input  logic advance_next,
  input  logic [SAMPLE-1:0] push_data,
  output logic [SAMPLE-1:0] pop_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOT_BITS = $clog2(DELAY);
  localparam int WORD_BITS = SLOT_BITS - LANE_BITS;
  localparam int ADDRESS_BITS = 8;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int WRITE_LANE = (LANES == 2) ? 1 : 0;
  localparam int READ_LANE = LANES - 1;

  logic slot_clk;
  logic capture_clk;
  logic [SLOT_BITS-1:0] slot;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] lane_next;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] write_word;
  logic [BANK_BITS-1:0] read_bank;
  logic [BANK_BITS-1:0] write_bank;
  logic [BANK_BITS-1:0] read_bank_q;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic read_issue;
  logic write_issue;
  logic read_issued;
  logic [LANES-1:0] gather_clk;
  logic [SAMPLE-1:0] capture [1:LANES-1];
  logic [SAMPLE-1:0] lane_zero;
  logic [LANES*SAMPLE-1:0] write_lanes;
  logic [WORD-1:0] read_data [BANKS];
  // the word bits above the lanes are unused below a width of 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD-1:0] selected;
  /* verilator lint_on UNUSEDSIGNAL */

  pipit_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // slot position in the line
  always_ff @(posedge slot_clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= slot + 1'b1;
  end

  assign lane = slot[LANE_BITS-1:0];
  assign lane_next = lane + 1'b1;
  assign word = slot[SLOT_BITS-1:LANE_BITS];
  assign read_word = word + 1'b1;
  assign write_word = word - 1'b1;

  // access schedule
  // the read of the next word goes out in the cycle before its lane 0 is taken,
  // which must be an advancing cycle, and the write uses a slot phase on which
  // no such read can fall
  assign read_issue = advance_next & (lane == LANE_BITS'(advance ? READ_LANE - 1 : READ_LANE));
  assign write_issue = advance & (lane == LANE_BITS'(WRITE_LANE));
  assign read_address = read_word[WORD_BITS-1 -: ADDRESS_BITS];
  assign write_address = write_word[WORD_BITS-1 -: ADDRESS_BITS];
  assign read_bank = (BANKS > 1) ? read_word[BANK_BITS-1:0] : '0;
  assign write_bank = (BANKS > 1) ? write_word[BANK_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst)
      read_issued <= 1'b0;
    else
      read_issued <= read_issue;
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  // gather
  for (genvar l = 0; l < LANES; l++) begin : g_gather
    pipit_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      ((advance & (lane == LANE_BITS'(l))) | rst),
      .test_enable (scan_en),
      .gated_clk   (gather_clk[l])
    );

    logic [SAMPLE-1:0] value;

    always_ff @(posedge gather_clk[l]) begin
      value <= push_data;
    end
  end

  if (LANES == 2) begin : g_hold
    // lane 0 is kept one more word time, because the write falls on lane 1
    logic [SAMPLE-1:0] hold;

    always_ff @(posedge gather_clk[1]) begin
      hold <= g_gather[0].value;
    end

    assign write_lanes = {g_gather[1].value, hold};
  end else begin : g_direct
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign write_lanes[l*SAMPLE +: SAMPLE] = g_gather[l].value;
    end
  end

  // macros
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic enable;
    logic [ADDRESS_BITS-1:0] address;

    assign enable = (read_issue & (read_bank == BANK_BITS'(b))) | (write_issue & (write_bank == BANK_BITS'(b)));
    assign address = write_issue ? write_address : read_address;

    if (WORD == 128) begin : g_wide
      pipit_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write_issue),
        .address    (address),
        .write_data (WORD'(write_lanes)),
        .read_data  (read_data[b])
      );
    end else begin : g_narrow
      pipit_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write_issue),
        .address    (address),
        .write_data (WORD'(write_lanes)),
        .read_data  (read_data[b])
      );
    end
  end

  assign selected = read_data[read_bank_q];

  // capture of lanes 1 and up
  pipit_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int l = 1; l < LANES; l++)
      capture[l] <= selected[l*SAMPLE +: SAMPLE];
  end

  assign lane_zero = selected[SAMPLE-1:0];

  // pop register
  always_ff @(posedge slot_clk) begin
    if (lane_next == '0)
      pop_data <= lane_zero;
    else
      pop_data <= capture[lane_next];
  end

endmodule
