module mud
  import mud_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,

  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [7:0]   ring_out_data,
  input  logic         ring_out_ready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (~rst_n),
    .sync_out (core_reset)
  );

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ring_reset_sync (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (~ring_rst_n),
    .sync_out (ring_reset)
  );

  // ring reset pin in the core domain
  logic ring_reset_core;

  mud_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ring_reset_core_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (~ring_rst_n),
    .sync_out (ring_reset_core)
  );

  // stall enable
  logic advance;

  // configuration snapshot
  logic       cfg_request;
  logic       cfg_ready;
  logic [2:0] cfg_layers;
  logic [7:0] cfg_modulation;
  logic [7:0] cfg_llr_scale;
  logic       status_dropped;

  // ring register access
  logic       reg_valid;
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  // input bank
  logic         ib_wr_en;
  logic         ib_wr_bank;
  logic [4:0]   ib_wr_addr;
  logic [511:0] ib_wr_data;
  logic         ib_rd_en;
  logic         ib_rd_bank;
  logic [4:0]   ib_rd_addr;
  logic [511:0] ib_rd_data;

  // ingest to rotation array
  logic      prb_valid;
  prb_desc_t prb_desc;
  logic      prb_take;
  logic      bank_release;
  logic      bank_release_id;

  // factor bank
  logic        fb_wr_en;
  logic        fb_wr_bank;
  logic [7:0]  fb_wr_addr;
  logic [63:0] fb_wr_data;
  logic        fb_wr_last;
  logic [23:0] fb_full;
  logic        fb_rd_en;
  logic        fb_rd_bank;
  logic [7:0]  fb_rd_addr;
  logic        fb_rd_last;
  logic        fb_rd_grant;
  logic [63:0] fb_rd_data;

  // rotation array to back-substitution
  logic      desc_valid;
  prb_desc_t desc;
  logic      desc_take;

  // back-substitution to demapper, one layer step
  logic        ls_valid;
  logic [1:0]  ls_layer;
  logic [1:0]  ls_modulation;
  logic        ls_used;
  logic [17:0] ls_u;
  logic [17:0] ls_re;
  logic [17:0] ls_im;
  logic [15:0] ls_weight_mant;
  logic [3:0]  ls_weight_exp;
  logic [7:0]  ls_llr_scale;
  logic        ls_re_last;
  logic        ls_prb_first_re;
  logic        ls_prb_last_re;

  // demapper to output
  logic        llr_valid;
  logic [1:0]  llr_layer;
  logic [1:0]  llr_modulation;
  logic        llr_used;
  logic [47:0] llr_data;
  logic        llr_re_last;
  logic        llr_prb_first_re;
  logic        llr_prb_last_re;

  mud_ingest u_ingest (
    .clk             (clk),
    .core_reset      (core_reset),
    .advance         (advance),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .cfg_request     (cfg_request),
    .cfg_ready       (cfg_ready),
    .cfg_layers      (cfg_layers),
    .cfg_modulation  (cfg_modulation),
    .cfg_llr_scale   (cfg_llr_scale),
    .ib_wr_en        (ib_wr_en),
    .ib_wr_bank      (ib_wr_bank),
    .ib_wr_addr      (ib_wr_addr),
    .ib_wr_data      (ib_wr_data),
    .prb_valid       (prb_valid),
    .prb_desc        (prb_desc),
    .prb_take        (prb_take),
    .bank_release    (bank_release),
    .bank_release_id (bank_release_id),
    .status_dropped  (status_dropped)
  );

  mud_input_bank u_input_bank (
    .clk        (clk),
    .core_reset (core_reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .wr_en      (ib_wr_en),
    .wr_bank    (ib_wr_bank),
    .wr_addr    (ib_wr_addr),
    .wr_data    (ib_wr_data),
    .rd_en      (ib_rd_en),
    .rd_bank    (ib_rd_bank),
    .rd_addr    (ib_rd_addr),
    .rd_data    (ib_rd_data)
  );

  mud_rotation_array u_array (
    .clk             (clk),
    .core_reset      (core_reset),
    .advance         (advance),
    .scan_en         (scan_en),
    .prb_valid       (prb_valid),
    .prb_desc        (prb_desc),
    .prb_take        (prb_take),
    .bank_release    (bank_release),
    .bank_release_id (bank_release_id),
    .ib_rd_en        (ib_rd_en),
    .ib_rd_bank      (ib_rd_bank),
    .ib_rd_addr      (ib_rd_addr),
    .ib_rd_data      (ib_rd_data),
    .fb_wr_en        (fb_wr_en),
    .fb_wr_bank      (fb_wr_bank),
    .fb_wr_addr      (fb_wr_addr),
    .fb_wr_data      (fb_wr_data),
    .fb_wr_last      (fb_wr_last),
    .fb_full         (fb_full),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_take       (desc_take)
  );

  mud_factor_bank u_factor_bank (
    .clk        (clk),
    .core_reset (core_reset),
    .advance    (advance),
    .scan_en    (scan_en),
    .wr_en      (fb_wr_en),
    .wr_bank    (fb_wr_bank),
    .wr_addr    (fb_wr_addr),
    .wr_data    (fb_wr_data),
    .wr_last    (fb_wr_last),
    .full       (fb_full),
    .rd_en      (fb_rd_en),
    .rd_bank    (fb_rd_bank),
    .rd_addr    (fb_rd_addr),
    .rd_last    (fb_rd_last),
    .rd_grant   (fb_rd_grant),
    .rd_data    (fb_rd_data)
  );

  mud_backsub u_backsub (
    .clk             (clk),
    .core_reset      (core_reset),
    .advance         (advance),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc            (desc),
    .desc_take       (desc_take),
    .fb_rd_en        (fb_rd_en),
    .fb_rd_bank      (fb_rd_bank),
    .fb_rd_addr      (fb_rd_addr),
    .fb_rd_last      (fb_rd_last),
    .fb_rd_grant     (fb_rd_grant),
    .fb_rd_data      (fb_rd_data),
    .ls_valid        (ls_valid),
    .ls_layer        (ls_layer),
    .ls_modulation   (ls_modulation),
    .ls_used         (ls_used),
    .ls_u            (ls_u),
    .ls_re           (ls_re),
    .ls_im           (ls_im),
    .ls_weight_mant  (ls_weight_mant),
    .ls_weight_exp   (ls_weight_exp),
    .ls_llr_scale    (ls_llr_scale),
    .ls_re_last      (ls_re_last),
    .ls_prb_first_re (ls_prb_first_re),
    .ls_prb_last_re  (ls_prb_last_re)
  );

  mud_demapper u_demapper (
    .clk              (clk),
    .core_reset       (core_reset),
    .advance          (advance),
    .scan_en          (scan_en),
    .ls_valid         (ls_valid),
    .ls_layer         (ls_layer),
    .ls_modulation    (ls_modulation),
    .ls_used          (ls_used),
    .ls_u             (ls_u),
    .ls_re            (ls_re),
    .ls_im            (ls_im),
    .ls_weight_mant   (ls_weight_mant),
    .ls_weight_exp    (ls_weight_exp),
    .ls_llr_scale     (ls_llr_scale),
    .ls_re_last       (ls_re_last),
    .ls_prb_first_re  (ls_prb_first_re),
    .ls_prb_last_re   (ls_prb_last_re),
    .llr_valid        (llr_valid),
    .llr_layer        (llr_layer),
    .llr_modulation   (llr_modulation),
    .llr_used         (llr_used),
    .llr_data         (llr_data),
    .llr_re_last      (llr_re_last),
    .llr_prb_first_re (llr_prb_first_re),
    .llr_prb_last_re  (llr_prb_last_re)
  );

  mud_llr_output u_output (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .llr_valid        (llr_valid),
    .llr_layer        (llr_layer),
    .llr_modulation   (llr_modulation),
    .llr_used         (llr_used),
    .llr_data         (llr_data),
    .llr_re_last      (llr_re_last),
    .llr_prb_first_re (llr_prb_first_re),
    .llr_prb_last_re  (llr_prb_last_re),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready),
    .advance          (advance)
  );

  mud_config u_config (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_reset_core (ring_reset_core),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .cfg_request     (cfg_request),
    .cfg_ready       (cfg_ready),
    .cfg_layers      (cfg_layers),
    .cfg_modulation  (cfg_modulation),
    .cfg_llr_scale   (cfg_llr_scale),
    .status_dropped  (status_dropped)
  );

  mud_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
