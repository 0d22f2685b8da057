module mud_backsub
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  prb_desc_t   desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        desc_take,
  output logic        fb_rd_en,
  output logic        fb_rd_bank,
  output logic [7:0]  fb_rd_addr,
  output logic        fb_rd_last,
  input  logic        fb_rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fb_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ls_valid,
  output logic [1:0]  ls_layer,
  output logic [1:0]  ls_modulation,
  output logic        ls_used,
  output logic [17:0] ls_u,
  output logic [17:0] ls_re,
  output logic [17:0] ls_im,
  output logic [15:0] ls_weight_mant,
  output logic [3:0]  ls_weight_exp,
  output logic [7:0]  ls_llr_scale,
  output logic        ls_re_last,
  output logic        ls_prb_first_re,
  output logic        ls_prb_last_re
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  function automatic logic [15:0] scale_of(input logic [1:0] code);
    case (code)
      2'd0:    scale_of = 16'd46341;
      2'd1:    scale_of = 16'd20724;
      2'd2:    scale_of = 16'd10112;
      default: scale_of = 16'd5026;
    endcase
  endfunction

  // column of each stored real of R (diagonal first, then the upper triangle)
  function automatic logic [1:0] column_of(input logic [3:0] index);
    case (index)
      4'd0:                      column_of = 2'd0;
      4'd1, 4'd4, 4'd5:          column_of = 2'd1;
      4'd2, 4'd6, 4'd7:          column_of = 2'd2;
      4'd10, 4'd11:              column_of = 2'd2;
      default:                   column_of = 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] first_z_word(input logic [1:0] symbol);
    case (symbol)
      2'd0:    first_z_word = 4'd5;
      2'd1:    first_z_word = 4'd8;
      2'd2:    first_z_word = 4'd10;
      default: first_z_word = 4'd13;
    endcase
  endfunction

  function automatic logic [3:0] last_z_word(input logic [1:0] symbol);
    case (symbol)
      2'd0:    last_z_word = 4'd7;
      2'd1:    last_z_word = 4'd10;
      2'd2:    last_z_word = 4'd13;
      default: last_z_word = 4'd15;
    endcase
  endfunction

  function automatic logic signed [17:0] clamp(input logic signed [24:0] value);
    if (value > 25'sd131071) begin
      return 18'sd131071;
    end else if (value < -25'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  // clock enables
  logic control_enable;
  logic take;
  logic hold_enable;
  logic lane_enable [2];
  logic slice_enable [4];
  logic mac_enable;
  logic copy_enable [3];
  logic copy_data_enable [3];
  logic z_enable [6];
  logic ls_enable;

  logic control_clk;
  logic desc_clk;
  logic table_clk [2];
  logic hold_clk;
  logic lane_clk [2];
  logic slice_clk [4];
  logic mac_clk;
  logic copy_clk [3];
  logic copy_data_clk [3];
  logic z_clk [6];
  logic ls_clk;

  assign control_enable = core_reset | advance;

  mud_clock_gate u_gate_control (.clk(clk), .enable(control_enable), .test_enable(scan_en), .gated_clk(control_clk));
  mud_clock_gate u_gate_desc (.clk(clk), .enable(advance & take), .test_enable(scan_en), .gated_clk(desc_clk));
  mud_clock_gate u_gate_hold (.clk(clk), .enable(advance & hold_enable), .test_enable(scan_en), .gated_clk(hold_clk));
  mud_clock_gate u_gate_mac (.clk(clk), .enable(advance & mac_enable), .test_enable(scan_en), .gated_clk(mac_clk));
  mud_clock_gate u_gate_ls (.clk(clk), .enable(advance & ls_enable), .test_enable(scan_en), .gated_clk(ls_clk));

  // per-PRB table, two entries selected by PRB parity
  logic        table_bank [2];
  logic [2:0]  table_symbols [2];
  logic [2:0]  table_layers [2];
  logic [7:0]  table_modulation [2];
  logic [7:0]  table_llr_scale [2];
  logic [15:0] table_weight_mant [2];
  logic [3:0]  table_weight_exp [2];

  logic [95:0] load_perm;

  // subcarrier buffers of scaled R, double buffered by subcarrier
  logic [1:0]         rb_state [2];
  logic               rb_r_issued [2];
  logic               rb_z_issued [2];
  logic [3:0]         rb_subcarrier [2];
  logic               rb_parity [2];
  logic [7:0]         rb_perm [2];
  logic [7:0]         rb_code [2];
  logic signed [17:0] rb_real [2][16];

  // observation staging, two entries
  logic [1:0]         zs_state [2];
  logic               zs_rb [2];
  logic               zs_parity [2];
  logic               zs_first [2];
  logic               zs_last [2];
  logic               zs_subcarrier_last [2];
  logic signed [17:0] zs_real [2][8];
  logic               zs_write;
  logic               zs_read;

  // observation buffers, double buffered by resource element
  logic [1:0]         zb_state [2];
  logic               zb_rb [2];
  logic               zb_parity [2];
  logic               zb_first [2];
  logic               zb_last [2];
  logic               zb_subcarrier_last [2];
  logic signed [17:0] zb_real [2][8];

  // layer-step stages: entry of position p holds what the step at p still needs
  logic               f2_valid;
  logic               f2_parity;
  logic [5:0]         f2_perm;
  logic               f2_first;
  logic               f2_last;
  logic signed [17:0] f2_u [3];
  logic signed [17:0] f2_w01 [2];
  logic signed [17:0] f2_w02 [2];
  logic signed [17:0] f2_w12 [2];
  logic signed [24:0] f2_z0 [2];
  logic signed [24:0] f2_z1 [2];
  logic signed [24:0] f2_z2 [2];

  logic               f1_valid;
  logic               f1_parity;
  logic [3:0]         f1_perm;
  logic               f1_first;
  logic               f1_last;
  logic signed [17:0] f1_u [2];
  logic signed [17:0] f1_w01 [2];
  logic signed [24:0] f1_z0 [2];
  logic signed [24:0] f1_z1 [2];

  logic               f0_valid;
  logic               f0_parity;
  logic [1:0]         f0_perm;
  logic               f0_first;
  logic               f0_last;
  logic signed [17:0] f0_u;
  logic signed [24:0] f0_z [2];

  // descriptor take
  logic have_desc;
  logic r_parity;

  assign desc_take = desc_valid & ~have_desc & ~core_reset;
  assign take = desc_take;

  for (genvar entry = 0; entry < 2; entry++) begin : g_table
    mud_clock_gate u_gate_table (
      .clk         (clk),
      .enable      (advance & take & (r_parity != entry[0])),
      .test_enable (scan_en),
      .gated_clk   (table_clk[entry])
    );

    logic        bank;
    logic [2:0]  symbols;
    logic [2:0]  layers;
    logic [7:0]  modulation;
    logic [7:0]  llr_scale;
    logic [15:0] weight_mant;
    logic [3:0]  weight_exp;

    always_ff @(posedge table_clk[entry]) begin
      bank <= desc.bank;
      symbols <= desc.symbols;
      layers <= desc.layers;
      modulation <= desc.modulation;
      llr_scale <= desc.llr_scale;
      weight_mant <= desc.weight_mant;
      weight_exp <= desc.weight_exp;
    end

    assign table_bank[entry] = bank;
    assign table_symbols[entry] = symbols;
    assign table_layers[entry] = layers;
    assign table_modulation[entry] = modulation;
    assign table_llr_scale[entry] = llr_scale;
    assign table_weight_mant[entry] = weight_mant;
    assign table_weight_exp[entry] = weight_exp;
  end

  always_ff @(posedge desc_clk) begin
    load_perm <= desc.perm;
  end

  // read request
  logic       request_valid;
  logic       request_z;
  logic       request_bank;
  logic [3:0] request_subcarrier;
  logic [3:0] request_word;
  logic       request_buffer;
  logic [1:0] request_symbol;
  logic       request_end;
  logic       request_slot_last;
  logic       accepted;
  logic       request_load;

  assign fb_rd_en = request_valid;
  assign fb_rd_bank = request_bank;
  assign fb_rd_addr = {request_subcarrier, request_word};
  assign fb_rd_last = request_valid & request_slot_last;
  assign accepted = request_valid & fb_rd_grant;
  assign request_load = ~request_valid | accepted;

  // R loader
  logic [3:0] r_subcarrier;
  logic [2:0] r_word;
  logic       r_buffer;
  logic       r_want;

  // word 5 holds one real and rides lane 1, so it may follow word 4 directly
  assign r_want = have_desc
                & ((r_word != 3'd0) | (rb_state[r_buffer] == FREE))
                & ~(accepted & ~request_z & (r_word != 3'd5));

  // observation loader
  logic       z_parity;
  logic [3:0] z_subcarrier;
  logic [1:0] z_symbol;
  logic [3:0] z_word;
  logic       z_busy;
  logic       z_buffer;
  logic       z_rb;
  logic [3:0] z_next_word;
  logic [2:0] z_symbols;
  logic       z_want;
  logic       z_group_end;
  logic       z_prb_symbol_last;

  assign z_symbols = table_symbols[z_parity];
  assign z_next_word = z_busy ? z_word : first_z_word(z_symbol);
  assign z_want = z_busy
                | ((zs_state[zs_write] == FREE)
                 & (rb_state[z_rb] != FREE)
                 & (rb_subcarrier[z_rb] == z_subcarrier)
                 & (rb_parity[z_rb] == z_parity));
  assign z_group_end = z_next_word == last_z_word(z_symbol);
  assign z_prb_symbol_last = {1'b0, z_symbol} == z_symbols - 3'd1;

  logic load_z;
  logic load_r;
  logic z_copy;

  // Observations are read up to two REs ahead into the staging entries, and the reads of the second
  // follow those of the first without waiting for its data. A write burst of the array then costs no
  // step. Staging is copied into the step buffer that frees next, which keeps the step selects two-way.
  assign z_copy = (zs_state[zs_read] == FULL) & (zb_state[z_buffer] == FREE);

  // R words may issue only every other cycle, so observation words fill the gaps
  assign load_r = request_load & r_want;
  assign load_z = request_load & ~r_want & z_want;

  // read data in flight
  logic       flight_valid [2];
  logic       flight_z [2];
  logic [3:0] flight_word [2];
  logic       flight_buffer [2];
  logic [1:0] flight_symbol [2];
  logic signed [6:0] flight_offset;
  logic       flight_end [2];

  logic arrive_r;
  logic arrive_z;
  logic signed [6:0] arrive_offset;

  assign arrive_r = flight_valid[1] & ~flight_z[1];
  assign arrive_z = flight_valid[1] & flight_z[1];

  // slot j of the observation buffer takes lane j + offset of the arriving word
  assign arrive_offset = flight_offset;

  logic signed [17:0] arrive_z_value [8];
  logic               arrive_z_hit [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      arrive_z_hit[j] = 1'b1;
      case (7'(j) + arrive_offset)
        7'sd0: arrive_z_value[j] = fb_rd_data[17:0];
        7'sd1: arrive_z_value[j] = fb_rd_data[35:18];
        7'sd2: arrive_z_value[j] = fb_rd_data[53:36];
        default: begin
          arrive_z_value[j] = fb_rd_data[17:0];
          arrive_z_hit[j] = 1'b0;
        end
      endcase
    end
  end

  // scaling lanes
  logic               hold_valid;
  logic signed [17:0] hold_value;
  logic [3:0]         hold_index;
  logic               hold_buffer;

  logic               lane_in_valid [2];
  logic signed [17:0] lane_in_value [2];
  logic [3:0]         lane_in_index [2];
  logic               lane_in_buffer [2];
  logic [15:0]        lane_in_scale [2];

  logic               lane_valid [2];
  logic [3:0]         lane_index [2];
  logic               lane_buffer [2];
  logic signed [17:0] lane_result [2];

  logic [3:0] arrive_first_index;

  // 3 * word, truncated: only words 0 to 5 reach the lanes
  assign arrive_first_index = 4'({flight_word[1], 2'b00} - {2'b00, flight_word[1]});

  assign hold_enable = arrive_r & (flight_word[1] != 4'd5);

  logic arrive_short;

  assign arrive_short = arrive_r & (flight_word[1] == 4'd5);

  assign lane_in_valid[0] = hold_valid | (arrive_r & ~arrive_short);
  assign lane_in_value[0] = hold_valid ? hold_value : fb_rd_data[17:0];
  assign lane_in_index[0] = hold_valid ? hold_index : arrive_first_index;
  assign lane_in_buffer[0] = hold_valid ? hold_buffer : flight_buffer[1];

  assign lane_in_valid[1] = arrive_r;
  assign lane_in_value[1] = arrive_short ? fb_rd_data[17:0] : fb_rd_data[35:18];
  assign lane_in_index[1] = arrive_short ? 4'd15 : arrive_first_index + 4'd1;
  assign lane_in_buffer[1] = flight_buffer[1];

  always_ff @(posedge hold_clk) begin
    hold_value <= fb_rd_data[53:36];
    hold_index <= arrive_first_index + 4'd2;
    hold_buffer <= flight_buffer[1];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] code;

    assign code = rb_code[lane_in_buffer[lane]][2 * column_of(lane_in_index[lane]) +: 2];
    assign lane_in_scale[lane] = scale_of(code);

    mud_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (advance & lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic               entry_valid;
    logic               entry_clk;
    logic [3:0]         entry_index;
    logic               entry_buffer;
    logic signed [17:0] entry_value;
    logic [15:0]        entry_scale;
    logic [11:0]        entry_scale_q;
    logic [3:0]         index;
    logic               buffer;
    logic               negative;
    logic signed [25:0] low;
    logic signed [25:0] high;
    logic [25:0]        low_next;
    logic [25:0]        high_next;
    logic [33:0]        biased;

    mud_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (advance & lane_in_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_index <= lane_in_index[lane];
      entry_buffer <= lane_in_buffer[lane];
      entry_value <= lane_in_value[lane];
      entry_scale_q <= {lane_in_scale[lane][14:11], lane_in_scale[lane][9:7], lane_in_scale[lane][5],
                        lane_in_scale[lane][3:0]};
    end

    // In all four scales bits 4 and 6 equal bit 14, bit 10 equals bit 13 and bit 15 equals bit 0. Those
    // bits are taken from one flip-flop, as synthesis merges them.
    assign entry_scale = {entry_scale_q[0], entry_scale_q[11:9], entry_scale_q[8], entry_scale_q[10],
                          entry_scale_q[7:5], entry_scale_q[11], entry_scale_q[4], entry_scale_q[11],
                          entry_scale_q[3:0]};

    always_ff @(posedge control_clk) begin
      if (core_reset) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= lane_in_valid[lane];
      end
    end

    assign lane_enable[lane] = entry_valid;

    // split product keeps each stage near half a multiplier deep
    mud_multiplier #(
      .MULTIPLICAND_WIDTH (18),
      .MULTIPLIER_WIDTH   (8),
      .PRODUCT_WIDTH      (26)
    ) u_low_multiplier (
      .multiplicand (entry_value),
      .multiplier   (entry_scale[7:0]),
      .product      (low_next)
    );

    mud_multiplier #(
      .MULTIPLICAND_WIDTH (18),
      .MULTIPLIER_WIDTH   (8),
      .PRODUCT_WIDTH      (26)
    ) u_high_multiplier (
      .multiplicand (entry_value),
      .multiplier   (entry_scale[15:8]),
      .product      (high_next)
    );

    always_ff @(posedge lane_clk[lane]) begin
      index <= entry_index;
      buffer <= entry_buffer;
      negative <= entry_value[17];
      low <= low_next;
      high <= high_next;
    end

    assign lane_index[lane] = index;
    assign lane_buffer[lane] = buffer;

    // rounding adds 2^15, less one for a negative product, which has the sign of the real because
    // every scale factor is positive
    assign biased = {high, 8'd0} + 34'(low) + 34'(negative ? 32767 : 32768);

    assign lane_result[lane] = biased[33:16];
  end

  // slot timing: a step starts every 3 cycles, position p = slot
  logic [1:0] cycle;
  logic [1:0] slot;

  logic       step_active [7];
  logic [1:0] step_position [7];
  logic       step_token [7];

  logic               step_zb;
  logic               f3_valid_now;
  logic               f3_rb;
  logic signed [17:0] f3_real [16];
  logic signed [17:0] f3_z [8];

  always_comb begin
    for (int k = 0; k < 16; k++) f3_real[k] = f3_rb ? rb_real[1][k] : rb_real[0][k];
    for (int k = 0; k < 8; k++) f3_z[k] = step_zb ? zb_real[1][k] : zb_real[0][k];
  end

  assign step_active[0] = cycle == 2'd0;
  assign step_position[0] = slot;
  assign f3_rb = zb_rb[step_zb];
  assign f3_valid_now = (zb_state[step_zb] == FULL) & (rb_state[f3_rb] == FULL);

  always_comb begin
    case (slot)
      2'd3:    step_token[0] = f3_valid_now;
      2'd2:    step_token[0] = f2_valid;
      2'd1:    step_token[0] = f1_valid;
      default: step_token[0] = f0_valid;
    endcase
  end

  // events of the step pipeline
  logic f3_release;
  logic f3_release_rb;

  assign f3_release = step_active[6] & (step_position[6] == 2'd3) & step_token[6];
  assign f3_release_rb = f3_release & zb_subcarrier_last[step_zb];

  // control state
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      cycle <= '0;
      slot <= '0;
      for (int k = 1; k < 7; k++) begin
        step_active[k] <= 1'b0;
        step_position[k] <= '0;
        step_token[k] <= 1'b0;
      end
      step_zb <= 1'b0;
      have_desc <= 1'b0;
      request_valid <= 1'b0;
      request_z <= 1'b0;
      request_bank <= 1'b0;
      request_subcarrier <= '0;
      request_word <= '0;
      request_buffer <= 1'b0;
      request_symbol <= '0;
      request_end <= 1'b0;
      request_slot_last <= 1'b0;
      r_parity <= 1'b1;
      r_subcarrier <= '0;
      r_word <= '0;
      r_buffer <= 1'b0;
      z_parity <= 1'b0;
      z_subcarrier <= '0;
      z_symbol <= '0;
      z_word <= '0;
      z_busy <= 1'b0;
      z_buffer <= 1'b0;
      z_rb <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        flight_valid[i] <= 1'b0;
        flight_z[i] <= 1'b0;
        flight_word[i] <= '0;
        flight_buffer[i] <= 1'b0;
        flight_symbol[i] <= '0;
        flight_end[i] <= 1'b0;
        rb_state[i] <= FREE;
        rb_r_issued[i] <= 1'b0;
        rb_z_issued[i] <= 1'b0;
        zb_state[i] <= FREE;
        lane_valid[i] <= 1'b0;
      end
      for (int e = 0; e < 2; e++)
        zs_state[e] <= FREE;
      zs_write <= 1'b0;
      zs_read <= 1'b0;
      hold_valid <= 1'b0;
    end else begin

      // slot counters
      if (cycle == 2'd2) begin
        cycle <= 2'd0;
        slot <= slot + 2'd1;
      end else begin
        cycle <= cycle + 2'd1;
      end

      for (int k = 1; k < 7; k++) begin
        step_active[k] <= step_active[k - 1];
        step_position[k] <= step_position[k - 1];
        step_token[k] <= step_token[k - 1];
      end

      // descriptor
      if (take) begin
        have_desc <= 1'b1;
        r_parity <= ~r_parity;
      end

      // request register
      if (accepted) begin
        request_valid <= 1'b0;
      end

      if (load_z) begin
        request_valid <= 1'b1;
        request_z <= 1'b1;
        request_bank <= table_bank[z_parity];
        request_buffer <= zs_write;
        request_subcarrier <= z_subcarrier;
        request_word <= z_next_word;
        request_symbol <= z_symbol;
        request_end <= z_group_end;
        request_slot_last <= z_group_end & z_prb_symbol_last & rb_r_issued[z_rb];

        if (!z_busy) begin
          zs_state[zs_write] <= FILLING;
        end

        if (z_group_end && z_prb_symbol_last) begin
          rb_z_issued[z_rb] <= 1'b1;
        end

        if (z_group_end) begin
          z_busy <= 1'b0;
          zs_write <= ~zs_write;
          if (z_prb_symbol_last) begin
            z_symbol <= '0;
            z_rb <= ~z_rb;
            if (z_subcarrier == 4'd11) begin
              z_subcarrier <= '0;
              z_parity <= ~z_parity;
            end else begin
              z_subcarrier <= z_subcarrier + 4'd1;
            end
          end else begin
            z_symbol <= z_symbol + 2'd1;
          end
        end else begin
          z_busy <= 1'b1;
          z_word <= z_next_word + 4'd1;
        end
      end

      if (load_r) begin
        request_valid <= 1'b1;
        request_z <= 1'b0;
        request_bank <= table_bank[r_parity];
        request_subcarrier <= r_subcarrier;
        request_word <= {1'b0, r_word};
        request_buffer <= r_buffer;
        request_symbol <= '0;
        request_end <= r_word == 3'd5;
        request_slot_last <= (r_word == 3'd5) & rb_z_issued[r_buffer];

        if (r_word == 3'd0) begin
          rb_state[r_buffer] <= FILLING;
          rb_r_issued[r_buffer] <= 1'b0;
          rb_z_issued[r_buffer] <= 1'b0;
        end

        if (r_word == 3'd5) begin
          rb_r_issued[r_buffer] <= 1'b1;
        end

        if (r_word == 3'd5) begin
          r_word <= '0;
          r_buffer <= ~r_buffer;
          if (r_subcarrier == 4'd11) begin
            r_subcarrier <= '0;
            have_desc <= 1'b0;
          end else begin
            r_subcarrier <= r_subcarrier + 4'd1;
          end
        end else begin
          r_word <= r_word + 3'd1;
        end
      end

      // data in flight, two advance cycles to the read data
      flight_valid[0] <= accepted;
      flight_z[0] <= request_z;
      flight_word[0] <= request_word;
      flight_buffer[0] <= request_buffer;
      flight_symbol[0] <= request_symbol;
      flight_end[0] <= request_end;
      flight_offset <= $signed({2'b00, flight_symbol[0], 3'b000}) + 7'sd16
                     - $signed({2'b00, flight_word[0], 1'b0}) - $signed({3'b000, flight_word[0]});
      flight_valid[1] <= flight_valid[0];
      flight_z[1] <= flight_z[0];
      flight_word[1] <= flight_word[0];
      flight_buffer[1] <= flight_buffer[0];
      flight_symbol[1] <= flight_symbol[0];
      flight_end[1] <= flight_end[0];

      hold_valid <= hold_enable;
      lane_valid[0] <= lane_enable[0];
      lane_valid[1] <= lane_enable[1];

      // buffer states
      if (arrive_z && flight_end[1]) begin
        zs_state[flight_buffer[1]] <= FULL;
      end

      if (z_copy) begin
        zs_state[zs_read] <= FREE;
        zs_read <= ~zs_read;
        zb_state[z_buffer] <= FULL;
        z_buffer <= ~z_buffer;
      end

      if (lane_valid[1] && lane_index[1] == 4'd15) begin
        rb_state[lane_buffer[1]] <= FULL;
      end

      if (f3_release) begin
        zb_state[step_zb] <= FREE;
        step_zb <= ~step_zb;
      end

      if (f3_release_rb) begin
        rb_state[f3_rb] <= FREE;
      end
    end
  end

  // subcarrier buffers: lane 1 always carries reals 1, 4, 7, 10, 13 and 15, lane 0 the rest
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_rb
    logic               start;
    logic               tag_clk;
    logic [3:0]         subcarrier;
    logic               parity;
    logic [7:0]         perm;

    assign start = load_r & (r_word == 3'd0) & (r_buffer == buffer[0]);

    mud_clock_gate u_gate_rb (
      .clk         (clk),
      .enable      (advance & start),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [7:0] code;
    logic [7:0] start_perm;

    assign start_perm = load_perm[8 * r_subcarrier +: 8];

    always_ff @(posedge tag_clk) begin
      subcarrier <= r_subcarrier;
      parity <= r_parity;
      perm <= start_perm;
      for (int p = 0; p < 4; p++) begin
        code[2 * p +: 2] <= table_modulation[r_parity][2 * start_perm[2 * p +: 2] +: 2];
      end
    end

    for (genvar index = 0; index < 16; index++) begin : g_real
      localparam int LANE = (index % 3 == 1 || index == 15) ? 1 : 0;

      logic               real_clk;
      logic signed [17:0] value;

      mud_clock_gate u_gate_real (
        .clk         (clk),
        .enable      (advance & lane_valid[LANE] & (lane_buffer[LANE] == buffer[0]) & (lane_index[LANE] == 4'(index))),
        .test_enable (scan_en),
        .gated_clk   (real_clk)
      );

      always_ff @(posedge real_clk) begin
        value <= lane_result[LANE];
      end

      assign rb_real[buffer][index] = value;
    end

    assign rb_subcarrier[buffer] = subcarrier;
    assign rb_parity[buffer] = parity;
    assign rb_perm[buffer] = perm;
    assign rb_code[buffer] = code;
  end

  // observation staging
  logic zs_start;

  assign zs_start = load_z & ~z_busy;

  for (genvar entry = 0; entry < 2; entry++) begin : g_zs
    logic tag_clk;
    logic rb;
    logic parity;
    logic first;
    logic last;
    logic subcarrier_last;

    mud_clock_gate u_gate_zs (
      .clk         (clk),
      .enable      (advance & zs_start & (zs_write == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      rb <= z_rb;
      parity <= z_parity;
      first <= (z_subcarrier == 4'd0) & (z_symbol == 2'd0);
      last <= (z_subcarrier == 4'd11) & z_prb_symbol_last;
      subcarrier_last <= z_prb_symbol_last;
    end

    assign zs_rb[entry] = rb;
    assign zs_parity[entry] = parity;
    assign zs_first[entry] = first;
    assign zs_last[entry] = last;
    assign zs_subcarrier_last[entry] = subcarrier_last;

    for (genvar slot_index = 0; slot_index < 8; slot_index++) begin : g_real
      logic               real_clk;
      logic signed [17:0] value;

      mud_clock_gate u_gate_real (
        .clk         (clk),
        .enable      (advance & arrive_z & arrive_z_hit[slot_index] & (flight_buffer[1] == entry[0])),
        .test_enable (scan_en),
        .gated_clk   (real_clk)
      );

      always_ff @(posedge real_clk) begin
        value <= arrive_z_value[slot_index];
      end

      assign zs_real[entry][slot_index] = value;
    end
  end

  // observation buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_zb
    logic               tag_clk;
    logic               rb;
    logic               parity;
    logic               first;
    logic               last;
    logic               subcarrier_last;
    logic signed [17:0] value [8];

    mud_clock_gate u_gate_zb (
      .clk         (clk),
      .enable      (advance & z_copy & (z_buffer == buffer[0])),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      rb <= zs_rb[zs_read];
      parity <= zs_parity[zs_read];
      first <= zs_first[zs_read];
      last <= zs_last[zs_read];
      subcarrier_last <= zs_subcarrier_last[zs_read];
      value <= zs_real[zs_read];
    end

    assign zb_real[buffer] = value;
    assign zb_rb[buffer] = rb;
    assign zb_parity[buffer] = parity;
    assign zb_first[buffer] = first;
    assign zb_last[buffer] = last;
    assign zb_subcarrier_last[buffer] = subcarrier_last;
  end

  // step entry at c0
  logic [7:0]         c0_perm;
  logic               c0_parity;
  logic               c0_first;
  logic               c0_last;
  logic signed [17:0] c0_u;
  logic signed [24:0] c0_wide [2];
  logic signed [17:0] c0_v [2];
  logic [1:0]         c0_layer;
  logic [1:0]         c0_code;

  always_comb begin
    case (slot)
      2'd3: begin
        c0_perm = rb_perm[f3_rb];
        c0_parity = zb_parity[step_zb];
        c0_first = zb_first[step_zb];
        c0_last = zb_last[step_zb];
        c0_u = f3_real[3];
        c0_wide[0] = 25'(f3_z[6]);
        c0_wide[1] = 25'(f3_z[7]);
      end
      2'd2: begin
        c0_perm = 8'(f2_perm);
        c0_parity = f2_parity;
        c0_first = f2_first;
        c0_last = f2_last;
        c0_u = f2_u[2];
        c0_wide[0] = f2_z2[0];
        c0_wide[1] = f2_z2[1];
      end
      2'd1: begin
        c0_perm = 8'(f1_perm);
        c0_parity = f1_parity;
        c0_first = f1_first;
        c0_last = f1_last;
        c0_u = f1_u[1];
        c0_wide[0] = f1_z1[0];
        c0_wide[1] = f1_z1[1];
      end
      default: begin
        c0_perm = 8'(f0_perm);
        c0_parity = f0_parity;
        c0_first = f0_first;
        c0_last = f0_last;
        c0_u = f0_u;
        c0_wide[0] = f0_z[0];
        c0_wide[1] = f0_z[1];
      end
    endcase
  end

  assign c0_v[0] = clamp(c0_wide[0]);
  assign c0_v[1] = clamp(c0_wide[1]);
  assign c0_layer = c0_perm[2 * slot +: 2];
  assign c0_code = table_modulation[c0_parity][2 * c0_layer +: 2];

  // demapper hand-over
  assign ls_enable = step_active[0];
  assign ls_valid = step_active[1];

  always_ff @(posedge ls_clk) begin
    ls_layer <= c0_layer;
    ls_modulation <= c0_code;
    ls_used <= step_token[0] & ({1'b0, c0_layer} < table_layers[c0_parity]);
    ls_u <= c0_u;
    ls_re <= c0_v[0];
    ls_im <= c0_v[1];
    ls_weight_mant <= table_weight_mant[c0_parity];
    ls_weight_exp <= table_weight_exp[c0_parity];
    ls_llr_scale <= table_llr_scale[c0_parity];
    ls_re_last <= slot == 2'd0;
    ls_prb_first_re <= step_token[0] & c0_first;
    ls_prb_last_re <= step_token[0] & c0_last;
  end

  // slicing: count4 = clamp(floor((v + 16u) / 2u), 0, 15) by restoring division
  logic [1:0]         slice0_code;
  logic [1:0]         slice1_code;
  logic [1:0]         slice2_code;
  logic [17:0]        slice0_u;
  logic [17:0]        slice1_u;
  logic signed [24:0] c0_t24;
  logic [20:0]        slice0_t24_q;
  logic signed [24:0] slice0_t24;
  logic signed [24:0] slice0_t6;
  logic [22:0]        slice1_t6_q;
  logic signed [24:0] slice1_t6;
  logic [22:0]        slice0_rest [2];
  logic [22:0]        slice1_rest [2];
  logic [1:0]         slice_high [2];
  logic [3:0]         slice_count [2];
  logic [3:0]         slice_level [2];

  logic [22:0]        step1_rest [2];
  logic [1:0]         step1_bits [2];
  logic [3:0]         step2_count [2];
  logic signed [4:0]  step3_level [2];
  logic [3:0]         step3_stored [2];

  assign slice_enable[0] = step_active[0] & step_token[0];
  assign slice_enable[1] = step_active[1] & step_token[1];
  assign slice_enable[2] = step_active[2] & step_token[2];
  assign slice_enable[3] = step_active[3] & step_token[3];

  for (genvar stage = 0; stage < 4; stage++) begin : g_slice_gate
    mud_clock_gate u_gate_slice (
      .clk         (clk),
      .enable      (advance & slice_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[stage])
    );
  end

  // two restoring steps per cycle, the three candidate remainders formed side by side
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic signed [24:0] rest;
      logic signed [24:0] minus_low;
      logic signed [24:0] minus_high;
      logic signed [24:0] minus_both;

      rest = 25'($signed({slice0_rest[d], 1'b0}));
      minus_low = rest - $signed({4'b0000, slice0_u, 3'b000});
      minus_high = rest - $signed({3'b000, slice0_u, 4'b0000});
      minus_both = rest - slice0_t24;
      step1_bits[d][1] = ~minus_high[24];
      step1_bits[d][0] = step1_bits[d][1] ? ~minus_both[24] : ~minus_low[24];
      case (step1_bits[d])
        2'b11:   step1_rest[d] = minus_both[23:1];
        2'b10:   step1_rest[d] = minus_high[23:1];
        2'b01:   step1_rest[d] = minus_low[23:1];
        default: step1_rest[d] = rest[23:1];
      endcase

      rest = 25'($signed({slice1_rest[d], 1'b0}));
      minus_low = rest - $signed({6'b000000, slice1_u, 1'b0});
      minus_high = rest - $signed({5'b00000, slice1_u, 2'b00});
      minus_both = rest - slice1_t6;
      step2_count[d][1] = ~minus_high[24];
      step2_count[d][0] = step2_count[d][1] ? ~minus_both[24] : ~minus_low[24];
      step2_count[d][3:2] = slice_high[d];
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      logic [4:0] levels;
      logic signed [5:0] count;

      levels = 5'd2 << slice2_code;
      count = $signed({2'b00, slice_count[d]}) - 6'sd8 + $signed({1'b0, levels[4:1]});
      if (count < 0) count = 0;
      if (count > $signed({1'b0, levels - 5'd1})) count = $signed({1'b0, levels - 5'd1});
      step3_level[d] = 5'(2 * count - $signed({1'b0, levels - 5'd1}));
      step3_stored[d] = step3_level[d][4:1];
    end
  end

  // Stored values leave out bits that are known. The remainder's bit 0 never decides a step, because
  // every subtrahend is even, and a level is odd. Bit 3 of 24u and bit 1 of 6u are bit 0 of u.
  assign c0_t24 = $signed({3'b000, c0_u, 4'b0000}) + $signed({4'b0000, c0_u, 3'b000});
  assign slice0_t24 = $signed({slice0_t24_q, slice0_u[0], 3'b000});
  assign slice0_t6 = $signed({5'b00000, slice0_u, 2'b00}) + $signed({6'b000000, slice0_u, 1'b0});
  assign slice1_t6 = $signed({slice1_t6_q, slice1_u[0], 1'b0});

  always_ff @(posedge slice_clk[0]) begin
    slice0_code <= c0_code;
    slice0_u <= c0_u;
    slice0_t24_q <= c0_t24[24:4];
    for (int d = 0; d < 2; d++) begin
      slice0_rest[d] <= 23'((24'(c0_v[d]) + $signed({2'b00, c0_u, 4'b0000})) >>> 1);
    end
  end

  always_ff @(posedge slice_clk[1]) begin
    slice1_code <= slice0_code;
    slice1_u <= slice0_u;
    slice1_t6_q <= slice0_t6[24:2];
    slice1_rest <= step1_rest;
    slice_high <= step1_bits;
  end

  always_ff @(posedge slice_clk[2]) begin
    slice2_code <= slice1_code;
    slice_count <= step2_count;
  end

  always_ff @(posedge slice_clk[3]) begin
    slice_level <= step3_stored;
  end

  // cancellation: operands of one (q, p) pair per cycle in c4..c6, q = p - 1 first, written back in c6..c8
  logic               mac_in_valid;
  logic [1:0]         mac_in_position;
  logic [1:0]         mac_in_row;
  logic signed [17:0] mac_in_w [2];
  logic signed [17:0] mac_in_z [2];

  always_comb begin
    mac_in_valid = 1'b0;
    mac_in_position = step_position[4];
    mac_in_row = '0;
    for (int i = 0; i < 3; i++) begin
      if (step_active[4 + i] && step_token[4 + i] && step_position[4 + i] > 2'(i)) begin
        mac_in_valid = 1'b1;
        mac_in_position = step_position[4 + i];
        mac_in_row = step_position[4 + i] - 2'd1 - 2'(i);
      end
    end
  end

  logic signed [24:0] mac_in_wide [2];

  always_comb begin
    mac_in_w[0] = '0;
    mac_in_w[1] = '0;
    mac_in_wide[0] = '0;
    mac_in_wide[1] = '0;
    case (mac_in_position)
      2'd3: begin
        case (mac_in_row)
          2'd2: begin
            mac_in_w[0] = f3_real[14];
            mac_in_w[1] = f3_real[15];
          end
          2'd1: begin
            mac_in_w[0] = f3_real[12];
            mac_in_w[1] = f3_real[13];
          end
          default: begin
            mac_in_w[0] = f3_real[8];
            mac_in_w[1] = f3_real[9];
          end
        endcase
        mac_in_wide[0] = 25'(f3_z[2 * mac_in_row]);
        mac_in_wide[1] = 25'(f3_z[2 * mac_in_row + 1]);
      end
      2'd2: begin
        mac_in_w[0] = mac_in_row[0] ? f2_w12[0] : f2_w02[0];
        mac_in_w[1] = mac_in_row[0] ? f2_w12[1] : f2_w02[1];
        mac_in_wide[0] = mac_in_row[0] ? f2_z1[0] : f2_z0[0];
        mac_in_wide[1] = mac_in_row[0] ? f2_z1[1] : f2_z0[1];
      end
      default: begin
        mac_in_w[0] = f1_w01[0];
        mac_in_w[1] = f1_w01[1];
        mac_in_wide[0] = f1_z0[0];
        mac_in_wide[1] = f1_z0[1];
      end
    endcase
  end

  assign mac_in_z[0] = clamp(mac_in_wide[0]);
  assign mac_in_z[1] = clamp(mac_in_wide[1]);

  logic               operand_valid;
  logic [1:0]         operand_position;
  logic [1:0]         operand_row;
  logic signed [17:0] operand_w [2];
  logic signed [17:0] operand_z [2];
  logic [3:0]         operand_level [2];
  logic               operand_clk;

  mud_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (advance & mac_in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_position <= mac_in_position;
    operand_row <= mac_in_row;
    operand_w <= mac_in_w;
    operand_z <= mac_in_z;
    operand_level <= slice_level;
  end

  logic               mac_valid;
  logic [1:0]         mac_position;
  logic [1:0]         mac_row;
  logic signed [22:0] mac_product [2];
  logic [21:0]        mac_cross [2];
  logic signed [22:0] cross_product [2];
  logic signed [17:0] mac_z [2];
  logic signed [24:0] mac_result [2];
  logic [22:0]        product_next [4];

  assign mac_enable = operand_valid;

  // products w_re*m_I, w_im*m_Q, w_re*m_Q, w_im*m_I
  for (genvar product = 0; product < 4; product++) begin : g_product
    mud_multiplier #(
      .MULTIPLICAND_WIDTH (18),
      .MULTIPLIER_WIDTH   (5),
      .PRODUCT_WIDTH      (23),
      .SIGNED_MULTIPLIER  (1'b1)
    ) u_multiplier (
      .multiplicand (operand_w[product % 2]),
      .multiplier   ({operand_level[(product == 1 || product == 2) ? 1 : 0], 1'b1}),
      .product      (product_next[product])
    );
  end

  always_ff @(posedge mac_clk) begin
    mac_position <= operand_position;
    mac_row <= operand_row;
    mac_product[0] <= product_next[0];
    mac_product[1] <= product_next[1];
    mac_cross[0] <= product_next[2][22:1];
    mac_cross[1] <= product_next[3][22:1];
    mac_z <= operand_z;
  end

  // With an odd level, bit 0 of a product is bit 0 of w, so the products w_re*m_Q and w_im*m_I take it
  // from w_re*m_I and w_im*m_Q.
  assign cross_product[0] = $signed({mac_cross[0], mac_product[0][0]});
  assign cross_product[1] = $signed({mac_cross[1], mac_product[1][0]});

  // The cancelled observations are stored unsaturated and clamped where they are read, because the
  // saturation after the three-input sum does not fit in this cycle. Each subtracted product is
  // inverted and its +1 goes in as a carry or a constant row.
  mud_sum_tree #(
    .WIDTH    (25),
    .OPERANDS (3)
  ) u_cancel_re (
    .operands ({25'(mac_z[0]), ~25'(mac_product[0]), 25'(mac_product[1])}),
    .carry_in (1'b1),
    .sum      (mac_result[0])
  );

  mud_sum_tree #(
    .WIDTH    (25),
    .OPERANDS (4)
  ) u_cancel_im (
    .operands ({25'(mac_z[1]), ~25'(cross_product[0]), ~25'(cross_product[1]), 25'd1}),
    .carry_in (1'b1),
    .sum      (mac_result[1])
  );

  // cancelled observations into the next entry
  for (genvar target = 0; target < 6; target++) begin : g_z_gate
    localparam logic [1:0] POSITION = target < 3 ? 2'd3 : (target < 5 ? 2'd2 : 2'd1);
    localparam logic [1:0] ROW = target < 3 ? 2'(target) : (target < 5 ? 2'(target - 3) : 2'd0);

    assign z_enable[target] = mac_valid & (mac_position == POSITION) & (mac_row == ROW);

    mud_clock_gate u_gate_z (
      .clk         (clk),
      .enable      (advance & z_enable[target]),
      .test_enable (scan_en),
      .gated_clk   (z_clk[target])
    );
  end

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      operand_valid <= 1'b0;
      mac_valid <= 1'b0;
    end else begin
      operand_valid <= mac_in_valid;
      mac_valid <= operand_valid;
    end
  end

  always_ff @(posedge z_clk[0]) f2_z0 <= mac_result;
  always_ff @(posedge z_clk[1]) f2_z1 <= mac_result;
  always_ff @(posedge z_clk[2]) f2_z2 <= mac_result;
  always_ff @(posedge z_clk[3]) f1_z0 <= mac_result;
  always_ff @(posedge z_clk[4]) f1_z1 <= mac_result;
  always_ff @(posedge z_clk[5]) f0_z <= mac_result;

  // column and tag copies at c5
  for (genvar entry = 0; entry < 3; entry++) begin : g_copy_gate
    assign copy_enable[entry] = step_active[5] & (step_position[5] == 2'(entry + 1));
    assign copy_data_enable[entry] = copy_enable[entry] & step_token[5];

    mud_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (control_enable & (core_reset | copy_enable[entry])),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[entry])
    );

    mud_clock_gate u_gate_copy_data (
      .clk         (clk),
      .enable      (advance & copy_data_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (copy_data_clk[entry])
    );
  end

  always_ff @(posedge copy_clk[2]) begin
    if (core_reset) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= step_token[5];
    end
  end

  always_ff @(posedge copy_data_clk[2]) begin
    f2_parity <= zb_parity[step_zb];
    f2_perm <= rb_perm[f3_rb][5:0];
    f2_first <= zb_first[step_zb];
    f2_last <= zb_last[step_zb];
    f2_u[0] <= f3_real[0];
    f2_u[1] <= f3_real[1];
    f2_u[2] <= f3_real[2];
    f2_w01[0] <= f3_real[4];
    f2_w01[1] <= f3_real[5];
    f2_w02[0] <= f3_real[6];
    f2_w02[1] <= f3_real[7];
    f2_w12[0] <= f3_real[10];
    f2_w12[1] <= f3_real[11];
  end

  always_ff @(posedge copy_clk[1]) begin
    if (core_reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= step_token[5];
    end
  end

  always_ff @(posedge copy_data_clk[1]) begin
    f1_parity <= f2_parity;
    f1_perm <= f2_perm[3:0];
    f1_first <= f2_first;
    f1_last <= f2_last;
    f1_u[0] <= f2_u[0];
    f1_u[1] <= f2_u[1];
    f1_w01 <= f2_w01;
  end

  always_ff @(posedge copy_clk[0]) begin
    if (core_reset) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= step_token[5];
    end
  end

  always_ff @(posedge copy_data_clk[0]) begin
    f0_parity <= f1_parity;
    f0_perm <= f1_perm[1:0];
    f0_first <= f1_first;
    f0_last <= f1_last;
    f0_u <= f1_u[0];
  end

endmodule
