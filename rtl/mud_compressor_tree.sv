module mud_compressor_tree #(
  parameter int unsigned WIDTH = 32,
  parameter int unsigned OPERANDS = 3
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]               first_row,
  output logic [WIDTH-1:0]               second_row
);

  // rows left after each level of 3:2 compression
  function automatic int unsigned rows_at(input int unsigned level);
    int unsigned rows;
    rows = OPERANDS;
    for (int unsigned k = 0; k < level; k++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int unsigned level_count();
    int unsigned levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int unsigned LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int unsigned ROWS = rows_at(level);

    logic [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign rows[index] = operands[index];
      end
    end else begin : g_compress
      localparam int unsigned PREVIOUS = rows_at(level - 1);
      localparam int unsigned GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        // Compressor carries are kept as nets so that the mapper cannot rebuild the tree as a chain where
        // the netlist has slack to a deeper path elsewhere.
        logic [WIDTH-1:0]            parity;
        (* keep *) logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].rows[3 * group];
        assign second = g_level[level-1].rows[3 * group + 1];
        assign third = g_level[level-1].rows[3 * group + 2];
        assign parity = first ^ second ^ third;
        assign majority = first[WIDTH-2:0] & second[WIDTH-2:0]
                        | first[WIDTH-2:0] & third[WIDTH-2:0]
                        | second[WIDTH-2:0] & third[WIDTH-2:0];
        assign rows[2 * group] = parity;
        assign rows[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign rows[index - GROUPS] = g_level[level-1].rows[index];
      end
    end
  end

  assign first_row = g_level[LEVELS].rows[0];
  assign second_row = g_level[LEVELS].rows[1];

endmodule
