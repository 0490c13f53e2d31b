module pipit_detect
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic din_valid,
  input  logic [BEAT_WIDTH-1:0] din_data,
  input  logic sym_strobe,
  input  config_t config_active,

  input  logic class_done,
  input  logic [ANTENNAS-1:0] class_blockers,
  input  logic sticky_clear,

  output logic gcmd_valid,
  output logic [31:0] gcmd_data,

  output logic beat_valid,
  output logic [BEAT_WIDTH-1:0] beat_data,
  output logic [4*ANTENNAS-1:0] beat_gain_index,
  output logic beat_strobe,
  output logic beat_body,
  output logic beat_window_start,
  output logic beat_abandon,
  output logic [SYMBOL_TAG_WIDTH-1:0] beat_tag,

  output logic [31:0] symbol_count,
  output logic [31:0] complete_count,
  output logic calibrated,
  output logic spacing_error,
  output logic symbol_abandoned,
  output logic [ANTENNAS-1:0] blockers,
  output logic [4*ANTENNAS-1:0] gain_index
);

  // input register
  // the reset reaches the beat one cycle late through reset_delayed, so the
  // registers at the pins need no reset gate and the beat sampled at the last
  // reset edge is still ignored. every register behind them resets on that
  // copy too, and only the command port keeps the synchronizer's output
  logic in_valid;
  logic in_strobe;
  logic [BEAT_WIDTH-1:0] in_data;
  logic reset_delayed;

  always_ff @(posedge clk) begin
    in_valid <= din_valid;
    in_strobe <= sym_strobe;
    in_data <= din_data;
    reset_delayed <= rst;
  end

  // beat spacing
  logic [3:0] spacing;
  logic spaced;
  logic accept;
  logic too_close;

  assign spaced = spacing[3];
  assign accept = in_valid & !reset_delayed & spaced;
  assign too_close = in_valid & !reset_delayed & !spaced;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      spacing <= 4'd8;
    end
    else if (accept) begin
      spacing <= 4'd1;
    end
    else if (!spaced) begin
      spacing <= spacing + 4'd1;
    end
  end

  // symbol timing
  logic timing_known;
  logic symbol_transformed;
  logic [12:0] next_time;
  logic [31:0] count;

  logic strobe_accept;
  logic first_strobe;
  logic early_strobe;
  logic short_cp;
  logic beat_timed;
  logic cp_start;
  logic next_in_body;
  logic next_short;

  assign next_in_body = !next_time[12];
  assign next_short = next_time[12] & next_time[11:7] == 5'd0;
  assign strobe_accept = accept & in_strobe;
  assign first_strobe = strobe_accept & !timing_known;
  assign early_strobe = strobe_accept & timing_known & next_in_body;
  assign short_cp = strobe_accept & timing_known & next_short;
  assign beat_timed = accept & timing_known;
  assign cp_start = beat_timed & !in_strobe & next_time == 13'd4096;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      timing_known <= 1'b0;
      symbol_transformed <= 1'b0;
      count <= 32'd0;
    end
    else if (strobe_accept) begin
      timing_known <= 1'b1;
      symbol_transformed <= !short_cp;
      count <= count + 32'd1;
    end
  end

  // symbol tag
  // A symbol shorter than 448 samples has only its first frame in the fft, and the next
  // frame overwrites it in the first stage (4096 slots), so it never comes out and the next
  // symbol takes its tag. Tags then advance at most once per 448 samples, and no frame
  // that can still reach the power unit is 16 advances old.
  logic [SYMBOL_TAG_WIDTH-1:0] tag;
  logic [SYMBOL_TAG_WIDTH-1:0] tag_next;

  assign tag_next = (symbol_transformed & next_time >= 13'd448) ? tag + 1'b1 : tag;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      tag <= '0;
    end
    else if (strobe_accept) begin
      tag <= tag_next;
    end
  end

  // complete symbols
  // a table or classification result belongs to the last symbol that completed, since the
  // next one completes at least 4097 beats later
  logic symbol_complete;

  assign symbol_complete = beat_timed & !in_strobe & symbol_transformed & next_time == 13'd4095;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      complete_count <= 32'd0;
    end
    else if (symbol_complete) begin
      complete_count <= count;
    end
  end

  // the strobe arrives late from the pins, so it only selects the result
  logic [12:0] next_time_plus;

  assign next_time_plus = (next_time == 13'h1FFF) ? next_time : next_time + 13'd1;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      next_time <= 13'd0;
    end
    else if (accept) begin
      next_time <= in_strobe ? 13'd1 : next_time_plus;
    end
  end

  // landing cp
  // precomputed for the next beat from next_time, with the offset taken in
  // the same cycle so that the command carries the value that was compared.
  // a strobe beat is t = 0, where 4096 + offset always reaches MIN_LEAD
  logic [11:0] min_lead;
  logic signed [13:0] lead;
  logic lead_next;
  logic [7:0] lead_offset;
  logic lead_ok;
  logic [1:0] beat_cp;

  logic [7:0] landing_offset;

  // every legal cp has a sample 127
  assign landing_offset = config_active.landing_offset[7] ? 8'd127 : config_active.landing_offset;
  assign min_lead = (config_active.min_lead == 12'd0) ? 12'd1 : config_active.min_lead;
  assign lead = 14'sd4096 + $signed({6'd0, landing_offset}) - $signed({1'b0, next_time});

  always_ff @(posedge clk) begin
    lead_next <= lead >= $signed({2'b00, min_lead});
    lead_offset <= landing_offset;
  end

  assign lead_ok = in_strobe | lead_next;

  always_comb begin
    if (!in_strobe & next_time[12]) begin
      beat_cp = lead_ok ? 2'd0 : 2'd1;
    end
    else begin
      beat_cp = lead_ok ? 2'd1 : 2'd2;
    end
  end

  // beat to compensation
  logic beat_clk;
  logic next_window_start;

  assign next_window_start = next_time[9:0] == 10'd0;

  pipit_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | reset_delayed),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      beat_valid <= 1'b0;
      beat_strobe <= 1'b0;
      beat_body <= 1'b0;
      beat_window_start <= 1'b0;
      beat_abandon <= 1'b0;
      beat_tag <= '0;
    end
    else begin
      beat_valid <= accept;
      beat_strobe <= strobe_accept;
      if (in_strobe) begin
        beat_body <= strobe_accept & !short_cp;
        beat_window_start <= strobe_accept & !short_cp;
        beat_tag <= tag_next;
      end
      else begin
        beat_body <= beat_timed & symbol_transformed & next_in_body;
        beat_window_start <= beat_timed & symbol_transformed & next_in_body & next_window_start;
        beat_tag <= tag;
      end
      beat_abandon <= early_strobe & symbol_transformed;
    end
  end

  // decide stage inputs
  logic decide_valid;
  logic decide_detect;
  logic decide_absolute;
  logic [1:0] decide_cp;
  logic [7:0] decide_offset;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      decide_valid <= 1'b0;
      decide_detect <= 1'b0;
      decide_absolute <= 1'b0;
    end
    else begin
      decide_valid <= accept;
      decide_detect <= beat_timed;
      decide_absolute <= first_strobe;
    end
  end

  always_ff @(posedge clk) begin
    decide_cp <= beat_cp;
    decide_offset <= lead_offset;
  end

  // count limits shared by the detectors
  logic [15:0] attack_count;
  logic [15:0] attack_count_less_one;
  logic attack_count_one;
  logic window_nonzero;
  logic [15:0] window_less_one;
  logic window_one;
  logic quiet_zero;
  logic [15:0] quiet_less_one;
  logic quiet_one_or_less;

  assign attack_count = (config_active.attack_count == 16'd0) ? 16'd1 : config_active.attack_count;
  assign attack_count_less_one = attack_count - 16'd1;
  assign attack_count_one = attack_count == 16'd1;
  assign window_nonzero = config_active.attack_window != 16'd0;
  assign window_less_one = config_active.attack_window - 16'd1;
  assign window_one = config_active.attack_window == 16'd1;
  assign quiet_zero = config_active.release_quiet == 16'd0;
  assign quiet_less_one = config_active.release_quiet - 16'd1;
  assign quiet_one_or_less = config_active.release_quiet <= 16'd1;

  // detectors
  logic count_clk;
  logic [ANTENNAS-1:0] landing;
  logic [ANTENNAS-1:0] attack_issue;
  logic [ANTENNAS-1:0] release_issue;

  pipit_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (decide_valid | reset_delayed),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    pipit_detect_antenna u_antenna (
      .clk                   (clk),
      .count_clk             (count_clk),
      .rst                   (reset_delayed),
      .reset_index           (config_active.reset_index),
      .sample_i              (in_data[32*a +: 16]),
      .sample_q              (in_data[32*a+16 +: 16]),
      .attack_threshold      (config_active.attack_threshold),
      .release_threshold     (config_active.release_threshold),
      .beat_timed            (beat_timed),
      .beat_strobe           (in_strobe),
      .cp_start              (cp_start),
      .next_time             (next_time),
      .decide_valid          (decide_valid),
      .decide_detect         (decide_detect),
      .decide_absolute       (decide_absolute),
      .decide_cp             (decide_cp),
      .decide_offset         (decide_offset),
      .enable                (config_active.antenna_enable[a]),
      .blocker               (blockers[a]),
      .attack_step           (config_active.attack_step),
      .release_step          (config_active.release_step),
      .attack_count          (attack_count),
      .attack_count_less_one (attack_count_less_one),
      .attack_count_one      (attack_count_one),
      .window_nonzero        (window_nonzero),
      .window_less_one       (window_less_one),
      .window_one            (window_one),
      .quiet_zero            (quiet_zero),
      .quiet_less_one        (quiet_less_one),
      .quiet_one_or_less     (quiet_one_or_less),
      .index                 (gain_index[4*a +: 4]),
      .landing               (landing[a]),
      .attack_issue          (attack_issue[a]),
      .release_issue         (release_issue[a])
    );
  end

  assign beat_gain_index = gain_index;

  // commands
  logic command_first;
  logic command_second;
  logic command_absolute;
  logic [7:0] attack_mask;
  logic [7:0] release_mask;
  logic [3:0] attack_value;
  logic [3:0] release_value;
  logic [1:0] command_cp;
  logic [7:0] command_offset;

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      command_first <= 1'b0;
      command_second <= 1'b0;
    end
    else begin
      command_first <= decide_valid;
      command_second <= command_first;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      command_absolute <= decide_absolute;
      attack_mask <= decide_absolute ? 8'hFF : attack_issue;
      release_mask <= release_issue;
      attack_value <= decide_absolute ? config_active.reset_index : config_active.attack_step;
      release_value <= config_active.release_step;
      command_cp <= decide_cp;
      command_offset <= decide_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gcmd_valid <= 1'b0;
      gcmd_data <= 32'd0;
    end
    else if (command_first & attack_mask != 8'd0) begin
      gcmd_valid <= 1'b1;
      gcmd_data <= {8'd0, command_offset, command_cp, command_absolute, 1'b0, attack_value, attack_mask};
    end
    else if (command_second & release_mask != 8'd0) begin
      gcmd_valid <= 1'b1;
      gcmd_data <= {8'd0, command_offset, command_cp, 1'b0, 1'b1, release_value, release_mask};
    end
    else begin
      gcmd_valid <= 1'b0;
      gcmd_data <= 32'd0;
    end
  end

  // blocker flags
  // A result is taken at the second strobe after its symbol completed, or when it ends if
  // that strobe has passed. After a long cp the next symbol's result can be held as well,
  // so two entries wait, each with the strobes it still needs.
  logic [1:0] strobes_since;
  logic [1:0] strobes_seen;
  logic late;
  logic [1:0] held_valid;
  logic [1:0] held_strobes [2];
  logic [ANTENNAS-1:0] held_flags [2];
  logic [1:0] held_due;
  logic held_slot;

  assign strobes_seen = strobes_since + {1'b0, strobe_accept};
  assign late = strobes_seen[1];
  assign held_slot = held_valid[0];

  always_ff @(posedge clk) begin
    if (reset_delayed | symbol_complete) begin
      strobes_since <= 2'd0;
    end
    else if (strobe_accept & !strobes_since[1]) begin
      strobes_since <= strobes_since + 2'd1;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_held
    assign held_due[e] = strobe_accept & held_valid[e] & held_strobes[e] == 2'd1;

    always_ff @(posedge clk) begin
      if (reset_delayed) begin
        held_valid[e] <= 1'b0;
      end
      else if (class_done & !late & held_slot == 1'(e)) begin
        held_valid[e] <= 1'b1;
      end
      else if (held_due[e]) begin
        held_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (class_done & !late & held_slot == 1'(e)) begin
        held_strobes[e] <= 2'd2 - strobes_seen;
        held_flags[e] <= class_blockers;
      end
      else if (strobe_accept) begin
        held_strobes[e] <= held_strobes[e] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      blockers <= '0;
    end
    else if (held_due[0]) begin
      blockers <= held_flags[0];
    end
    else if (held_due[1]) begin
      blockers <= held_flags[1];
    end
    else if (class_done & late) begin
      blockers <= class_blockers;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset_delayed) begin
      calibrated <= 1'b0;
      spacing_error <= 1'b0;
      symbol_abandoned <= 1'b0;
    end
    else begin
      if (landing != '0) begin
        calibrated <= 1'b1;
      end
      if (too_close) begin
        spacing_error <= 1'b1;
      end
      else if (sticky_clear) begin
        spacing_error <= 1'b0;
      end
      if (early_strobe | short_cp) begin
        symbol_abandoned <= 1'b1;
      end
      else if (sticky_clear) begin
        symbol_abandoned <= 1'b0;
      end
    end
  end

  assign symbol_count = count;

endmodule
