module mud_prefix_adder #(
  parameter int unsigned WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int unsigned LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign carry_propagate[0] = half_sum;
  assign carry_generate[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], a[0] & b[0] | half_sum[0] & carry_in};

  // sklansky tree: in level k every bit of an upper half block joins the top bit of its lower half
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int unsigned SPAN = 1 << level;
      localparam int unsigned SOURCE = (bit_index / (2 * SPAN)) * (2 * SPAN) + SPAN - 1;

      if ((bit_index / SPAN) % 2 == 1) begin : g_join
        // Each carry join is kept as a net so that the mapper cannot fold the tree into a ripple chain
        // where the netlist has slack to a deeper path elsewhere.
        (* keep *) logic joined_generate;

        assign joined_generate = carry_generate[level][bit_index]
                               | carry_propagate[level][bit_index] & carry_generate[level][SOURCE];
        assign carry_generate[level+1][bit_index] = joined_generate;

        if (level + 1 < LEVELS) begin : g_group
          assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index] & carry_propagate[level][SOURCE];
        end else begin : g_last
          assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index];
        end
      end else begin : g_pass
        assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index];
        assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
