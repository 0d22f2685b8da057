module mud_demapper
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        ls_valid,
  input  logic [1:0]  ls_layer,
  input  logic [1:0]  ls_modulation,
  input  logic        ls_used,
  input  logic [17:0] ls_u,
  input  logic [17:0] ls_re,
  input  logic [17:0] ls_im,
  input  logic [15:0] ls_weight_mant,
  input  logic [3:0]  ls_weight_exp,
  input  logic [7:0]  ls_llr_scale,
  input  logic        ls_re_last,
  input  logic        ls_prb_first_re,
  input  logic        ls_prb_last_re,
  output logic        llr_valid,
  output logic [1:0]  llr_layer,
  output logic [1:0]  llr_modulation,
  output logic        llr_used,
  output logic [47:0] llr_data,
  output logic        llr_re_last,
  output logic        llr_prb_first_re,
  output logic        llr_prb_last_re
);

  // a step arrives every 3 cycles and every stage register holds for 3 cycles
  logic strobe [9];

  assign strobe[0] = ls_valid;

  logic control_clk;

  mud_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (core_reset | advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      for (int k = 1; k < 9; k++) begin
        strobe[k] <= 1'b0;
      end
    end else begin
      for (int k = 1; k < 9; k++) begin
        strobe[k] <= strobe[k - 1];
      end
    end
  end

  // input stage
  logic               in_used;
  logic [1:0]         in_layer;
  logic [1:0]         in_code;
  logic               in_re_last;
  logic               in_first;
  logic               in_last;
  logic [17:0]        in_u;
  logic signed [17:0] in_v [2];
  logic [23:0]        in_ws;
  logic [3:0]         in_exp;

  logic in_tag_clk;
  logic in_data_clk;

  mud_clock_gate u_gate_in_tag (.clk(clk), .enable(advance & strobe[0]), .test_enable(scan_en), .gated_clk(in_tag_clk));
  mud_clock_gate u_gate_in_data (.clk(clk), .enable(advance & strobe[0] & ls_used), .test_enable(scan_en), .gated_clk(in_data_clk));

  always_ff @(posedge in_tag_clk) begin
    in_used <= ls_used;
    in_layer <= ls_layer;
    in_code <= ls_modulation;
    in_re_last <= ls_re_last;
    in_first <= ls_prb_first_re;
    in_last <= ls_prb_last_re;
  end

  always_ff @(posedge in_data_clk) begin
    in_u <= ls_u;
    in_v[0] <= ls_re;
    in_v[1] <= ls_im;
    in_ws <= ls_weight_mant * ls_llr_scale;
    in_exp <= ls_weight_exp;
  end

  // gain product u * W * LLR_SCALE in two halves, then the sum
  logic [29:0]        gain_low;
  logic [29:0]        gain_high;
  logic [41:0]        gain_product;
  logic signed [21:0] term1 [2];
  logic signed [21:0] term2 [2];

  logic s1_clk;
  logic s2_clk;

  mud_clock_gate u_gate_s1 (.clk(clk), .enable(advance & strobe[1] & in_used), .test_enable(scan_en), .gated_clk(s1_clk));
  mud_clock_gate u_gate_s2 (.clk(clk), .enable(advance & strobe[2] & in_used), .test_enable(scan_en), .gated_clk(s2_clk));

  function automatic logic signed [21:0] folded(input logic [17:0] u, input logic [1:0] shift,
                                                input logic signed [21:0] previous);
    logic [21:0] magnitude;
    logic [21:0] level;

    magnitude = previous < 0 ? 22'(-previous) : 22'(previous);
    level = {4'b0000, u} << shift;
    folded = $signed(level - magnitude);
  endfunction

  always_ff @(posedge s1_clk) begin
    gain_low <= in_u * in_ws[11:0];
    gain_high <= in_u * in_ws[23:12];
    for (int d = 0; d < 2; d++) begin
      term1[d] <= folded(in_u, in_code, 22'(in_v[d]));
    end
  end

  always_ff @(posedge s2_clk) begin
    gain_product <= {gain_high, 12'd0} + 42'(gain_low);
    for (int d = 0; d < 2; d++) begin
      term2[d] <= folded(in_u, in_code - 2'd1, term1[d]);
    end
  end

  // gain g and the LLR terms, held for the three product cycles
  logic [17:0]        gain;
  logic signed [21:0] term [4][2];
  logic               g_used;
  logic [1:0]         g_layer;
  logic [1:0]         g_code;
  logic               g_re_last;
  logic               g_first;
  logic               g_last;

  logic [17:0] gain_next;

  always_comb begin
    logic [56:0] shifted;
    logic [36:0] whole;

    shifted = (57'(gain_product) << in_exp) + 57'd524288;
    whole = 37'(shifted >> 20);
    gain_next = |whole[36:18] ? 18'h3ffff : whole[17:0];
  end

  logic s3_tag_clk;
  logic s3_clk;

  mud_clock_gate u_gate_s3_tag (.clk(clk), .enable(advance & strobe[3]), .test_enable(scan_en), .gated_clk(s3_tag_clk));
  mud_clock_gate u_gate_s3 (.clk(clk), .enable(advance & strobe[3] & in_used), .test_enable(scan_en), .gated_clk(s3_clk));

  always_ff @(posedge s3_tag_clk) begin
    g_used <= in_used;
    g_layer <= in_layer;
    g_code <= in_code;
    g_re_last <= in_re_last;
    g_first <= in_first;
    g_last <= in_last;
  end

  always_ff @(posedge s3_clk) begin
    gain <= gain_next;
    for (int d = 0; d < 2; d++) begin
      term[0][d] <= 22'(in_v[d]);
      term[1][d] <= term1[d];
      term[2][d] <= term2[d];
      term[3][d] <= folded(in_u, 2'd1, term2[d]);
    end
  end

  // three product lanes, product j = 3i + lane in cycle i; bit b of NR order is j
  logic [1:0] window;
  logic       window_active;
  logic       o_used;

  always_comb begin
    window_active = 1'b1;
    if (strobe[4]) window = 2'd0;
    else if (strobe[5]) window = 2'd1;
    else if (strobe[6]) window = 2'd2;
    else begin
      window = 2'd0;
      window_active = 1'b0;
    end
  end

  logic signed [31:0] lane_low [3];
  logic signed [31:0] lane_high [3];
  logic               lane_keep [3];
  logic signed [5:0]  lane_llr [3];
  logic [5:0]         field [8];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [3:0]         index;
    logic signed [21:0] operand;
    logic               lane_enable;
    logic               lane_clk;

    assign index = {1'b0, window, 1'b0} + {2'b00, window} + 4'(lane);
    assign operand = term[index[2:1]][index[0]];
    assign lane_enable = window_active & g_used & (index < 4'd8);

    mud_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (advance & lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic signed [31:0] low;
    logic signed [31:0] high;
    logic               keep;

    always_ff @(posedge lane_clk) begin
      low <= operand * $signed({1'b0, gain[8:0]});
      high <= operand * $signed({1'b0, gain[17:9]});
      keep <= index[3:1] <= {1'b0, g_code};
    end

    assign lane_low[lane] = low;
    assign lane_high[lane] = high;
    assign lane_keep[lane] = keep;

    always_comb begin
      logic signed [40:0] product;
      logic signed [40:0] biased;
      logic signed [16:0] rounded;

      product = {lane_high[lane], 9'd0} + 41'(lane_low[lane]);
      biased = product + 41'sd8388608 - {40'd0, product[40]};
      rounded = 17'(biased >>> 24);
      if (!lane_keep[lane]) lane_llr[lane] = 6'sd0;
      else if (rounded > 17'sd31) lane_llr[lane] = 6'sd31;
      else if (rounded < -17'sd31) lane_llr[lane] = -6'sd31;
      else lane_llr[lane] = rounded[5:0];
    end
  end

  // LLR fields land in cycles s5, s6, s7
  for (genvar group = 0; group < 3; group++) begin : g_field
    logic field_clk;

    mud_clock_gate u_gate_field (
      .clk         (clk),
      .enable      (advance & strobe[5 + group] & (group == 2 ? o_used : g_used)),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    for (genvar lane = 0; lane < 3; lane++) begin : g_slot
      if (3 * group + lane < 8) begin : g_present
        logic [5:0] value;

        always_ff @(posedge field_clk) begin
          value <= lane_llr[lane];
        end

        assign field[3 * group + lane] = value;
      end
    end
  end

  // output tags
  logic o_tag_clk;

  mud_clock_gate u_gate_out_tag (.clk(clk), .enable(advance & strobe[6]), .test_enable(scan_en), .gated_clk(o_tag_clk));

  always_ff @(posedge o_tag_clk) begin
    o_used <= g_used;
    llr_layer <= g_layer;
    llr_modulation <= g_code;
    llr_re_last <= g_re_last;
    llr_prb_first_re <= g_first;
    llr_prb_last_re <= g_last;
  end

  assign llr_valid = strobe[8];
  assign llr_used = o_used;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_data
    assign llr_data[6 * bit_index +: 6] = field[bit_index];
  end

endmodule
