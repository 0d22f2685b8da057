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

  // macro access per bank
  logic [1:0]   bank_write;
  logic [1:0]   bank_access;
  logic [5:0]   bank_address [2];
  logic [1:0]   low_clk;
  logic [1:0]   high_clk;
  logic [511:0] macro_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = wr_en & (wr_bank == 1'(bank));
    assign bank_access[bank] = bank_write[bank] | rd_en & (rd_bank == 1'(bank));

    // a write and a read of one bank in the same cycle is a protocol error, the write is served
    assign bank_address[bank] = bank_write[bank] ? {1'b0, wr_addr} : {1'b0, rd_addr};

    // a macro sees an edge only in an advance cycle that accesses it, so its output holds through stalls
    mud_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (advance & bank_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (low_clk[bank])
    );

    mud_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (advance & bank_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (high_clk[bank])
    );

    mud_sram_64x256 u_low (
      .clk        (low_clk[bank]),
      .enable     (bank_access[bank]),
      .write      (bank_write[bank]),
      .addr       (bank_address[bank]),
      .write_data (wr_data[255:0]),
      .read_data  (macro_data[bank][255:0])
    );

    mud_sram_64x256 u_high (
      .clk        (high_clk[bank]),
      .enable     (bank_access[bank]),
      .write      (bank_write[bank]),
      .addr       (bank_address[bank]),
      .write_data (wr_data[511:256]),
      .read_data  (macro_data[bank][511:256])
    );
  end

  // read stage after the macro edge
  logic control_clk;
  logic read_valid_q;
  logic [1:0] read_bank_q;

  mud_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_reset | advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
      read_bank_q <= 2'b00;
    end else begin
      read_valid_q <= rd_en;
      read_bank_q <= {rd_bank, ~rd_bank};
    end
  end

  // read data register
  logic         data_clk;
  logic [511:0] read_data_q;

  mud_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // the bank select is kept one-hot so the selection is a plain and-or
  always_ff @(posedge data_clk) begin
    read_data_q <= macro_data[0] & {512{read_bank_q[0]}} | macro_data[1] & {512{read_bank_q[1]}};
  end

  assign rd_data = read_data_q;

endmodule
