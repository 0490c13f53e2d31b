package pipit_pkg;

  // datapath sizes
  localparam int ANTENNAS = 8;
  localparam int SAMPLE_WIDTH = 16;
  localparam int BEAT_WIDTH = 2 * SAMPLE_WIDTH * ANTENNAS;

  // fft component width, chosen from the first synthesis
  localparam int FFT_WIDTH = 12;
  localparam int FFT_POINTS = 1024;
  localparam int FFT_STAGES = 10;
  localparam int FRAME_SLOTS = FFT_POINTS * ANTENNAS;

  // symbol timing in samples
  localparam int BODY_SAMPLES = 4096;
  localparam int WINDOW_SAMPLES = 1024;

  // resource-block groups
  localparam int GROUPS = 341;
  localparam int FIRST_PRB_GROUP = 34;
  localparam int PRBS = 273;
  localparam int ACC_WORDS = 682;
  localparam int TABLE_WORDS = 35;
  localparam int TABLE_BEATS = 137;

  // frame tag carried with the fft start token
  localparam int SYMBOL_TAG_WIDTH = 4;
  localparam int META_WIDTH = SYMBOL_TAG_WIDTH + 2;

  // scan chains
  localparam int TOP_CHAINS = 8;
  localparam int FFT_CHAINS = 8;
  localparam int RING_CHAINS = 1;
  localparam int SCAN_CHAINS = TOP_CHAINS + FFT_CHAINS + RING_CHAINS;

  // active configuration, core domain
  typedef struct packed {
    logic [15:0] attack_threshold;
    logic [15:0] release_threshold;
    logic [15:0] attack_count;
    logic [15:0] attack_window;
    logic [15:0] release_quiet;
    logic [3:0] attack_step;
    logic [3:0] release_step;
    logic [3:0] reset_index;
    logic [7:0] landing_offset;
    logic [11:0] min_lead;
    logic [7:0] antenna_enable;
    logic [9:0] fft_scale;
    logic [3:0] jam_delta;
    logic [3:0] hist_shift;
    logic [5:0] block_level;
    logic [5:0] exp_base;
    logic [3:0] jam_boost;
    logic sum_view;
    logic [15:0][11:0] gain_table;
  } config_t;

  // core status, read over the ring as one snapshot
  typedef struct packed {
    logic calibrated;
    logic exp_overrun;
    logic spacing_error;
    logic symbol_abandoned;
    logic [15:0] symbol_count;
    logic [7:0] blockers;
    logic [31:0] gain_index;
  } status_t;

endpackage
