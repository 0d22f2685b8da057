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

  // placeholder until the unit is written
  assign llr_valid = '0;
  assign llr_layer = '0;
  assign llr_modulation = '0;
  assign llr_used = '0;
  assign llr_data = '0;
  assign llr_re_last = '0;
  assign llr_prb_first_re = '0;
  assign llr_prb_last_re = '0;

endmodule
