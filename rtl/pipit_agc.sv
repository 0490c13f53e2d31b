module pipit_agc
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic din_valid,
  input  logic [BEAT_WIDTH-1:0] din_data,
  input  logic sym_strobe,

  output logic dout_valid,
  output logic [BEAT_WIDTH-1:0] dout_data,

  output logic gcmd_valid,
  output logic [31:0] gcmd_data,

  output logic exp_valid,
  output logic exp_last,
  output logic [63:0] exp_data,
  input  logic exp_ready,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int W = FFT_WIDTH;

  // resets
  logic rst;
  logic ring_rst;

  pipit_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  // core reset copies for the bands, so that no single net reaches the
  // whole die in one cycle; ports that the reset must hold in its first
  // cycles stay on the synchronizer's own output
  logic rst_west;
  logic rst_east;

  pipit_station #(.WIDTH(1)) u_reset_west (
    .clk (clk),
    .d   (rst),
    .q   (rst_west)
  );

  pipit_station #(.WIDTH(1)) u_reset_east (
    .clk (clk),
    .d   (rst),
    .q   (rst_east)
  );

  pipit_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_rst)
  );

  // register ring and configuration
  config_t config_active;
  config_t config_east;
  status_t status;
  logic sticky_clear;
  logic sticky_clear_east;

  pipit_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst_west),
    .scan_en        (scan_en),
    .config_active  (config_active),
    .sticky_clear   (sticky_clear),
    .status         (status)
  );

  // configuration station for the east band, with the classifier's fields only
  logic [3:0] jam_delta_east;
  logic [3:0] hist_shift_east;
  logic [5:0] block_level_east;
  logic [5:0] exp_base_east;
  logic [3:0] jam_boost_east;
  logic sum_view_east;

  pipit_station #(.WIDTH(26)) u_config_east (
    .clk (clk),
    .d   ({config_active.jam_delta, config_active.hist_shift, config_active.block_level, config_active.exp_base,
           config_active.jam_boost, config_active.sum_view, sticky_clear}),
    .q   ({jam_delta_east, hist_shift_east, block_level_east, exp_base_east,
           jam_boost_east, sum_view_east, sticky_clear_east})
  );

  always_comb begin
    config_east = '0;
    config_east.jam_delta = jam_delta_east;
    config_east.hist_shift = hist_shift_east;
    config_east.block_level = block_level_east;
    config_east.exp_base = exp_base_east;
    config_east.jam_boost = jam_boost_east;
    config_east.sum_view = sum_view_east;
  end

  // input, detectors and gain commands
  logic beat_valid;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic [4*ANTENNAS-1:0] beat_gain_index;
  logic beat_strobe;
  logic beat_body;
  logic beat_window_start;
  logic beat_abandon;
  logic [SYMBOL_TAG_WIDTH-1:0] beat_tag;
  logic [31:0] symbol_count;
  logic [31:0] complete_count;
  logic calibrated;
  logic spacing_error;
  logic symbol_abandoned;
  logic [4*ANTENNAS-1:0] gain_index;
  logic class_done_west;
  logic [ANTENNAS-1:0] class_blockers_west;
  logic [ANTENNAS-1:0] blockers;

  pipit_detect u_detect (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .din_valid         (din_valid),
    .din_data          (din_data),
    .sym_strobe        (sym_strobe),
    .config_active     (config_active),
    .class_done        (class_done_west),
    .class_blockers    (class_blockers_west),
    .gcmd_valid        (gcmd_valid),
    .gcmd_data         (gcmd_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_gain_index   (beat_gain_index),
    .beat_strobe       (beat_strobe),
    .beat_body         (beat_body),
    .beat_window_start (beat_window_start),
    .beat_abandon      (beat_abandon),
    .beat_tag          (beat_tag),
    .symbol_count      (symbol_count),
    .complete_count    (complete_count),
    .calibrated        (calibrated),
    .spacing_error     (spacing_error),
    .symbol_abandoned  (symbol_abandoned),
    .blockers          (blockers),
    .gain_index        (gain_index),
    .sticky_clear      (sticky_clear)
  );

  // compensation
  logic comp_valid;
  logic [BEAT_WIDTH-1:0] comp_data;
  logic comp_strobe;
  logic comp_body;
  logic comp_window_start;
  logic comp_abandon;
  logic [SYMBOL_TAG_WIDTH-1:0] comp_tag;

  pipit_comp u_comp (
    .clk               (clk),
    .rst               (rst_west),
    .scan_en           (scan_en),
    .gain_table        (config_active.gain_table),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_gain_index   (beat_gain_index),
    .beat_strobe       (beat_strobe),
    .beat_body         (beat_body),
    .beat_window_start (beat_window_start),
    .beat_abandon      (beat_abandon),
    .beat_tag          (beat_tag),
    .comp_valid        (comp_valid),
    .comp_data         (comp_data),
    .comp_strobe       (comp_strobe),
    .comp_body         (comp_body),
    .comp_window_start (comp_window_start),
    .comp_abandon      (comp_abandon),
    .comp_tag          (comp_tag)
  );

  // output bus: west station, then the dout register at the east pins
  logic dout_west_valid;
  logic [BEAT_WIDTH-1:0] dout_west_data;

  pipit_station #(.WIDTH(BEAT_WIDTH + 1)) u_dout_west (
    .clk (clk),
    .d   ({comp_valid & !rst, comp_data}),
    .q   ({dout_west_valid, dout_west_data})
  );

  pipit_station #(.WIDTH(BEAT_WIDTH + 1)) u_dout_east (
    .clk (clk),
    .d   ({dout_west_valid & !rst, dout_west_data}),
    .q   ({dout_valid, dout_data})
  );

  // fft feed
  logic fft_in_advance;
  logic fft_in_start;
  logic [2*W-1:0] fft_in_data;
  logic [FFT_STAGES-1:0] fft_in_scale;
  logic [META_WIDTH-1:0] fft_in_meta;
  logic feed_abandon;
  logic [SYMBOL_TAG_WIDTH-1:0] feed_abandon_tag;
  logic feed_symbol_start;
  logic [SYMBOL_TAG_WIDTH-1:0] feed_symbol_tag;

  pipit_feed u_feed (
    .clk               (clk),
    .rst               (rst_west),
    .scan_en           (scan_en),
    .fft_scale         (config_active.fft_scale),
    .comp_valid        (comp_valid),
    .comp_data         (comp_data),
    .comp_strobe       (comp_strobe),
    .comp_body         (comp_body),
    .comp_window_start (comp_window_start),
    .comp_abandon      (comp_abandon),
    .comp_tag          (comp_tag),
    .fft_in_advance    (fft_in_advance),
    .fft_in_start      (fft_in_start),
    .fft_in_data       (fft_in_data),
    .fft_in_scale      (fft_in_scale),
    .fft_in_meta       (fft_in_meta),
    .feed_abandon      (feed_abandon),
    .feed_abandon_tag  (feed_abandon_tag),
    .feed_symbol_start (feed_symbol_start),
    .feed_symbol_tag   (feed_symbol_tag)
  );

  // hardened fft partition
  logic fft_out_valid;
  logic fft_out_start;
  logic [2*W-1:0] fft_out_data;
  logic [3:0] fft_out_shift;
  logic [META_WIDTH-1:0] fft_out_meta;

  pipit_fft u_fft (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS +: FFT_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS +: FFT_CHAINS]),
    .fft_in_advance (fft_in_advance),
    .fft_in_start   (fft_in_start),
    .fft_in_data    (fft_in_data),
    .fft_in_scale   (fft_in_scale),
    .fft_in_meta    (fft_in_meta),
    .fft_out_valid  (fft_out_valid),
    .fft_out_start  (fft_out_start),
    .fft_out_data   (fft_out_data),
    .fft_out_shift  (fft_out_shift),
    .fft_out_meta   (fft_out_meta)
  );

  // symbol events and count for the east band
  logic feed_abandon_east;
  logic [SYMBOL_TAG_WIDTH-1:0] feed_abandon_tag_east;
  logic feed_symbol_start_east;
  logic [SYMBOL_TAG_WIDTH-1:0] feed_symbol_tag_east;
  logic [31:0] complete_count_east;

  pipit_station #(.WIDTH(2 + 2*SYMBOL_TAG_WIDTH + 32)) u_events_east (
    .clk (clk),
    .d   ({feed_abandon & !rst, feed_abandon_tag, feed_symbol_start & !rst, feed_symbol_tag, complete_count}),
    .q   ({feed_abandon_east, feed_abandon_tag_east, feed_symbol_start_east, feed_symbol_tag_east, complete_count_east})
  );

  // power, classification and exponents
  logic pass_read;
  logic pass_first;
  logic sum_valid;
  logic [63:0] sum_data;
  logic symbol_dropped;

  pipit_power u_power (
    .clk               (clk),
    .rst               (rst_east),
    .scan_en           (scan_en),
    .fft_out_valid     (fft_out_valid),
    .fft_out_start     (fft_out_start),
    .fft_out_data      (fft_out_data),
    .fft_out_shift     (fft_out_shift),
    .fft_out_meta      (fft_out_meta),
    .feed_abandon      (feed_abandon_east),
    .feed_abandon_tag  (feed_abandon_tag_east),
    .feed_symbol_start (feed_symbol_start_east),
    .feed_symbol_tag   (feed_symbol_tag_east),
    .pass_read         (pass_read),
    .pass_first        (pass_first),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sticky_clear      (sticky_clear_east),
    .symbol_dropped    (symbol_dropped)
  );

  logic class_done_east;
  logic [ANTENNAS-1:0] class_blockers_east;
  logic table_valid;
  logic table_first;
  logic table_last;
  logic [15:0] table_data;

  pipit_classify u_classify (
    .clk            (clk),
    .rst            (rst_east),
    .scan_en        (scan_en),
    .config_active  (config_east),
    .pass_read      (pass_read),
    .pass_first     (pass_first),
    .pass_quarter   (complete_count_east[1:0]),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .class_done     (class_done_east),
    .class_blockers (class_blockers_east),
    .table_valid    (table_valid),
    .table_first    (table_first),
    .table_last     (table_last),
    .table_data     (table_data)
  );

  // the exponent port follows the synchronizer's own output, one cycle
  // ahead of the east band's reset copy
  logic exp_overrun;
  logic exponent_valid;
  logic exponent_last;

  assign exp_valid = exponent_valid & !rst;
  assign exp_last = exponent_last & !rst;

  pipit_exponent u_exponent (
    .clk          (clk),
    .rst          (rst_east),
    .scan_en      (scan_en),
    .table_valid  (table_valid),
    .table_first  (table_first),
    .table_last   (table_last),
    .table_data   (table_data),
    .complete_count (complete_count_east),
    .exp_valid    (exponent_valid),
    .exp_last     (exponent_last),
    .exp_data     (exp_data),
    .exp_ready    (exp_ready & !rst),
    .sticky_clear (sticky_clear_east),
    .exp_overrun  (exp_overrun)
  );

  // results for the west band
  logic symbol_dropped_west;
  logic exp_overrun_west;

  pipit_station #(.WIDTH(3 + ANTENNAS)) u_class_west (
    .clk (clk),
    .d   ({class_done_east & !rst_east, class_blockers_east, exp_overrun, symbol_dropped}),
    .q   ({class_done_west, class_blockers_west, exp_overrun_west, symbol_dropped_west})
  );

  // status snapshot source
  assign status.calibrated = calibrated;
  assign status.exp_overrun = exp_overrun_west;
  assign status.spacing_error = spacing_error;
  assign status.symbol_abandoned = symbol_abandoned | symbol_dropped_west;
  assign status.symbol_count = symbol_count[15:0];
  assign status.blockers = blockers;
  assign status.gain_index = gain_index;

  // chains of the top and the ring are stitched in layout
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

endmodule
