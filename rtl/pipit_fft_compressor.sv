module pipit_fft_compressor #(
  parameter int WIDTH = 30,
  parameter int INPUTS = 19,
  parameter int OUTPUTS = 3
) (
  input  logic [INPUTS*WIDTH-1:0] rows_in,
  output logic [OUTPUTS*WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // carry-save adder tree, three rows into two at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = rows_after(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT = rows_after(l + 1);

    logic [WIDTH-1:0] source [IN];
    logic [WIDTH-1:0] rows [OUT];

    for (genvar r = 0; r < IN; r++) begin : g_source
      if (l == 0) begin : g_first
        assign source[r] = rows_in[r*WIDTH +: WIDTH];
      end else begin : g_next
        assign source[r] = g_level[l-1].rows[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = source[3*g];
      assign b = source[3*g+1];
      assign c = source[3*g+2];
      assign rows[2*g] = a ^ b ^ c;
      assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < IN % 3; r++) begin : g_pass
      assign rows[2*GROUPS+r] = source[3*GROUPS+r];
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_out
    if (LEVELS == 0) begin : g_direct
      if (r < INPUTS) begin : g_row
        assign rows_out[r*WIDTH +: WIDTH] = rows_in[r*WIDTH +: WIDTH];
      end else begin : g_zero
        assign rows_out[r*WIDTH +: WIDTH] = '0;
      end
    end else if (r < rows_after(LEVELS)) begin : g_row
      assign rows_out[r*WIDTH +: WIDTH] = g_level[LEVELS-1].rows[r];
    end else begin : g_zero
      assign rows_out[r*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
