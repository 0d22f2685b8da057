module mud_cordic_engine #(
  parameter int unsigned NUM_ENGINES = 8,
  localparam int unsigned SOURCE_BITS = $clog2(NUM_ENGINES)
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   advance,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic                   issue_vectoring,
  input  logic [SOURCE_BITS-1:0] issue_source,
  input  logic [17:0]            issue_x,
  input  logic [17:0]            issue_y,
  input  logic [17:0]            broadcast [NUM_ENGINES],
  output logic [17:0]            directions,
  output logic                   result_valid,
  output logic [17:0]            result_x,
  output logic [17:0]            result_y
);

  localparam int unsigned MICRO_ROTATIONS = 16;
  localparam int unsigned STAGES = MICRO_ROTATIONS + 4;

  // stage valid chain
  logic        valid_q [STAGES];
  logic        control_clk;

  mud_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_reset | advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid_q[stage] <= 1'b0;
      end
    end else begin
      valid_q[0] <= issue_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  // operand register
  logic                          operand_clk;
  logic signed [17:0]            operand_x_q;
  logic signed [17:0]            operand_y_q;
  logic                          operand_vectoring_q;
  logic [SOURCE_BITS-1:0]        operand_source_q;

  mud_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance & issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_x_q <= issue_x;
    operand_y_q <= issue_y;
    operand_vectoring_q <= issue_vectoring;
    operand_source_q <= issue_source;
  end

  // micro-rotation stage inputs, index 0 is the quadrant stage output
  logic signed [21:0]     stage_x [MICRO_ROTATIONS+1];
  logic signed [21:0]     stage_y [MICRO_ROTATIONS+1];
  logic                   stage_vectoring [MICRO_ROTATIONS+1];
  logic [SOURCE_BITS-1:0] stage_source [MICRO_ROTATIONS+1];

  // quadrant pre-rotation
  logic signed [21:0] entry_x;
  logic signed [21:0] entry_y;
  logic [1:0]         own_quadrant;
  logic [1:0]         quadrant;
  logic signed [21:0] rotated_x;
  logic signed [21:0] rotated_y;
  logic               quadrant_clk;
  logic [1:0]         quadrant_direction_q;
  logic signed [21:0] quadrant_x_q;
  logic signed [21:0] quadrant_y_q;
  logic               quadrant_vectoring_q;
  logic [SOURCE_BITS-1:0] quadrant_source_q;

  assign entry_x = {{2{operand_x_q[17]}}, operand_x_q, 2'b00};
  assign entry_y = {{2{operand_y_q[17]}}, operand_y_q, 2'b00};

  always_comb begin
    if (!operand_x_q[17]) begin
      own_quadrant = 2'd0;
    end else if (!operand_y_q[17]) begin
      own_quadrant = 2'd1;
    end else begin
      own_quadrant = 2'd2;
    end
  end

  assign quadrant = operand_vectoring_q ? own_quadrant : broadcast[operand_source_q][1:0];

  always_comb begin
    case (quadrant)
      2'd1: begin
        rotated_x = entry_y;
        rotated_y = -entry_x;
      end
      2'd2: begin
        rotated_x = -entry_y;
        rotated_y = entry_x;
      end
      default: begin
        rotated_x = entry_x;
        rotated_y = entry_y;
      end
    endcase
  end

  mud_clock_gate u_quadrant_gate (
    .clk         (clk),
    .enable      (advance & valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    quadrant_direction_q <= own_quadrant;
    quadrant_x_q <= rotated_x;
    quadrant_y_q <= rotated_y;
    quadrant_vectoring_q <= operand_vectoring_q;
    quadrant_source_q <= operand_source_q;
  end

  assign stage_x[0] = quadrant_x_q;
  assign stage_y[0] = quadrant_y_q;
  assign stage_vectoring[0] = quadrant_vectoring_q;
  assign stage_source[0] = quadrant_source_q;
  assign directions[1:0] = quadrant_direction_q;

  // micro-rotations
  for (genvar i = 0; i < MICRO_ROTATIONS; i++) begin : g_micro
    logic                   micro_clk;
    logic                   own_direction;
    logic                   direction;
    logic signed [21:0]     shifted_x;
    logic signed [21:0]     shifted_y;
    logic                   direction_q;
    logic signed [21:0]     x_q;
    logic signed [21:0]     y_q;
    logic                   vectoring_q;
    logic [SOURCE_BITS-1:0] source_q;

    assign own_direction = stage_y[i][21];
    assign direction = stage_vectoring[i] ? own_direction : broadcast[stage_source[i]][i+2];
    assign shifted_x = stage_x[i] >>> i;
    assign shifted_y = stage_y[i] >>> i;

    mud_clock_gate u_micro_gate (
      .clk         (clk),
      .enable      (advance & valid_q[i+1]),
      .test_enable (scan_en),
      .gated_clk   (micro_clk)
    );

    always_ff @(posedge micro_clk) begin
      direction_q <= own_direction;
      vectoring_q <= stage_vectoring[i];
      source_q <= stage_source[i];
      if (direction) begin
        x_q <= stage_x[i] - shifted_y;
        y_q <= stage_y[i] + shifted_x;
      end else begin
        x_q <= stage_x[i] + shifted_y;
        y_q <= stage_y[i] - shifted_x;
      end
    end

    assign stage_x[i+1] = x_q;
    assign stage_y[i+1] = y_q;
    assign stage_vectoring[i+1] = vectoring_q;
    assign stage_source[i+1] = source_q;
    assign directions[i+2] = direction_q;
  end

  // gain correction by 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, exact product
  logic signed [21:0] final_x;
  logic signed [21:0] final_y;
  logic signed [37:0] wide_x;
  logic signed [37:0] wide_y;
  logic               gain_clk;
  logic signed [37:0] upper_x_q;
  logic signed [37:0] upper_y_q;
  logic signed [37:0] lower_x_q;
  logic signed [37:0] lower_y_q;
  logic               negative_x_q;
  logic               negative_y_q;

  assign final_x = stage_x[MICRO_ROTATIONS];
  assign final_y = stage_y[MICRO_ROTATIONS];
  assign wide_x = 38'(final_x);
  assign wide_y = 38'(final_y);

  mud_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (advance & valid_q[MICRO_ROTATIONS+1]),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    upper_x_q <= (wide_x <<< 15) + (wide_x <<< 13) - (wide_x <<< 10) - (wide_x <<< 7);
    upper_y_q <= (wide_y <<< 15) + (wide_y <<< 13) - (wide_y <<< 10) - (wide_y <<< 7);
    lower_x_q <= wide_x + (wide_x <<< 2) - (wide_x <<< 4);
    lower_y_q <= wide_y + (wide_y <<< 2) - (wide_y <<< 4);
    negative_x_q <= final_x[21];
    negative_y_q <= final_y[21];
  end

  // rounding half away from zero: add 2^17, less one for a negative product
  logic               round_clk;
  logic signed [19:0] rounded_x_q;
  logic signed [19:0] rounded_y_q;

  mud_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (advance & valid_q[MICRO_ROTATIONS+2]),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded_x_q <= 20'((upper_x_q + lower_x_q + 38'sd131071 + 38'(!negative_x_q)) >>> 18);
    rounded_y_q <= 20'((upper_y_q + lower_y_q + 38'sd131071 + 38'(!negative_y_q)) >>> 18);
  end

  // saturation
  function automatic logic [17:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'h1ffff;
    end else if (value < -20'sd131072) begin
      return 18'h20000;
    end else begin
      return value[17:0];
    end
  endfunction

  assign result_valid = valid_q[MICRO_ROTATIONS+3];
  assign result_x = saturate(rounded_x_q);
  assign result_y = saturate(rounded_y_q);

endmodule
