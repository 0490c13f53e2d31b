module pipit_classify
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  config_t config_active,

  input  logic pass_read,
  input  logic pass_first,
  input  logic [1:0] pass_quarter,
  input  logic sum_valid,
  input  logic [63:0] sum_data,

  output logic class_done,
  output logic [ANTENNAS-1:0] class_blockers,

  output logic table_valid,
  output logic table_first,
  output logic table_last,
  output logic [15:0] table_data
);

  localparam int FIRST_PRB_WORD = 2 * FIRST_PRB_GROUP;
  localparam int LAST_PRB_WORD = 2 * (FIRST_PRB_GROUP + PRBS) - 1;
  localparam int LAST_WORD = ACC_WORDS - 1;

  typedef struct packed {
    logic guard;
    logic half;
    logic prb;
    logic first_prb;
    logic last_prb;
    logic last;
  } word_flags_t;

  logic pass_clk;
  logic pass_enable;

  logic [3:0] jam_delta;
  logic [3:0] hist_shift;
  logic [5:0] block_level;
  logic [5:0] exp_base;
  logic [3:0] jam_boost;
  logic sum_view;
  logic history_valid;

  logic [9:0] word_count;
  logic [1:0] history_macro_count;
  logic [7:0] history_address_count;
  logic [9:0] word;
  logic [1:0] history_macro;
  logic [7:0] history_address;
  word_flags_t flags;

  logic r1_valid;
  word_flags_t r1_flags;
  logic [1:0] r1_macro;
  logic [7:0] r1_address;
  logic [2:0][63:0] history_read_data;
  logic [63:0] history_word;
  logic [63:0] history_capture;

  word_flags_t s2_flags;
  logic [1:0] s2_macro;
  logic [7:0] s2_address;
  logic [3:0][15:0] sum_lanes;
  logic [3:0][15:0] history_lanes;
  logic [3:0][5:0] sum_exponent;
  logic [3:0][5:0] history_exponent;
  logic [ANTENNAS-1:0] blockers;

  logic [3:0][3:0][5:0] sum_exponents;
  logic [1:0][3:0][5:0] history_exponents;
  logic [1:0] quarter;
  logic [1:0][15:0] nibbles;
  word_flags_t [1:0] delayed_flags;
  logic [3:0][5:0] neighbour;
  logic [3:0] jammer;
  logic [3:0][7:0] base;

  logic s3_valid;
  logic s3_last;
  logic [1:0] s3_macro;
  logic [7:0] s3_address;
  logic [3:0][15:0] s3_base;
  logic [3:0][16:0] s3_difference;
  logic [3:0] s3_shift;

  logic s4_valid;
  logic s4_last;
  logic [1:0] s4_macro;
  logic [7:0] s4_address;
  logic [3:0][15:0] s4_history;

  logic s5_valid;
  logic s5_first;
  logic s5_last;
  logic [3:0] s5_jammer;
  logic [3:0][7:0] s5_base;
  logic [15:0] s5_nibbles;
  logic [3:0][7:0] boosted;
  logic [3:0][3:0] exponent;

  // clock gate, open for the pass and its tail
  assign pass_enable = rst | pass_read | r1_valid | sum_valid | s3_valid | s4_valid | s5_valid | table_valid | class_done;

  pipit_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // parameters held for the whole pass
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      jam_delta <= '0;
      hist_shift <= '0;
      block_level <= '0;
      exp_base <= '0;
      jam_boost <= '0;
      sum_view <= 1'b0;
      quarter <= '0;
    end else if (pass_first) begin
      jam_delta <= config_active.jam_delta;
      hist_shift <= config_active.hist_shift;
      block_level <= config_active.block_level;
      exp_base <= config_active.exp_base;
      jam_boost <= config_active.jam_boost;
      sum_view <= config_active.sum_view;
      quarter <= pass_quarter;
    end
  end

  // word order
  always_comb begin
    if (pass_first) begin
      word = '0;
      history_macro = '0;
      history_address = '0;
    end else begin
      word = word_count;
      history_macro = history_macro_count;
      history_address = history_address_count;
    end
    flags.guard = (word < 10'(FIRST_PRB_WORD)) | (word > 10'(LAST_PRB_WORD));
    flags.half = word[0];
    flags.prb = ~flags.guard;
    flags.first_prb = word == 10'(FIRST_PRB_WORD);
    flags.last_prb = word == 10'(LAST_PRB_WORD);
    flags.last = word == 10'(LAST_WORD);
  end

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      word_count <= '0;
      history_macro_count <= '0;
      history_address_count <= '0;
    end else if (pass_read) begin
      word_count <= word + 10'd1;
      if (history_macro == 2'd2) begin
        history_macro_count <= '0;
        history_address_count <= history_address + 8'd1;
      end else begin
        history_macro_count <= history_macro + 2'd1;
        history_address_count <= history_address;
      end
    end
  end

  // history macros
  // Each write-back comes four words after its read, so it never meets the read of
  // that cycle in the same macro.
  for (genvar m = 0; m < 3; m++) begin : g_history
    logic enable;
    logic write;
    logic [7:0] address;

    assign write = s4_valid & (s4_macro == 2'(m));
    assign enable = write | (pass_read & history_valid & (history_macro == 2'(m)));
    assign address = write ? s4_address : history_address;

    pipit_sram_256x64 u_history (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (s4_history),
      .read_data  (history_read_data[m])
    );
  end

  always_ff @(posedge pass_clk) begin
    if (rst)
      r1_valid <= 1'b0;
    else
      r1_valid <= pass_read;
    r1_flags <= flags;
    r1_macro <= history_macro;
    r1_address <= history_address;
  end

  always_comb begin
    history_word = '0;
    for (int m = 0; m < 3; m++) begin
      if (r1_macro == 2'(m))
        history_word = history_read_data[m];
    end
  end

  always_ff @(posedge pass_clk) begin
    history_capture <= history_word;
    s2_flags <= r1_flags;
    s2_macro <= r1_macro;
    s2_address <= r1_address;
  end

  assign sum_lanes = sum_data;
  assign history_lanes = history_capture;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fields
    assign sum_exponent[lane] = sum_data[16*lane+15:16*lane+10];
    assign history_exponent[lane] = history_capture[16*lane+15:16*lane+10];
  end

  // history update, no history before the first pass
  always_ff @(posedge pass_clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= sum_valid;
    s3_last <= s2_flags.last;
    s3_macro <= s2_macro;
    s3_address <= s2_address;
    s3_shift <= history_valid ? hist_shift : 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (history_valid) begin
        s3_base[lane] <= history_lanes[lane];
        s3_difference[lane] <= {1'b0, sum_lanes[lane]} - {1'b0, history_lanes[lane]};
      end else begin
        s3_base[lane] <= '0;
        s3_difference[lane] <= {1'b0, sum_lanes[lane]};
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_last <= s3_last;
    s4_macro <= s3_macro;
    s4_address <= s3_address;
    for (int lane = 0; lane < 4; lane++)
      s4_history[lane] <= s3_base[lane] + 16'($signed(s3_difference[lane]) >>> s3_shift);
  end

  // blocker flags from guard groups
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      blockers <= '0;
    end else if (pass_first) begin
      blockers <= '0;
    end else if (sum_valid & s2_flags.guard) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (sum_exponent[lane] >= block_level)
          blockers[4 * s2_flags.half + lane] <= 1'b1;
      end
    end
  end

  // neighbour window, two words either side
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      delayed_flags <= '0;
    end else if (sum_valid) begin
      delayed_flags[0] <= s2_flags;
      delayed_flags[1] <= delayed_flags[0];
    end
  end

  always_ff @(posedge pass_clk) begin
    if (sum_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        nibbles[0][4*lane +: 4] <= 4'(sum_lanes[lane] >> (4 * quarter));
      end
      sum_exponents <= {sum_exponents[2:0], sum_exponent};
      history_exponents <= {history_exponents[0], history_exponent};
      nibbles[1] <= nibbles[0];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_jammer
    logic [5:0] own;
    logic [6:0] half_up;

    assign own = sum_exponents[1][lane];
    assign half_up = ({1'b0, own} + 7'd1) >> 1;

    always_comb begin
      if (sum_exponent[lane] > sum_exponents[3][lane])
        neighbour[lane] = sum_exponent[lane];
      else
        neighbour[lane] = sum_exponents[3][lane];
      jammer[lane] = {1'b0, own} >= {1'b0, neighbour[lane]} + {3'b0, jam_delta};
      if (history_valid & ({1'b0, own} >= {1'b0, history_exponents[1][lane]} + {3'b0, jam_delta}))
        jammer[lane] = 1'b1;
      base[lane] = {1'b0, half_up} - {2'b0, exp_base};
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= sum_valid & delayed_flags[1].prb;
    s5_first <= delayed_flags[1].first_prb;
    s5_last <= delayed_flags[1].last_prb;
    s5_jammer <= jammer;
    s5_base <= base;
    s5_nibbles <= nibbles[1];
  end

  // exponent, clamped to four bits
  for (genvar lane = 0; lane < 4; lane++) begin : g_exponent
    always_comb begin
      if (s5_jammer[lane])
        boosted[lane] = s5_base[lane] + {4'b0, jam_boost};
      else
        boosted[lane] = s5_base[lane];
    end

    always_comb begin
      if (boosted[lane][7])
        exponent[lane] = 4'd0;
      else if (boosted[lane][6:4] != 3'd0)
        exponent[lane] = 4'd15;
      else
        exponent[lane] = boosted[lane][3:0];
    end
  end

  always_ff @(posedge pass_clk) begin
    if (rst)
      table_valid <= 1'b0;
    else
      table_valid <= s5_valid;
    table_first <= s5_first;
    table_last <= s5_last;
    if (sum_view)
      table_data <= s5_nibbles;
    else
      table_data <= exponent;
  end

  // end of pass
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      class_done <= 1'b0;
      class_blockers <= '0;
      history_valid <= 1'b0;
    end else begin
      class_done <= s4_valid & s4_last;
      if (s4_valid & s4_last) begin
        class_blockers <= blockers;
        history_valid <= 1'b1;
      end
    end
  end

endmodule
