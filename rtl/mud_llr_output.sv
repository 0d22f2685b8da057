module mud_llr_output
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        llr_valid,
  input  logic [1:0]  llr_layer,
  input  logic [1:0]  llr_modulation,
  input  logic        llr_used,
  input  logic [47:0] llr_data,
  input  logic        llr_re_last,
  input  logic        llr_prb_first_re,
  input  logic        llr_prb_last_re,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        m_axis_tready,
  output logic        advance
);

  typedef struct packed {
    logic        used;
    logic [1:0]  layer;
    logic [1:0]  code;
    logic [47:0] data;
  } entry_t;

  logic advance_q;

  assign advance = advance_q;

  // position of the arriving step, position 0 completes a resource element
  logic [1:0] position_count;
  logic [1:0] position;
  entry_t     arriving;

  assign position = llr_re_last ? 2'd0 : position_count;
  assign arriving = '{used: llr_used, layer: llr_layer, code: llr_modulation, data: llr_data};

  // results wait by position until their resource element completes
  entry_t chain3 [3];
  entry_t chain2 [2];
  entry_t chain1;
  entry_t emit0;
  entry_t emit1;
  logic   emit_first;
  logic   emit_last;

  logic chain_clk [4];

  for (genvar p = 0; p < 4; p++) begin : g_chain_gate
    mud_clock_gate u_gate_chain (
      .clk         (clk),
      .enable      (core_reset | advance_q & llr_valid & (position == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (chain_clk[p])
    );
  end

  always_ff @(posedge chain_clk[3]) begin
    if (core_reset) begin
      for (int i = 0; i < 3; i++) chain3[i].used <= 1'b0;
    end else begin
      chain3[2] <= chain3[1];
      chain3[1] <= chain3[0];
      chain3[0] <= arriving;
    end
  end

  always_ff @(posedge chain_clk[2]) begin
    if (core_reset) begin
      for (int i = 0; i < 2; i++) chain2[i].used <= 1'b0;
    end else begin
      chain2[1] <= chain2[0];
      chain2[0] <= arriving;
    end
  end

  always_ff @(posedge chain_clk[1]) begin
    if (core_reset) begin
      chain1.used <= 1'b0;
    end else begin
      chain1 <= arriving;
    end
  end

  always_ff @(posedge chain_clk[0]) begin
    if (core_reset) begin
      emit0.used <= 1'b0;
      emit1.used <= 1'b0;
    end else begin
      emit0 <= arriving;
      emit1 <= chain1;
      emit_first <= llr_prb_first_re;
      emit_last <= llr_prb_last_re;
    end
  end

  // emission in layer order, one beat per advance cycle
  logic       emit_active;
  logic [1:0] emit_layer;
  entry_t     source [4];
  logic [1:0]  beat_code;
  logic [47:0] beat_llr;
  logic [3:0] layer_used;
  logic       push;
  logic       final_layer;
  logic [63:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;

  assign source[0] = emit0;
  assign source[1] = emit1;
  assign source[2] = chain2[1];
  assign source[3] = chain3[2];

  always_comb begin
    beat_code = '0;
    beat_llr = '0;
    layer_used = '0;
    for (int s = 0; s < 4; s++) begin
      if (source[s].used) begin
        layer_used[source[s].layer] = 1'b1;
      end
      if (source[s].layer == emit_layer) begin
        beat_code = source[s].code;
        beat_llr = source[s].data;
      end
    end
  end

  assign final_layer = (emit_layer == 2'd3) | ~layer_used[emit_layer + 2'd1];
  assign push = advance_q & emit_active & layer_used[emit_layer];
  assign beat_data = {16'd0, beat_llr};
  assign beat_user = {3'd0, emit_first & (emit_layer == 2'd0), beat_code, emit_layer};
  assign beat_last = emit_last & final_layer;

  logic control_clk;

  mud_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (core_reset | advance_q),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      position_count <= '0;
      emit_active <= 1'b0;
      emit_layer <= '0;
    end else begin
      if (llr_valid) begin
        position_count <= position + 2'd1;
      end

      if (emit_active) begin
        emit_layer <= emit_layer + 2'd1;
        if (final_layer || !layer_used[emit_layer]) begin
          emit_active <= 1'b0;
        end
      end

      if (llr_valid && position == 2'd0) begin
        emit_active <= 1'b1;
        emit_layer <= '0;
      end
    end
  end

  // two-beat skid and the stall enable, free running
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic        pop;
  logic [63:0] tail_data;
  logic [7:0]  tail_user;
  logic        tail_last;

  logic load_beat;
  logic load_tail;

  assign pop = m_axis_tvalid & m_axis_tready;

  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop) occupancy_next = occupancy + 2'd1;
    if (pop && !push) occupancy_next = occupancy - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupancy <= '0;
      m_axis_tvalid <= 1'b0;
      advance_q <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      m_axis_tvalid <= occupancy_next != 2'd0;
      advance_q <= occupancy_next <= 2'd1;
    end
  end

  assign load_beat = (occupancy == 2'd0 || (occupancy == 2'd1 && pop)) && push;
  assign load_tail = occupancy == 2'd2 && pop;

  // the sideband is reset so that the stream's control outputs are known from the first cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (load_beat) begin
      m_axis_tuser <= beat_user;
      m_axis_tlast <= beat_last;
    end else if (load_tail) begin
      m_axis_tuser <= tail_user;
      m_axis_tlast <= tail_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      m_axis_tdata <= beat_data;
    end else if (load_tail) begin
      m_axis_tdata <= tail_data;
    end

    if (occupancy == 2'd1 && push && !pop) begin
      tail_data <= beat_data;
      tail_user <= beat_user;
      tail_last <= beat_last;
    end
  end

endmodule
