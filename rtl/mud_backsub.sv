module mud_backsub
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        desc_valid,
  input  prb_desc_t   desc,
  output logic        desc_take,
  output logic        fb_rd_en,
  output logic        fb_rd_bank,
  output logic [7:0]  fb_rd_addr,
  output logic        fb_rd_last,
  input  logic        fb_rd_grant,
  input  logic [63:0] fb_rd_data,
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

  // placeholder until the unit is written
  assign desc_take = '0;
  assign fb_rd_en = '0;
  assign fb_rd_bank = '0;
  assign fb_rd_addr = '0;
  assign fb_rd_last = '0;
  assign ls_valid = '0;
  assign ls_layer = '0;
  assign ls_modulation = '0;
  assign ls_used = '0;
  assign ls_u = '0;
  assign ls_re = '0;
  assign ls_im = '0;
  assign ls_weight_mant = '0;
  assign ls_weight_exp = '0;
  assign ls_llr_scale = '0;
  assign ls_re_last = '0;
  assign ls_prb_first_re = '0;
  assign ls_prb_last_re = '0;

endmodule
