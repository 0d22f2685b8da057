module mud_ingest
  import mud_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         advance,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic         cfg_request,
  input  logic         cfg_ready,
  input  logic [2:0]   cfg_layers,
  input  logic [7:0]   cfg_modulation,
  input  logic [7:0]   cfg_llr_scale,
  output logic         ib_wr_en,
  output logic         ib_wr_bank,
  output logic [4:0]   ib_wr_addr,
  output logic [511:0] ib_wr_data,
  output logic         prb_valid,
  output prb_desc_t    prb_desc,
  input  logic         prb_take,
  input  logic         bank_release,
  input  logic         bank_release_id,
  output logic         status_dropped
);

  localparam logic [6:0] NOISE_BEAT = 7'd48;

  logic configured_q;
  logic pop;

  // input port registers
  logic         ready_q;
  logic         port_valid_q;
  logic [127:0] port_data_q;
  logic         port_first_q;
  logic         port_last_q;
  logic         accept;

  // the register clears only at the end of the first reset cycle, so reset also masks the port
  assign s_axis_tready = ready_q & ~core_reset;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data_q <= s_axis_tdata;
      port_first_q <= s_axis_tuser[0];
      port_last_q <= s_axis_tlast;
    end
  end

  // skid buffer
  logic [1:0] skid_count_q;
  logic       skid_read_q;
  logic       skid_write_q;
  logic       port_move;
  logic [1:0] skid_count_next;
  logic       port_valid_next;
  logic [2:0] occupancy_next;

  assign port_move = port_valid_q & (skid_count_q != 2'd2 | pop);
  assign skid_count_next = skid_count_q + 2'(port_move) - 2'(pop);
  assign port_valid_next = accept | port_valid_q & ~port_move;
  assign occupancy_next = 3'(skid_count_next) + 3'(port_valid_next);

  // ready is registered, so it is lowered while one more beat can still be held after a stall starts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_read_q <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      ready_q <= configured_q & (occupancy_next <= 3'd2);
      port_valid_q <= port_valid_next;
      skid_count_q <= skid_count_next;
      if (port_move)
        skid_write_q <= ~skid_write_q;
      if (pop)
        skid_read_q <= ~skid_read_q;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_clk;
    logic [129:0] entry_q;

    mud_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_move & (skid_write_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {port_last_q, port_first_q, port_data_q};
    end
  end

  logic         head_valid;
  logic [129:0] head;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_last;

  assign head_valid = skid_count_q != 2'd0;
  assign head = skid_read_q ? g_skid[1].entry_q : g_skid[0].entry_q;
  assign head_data = head[127:0];
  assign head_first = head[128];
  assign head_last = head[129];

  // packet state
  logic       in_packet_q;
  logic       malformed_q;
  logic [6:0] beat_q;
  logic [2:0] symbols_q;
  logic [1:0] vector_symbol_q;
  logic [3:0] vector_subcarrier_q;
  logic       sorting_q;
  logic [1:0] round_q;
  logic       write_valid_q;
  logic       request_q;
  logic       snapshot_done_q;
  logic       dropped_q;
  logic [1:0] free_q;
  logic       current_bank_q;
  logic       next_bank_q;
  logic       built_q;
  logic       presented_q;

  // write stage
  logic       write_kind_q;
  logic [3:0] write_subcarrier_q;
  logic       write_last_q;
  logic       write_bank_q;

  // snapshot
  logic [2:0] snapshot_layers_q;
  logic [7:0] snapshot_modulation_q;
  logic [7:0] snapshot_llr_scale_q;

  // beat decode
  logic       starting;
  logic       cutting;
  logic       take_head;
  logic       consume;
  logic       channel;
  logic       noise;
  logic       vector;
  logic [1:0] row;
  logic [6:0] end_beat;
  logic [2:0] head_symbols;
  logic       symbols_legal;
  logic       vector_complete;
  logic       at_end;
  logic       good_end;
  logic       drop_now;
  logic       prb_bank;
  logic       last_round;
  logic       present_load;

  assign starting = head_valid & head_first & ~in_packet_q & snapshot_done_q & free_q[next_bank_q];
  assign cutting = head_valid & head_first & in_packet_q;

  // the buffer is sorted in place after the fourth row of a subcarrier, so no beat enters meanwhile
  assign take_head = head_valid & ~sorting_q & (~head_first | starting);
  assign pop = advance & take_head;
  assign consume = take_head & (head_first | in_packet_q);

  assign channel = beat_q < NOISE_BEAT;
  assign noise = beat_q == NOISE_BEAT;
  assign vector = beat_q > NOISE_BEAT;
  assign row = beat_q[1:0];
  assign end_beat = NOISE_BEAT + {1'b0, symbols_q, 3'b000} + {2'b00, symbols_q, 2'b00};
  assign head_symbols = head_data[50:48];
  assign symbols_legal = head_symbols != 3'd0 & head_symbols <= 3'd4;
  assign vector_complete = vector & {1'b0, vector_symbol_q} == symbols_q - 3'd1;
  assign at_end = vector & beat_q == end_beat;
  assign good_end = head_last & at_end & ~malformed_q;
  assign prb_bank = in_packet_q ? current_bank_q : next_bank_q;
  assign last_round = sorting_q & round_q == 2'd3;
  assign present_load = built_q & (~presented_q | prb_take);

  // a malformed packet is dropped at its last beat
  assign drop_now = consume & head_last & ~good_end;

  // control and handshake state
  logic control_clk;

  mud_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_reset | advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  logic want_snapshot;

  assign want_snapshot = ~configured_q | head_valid & head_first & ~in_packet_q & ~snapshot_done_q;

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      in_packet_q <= 1'b0;
      malformed_q <= 1'b0;
      beat_q <= 7'd0;
      symbols_q <= 3'd0;
      vector_symbol_q <= 2'd0;
      vector_subcarrier_q <= 4'd0;
      sorting_q <= 1'b0;
      round_q <= 2'd0;
      write_valid_q <= 1'b0;
      request_q <= 1'b0;
      snapshot_done_q <= 1'b0;
      configured_q <= 1'b0;
      dropped_q <= 1'b0;
      free_q <= 2'b11;
      current_bank_q <= 1'b0;
      next_bank_q <= 1'b0;
      built_q <= 1'b0;
      presented_q <= 1'b0;
    end else begin
      write_valid_q <= last_round | consume & vector_complete & ~drop_now;

      // sort rounds
      if (consume & channel & row == 2'd3 & ~head_last)
        sorting_q <= 1'b1;
      if (last_round)
        sorting_q <= 1'b0;
      if (sorting_q)
        round_q <= round_q + 2'd1;

      // framing
      if (consume)
        beat_q <= beat_q + 7'd1;
      if (consume & (noise & ~symbols_legal | at_end & ~head_last))
        malformed_q <= 1'b1;
      if (consume & noise) begin
        symbols_q <= head_symbols;
        vector_symbol_q <= 2'd0;
        vector_subcarrier_q <= 4'd0;
      end
      if (consume & vector) begin
        if (vector_complete) begin
          vector_symbol_q <= 2'd0;
          vector_subcarrier_q <= vector_subcarrier_q + 4'd1;
        end else begin
          vector_symbol_q <= vector_symbol_q + 2'd1;
        end
      end

      // bank claim, completion and release
      if (consume & head_first) begin
        in_packet_q <= 1'b1;
        current_bank_q <= next_bank_q;
        free_q[next_bank_q] <= 1'b0;
        snapshot_done_q <= 1'b0;
        malformed_q <= 1'b0;
      end
      if (consume & good_end) begin
        in_packet_q <= 1'b0;
        beat_q <= 7'd0;
        next_bank_q <= ~current_bank_q;
      end
      if (drop_now | cutting) begin
        in_packet_q <= 1'b0;
        beat_q <= 7'd0;
        free_q[prb_bank] <= 1'b1;
        dropped_q <= 1'b1;
      end
      if (bank_release)
        free_q[bank_release_id] <= 1'b1;

      // descriptor hand-over after the last word of the PRB is written
      if (write_valid_q & write_last_q)
        built_q <= 1'b1;
      if (present_load) begin
        built_q <= 1'b0;
        presented_q <= 1'b1;
      end else if (prb_take) begin
        presented_q <= 1'b0;
      end

      // four-phase snapshot request, the first one after reset only opens the input
      if (~request_q & want_snapshot & ~cfg_ready)
        request_q <= 1'b1;
      if (request_q & cfg_ready) begin
        request_q <= 1'b0;
        configured_q <= 1'b1;
        snapshot_done_q <= configured_q;
      end
    end
  end

  assign cfg_request = request_q;
  assign status_dropped = dropped_q;

  // snapshot registers
  logic snapshot_clk;

  mud_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (advance & request_q & cfg_ready),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_layers_q <= cfg_layers;
    snapshot_modulation_q <= cfg_modulation;
    snapshot_llr_scale_q <= cfg_llr_scale;
  end

  // odd-even transposition sort, four rounds, pairs (0,1) and (2,3) in even rounds and (1,2) in odd ones
  logic [3:0]  column_used;
  logic [19:0] key [4];
  logic [1:0]  index [4];
  logic [2:0]  swap;

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    // strict comparison, so equal keys keep their order
    assign swap[pair] = sorting_q & (round_q[0] == (pair == 1)) & (key[pair] > key[pair + 1]);
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int LEFT = column == 0 ? 0 : column - 1;
    localparam int RIGHT = column == 3 ? 3 : column + 1;

    logic               from_left;
    logic               from_right;
    logic               key_clk;
    logic [15:0]        real_part;
    logic [15:0]        imag_part;
    logic [18:0]        partial;
    logic               used;
    logic [18:0]        column_norm;
    logic [19:0]        key_q;
    logic [1:0]         index_q;

    assign column_used[column] = 3'(column) < snapshot_layers_q;
    assign from_left = column > 0 & swap[LEFT];
    assign from_right = column < 3 & swap[column < 3 ? column : 0];

    // |x| is formed as (x xor sign) + sign, with one sign as a row and the other as the carry-in
    assign real_part = head_data[32 * column +: 16];
    assign imag_part = head_data[32 * column + 16 +: 16];
    assign partial = row == 2'd0 ? 19'd0 : key_q[18:0];
    assign used = column_used[column];

    mud_sum_tree #(
      .WIDTH    (19),
      .OPERANDS (4)
    ) u_norm (
      .operands ({partial,
                  {3'b000, (real_part ^ {16{real_part[15]}}) & {16{used}}},
                  {3'b000, (imag_part ^ {16{imag_part[15]}}) & {16{used}}},
                  {18'd0, real_part[15] & used}}),
      .carry_in (imag_part[15] & used),
      .sum      (column_norm)
    );

    mud_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (advance & (consume & channel | from_left | from_right)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (from_left) begin
        key_q <= key[LEFT];
        index_q <= index[LEFT];
      end else if (from_right) begin
        key_q <= key[RIGHT];
        index_q <= index[RIGHT];
      end else begin
        key_q <= {used, column_norm};
        index_q <= 2'(column);
      end
    end

    assign key[column] = key_q;
    assign index[column] = index_q;
  end

  // assembly buffer, one slot per channel row or symbol, written to the bank as it stands
  logic [3:0] slot_load;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_load[slot] = channel & row == 2'(slot) | noise & head_symbols <= 3'(slot) | vector & vector_symbol_q == 2'(slot);

    for (genvar column = 0; column < 4; column++) begin : g_entry
      localparam int LEFT = column == 0 ? 0 : column - 1;
      localparam int RIGHT = column == 3 ? 3 : column + 1;

      logic        entry_clk;
      logic        from_head;
      logic        from_left;
      logic        from_right;
      logic [31:0] entry_q;

      // unused columns and the slots of absent symbols load zero
      assign from_head = consume & slot_load[slot] & (channel & column_used[column] | vector);
      assign from_left = g_column[column].from_left;
      assign from_right = g_column[column].from_right;

      mud_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & (consume & slot_load[slot] | from_left | from_right)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= head_data[32 * column +: 32] & {32{from_head}}
                 | ib_wr_data[(4 * slot + LEFT) * 32 +: 32] & {32{from_left}}
                 | ib_wr_data[(4 * slot + RIGHT) * 32 +: 32] & {32{from_right}};
      end

      assign ib_wr_data[(4 * slot + column) * 32 +: 32] = entry_q;
    end
  end

  // write stage
  logic write_clk;

  mud_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance & (last_round | consume & vector_complete)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank_q <= current_bank_q;
    if (last_round) begin
      write_kind_q <= 1'b0;
      write_subcarrier_q <= beat_q[5:2] - 4'd1;
      write_last_q <= 1'b0;
    end else begin
      write_kind_q <= 1'b1;
      write_subcarrier_q <= vector_subcarrier_q;
      write_last_q <= good_end;
    end
  end

  assign ib_wr_en = write_valid_q;
  assign ib_wr_bank = write_bank_q;
  assign ib_wr_addr = {write_kind_q, write_subcarrier_q};

  // descriptor under construction
  logic        fields_clk;
  logic        perm_clk;
  logic        built_bank_q;
  logic [2:0]  built_symbols_q;
  logic [2:0]  built_layers_q;
  logic [7:0]  built_modulation_q;
  logic [7:0]  built_llr_scale_q;
  logic [15:0] built_sigma_q;
  logic [15:0] built_weight_mant_q;
  logic [3:0]  built_weight_exp_q;
  logic [95:0] built_perm_q;

  mud_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (advance & consume & noise),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    built_bank_q <= current_bank_q;
    built_symbols_q <= head_symbols;
    built_layers_q <= snapshot_layers_q;
    built_modulation_q <= snapshot_modulation_q;
    built_llr_scale_q <= snapshot_llr_scale_q;
    built_sigma_q <= head_data[15:0];
    built_weight_mant_q <= head_data[31:16];
    built_weight_exp_q <= head_data[35:32];
  end

  // twelve channel writes shift the permutations in from the top, so subcarrier 0 ends in the lowest byte
  mud_clock_gate u_perm_gate (
    .clk         (clk),
    .enable      (advance & write_valid_q & ~write_kind_q),
    .test_enable (scan_en),
    .gated_clk   (perm_clk)
  );

  always_ff @(posedge perm_clk) begin
    built_perm_q <= {index[3], index[2], index[1], index[0], built_perm_q[95:8]};
  end

  // presented descriptor
  logic present_clk;

  mud_clock_gate u_present_gate (
    .clk         (clk),
    .enable      (advance & present_load),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    prb_desc.bank <= built_bank_q;
    prb_desc.symbols <= built_symbols_q;
    prb_desc.layers <= built_layers_q;
    prb_desc.modulation <= built_modulation_q;
    prb_desc.llr_scale <= built_llr_scale_q;
    prb_desc.sigma <= built_sigma_q;
    prb_desc.weight_mant <= built_weight_mant_q;
    prb_desc.weight_exp <= built_weight_exp_q;
    prb_desc.perm <= built_perm_q;
  end

  assign prb_valid = presented_q;

endmodule
