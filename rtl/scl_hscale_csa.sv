// Carry-save reduction of ROWS addends to two, modulo 2^WIDTH
module scl_hscale_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int count, input int levels);
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Each level turns every group of three rows into a sum row and a carry
  // row; the rows left over pass straight through.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS  = rows_after(ROWS, level);
    localparam int GROUPS   = IN_ROWS / 3;
    localparam int OUT_ROWS = 2 * GROUPS + IN_ROWS % 3;

    logic [WIDTH-1:0] in_rows  [IN_ROWS];
    logic [WIDTH-1:0] out_rows [OUT_ROWS];

    if (level == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = in_rows[3*group];
      assign b = in_rows[3*group+1];
      assign c = in_rows[3*group+2];
      assign out_rows[2*group]   = a ^ b ^ c;
      assign out_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign out_rows[2*GROUPS+rest] = in_rows[3*GROUPS+rest];
    end
  end

  if (LEVELS == 0) begin : g_none
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_last
    assign sum   = g_level[LEVELS-1].out_rows[0];
    assign carry = g_level[LEVELS-1].out_rows[1];
  end

endmodule
