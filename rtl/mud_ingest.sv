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

  // placeholder until the unit is written
  assign s_axis_tready = '0;
  assign cfg_request = '0;
  assign ib_wr_en = '0;
  assign ib_wr_bank = '0;
  assign ib_wr_addr = '0;
  assign ib_wr_data = '0;
  assign prb_valid = '0;
  assign prb_desc = '0;
  assign status_dropped = '0;

endmodule
