module mud_multiplier #(
  parameter int unsigned MULTIPLICAND_WIDTH = 18,
  parameter int unsigned MULTIPLIER_WIDTH = 9,
  parameter int unsigned PRODUCT_WIDTH = 27,
  parameter bit          SIGNED_MULTIPLIER = 1'b0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [PRODUCT_WIDTH-1:0]      product
);

  // The multiplicand is signed. A signed multiplier weighs its top bit negatively, so that row is
  // inverted and its +1 enters as the carry of the final adder.
  logic [PRODUCT_WIDTH-1:0]                       extended;
  logic [MULTIPLIER_WIDTH-1:0][PRODUCT_WIDTH-1:0] rows;

  assign extended = PRODUCT_WIDTH'($signed(multiplicand));

  for (genvar index = 0; index < MULTIPLIER_WIDTH; index++) begin : g_row
    logic [PRODUCT_WIDTH-1:0] selected;

    assign selected = (extended & {PRODUCT_WIDTH{multiplier[index]}}) << index;

    if (SIGNED_MULTIPLIER && index == MULTIPLIER_WIDTH - 1) begin : g_negative
      assign rows[index] = ~selected;
    end else begin : g_positive
      assign rows[index] = selected;
    end
  end

  mud_sum_tree #(
    .WIDTH    (PRODUCT_WIDTH),
    .OPERANDS (MULTIPLIER_WIDTH)
  ) u_tree (
    .operands (rows),
    .carry_in (SIGNED_MULTIPLIER),
    .sum      (product)
  );

endmodule
