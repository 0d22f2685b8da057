module mud_config
  import mud_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       reg_valid,
  input  logic       reg_write,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata,
  input  logic       cfg_request,
  output logic       cfg_ready,
  output logic [2:0] cfg_layers,
  output logic [7:0] cfg_modulation,
  output logic [7:0] cfg_llr_scale,
  input  logic       status_dropped
);

  // placeholder until the unit is written
  assign reg_rdata = '0;
  assign cfg_ready = '0;
  assign cfg_layers = '0;
  assign cfg_modulation = '0;
  assign cfg_llr_scale = '0;

endmodule
