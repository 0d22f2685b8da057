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

  logic [2*SUBCARRIERS-1:0] full_q;
  logic                     read_pending_q;
  logic                     read_bank_q;
  logic [63:0]              read_data_q;

  // slot state
  logic [3:0]  wr_slot;
  logic [3:0]  rd_slot;
  logic [15:0] wr_bank_full;
  logic [15:0] rd_bank_full;
  logic        write_slot_full;
  logic        read_slot_full;

  assign wr_slot = wr_addr[7:4];
  assign rd_slot = rd_addr[7:4];
  assign wr_bank_full = {{(16 - SUBCARRIERS){1'b0}}, wr_bank ? full_q[2*SUBCARRIERS-1:SUBCARRIERS] : full_q[SUBCARRIERS-1:0]};
  assign rd_bank_full = {{(16 - SUBCARRIERS){1'b0}}, rd_bank ? full_q[2*SUBCARRIERS-1:SUBCARRIERS] : full_q[SUBCARRIERS-1:0]};
  assign write_slot_full = wr_bank_full[wr_slot];
  assign read_slot_full = rd_bank_full[rd_slot];

  // port arbitration, a write wins the macro
  logic collision;
  logic read_take;

  assign collision = wr_en & (wr_bank == rd_bank);
  assign rd_grant = read_slot_full & ~collision;
  assign read_take = rd_en & rd_grant;

  // macros
  logic [1:0]       macro_access;
  logic [1:0]       macro_write;
  logic [1:0]       macro_clk;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign macro_write[bank] = wr_en & (wr_bank == bank);
    assign macro_access[bank] = macro_write[bank] | (read_take & (rd_bank == bank));
    assign macro_addr[bank] = macro_write[bank] ? wr_addr : rd_addr;

    mud_clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (advance & ~core_reset & macro_access[bank]),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[bank])
    );

    mud_sram_256x64 u_sram (
      .clk        (macro_clk[bank]),
      .enable     (macro_access[bank]),
      .write      (macro_write[bank]),
      .addr       (macro_addr[bank]),
      .write_data (wr_data),
      .read_data  (macro_rdata[bank])
    );
  end

  // slot flags and read tracking
  logic                     write_done;
  logic                     read_done;
  logic [SUBCARRIERS-1:0]   write_select;
  logic [SUBCARRIERS-1:0]   read_select;
  logic [2*SUBCARRIERS-1:0] slot_fill;
  logic [2*SUBCARRIERS-1:0] slot_empty;

  assign write_done = wr_en & wr_last;
  assign read_done = read_take & rd_last;
  assign write_select = {{(SUBCARRIERS - 1){1'b0}}, 1'b1} << wr_slot;
  assign read_select = {{(SUBCARRIERS - 1){1'b0}}, 1'b1} << rd_slot;
  assign slot_fill = {write_select & {SUBCARRIERS{write_done & wr_bank}}, write_select & {SUBCARRIERS{write_done & ~wr_bank}}};
  assign slot_empty = {read_select & {SUBCARRIERS{read_done & rd_bank}}, read_select & {SUBCARRIERS{read_done & ~rd_bank}}};

  logic control_clk;

  mud_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (core_reset | advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      full_q <= '0;
      read_pending_q <= 1'b0;
      read_bank_q <= 1'b0;
    end else begin
      full_q <= slot_fill | (full_q & ~slot_empty);
      read_pending_q <= read_take;
      if (read_take)
        read_bank_q <= rd_bank;
    end
  end

  // read data register
  logic data_clk;

  mud_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data_q <= macro_rdata[read_bank_q];
  end

  assign full = full_q;
  assign rd_data = read_data_q;

  // slot hand-over check: the array must never write a slot that is still unread
  always @(posedge clk) begin
    if (!core_reset && advance && wr_en)
      assert (!write_slot_full)
      else $error("factor bank write to full slot %0d of bank %0d", wr_slot, wr_bank);
  end

endmodule
