module mud_ring_node
  import mud_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_in_valid,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic       ring_in_ready,
  output logic       ring_out_valid,
  output logic       ring_out_first,
  output logic [7:0] ring_out_data,
  input  logic       ring_out_ready,
  output logic       reg_valid,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  // placeholder until the unit is written
  assign ring_in_ready = '0;
  assign ring_out_valid = '0;
  assign ring_out_first = '0;
  assign ring_out_data = '0;
  assign reg_valid = '0;
  assign reg_write = '0;
  assign reg_addr = '0;
  assign reg_wdata = '0;

endmodule
