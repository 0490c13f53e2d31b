`timescale 1ns/1fs

module pipit_tb;

  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_COMMANDS = 1 << 14;
  localparam int TABLE_BEATS = 137;
  localparam int MAX_TABLES = 96;
  localparam int MAX_LINES = 1024;
  localparam int BODY = 4096;
  localparam int MIN_CP = 128;
  localparam int LANDING_LIMIT = 127;
  localparam int BEAT_LATENCY = 10;
  localparam int BEAT_LIMIT = 14;
  localparam int GAIN_LIMIT = 5;
  localparam int EXP_LIMIT = 12000;
  localparam int EXP_WORKLOAD = 9464;
  localparam real DESIGN_PERIOD_NS = 0.941;
  localparam real SAMPLE_NS = 1000.0 / 122.88;
  localparam real RING_NS = 10.0;

  // register map
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_COMMIT = 10'h001;
  localparam logic [9:0] REG_RING_STATUS = 10'h002;
  localparam logic [9:0] REG_CORE_STATUS = 10'h003;
  localparam logic [9:0] REG_SYMBOL_COUNT = 10'h004;
  localparam logic [9:0] REG_BLOCKERS = 10'h005;
  localparam logic [9:0] REG_GAIN_INDEX_LOW = 10'h006;
  localparam logic [9:0] REG_GAIN_INDEX_HIGH = 10'h007;
  localparam logic [9:0] REG_STEPS = 10'h015;
  localparam logic [9:0] REG_LANDING = 10'h016;
  localparam logic [9:0] REG_MIN_LEAD = 10'h017;
  localparam logic [9:0] REG_GAIN_TABLE = 10'h020;

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // ports
  logic clk;
  logic rst_n;
  logic din_valid;
  logic [255:0] din_data;
  logic sym_strobe;
  logic dout_valid;
  logic [255:0] dout_data;
  logic gcmd_valid;
  logic [31:0] gcmd_data;
  logic exp_valid;
  logic exp_last;
  logic [63:0] exp_data;
  logic exp_ready;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  pipit_agc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .din_valid      (din_valid),
    .din_data       (din_data),
    .sym_strobe     (sym_strobe),
    .dout_valid     (dout_valid),
    .dout_data      (dout_data),
    .gcmd_valid     (gcmd_valid),
    .gcmd_data      (gcmd_data),
    .exp_valid      (exp_valid),
    .exp_last       (exp_last),
    .exp_data       (exp_data),
    .exp_ready      (exp_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks
  real period_ns;
  real ring_offset_ns;
  longint cycle;
  longint ring_cycle;
  real falling_time;
  logic [15:0] core_pin;
  logic [15:0] ring_pin;
  longint core_reset_edge;
  int ring_low_edges;

  // run control
  string test_name;
  int seed;
  int errors;
  bit finished;
  longint watchdog_cycles;
  bit checks_on;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors <= 20)
      $display("error: %s (cycle %0d)", reason, cycle);
    if (errors >= 20)
      finish_run();
  endfunction

  // core_pin[k] is rst_n as sampled k edges ago; behind its two-flop
  // synchronizer the logic is held in reset at an edge when the pin was low
  // two edges before it
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk = 1'b0;
    cycle = 0;
    core_pin = '0;
    core_reset_edge = 0;
    forever begin
      #((cycle + 1) * period_ns - $realtime);
      core_pin = {core_pin[14:0], rst_n};
      cycle = cycle + 1;
      if (!core_pin[2])
        core_reset_edge = cycle;
      clk = 1'b1;
      #((cycle + 0.5) * period_ns - $realtime);
      falling_time = $realtime;
      clk = 1'b0;
    end
  end

  // the ring clock offset carries a 123 fs residue, so no ring edge ever
  // coincides with a core edge and no pin changes on an edge of either clock
  initial begin
    int ring_seed;
    if (!$value$plusargs("seed=%d", ring_seed))
      ring_seed = 1;
    ring_offset_ns = ((1000 + ((ring_seed * 7919) % 7000)) * 1000 + 123) / 1.0e6;
    ring_clk = 1'b0;
    ring_cycle = 0;
    ring_pin = '0;
    ring_low_edges = 0;
    forever begin
      #(ring_offset_ns + ring_cycle * RING_NS - $realtime);
      ring_pin = {ring_pin[14:0], ring_rst_n};
      ring_cycle = ring_cycle + 1;
      if (!ring_rst_n)
        ring_low_edges = ring_low_edges + 1;
      else
        ring_low_edges = 0;
      ring_clk = 1'b1;
      #(ring_offset_ns + (ring_cycle - 0.5) * RING_NS - $realtime);
      ring_clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    forever begin
      repeat (1024) @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  // numbers

  function automatic logic [15:0] compensate(logic [15:0] x, int factor);
    int product;
    int rounded;
    product = $signed(x) * factor;
    rounded = (product + 512) >>> 10;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] compensate_antenna(logic [31:0] sample, int factor);
    return {compensate(sample[31:16], factor), compensate(sample[15:0], factor)};
  endfunction

  function automatic logic [31:0] ring_word(logic [1:0] op, int hop, logic [9:0] address, logic [15:0] data);
    logic [3:0] hop_bits;
    hop_bits = hop[3:0];
    return {op, hop_bits, address, data};
  endfunction

  function automatic logic [255:0] random_beat(int amplitude);
    logic [255:0] beat;
    for (int i = 0; i < 16; i++) begin
      int value;
      value = int'($urandom_range(2 * amplitude, 0)) - amplitude;
      beat[16*i +: 16] = value[15:0];
    end
    return beat;
  endfunction

  // register file of the ring domain

  function automatic bit reg_is_shadow(logic [9:0] address);
    return (address >= 10'h010 && address <= 10'h01B) || (address >= 10'h020 && address <= 10'h02F);
  endfunction

  function automatic logic [15:0] reg_mask(logic [9:0] address);
    case (address)
      10'h015: return 16'h0FFF;
      10'h016: return 16'h00FF;
      10'h017: return 16'h0FFF;
      10'h018: return 16'h00FF;
      10'h019: return 16'h03FF;
      10'h01A: return 16'h3FFF;
      10'h01B: return 16'h1F3F;
      default: begin
        if (address >= 10'h020 && address <= 10'h02F)
          return 16'h0FFF;
        return 16'hFFFF;
      end
    endcase
  endfunction

  function automatic logic [15:0] reg_reset(logic [9:0] address);
    case (address)
      10'h010: return 16'h7000;
      10'h011: return 16'h2000;
      10'h012: return 16'h0004;
      10'h013: return 16'h0400;
      10'h014: return 16'hFFFF;
      10'h015: return 16'h0C12;
      10'h016: return 16'h0020;
      10'h017: return 16'h0040;
      10'h018: return 16'h00FF;
      10'h019: return 16'h03FF;
      10'h01A: return 16'h3F34;
      10'h01B: return 16'h0210;
      default: return 16'h0400;
    endcase
  endfunction

  // ring master: the bench drives ring_in as the west neighbour and reads
  // ring_out as the east neighbour would

  typedef struct {
    bit valid;
    logic [31:0] word;
    int id;
    bit drop;
  } ring_item_t;

  typedef struct {
    bit valid;
    logic [31:0] word;
    logic [31:0] mask;
    int id;
    bit lost;
    bit status_read;
    longint sample_edge;
  } ring_expect_t;

  ring_item_t ring_tx[$];
  ring_item_t ring_slot [16];
  longint ring_slot_edge [16];
  ring_expect_t ring_expect [16];
  longint ring_expect_edge [16];
  int ring_next_id;
  logic [15:0] ring_result [int];
  bit ring_result_lost [int];
  real ring_sample_time [int];

  logic [15:0] shadow [64];
  logic [15:0] commit_snapshot [64];
  bit commit_pending;
  bit write_dropped;
  longint commit_edge;
  int commits_taken;

  function automatic void ring_model_reset();
    for (int a = 0; a < 64; a++)
      shadow[a] = reg_is_shadow(a[9:0]) ? reg_reset(a[9:0]) : 16'h0000;
    commit_pending = 0;
    write_dropped = 0;
  endfunction

  function automatic void ring_model_write(logic [9:0] address, logic [15:0] data, bit drop, longint clock_edge);
    if (!reg_is_shadow(address) && address != REG_COMMIT)
      return;
    if (commit_pending) begin
      if (!drop)
        fail($sformatf("bench issued a ring write to 0x%03h while a commit may be pending", address));
      write_dropped = 1;
      return;
    end
    if (drop)
      fail($sformatf("bench expected the write to 0x%03h to be dropped, but no commit was pending", address));
    if (address == REG_COMMIT) begin
      if (data[2])
        write_dropped = 0;
      if (data[0]) begin
        commit_pending = 1;
        commit_edge = clock_edge;
        commits_taken++;
        for (int a = 0; a < 64; a++)
          commit_snapshot[a] = shadow[a];
      end
    end else begin
      shadow[address[5:0]] = data & reg_mask(address);
    end
  endfunction

  function automatic void ring_model_word(longint clock_edge, ring_item_t item, output ring_expect_t expected);
    bit accepted;
    bit lost;
    logic [1:0] op;
    logic [3:0] hop;
    logic [9:0] address;
    logic [15:0] data;
    expected.valid = 0;
    expected.word = '0;
    expected.mask = '1;
    expected.id = item.id;
    expected.lost = 0;
    expected.status_read = 0;
    expected.sample_edge = clock_edge;
    accepted = ring_pin[2];
    lost = !ring_pin[1] || !ring_pin[0];
    if (!item.valid)
      return;
    if (!accepted || lost) begin
      expected.lost = 1;
      return;
    end
    op = item.word[31:30];
    hop = item.word[29:26];
    address = item.word[25:16];
    data = item.word[15:0];
    if (op == OP_IDLE || op == OP_RESPONSE) begin
      expected.valid = 1;
      expected.word = item.word;
    end else if (hop != 0) begin
      expected.valid = 1;
      expected.word = {op, hop - 4'd1, address, data};
    end else if (op == OP_WRITE) begin
      ring_model_write(address, data, item.drop, clock_edge);
    end else begin
      expected.valid = 1;
      expected.word = {OP_RESPONSE, 4'd0, address, 16'h0000};
      if (reg_is_shadow(address))
        expected.word[15:0] = shadow[address[5:0]];
      else if (address == REG_ID)
        expected.word[15:0] = 16'h5A61;
      else if (address == REG_RING_STATUS) begin
        expected.word[1] = write_dropped;
        expected.mask[2] = 1'b0;
        expected.mask[0] = !commit_pending;
        expected.status_read = 1;
      end else if (address == REG_CORE_STATUS)
        expected.mask[3:0] = 4'h0;
      else if (address == REG_SYMBOL_COUNT)
        expected.mask[15:0] = 16'h0000;
      else if (address == REG_BLOCKERS)
        expected.mask[7:0] = 8'h00;
      else if (address == REG_GAIN_INDEX_LOW || address == REG_GAIN_INDEX_HIGH)
        expected.mask[15:0] = 16'h0000;
    end
  endfunction

  // driver: one word or an empty slot in every ring cycle
  always @(posedge ring_clk) begin
    ring_item_t item;
    if (ring_tx.size() > 0)
      item = ring_tx.pop_front();
    else begin
      item.valid = 0;
      item.word = $urandom();
      item.id = -1;
      item.drop = 0;
    end
    ring_in_valid <= item.valid;
    ring_in_data <= item.word;
    ring_slot[(ring_cycle + 1) % 16] = item;
    ring_slot_edge[(ring_cycle + 1) % 16] = ring_cycle + 1;
    if (item.id >= 0)
      ring_sample_time[item.id] = $realtime + RING_NS;
  end

  // monitor: the word sampled at edge m must leave at edge m+3
  always @(negedge ring_clk) begin
    longint m;
    int slot;
    ring_item_t item;
    ring_expect_t expected;
    m = ring_cycle;
    if (!ring_pin[2])
      ring_model_reset();
    slot = int'(m % 16);
    if (ring_slot_edge[slot] == m)
      item = ring_slot[slot];
    else begin
      item.valid = 0;
      item.word = '0;
      item.id = -1;
      item.drop = 0;
    end
    ring_model_word(m, item, expected);
    ring_expect[(m + 3) % 16] = expected;
    ring_expect_edge[(m + 3) % 16] = m + 3;

    slot = int'((m + 1) % 16);
    if (checks_on) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))
        fail("ring_out is unknown");
    end
    if (ring_expect_edge[slot] == m + 1) begin
      expected = ring_expect[slot];
      if (checks_on) begin
        if (expected.valid && !ring_out_valid)
          fail($sformatf("ring word 0x%08h missing 3 cycles after its input", expected.word));
        else if (!expected.valid && ring_out_valid)
          fail($sformatf("unexpected ring word 0x%08h", ring_out_data));
        else if (expected.valid && ((ring_out_data ^ expected.word) & expected.mask) != 0)
          fail($sformatf("ring word 0x%08h, expected 0x%08h (mask 0x%08h)", ring_out_data, expected.word, expected.mask));
      end
      if (expected.status_read && ring_out_valid && !ring_out_data[0] && commit_pending && expected.sample_edge > commit_edge)
        commit_pending = 0;
      if (expected.id >= 0) begin
        ring_result[expected.id] = ring_out_data[15:0];
        ring_result_lost[expected.id] = expected.lost || !ring_out_valid;
      end
    end
  end

  task automatic ring_send(logic [31:0] word, bit valid, bit drop, output int id);
    ring_item_t item;
    id = ring_next_id;
    ring_next_id++;
    item.valid = valid;
    item.word = word;
    item.id = id;
    item.drop = drop;
    ring_tx.push_back(item);
  endtask

  task automatic ring_wait(int id, output logic [15:0] data, output bit lost);
    int waited;
    waited = 0;
    while (!ring_result.exists(id)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail("ring master: no answer to a ring word");
        finish_run();
      end
    end
    data = ring_result[id];
    lost = ring_result_lost[id];
    ring_result.delete(id);
    ring_result_lost.delete(id);
  endtask

  task automatic ring_write(logic [9:0] address, logic [15:0] data);
    int id;
    ring_send(ring_word(OP_WRITE, 0, address, data), 1, 0, id);
  endtask

  task automatic ring_write_dropped(logic [9:0] address, logic [15:0] data);
    int id;
    ring_send(ring_word(OP_WRITE, 0, address, data), 1, 1, id);
  endtask

  task automatic ring_read(logic [9:0] address, output logic [15:0] data);
    int id;
    bit lost;
    ring_send(ring_word(OP_READ, 0, address, 16'h0000), 1, 0, id);
    ring_wait(id, data, lost);
    if (lost)
      fail($sformatf("read of 0x%03h got no response", address));
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail("ring master: words not drained");
        finish_run();
      end
    end
    repeat (5) @(negedge ring_clk);
  endtask

  task automatic wait_commit_clear(int limit);
    logic [15:0] status;
    int polls;
    polls = 0;
    status = 16'h0001;
    while (status[0]) begin
      ring_read(REG_RING_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail("COMMIT_PENDING did not clear");
        return;
      end
    end
  endtask

  // gain control seen from the AFE side: each command is applied to the
  // AFE's own index per antenna by the landing rule

  int stream_t;
  bit stream_timing;
  int symbol_count;
  bit abandoned_expected;
  bit spacing_expected;
  bit absolute_due;
  longint sample_4095_edge [int];
  longint strobe_edge [int];

  bit [7:0] afe_known;
  int afe_index [8];
  bit [7:0] afe_pending;
  int afe_cp [8];
  int afe_offset [8];
  bit [7:0] afe_absolute;
  bit [7:0] afe_raise;
  int afe_value [8];
  int afe_trigger [8];
  bit [7:0] afe_calibrated;
  int afe_landings;
  int afe_recalibrations;

  int active_table [16];
  bit [15:0] table_known;
  int active_min_lead;
  int active_reset_index;
  int active_landing;
  bit reset_index_known;

  int accepted_beats;
  longint last_accept_edge;
  longint presented_edge;
  int last_beat_t;

  function automatic void core_models_reset(bit index_known);
    stream_timing = 0;
    stream_t = 0;
    symbol_count = 0;
    abandoned_expected = 0;
    spacing_expected = 0;
    absolute_due = 1;
    sample_4095_edge.delete();
    strobe_edge.delete();
    afe_known = index_known ? 8'hFF : 8'h00;
    afe_pending = 0;
    afe_calibrated = 0;
    for (int a = 0; a < 8; a++)
      afe_index[a] = 12;
    for (int i = 0; i < 16; i++)
      active_table[i] = 1024;
    table_known = 16'hFFFF;
    active_min_lead = 64;
    active_reset_index = 12;
    active_landing = 8'h20;
    reset_index_known = 1;
  endfunction

  function automatic void set_active_from();
    for (int i = 0; i < 16; i++)
      active_table[i] = int'(commit_snapshot[6'h20 + i] & 16'h0FFF);
    table_known = 16'hFFFF;
    active_min_lead = int'(commit_snapshot[6'h17] & 16'h0FFF);
    if (active_min_lead == 0)
      active_min_lead = 1;
    active_reset_index = int'(commit_snapshot[6'h15][11:8]);
    active_landing = int'(commit_snapshot[6'h16][7:0]);
    reset_index_known = 1;
  endfunction

  function automatic void afe_command(logic [31:0] command);
    for (int a = 0; a < 8; a++) begin
      if (command[a]) begin
        if (afe_pending[a] && !command[13])
          fail($sformatf("gain command 0x%08h for antenna %0d while its step is pending", command, a));
        afe_pending[a] = 1;
        afe_cp[a] = int'(command[15:14]);
        afe_offset[a] = int'(command[23:16]);
        afe_absolute[a] = command[13];
        afe_raise[a] = command[12];
        afe_value[a] = int'(command[11:8]);
        afe_trigger[a] = accepted_beats - 1;
      end
    end
  endfunction

  function automatic void afe_land(int a);
    if (accepted_beats - 1 - afe_trigger[a] < active_min_lead)
      fail($sformatf("step of antenna %0d lands %0d samples after its trigger, MIN_LEAD is %0d", a, accepted_beats - 1 - afe_trigger[a], active_min_lead));
    if (afe_absolute[a]) begin
      afe_index[a] = afe_value[a];
      afe_known[a] = 1;
      afe_calibrated[a] = 1;
      afe_recalibrations++;
    end else if (afe_known[a]) begin
      if (afe_raise[a])
        afe_index[a] = (afe_index[a] + afe_value[a] > 15) ? 15 : afe_index[a] + afe_value[a];
      else
        afe_index[a] = (afe_index[a] - afe_value[a] < 0) ? 0 : afe_index[a] - afe_value[a];
    end
    afe_pending[a] = 0;
    afe_landings++;
  endfunction

  // symbol timing and landings for one accepted beat
  function automatic bit [7:0] stream_beat(bit strobe, longint clock_edge);
    bit [7:0] landing;
    landing = 0;
    if (strobe) begin
      if (stream_timing && stream_t + 1 < BODY + MIN_CP)
        abandoned_expected = 1;
      stream_timing = 1;
      stream_t = 0;
      symbol_count++;
      strobe_edge[symbol_count] = clock_edge;
    end else if (stream_timing) begin
      stream_t++;
    end
    if (stream_timing && stream_t == BODY - 1) begin
      sample_4095_edge[symbol_count] = clock_edge;
      latest_4095_edge = clock_edge;
    end
    for (int a = 0; a < 8; a++) begin
      if (afe_pending[a] && !strobe && stream_timing) begin
        if (stream_t == BODY && afe_cp[a] > 0)
          afe_cp[a]--;
        if (afe_cp[a] == 0 && stream_t >= BODY && stream_t - BODY == afe_offset[a]) begin
          afe_land(a);
          landing[a] = 1;
        end
      end
    end
    return landing;
  endfunction

  // beats

  typedef struct {
    longint clock_edge;
    int index;
    logic [255:0] din;
    logic [255:0] expected;
    bit check;
    bit [7:0] afe_known;
    logic [95:0] afe_factor;
    bit [7:0] landing;
    int t;
    bit strobe;
    bit straddle;
    logic [95:0] old_factor;
    logic [95:0] new_factor;
  } beat_t;

  beat_t dout_q[$];
  int douts_seen;
  longint first_dout_edge;
  longint last_dout_edge;
  int worst_beat_latency;
  bit model_expectation;
  bit random_strobe_idle;

  // a gain table commit while beats pass: each pair takes the old or the new
  // factor, and once a pair has the new one every later pair has it too
  bit straddle_on;
  int straddle_old [16];
  int straddle_new [16];
  bit straddle_switched;
  int straddle_beats;
  int straddle_mixed;

  function automatic bit beat_accepted(longint clock_edge);
    if (!core_pin[1])
      return 0;
    if (core_reset_edge > last_accept_edge)
      return 1;
    return clock_edge - last_accept_edge >= 8;
  endfunction

  // the main process drives at a falling edge of clk, also after waiting on
  // the ring clock
  task automatic sync_clk();
    if ($realtime != falling_time)
      @(negedge clk);
  endtask

  // present one beat in the next cycle; expected holds the model's dout
  task automatic present_beat(bit strobe, logic [255:0] data, int index, logic [255:0] expected, output bit accepted);
    longint clock_edge;
    beat_t record;
    sync_clk();
    clock_edge = cycle + 1;
    presented_edge = clock_edge;
    accepted = beat_accepted(clock_edge);
    din_valid = 1'b1;
    din_data = data;
    sym_strobe = strobe;
    if (accepted) begin
      last_accept_edge = clock_edge;
      accepted_beats++;
      record.clock_edge = clock_edge;
      record.index = index;
      record.din = data;
      record.landing = stream_beat(strobe, clock_edge);
      record.t = stream_t;
      record.strobe = strobe;
      last_beat_t = stream_t;
      record.afe_known = afe_known;
      record.check = !model_expectation;
      record.straddle = straddle_on;
      for (int a = 0; a < 8; a++) begin
        record.old_factor[12*a +: 12] = straddle_old[afe_index[a]][11:0];
        record.new_factor[12*a +: 12] = straddle_new[afe_index[a]][11:0];
      end
      if (straddle_on) begin
        record.check = 0;
        record.afe_known = 0;
      end
      for (int a = 0; a < 8; a++) begin
        record.afe_factor[12*a +: 12] = active_table[afe_index[a]][11:0];
        if (model_expectation && !table_known[afe_index[a]])
          record.check = 0;
      end
      if (model_expectation) begin
        for (int a = 0; a < 8; a++)
          record.expected[32*a +: 32] = compensate_antenna(data[32*a +: 32], active_table[afe_index[a]]);
      end else begin
        record.expected = expected;
      end
      if (strobe && absolute_due) begin
        absolute_due = 0;
        expect_absolute(clock_edge);
      end
      dout_q.push_back(record);
    end else if (core_pin[1]) begin
      spacing_expected = 1;
    end
    @(negedge clk);
    din_valid = 1'b0;
    sym_strobe = random_strobe_idle ? 1'($urandom_range(1, 0)) : 1'b0;
  endtask

  task automatic idle_cycle();
    @(negedge clk);
  endtask

  task automatic idle_until(longint clock_edge);
    sync_clk();
    while (cycle + 1 < clock_edge)
      @(negedge clk);
  endtask

  task automatic wait_douts(int count, int limit);
    int waited;
    waited = 0;
    while (douts_seen < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("dout beats missing");
        return;
      end
    end
  endtask

  task automatic wait_dout_empty();
    int waited;
    waited = 0;
    while (dout_q.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("dout beats missing");
        dout_q.delete();
        return;
      end
    end
  endtask

  // sample output monitor: an output sampled at the falling edge after edge
  // m is the value at edge m+1
  always @(negedge clk) begin
    longint clock_edge;
    bit out_reset;
    beat_t head;
    clock_edge = cycle + 1;
    out_reset = !core_pin[2];
    if (checks_on) begin
      if ($isunknown(dout_valid) || $isunknown(gcmd_valid) || $isunknown(exp_valid))
        fail("a valid output is unknown");
      if (dout_valid && $isunknown(dout_data))
        fail("dout_data is unknown while dout_valid");
      if (gcmd_valid && $isunknown(gcmd_data))
        fail("gcmd_data is unknown while gcmd_valid");
      if (exp_valid && ($isunknown(exp_data) || $isunknown(exp_last)))
        fail("exp_data is unknown while exp_valid");
      if (out_reset && (dout_valid || gcmd_valid || exp_valid))
        fail("an output is high while the core is in reset");
    end
    while (dout_q.size() > 0 && dout_q[0].clock_edge + BEAT_LATENCY < clock_edge) begin
      head = dout_q.pop_front();
      if (core_reset_edge < head.clock_edge + 1) begin
        if (dout_valid && dout_data == head.expected && clock_edge - head.clock_edge <= BEAT_LIMIT)
          fail($sformatf("beat %0d left dout %0d cycles after din, not %0d", head.index, clock_edge - head.clock_edge, BEAT_LATENCY));
        else
          fail($sformatf("beat %0d missing on dout", head.index));
        douts_seen++;
      end
    end
    if (dout_q.size() > 0 && dout_q[0].clock_edge + BEAT_LATENCY == clock_edge) begin
      head = dout_q.pop_front();
      if (core_reset_edge >= head.clock_edge + 1) begin
        if (dout_valid && checks_on)
          fail($sformatf("beat %0d survived a core reset", head.index));
      end else begin
        douts_seen++;
        if (!dout_valid)
          fail($sformatf("beat %0d missing on dout", head.index));
        else begin
          check_dout(head);
          if (clock_edge - head.clock_edge > worst_beat_latency)
            worst_beat_latency = int'(clock_edge - head.clock_edge);
          if (first_dout_edge < 0)
            first_dout_edge = clock_edge;
          last_dout_edge = clock_edge;
        end
      end
    end else if (dout_valid && checks_on) begin
      fail($sformatf("unexpected dout beat 0x%064h", dout_data));
    end
  end

  function automatic void check_straddle(beat_t head);
    bit old_seen;
    bit new_seen;
    old_seen = 0;
    new_seen = 0;
    for (int p = 0; p < 4; p++) begin
      logic [63:0] old_view;
      logic [63:0] new_view;
      logic [63:0] pair;
      pair = dout_data[64*p +: 64];
      for (int k = 0; k < 2; k++) begin
        old_view[32*k +: 32] = compensate_antenna(head.din[64*p + 32*k +: 32], int'(head.old_factor[12*(2*p+k) +: 12]));
        new_view[32*k +: 32] = compensate_antenna(head.din[64*p + 32*k +: 32], int'(head.new_factor[12*(2*p+k) +: 12]));
      end
      if (pair == new_view && pair != old_view) begin
        new_seen = 1;
        straddle_switched = 1;
      end else if (pair == old_view && pair != new_view) begin
        old_seen = 1;
        if (straddle_switched)
          fail($sformatf("beat %0d pair %0d: old gain factor after the new one", head.index, p));
      end else if (pair != old_view) begin
        fail($sformatf("beat %0d pair %0d: dout 0x%016h is neither the old (0x%016h) nor the new (0x%016h) factor", head.index, p, pair, old_view, new_view));
      end
    end
    straddle_beats++;
    if (old_seen && new_seen)
      straddle_mixed++;
  endfunction

  // short_cp_landing: antenna 0 carries a constant sample, so its dout shows
  // the beat on which the step from RESET_INDEX to the index below lands
  bit landing_watch;
  int watch_trigger;
  bit watch_landed;

  function automatic void watch_landing(beat_t head);
    logic [31:0] old_view;
    logic [31:0] new_view;
    int sample;
    int lead;
    if (head.din[15:0] == 16'h5000 && watch_trigger < 0)
      watch_trigger = head.index;
    if (watch_trigger < 0 || watch_landed || active_reset_index == 0)
      return;
    old_view = compensate_antenna(head.din[31:0], active_table[active_reset_index]);
    new_view = compensate_antenna(head.din[31:0], active_table[active_reset_index - 1]);
    if (dout_data[31:0] != new_view || new_view == old_view)
      return;
    watch_landed = 1;
    sample = landing_sample(active_landing);
    lead = head.index - watch_trigger;
    if (head.strobe)
      fail($sformatf("the step of antenna 0 landed on the strobe beat %0d, %0d samples after its trigger, not on CP sample %0d of a later CP", head.index, lead, sample));
    else if (head.t != BODY + sample)
      fail($sformatf("the step of antenna 0 landed on beat %0d at t = %0d, not on CP sample %0d (t = %0d)", head.index, head.t, sample, BODY + sample));
    if (lead < active_min_lead)
      fail($sformatf("the step of antenna 0 landed %0d samples after its trigger, MIN_LEAD is %0d", lead, active_min_lead));
  endfunction

  function automatic void check_dout(beat_t head);
    if (landing_watch)
      watch_landing(head);
    if (head.straddle)
      check_straddle(head);
    if (head.check && dout_data != head.expected) begin
      for (int a = 0; a < 8; a++)
        if (dout_data[32*a +: 32] != head.expected[32*a +: 32]) begin
          fail($sformatf("beat %0d antenna %0d: dout 0x%08h, expected 0x%08h (din 0x%08h)", head.index, a, dout_data[32*a +: 32], head.expected[32*a +: 32], head.din[32*a +: 32]));
          break;
        end
    end
    for (int a = 0; a < 8; a++) begin
      if (head.afe_known[a]) begin
        logic [31:0] afe_view;
        afe_view = compensate_antenna(head.din[32*a +: 32], int'(head.afe_factor[12*a +: 12]));
        if (afe_view != dout_data[32*a +: 32]) begin
          if (head.landing[a])
            fail($sformatf("beat %0d antenna %0d: compensation did not switch on the landing beat (dout 0x%08h, AFE view 0x%08h)", head.index, a, dout_data[32*a +: 32], afe_view));
          else
            fail($sformatf("beat %0d antenna %0d: dout 0x%08h disagrees with the AFE's factor %0d (0x%08h)", head.index, a, dout_data[32*a +: 32], head.afe_factor[12*a +: 12], afe_view));
          break;
        end
      end
    end
  endfunction

  // gain commands

  logic [63:0] gcmd_mem [MAX_COMMANDS];
  int gcmds_expected;
  int gcmds_seen;
  longint beat_edge [MAX_BEATS];
  int worst_gain_latency;
  bit vector_commands;

  typedef struct {
    longint clock_edge;
    logic [31:0] first;
    logic [31:0] second;
  } absolute_t;
  absolute_t absolute_q[$];
  int absolute_outcome;

  function automatic int landing_sample(int landing);
    return (landing > LANDING_LIMIT) ? LANDING_LIMIT : landing;
  endfunction

  function automatic int landing_cp(int t, int landing, int min_lead);
    bit ahead;
    ahead = BODY + landing_sample(landing) - t >= min_lead;
    if (t < BODY)
      return ahead ? 1 : 2;
    return ahead ? 0 : 1;
  endfunction

  function automatic logic [31:0] absolute_command(int reset_index, int landing);
    logic [31:0] command;
    command = 32'h0000_20FF;
    command[11:8] = reset_index[3:0];
    command[15:14] = 2'(landing_cp(0, landing, 1));
    command[23:16] = 8'(landing_sample(landing));
    return command;
  endfunction

  // outside the vector runs the commands expected are the absolute one after
  // a core reset, with two candidates where a commit may or may not have been
  // applied, and the attacks that a run plans itself
  function automatic void expect_absolute(longint clock_edge);
    absolute_t entry;
    if (vector_commands)
      return;
    entry.clock_edge = clock_edge;
    entry.first = absolute_command(active_reset_index, active_landing);
    entry.second = reset_index_known ? entry.first : absolute_command(12, 8'h20);
    absolute_q.push_back(entry);
  endfunction

  function automatic void expect_command(longint clock_edge, logic [31:0] command);
    absolute_t entry;
    entry.clock_edge = clock_edge;
    entry.first = command;
    entry.second = command;
    absolute_q.push_back(entry);
  endfunction

  // the trigger is the last accepted beat, because the next one is at least
  // 8 cycles after it and the command at most 5
  function automatic void check_landing_fields(logic [31:0] command);
    int sample;
    int cp;
    sample = landing_sample(active_landing);
    cp = landing_cp(last_beat_t, active_landing, active_min_lead);
    if (int'(command[23:16]) != sample || int'(command[15:14]) != cp)
      fail($sformatf("gain command 0x%08h has offset %0d and cp %0d, the landing rule gives offset %0d and cp %0d for its trigger at t = %0d",
                     command, command[23:16], command[15:14], sample, cp, last_beat_t));
  endfunction

  always @(negedge clk) begin
    longint clock_edge;
    int latency;
    clock_edge = cycle + 1;
    if (vector_commands) begin
      if (gcmds_seen < gcmds_expected) begin
        longint trigger;
        int index;
        index = int'(gcmd_mem[gcmds_seen][63:32]);
        trigger = (index < MAX_BEATS) ? beat_edge[index] : -1;
        if (trigger > 0 && !gcmd_valid && clock_edge > trigger + GAIN_LIMIT) begin
          fail($sformatf("gain command %0d (0x%08h, beat %0d) missing", gcmds_seen, gcmd_mem[gcmds_seen][31:0], index));
          gcmds_seen++;
        end
      end
      if (gcmd_valid && checks_on) begin
        check_landing_fields(gcmd_data);
        if (gcmds_seen >= gcmds_expected)
          fail($sformatf("unexpected gain command 0x%08h", gcmd_data));
        else begin
          int index;
          logic [31:0] command;
          index = int'(gcmd_mem[gcmds_seen][63:32]);
          command = gcmd_mem[gcmds_seen][31:0];
          latency = (index < MAX_BEATS && beat_edge[index] > 0) ? int'(clock_edge - beat_edge[index]) : -1;
          if (gcmd_data != command)
            fail($sformatf("gain command %0d is 0x%08h, expected 0x%08h (beat %0d)", gcmds_seen, gcmd_data, command, index));
          else if (latency < 0)
            fail($sformatf("gain command %0d came before its beat %0d", gcmds_seen, index));
          else begin
            if (latency != ((command[12] && !command[13]) ? 5 : 4))
              fail($sformatf("gain command %0d came %0d cycles after its beat", gcmds_seen, latency));
            if (latency > worst_gain_latency)
              worst_gain_latency = latency;
          end
          afe_command(gcmd_data);
          gcmds_seen++;
        end
      end
    end else begin
      if (absolute_q.size() > 0 && !gcmd_valid && clock_edge > absolute_q[0].clock_edge + 4) begin
        fail($sformatf("gain command 0x%08h missing after its beat", absolute_q[0].first));
        void'(absolute_q.pop_front());
      end
      if (gcmd_valid && checks_on) begin
        if (absolute_q.size() == 0)
          fail($sformatf("unexpected gain command 0x%08h", gcmd_data));
        else begin
          absolute_t entry;
          entry = absolute_q.pop_front();
          latency = int'(clock_edge - entry.clock_edge);
          if (latency != 4)
            fail($sformatf("gain command 0x%08h came %0d cycles after its beat", gcmd_data, latency));
          if (latency > worst_gain_latency)
            worst_gain_latency = latency;
          if (gcmd_data == entry.first)
            absolute_outcome = 1;
          else if (gcmd_data == entry.second)
            absolute_outcome = 2;
          else begin
            absolute_outcome = 3;
            fail($sformatf("gain command 0x%08h, expected 0x%08h or 0x%08h", gcmd_data, entry.first, entry.second));
          end
          afe_command(gcmd_data);
        end
      end
    end
  end

  // exponent port

  logic [63:0] exp_mem [MAX_TABLES * TABLE_BEATS];
  int tables_expected;
  int tables_seen;
  bit exp_by_count;
  bit exp_overrun;
  longint optional_count;
  logic [63:0] exp_buffer [TABLE_BEATS];
  int exp_beats;
  bit exp_hold;
  logic [64:0] exp_held;
  int exp_stalls;
  int worst_exp_latency;
  longint delivered_counts[$];
  longint gap_start[$];
  longint gap_end[$];
  int exp_limit_skipped;
  int overdue_reported;

  always @(negedge clk) begin
    longint clock_edge;
    bit take;
    clock_edge = cycle + 1;
    if (!core_pin[2]) begin
      exp_hold = 0;
      if (exp_beats > 0)
        $display("note: core reset dropped a partial exponent table of %0d beats", exp_beats);
      exp_beats = 0;
      exp_stalls = 0;
    end else begin
      // exp_ready is ignored from the third edge after rst_n falls, and the
      // held beat is lost there
      if (exp_hold && checks_on && core_pin[1] && !(exp_valid && {exp_last, exp_data} == exp_held))
        fail("exponent beat changed before it was taken");
      take = exp_valid && exp_ready && core_pin[1];
      exp_hold = exp_valid && !take;
      exp_held = {exp_last, exp_data};
      if (exp_valid && !exp_ready)
        exp_stalls++;
      if (take)
        exp_take(clock_edge);
      if (checks_on && vector_commands && !exp_by_count && exp_beats == 0)
        check_table_due(clock_edge);
    end
  end

  // the next table in order, still missing when its latency limit has
  // passed; the FFT drains at the sample rate, so a gap in the beats, also
  // the one after the last beat, puts the table out of this check
  function automatic void check_table_due(longint clock_edge);
    longint count;
    longint complete_edge;
    if (tables_seen >= tables_expected || overdue_reported == tables_seen + 1)
      return;
    count = longint'(exp_mem[tables_seen*TABLE_BEATS + TABLE_BEATS - 1][63:32]);
    if (!sample_4095_edge.exists(count))
      return;
    complete_edge = sample_4095_edge[count];
    if (clock_edge <= complete_edge + EXP_LIMIT + exp_stalls || clock_edge - last_accept_edge > 9)
      return;
    for (int g = 0; g < gap_start.size(); g++)
      if (gap_end[g] > complete_edge && gap_start[g] < clock_edge)
        return;
    overdue_reported = tables_seen + 1;
    fail($sformatf("exponent table of symbol %0d missing %0d cycles after its body sample 4095", count, EXP_LIMIT));
  endfunction

  function automatic void exp_take(longint clock_edge);
    if (exp_beats >= TABLE_BEATS) begin
      fail("exponent table longer than 137 beats");
      exp_beats = 0;
    end
    exp_buffer[exp_beats] = exp_data;
    exp_beats++;
    if (exp_last != (exp_beats == TABLE_BEATS)) begin
      fail($sformatf("exp_last on beat %0d of a table", exp_beats));
      exp_beats = 0;
      exp_stalls = 0;
      return;
    end
    if (exp_last) begin
      exp_table_done(clock_edge);
      exp_beats = 0;
      exp_stalls = 0;
    end
  endfunction

  function automatic void exp_table_done(longint clock_edge);
    int table_index;
    longint count;
    count = longint'(exp_data[63:32]);
    table_index = -1;
    if (!exp_by_count) begin
      if (tables_seen >= tables_expected)
        fail($sformatf("unexpected exponent table (symbol %0d)", count));
      else
        table_index = tables_seen;
    end else begin
      for (int j = 0; j < tables_expected; j++)
        if (longint'(exp_mem[j*TABLE_BEATS + TABLE_BEATS - 1][63:32]) == count)
          table_index = j;
      if (table_index < 0)
        fail($sformatf("exponent table of symbol %0d is not among the model's tables", count));
      if (delivered_counts.size() > 0 && count <= delivered_counts[$])
        fail($sformatf("exponent table of symbol %0d after that of symbol %0d", count, delivered_counts[$]));
    end
    tables_seen++;
    delivered_counts.push_back(count);
    if (table_index >= 0 && exp_buffer[TABLE_BEATS-1][63:32] != exp_mem[table_index*TABLE_BEATS + TABLE_BEATS - 1][63:32])
      fail($sformatf("exponent table %0d carries symbol count %0d in its last beat, expected %0d", table_index, count, exp_mem[table_index*TABLE_BEATS + TABLE_BEATS - 1][63:32]));
    if (table_index >= 0) begin
      for (int i = 0; i < TABLE_BEATS; i++)
        if (exp_buffer[i] != exp_mem[table_index*TABLE_BEATS + i]) begin
          fail($sformatf("exponent table %0d beat %0d is 0x%016h, expected 0x%016h", table_index, i, exp_buffer[i], exp_mem[table_index*TABLE_BEATS + i]));
          break;
        end
    end
    if (sample_4095_edge.exists(count)) begin
      longint latency;
      bit gap;
      latency = clock_edge - sample_4095_edge[count] - exp_stalls;
      gap = 0;
      for (int g = 0; g < gap_start.size(); g++)
        if (gap_end[g] > sample_4095_edge[count] && gap_start[g] < clock_edge)
          gap = 1;
      if (gap) begin
        exp_limit_skipped++;
      end else begin
        if (latency > EXP_LIMIT)
          fail($sformatf("exponent table of symbol %0d came %0d cycles after body sample 4095", count, latency));
        if (latency > worst_exp_latency)
          worst_exp_latency = int'(latency);
      end
    end
  endfunction

  // exp_ready; in the overrun run it is held low from the first table until
  // a later symbol's table is due, then released; event kind 6 holds it low
  // until the next core reset
  int ready_mode;
  int ready_resume;
  bit ready_release;
  longint latest_4095_edge;
  longint first_valid_edge;
  longint hold_symbol_edge;
  always @(posedge clk) begin
    if (ready_mode == 2 && !ready_release) begin
      // outputs are judged only once reset has acted
      if (checks_on && exp_valid && first_valid_edge < 0)
        first_valid_edge = cycle;
      if (first_valid_edge >= 0 && hold_symbol_edge < 0 && latest_4095_edge > first_valid_edge)
        hold_symbol_edge = latest_4095_edge;
      if (hold_symbol_edge >= 0 && cycle > hold_symbol_edge + EXP_LIMIT + 500)
        ready_release = 1;
    end
    case (ready_mode)
      0: exp_ready <= 1'b1;
      1: exp_ready <= ($urandom_range(3, 0) != 0);
      2: exp_ready <= ready_release;
      3: exp_ready <= 1'b0;
      default: exp_ready <= 1'b0;
    endcase
  end

  // resets

  task automatic ring_reset(int length);
    @(negedge clk);
    ring_rst_n = 1'b0;
    while (ring_low_edges < length)
      @(negedge clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_ready();
    while (!(ring_pin[0] && ring_pin[1] && ring_pin[2]))
      @(negedge clk);
    while (!ring_pin[3])
      @(negedge clk);
  endtask

  task automatic wait_core_ready();
    while (!(core_pin[0] && core_pin[1]))
      @(negedge clk);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    while (ring_low_edges < 6)
      @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_core_ready();
    wait_ring_ready();
    repeat (2) @(negedge clk);
    checks_on = 1;
  endtask

  // vector cases

  logic [31:0] counts [8];
  logic [259:0] din_mem [MAX_BEATS];
  logic [255:0] dout_mem [MAX_BEATS];
  logic [31:0] config_mem [MAX_LINES];
  logic [63:0] mid_mem [MAX_LINES];
  logic [63:0] event_mem [MAX_LINES];
  int beats_expected;
  int douts_expected;
  int config_lines;
  int mid_lines;
  int event_lines;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "counts.hex"})) begin
      fail({"no test vectors in ", folder});
      finish_run();
    end
    $readmemh({folder, "counts.hex"}, counts);
    beats_expected = int'(counts[0]);
    douts_expected = int'(counts[1]);
    gcmds_expected = int'(counts[2]);
    tables_expected = int'(counts[3]);
    config_lines = int'(counts[4]);
    mid_lines = int'(counts[5]);
    event_lines = int'(counts[6]);
    if (beats_expected > MAX_BEATS || douts_expected > MAX_BEATS || gcmds_expected > MAX_COMMANDS
        || tables_expected > MAX_TABLES || config_lines > MAX_LINES || mid_lines > MAX_LINES || event_lines > MAX_LINES) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    for (int i = 0; i < MAX_BEATS; i++)
      beat_edge[i] = -1;
    load_file({folder, "din.hex"}, beats_expected);
    if (beats_expected > 0)
      $readmemh({folder, "din.hex"}, din_mem);
    load_file({folder, "dout.hex"}, douts_expected);
    if (douts_expected > 0)
      $readmemh({folder, "dout.hex"}, dout_mem);
    load_file({folder, "gcmd.hex"}, gcmds_expected);
    if (gcmds_expected > 0)
      $readmemh({folder, "gcmd.hex"}, gcmd_mem);
    load_file({folder, "exp.hex"}, tables_expected);
    if (tables_expected > 0)
      $readmemh({folder, "exp.hex"}, exp_mem);
    load_file({folder, "config.hex"}, config_lines);
    if (config_lines > 0)
      $readmemh({folder, "config.hex"}, config_mem);
    load_file({folder, "config_mid.hex"}, mid_lines);
    if (mid_lines > 0)
      $readmemh({folder, "config_mid.hex"}, mid_mem);
    load_file({folder, "events.hex"}, event_lines);
    if (event_lines > 0)
      $readmemh({folder, "events.hex"}, event_mem);
    if (douts_expected != beats_expected)
      $display("note: %0d beats in din.hex, %0d in dout.hex", beats_expected, douts_expected);
  endtask

  task automatic load_file(string path, int lines);
    if (lines > 0 && !file_exists(path)) begin
      fail({"missing ", path});
      finish_run();
    end
  endtask

  task automatic apply_config();
    bit committed;
    committed = 0;
    for (int i = 0; i < config_lines; i++) begin
      logic [15:0] address;
      address = config_mem[i][31:16];
      if (address > 16'h03FF) begin
        fail($sformatf("config.hex line %0d has address 0x%04h", i, address));
        continue;
      end
      if (committed)
        wait_commit_clear(100);
      ring_write(address[9:0], config_mem[i][15:0]);
      committed = (address[9:0] == REG_COMMIT) && config_mem[i][0];
    end
    if (!committed)
      ring_write(REG_COMMIT, 16'h0001);
    wait_commit_clear(100);
    set_active_from();
  endtask

  int scaled_commits;
  task automatic mid_commit(logic [9:0] address, logic [15:0] data, longint deadline_edge);
    ring_write(address, data);
    ring_write(REG_COMMIT, 16'h0001);
    wait_commit_clear(100);
    if (cycle > deadline_edge)
      fail("a configuration commit took longer than 64 beats");
    scaled_commits++;
  endtask

  bit ring_reset_busy;
  bit config_busy;

  // the beats go on while the configuration is written again; the case
  // puts the next strobe far enough away for the commit to complete
  task automatic background_config();
    while (ring_reset_busy)
      @(negedge clk);
    apply_config();
    config_busy = 0;
  endtask

  task automatic background_ring_reset(int length);
    ring_reset_busy = 1;
    while (ring_low_edges < length)
      @(negedge clk);
    ring_rst_n = 1'b1;
    wait_ring_ready();
    ring_reset_busy = 0;
  endtask

  task automatic apply_event(int kind, int argument, inout longint next_edge);
    if (argument < 4 && kind != 4 && kind != 6) begin
      fail($sformatf("event kind %0d with a reset of %0d cycles", kind, argument));
      argument = 4;
    end
    while (kind != 4 && (ring_reset_busy || config_busy))
      @(negedge clk);
    sync_clk();
    if (next_edge < cycle + 1)
      next_edge = cycle + 1;
    case (kind)
      1, 3: begin
        @(negedge clk);
        rst_n = 1'b0;
        if (kind == 3)
          ring_rst_n = 1'b0;
        core_models_reset(0);
        absolute_q.delete();
        if (ready_mode == 3)
          ready_mode = ready_resume;
        if (kind == 3)
          fork
            automatic int length = argument;
            background_ring_reset(length);
          join_none
        repeat (argument) @(negedge clk);
        rst_n = 1'b1;
        next_edge = cycle + 3;
        gap_start.push_back(cycle - argument);
        gap_end.push_back(next_edge);
      end
      2: begin
        @(negedge clk);
        ring_rst_n = 1'b0;
        fork
          automatic int length = argument;
          background_ring_reset(length);
        join_none
        @(negedge clk);
        next_edge = cycle + 1;
      end
      4: begin
        config_busy = 1;
        fork
          background_config();
        join_none
      end
      5: begin
        repeat (argument) @(negedge clk);
        if (next_edge < cycle + 1)
          next_edge = cycle + 1;
      end
      6: begin
        if (ready_mode != 3)
          ready_resume = ready_mode;
        ready_mode = 3;
      end
      default: fail($sformatf("unknown event kind %0d", kind));
    endcase
  endtask

  task automatic run_vectors(string name);
    int spacing_mode;
    int event_index;
    int mid_index;
    longint base_edge;
    int base_beat;
    longint next_edge;
    longint previous_edge;
    int injected;
    bit forced;
    bit accepted;

    load_case(name);
    watchdog_cycles = cycle + 200000 + 16 * longint'(beats_expected);
    vector_commands = 1;
    model_expectation = 0;
    exp_overrun = (name == "r5_overrun");
    exp_by_count = exp_overrun || name == "zero_cp";
    optional_count = (name == "zero_cp") ? 3 : -1;
    blockers_watch = (name == "late_blockers" || name == "held_blockers");
    blockers_case = name;
    landing_watch = (name == "short_cp_landing");
    ready_mode = (name == "workload" || name.substr(0, 11) == "strobe_burst") ? 0 : (name == "r5_overrun") ? 2 : 1;
    random_strobe_idle = (name != "workload");
    spacing_mode = (name == "workload") ? 0 : (name == "stalls") ? 2 : (name == "strobe_errors") ? 3 : 1;
    core_models_reset(0);
    initial_reset();
    apply_config();
    watch_trigger = -1;
    watch_landed = 0;
    if (blockers_watch) begin
      blockers_stop = 0;
      blockers_running = 1;
      blocker_read_edge.delete();
      blocker_read_value.delete();
      fork
        blockers_reader();
      join_none
    end

    event_index = 0;
    mid_index = 0;
    injected = 0;
    forced = 0;
    base_edge = cycle + 2;
    base_beat = 0;
    previous_edge = -100;
    next_edge = base_edge;
    for (int i = 0; i < beats_expected; i++) begin
      longint clock_edge;
      int gap;
      if (spacing_mode == 0) begin
        clock_edge = base_edge + longint'($floor((i - base_beat) * SAMPLE_NS / period_ns));
      end else begin
        gap = 8 + int'($urandom_range(1, 0));
        if (spacing_mode == 2 && $urandom_range(255, 0) == 0)
          gap = 10 + int'($urandom_range(1500, 0));
        clock_edge = previous_edge + gap;
      end
      if (clock_edge < next_edge || forced)
        clock_edge = next_edge;
      forced = 0;
      if (previous_edge > 0 && clock_edge - previous_edge > 9) begin
        gap_start.push_back(previous_edge);
        gap_end.push_back(clock_edge);
      end
      idle_until(clock_edge);

      while (mid_index < mid_lines && int'(mid_mem[mid_index][63:32]) == i) begin
        fork
          automatic logic [63:0] line = mid_mem[mid_index];
          automatic longint deadline = clock_edge + 64 * 8;
          mid_commit(line[25:16], line[15:0], deadline);
        join_none
        mid_index++;
      end

      if (din_mem[i][256] && config_busy)
        fail($sformatf("the configuration was not restored before the strobe of beat %0d", i));
      present_beat(din_mem[i][256], din_mem[i][255:0], i, dout_mem[i], accepted);
      if (!accepted)
        fail($sformatf("beat %0d was not accepted", i));
      if (presented_edge != clock_edge)
        fail($sformatf("bench: beat %0d presented at edge %0d, planned %0d", i, presented_edge, clock_edge));
      clock_edge = presented_edge;
      beat_edge[i] = clock_edge;
      previous_edge = clock_edge;
      next_edge = clock_edge + 8;

      if ((spacing_mode == 2 && $urandom_range(63, 0) == 0) || (spacing_mode == 3 && $urandom_range(31, 0) == 0)) begin
        int offset;
        offset = 1 + int'($urandom_range(6, 0));
        idle_until(clock_edge + offset);
        present_beat(1'($urandom_range(3, 0) == 0), random_beat(32767), -1, '0, accepted);
        if (accepted)
          fail("bench: injected beat was accepted by the bench's own rule");
        injected++;
      end

      while (event_index < event_lines && int'(event_mem[event_index][63:32]) == i) begin
        wait_douts(i + 1, 2000);
        apply_event(int'(event_mem[event_index][31:16]), int'(event_mem[event_index][15:0]), next_edge);
        if (int'(event_mem[event_index][31:16]) == 1 || int'(event_mem[event_index][31:16]) == 3)
          forced = 1;
        base_edge = next_edge;
        base_beat = i + 1;
        event_index++;
      end
    end
    if (mid_index != mid_lines)
      fail("config_mid.hex has entries beyond the last beat");
    if (event_index != event_lines)
      fail("events.hex has entries beyond the last beat");
    finish_vectors(name, injected);
  endtask

  // late_blockers: BLOCKERS is read back to back over the ring. A read shows
  // the core status of some cycle between SNAPSHOT_LAG cycles before its
  // sample edge and READ_LEAD cycles after it
  localparam int SNAPSHOT_LAG = 400;
  localparam int READ_LEAD = 64;
  localparam logic [7:0] FLAGS_BEFORE = 8'h0F;
  localparam logic [7:0] FLAGS_LATE = 8'hF0;
  localparam logic [7:0] FLAGS_AFTER = 8'h00;
  bit blockers_watch;
  string blockers_case;
  bit blockers_stop;
  bit blockers_running;
  longint blocker_read_edge [$];
  logic [7:0] blocker_read_value [$];

  task automatic blockers_reader();
    int id;
    logic [15:0] value;
    bit lost;
    while (!blockers_stop) begin
      ring_send(ring_word(OP_READ, 0, REG_BLOCKERS, 16'h0000), 1, 0, id);
      ring_wait(id, value, lost);
      if (!lost && ring_sample_time.exists(id)) begin
        blocker_read_edge.push_back(longint'($floor(ring_sample_time[id] / period_ns)));
        blocker_read_value.push_back(value[7:0]);
      end
      ring_sample_time.delete(id);
    end
    blockers_running = 0;
  endtask

  // the flags of symbol 4 come at the strobe of symbol 6 or, if its
  // classification ends later, when it ends. The strobes of symbols 7 and 8
  // find no classified symbol and keep them, and the strobe of symbol 9
  // takes those of symbol 7. A change is placed only as closely as the
  // classification limit of 12,000 cycles allows
  function automatic void check_late_blockers();
    longint strobe_3;
    longint strobe_6;
    longint strobe_9;
    longint settled;
    bit late_seen;
    bit stale_reported;
    longint first_late;
    int reads [4];
    if (!strobe_edge.exists(3) || !strobe_edge.exists(6) || !strobe_edge.exists(9) || !sample_4095_edge.exists(4)) begin
      fail("late_blockers: the stream does not reach the strobe of symbol 9");
      return;
    end
    strobe_3 = strobe_edge[3];
    strobe_6 = strobe_edge[6];
    strobe_9 = strobe_edge[9];
    settled = sample_4095_edge[4] + EXP_LIMIT;
    late_seen = 0;
    stale_reported = 0;
    for (int r = 0; r < 4; r++)
      reads[r] = 0;
    foreach (blocker_read_edge[i]) begin
      longint earliest;
      longint latest;
      logic [7:0] value;
      earliest = blocker_read_edge[i] - SNAPSHOT_LAG;
      latest = blocker_read_edge[i] + READ_LEAD;
      value = blocker_read_value[i];
      if (earliest < strobe_3)
        continue;
      if (latest < strobe_6) begin
        reads[0]++;
        if (value != FLAGS_BEFORE)
          fail($sformatf("BLOCKERS reads 0x%02h at cycle %0d, expected 0x%02h from the strobe of symbol 3 to that of symbol 6", value, blocker_read_edge[i], FLAGS_BEFORE));
      end else if (earliest >= strobe_9) begin
        reads[3]++;
        if (value != FLAGS_AFTER)
          fail($sformatf("BLOCKERS reads 0x%02h at cycle %0d, after the strobe of symbol 9 it holds symbol 7's flags 0x%02h", value, blocker_read_edge[i], FLAGS_AFTER));
      end else if (latest < strobe_9) begin
        reads[earliest > settled ? 2 : 1]++;
        if (value == FLAGS_LATE) begin
          if (!late_seen)
            first_late = blocker_read_edge[i];
          late_seen = 1;
        end else if (value != FLAGS_BEFORE) begin
          fail($sformatf("BLOCKERS reads 0x%02h at cycle %0d, between the strobes of symbols 6 and 9", value, blocker_read_edge[i]));
        end else if (late_seen) begin
          fail($sformatf("BLOCKERS reads 0x%02h again at cycle %0d, after symbol 4's flags 0x%02h were in use", value, blocker_read_edge[i], FLAGS_LATE));
        end else if (earliest > settled && !stale_reported) begin
          stale_reported = 1;
          fail($sformatf("BLOCKERS still reads symbol 3's flags 0x%02h at cycle %0d, %0d cycles after body sample 4095 of symbol 4, whose flags 0x%02h must be in use from the end of its classification to the strobe of symbol 9",
                         value, blocker_read_edge[i], blocker_read_edge[i] - sample_4095_edge[4], FLAGS_LATE));
        end
      end else if (value != FLAGS_LATE && value != FLAGS_AFTER) begin
        fail($sformatf("BLOCKERS reads 0x%02h at cycle %0d, at the strobe of symbol 9", value, blocker_read_edge[i]));
      end
    end
    if (!late_seen)
      fail($sformatf("BLOCKERS never read symbol 4's flags 0x%02h between the strobes of symbols 6 and 9", FLAGS_LATE));
    else
      $display("late_blockers: first read of 0x%02h at cycle %0d, %0d cycles after body sample 4095 of symbol 4; strobes of symbols 6, 7 and 8 at %0d, %0d and %0d",
               FLAGS_LATE, first_late, first_late - sample_4095_edge[4], strobe_6 - sample_4095_edge[4],
               strobe_edge[7] - sample_4095_edge[4], strobe_edge[8] - sample_4095_edge[4]);
    for (int r = 0; r < 4; r++)
      if (reads[r] == 0)
        fail($sformatf("late_blockers: no BLOCKERS read in span %0d of 4", r));
    $display("late_blockers: %0d BLOCKERS reads, %0d before the strobe of symbol 6, %0d and %0d before and after the classification limit of symbol 4, %0d after the strobe of symbol 9",
             blocker_read_edge.size(), reads[0], reads[1], reads[2], reads[3]);
  endfunction

  // held_blockers: the strobes of symbols 3 to 8 take the flags of symbols
  // 1 to 6. Symbols 2, 4 and 6 are classified while the flags of the symbol
  // before still wait, so two results are held at once
  localparam logic [7:0] HELD_FLAGS [6] = '{8'h11, 8'h22, 8'h44, 8'h88, 8'h33, 8'hCC};

  function automatic int held_span(longint clock_edge);
    held_span = 0;
    for (int n = 3; n <= 8; n++)
      if (clock_edge >= strobe_edge[n])
        held_span = n - 2;
  endfunction

  function automatic logic [7:0] held_expected(int span);
    return (span == 0) ? 8'h00 : HELD_FLAGS[span - 1];
  endfunction

  function automatic string held_span_name(int span);
    return (span == 0) ? "before the strobe of symbol 3" : $sformatf("from the strobe of symbol %0d", span + 2);
  endfunction

  function automatic void check_held_blockers();
    int reads [7];
    bit reported [7];
    for (int n = 3; n <= 8; n++) begin
      if (!strobe_edge.exists(n)) begin
        fail("held_blockers: the stream does not reach the strobe of symbol 8");
        return;
      end
    end
    for (int span = 0; span < 7; span++) begin
      reads[span] = 0;
      reported[span] = 0;
    end

    // the first wrong read of each span only
    foreach (blocker_read_edge[i]) begin
      int first;
      int last;
      logic [7:0] value;
      first = held_span(blocker_read_edge[i] - SNAPSHOT_LAG);
      last = held_span(blocker_read_edge[i] + READ_LEAD);
      value = blocker_read_value[i];
      if (first == last) begin
        reads[first]++;
        if (value != held_expected(first) && !reported[first]) begin
          reported[first] = 1;
          fail($sformatf("BLOCKERS reads 0x%02h at cycle %0d, expected 0x%02h %s", value, blocker_read_edge[i], held_expected(first), held_span_name(first)));
        end
      end else if (value != held_expected(first) && value != held_expected(last) && !reported[last]) begin
        reported[last] = 1;
        fail($sformatf("BLOCKERS reads 0x%02h at cycle %0d, at the strobe of symbol %0d", value, blocker_read_edge[i], last + 2));
      end
    end
    for (int span = 0; span < 7; span++)
      if (reads[span] == 0)
        fail($sformatf("held_blockers: no BLOCKERS read %s", held_span_name(span)));
    $display("held_blockers: %0d BLOCKERS reads, %0d before the strobe of symbol 3, %0d, %0d, %0d, %0d, %0d and %0d from the strobes of symbols 3 to 8",
             blocker_read_edge.size(), reads[0], reads[1], reads[2], reads[3], reads[4], reads[5], reads[6]);
  endfunction

  task automatic finish_vectors(string name, int injected);
    longint deadline;
    longint quiet_until;
    logic [15:0] value;
    longint last_4095;
    int elapsed;

    last_4095 = 0;
    foreach (sample_4095_edge[key])
      if (sample_4095_edge[key] > last_4095)
        last_4095 = sample_4095_edge[key];
    deadline = cycle + 40000;
    if (last_4095 + EXP_LIMIT + 8000 > deadline)
      deadline = last_4095 + EXP_LIMIT + 8000;
    while (cycle < deadline) begin
      bit tables_done;
      tables_done = exp_by_count ? (tables_expected == 0 || (delivered_counts.size() > 0
                      && delivered_counts[$] == longint'(exp_mem[tables_expected*TABLE_BEATS - 1][63:32])))
                    : (tables_seen >= tables_expected);
      if (dout_q.size() == 0 && gcmds_seen >= gcmds_expected && tables_done)
        break;
      if (ready_mode == 2 && !ready_release && cycle > last_4095 + EXP_LIMIT + 600)
        ready_release = 1;
      @(negedge clk);
    end
    if (dout_q.size() > 0)
      fail($sformatf("%0d dout beats missing at the end", dout_q.size()));
    if (gcmds_seen < gcmds_expected)
      fail($sformatf("%0d of %0d gain commands missing at the end", gcmds_expected - gcmds_seen, gcmds_expected));
    if (!exp_by_count && tables_seen < tables_expected)
      fail($sformatf("%0d of %0d exponent tables delivered", tables_seen, tables_expected));
    if (exp_overrun) begin
      if (tables_expected > 0 && (delivered_counts.size() == 0
          || delivered_counts[$] != longint'(exp_mem[tables_expected*TABLE_BEATS - 1][63:32])))
        fail("the last exponent table was not delivered after exp_ready was released");
      if (tables_seen >= tables_expected)
        fail("no exponent table was discarded while exp_ready was held low");
    end
    if (exp_by_count && !exp_overrun) begin
      for (int j = 0; j < tables_expected; j++) begin
        longint count;
        bit delivered;
        count = longint'(exp_mem[j*TABLE_BEATS + TABLE_BEATS - 1][63:32]);
        delivered = 0;
        foreach (delivered_counts[k])
          if (delivered_counts[k] == count)
            delivered = 1;
        if (!delivered && count == optional_count)
          $display("note: no exponent table of symbol %0d, which may be dropped", count);
        else if (!delivered)
          fail($sformatf("exponent table of symbol %0d missing at the end", count));
      end
    end

    quiet_until = cycle + 500;
    if (last_4095 + EXP_LIMIT + 1000 > quiet_until)
      quiet_until = last_4095 + EXP_LIMIT + 1000;
    while (cycle < quiet_until)
      @(negedge clk);

    if (landing_watch && !watch_landed)
      fail(watch_trigger < 0 ? "no trigger beat on antenna 0" : "the step of antenna 0 never landed");
    if (blockers_watch) begin
      blockers_stop = 1;
      while (blockers_running)
        @(negedge clk);
      if (blockers_case == "held_blockers")
        check_held_blockers();
      else
        check_late_blockers();
    end

    // status over the ring
    ring_read(REG_RING_STATUS, value);
    if (value != 16'h0000)
      fail($sformatf("RING_STATUS reads 0x%04h at the end", value));
    ring_read(REG_CORE_STATUS, value);
    if (value[0] != (afe_calibrated == 8'hFF))
      fail($sformatf("CALIBRATED reads %0d", value[0]));
    if (value[1] != exp_overrun)
      fail($sformatf("EXP_OVERRUN reads %0d", value[1]));
    if (value[2] != spacing_expected)
      fail($sformatf("SPACING_ERROR reads %0d, expected %0d", value[2], spacing_expected));
    if (value[3] != abandoned_expected)
      fail($sformatf("SYMBOL_ABANDONED reads %0d, expected %0d", value[3], abandoned_expected));
    ring_read(REG_SYMBOL_COUNT, value);
    if (value != symbol_count[15:0])
      fail($sformatf("SYMBOL_COUNT reads %0d, expected %0d", value, symbol_count[15:0]));
    if (afe_known == 8'hFF) begin
      logic [15:0] high;
      ring_read(REG_GAIN_INDEX_LOW, value);
      ring_read(REG_GAIN_INDEX_HIGH, high);
      for (int a = 0; a < 8; a++) begin
        logic [3:0] block_index;
        block_index = (a < 4) ? value[4*a +: 4] : high[4*(a-4) +: 4];
        if (int'(block_index) != afe_index[a])
          fail($sformatf("antenna %0d: block index %0d, AFE index %0d", a, block_index, afe_index[a]));
      end
    end
    ring_read(REG_BLOCKERS, value);

    // a commit with the sticky clear leaves CALIBRATED alone
    ring_write(REG_COMMIT, 16'h0003);
    wait_commit_clear(100);
    repeat (300) @(negedge clk);
    ring_read(REG_CORE_STATUS, value);
    if (value[3:1] != 3'b000)
      fail($sformatf("CORE_STATUS reads 0x%04h after a commit that clears the sticky flags", value));
    if (value[0] != (afe_calibrated == 8'hFF))
      fail($sformatf("CALIBRATED reads %0d after the sticky flags were cleared", value[0]));

    $display("run %s: %0d beats, %0d gain commands, %0d tables, %0d landings, %0d injected beats, %0d tables outside the latency check",
             name, douts_seen, gcmds_seen, tables_seen, afe_landings, injected, exp_limit_skipped);
    $display("run %s: worst latencies %0d (gain), %0d (beat), %0d (exponent) cycles", name, worst_gain_latency, worst_beat_latency, worst_exp_latency);
    if (name == "workload") begin
      real msps;
      elapsed = int'(last_dout_edge - first_dout_edge);
      msps = (elapsed > 0) ? 1000.0 * (douts_seen - 1) / (elapsed * period_ns) : 0.0;
      $display("FIGURE gain_latency_cycles %0d", worst_gain_latency);
      $display("FIGURE beat_latency_cycles %0d", worst_beat_latency);
      $display("FIGURE exp_latency_cycles %0d", worst_exp_latency);
      $display("FIGURE msps %0.4f", msps);
      if (worst_gain_latency > GAIN_LIMIT || worst_beat_latency > BEAT_LIMIT || worst_exp_latency > EXP_LIMIT)
        fail("a latency limit is exceeded");
      // the figure of the latency budget holds at the design clock only,
      // because the beats are placed by the sample time
      if (period_ns > DESIGN_PERIOD_NS - 1.0e-6 && period_ns < DESIGN_PERIOD_NS + 1.0e-6) begin
        if (worst_exp_latency != EXP_WORKLOAD)
          fail($sformatf("exponent latency %0d cycles, the design gives %0d", worst_exp_latency, EXP_WORKLOAD));
      end else begin
        $display("note: exponent latency not compared with %0d cycles at this clock period", EXP_WORKLOAD);
      end
      if (msps < 122.88 - 1.0e-9)
        fail($sformatf("sample rate %0.4f Msps is below 122.88", msps));
      if (tables_seen == 0)
        fail("the workload delivered no exponent table");
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  // gain table commits while beats pass
  task automatic beat_stream(ref bit stop);
    bit accepted;
    while (!stop) begin
      idle_until(last_accept_edge + 8 + int'($urandom_range(1, 0)));
      present_beat(1'b0, random_beat(20000), -10, '0, accepted);
    end
  endtask

  task automatic commit_during_beats(int commits);
    bit stop;
    for (int c = 0; c < commits && straddle_mixed < 4; c++) begin
      int factor;
      factor = 600 + int'($urandom_range(1400, 0));
      while (factor == active_table[12])
        factor = 600 + int'($urandom_range(1400, 0));
      ring_write(REG_GAIN_TABLE + 10'd12, 16'(factor));
      ring_drain();
      for (int i = 0; i < 16; i++) begin
        straddle_old[i] = active_table[i];
        straddle_new[i] = active_table[i];
      end
      straddle_new[12] = factor;
      straddle_switched = 0;
      straddle_on = 1;
      stop = 0;
      fork
        beat_stream(stop);
        begin
          repeat (int'($urandom_range(40, 0))) @(negedge clk);
          ring_write(REG_COMMIT, 16'h0001);
          wait_commit_clear(100);
          stop = 1;
        end
      join
      wait_dout_empty();
      straddle_on = 0;
      set_active_from();
      check_probe_beat("after a commit during traffic");
    end
    $display("commit during traffic: %0d beats checked, %0d with old and new factors", straddle_beats, straddle_mixed);
    if (straddle_mixed == 0)
      fail("commit during traffic: no beat was compensated across the copy");
  endtask

  // GAIN_INDEX_LOW and GAIN_INDEX_HIGH read back to back while the absolute
  // step lands on all antennas in one cycle
  task automatic snapshot_during_landing();
    bit accepted;
    int ids [$];
    logic [15:0] old_indices;
    logic [15:0] new_indices;
    logic [15:0] value;
    bit lost;
    bit changed;

    ring_write(REG_STEPS, 16'h0512);
    ring_write(REG_LANDING, 16'h0000);
    ring_write(REG_GAIN_TABLE + 10'd5, 16'd1500);
    ring_write(REG_COMMIT, 16'h0001);
    ring_drain();
    wait_commit_clear(100);
    set_active_from();
    old_indices = 16'hCCCC;
    new_indices = 16'h5555;

    idle_until(last_accept_edge + 8);
    present_beat(1'b1, random_beat(20000), -11, '0, accepted);
    for (int i = 1; i < BODY + 40; i++) begin
      int id;
      idle_until(last_accept_edge + 8);
      present_beat(1'b0, random_beat(20000), -11, '0, accepted);
      if (i >= BODY - 60 && i % 4 == 0) begin
        ring_send(ring_word(OP_READ, 0, (i % 8 == 0) ? REG_GAIN_INDEX_LOW : REG_GAIN_INDEX_HIGH, 16'h0000), 1, 0, id);
        ids.push_back(id);
      end
    end
    wait_dout_empty();
    if (afe_landings == 0 || afe_index[0] != 5)
      fail("snapshot during a landing: the absolute step did not land");
    changed = 0;
    foreach (ids[i]) begin
      ring_wait(ids[i], value, lost);
      if (value == new_indices)
        changed = 1;
      else if (value != old_indices || changed)
        fail($sformatf("snapshot during a landing: gain index read 0x%04h (old 0x%04h, new 0x%04h)", value, old_indices, new_indices));
    end
    if (!changed)
      fail("snapshot during a landing: no read saw the landed index");
  endtask

  // a disabled antenna keeps its counts: the window of antenna 4 restarts
  // four samples after it is enabled again, which clears the near-clip
  // sample before the restart, so the attack comes only with the second
  // near-clip sample after it
  task automatic antenna_commit(logic [15:0] window, logic [15:0] enable);
    ring_write(10'h012, 16'h0002);
    ring_write(10'h013, window);
    ring_write(10'h018, enable);
    ring_write(REG_COMMIT, 16'h0001);
    ring_drain();
    wait_commit_clear(100);
    set_active_from();
  endtask

  task automatic antenna_beats(string pattern, int attack_at);
    bit accepted;
    logic [255:0] beat;
    for (int i = 0; i < pattern.len(); i++) begin
      beat = random_beat(20000);
      if (pattern[i] == "n")
        beat[128 +: 16] = (i % 2 == 0) ? 16'h7FFF : 16'h8000;
      idle_until(last_accept_edge + 8 + int'($urandom_range(1, 0)));
      present_beat(1'b0, beat, -12, '0, accepted);
      if (i == attack_at)
        expect_command(presented_edge, {8'd0, 8'd0, 2'd1, 1'b0, 1'b0, 4'd2, 8'h10});
    end
    wait_dout_empty();
  endtask

  task automatic enable_holds_counts();
    antenna_commit(16'd1, 16'h0010);
    antenna_beats("q", -1);
    antenna_commit(16'd10, 16'h0010);
    antenna_beats("qqqqqq", -1);
    antenna_commit(16'd10, 16'h0000);
    antenna_beats("nqnqn", -1);
    antenna_commit(16'd10, 16'h0010);
    antenna_beats("qqnqnnq", 5);
    repeat (20) @(negedge clk);
    if (absolute_q.size() != 0)
      fail("attack after the antenna was enabled again is missing");
  endtask

  // a second case in the same run starts from fresh counts
  task automatic next_case();
    wait_dout_empty();
    ring_drain();
    douts_seen = 0;
    first_dout_edge = -1;
    last_dout_edge = -1;
    worst_beat_latency = 0;
    worst_gain_latency = 0;
    worst_exp_latency = 0;
    gcmds_seen = 0;
    absolute_q.delete();
    tables_seen = 0;
    delivered_counts.delete();
    gap_start.delete();
    gap_end.delete();
    exp_limit_skipped = 0;
    overdue_reported = 0;
    afe_landings = 0;
    afe_recalibrations = 0;
    ready_release = 0;
    latest_4095_edge = -1;
    first_valid_edge = -1;
    hold_symbol_edge = -1;
  endtask

  // ring registers

  logic [9:0] shadow_addresses [28];

  task automatic read_all_shadows();
    logic [15:0] value;
    for (int i = 0; i < 28; i++)
      ring_read(shadow_addresses[i], value);
  endtask

  task automatic expect_read(logic [9:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("%s: 0x%03h reads 0x%04h, expected 0x%04h", what, address, value, expected & mask));
  endtask

  task automatic check_probe_beat(string what);
    bit accepted;
    idle_until(last_accept_edge + 9);
    present_beat(1'b0, random_beat(20000), -2, '0, accepted);
    if (!accepted)
      fail({what, ": probe beat not accepted"});
    wait_dout_empty();
  endtask

  task automatic run_ring_registers();
    logic [15:0] value;
    logic [15:0] factor;
    int id;
    bit lost;
    bit accepted;
    int ids [$];

    watchdog_cycles = 400000;
    vector_commands = 0;
    model_expectation = 1;
    ready_mode = 1;
    random_strobe_idle = 1;
    core_models_reset(1);
    initial_reset();

    // reset values
    expect_read(REG_ID, 16'h5A61, 16'hFFFF, "ID");
    expect_read(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT");
    expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "RING_STATUS after reset");
    expect_read(REG_CORE_STATUS, 16'h0000, 16'hFFFF, "CORE_STATUS after reset");
    expect_read(REG_SYMBOL_COUNT, 16'h0000, 16'hFFFF, "SYMBOL_COUNT after reset");
    expect_read(REG_BLOCKERS, 16'h0000, 16'hFFFF, "BLOCKERS after reset");
    expect_read(REG_GAIN_INDEX_LOW, 16'hCCCC, 16'hFFFF, "GAIN_INDEX_LOW after reset");
    expect_read(REG_GAIN_INDEX_HIGH, 16'hCCCC, 16'hFFFF, "GAIN_INDEX_HIGH after reset");
    read_all_shadows();

    // every configuration register, written and read back
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < 28; i++)
        ring_write(shadow_addresses[i], (pass == 0) ? 16'hFFFF : (pass == 1) ? 16'h0000 : 16'($urandom()));
      read_all_shadows();
    end

    // writes to read-only and unlisted addresses are ignored
    for (int a = 0; a < 8; a++)
      ring_write(a[9:0] == REG_COMMIT ? REG_ID : a[9:0], 16'($urandom()));
    for (int i = 0; i < 48; i++) begin
      logic [9:0] address;
      address = (i < 8) ? 10'h008 + i[9:0] : (i < 12) ? 10'h01C + i[9:0] - 10'd8 : 10'($urandom_range(1023, 48));
      ring_write(address, 16'($urandom()));
      expect_read(address, 16'h0000, 16'hFFFF, "unlisted address");
    end
    expect_read(REG_ID, 16'h5A61, 16'hFFFF, "ID after writes");
    expect_read(REG_GAIN_INDEX_LOW, 16'hCCCC, 16'hFFFF, "GAIN_INDEX_LOW after writes");
    read_all_shadows();

    // hop counts: requests for instances further east pass with hop less one
    for (int hop = 1; hop < 16; hop++) begin
      ring_send(ring_word(OP_WRITE, hop, shadow_addresses[hop], 16'($urandom())), 1, 0, id);
      ring_send(ring_word(OP_READ, hop, shadow_addresses[hop], 16'($urandom())), 1, 0, id);
      ring_send(ring_word(OP_WRITE, hop, REG_COMMIT, 16'h0001), 1, 0, id);
    end
    read_all_shadows();
    expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "RING_STATUS after passing requests");

    // idle words, read responses and empty slots pass unchanged, back to back
    for (int i = 0; i < 400; i++) begin
      int kind;
      logic [9:0] address;
      kind = int'($urandom_range(7, 0));
      address = shadow_addresses[$urandom_range(27, 0)];
      case (kind)
        0: ring_send(ring_word(OP_IDLE, int'($urandom_range(15, 0)), 10'($urandom()), 16'($urandom())), 1, 0, id);
        1: ring_send(ring_word(OP_RESPONSE, int'($urandom_range(15, 0)), 10'($urandom()), 16'($urandom())), 1, 0, id);
        2: ring_send(32'($urandom()), 0, 0, id);
        3: ring_send(ring_word(OP_WRITE, 0, address, 16'($urandom())), 1, 0, id);
        4: ring_send(ring_word(OP_READ, 0, address, 16'h0000), 1, 0, id);
        5: ring_send(ring_word(OP_READ, int'($urandom_range(15, 1)), 10'($urandom()), 16'($urandom())), 1, 0, id);
        6: ring_send(ring_word(OP_WRITE, int'($urandom_range(15, 1)), 10'($urandom()), 16'($urandom())), 1, 0, id);
        default: begin
          ring_send(ring_word(OP_WRITE, 0, address, 16'($urandom())), 1, 0, id);
          ring_send(ring_word(OP_READ, 0, address, 16'h0000), 1, 0, id);
        end
      endcase
    end
    ring_drain();
    read_all_shadows();

    // back to the reset values, then a shadow write alone must not reach the core
    for (int i = 0; i < 28; i++)
      ring_write(shadow_addresses[i], reg_reset(shadow_addresses[i]));
    factor = 16'd700 + 16'($urandom_range(300, 0));
    ring_write(REG_GAIN_TABLE + 10'd12, factor);
    ring_drain();
    check_probe_beat("shadow write before commit");

    // commit, then writes while it is pending are dropped
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0001), 1, 0, id);
    ring_send(ring_word(OP_WRITE, 0, REG_GAIN_TABLE + 10'd12, 16'd2000), 1, 1, id);
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0001), 1, 1, id);
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0004), 1, 1, id);
    ring_send(ring_word(OP_READ, 0, REG_RING_STATUS, 16'h0000), 1, 0, id);
    ring_wait(id, value, lost);
    if (lost || value[1:0] != 2'b11)
      fail($sformatf("RING_STATUS reads 0x%04h just after a commit and a dropped write", value));
    wait_commit_clear(100);
    set_active_from();
    expect_read(REG_GAIN_TABLE + 10'd12, factor, 16'hFFFF, "write during a pending commit");
    expect_read(REG_RING_STATUS, 16'h0002, 16'hFFFF, "WRITE_DROPPED");
    check_probe_beat("committed gain table");
    ring_write(REG_COMMIT, 16'h0004);
    expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "WRITE_DROPPED cleared");

    // a commit that also clears WRITE_DROPPED does both in one write
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0001), 1, 0, id);
    ring_send(ring_word(OP_WRITE, 0, REG_LANDING, 16'h0033), 1, 1, id);
    wait_commit_clear(100);
    expect_read(REG_RING_STATUS, 16'h0002, 16'hFFFF, "WRITE_DROPPED before a commit with the clear");
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0005), 1, 0, id);
    ring_send(ring_word(OP_READ, 0, REG_RING_STATUS, 16'h0000), 1, 0, id);
    ring_wait(id, value, lost);
    if (lost || value[1])
      fail($sformatf("RING_STATUS reads 0x%04h just after a commit with the clear of WRITE_DROPPED", value));
    wait_commit_clear(100);
    set_active_from();

    // a write directly followed by a read of the same register
    for (int i = 0; i < 28; i++) begin
      ring_write(shadow_addresses[i], 16'($urandom()));
      ring_send(ring_word(OP_READ, 0, shadow_addresses[i], 16'h0000), 1, 0, id);
    end
    ring_drain();
    for (int i = 0; i < 28; i++)
      ring_write(shadow_addresses[i], reg_reset(shadow_addresses[i]));
    ring_write(REG_GAIN_TABLE + 10'd12, factor);
    ring_drain();

    // status snapshots
    for (int s = 0; s < 6; s++) begin
      idle_until(last_accept_edge + 8 + int'($urandom_range(12, 0)));
      present_beat(1'b1, random_beat(20000), -3, '0, accepted);
      ring_send(ring_word(OP_READ, 0, REG_SYMBOL_COUNT, 16'h0000), 1, 0, id);
      ids.push_back(id);
    end
    idle_until(last_accept_edge + 3);
    present_beat(1'b0, random_beat(20000), -1, '0, accepted);
    value = 0;
    foreach (ids[i]) begin
      logic [15:0] count;
      ring_wait(ids[i], count, lost);
      if (count < value || count > 6)
        fail($sformatf("SYMBOL_COUNT reads %0d after %0d", count, value));
      value = count;
    end
    repeat (300) @(negedge clk);
    expect_read(REG_SYMBOL_COUNT, 16'd6, 16'hFFFF, "SYMBOL_COUNT 300 cycles after six strobes");
    expect_read(REG_CORE_STATUS, 16'h000C, 16'hFFFF, "CORE_STATUS after early strobes and a close beat");
    expect_read(REG_GAIN_INDEX_LOW, 16'hCCCC, 16'hFFFF, "GAIN_INDEX_LOW with the absolute step pending");
    expect_read(REG_GAIN_INDEX_HIGH, 16'hCCCC, 16'hFFFF, "GAIN_INDEX_HIGH with the absolute step pending");
    ring_write(REG_COMMIT, 16'h0003);
    wait_commit_clear(100);
    repeat (300) @(negedge clk);
    expect_read(REG_CORE_STATUS, 16'h0000, 16'hFFFF, "CORE_STATUS after a commit that clears the sticky flags");
    check_probe_beat("after the sticky flags were cleared");

    // long core reset: the ring answers, CORE_IN_RESET is set, the last
    // snapshot is kept and a commit made meanwhile completes afterwards
    factor = 16'd1100 + 16'($urandom_range(900, 0));
    ring_write(REG_GAIN_TABLE + 10'd12, factor);
    ring_drain();
    @(negedge clk);
    rst_n = 1'b0;
    core_models_reset(1);
    repeat (150) @(negedge clk);
    expect_read(REG_RING_STATUS, 16'h0004, 16'hFFFF, "RING_STATUS during a core reset");
    expect_read(REG_SYMBOL_COUNT, 16'd6, 16'hFFFF, "SYMBOL_COUNT snapshot kept during a core reset");
    ring_write(REG_COMMIT, 16'h0001);
    repeat (100) @(negedge clk);
    expect_read(REG_RING_STATUS, 16'h0005, 16'hFFFF, "commit pending during a core reset");
    for (int i = 0; i < 6; i++) begin
      idle_until(cycle + 12);
      present_beat(1'b0, random_beat(20000), -4, '0, accepted);
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    wait_commit_clear(100);
    set_active_from();
    repeat (300) @(negedge clk);
    expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "RING_STATUS after a core reset");
    expect_read(REG_SYMBOL_COUNT, 16'd0, 16'hFFFF, "SYMBOL_COUNT after a core reset");
    expect_read(REG_CORE_STATUS, 16'h0000, 16'hFFFF, "CORE_STATUS after a core reset");
    check_probe_beat("commit made during a core reset");

    // ring reset: shadows and WRITE_DROPPED return to reset values, the core
    // keeps its active registers
    ring_write(REG_STEPS, 16'h0345);
    ring_write(REG_COMMIT, 16'h0001);
    ring_write_dropped(REG_LANDING, 16'h0011);
    ring_drain();
    wait_commit_clear(100);
    ring_write(REG_MIN_LEAD, 16'h0123);
    ring_drain();
    set_active_from();
    ring_reset(4);
    wait_ring_ready();
    read_all_shadows();
    expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "RING_STATUS after a ring reset");
    expect_read(REG_ID, 16'h5A61, 16'hFFFF, "ID after a ring reset");
    check_probe_beat("active registers kept across a ring reset");
    ring_drain();

    // requests that meet in the core: a commit while beats pass, and status
    // reads while an index changes
    commit_during_beats(64);
    snapshot_during_landing();
    enable_holds_counts();

    // with test_mode high the resets come straight from the pins, which are
    // high here, so the ring keeps answering
    test_mode = 1'b1;
    repeat (4) @(negedge ring_clk);
    expect_read(REG_ID, 16'h5A61, 16'hFFFF, "ID in test mode");
    expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "RING_STATUS in test mode");
    ring_drain();
    test_mode = 1'b0;
    repeat (4) @(negedge ring_clk);
    repeat (20) @(negedge clk);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // reset sweep

  int transfer_cycles;
  int sweep_steps [3];
  int sweep_applied [3];

  task automatic measure_transfer();
    int id;
    int ids [$];
    logic [15:0] value;
    bit lost;
    int first_clear;
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0001), 1, 0, id);
    for (int i = 0; i < 40; i++) begin
      ring_send(ring_word(OP_READ, 0, REG_RING_STATUS, 16'h0000), 1, 0, id);
      ids.push_back(id);
    end
    first_clear = -1;
    foreach (ids[i]) begin
      ring_wait(ids[i], value, lost);
      if (!value[0] && first_clear < 0)
        first_clear = i + 1;
    end
    if (first_clear < 0) begin
      fail("COMMIT_PENDING stayed set for 40 ring cycles");
      first_clear = 40;
    end
    transfer_cycles = int'($ceil((first_clear + 1) * RING_NS / period_ns)) + 4;
    $display("commit transfer: COMMIT_PENDING clear %0d ring cycles after the commit, sweep over %0d clk cycles", first_clear, transfer_cycles);
    set_active_from();
  endtask

  task automatic random_phase(int beats);
    bit accepted;
    int id;
    for (int i = 0; i < beats; i++) begin
      idle_until(last_accept_edge + 8 + int'($urandom_range(2, 0)));
      present_beat(1'($urandom_range(3, 0) == 0), random_beat(28000), -5, '0, accepted);
      if ($urandom_range(3, 0) == 0)
        ring_send(ring_word(OP_READ, 0, shadow_addresses[$urandom_range(27, 0)], 16'h0000), 1, 0, id);
      if ($urandom_range(3, 0) == 0)
        ring_send(ring_word(OP_IDLE, int'($urandom_range(15, 0)), 10'($urandom()), 16'($urandom())), 1, 0, id);
    end
    idle_until(last_accept_edge + 3);
    present_beat(1'b0, random_beat(28000), -1, '0, accepted);
    wait_dout_empty();
    ring_drain();
  endtask

  // mode 0: core reset alone, 1: ring reset alone, 2: both
  task automatic sweep_step(int mode, int offset);
    int new_index;
    int new_landing;
    int old_table [16];
    int new_table [16];
    int id;
    real commit_time;
    longint commit_clk_edge;
    longint fall_edge;
    bit accepted;
    logic [15:0] value;
    logic [15:0] high;
    logic [15:0] committed [64];

    random_phase(2 + int'($urandom_range(6, 0)));
    for (int i = 0; i < 16; i++)
      old_table[i] = active_table[i];

    // new configuration in the shadows
    new_index = int'($urandom_range(15, 0));
    while (new_index == 12 || new_index == active_reset_index)
      new_index = int'($urandom_range(15, 0));
    new_landing = int'($urandom_range(255, 0));
    while (new_landing == 8'h20 || new_landing == active_landing)
      new_landing = int'($urandom_range(255, 0));
    ring_write(REG_STEPS, 16'h0012 | 16'(new_index << 8));
    ring_write(REG_LANDING, 16'(new_landing));
    if (mode == 1) begin
      for (int i = 0; i < 16; i++) begin
        new_table[i] = 512 + int'($urandom_range(1500, 0));
        while (new_table[i] == old_table[i])
          new_table[i] = 512 + int'($urandom_range(1500, 0));
        ring_write(REG_GAIN_TABLE + 10'(i), 16'(new_table[i]));
      end
      idle_until(last_accept_edge + 3);
      present_beat(1'b0, random_beat(28000), -1, '0, accepted);
      spacing_expected = 1;
    end else begin
      ring_write(REG_GAIN_TABLE + 10'd12, 16'd1024);
      ring_write(REG_GAIN_TABLE + 10'(new_index), 16'd400 + 16'($urandom_range(1200, 0)));
    end
    ring_drain();
    wait_dout_empty();
    for (int a = 0; a < 64; a++)
      committed[a] = shadow[a];

    // commit, and the reset at the chosen cycle of the transfer
    ring_send(ring_word(OP_WRITE, 0, REG_COMMIT, 16'h0003), 1, 0, id);
    while (!ring_sample_time.exists(id))
      @(negedge clk);
    commit_time = ring_sample_time[id];
    ring_sample_time.delete(id);
    commit_clk_edge = longint'($ceil(commit_time / period_ns));
    fall_edge = commit_clk_edge + offset - 2;
    if (cycle >= fall_edge)
      fail("bench: reset sweep started late");
    while (cycle < fall_edge)
      @(negedge clk);

    // from here the active configuration is one of two candidates: the
    // shadows as committed, or the old (ring reset) or reset (core reset) one
    for (int i = 0; i < 16; i++)
      table_known[i] = (mode == 1) ? (old_table[i] == committed[6'h20 + i][11:0]) : (committed[6'h20 + i][11:0] == 12'd1024);
    if (mode != 1) begin
      rst_n = 1'b0;
      core_models_reset(1);
      absolute_q.delete();
      for (int i = 0; i < 16; i++)
        table_known[i] = (committed[6'h20 + i][11:0] == 12'd1024);
      active_reset_index = int'(committed[6'h15][11:8]);
      active_landing = int'(committed[6'h16][7:0]);
      reset_index_known = 0;
    end
    if (mode != 0)
      ring_rst_n = 1'b0;

    // accesses during the reset and in the first cycles after it
    if (mode != 0) begin
      for (int i = 0; i < 12; i++) begin
        logic [9:0] address;
        address = shadow_addresses[$urandom_range(27, 9)];
        if (i % 2 == 0)
          ring_send(ring_word(OP_WRITE, 0, address, 16'($urandom())), 1, 0, id);
        else
          ring_send(ring_word(OP_READ, 0, address, 16'h0000), 1, 0, id);
      end
    end else begin
      for (int i = 0; i < 4; i++)
        ring_send(ring_word(OP_READ, 0, REG_ID, 16'h0000), 1, 0, id);
    end
    if (mode != 1) begin
      @(negedge clk);
      @(negedge clk);
      for (int i = 0; i < 5; i++) begin
        if (i == 2)
          rst_n = 1'b1;
        present_beat(1'b0, random_beat(28000), -6, '0, accepted);
        if (accepted != (i == 4))
          fail($sformatf("reset sweep: bench acceptance of beat %0d after the fall is %0d", i, accepted));
      end
    end
    if (mode != 0) begin
      while (ring_low_edges < 4)
        @(negedge clk);
      ring_rst_n = 1'b1;
      for (int i = 0; i < 6; i++) begin
        logic [9:0] address;
        address = shadow_addresses[$urandom_range(27, 9)];
        ring_send(ring_word(OP_WRITE, 0, address, 16'($urandom())), 1, 0, id);
        ring_send(ring_word(OP_READ, 0, address, 16'h0000), 1, 0, id);
      end
      wait_ring_ready();
    end
    ring_drain();
    wait_dout_empty();

    // which way did the commit go
    if (mode == 1) begin
      bit applied;
      expect_read(REG_RING_STATUS, 16'h0000, 16'hFFFF, "RING_STATUS after a ring reset");
      repeat (400) @(negedge clk);
      ring_read(REG_CORE_STATUS, value);
      applied = !value[2];
      ring_read(REG_GAIN_INDEX_LOW, value);
      ring_read(REG_GAIN_INDEX_HIGH, high);
      if ({high, value} != {8{afe_index[0][3:0]}})
        fail($sformatf("reset sweep: gain indices 0x%04h%04h, expected all %0d", high, value, afe_index[0]));
      if (applied)
        set_active_from();
      else
        for (int i = 0; i < 16; i++)
          active_table[i] = old_table[i];
      table_known = 16'hFFFF;
      spacing_expected = !applied;
      check_probe_beat(applied ? "ring reset during a commit, applied" : "ring reset during a commit, lost");
      sweep_applied[mode] += applied;
    end else begin
      wait_commit_clear(200);
      repeat (4) begin
        idle_until(last_accept_edge + 8);
        present_beat(1'b0, random_beat(28000), -7, '0, accepted);
      end
      absolute_outcome = 0;
      idle_until(last_accept_edge + 8);
      present_beat(1'b1, random_beat(28000), -8, '0, accepted);
      repeat (8) @(negedge clk);
      if (absolute_outcome == 1) begin
        set_active_from();
        sweep_applied[mode]++;
      end else if (absolute_outcome == 2) begin
        for (int i = 0; i < 16; i++)
          active_table[i] = 1024;
        table_known = 16'hFFFF;
        active_reset_index = 12;
        active_landing = 8'h20;
        active_min_lead = 64;
        reset_index_known = 1;
      end else begin
        fail("reset sweep: no absolute command after the strobe");
        table_known = 16'h0000;
      end
      reset_index_known = 1;
      for (int i = 0; i < 3; i++) begin
        idle_until(last_accept_edge + 8);
        present_beat(1'b0, random_beat(28000), -9, '0, accepted);
      end
      wait_dout_empty();
      ring_read(REG_GAIN_INDEX_LOW, value);
      ring_read(REG_GAIN_INDEX_HIGH, high);
      if ({high, value} != 32'hCCCC_CCCC)
        fail($sformatf("reset sweep: gain indices 0x%04h%04h after a core reset", high, value));
    end
    sweep_steps[mode]++;
  endtask

  task automatic run_reset_sweep();
    watchdog_cycles = 1500000;
    vector_commands = 0;
    model_expectation = 1;
    ready_mode = 1;
    random_strobe_idle = 1;
    core_models_reset(1);
    initial_reset();
    measure_transfer();
    for (int offset = 0; offset < transfer_cycles; offset++)
      sweep_step(0, offset);
    for (int offset = 0; offset < transfer_cycles; offset++)
      sweep_step(2, offset);
    for (int offset = 0; offset < transfer_cycles; offset += 2)
      sweep_step(1, offset);
    for (int mode = 0; mode < 3; mode++)
      $display("reset sweep mode %0d: %0d resets, commit applied in %0d", mode, sweep_steps[mode], sweep_applied[mode]);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // main

  string next_name;
  string then_list;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    finished = 0;
    watchdog_cycles = 2000000;
    checks_on = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    din_valid = 1'b0;
    din_data = '0;
    sym_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ready_mode = 1;
    ready_resume = 1;
    ready_release = 0;
    latest_4095_edge = -1;
    first_valid_edge = -1;
    hold_symbol_edge = -1;
    ring_next_id = 0;
    accepted_beats = 0;
    last_accept_edge = -100;
    douts_seen = 0;
    first_dout_edge = -1;
    last_dout_edge = -1;
    worst_beat_latency = 0;
    worst_gain_latency = 0;
    worst_exp_latency = 0;
    gcmds_seen = 0;
    gcmds_expected = 0;
    tables_seen = 0;
    tables_expected = 0;
    exp_beats = 0;
    exp_hold = 0;
    exp_stalls = 0;
    exp_limit_skipped = 0;
    overdue_reported = 0;
    last_beat_t = 0;
    landing_watch = 0;
    blockers_watch = 0;
    blockers_running = 0;
    optional_count = -1;
    exp_overrun = 0;
    afe_landings = 0;
    afe_recalibrations = 0;
    ring_reset_busy = 0;
    config_busy = 0;
    scaled_commits = 0;
    commits_taken = 0;
    straddle_on = 0;
    straddle_beats = 0;
    straddle_mixed = 0;
    for (int i = 0; i < 16; i++) begin
      straddle_old[i] = 1024;
      straddle_new[i] = 1024;
    end
    commit_edge = 0;
    for (int mode = 0; mode < 3; mode++) begin
      sweep_steps[mode] = 0;
      sweep_applied[mode] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      ring_slot_edge[i] = -1;
      ring_expect_edge[i] = -1;
    end
    for (int i = 0; i < 12; i++)
      shadow_addresses[i] = 10'h010 + i[9:0];
    for (int i = 0; i < 16; i++)
      shadow_addresses[12 + i] = 10'h020 + i[9:0];
    ring_model_reset();
    core_models_reset(0);
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "ring_registers": run_ring_registers();
      "reset_sweep": run_reset_sweep();
      default: run_vectors(test_name);
    endcase

    // +then= names further vector cases, separated by commas
    if ($value$plusargs("then=%s", then_list)) begin
      string previous;
      previous = test_name;
      then_list = {then_list, ","};
      next_name = "";
      for (int i = 0; i < then_list.len(); i++) begin
        if (then_list[i] != ",") begin
          next_name = {next_name, then_list.substr(i, i)};
        end else if (next_name.len() > 0) begin
          $display("run %s, after %s", next_name, previous);
          next_case();
          run_vectors(next_name);
          previous = next_name;
          next_name = "";
        end
      end
    end
    finish_run();
  end

endmodule
