module pipit_ring
  import pipit_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output config_t config_active,
  output logic sticky_clear,
  input  status_t status
);

  // ring word
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMIT = 10'h001;
  localparam logic [9:0] ADDR_RING_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CORE_STATUS = 10'h003;
  localparam logic [9:0] ADDR_SYMBOL_COUNT = 10'h004;
  localparam logic [9:0] ADDR_BLOCKERS = 10'h005;
  localparam logic [9:0] ADDR_GAIN_INDEX_LOW = 10'h006;
  localparam logic [9:0] ADDR_GAIN_INDEX_HIGH = 10'h007;
  localparam logic [9:0] ADDR_ATTACK_THRESHOLD = 10'h010;
  localparam logic [9:0] ADDR_RELEASE_THRESHOLD = 10'h011;
  localparam logic [9:0] ADDR_ATTACK_COUNT = 10'h012;
  localparam logic [9:0] ADDR_ATTACK_WINDOW = 10'h013;
  localparam logic [9:0] ADDR_RELEASE_QUIET = 10'h014;
  localparam logic [9:0] ADDR_STEPS = 10'h015;
  localparam logic [9:0] ADDR_LANDING = 10'h016;
  localparam logic [9:0] ADDR_MIN_LEAD = 10'h017;
  localparam logic [9:0] ADDR_ANTENNA_ENABLE = 10'h018;
  localparam logic [9:0] ADDR_FFT_SCALE = 10'h019;
  localparam logic [9:0] ADDR_CLASSIFY = 10'h01A;
  localparam logic [9:0] ADDR_EXPONENT = 10'h01B;
  localparam logic [5:0] GAIN_TABLE_PAGE = 6'h02;
  localparam logic [15:0] BLOCK_ID = 16'h5A61;

  // reset values in field order of config_t
  localparam config_t CONFIG_RESET = {
    16'h7000,
    16'h2000,
    16'd4,
    16'd1024,
    16'hFFFF,
    4'd2,
    4'd1,
    4'd12,
    8'h20,
    12'd64,
    8'hFF,
    10'h3FF,
    4'd4,
    4'd3,
    6'h3F,
    6'h10,
    4'd2,
    1'b0,
    {16{12'h400}}
  };

  // reset values in field order of status_t
  localparam status_t STATUS_RESET = {
    4'd0,
    16'd0,
    8'd0,
    32'hCCCC_CCCC
  };

  logic entry_valid;
  logic [31:0] entry_data;
  logic [1:0] entry_op;
  logic [3:0] entry_hop;
  logic [9:0] entry_address;
  logic [15:0] entry_value;
  logic entry_request;
  logic entry_here;
  logic write_here;
  logic read_here;
  logic [15:0] read_value;
  logic next_valid;
  logic [31:0] next_data;
  logic process_valid;
  logic [31:0] process_data;

  logic shadow_address;
  logic commit_address;
  logic write_accepted;
  logic write_refused;
  logic shadow_write;
  logic commit_start;
  logic dropped_clear;
  logic ring_reset_delayed;
  logic shadow_reset;
  config_t shadow;
  logic [15:0][11:0] shadow_gain_table;
  logic [15:0][11:0] gain_table_written;
  logic commit_pending;
  logic commit_request;
  logic commit_clear;
  logic commit_ack_ring;
  logic write_dropped;

  status_t snapshot;
  logic status_request;
  logic status_ack_ring;
  logic core_reset_held;
  logic core_in_reset;

  logic commit_request_core;
  logic commit_ack;
  logic copy;
  logic active_load;
  logic active_clk;
  logic status_request_core;
  logic status_ack;
  logic capture;
  status_t status_holding;

  // entry register at the west pins
  always_ff @(posedge ring_clk) begin
    entry_valid <= ring_in_valid && !ring_rst;
    entry_data <= ring_in_data;
  end

  // word decode
  assign entry_op = entry_data[31:30];
  assign entry_hop = entry_data[29:26];
  assign entry_address = entry_data[25:16];
  assign entry_value = entry_data[15:0];
  assign entry_request = entry_valid && (entry_op == OP_WRITE || entry_op == OP_READ);
  assign entry_here = entry_request && entry_hop == 4'd0;
  assign write_here = entry_here && entry_op == OP_WRITE;
  assign read_here = entry_here && entry_op == OP_READ;

  // read data
  assign shadow_gain_table = shadow.gain_table;

  always_comb begin
    read_value = '0;
    case (entry_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_RING_STATUS: read_value = {13'd0, core_in_reset, write_dropped, commit_pending};
      ADDR_CORE_STATUS: read_value = {12'd0, snapshot.symbol_abandoned, snapshot.spacing_error, snapshot.exp_overrun, snapshot.calibrated};
      ADDR_SYMBOL_COUNT: read_value = snapshot.symbol_count;
      ADDR_BLOCKERS: read_value = {8'd0, snapshot.blockers};
      ADDR_GAIN_INDEX_LOW: read_value = snapshot.gain_index[15:0];
      ADDR_GAIN_INDEX_HIGH: read_value = snapshot.gain_index[31:16];
      ADDR_ATTACK_THRESHOLD: read_value = shadow.attack_threshold;
      ADDR_RELEASE_THRESHOLD: read_value = shadow.release_threshold;
      ADDR_ATTACK_COUNT: read_value = shadow.attack_count;
      ADDR_ATTACK_WINDOW: read_value = shadow.attack_window;
      ADDR_RELEASE_QUIET: read_value = shadow.release_quiet;
      ADDR_STEPS: read_value = {4'd0, shadow.reset_index, shadow.release_step, shadow.attack_step};
      ADDR_LANDING: read_value = {8'd0, shadow.landing_offset};
      ADDR_MIN_LEAD: read_value = {4'd0, shadow.min_lead};
      ADDR_ANTENNA_ENABLE: read_value = {8'd0, shadow.antenna_enable};
      ADDR_FFT_SCALE: read_value = {6'd0, shadow.fft_scale};
      ADDR_CLASSIFY: read_value = {2'd0, shadow.block_level, shadow.hist_shift, shadow.jam_delta};
      ADDR_EXPONENT: read_value = {3'd0, shadow.sum_view, shadow.jam_boost, 2'd0, shadow.exp_base};
      default: begin
        if (entry_address[9:4] == GAIN_TABLE_PAGE)
          read_value = {4'd0, shadow_gain_table[entry_address[3:0]]};
      end
    endcase
  end

  // outgoing word
  always_comb begin
    next_valid = entry_valid && !write_here;
    next_data = entry_data;
    if (read_here)
      next_data = {OP_RESPONSE, 4'd0, entry_address, read_value};
    else if (entry_request)
      next_data[29:26] = entry_hop - 4'd1;
    if (!next_valid)
      next_data = '0;
  end

  // the processing register needs no reset, because the entry and exit
  // registers clear every word in flight in a reset of two cycles or more
  always_ff @(posedge ring_clk) begin
    process_valid <= next_valid;
    process_data <= next_data;
  end

  // exit register at the east pins
  pipit_station_valid #(
    .WIDTH (33)
  ) u_exit (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   ({process_valid, process_data}),
    .q   ({ring_out_valid, ring_out_data})
  );

  // register writes
  assign shadow_address = (entry_address >= ADDR_ATTACK_THRESHOLD && entry_address <= ADDR_EXPONENT) || entry_address[9:4] == GAIN_TABLE_PAGE;
  assign commit_address = entry_address == ADDR_COMMIT;
  assign write_accepted = write_here && !commit_pending;
  assign write_refused = write_here && commit_pending && (shadow_address || commit_address);
  assign shadow_write = write_accepted && shadow_address;
  assign commit_start = write_accepted && commit_address && entry_value[0];
  assign dropped_clear = write_accepted && commit_address && entry_value[2];

  // shadows take their reset values from the second reset cycle on, a cycle
  // after the commit request falls, so a copy the core may still be making
  // never sees them move
  always_ff @(posedge ring_clk)
    ring_reset_delayed <= ring_rst;

  assign shadow_reset = ring_rst && ring_reset_delayed;

  always_comb begin
    gain_table_written = shadow_gain_table;
    gain_table_written[entry_address[3:0]] = entry_value[11:0];
  end

  // shadow registers
  always_ff @(posedge ring_clk) begin
    if (shadow_reset) begin
      shadow <= CONFIG_RESET;
    end else if (shadow_write) begin
      case (entry_address)
        ADDR_ATTACK_THRESHOLD: shadow.attack_threshold <= entry_value;
        ADDR_RELEASE_THRESHOLD: shadow.release_threshold <= entry_value;
        ADDR_ATTACK_COUNT: shadow.attack_count <= entry_value;
        ADDR_ATTACK_WINDOW: shadow.attack_window <= entry_value;
        ADDR_RELEASE_QUIET: shadow.release_quiet <= entry_value;
        ADDR_STEPS: begin
          shadow.attack_step <= entry_value[3:0];
          shadow.release_step <= entry_value[7:4];
          shadow.reset_index <= entry_value[11:8];
        end
        ADDR_LANDING: shadow.landing_offset <= entry_value[7:0];
        ADDR_MIN_LEAD: shadow.min_lead <= entry_value[11:0];
        ADDR_ANTENNA_ENABLE: shadow.antenna_enable <= entry_value[7:0];
        ADDR_FFT_SCALE: shadow.fft_scale <= entry_value[9:0];
        ADDR_CLASSIFY: begin
          shadow.jam_delta <= entry_value[3:0];
          shadow.hist_shift <= entry_value[7:4];
          shadow.block_level <= entry_value[13:8];
        end
        ADDR_EXPONENT: begin
          shadow.exp_base <= entry_value[5:0];
          shadow.jam_boost <= entry_value[11:8];
          shadow.sum_view <= entry_value[12];
        end
        default: shadow.gain_table <= gain_table_written;
      endcase
    end
  end

  // commit request, ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else if (commit_request && commit_ack_ring) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
    end else if (commit_pending && !commit_ack_ring) begin
      commit_request <= 1'b1;
    end else if (commit_start) begin
      commit_pending <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (commit_start)
      commit_clear <= entry_value[1];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      write_dropped <= 1'b0;
    else if (write_refused)
      write_dropped <= 1'b1;
    else if (dropped_clear)
      write_dropped <= 1'b0;
  end

  pipit_sync u_commit_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (commit_ack_ring)
  );

  // snapshot request, ring side
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_request <= 1'b0;
      snapshot <= STATUS_RESET;
    end else if (status_request && status_ack_ring) begin
      status_request <= 1'b0;
      snapshot <= status_holding;
    end else if (!status_request && !status_ack_ring) begin
      status_request <= 1'b1;
    end
  end

  pipit_sync u_status_ack_sync (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_ring)
  );

  // core reset seen from the ring
  always_ff @(posedge clk)
    core_reset_held <= rst;

  pipit_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset_held),
    .q   (core_in_reset)
  );

  // commit copy, core side
  pipit_sync u_commit_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  // a core reset clears the acknowledge, so a request still up when the reset
  // ends is copied again and the pending commit completes
  always_ff @(posedge clk) begin
    if (rst)
      commit_ack <= 1'b0;
    else
      commit_ack <= commit_request_core;
  end

  assign copy = commit_request_core && !commit_ack && !rst;
  assign active_load = copy || rst;

  pipit_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // active registers
  always_ff @(posedge active_clk) begin
    if (rst)
      config_active <= CONFIG_RESET;
    else
      config_active <= shadow;
  end

  always_ff @(posedge clk)
    sticky_clear <= copy && commit_clear;

  // status capture, core side
  pipit_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_core)
  );

  // a core reset may lower the acknowledge but never raise it, so the holding
  // register only loads at the start of a handshake and never while the ring
  // side may sample it
  always_ff @(posedge clk)
    status_ack <= status_request_core && (status_ack || !rst);

  assign capture = status_request_core && !status_ack && !rst;

  always_ff @(posedge clk) begin
    if (capture)
      status_holding <= status;
  end

endmodule
