module mud_factor_bank
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic [23:0] full,
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [7:0]  rd_addr,
  input  logic        rd_last,
  output logic        rd_grant,
  output logic [63:0] rd_data
);

  // placeholder until the unit is written
  assign full = '0;
  assign rd_grant = '0;
  assign rd_data = '0;

endmodule
