module pipit_fft_delay_2p #(
  parameter int SAMPLE = 28,
  parameter int DELAY = 256,
  parameter int LANES = 2,
  parameter int WORD = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic advance,
  input  logic advance_next,
  input  logic [SAMPLE-1:0] push_data,
  output logic [SAMPLE-1:0] pop_data
);

  localparam int SLOT_BITS = $clog2(DELAY);
  localparam int ADDRESS_BITS = $clog2(DELAY / LANES);

  logic slot_clk;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] push_slot;
  logic [SAMPLE-1:0] push_register;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WORD-1:0] write_data;
  logic [WORD-1:0] write_mask;
  // the word bits above the lanes are unused below a width of 16
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD-1:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_issue;

  pipit_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // slot position and push register
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      slot <= '0;
      push_slot <= '0;
    end else begin
      slot <= slot + 1'b1;
      push_slot <= slot;
    end
  end

  always_ff @(posedge slot_clk) begin
    push_register <= push_data;
  end

  if (LANES == 2) begin : g_pair
    logic capture_clk;
    logic read_issued;
    logic lane_next;
    logic [SAMPLE-1:0] capture;

    // each sample is written alone under the mask, the word is read once
    assign lane_next = ~slot[0];
    assign read_issue = advance_next & (slot[0] == ~advance);
    assign read_address = slot[SLOT_BITS-1:1] + 1'b1;
    assign write_address = push_slot[SLOT_BITS-1:1];
    assign write_data = WORD'({push_register, push_register});
    assign write_mask = push_slot[0] ? WORD'({{SAMPLE{1'b1}}, {SAMPLE{1'b0}}}) : WORD'({SAMPLE{1'b1}});

    always_ff @(posedge clk) begin
      if (rst)
        read_issued <= 1'b0;
      else
        read_issued <= read_issue;
    end

    pipit_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_issued | rst),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data[2*SAMPLE-1:SAMPLE];
    end

    always_ff @(posedge slot_clk) begin
      if (lane_next)
        pop_data <= capture;
      else
        pop_data <= read_data[SAMPLE-1:0];
    end
  end else begin : g_single
    assign read_issue = advance_next;
    assign read_address = advance ? slot + SLOT_BITS'(2) : slot + SLOT_BITS'(1);
    assign write_address = push_slot;
    assign write_data = WORD'(push_register);
    assign write_mask = WORD'({SAMPLE{1'b1}});

    always_ff @(posedge slot_clk) begin
      pop_data <= read_data[SAMPLE-1:0];
    end
  end

  // macro
  if (DELAY / LANES == 128) begin : g_128x64
    pipit_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_issue),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (advance),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end else if (DELAY / LANES == 64) begin : g_64x64
    pipit_sram_2p_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_issue),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (advance),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end else begin : g_32x46
    pipit_sram_2p_32x46 u_sram (
      .clk           (clk),
      .read_enable   (read_issue),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (advance),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
