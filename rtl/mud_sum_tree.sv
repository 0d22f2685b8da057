module mud_sum_tree #(
  parameter int unsigned WIDTH = 32,
  parameter int unsigned OPERANDS = 3
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  input  logic                           carry_in,
  output logic [WIDTH-1:0]               sum
);

  logic [WIDTH-1:0] first_row;
  logic [WIDTH-1:0] second_row;

  mud_compressor_tree #(
    .WIDTH    (WIDTH),
    .OPERANDS (OPERANDS)
  ) u_tree (
    .operands   (operands),
    .first_row  (first_row),
    .second_row (second_row)
  );

  mud_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a        (first_row),
    .b        (second_row),
    .carry_in (carry_in),
    .sum      (sum)
  );

endmodule
