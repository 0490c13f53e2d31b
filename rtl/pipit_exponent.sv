module pipit_exponent
  import pipit_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic table_valid,
  input  logic table_first,
  input  logic table_last,
  input  logic [15:0] table_data,
  input  logic [31:0] complete_count,

  output logic exp_valid,
  output logic exp_last,
  output logic [63:0] exp_data,
  input  logic exp_ready,

  input  logic sticky_clear,
  output logic exp_overrun
);

  localparam int LAST_BEAT = TABLE_BEATS - 1;

  logic readout_clk;
  logic readout_enable;

  logic [31:0] count_input;
  logic table_pending;
  logic table_start;
  logic table_discard;

  logic writing;
  logic [15:0] chunk_next;
  logic [15:0] chunk;
  logic chunk_load;
  logic [5:0] write_word;
  logic write_valid;
  logic write_last;
  logic [5:0] write_address;
  logic [31:0] table_count;

  logic [255:0] table_read_data;
  logic [255:0] word_buffer;
  logic word_valid;
  logic fetch_valid;
  logic [5:0] fetch_word;
  logic read_issue;
  logic word_load;
  logic last_held;
  logic [63:0] last_beat;
  logic [1:0] slice;
  logic [7:0] beat;

  logic up_valid;
  logic up_last;
  logic [63:0] up_data;
  logic up_take;
  logic skid_valid;
  logic skid_last;
  logic [63:0] skid_data;
  logic fill_valid;
  logic fill_last;
  logic [63:0] fill_data;
  logic hold_valid;
  logic hold_last;
  logic [63:0] hold_data;

  // clock gate, open while a table is written or pending
  assign readout_enable = rst | table_valid | writing | write_valid | table_pending;

  pipit_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // table acceptance, decided on the first exponents of a table
  assign table_start = table_valid & table_first & ~table_pending;
  assign table_discard = table_valid & table_first & table_pending;

  always_ff @(posedge clk) begin
    count_input <= complete_count;
    if (rst)
      exp_overrun <= 1'b0;
    else if (table_discard)
      exp_overrun <= 1'b1;
    else if (sticky_clear)
      exp_overrun <= 1'b0;
  end

  // assembly of 16 chunks per table word, one-hot position
  assign chunk = table_first ? 16'd1 : chunk_next;
  assign chunk_load = table_start | (writing & table_valid);

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      writing <= 1'b0;
      chunk_next <= '0;
      write_word <= '0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_address <= '0;
      table_count <= '0;
    end else begin
      write_valid <= chunk_load & (chunk[15] | table_last);
      write_last <= chunk_load & table_last;
      if (table_start) begin
        writing <= ~table_last;
        table_count <= count_input;
      end else if (chunk_load & table_last) begin
        writing <= 1'b0;
      end
      if (chunk_load) begin
        chunk_next <= {chunk[14:0], chunk[15]};
        if (table_start)
          write_word <= '0;
        else if (chunk[15])
          write_word <= write_word + 6'd1;
        write_address <= write_word;
      end
    end
  end

  pipit_sram_64x256 u_table (
    .clk        (clk),
    .enable     (write_valid | read_issue),
    .write      (write_valid),
    .address    (write_valid ? write_address : fetch_word),
    .write_data (word_buffer),
    .read_data  (table_read_data)
  );

  // readout from the assembly buffer
  // The next word is read when the third beat of a word is taken and replaces the word
  // in the cycle after. If the last beat is not taken then, it waits in its own register.
  assign up_last = beat == 8'(LAST_BEAT);
  assign up_valid = word_valid;
  assign up_take = up_valid & ~skid_valid;
  assign word_load = fetch_valid & (~word_valid | (slice == 2'd3));
  assign read_issue = (table_pending & ~word_valid & (beat == '0) & ~fetch_valid) | ((slice == 2'd2) & up_take);

  always_comb begin
    if (up_last)
      up_data = {table_count, word_buffer[31:0]};
    else if (last_held)
      up_data = last_beat;
    else
      up_data = word_buffer[64*slice +: 64];
  end

  always_ff @(posedge readout_clk) begin
    if (word_load & word_valid & ~up_take)
      last_beat <= word_buffer[255:192];
  end

  always_ff @(posedge readout_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (chunk_load & chunk[i])
        word_buffer[16*i +: 16] <= table_data;
      else if (word_load)
        word_buffer[16*i +: 16] <= table_read_data[16*i +: 16];
    end
  end

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      table_pending <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      word_valid <= 1'b0;
      last_held <= 1'b0;
      slice <= '0;
      beat <= '0;
    end else if (write_valid & write_last) begin
      table_pending <= 1'b1;
      fetch_valid <= 1'b0;
      fetch_word <= '0;
      word_valid <= 1'b0;
      last_held <= 1'b0;
      slice <= '0;
      beat <= '0;
    end else begin
      if (exp_ready & exp_valid & exp_last)
        table_pending <= 1'b0;
      fetch_valid <= read_issue;
      if (word_load) begin
        word_valid <= 1'b1;
        fetch_word <= fetch_word + 6'd1;
      end else if (up_take & up_last) begin
        word_valid <= 1'b0;
      end
      if (word_load & word_valid & ~up_take)
        last_held <= 1'b1;
      else if (up_take)
        last_held <= 1'b0;
      if (up_take) begin
        slice <= slice + 2'd1;
        beat <= beat + 8'd1;
      end
    end
  end

  // output registers
  // exp_ready comes straight from the pin, so it only selects between two values that
  // are prepared from registers.
  assign fill_valid = skid_valid | up_take;
  assign fill_last = skid_valid ? skid_last : up_last;
  assign fill_data = skid_valid ? skid_data : up_data;
  assign hold_valid = exp_valid | fill_valid;
  assign hold_last = exp_valid ? exp_last : fill_last;
  assign hold_data = exp_valid ? exp_data : fill_data;

  always_ff @(posedge readout_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      exp_valid <= 1'b0;
      exp_last <= 1'b0;
      exp_data <= '0;
    end else if (exp_ready) begin
      skid_valid <= 1'b0;
      exp_valid <= fill_valid;
      exp_last <= fill_last;
      exp_data <= fill_data;
    end else begin
      skid_valid <= exp_valid & fill_valid;
      exp_valid <= hold_valid;
      exp_last <= hold_last;
      exp_data <= hold_data;
    end
    if (up_take) begin
      skid_last <= up_last;
      skid_data <= up_data;
    end
  end

endmodule
