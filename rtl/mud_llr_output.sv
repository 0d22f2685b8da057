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

  // placeholder until the unit is written
  assign m_axis_tdata = '0;
  assign m_axis_tvalid = '0;
  assign m_axis_tlast = '0;
  assign m_axis_tuser = '0;
  assign advance = '0;

endmodule
