module mud_rotation_array
  import mud_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         advance,
  input  logic         scan_en,
  input  logic         prb_valid,
  input  prb_desc_t    prb_desc,
  output logic         prb_take,
  output logic         bank_release,
  output logic         bank_release_id,
  output logic         ib_rd_en,
  output logic         ib_rd_bank,
  output logic [4:0]   ib_rd_addr,
  input  logic [511:0] ib_rd_data,
  output logic         fb_wr_en,
  output logic         fb_wr_bank,
  output logic [7:0]   fb_wr_addr,
  output logic [63:0]  fb_wr_data,
  output logic         fb_wr_last,
  input  logic [23:0]  fb_full,
  output logic         desc_valid,
  output prb_desc_t    desc,
  input  logic         desc_take
);

  // placeholder until the unit is written
  assign prb_take = '0;
  assign bank_release = '0;
  assign bank_release_id = '0;
  assign ib_rd_en = '0;
  assign ib_rd_bank = '0;
  assign ib_rd_addr = '0;
  assign fb_wr_en = '0;
  assign fb_wr_bank = '0;
  assign fb_wr_addr = '0;
  assign fb_wr_data = '0;
  assign fb_wr_last = '0;
  assign desc_valid = '0;
  assign desc = '0;

endmodule
