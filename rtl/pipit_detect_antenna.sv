module pipit_detect_antenna (
  input  logic clk,
  input  logic count_clk,
  input  logic rst,
  input  logic [3:0] reset_index,

  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] attack_threshold,
  input  logic [15:0] release_threshold,
  input  logic beat_timed,
  input  logic beat_strobe,
  input  logic cp_start,
  input  logic [12:0] next_time,

  input  logic decide_valid,
  input  logic decide_detect,
  input  logic decide_absolute,
  input  logic [1:0] decide_cp,
  input  logic [7:0] decide_offset,
  input  logic enable,
  input  logic blocker,
  input  logic [3:0] attack_step,
  input  logic [3:0] release_step,
  input  logic [15:0] attack_count,
  input  logic [15:0] attack_count_less_one,
  input  logic attack_count_one,
  input  logic window_nonzero,
  input  logic [15:0] window_less_one,
  input  logic window_one,
  input  logic quiet_zero,
  input  logic [15:0] quiet_less_one,
  input  logic quiet_one_or_less,

  output logic [3:0] index,
  output logic landing,
  output logic attack_issue,
  output logic release_issue
);

  // each antenna takes its own copy of the reset, so that no reset net spans
  // the whole west band; the count gate is opened by the reset a cycle earlier
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= rst;
  end

  logic pending;
  logic [3:0] target;
  logic [1:0] cp_left;
  logic [7:0] offset;
  logic land_at_offset;

  logic near_clip;
  logic loud;
  logic landed;

  logic [15:0] near_count;
  logic [15:0] window_count;
  logic [15:0] quiet_count;
  logic near_reached;
  logic near_reached_next;
  logic window_reached;
  logic quiet_reached;

  // magnitude compares
  // |x| > T is tested as {m, sign} > {T, 0}, with m the ones' complement
  // magnitude, so no negation is needed in front of the comparator
  function automatic logic above(input logic [15:0] value, input logic [15:0] threshold);
    logic [15:0] magnitude;
    magnitude = value ^ {16{value[15]}};
    return {magnitude, value[15]} > {threshold, 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    near_clip <= above(sample_i, attack_threshold) | above(sample_q, attack_threshold);
    loud <= above(sample_i, release_threshold) | above(sample_q, release_threshold);
  end

  // landing
  // a strobe never lands a step, so a step whose cp ends before its sample
  // waits for that sample of a later cp
  assign landing = beat_timed & pending & !beat_strobe & land_at_offset;

  always_ff @(posedge clk) begin
    land_at_offset <= pending & (cp_left == 2'd0 | (cp_left == 2'd1 & next_time == 13'd4096)) & next_time == {5'b10000, offset};
    landed <= landing;
  end

  // index and pending step
  logic [3:0] lowered;
  logic [3:0] raised;
  logic [4:0] raised_sum;

  assign lowered = (index > attack_step) ? index - attack_step : 4'd0;
  assign raised_sum = {1'b0, index} + {1'b0, release_step};
  assign raised = raised_sum[4] ? 4'd15 : raised_sum[3:0];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      index <= reset_index;
      pending <= 1'b0;
    end
    else if (landing) begin
      index <= target;
      pending <= 1'b0;
    end
    else if (decide_absolute | attack_issue | release_issue) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_absolute) begin
      target <= reset_index;
    end
    else if (attack_issue) begin
      target <= lowered;
    end
    else if (release_issue) begin
      target <= raised;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      cp_left <= 2'd0;
      offset <= 8'd0;
    end
    else if (decide_absolute | attack_issue | release_issue) begin
      cp_left <= decide_cp;
      offset <= decide_offset;
    end
    else if (cp_start & cp_left != 2'd0) begin
      cp_left <= cp_left - 2'd1;
    end
  end

  // detector decision
  logic active;
  logic attack_due;
  logic release_due;
  logic window_due;
  logic quiet_due;

  assign active = decide_valid & decide_detect & enable & !pending;
  always_comb begin
    if (near_clip) begin
      attack_due = active & (landed ? attack_count_one : near_reached_next);
    end
    else begin
      attack_due = active & !landed & near_reached;
    end
  end

  assign window_due = landed ? window_one : window_reached;
  assign quiet_due = loud ? quiet_zero : (landed ? quiet_one_or_less : quiet_reached);
  assign release_due = active & !attack_due & !blocker & quiet_due;
  assign attack_issue = attack_due & index != 4'd0 & attack_step != 4'd0;
  assign release_issue = release_due & index != 4'd15 & release_step != 4'd0;

  // counts
  logic [15:0] near_base;
  logic [15:0] window_base;
  logic [15:0] quiet_base;
  logic [15:0] quiet_next;

  assign near_base = landed ? 16'd0 : near_count;
  assign window_base = landed ? 16'd0 : window_count;
  assign quiet_base = landed ? 16'd0 : quiet_count;
  assign quiet_next = (quiet_base == 16'hFFFF) ? quiet_base : quiet_base + 16'd1;

  // a due attack restarts the near-clip and window counts whether it issues
  // or not, and an issued step leaves every count alone until it lands
  always_ff @(posedge count_clk) begin
    if (reset_local) begin
      near_count <= 16'd0;
      window_count <= 16'd0;
      quiet_count <= 16'd0;
    end
    else if (active) begin
      if (attack_due | window_due) begin
        near_count <= 16'd0;
        window_count <= 16'd0;
      end
      else begin
        near_count <= near_base + {15'd0, near_clip};
        window_count <= window_base + 16'd1;
      end
      if (loud) begin
        quiet_count <= 16'd0;
      end
      else begin
        quiet_count <= quiet_next;
      end
    end
    else if (decide_valid & landed) begin
      near_count <= 16'd0;
      window_count <= 16'd0;
      quiet_count <= 16'd0;
    end
  end

  // count thresholds, ready before the next beat
  always_ff @(posedge clk) begin
    near_reached <= near_count >= attack_count;
    near_reached_next <= near_count >= attack_count_less_one;
    window_reached <= window_nonzero & window_count >= window_less_one;
    quiet_reached <= quiet_zero | quiet_count >= quiet_less_one;
  end

endmodule
