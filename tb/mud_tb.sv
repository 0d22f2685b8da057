module mud_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_WORDS = 16384;
  localparam int OUT_WORDS = 32768;
  localparam int MAX_PRB = 1024;
  localparam int RING_SLOTS = 256;
  localparam int MAX_ERRORS = 5;
  localparam int MAX_RESETS = 16;

  // edges between a reset pin change and the port registers seeing it
  localparam int RESET_LATENCY = 3;

  localparam logic [7:0] REG_LAYERS = 8'h00;
  localparam logic [7:0] REG_MODULATION = 8'h01;
  localparam logic [7:0] REG_LLR_SCALE = 8'h02;
  localparam logic [7:0] REG_COMMIT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_UNUSED = 8'h05;
  localparam logic [7:0] ALIASES [12] = '{8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'h40, 8'h20, 8'h10,
                                          8'h08, 8'hc2, 8'h9f, 8'hff};

  localparam int KIND_BEAT = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_COMMIT = 2;
  localparam int KIND_GAP = 3;

  // clocks and resets
  real clk_period = 0.9042;
  real clk_nominal = 0.9042;
  real ring_period = 10.0;
  real ring_phase = 0.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // design ports
  logic [127:0] s_axis_tdata = '0;
  logic [0:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [7:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic ring_out_first;
  logic [7:0] ring_out_data;
  logic ring_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mud dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run selection
  string test_name = "workload";
  string case_dir = "";
  int seed = 1;
  bit random_ready = 1'b0;
  bit random_gaps = 1'b0;
  bit ring_traffic = 1'b0;
  bit random_ring_ready = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_nominal = clk_period;
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    // the alignment run replays the workload at another ring clock
    case_dir = {"tests/cases/", test_name == "alignment" ? "workload" : test_name, "/"};
    void'($value$plusargs("cases=%s", case_dir));
    random_ready = (test_name == "backpressure");
    random_gaps = (test_name == "backpressure");
    ring_traffic = (test_name == "ring_reset");
    random_ring_ready = (test_name == "ring_reset");
    void'($urandom(seed));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // failure reporting
  int errors = 0;
  int beats_checked = 0;
  int frames_checked = 0;

  function automatic void finish_run();
    $display("bench: test %s, %0d LLR beats and %0d ring frames checked, %0d errors",
             test_name, beats_checked, frames_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  // case files
  bit cases_loaded = 1'b0;
  logic [143:0] in_mem [IN_WORDS];
  logic [95:0] out_mem [OUT_WORDS];
  logic [95:0] alt_mem [OUT_WORDS];
  int in_count = 0;
  int out_count = 0;
  int alt_count = 0;

  int exp_first [MAX_PRB];
  int exp_beats [MAX_PRB];
  int alt_first [MAX_PRB];
  int alt_beats [MAX_PRB];
  int prb_symbols [MAX_PRB];
  int prb_order [MAX_PRB];
  int prb_total = 0;

  // reset points, by record index
  int core_reset_after [MAX_RESETS];
  int core_reset_cycles [MAX_RESETS];
  bit core_reset_strays [MAX_RESETS];
  int core_reset_total = 0;
  int ring_reset_at [MAX_RESETS];
  int ring_reset_total = 0;
  int race_at [MAX_RESETS];
  int race_delay [MAX_RESETS];
  int race_cycles [MAX_RESETS];
  int race_total = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void index_expected(input bit alternative);
    int count;
    int previous;
    int prb;
    logic [95:0] record;
    count = alternative ? alt_count : out_count;
    previous = -1;
    for (int i = 1; i <= count; i++) begin
      record = alternative ? alt_mem[i] : out_mem[i];
      prb = int'(record[89:80]);
      if (prb != previous) begin
        if ((alternative ? alt_beats[prb] : exp_beats[prb]) != 0)
          fail($sformatf("%s lists PRB %0d in two places", alternative ? "out_alt.hex" : "out.hex", prb));
        if (alternative) begin
          alt_first[prb] = i;
        end else begin
          exp_first[prb] = i;
          prb_order[prb_total] = prb;
          prb_total++;
        end
        previous = prb;
      end
      if (alternative)
        alt_beats[prb]++;
      else
        exp_beats[prb]++;
    end
  endfunction

  function automatic void index_input();
    int beat;
    int prb;
    logic [143:0] record;
    beat = 0;
    prb = 0;
    for (int i = 1; i <= in_count; i++) begin
      record = in_mem[i];
      if (int'(record[143:140]) == KIND_BEAT) begin
        if (record[128]) begin
          beat = 0;
          prb = int'(record[139:130]);
        end
        if (beat == 48 && prb_symbols[prb] == 0)
          prb_symbols[prb] = int'(record[50:48]);
        beat++;
      end
    end
  endfunction

  function automatic int last_record_of(input int prb);
    int index;
    index = 0;
    for (int i = 1; i <= in_count; i++)
      if (int'(in_mem[i][143:140]) == KIND_BEAT && int'(in_mem[i][139:130]) == prb)
        index = i;
    return index;
  endfunction

  function automatic bit is_ring_record(input int index);
    return int'(in_mem[index][143:140]) == KIND_WRITE || int'(in_mem[index][143:140]) == KIND_COMMIT;
  endfunction

  function automatic int first_record_of(input int prb);
    for (int i = 1; i <= in_count; i++)
      if (int'(in_mem[i][143:140]) == KIND_BEAT && in_mem[i][128] && int'(in_mem[i][139:130]) == prb)
        return i;
    return 0;
  endfunction

  // The core_reset case is cut after beat 35 of PRB 3 and beat 60 of PRB 7, and
  // the ring_reset case loses the first ring record after PRBs 1 and 4 to a ring
  // reset in the middle of its frame. After the first core reset the stream resumes
  // at the next first beat, and after the second with the rest of the cut packet,
  // whose beats the design must discard.
  int core_reset_prbs [2] = '{3, 7};
  int core_reset_beats [2] = '{35, 60};
  int ring_reset_prbs [2] = '{1, 4};

  // In the snapshot_reset case every PRB whose first beat is followed by a COMMIT record comes after
  // a PRB that the core reset cuts, 4 to 13 edges long. Even trials start the reset 8 to 23 cycles
  // after the first beat of the cut PRB, while its request is on its way to the ring domain, and odd
  // trials 30 to 80 cycles after it, later in the handshake.
  function automatic void place_race(input int index);
    if (race_total >= MAX_RESETS || index == 0) begin
      fail("snapshot_reset case has more trials than the bench can place");
      return;
    end
    race_at[race_total] = index;
    race_delay[race_total] = race_total % 2 == 0 ? 8 + 3 * (race_total / 2) : 30 + 10 * (race_total / 2);
    race_cycles[race_total] = 4 + (race_total * 3) % 10;
    race_total++;
  endfunction

  function automatic void place_resets();
    int index;
    if (test_name == "snapshot_reset")
      for (int i = 1; i < in_count; i++)
        if (int'(in_mem[i][143:140]) == KIND_BEAT && in_mem[i][128] && int'(in_mem[i + 1][143:140]) == KIND_COMMIT)
          place_race(first_record_of(int'(in_mem[i][139:130]) - 1));
    if (test_name == "core_reset") begin
      foreach (core_reset_prbs[k]) begin
        index = first_record_of(core_reset_prbs[k]);
        if (index == 0 || last_record_of(core_reset_prbs[k]) < index + core_reset_beats[k] + 1) begin
          fail($sformatf("core_reset case has no beat %0d in PRB %0d", core_reset_beats[k], core_reset_prbs[k]));
        end else begin
          core_reset_after[core_reset_total] = index + core_reset_beats[k];
          core_reset_cycles[core_reset_total] = k == 0 ? 6 : 160;
          core_reset_strays[core_reset_total] = k == 1;
          core_reset_total++;
        end
      end
    end
    if (test_name == "ring_reset") begin
      foreach (ring_reset_prbs[k]) begin
        index = last_record_of(ring_reset_prbs[k]);
        while (index != 0 && index <= in_count && !is_ring_record(index))
          index++;
        if (index == 0 || index > in_count) begin
          fail($sformatf("ring_reset case has no ring record after PRB %0d", ring_reset_prbs[k]));
        end else begin
          ring_reset_at[ring_reset_total] = index;
          ring_reset_total++;
        end
      end
    end
  endfunction

  initial begin
    for (int i = 0; i < MAX_PRB; i++) begin
      exp_first[i] = 0;
      exp_beats[i] = 0;
      alt_first[i] = 0;
      alt_beats[i] = 0;
      prb_symbols[i] = 0;
      prb_order[i] = 0;
    end
    #0.001;
    if (!file_exists({case_dir, "in.hex"}) || !file_exists({case_dir, "out.hex"})) begin
      fail($sformatf("case files missing in %s", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "in.hex"}, in_mem);
    $readmemh({case_dir, "out.hex"}, out_mem);
    in_count = int'(in_mem[0]);
    out_count = int'(out_mem[0]);
    if (file_exists({case_dir, "out_alt.hex"})) begin
      $readmemh({case_dir, "out_alt.hex"}, alt_mem);
      alt_count = int'(alt_mem[0]);
    end
    if (in_count >= IN_WORDS || out_count >= OUT_WORDS || alt_count >= OUT_WORDS) begin
      fail("case file longer than the bench arrays");
      finish_run();
    end
    index_input();
    index_expected(1'b0);
    index_expected(1'b1);
    place_resets();
    $display("bench: test %s, %0d input records, %0d expected beats in %0d PRBs, %0d alternative beats",
             test_name, in_count, out_count, prb_total, alt_count);
    cases_loaded = 1'b1;
  end

  // reset windows
  // A pin change reaches the port registers on the third edge, so the ports are
  // judged from the fourth edge after a fall and up to the third edge after a rise.
  int core_edges_low = 0;
  int core_edges_high = 0;
  int ring_edges_low = 0;
  int ring_edges_high = 0;
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;
  bit core_release_pending = 1'b0;
  bit ring_release_pending = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_high <= 0;
      if (core_edges_low < 1000000)
        core_edges_low <= core_edges_low + 1;
      if (core_edges_low >= RESET_LATENCY)
        core_reset_acted <= 1'b1;
    end else begin
      core_edges_low <= 0;
      if (core_edges_high < 1000000)
        core_edges_high <= core_edges_high + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_high <= 0;
      if (ring_edges_low < 1000000)
        ring_edges_low <= ring_edges_low + 1;
      if (ring_edges_low >= RESET_LATENCY)
        ring_reset_acted <= 1'b1;
    end else begin
      ring_edges_low <= 0;
      if (ring_edges_high < 1000000)
        ring_edges_high <= ring_edges_high + 1;
    end
  end

  // A snapshot request raised after rst_n rises is seen by the ring domain at the second ring_clk edge
  // after the rise at the earliest and acknowledged at the third, and the acknowledge synchronizer
  // adds two clk edges. Until then no answer to such a request can have reached the core, so
  // s_axis_tready must stay low.
  int release_ring_edges = 0;
  int release_core_edges = 0;
  realtime release_time = 0.0;

  always @(posedge rst_n)
    release_time = $realtime;

  always @(posedge ring_clk)
    if (!rst_n)
      release_ring_edges <= 0;
    else if (release_ring_edges < 3)
      release_ring_edges <= release_ring_edges + 1;

  always @(posedge clk)
    if (!rst_n || release_ring_edges < 3)
      release_core_edges <= 0;
    else if (release_core_edges < 2)
      release_core_edges <= release_core_edges + 1;

  bit release_reported = 1'b0;

  always @(negedge clk)
    if (!rst_n) begin
      release_reported = 1'b0;
    end else if (s_axis_tready && release_core_edges < 2 && !release_reported) begin
      release_reported = 1'b1;
      fail($sformatf("s_axis_tready high %0.1f cycles after rst_n rose, before an answer to a snapshot request raised after the reset can arrive",
                     ($realtime - release_time) / clk_period));
    end

  wire core_quiet = core_reset_acted && ((!rst_n && core_edges_low >= RESET_LATENCY) || (rst_n && core_edges_high < RESET_LATENCY));
  wire ring_quiet = ring_reset_acted && ((!ring_rst_n && ring_edges_low >= RESET_LATENCY) || (ring_rst_n && ring_edges_high < RESET_LATENCY));

  // output checking, PRB by PRB
  int head = 0;
  int beat_index = 0;
  bit main_live = 1'b1;
  bit alt_live = 1'b0;
  bit prb_done [MAX_PRB];
  bit prb_dropped [MAX_PRB];
  bit prb_took_alt [MAX_PRB];
  bit commit_timed [MAX_PRB];
  bit commit_early [MAX_PRB];
  bit commit_late [MAX_PRB];
  bit commit_held [MAX_PRB];
  real commit_cycles [MAX_PRB];
  real commit_period [MAX_PRB];
  int timed_old = 0;
  int timed_new = 0;
  int timed_early = 0;
  int timed_late = 0;
  int timed_held = 0;
  realtime first_time [MAX_PRB];
  realtime last_time [MAX_PRB];
  int input_sequence = -1;
  int prbs_completed = 0;

  initial begin
    for (int i = 0; i < MAX_PRB; i++) begin
      prb_done[i] = 1'b0;
      prb_dropped[i] = 1'b0;
      prb_took_alt[i] = 1'b0;
      commit_timed[i] = 1'b0;
      commit_early[i] = 1'b0;
      commit_late[i] = 1'b0;
      commit_held[i] = 1'b0;
      first_time[i] = 0.0;
      last_time[i] = 0.0;
    end
  end

  function automatic void start_prb();
    while (head < prb_total && prb_dropped[prb_order[head]])
      head++;
    beat_index = 0;
    main_live = 1'b1;
    alt_live = (head < prb_total) && (alt_beats[prb_order[head]] != 0);
  endfunction

  function automatic string beat_text(input logic [72:0] beat);
    return $sformatf("tdata=%016h tuser=%02h tlast=%0d", beat[63:0], beat[71:64], beat[72]);
  endfunction

  function automatic void check_beat(input logic [63:0] tdata, input logic [7:0] tuser, input logic tlast);
    int prb;
    logic [72:0] beat;
    logic [72:0] main_beat;
    logic [72:0] alt_beat;
    bit main_match;
    bit alt_match;
    bit main_end;
    bit alt_end;
    beat = {tlast, tuser, tdata};
    start_prb_if_needed();
    if (head >= prb_total) begin
      fail($sformatf("extra LLR beat after the last expected PRB: %s", beat_text(beat)));
      return;
    end
    prb = prb_order[head];
    main_beat = beat_index < exp_beats[prb] ? out_mem[exp_first[prb] + beat_index][72:0] : 'x;
    alt_beat = beat_index < alt_beats[prb] ? alt_mem[alt_first[prb] + beat_index][72:0] : 'x;
    main_match = main_live && beat_index < exp_beats[prb] && beat === main_beat;
    alt_match = alt_live && beat_index < alt_beats[prb] && beat === alt_beat;
    if (beat_index == 0)
      first_time[prb] = $realtime;
    beats_checked++;

    // mismatch
    if (!(main_match || alt_match)) begin
      if (alt_beats[prb] != 0)
        fail($sformatf("PRB %0d beat %0d: got %s, expected %s (or %s from out_alt.hex)",
                       prb, beat_index, beat_text(beat), beat_text(main_beat), beat_text(alt_beat)));
      else
        fail($sformatf("PRB %0d beat %0d: got %s, expected %s",
                       prb, beat_index, beat_text(beat), beat_text(main_beat)));
      // keep counting beats against the listing still in play, so one bad beat gives one message
      main_match = main_live;
      alt_match = !main_live && alt_live;
    end

    main_live = main_match;
    alt_live = alt_match;
    main_end = main_match && beat_index == exp_beats[prb] - 1;
    alt_end = alt_match && beat_index == alt_beats[prb] - 1;
    beat_index++;
    if (main_end || alt_end) begin
      prb_done[prb] = 1'b1;
      prb_took_alt[prb] = alt_end && !main_end;
      last_time[prb] = $realtime;
      prbs_completed++;
      if (prb_took_alt[prb])
        $display("bench: PRB %0d matched out_alt.hex", prb);
      if (commit_timed[prb])
        report_timed_commit(prb);
      head++;
      start_prb();
      prb_finished(prb);
    end
    check_stall_point();
  endfunction

  bit head_started = 1'b0;

  function automatic void start_prb_if_needed();
    if (!head_started) begin
      head_started = 1'b1;
      start_prb();
    end
  endfunction

  // core reset drops every PRB that has entered the design and not left it
  function automatic void drop_in_flight();
    int prb;
    start_prb_if_needed();
    for (int k = head; k < prb_total; k++) begin
      prb = prb_order[k];
      if (prb <= input_sequence && !prb_done[prb] && !prb_dropped[prb]) begin
        prb_dropped[prb] = 1'b1;
        if (k == head && beat_index > 0)
          $display("bench: PRB %0d cut by core reset after %0d of %0d beats", prb, beat_index, exp_beats[prb]);
        else
          $display("bench: PRB %0d dropped by core reset", prb);
      end
    end
    start_prb();
  endfunction

  function automatic bit all_expected_done();
    start_prb_if_needed();
    return head >= prb_total;
  endfunction

  // output port monitor
  logic [72:0] held_beat = '0;
  bit held_pending = 1'b0;
  bit rst_n_previous = 1'b0;
  int progress_cycles = 0;

  always @(negedge clk) begin
    if (cases_loaded) begin
      progress_cycles++;

      if (core_reset_acted) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid}))
          fail($sformatf("unknown value on s_axis_tready or m_axis_tvalid (%b %b)", s_axis_tready, m_axis_tvalid));
        if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
          fail("unknown value on m_axis data while m_axis_tvalid is high");
        if ($isunknown(scan_out))
          fail("unknown value on scan_out");
      end

      if (core_quiet) begin
        if (s_axis_tvalid && s_axis_tready)
          fail("s_axis transfer while the core is in reset");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while the core is in reset");
      end

      // beat must hold until taken
      if (held_pending && rst_n && rst_n_previous) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat was taken");
        else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)
          fail($sformatf("m_axis beat changed while stalled: was %s, now %s", beat_text(held_beat),
                         beat_text({m_axis_tlast, m_axis_tuser, m_axis_tdata})));
      end
      held_pending = core_reset_acted && m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      rst_n_previous = rst_n;

      if (core_reset_acted && s_axis_tvalid && s_axis_tready)
        progress_cycles = 0;
      if (core_reset_acted && m_axis_tvalid && m_axis_tready) begin
        progress_cycles = 0;
        if (m_axis_tuser[4])
          aligned_start = 1'b1;
        check_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end
    end
  end

  // throughput figures
  bit stall_request = 1'b0;
  bit stall_active = 1'b0;
  bit hold_stall = 1'b0;
  bit pause_request = 1'b0;
  bit stall_done = 1'b0;

  function automatic real cycles_between(input realtime start, input realtime stop);
    return (stop - start) / clk_period;
  endfunction

  // The steady window runs from the first beat of PRB 2 to the last beat of PRB 11. The stall
  // starts halfway through the output of PRB 12, with the PRBs behind it in the array and the ingest.
  localparam int WINDOW_FIRST = 2;
  localparam int WINDOW_LAST = 11;
  localparam int STALL_PRB = 12;
  localparam int STALL_CYCLES = 2048;

  // Only the workload run prints figures. The alignment run checks the same window at a ring clock
  // whose edges move the array's PRB starts against back-substitution.
  function automatic void prb_finished(input int prb);
    int elements;
    real cycles;
    if ((test_name == "workload" || test_name == "alignment") && prb_total > STALL_PRB + 2
        && prb == prb_order[WINDOW_LAST]) begin
      elements = 0;
      for (int k = WINDOW_FIRST; k <= WINDOW_LAST; k++)
        elements += 12 * prb_symbols[prb_order[k]];
      cycles = cycles_between(first_time[prb_order[WINDOW_FIRST]], last_time[prb]) + 1.0;
      if (test_name == "workload") begin
        $display("FIGURE full_start_ns %0.3f", first_time[prb_order[WINDOW_FIRST]]);
        $display("FIGURE full_end_ns %0.3f", last_time[prb]);
        $display("FIGURE cycles_per_re %0.3f", cycles / elements);
      end
      $display("bench: steady window of %0d PRBs, %0d REs in %0.0f cycles, %0.3f cycles per RE",
               WINDOW_LAST - WINDOW_FIRST + 1, elements, cycles, cycles / elements);
      if (cycles > 12.0 * elements)
        fail($sformatf("steady window takes %0.3f cycles per RE, above 12.0", cycles / elements));
    end
  endfunction

  function automatic void check_stall_point();
    int prb;
    if (test_name != "workload" || stall_request || head >= prb_total || prb_total <= STALL_PRB + 2)
      return;
    prb = prb_order[head];
    if (prb == prb_order[STALL_PRB] && beat_index == exp_beats[prb] / 2) begin
      stall_request = 1'b1;
      $display("bench: stall requested in PRB %0d at beat %0d, first beat of PRB %0d taken", prb, beat_index,
               input_sequence);
    end
  endfunction

  // Slot and symbol figures run from the last beat of the first group to the last
  // beat of the last one, so the pipeline is full at both ends.
  function automatic void report_slot_figure();
    int group_end [MAX_PRB];
    int groups;
    real cycles;
    groups = 0;
    for (int k = 0; k < prb_total; k++)
      if (prb_symbols[prb_order[k]] == 1 && prb_done[prb_order[k]]) begin
        group_end[groups] = prb_order[k];
        groups++;
      end
    if (groups < 2) begin
      fail($sformatf("slot run needs two complete 4, 4, 4, 1 groups, found %0d", groups));
      return;
    end
    cycles = cycles_between(last_time[group_end[0]], last_time[group_end[groups - 1]]) / (groups - 1);
    $display("FIGURE cycles_per_prb %0.1f", cycles);
    if (cycles > 2025.0)
      fail($sformatf("4, 4, 4, 1 slot takes %0.1f cycles per PRB, above 2025", cycles));
  endfunction

  function automatic void report_symbol_figures();
    int run_start;
    int run_length;
    int symbols;
    real cycles;
    run_start = 0;
    while (run_start < prb_total) begin
      symbols = prb_symbols[prb_order[run_start]];
      run_length = 1;
      while (run_start + run_length < prb_total && prb_symbols[prb_order[run_start + run_length]] == symbols)
        run_length++;
      if (run_length >= 2 && prb_done[prb_order[run_start]] && prb_done[prb_order[run_start + run_length - 1]]) begin
        cycles = cycles_between(last_time[prb_order[run_start]], last_time[prb_order[run_start + run_length - 1]]);
        $display("FIGURE cycles_per_re_s%0d %0.3f", symbols, cycles / (12 * symbols * (run_length - 1)));
      end
      run_start += run_length;
    end
  endfunction

  // output ready
  int ready_low_cycles = 0;
  int ready_drops = 0;
  bit ready_previous = 1'b0;
  int ready_run = 0;
  bit ready_level = 1'b1;
  int sweep_left = 0;

  // Drops of 1, 2 and 3 cycles at every phase of the 12-cycle RE slot, counted from the first beat
  // of a PRB. Drop j starts 24 j + j % 12 cycles after that beat and lasts 1 + j / 12 cycles.
  localparam int ALIGNED_DROPS = 36;
  localparam int ALIGNED_SPACING = 24;
  bit aligned_start = 1'b0;
  int aligned_cycle = -1;
  int aligned_sweeps = 0;

  always @(posedge clk) begin
    #0.001;
    if (random_ready && aligned_start && aligned_cycle < 0) begin
      aligned_cycle = 0;
      aligned_sweeps++;
    end
    aligned_start = 1'b0;

    if (stall_active || hold_stall) begin
      m_axis_tready = 1'b0;
    end else if (random_ready) begin
      if (aligned_cycle >= 0) begin
        int drop;
        int offset;
        drop = aligned_cycle / ALIGNED_SPACING;
        offset = aligned_cycle % ALIGNED_SPACING - drop % 12;
        m_axis_tready = !(offset >= 0 && offset <= drop / 12);
        aligned_cycle++;
        if (aligned_cycle == ALIGNED_DROPS * ALIGNED_SPACING)
          aligned_cycle = -1;
      end else if (sweep_left > 0) begin
        // one-cycle drops every 13 cycles walk across every phase of the 12- and 48-cycle schedules
        m_axis_tready = (sweep_left % 13) != 0;
        sweep_left--;
      end else if (ready_run > 0) begin
        m_axis_tready = ready_level;
        ready_run--;
      end else begin
        int roll;
        roll = $urandom_range(99);
        if (roll < 5) begin
          sweep_left = 13 * 48;
          m_axis_tready = 1'b1;
        end else if (ready_level) begin
          ready_level = 1'b0;
          if (roll < 45)
            ready_run = 1;
          else if (roll < 70)
            ready_run = $urandom_range(6, 2);
          else if (roll < 92)
            ready_run = $urandom_range(40, 7);
          else
            ready_run = $urandom_range(400, 100);
          m_axis_tready = 1'b0;
          ready_run--;
        end else begin
          ready_level = 1'b1;
          ready_run = roll < 30 ? $urandom_range(3, 1) : $urandom_range(60, 4);
          m_axis_tready = 1'b1;
          ready_run--;
        end
      end
    end else begin
      m_axis_tready = 1'b1;
    end
    if (!m_axis_tready)
      ready_low_cycles++;
    if (!m_axis_tready && ready_previous)
      ready_drops++;
    ready_previous = m_axis_tready;
  end

  // ring model
  logic [23:0] ring_expect [RING_SLOTS];
  logic [23:0] ring_mask [RING_SLOTS];
  realtime ring_return_time [RING_SLOTS];
  realtime frame_start_time = 0.0;
  int ring_sent = 0;
  int ring_returned = 0;
  int ring_dropped_from = 0;
  bit ring_lock = 1'b0;
  bit ring_cut_allowed = 1'b0;
  logic [23:0] rx_frame = '0;
  int rx_count = 0;
  logic [8:0] rx_held = '0;
  bit rx_held_pending = 1'b0;
  bit ring_rst_n_previous = 1'b0;

  logic [7:0] shadow_layers = 8'd4;
  logic [7:0] shadow_modulation = 8'h00;
  logic [7:0] shadow_llr_scale = 8'h10;
  bit expect_dropped = 1'b0;

  function automatic void shadow_defaults();
    shadow_layers = 8'd4;
    shadow_modulation = 8'h00;
    shadow_llr_scale = 8'h10;
  endfunction

  function automatic void shadow_write(input logic [7:0] address, input logic [7:0] data);
    if (address == REG_LAYERS && data >= 1 && data <= 4)
      shadow_layers = data;
    else if (address == REG_MODULATION)
      shadow_modulation = data;
    else if (address == REG_LLR_SCALE)
      shadow_llr_scale = data;
  endfunction

  function automatic logic [7:0] shadow_read(input logic [7:0] address);
    case (address)
      REG_LAYERS: return shadow_layers;
      REG_MODULATION: return shadow_modulation;
      REG_LLR_SCALE: return shadow_llr_scale;
      default: return 8'h00;
    endcase
  endfunction

  function automatic string frame_text(input logic [23:0] frame);
    string access;
    if (frame[20])
      access = "read";
    else
      access = "write";
    return $sformatf("hop %0d %s ack %0d address %02h data %02h", frame[19:16], access, frame[21], frame[15:8], frame[7:0]);
  endfunction

  // what the next node sees of a frame after it passed the design
  function automatic logic [23:0] forwarded(input logic [23:0] frame);
    logic [23:0] result;
    result = frame;
    if (!frame[21]) begin
      if (frame[19:16] != 4'd0) begin
        result[19:16] = frame[19:16] - 4'd1;
      end else begin
        result[21] = 1'b1;
        if (frame[20])
          result[7:0] = shadow_read(frame[15:8]);
      end
    end
    return result;
  endfunction

  function automatic void check_frame(input logic [23:0] frame);
    int slot;
    frames_checked++;
    if (ring_returned >= ring_sent) begin
      fail($sformatf("ring frame that was never sent: %s", frame_text(frame)));
      return;
    end
    // frames caught by a ring reset may be lost
    while (ring_returned < ring_dropped_from) begin
      slot = ring_returned % RING_SLOTS;
      if (((frame ^ ring_expect[slot]) & ring_mask[slot]) == 0)
        break;
      $display("bench: ring frame %0d lost in the ring reset", ring_returned);
      ring_returned++;
    end
    if (ring_returned >= ring_sent) begin
      fail($sformatf("ring frame that was never sent: %s", frame_text(frame)));
      return;
    end
    slot = ring_returned % RING_SLOTS;
    if (((frame ^ ring_expect[slot]) & ring_mask[slot]) != 0)
      fail($sformatf("ring frame %0d: got %s, expected %s", ring_returned, frame_text(frame), frame_text(ring_expect[slot])));
    ring_return_time[slot] = frame_start_time;
    ring_returned++;
  endfunction

  // next node: receive side of the ring
  always @(negedge ring_clk) begin
    if (ring_reset_acted) begin
      if ($isunknown({ring_in_ready, ring_out_valid}))
        fail($sformatf("unknown value on ring_in_ready or ring_out_valid (%b %b)", ring_in_ready, ring_out_valid));
      if (ring_out_valid && $isunknown({ring_out_first, ring_out_data}))
        fail("unknown value on ring_out data while ring_out_valid is high");
    end

    if (ring_quiet) begin
      if (ring_in_valid && ring_in_ready)
        fail("ring_in transfer while the ring is in reset");
      if (ring_in_ready)
        fail("ring_in_ready high while the ring is in reset");
      if (ring_out_valid)
        fail("ring_out_valid high while the ring is in reset");
    end

    if (rx_held_pending && ring_rst_n && ring_rst_n_previous) begin
      if (!ring_out_valid)
        fail("ring_out_valid fell before the byte was taken");
      else if ({ring_out_first, ring_out_data} !== rx_held)
        fail("ring_out byte changed while stalled");
    end
    rx_held_pending = ring_reset_acted && ring_out_valid && !ring_out_ready;
    rx_held = {ring_out_first, ring_out_data};
    ring_rst_n_previous = ring_rst_n;

    if (ring_reset_acted && ring_out_valid && ring_out_ready) begin
      if (ring_out_first) begin
        frame_start_time = $realtime - ring_period / 2.0;
        if (rx_count != 0) begin
          if (ring_cut_allowed)
            $display("bench: partial ring frame of %0d bytes dropped after the ring reset", rx_count);
          else
            fail($sformatf("ring frame cut after %0d bytes", rx_count));
        end
        rx_count = 0;
        if (ring_rst_n)
          ring_cut_allowed = 1'b0;
      end else if (rx_count == 0) begin
        fail("ring byte without a first byte");
      end
      if (ring_out_first || rx_count != 0) begin
        rx_frame = {rx_frame[15:0], ring_out_data};
        rx_count++;
        if (rx_count == 3) begin
          check_frame(rx_frame);
          rx_count = 0;
        end
      end
    end
  end

  // next node ready
  bit ring_ready_hold = 1'b0;

  always @(posedge ring_clk) begin
    #0.001;
    if (ring_ready_hold)
      ring_out_ready = 1'b0;
    else if (random_ring_ready)
      ring_out_ready = $urandom_range(99) < 70;
    else
      ring_out_ready = 1'b1;
  end

  // ring master
  // Ring inputs change only while ring_clk is high, so the negedge sample always
  // sees a byte before the edge that can take it.
  task automatic ring_acquire();
    while (ring_lock) begin
      @(posedge ring_clk);
      #0.001;
    end
    ring_lock = 1'b1;
    if (!ring_clk) begin
      @(posedge ring_clk);
      #0.001;
    end
  endtask

  task automatic ring_byte(input logic first, input logic [7:0] data);
    int waited;
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    waited = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_in_ready)
        break;
      waited++;
      if (waited == 2000) begin
        fail("ring_in_ready stayed low for 2000 ring cycles");
        finish_run();
      end
    end
    @(posedge ring_clk);
    #0.001;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // sends a frame and returns its number in the ring order
  task automatic ring_send(input logic [23:0] frame, input logic [23:0] expected, input logic [23:0] mask,
                           output int number);
    number = ring_sent;
    ring_expect[number % RING_SLOTS] = expected;
    ring_mask[number % RING_SLOTS] = mask;
    ring_sent++;
    ring_byte(1'b1, frame[23:16]);
    ring_byte(1'b0, frame[15:8]);
    ring_byte(1'b0, frame[7:0]);
  endtask

  task automatic ring_wait(input int number);
    int waited;
    waited = 0;
    while (ring_returned <= number) begin
      @(posedge ring_clk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("ring frame %0d did not come back within 2000 ring cycles", number));
        finish_run();
      end
    end
  endtask

  task automatic ring_transaction(input logic [23:0] frame, input logic [23:0] expected, input logic [23:0] mask);
    int number;
    ring_acquire();
    ring_send(frame, expected, mask, number);
    ring_lock = 1'b0;
    ring_wait(number);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [23:0] frame;
    frame = {8'h00, address, data};
    ring_transaction(frame, forwarded(frame), 24'hffffff);
    shadow_write(address, data);
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [7:0] value, input logic [7:0] mask);
    ring_transaction({8'h10, address, 8'h00}, {8'h30, address, value}, {16'hffff, mask});
  endtask

  // frames for other nodes, passing through the design
  function automatic logic [23:0] passing_frame();
    logic [3:0] hop;
    hop = 4'($urandom_range(15, 1));
    if ($urandom_range(3) == 0)
      return {2'b00, 1'b1, 1'($urandom_range(1)), 4'($urandom_range(15)), 8'($urandom), 8'($urandom)};
    return {2'b00, 1'b0, 1'($urandom_range(1)), hop, 8'($urandom), 8'($urandom)};
  endfunction

  bit stimulus_done = 1'b0;

  initial begin
    int number;
    logic [23:0] frame;
    wait (cases_loaded && ring_traffic);
    wait (ring_rst_n);
    while (!stimulus_done) begin
      repeat ($urandom_range(40, 10)) @(posedge ring_clk);
      #0.002;
      if (!ring_lock && ring_rst_n && ring_edges_high > RESET_LATENCY) begin
        ring_lock = 1'b1;
        frame = passing_frame();
        ring_send(frame, forwarded(frame), 24'hffffff, number);
        ring_lock = 1'b0;
      end
    end
  end

  // traffic of the other domain while a reset pin is low
  int input_beats_in_ring_reset = 0;
  int llr_beats_in_ring_reset = 0;
  int ring_bytes_in_core_reset = 0;

  always @(negedge clk)
    if (!ring_rst_n) begin
      if (s_axis_tvalid && s_axis_tready)
        input_beats_in_ring_reset++;
      if (m_axis_tvalid && m_axis_tready)
        llr_beats_in_ring_reset++;
    end

  always @(negedge ring_clk)
    if (!rst_n)
      ring_bytes_in_core_reset += (ring_in_valid && ring_in_ready) + (ring_out_valid && ring_out_ready);

  // Ring reset in the middle of the frame of a ring record, which is lost. In the
  // first variant the frame has two bytes inside the node. In the second a frame
  // for another node is held in the node and cut on ring_out by a stalled next node.
  int ring_resets_done = 0;

  task automatic ring_reset_cut(input int index);
    logic [143:0] record;
    logic [23:0] frame;
    int number;
    int waited;
    int next;
    record = in_mem[index];
    ring_acquire();
    if (ring_resets_done % 2 == 1) begin
      // the node must be empty before the next node stalls, or the frame below never gets in
      if (ring_sent > 0)
        ring_wait(ring_sent - 1);
      @(posedge ring_clk);
      #0.001;
      ring_ready_hold = 1'b1;
      frame = {2'b00, 1'b0, 1'b0, 4'd1, 8'h5a, 8'ha5};
      ring_send(frame, forwarded(frame), 24'hffffff, number);
      waited = 0;
      while (!ring_out_valid && waited < 20) begin
        @(posedge ring_clk);
        #0.001;
        waited++;
      end
      ring_ready_hold = 1'b0;
      @(posedge ring_clk);
      #0.001;
      ring_ready_hold = 1'b1;
    end

    frame = int'(record[143:140]) == KIND_COMMIT ? {8'h00, REG_COMMIT, 8'h00} : {8'h00, record[15:8], record[7:0]};
    ring_expect[ring_sent % RING_SLOTS] = forwarded(frame);
    ring_mask[ring_sent % RING_SLOTS] = 24'hffffff;
    ring_sent++;
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = frame[23:16];
    for (int b = 1; b <= 2; b++) begin
      waited = 0;
      forever begin
        @(negedge ring_clk);
        if (ring_in_ready || waited == 50)
          break;
        waited++;
      end
      @(posedge ring_clk);
      #0.001;
      ring_in_first = 1'b0;
      ring_in_data = b == 1 ? frame[15:8] : frame[7:0];
    end
    $display("bench: ring reset in the frame %s, %0d frames in flight", frame_text(frame), ring_sent - ring_returned);
    ring_rst_n = 1'b0;
    ring_dropped_from = ring_sent;
    ring_cut_allowed = 1'b1;
    shadow_defaults();

    // With only shadow writes before the next first beat, that beat can be offered now, so its
    // PRB waits for a snapshot through the ring reset and gets the defaults as the case expects.
    next = index + 1;
    while (next <= in_count && int'(in_mem[next][143:140]) == KIND_WRITE)
      next++;
    if (next <= in_count && int'(in_mem[next][143:140]) == KIND_BEAT && in_mem[next][128]) begin
      early_index = next;
      early_taken = 1'b0;
      fork
        offer_early(next);
      join_none
    end
    repeat (RESET_LATENCY) @(posedge ring_clk);
    #0.001;
    ring_in_valid = 1'b0;
    repeat (3) @(posedge ring_clk);
    #0.001;
    ring_ready_hold = 1'b0;
    $display("bench: %0d input beats and %0d LLR beats transferred while ring_rst_n was low",
             input_beats_in_ring_reset, llr_beats_in_ring_reset);
    input_beats_in_ring_reset = 0;
    llr_beats_in_ring_reset = 0;
    ring_rst_n = 1'b1;
    ring_release_pending = 1'b1;
    ring_resets_done++;
    ring_lock = 1'b0;
  endtask

  // Each reset in a run is followed by an access in the first cycle after its release: an input beat
  // for a core reset and a ring byte for a ring reset, which the port may take only once it is ready.
  always @(posedge clk)
    if (core_release_pending) begin
      core_release_pending = 1'b0;
      if (!s_axis_tvalid)
        fail("no input beat offered in the first core cycle after the core reset");
      else
        $display("bench: input beat offered in the first core cycle after the core reset, first-beat flag %0d",
                 s_axis_tuser[0]);
    end

  always @(posedge ring_clk)
    if (ring_release_pending) begin
      ring_release_pending = 1'b0;
      if (!ring_in_valid)
        fail("no ring byte offered in the first ring cycle after the ring reset");
      else
        $display("bench: ring byte %02h offered in the first ring cycle after the ring reset", ring_in_data);
    end

  // input stream
  task automatic core_step();
    @(posedge clk);
    #0.001;
  endtask

  int early_index = 0;
  bit early_taken = 1'b0;

  task automatic note_first_beat(input logic [143:0] record);
    input_sequence = int'(record[139:130]);
    if (exp_beats[input_sequence] == 0)
      expect_dropped = 1'b1;
  endtask

  task automatic offer_early(input int index);
    core_step();
    offer_beat(in_mem[index]);
    forever begin
      @(negedge clk);
      if (s_axis_tready)
        break;
    end
    note_first_beat(in_mem[index]);
    $display("bench: first beat of PRB %0d taken %s", input_sequence,
             ring_rst_n ? "after the ring reset" : "during the ring reset");
    core_step();
    s_axis_tvalid = 1'b0;
    early_taken = 1'b1;
  endtask

  task automatic offer_beat(input logic [143:0] record);
    s_axis_tdata = record[127:0];
    s_axis_tuser = record[128];
    s_axis_tlast = record[129];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_beat(input logic [143:0] record);
    while (pause_request) begin
      s_axis_tvalid = 1'b0;
      core_step();
    end
    if (random_gaps && $urandom_range(99) < 12) begin
      s_axis_tvalid = 1'b0;
      repeat ($urandom_range(99) < 8 ? $urandom_range(120, 20) : $urandom_range(6, 1)) core_step();
    end
    offer_beat(record);
    forever begin
      @(negedge clk);
      if (s_axis_tready)
        break;
    end
    if (record[128])
      note_first_beat(record);
    core_step();
    s_axis_tvalid = 1'b0;
  endtask

  // timed COMMIT
  // A COMMIT record with bit 32 set that follows a first beat races that beat. Bits [31:16] hold the
  // ring cycles from offering the beat to sending the frame (negative: the frame goes first), and a
  // nonzero [47:40] runs the core clock at that period in ns through the handshake. With bit 33 set the
  // frame is sent once the beat is taken, so that it takes effect inside the snapshot hold, and bit 34
  // also holds m_axis_tready low from the fourth core cycle after the beat until long after the COMMIT.
  function automatic bit is_timed_commit(input logic [143:0] record);
    return int'(record[143:140]) == KIND_COMMIT && record[32];
  endfunction

  // cycles of the stall through a snapshot hold in which m_axis holds a beat, so the pipeline is stalled
  int hold_stall_cycles = 0;

  always @(negedge clk)
    if (hold_stall && m_axis_tvalid && !m_axis_tready)
      hold_stall_cycles++;

  function automatic string held_text(input bit held);
    if (held)
      return ", inside the snapshot hold";
    return "";
  endfunction

  // A racing PRB lists the new set in out.hex and the old one in out_alt.hex. A held COMMIT has one
  // listing, the old set.
  function automatic void report_timed_commit(input int prb);
    bit old_set;
    old_set = prb_took_alt[prb] || commit_held[prb];
    $display("bench: PRB %0d took the %s set, COMMIT %0.1f cycles after its first beat at a core clock of %0.3f ns%s",
             prb, old_set ? "old" : "new", commit_cycles[prb], commit_period[prb], held_text(commit_held[prb]));
    if (commit_held[prb])
      timed_held++;
    if (old_set)
      timed_old++;
    else
      timed_new++;
    if (commit_early[prb])
      timed_early++;
    if (commit_early[prb] && old_set)
      fail($sformatf("PRB %0d took the old set, but the COMMIT took effect %0.1f cycles after its first beat, within 3 core and 2 ring cycles",
                     prb, commit_cycles[prb]));
    if (commit_late[prb])
      timed_late++;
    if (commit_late[prb] && !old_set)
      fail($sformatf("PRB %0d took the new set, but the COMMIT took effect %0.1f cycles after its first beat, past 3 core and 3 ring cycles",
                     prb, commit_cycles[prb]));
  endfunction

  task automatic send_timed_first(input logic [143:0] record, input logic [143:0] commit);
    int offset;
    int number;
    int waited;
    int prb;
    int ready_low_before;
    realtime accepted;
    realtime effect;
    realtime hold_start;
    realtime hold_end;
    bit held;
    bit stalled;
    bit beat_taken;
    offset = int'($signed(commit[31:16]));
    prb = int'(record[139:130]);
    held = commit[33];
    stalled = commit[34];

    waited = 0;
    while (!s_axis_tready && waited < 20000) begin
      core_step();
      waited++;
    end

    // the stall needs LLR beats of an earlier PRB on their way out
    waited = 0;
    while (stalled && !m_axis_tvalid && waited < 20000) begin
      core_step();
      waited++;
    end
    if (commit[47:40] != 0) begin
      clk_period = real'(commit[47:40]);
      repeat (2) core_step();
    end

    ring_acquire();
    ready_low_before = ready_low_cycles;
    beat_taken = 1'b0;
    fork
      begin
        // a held frame starts at the first ring edge 3 core cycles after the beat, so it takes effect
        // 3 ring cycles later, after the copy and inside the hold
        if (held) begin
          wait (beat_taken);
          do begin
            @(posedge ring_clk);
            #0.001;
          end while ($realtime < accepted + 3.0 * clk_period);
        end else if (offset > 0) begin
          repeat (offset) begin
            @(posedge ring_clk);
            #0.001;
          end
        end
        ring_send({8'h00, REG_COMMIT, 8'h00}, forwarded({8'h00, REG_COMMIT, 8'h00}), 24'hffffff, number);
      end
      begin
        if (offset < 0)
          repeat (-offset) begin
            @(posedge ring_clk);
            #0.001;
          end
        core_step();
        offer_beat(record);
        forever begin
          @(negedge clk);
          if (s_axis_tready)
            break;
        end
        accepted = $realtime + clk_period / 2.0;
        beat_taken = 1'b1;
        note_first_beat(record);
        core_step();
        s_axis_tvalid = 1'b0;
        if (stalled) begin
          repeat (2) core_step();
          hold_stall = 1'b1;
          hold_stall_cycles = 0;
        end
      end
    join
    ring_lock = 1'b0;
    ring_wait(number);
    effect = ring_return_time[number % RING_SLOTS];

    // The copy comes by 3 Tc + 3 Tr after the beat, and the acknowledge falls at least 2 Tc + 2 Tr after
    // the copy, 2 Tc for the core to take it and 2 Tr for the ring domain to see the request fall.
    if (held) begin
      hold_start = accepted + 3.0 * clk_period + 3.0 * ring_period;
      hold_end = accepted + 5.0 * clk_period + 4.0 * ring_period;
      commit_held[prb] = 1'b1;
      if (effect <= hold_start || effect > hold_end)
        fail($sformatf("PRB %0d: the held COMMIT took effect %0.1f ns after its first beat, outside the hold from %0.1f to %0.1f ns",
                       prb, effect - accepted, hold_start - accepted, hold_end - accepted));
    end
    if (stalled) begin
      repeat (300) core_step();
      hold_stall = 1'b0;
      if (hold_stall_cycles < 200)
        fail($sformatf("PRB %0d: m_axis held a beat in only %0d cycles of the stall through the snapshot hold",
                       prb, hold_stall_cycles));
      else
        $display("bench: PRB %0d: m_axis held a beat for %0d cycles through the snapshot hold", prb, hold_stall_cycles);
    end

    commit_timed[prb] = 1'b1;
    commit_early[prb] = effect < accepted + 3.0 * clk_period + 2.0 * ring_period;

    // the late bound assumes an idle input stream, as here, and no stall, because every stalled cycle moves it
    commit_late[prb] = effect > accepted + 3.0 * clk_period + 3.0 * ring_period && ready_low_cycles == ready_low_before;
    commit_cycles[prb] = (effect - accepted) / clk_period;
    commit_period[prb] = clk_period;
    repeat (20) core_step();
    clk_period = clk_nominal;
  endtask

  function automatic int next_packet(input int index);
    int i;
    i = index;
    while (i <= in_count && int'(in_mem[i][143:140]) == KIND_BEAT && !in_mem[i][128])
      i++;
    return i;
  endfunction

  // The port may take beats until the reset has reached it, so the next first beat
  // is offered only from then on, through the rest of the reset and its release.
  task automatic core_reset_cut(input int index, input int cycles, input bit strays, output int resume);
    int waited;
    int previous;
    s_axis_tvalid = 1'b0;

    // pause mid-packet until the PRB before the cut one is half out, so the reset also cuts an LLR packet
    previous = input_sequence - 1;
    waited = 0;
    while (previous >= 0 && exp_beats[previous] != 0 && !prb_done[previous] && waited < 20000) begin
      if (head < prb_total && prb_order[head] == previous && beat_index >= exp_beats[previous] / 2)
        break;
      core_step();
      waited++;
    end

    rst_n = 1'b0;
    resume = strays ? index + 1 : next_packet(index + 1);
    if (strays)
      $display("bench: core reset for %0d cycles after record %0d (PRB %0d), resuming with the rest of the cut packet",
               cycles, index, input_sequence);
    else
      $display("bench: core reset for %0d cycles after record %0d (PRB %0d), resuming with the next first beat",
               cycles, index, input_sequence);
    repeat (RESET_LATENCY) core_step();
    if (resume <= in_count && int'(in_mem[resume][143:140]) == KIND_BEAT)
      offer_beat(in_mem[resume]);

    // long reset: STATUS must report the core in reset
    if (cycles > 100) begin
      repeat (40) core_step();
      ring_read_check(REG_STATUS, 8'h01, 8'hff);
      core_step();
    end
    while (core_edges_low < cycles)
      core_step();

    drop_in_flight();
    expect_dropped = 1'b0;
    $display("bench: %0d ring bytes transferred while rst_n was low", ring_bytes_in_core_reset);
    ring_bytes_in_core_reset = 0;
    rst_n = 1'b1;
    core_release_pending = 1'b1;
  endtask

  // A core reset cuts a PRB while its snapshot is in flight, and the next PRB's first beat is offered
  // through the reset. The first two bytes of the COMMIT frame are sent before the cut PRB, and the
  // last one only after that beat is taken, so the COMMIT takes effect well before the first bound.
  task automatic core_reset_race(input int index, input int delay, input int cycles, output int resume);
    logic [23:0] frame;
    int number;
    int first;
    int prb;
    int previous;
    realtime accepted;
    realtime effect;
    first = next_packet(index + 1);
    prb = int'(in_mem[first][139:130]);

    // the PRB before must be out, or the reset would drop it unchecked
    previous = int'(in_mem[index][139:130]) - 1;
    while (previous >= 0 && !prb_done[previous] && !prb_dropped[previous])
      core_step();

    frame = {8'h00, REG_COMMIT, 8'h00};
    ring_acquire();
    number = ring_sent;
    ring_expect[number % RING_SLOTS] = forwarded(frame);
    ring_mask[number % RING_SLOTS] = 24'hffffff;
    ring_sent++;
    ring_byte(1'b1, frame[23:16]);
    ring_byte(1'b0, frame[15:8]);

    send_beat(in_mem[index]);
    repeat (delay) core_step();
    rst_n = 1'b0;
    $display("bench: core reset for %0d cycles from %0d cycles after the first beat of PRB %0d", cycles, delay,
             input_sequence);
    repeat (RESET_LATENCY) core_step();
    offer_beat(in_mem[first]);
    while (core_edges_low < cycles)
      core_step();
    drop_in_flight();
    expect_dropped = 1'b0;
    rst_n = 1'b1;
    core_release_pending = 1'b1;

    forever begin
      @(negedge clk);
      if (s_axis_tready)
        break;
    end
    accepted = $realtime + clk_period / 2.0;
    note_first_beat(in_mem[first]);
    core_step();
    s_axis_tvalid = 1'b0;
    if (!ring_clk) begin
      @(posedge ring_clk);
      #0.001;
    end
    ring_byte(1'b0, frame[7:0]);
    ring_lock = 1'b0;
    ring_wait(number);
    effect = ring_return_time[number % RING_SLOTS];

    commit_timed[prb] = 1'b1;
    commit_early[prb] = effect < accepted + 3.0 * clk_period + 2.0 * ring_period;
    commit_cycles[prb] = (effect - accepted) / clk_period;
    commit_period[prb] = clk_period;
    $display("bench: first beat of PRB %0d taken %0.1f cycles after rst_n rose, COMMIT %0.1f cycles after it",
             prb, (accepted - release_time) / clk_period, commit_cycles[prb]);
    if (!commit_early[prb])
      fail($sformatf("PRB %0d: the COMMIT took effect %0.1f cycles after its first beat, not within 3 core and 2 ring cycles",
                     prb, commit_cycles[prb]));
    core_step();
    resume = first + 2;
  endtask

  int record_index = 1;

  initial begin
    logic [143:0] record;
    bit is_core_reset;
    int reset_cycles;
    bit reset_strays;

    wait (cases_loaded);
    repeat (4) @(posedge ring_clk);
    #0.001;
    ring_rst_n = 1'b1;
    repeat (20) core_step();
    rst_n = 1'b1;
    repeat (4) core_step();

    while (record_index <= in_count) begin
      record = in_mem[record_index];
      is_core_reset = 1'b0;
      for (int r = 0; r < core_reset_total; r++)
        if (core_reset_after[r] == record_index) begin
          is_core_reset = 1'b1;
          reset_cycles = core_reset_cycles[r];
          reset_strays = core_reset_strays[r];
        end
      begin
        bit is_ring_reset;
        is_ring_reset = 1'b0;
        for (int r = 0; r < ring_reset_total; r++)
          if (ring_reset_at[r] == record_index)
            is_ring_reset = 1'b1;
        if (is_ring_reset) begin
          ring_reset_cut(record_index);
          core_step();
          record_index++;
          continue;
        end
      end

      begin
        int race;
        race = -1;
        for (int r = 0; r < race_total; r++)
          if (race_at[r] == record_index)
            race = r;
        if (race >= 0) begin
          core_reset_race(record_index, race_delay[race], race_cycles[race], record_index);
          continue;
        end
      end

      // first beat already offered during a ring reset
      if (record_index == early_index) begin
        while (!early_taken)
          core_step();
        early_index = 0;
        record_index++;
        continue;
      end

      case (int'(record[143:140]))
        KIND_BEAT: begin
          if (record[128] && record_index < in_count && is_timed_commit(in_mem[record_index + 1])) begin
            send_timed_first(record, in_mem[record_index + 1]);
            record_index++;
          end else begin
            send_beat(record);
          end
        end
        KIND_WRITE: begin
          ring_write(record[15:8], record[7:0]);
          core_step();
        end
        KIND_COMMIT: begin
          ring_write(REG_COMMIT, 8'h00);
          core_step();
        end
        KIND_GAP: begin
          repeat (int'(record[15:0])) begin
            core_step();
            progress_cycles = 0;
          end
        end
        default: fail($sformatf("in.hex record %0d has unknown kind %0d", record_index, record[143:140]));
      endcase

      if (is_core_reset)
        core_reset_cut(record_index, reset_cycles, reset_strays, record_index);
      else
        record_index++;
    end
    s_axis_tvalid = 1'b0;
    stimulus_done = 1'b1;
  end

  // workload stall window
  // Both streams stop at once. A beat already offered stays offered until it is taken, as the
  // stream protocol requires, and no further beat is offered until the stall ends.
  int stall_input_transfers = 0;

  always @(negedge clk)
    if (stall_active && s_axis_tvalid && s_axis_tready)
      stall_input_transfers++;

  initial begin
    wait (stall_request);
    pause_request = 1'b1;
    stall_active = 1'b1;
    core_step();

    // the window is meant for a full pipeline, with the array and the ingest busy behind the output
    if (head >= prb_total || input_sequence < prb_order[head] + 2)
      fail($sformatf("stall starts with the first beat of PRB %0d taken and PRB %0d at the output", input_sequence,
                     head < prb_total ? prb_order[head] : -1));
    repeat (64) core_step();
    $display("FIGURE stall_start_ns %0.3f", $realtime);
    repeat (STALL_CYCLES) core_step();
    $display("FIGURE stall_end_ns %0.3f", $realtime);
    $display("bench: stall with PRB %0d at the output, %0d input beats taken after it began, input beat %s",
             prb_order[head], stall_input_transfers, s_axis_tvalid ? "still offered" : "not offered");
    stall_active = 1'b0;
    stall_done = 1'b1;
    pause_request = 1'b0;
  end

  // end of run
  initial begin
    wait (stimulus_done);
    while (!all_expected_done() || (stall_request && !stall_done))
      core_step();
    repeat (1000) core_step();

    // register read-back
    ring_read_check(REG_LAYERS, shadow_read(REG_LAYERS), 8'hff);
    ring_read_check(REG_MODULATION, shadow_read(REG_MODULATION), 8'hff);
    ring_read_check(REG_LLR_SCALE, shadow_read(REG_LLR_SCALE), 8'hff);
    ring_read_check(REG_COMMIT, 8'h00, 8'hff);
    ring_read_check(REG_STATUS, {6'b0, expect_dropped, 1'b0}, 8'hff);
    ring_write(REG_STATUS, 8'hff);
    ring_write(REG_UNUSED, 8'ha5);
    ring_read_check(REG_STATUS, {6'b0, expect_dropped, 1'b0}, 8'hff);
    ring_read_check(REG_UNUSED, 8'h00, 8'hff);

    // unused addresses whose low bits match a register
    foreach (ALIASES[k])
      ring_write(ALIASES[k], 8'(k + 1));
    foreach (ALIASES[k])
      ring_read_check(ALIASES[k], 8'h00, 8'hff);
    ring_read_check(REG_LAYERS, shadow_read(REG_LAYERS), 8'hff);
    ring_read_check(REG_MODULATION, shadow_read(REG_MODULATION), 8'hff);
    ring_read_check(REG_LLR_SCALE, shadow_read(REG_LLR_SCALE), 8'hff);
    repeat (200) core_step();

    if (test_name == "slot4441")
      report_slot_figure();
    if (test_name == "symbols")
      report_symbol_figures();
    $display("bench: %0d PRBs completed, %0d taken from out_alt.hex", prbs_completed, count_alt());
    if (timed_old + timed_new < race_total)
      fail($sformatf("%0d of %0d PRBs after a core reset completed", timed_old + timed_new, race_total));
    if (timed_old + timed_new > 0)
      $display("bench: timed COMMIT sweep, %0d PRBs took the old set and %0d the new set, %0d bound to the new and %0d to the old by their timing, %0d inside the snapshot hold",
               timed_old, timed_new, timed_early, timed_late, timed_held);
    if (random_ready)
      $display("bench: m_axis_tready low in %0d of %0d cycles, in %0d drops, %0d aligned sweeps",
               ready_low_cycles, run_cycles, ready_drops, aligned_sweeps);
    finish_run();
  end

  function automatic int count_alt();
    int count;
    count = 0;
    for (int i = 0; i < MAX_PRB; i++)
      count += prb_took_alt[i];
    return count;
  endfunction

  // watchdog
  int run_cycles = 0;

  initial begin
    wait (cases_loaded);
    forever begin
      core_step();
      run_cycles++;
      if (run_cycles > 2000000) begin
        fail("run longer than 2000000 cycles");
        finish_run();
      end
      if (progress_cycles > 40000) begin
        int prb;
        start_prb_if_needed();
        prb = head < prb_total ? prb_order[head] : -1;
        fail($sformatf("no stream transfer for 40000 cycles: record %0d of %0d sent, PRB %0d has %0d of %0d beats",
                       record_index, in_count, prb, beat_index, prb >= 0 ? exp_beats[prb] : 0));
        finish_run();
      end
    end
  end

endmodule
