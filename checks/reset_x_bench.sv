`timescale 1ns/1ps

module reset_x_bench;

  localparam int RESET_EDGES = 4;
  localparam int IDLE_CYCLES = 300;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4521 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // the streams and the ring stay idle. Every input that a valid qualifies, and the scan inputs, is
  // unknown, so that no control output can depend on them.
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [7:0]   ring_out_data;
  logic [8:0]   scan_out;

  mud dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   ('x),
    .s_axis_tuser   (1'bx),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'bx),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'bx),
    .ring_in_data   (8'bx),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // control outputs by domain. Only m_axis_tdata is pure data. ring_out_data carries the hop count,
  // the read bit and the acknowledge of a frame, and scan_out is held low by scan_en, which the core
  // domain's checks cover.
  bit    core_checked = 1'b0;
  bit    ring_checked = 1'b0;
  string phase = "power-up";
  int    failures = 0;

  task automatic sample(string name, logic [8:0] value, int width);
    string bits;
    if ($isunknown(value)) begin
      failures++;
      bits = $sformatf("%b", value);
      $display("reset_x_bench: %s is %s at %.3f ns (%s)", name, bits.substr(9 - width, 8), $realtime, phase);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample("s_axis_tready", 9'(s_axis_tready), 1);
      sample("m_axis_tvalid", 9'(m_axis_tvalid), 1);
      sample("m_axis_tlast", 9'(m_axis_tlast), 1);
      sample("m_axis_tuser", 9'(m_axis_tuser), 8);
      sample("scan_out", scan_out, 9);
    end
    if (ring_checked) begin
      sample("ring_in_ready", 9'(ring_in_ready), 1);
      sample("ring_out_valid", 9'(ring_out_valid), 1);
      sample("ring_out_first", 9'(ring_out_first), 1);
      sample("ring_out_data", 9'(ring_out_data), 8);
    end
  end

  // a reset pin is asynchronous, so it changes away from the clock edges. It is held low for the
  // documented minimum of four edges of its own clock, and the domain is checked from the fourth.
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    core_checked = 1'b1;
    #0.2 rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    ring_checked = 1'b1;
    #2 ring_rst_n = 1'b1;
  endtask

  // both resets are low from power-up, and either is released first
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order) || !(order == "core" || order == "ring")) begin
      $display("reset_x_bench: +order=core or +order=ring is required");
      $finish;
    end
    if (order == "core") begin
      core_reset();
      ring_reset();
    end else begin
      ring_reset();
      repeat (10) @(posedge clk);
      #0.3 core_reset();
    end

    phase = "idle after power-up";
    repeat (IDLE_CYCLES) @(posedge ring_clk);

    #0.3 phase = "core reset alone";
    core_reset();
    phase = "idle after the core reset";
    repeat (IDLE_CYCLES) @(posedge clk);

    #1.7 phase = "ring reset alone";
    ring_reset();
    phase = "idle after the ring reset";
    repeat (IDLE_CYCLES) @(posedge ring_clk);

    @(negedge clk);
    $display("reset_x_bench: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b scan_out %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out);
    $display("reset_x_bench: ring_in_ready %b ring_out_valid %b ring_out_first %b ring_out_data %b",
             ring_in_ready, ring_out_valid, ring_out_first, ring_out_data);
    $display("reset_x_bench: order %s, %0d unknown samples, finished at %.1f ns", order, failures, $realtime);
    $finish;
  end

endmodule
