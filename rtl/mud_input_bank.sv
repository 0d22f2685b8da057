module mud_input_bank
  import mud_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         advance,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_bank,
  input  logic [4:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [4:0]   rd_addr,
  output logic [511:0] rd_data
);

  // placeholder until the unit is written
  assign rd_data = '0;

endmodule
