module pipit_power
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic fft_out_valid,
  input  logic fft_out_start,
  input  logic [2*FFT_WIDTH-1:0] fft_out_data,
  input  logic [3:0] fft_out_shift,
  input  logic [META_WIDTH-1:0] fft_out_meta,

  input  logic feed_abandon,
  input  logic [SYMBOL_TAG_WIDTH-1:0] feed_abandon_tag,
  input  logic feed_symbol_start,
  input  logic [SYMBOL_TAG_WIDTH-1:0] feed_symbol_tag,

  output logic pass_read,
  output logic pass_first,
  output logic sum_valid,
  output logic [63:0] sum_data,

  input  logic sticky_clear,
  output logic symbol_dropped
);

  localparam int W = FFT_WIDTH;
  localparam int MACROS = 6;
  localparam int LAST_ADDRESS = 113;
  localparam int LAST_MACRO = 3;

  logic pipeline_clk;
  logic pipeline_enable;

  logic in_valid;
  logic in_start;
  logic [2*W-1:0] in_data;
  logic [3:0] in_shift;
  logic [META_WIDTH-1:0] in_meta;

  logic [12:0] slot_count;
  logic [12:0] slot_index;
  logic frame_accept;
  logic [15:0] abandoned;
  logic symbol_open;
  logic [SYMBOL_TAG_WIDTH-1:0] symbol_tag;
  logic [1:0] next_window;
  logic complete_pending;
  logic clear_pending;
  logic clear_active;
  logic [6:0] clear_address;
  logic pass_active;
  logic [2:0] pass_macro;
  logic [6:0] pass_address;
  logic zero_valid;
  logic [2:0] zero_macro;
  logic [6:0] zero_address;
  logic pass_read_delayed;

  logic [SYMBOL_TAG_WIDTH-1:0] frame_tag;
  logic [1:0] frame_window;
  logic busy;
  logic open_abandon;
  logic frame_abandon;
  logic start_accept;
  logic start_drop;
  logic slot_accept;
  logic frame_end;
  logic pipeline_empty;
  logic clear_start;

  logic m1_valid;
  logic [12:0] m1_slot;
  logic [3:0] m1_shift;
  logic [9:0] bin;
  logic [2*W-1:0] power;

  logic m2_valid;
  logic [9:0] m2_offset;
  logic m2_drop;
  logic [2:0] m2_antenna;
  logic [3:0] m2_shift;

  logic c1_valid;
  logic [8:0] c1_group;
  logic [6:0] c1_address;
  logic c1_drop;
  logic [2:0] c1_antenna;

  logic c2_valid;
  logic [6:0] c2_address;
  logic [1:0] c2_pair;
  logic c2_drop;
  logic [2:0] c2_antenna;
  logic [15:0] code;

  logic [2:0][15:0] gather_lanes;
  logic [2:0] gather_mask;
  logic rmw_read;
  logic [2:0] rmw_macro;

  logic u0_valid;
  logic [3:0][15:0] u0_codes;
  logic [3:0] u0_mask;
  logic [2:0] u0_macro;
  logic [6:0] u0_address;
  logic u1_valid;
  logic [3:0][15:0] u1_codes;
  logic [3:0] u1_mask;
  logic [2:0] u1_macro;
  logic [6:0] u1_address;
  logic u2_valid;
  logic [3:0] u2_mask;
  logic [2:0] u2_macro;
  logic [6:0] u2_address;
  logic u3_valid;
  logic [3:0] u3_mask;
  logic [2:0] u3_macro;
  logic [6:0] u3_address;
  logic [3:0][15:0] u3_sum;

  logic [MACROS-1:0] read_enable;
  logic [6:0] read_address;
  logic [MACROS-1:0][63:0] read_data;
  logic [MACROS-1:0] read_select;
  logic [63:0] read_word;
  logic [63:0] read_capture;
  logic [MACROS-1:0] write_enable;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic write_zero;

  // clock gate, open while any slot or pass word is in flight
  assign pipeline_enable = rst | fft_out_valid | in_valid | m1_valid | m2_valid | c1_valid | c2_valid | u0_valid | u1_valid | u2_valid | u3_valid | pass_active | pass_read_delayed | sum_valid;

  pipit_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // input registers
  always_ff @(posedge pipeline_clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= fft_out_valid;
    in_start <= fft_out_start;
    in_data <= fft_out_data;
    in_shift <= fft_out_shift;
    in_meta <= fft_out_meta;
  end

  // frame acceptance
  // A frame is taken only as window 0 while the sums are idle or as the next window of
  // the open symbol. Any other frame abandons its own symbol and the open one.
  assign frame_tag = in_meta[SYMBOL_TAG_WIDTH-1:0];
  assign frame_window = in_meta[META_WIDTH-1:SYMBOL_TAG_WIDTH];
  assign busy = pass_active | complete_pending | clear_pending | clear_active;
  assign open_abandon = feed_abandon & symbol_open & (feed_abandon_tag == symbol_tag);
  assign frame_abandon = abandoned[frame_tag] | (feed_abandon & (feed_abandon_tag == frame_tag));

  always_comb begin
    if (busy | frame_abandon)
      start_accept = 1'b0;
    else if (frame_window == 2'd0)
      start_accept = ~symbol_open;
    else
      start_accept = symbol_open & (symbol_tag == frame_tag) & (next_window == frame_window);
  end

  assign start_drop = in_valid & in_start & ~frame_abandon & ~start_accept;
  assign slot_index = in_start ? 13'd0 : slot_count;
  assign slot_accept = in_valid & (in_start ? start_accept : frame_accept);
  assign frame_end = slot_accept & (slot_index == 13'(FRAME_SLOTS - 1));

  always_ff @(posedge clk) begin
    if (rst)
      slot_count <= '0;
    else if (in_valid)
      slot_count <= slot_index + 13'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      frame_accept <= 1'b0;
    else if (open_abandon | frame_end)
      frame_accept <= 1'b0;
    else if (in_valid & in_start)
      frame_accept <= start_accept;
  end

  // abandoned symbols by tag
  // a symbol that takes the tag of the one that its strobe abandons starts clear
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst)
        abandoned[i] <= 1'b0;
      else if (feed_symbol_start & (feed_symbol_tag == 4'(i)))
        abandoned[i] <= 1'b0;
      else if (feed_abandon & (feed_abandon_tag == 4'(i)))
        abandoned[i] <= 1'b1;
      else if (start_drop & (frame_tag == 4'(i)))
        abandoned[i] <= 1'b1;
    end
  end

  // symbol being summed
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_open <= 1'b0;
      symbol_tag <= '0;
      next_window <= '0;
    end else if (open_abandon | start_drop) begin
      symbol_open <= 1'b0;
    end else if (in_valid & in_start & start_accept & (frame_window == 2'd0)) begin
      symbol_open <= 1'b1;
      symbol_tag <= frame_tag;
      next_window <= '0;
    end else if (frame_end) begin
      symbol_open <= next_window != 2'd3;
      next_window <= next_window + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      symbol_dropped <= 1'b0;
    else if (start_drop)
      symbol_dropped <= 1'b1;
    else if (sticky_clear)
      symbol_dropped <= 1'b0;
  end

  // classifier pass and clear pass
  assign pipeline_empty = ~(m1_valid | m2_valid | c1_valid | c2_valid | u0_valid | u1_valid | u2_valid | u3_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_pending <= 1'b0;
    end else if (frame_end & (next_window == 2'd3) & ~open_abandon) begin
      complete_pending <= 1'b1;
    end else if (pipeline_empty & ~clear_active) begin
      complete_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_macro <= '0;
      pass_address <= '0;
    end else if (complete_pending & pipeline_empty & ~clear_active) begin
      pass_active <= 1'b1;
      pass_macro <= '0;
      pass_address <= '0;
    end else if (pass_active) begin
      if ((pass_macro == 3'(LAST_MACRO)) & (pass_address == 7'(LAST_ADDRESS)))
        pass_active <= 1'b0;
      if (pass_macro == 3'(MACROS - 1)) begin
        pass_macro <= '0;
        pass_address <= pass_address + 7'd1;
      end else begin
        pass_macro <= pass_macro + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      zero_valid <= 1'b0;
    else
      zero_valid <= pass_active;
    zero_macro <= pass_macro;
    zero_address <= pass_address;
  end

  assign clear_start = clear_pending & pipeline_empty & ~pass_active & ~complete_pending & ~zero_valid & ~clear_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_address <= '0;
    end else begin
      if (open_abandon | (start_drop & symbol_open))
        clear_pending <= 1'b1;
      else if (clear_start)
        clear_pending <= 1'b0;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_address <= '0;
      end else if (clear_active) begin
        if (clear_address == 7'(LAST_ADDRESS))
          clear_active <= 1'b0;
        clear_address <= clear_address + 7'd1;
      end
    end
  end

  assign pass_read = pass_active;
  assign pass_first = pass_active & (pass_macro == '0) & (pass_address == '0);

  // bin power
  pipit_power_magnitude u_magnitude (
    .clk       (pipeline_clk),
    .real_part (in_data[W-1:0]),
    .imag_part (in_data[2*W-1:W]),
    .power     (power)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      m1_valid <= 1'b0;
    else
      m1_valid <= slot_accept;
    m1_slot <= slot_index;
    m1_shift <= in_shift;
  end

  // signed bin plus 511, bin 512 dropped
  always_comb begin
    for (int i = 0; i < 10; i++)
      bin[i] = m1_slot[12 - i];
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
    if (bin[9])
      m2_offset <= bin - 10'd513;
    else
      m2_offset <= bin + 10'd511;
    m2_drop <= bin == 10'd512;
    m2_antenna <= m1_slot[2:0];
    m2_shift <= m1_shift;
  end

  // float conversion, group g = offset / 3, address g / 3 = offset / 9
  pipit_power_convert u_convert (
    .clk   (pipeline_clk),
    .value (power),
    .shift (m2_shift),
    .code  (code)
  );

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      c1_valid <= 1'b0;
    else
      c1_valid <= m2_valid;
    c1_group <= 9'((21'(m2_offset) * 21'd683) >> 11);
    c1_address <= 7'((23'(m2_offset) * 23'd911) >> 13);
    c1_drop <= m2_drop;
    c1_antenna <= m2_antenna;
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      c2_valid <= 1'b0;
    else
      c2_valid <= c1_valid;
    c2_address <= c1_address;
    c2_pair <= 2'(c1_group - {1'b0, c1_address, 1'b0} - {2'b0, c1_address});
    c2_drop <= c1_drop;
    c2_antenna <= c1_antenna;
  end

  // gather four antennas into one word update
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      gather_mask <= '0;
    end else if (c2_valid & ~c2_drop) begin
      if (c2_antenna[1:0] == 2'd0)
        gather_mask <= 3'b001;
      else if (c2_antenna[1:0] != 2'd3)
        gather_mask[c2_antenna[1:0]] <= 1'b1;
    end
    if (c2_valid & (c2_antenna[1:0] != 2'd3))
      gather_lanes[c2_antenna[1:0]] <= code;
  end

  assign rmw_read = c2_valid & ~c2_drop & (c2_antenna[1:0] == 2'd3);
  assign rmw_macro = {c2_pair, c2_antenna[2]};

  // read-modify-write
  // The write lands four cycles after its read. Only the group 170 word is updated
  // twice within eight slots (across a frame boundary), so no forwarding is needed.
  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      u0_valid <= 1'b0;
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
    end else begin
      u0_valid <= rmw_read;
      u1_valid <= u0_valid;
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
    end
    u0_codes <= {code, gather_lanes};
    u0_mask <= {1'b1, gather_mask};
    u0_macro <= rmw_macro;
    u0_address <= c2_address;
    u1_codes <= u0_codes;
    u1_mask <= u0_mask;
    u1_macro <= u0_macro;
    u1_address <= u0_address;
    u2_mask <= u1_mask;
    u2_macro <= u1_macro;
    u2_address <= u1_address;
    u3_mask <= u2_mask;
    u3_macro <= u2_macro;
    u3_address <= u2_address;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_add
    pipit_power_add u_add (
      .clk    (pipeline_clk),
      .first  (read_capture[16*lane+15:16*lane]),
      .second (u1_codes[lane]),
      .sum    (u3_sum[lane])
    );
  end

  // accumulator macros
  assign read_address = pass_active ? pass_address : c2_address;

  // zero writes take their data select from one register
  always_ff @(posedge clk) begin
    if (rst)
      write_zero <= 1'b0;
    else
      write_zero <= clear_start | (clear_active & (clear_address != 7'(LAST_ADDRESS))) | pass_active;
  end

  always_comb begin
    if (clear_active)
      write_address = clear_address;
    else if (zero_valid)
      write_address = zero_address;
    else
      write_address = u3_address;
  end

  assign write_data = u3_sum & {64{~write_zero}};
  assign write_mask = {{16{u3_mask[3]}}, {16{u3_mask[2]}}, {16{u3_mask[1]}}, {16{u3_mask[0]}}} | {64{write_zero}};

  for (genvar m = 0; m < MACROS; m++) begin : g_sums
    assign read_enable[m] = (rmw_read & (rmw_macro == 3'(m))) | (pass_active & (pass_macro == 3'(m)));
    assign write_enable[m] = clear_active | (zero_valid & (zero_macro == 3'(m))) | (u3_valid & (u3_macro == 3'(m)));

    pipit_sram_2p_128x64 u_sums (
      .clk           (clk),
      .read_enable   (read_enable[m]),
      .read_address  (read_address),
      .read_data     (read_data[m]),
      .write_enable  (write_enable[m]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // read capture, shared by the update and the pass
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++)
      read_word = read_word | (read_data[m] & {64{read_select[m]}});
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      read_select <= '0;
    else
      read_select <= read_enable;
    read_capture <= read_word;
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst) begin
      pass_read_delayed <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      pass_read_delayed <= pass_active;
      sum_valid <= pass_read_delayed;
    end
  end

  assign sum_data = read_capture;

endmodule
