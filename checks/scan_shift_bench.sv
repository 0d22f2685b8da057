`timescale 1ns/1ps

module scan_shift_bench;

  logic       clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // both clocks shift at 100 MHz, in phase, with every functional input held low
  mud dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .s_axis_tdata   (128'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .m_axis_tready  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'b0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .ring_out_ready (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string pattern_file;
  string output_file;
  int    cycles;
  int    source;
  int    handle;

  // scan_out is recorded after every rising edge, one line per edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("output=%s", output_file)) begin
      $display("scan_shift_bench: +patterns, +cycles and +output are required");
      $finish;
    end
    source = $fopen(pattern_file, "r");
    handle = $fopen(output_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(source, "%b\n", scan_in) != 1) begin
        $display("scan_shift_bench: %s ends at cycle %0d", pattern_file, cycle);
        $finish;
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $fdisplay(handle, "%b", scan_out);
    end
    $fclose(source);
    $fclose(handle);
    $display("scan_shift_bench: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
