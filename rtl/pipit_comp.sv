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
  localparam int LANES = 4;
  localparam int PAIR_WIDTH = LANES * SAMPLE_WIDTH;

  // pair schedule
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

  // shift select
  // high in the three cycles after a beat, in which the pair queue moves up
  // by one pair. It is decoded a cycle early, and every lane and the index
  // queue have their own copy, so that each copy drives only nearby muxes.
  // The keep stops synthesis from merging the copies.
  logic shift_next;
  logic index_shift;

  assign shift_next = beat_valid | phase[0] | phase[1];

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      index_shift <= 1'b0;
    end
    else begin
      index_shift <= shift_next;
    end
  end

  // pair queue
  // a beat loads all four pairs, and pair p reaches the head p cycles later,
  // so the head feeds the multipliers without a select in front of them
  logic queue_clk;
  logic [7:0] queue_index [1:PAIRS-1];
  logic [7:0] head_index;
  logic [11:0] head_factor [2];

  pipit_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (beat_valid | phase[0] | phase[1] | phase[2] | rst),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // gain lookup
  // the factors of the pair that enters the head are looked up in the same
  // cycle, from the beat for pair 0 and from the index queue for the others
  always_comb begin
    if (index_shift) begin
      head_index = queue_index[1];
    end
    else begin
      head_index = beat_gain_index[7:0];
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int p = 1; p < PAIRS - 1; p++) begin
      if (index_shift) begin
        queue_index[p] <= queue_index[p+1];
      end
      else begin
        queue_index[p] <= beat_gain_index[8*p +: 8];
      end
    end
    queue_index[PAIRS-1] <= beat_gain_index[8*(PAIRS-1) +: 8];
    head_factor[0] <= gain_table[head_index[3:0]];
    head_factor[1] <= gain_table[head_index[7:4]];
  end

  // sideband hold
  logic hold_clk;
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
    hold_strobe <= beat_strobe;
    hold_body <= beat_body;
    hold_window_start <= beat_window_start;
    hold_abandon <= beat_abandon;
    hold_tag <= beat_tag;
  end

  // lanes, I and Q of two antennas
  logic product_clk;
  logic [SAMPLE_WIDTH-1:0] product [LANES];

  pipit_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase[0] | phase[1] | phase[2] | phase[3] | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic shift;
    logic [SAMPLE_WIDTH-1:0] queue [PAIRS];

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        shift <= 1'b0;
      end
      else begin
        shift <= shift_next;
      end
    end

    always_ff @(posedge queue_clk) begin
      for (int p = 0; p < PAIRS - 1; p++) begin
        if (shift) begin
          queue[p] <= queue[p+1];
        end
        else begin
          queue[p] <= beat_data[PAIR_WIDTH*p + SAMPLE_WIDTH*m +: SAMPLE_WIDTH];
        end
      end
      queue[PAIRS-1] <= beat_data[PAIR_WIDTH*(PAIRS-1) + SAMPLE_WIDTH*m +: SAMPLE_WIDTH];
    end

    pipit_comp_multiplier u_multiplier (
      .clk     (product_clk),
      .sample  (queue[0]),
      .factor  (head_factor[m / 2]),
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
