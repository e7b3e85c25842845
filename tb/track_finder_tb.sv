module track_finder_tb;

  import track_finder_pkg::*;

  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_PERIOD_PS = 10000;
  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int INFO_ENTRIES = 64;
  localparam logic [35:0] INFO_MISSING = {4'hf, 32'd0};

  localparam logic [15:0] RUN_CONTROL = 16'h0000;
  localparam logic [15:0] THRESHOLD = 16'h0002;
  localparam logic [15:0] MIN_HITS = 16'h0003;
  localparam logic [15:0] WEIGHT_DATA = 16'h0010;
  localparam logic [15:0] EVENT_COUNT = 16'h0020;
  localparam logic [31:0] MIN_HITS_RESET = 32'h3;
  localparam logic [31:0] RUN_START = 32'h1;
  localparam logic [31:0] STOP_REQUEST = 32'h2;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic hit_tvalid;
  logic [63:0] hit_tdata;
  logic [7:0] hit_tkeep;
  logic hit_tlast;
  logic hit_tready;
  logic track_tvalid;
  logic [63:0] track_tdata;
  logic track_tlast;
  logic track_tready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  track_finder dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_tvalid(hit_tvalid),
    .hit_tdata(hit_tdata),
    .hit_tkeep(hit_tkeep),
    .hit_tlast(hit_tlast),
    .hit_tready(hit_tready),
    .track_tvalid(track_tvalid),
    .track_tdata(track_tdata),
    .track_tlast(track_tlast),
    .track_tready(track_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint clk_cycle;

  hit_source source (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(clk_cycle),
    .hit_tvalid(hit_tvalid),
    .hit_tdata(hit_tdata),
    .hit_tkeep(hit_tkeep),
    .hit_tlast(hit_tlast),
    .hit_tready(hit_tready)
  );

  track_sink sink (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(clk_cycle),
    .track_tvalid(track_tvalid),
    .track_tdata(track_tdata),
    .track_tlast(track_tlast),
    .track_tready(track_tready)
  );

  ring_master master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  string test;
  string directory;
  string step;
  int unsigned seed;
  logic [31:0] random_state;
  real period_ns;
  int period_ps;
  int ring_phase_ps;
  logic [31:0] info [INFO_ENTRIES];
  logic [35:0] info_buffer [INFO_ENTRIES + 1];
  int guard_generation;
  int rst_low_edges;
  int ring_rst_low_edges;
  bit rst_released;
  bit ring_rst_released;
  realtime rst_fall_time;
  realtime ring_rst_fall_time;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_cycle = 0;
    step = "start";
    guard_generation = 0;
    rst_low_edges = 0;
    ring_rst_low_edges = 0;
    rst_released = 1'b0;
    ring_rst_released = 1'b0;
    rst_fall_time = 0.0;
    ring_rst_fall_time = 0.0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "full_load";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.88889;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    random_state = scramble(32'h3c6ef372 ^ seed);
    ring_phase_ps = 3700;
    if (test == "both_resets") begin
      ring_phase_ps = 1000 + int'(random_state % 8000);
    end
    directory = $sformatf("tests/cases/%s", test);
  end

  // clocks; the ring clock starts with an offset so that its edges do not line up with clk
  initial begin
    #1ps;
    forever begin
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(ring_phase_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #((RING_PERIOD_PS / 2) * 1ps) ring_clk = 1'b0;
      #((RING_PERIOD_PS / 2) * 1ps);
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  task automatic fail(input string message);
    $display("error at %0.3f ns in %s: %s", $realtime / 1ns, step, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned next_random();
    random_state = scramble(random_state);
    return random_state;
  endfunction

  // outputs in reset, at every edge after the reset falls; an edge at the very time of the fall is left out. The
  // power-on reset has no fall and is judged from its fourth clk and third ring_clk edge, because a gate-level
  // run starts from random register states and a gated output register clears at its first gated edge.
  always @(posedge clk) begin
    if (!rst_n && $realtime > rst_fall_time && (rst_released || rst_low_edges >= 3)) begin
      if (hit_tready) begin
        fail("hit_tready high in core reset");
      end
      if (track_tvalid) begin
        fail("track_tvalid high in core reset");
      end
    end
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    rst_released = rst_released || rst_n;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && $realtime > ring_rst_fall_time && (ring_rst_released || ring_rst_low_edges >= 2)
        && ring_out_valid) begin
      fail("ring_out_valid high in ring reset");
    end
    ring_rst_low_edges = ring_rst_n ? 0 : ring_rst_low_edges + 1;
    ring_rst_released = ring_rst_released || ring_rst_n;
  end

  // watchdog
  initial begin
    longint mark;
    longint last_mark;
    realtime last_change;
    last_mark = -1;
    last_change = 0.0;
    forever begin
      #1us;
      mark = longint'(source.accepted) + longint'(sink.received) + longint'(master.landed);
      if (mark != last_mark) begin
        last_mark = mark;
        last_change = $realtime;
      end else if ($realtime - last_change > 50us) begin
        $display("watchdog: source at beat %0d of %0d (tvalid %0d, hit_tready %0d), sink has %0d words (done %0d)",
                 source.position, source.length, hit_tvalid, hit_tready, sink.received, sink.complete);
        $display("watchdog: ring batch %0d of %0d frames landed, %0d on the ring, %0d retries, %0d lost",
                 master.finals, master.job_total, master.flight_size, master.retries, master.lost);
        fail("no beat, track word or ring access for 50 us");
      end
      if ($realtime > 4ms) begin
        fail("run longer than 4 ms");
      end
    end
  end

  // vectors
  task automatic load_info();
    string path;
    int count;
    path = $sformatf("%s/info.hex", directory);
    for (int i = 0; i <= INFO_ENTRIES; i++) begin
      info_buffer[i] = INFO_MISSING;
    end
    $readmemh(path, info_buffer);
    if (info_buffer[0] == INFO_MISSING) begin
      fail($sformatf("cannot read %s", path));
    end
    count = int'(info_buffer[0][31:0]);
    if (count < 12 || count >= INFO_ENTRIES) begin
      fail($sformatf("%s: count %0d", path, count));
    end
    for (int i = 0; i <= count; i++) begin
      if (info_buffer[i] == INFO_MISSING) begin
        fail($sformatf("%s: count says %0d entries, file ends after %0d", path, count, i - 1));
      end
      info[i] = info_buffer[i][31:0];
    end
  endtask

  task automatic load_phase(input int phase, input string name);
    master.load_frames(directory, phase, name);
    master.load_counts(directory, phase, name);
    source.load(directory, phase, name);
    sink.load(directory, phase, name);
  endtask

  // resets; the time of each fall is noted ahead of it, so that a check on a clock edge at that time skips it
  task automatic assert_core_reset();
    rst_fall_time = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic assert_ring_reset();
    ring_rst_fall_time = $realtime;
    ring_rst_n = 1'b0;
  endtask

  task automatic power_on();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // the hit port must stay shut from now until the next run start has gone out on the ring
  task automatic guard_port();
    int generation;
    int starts;
    guard_generation = guard_generation + 1;
    generation = guard_generation;
    starts = master.starts_sent;
    source.must_stay_closed = 1'b1;
    fork
      begin
        while (master.starts_sent == starts && guard_generation == generation) begin
          @(posedge ring_clk);
        end
        if (guard_generation == generation) begin
          source.must_stay_closed = 1'b0;
        end
      end
    join_none
  endtask

  task automatic arm_source(input int phase, input bit empty_first, input bit with_gaps);
    source.clear();
    if (empty_first) begin
      source.push_empty();
    end
    source.push_phase(phase);
    source.go(with_gaps);
  endtask

  // core reset of the minimum length; the next phase's first beat is offered in the first cycle after it
  task automatic core_reset(input int next_phase);
    @(negedge clk);
    assert_core_reset();
    source.abandon();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    guard_port();
    sink.expect_phase(next_phase);
    arm_source(next_phase, 1'b1, 1'b0);
    rst_n = 1'b1;
  endtask

  // the same with a link that is not reset: it holds the beat in hand across the reset and then sends the rest of
  // the cut event, which the core must discard, ahead of the next phase
  task automatic core_reset_in_event(input int next_phase);
    int cut;
    int remaining;
    @(negedge clk);
    assert_core_reset();
    source.through_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    guard_port();
    sink.expect_phase(next_phase);
    cut = source.position - source.first_counted;
    source.continue_with(next_phase, remaining);
    if (remaining == 0) begin
      fail($sformatf("the core reset fell between events, before beat %0d of the phase, not inside one", cut));
    end
    $display("core reset cut an event before beat %0d of the phase, with %0d beats of it still to come", cut,
             remaining);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    assert_core_reset();
    source.abandon();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // both resets asserted together, each held for its own minimum
  task automatic both_resets();
    assert_core_reset();
    assert_ring_reset();
    source.abandon();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        sink.expect_nothing();
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_ring_cycle(input longint number);
    while (master.cycle < number) begin
      @(negedge ring_clk);
    end
  endtask

  // returns on the falling edge after the batch's first byte was sampled
  task automatic wait_first_byte();
    while (master.batch_first_cycle < 0) begin
      @(negedge ring_clk);
    end
    wait_ring_cycle(master.batch_first_cycle);
  endtask

  // ring batches
  task automatic send_frames(input int phase, input string name);
    master.clear();
    master.add_phase_frames(phase, 0, master.frame_total[phase] - 1, name);
    master.run();
  endtask

  task automatic read_counts(input int phase, input string name);
    master.clear();
    master.add_phase_counts(phase, name);
    master.run();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input string origin);
    master.clear();
    master.add_write(address, data, origin);
    master.run();
  endtask

  task automatic write_and_check(input logic [15:0] address, input logic [31:0] data, input string origin);
    master.clear();
    master.add_write(address, data, origin);
    master.add_read(address, data, 1'b1, {origin, ", read back"});
    master.run();
  endtask

  task automatic read_status(output logic [31:0] status);
    master.clear();
    master.add_read(RUN_CONTROL, 32'h0, 1'b0, "RUN_STATUS read");
    master.run();
    status = master.reply_data(0);
  endtask

  task automatic wait_run_end(input int limit = 2000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls = polls + 1;
      if (polls > limit) begin
        fail($sformatf("RUN_STATUS still %08h after %0d reads", status, polls));
      end
    end while (status[0]);
    $display("run ended at RUN_STATUS read %0d", polls);
  endtask

  task automatic wait_tracks();
    while (!sink.complete) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_beats(input int count);
    while (source.position < source.first_counted + count) begin
      @(posedge clk);
    end
  endtask

  // figures; the window runs from the first counted beat to the last word of the last measured event
  task automatic print_rate(input string name);
    string ends;
    int events;
    longint window;
    events = int'(info[3]);
    if (events < 1 || events > sink.events_seen) begin
      fail($sformatf("info.hex measures %0d events, %0d arrived", events, sink.events_seen));
    end
    window = sink.event_end_cycle[events - 1] - source.first_cycle;
    ends = "";
    for (int e = 0; e < events; e++) begin
      ends = {ends, $sformatf(" %0d", sink.event_end_cycle[e] - source.first_cycle)};
    end
    $display("events closed at cycles%s after the first beat", ends);
    $display("measured %0d edges of %0d events in %0d cycles", info[4], events, window);
    $display("FIGURE %s %0.1f", name, real'(info[4]) * 1000.0 / real'(window));
  endtask

  task automatic print_window(input string prefix);
    $display("FIGURE %s_start_ns %0.3f", prefix, source.first_time / 1ns);
    $display("FIGURE %s_end_ns %0.3f", prefix, sink.event_end_time[int'(info[3]) - 1] / 1ns);
  endtask

  task automatic first_phase(input bit with_gaps);
    sink.expect_phase(A);
    arm_source(A, 1'b1, with_gaps);
    guard_port();
    step = "power-on reset";
    power_on();
    step = "configuration";
    send_frames(A, "a");
  endtask

  // one configuration, one traffic phase, then the register reads
  task automatic plain_case(input bit with_gaps, input bit random_ready);
    load_phase(A, "a");
    source.seed(seed);
    sink.seed(seed);
    sink.set_random_ready(random_ready);
    first_phase(with_gaps);
    step = "traffic";
    wait_tracks();
    step = "register reads";
    read_counts(A, "a");
  endtask

  // DR-12: idle power window, ring running and no hits
  task automatic idle_case();
    realtime idle_start;
    realtime idle_end;
    load_phase(A, "a");
    load_phase(B, "b");
    first_phase(1'b0);
    while (!source.finished()) begin
      @(posedge clk);
    end
    read_counts(A, "a");
    #1us;
    step = "idle";
    idle_start = $realtime;
    send_frames(B, "b");
    idle_end = $realtime;
    if (idle_end - idle_start < 20us) begin
      fail($sformatf("frames_b filled only %0.3f ns of idle", (idle_end - idle_start) / 1ns));
    end
    read_counts(B, "b");
    $display("FIGURE idle_start_ns %0.3f", idle_start / 1ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end / 1ns);
  endtask

  // a core reset timed so that the next phase's first frame lands about as the reset ends
  task automatic core_reset_with_frame(input int next_phase, input string name, input bit in_event);
    master.clear();
    master.add_phase_frames(next_phase, 0, master.frame_total[next_phase] - 1, name);
    fork
      master.run();
      begin
        wait_first_byte();
        #(65ns - RESET_CYCLES * period_ps * 1ps);
        if (in_event) begin
          core_reset_in_event(next_phase);
        end else begin
          core_reset(next_phase);
        end
      end
    join
  endtask

  // the core reset alone, released in each clk cycle of a write's handshake up to the frame leaving and in every
  // fourth cycle of the return to zero; the next write must land, and a read behind every fourth write, which
  // always arrives after the release, must find the reset value
  task automatic core_reset_sweep();
    int sweeps;
    sweeps = 0;
    for (int offset = -4; offset < 120; offset += (offset < 72) ? 1 : 4) begin
      step = $sformatf("core reset released %0d cycles after the last byte of a write", offset);
      master.clear();
      master.add_write(WEIGHT_DATA + 16'(sweeps % 6), 32'h3c000000 | 32'(sweeps), "write at a core reset release");
      if (sweeps % 4 == 0) begin
        master.add_read(MIN_HITS, MIN_HITS_RESET, 1'b1, "MIN_HITS read behind it");
      end
      fork
        master.run();
        begin
          wait_first_byte();
          #(65ns + (offset - RESET_CYCLES) * period_ps * 1ps);
          core_reset_pulse();
        end
      join
      sweeps = sweeps + 1;
    end
    $display("%0d core resets swept over a ring access", sweeps);
  endtask

  // DR-2, DR-8, R2-5: core reset in traffic inside an event that the link goes on sending, released over a ring
  // access, and with every tile gated; DR-2, DR-10: then a stop, and the run must end, which needs every tile's
  // clk_en low again, so that no count of edges in a tile may outlive a reset that cut it
  task automatic core_reset_case();
    load_info();
    load_phase(A, "a");
    load_phase(B, "b");
    load_phase(C, "c");
    first_phase(1'b0);
    step = "traffic before the reset";
    wait_beats(int'(info[13]));
    repeat (7) @(posedge clk);
    step = "core reset in traffic";
    $display("core reset in traffic at %0.3f ns after %0d track words", $realtime / 1ns, sink.received);
    core_reset_with_frame(B, "b", 1'b1);
    step = "traffic after the reset";
    wait_tracks();
    read_counts(B, "b");
    step = "idle before the second reset";
    repeat (400) @(posedge clk);
    core_reset_sweep();
    step = "core reset with every tile gated";
    core_reset_with_frame(C, "c", 1'b0);
    step = "traffic after the second reset";
    wait_tracks();
    read_counts(C, "c");
    step = "stop after the core resets";
    write_register(RUN_CONTROL, STOP_REQUEST, "stop request after the core resets");
    // every track has left, so the run ends at the first reads (each about 0.22 us); 16 leaves room to spare
    wait_run_end(16);
  endtask

  // a ring reset released on one byte of back-to-back frames, then a write that must land
  task automatic ring_reset_at_byte(input int position, input int pair);
    longint release_cycle;
    master.clear();
    for (int f = 0; f < 4; f++) begin
      master.add_read(f == 0 ? RUN_CONTROL : EVENT_COUNT + 16'(f), 32'h0, 1'b0, "read around a ring reset");
    end
    master.add_phase_frames(B, 2 * pair, 2 * pair + 1, "b");
    fork
      master.run();
      begin
        wait_first_byte();
        release_cycle = master.batch_first_cycle + 9 * 2 + longint'(position);
        wait_ring_cycle(release_cycle - longint'(RING_RESET_CYCLES) - 1);
        assert_ring_reset();
        wait_ring_cycle(release_cycle - 1);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // a ring reset in one ring cycle of a write's handshake, the core half included
  task automatic ring_reset_in_transfer(input int offset, input int pair);
    master.clear();
    master.add_phase_frames(B, 2 * pair, 2 * pair + 1, "b");
    fork
      master.run();
      begin
        wait_first_byte();
        wait_ring_cycle(master.batch_first_cycle + 7 + longint'(offset) - 1);
        assert_ring_reset();
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // DR-9, DR-8: ring resets in a run, over a write's handshake and released on each byte of a frame
  task automatic ring_reset_case();
    logic [63:0] threshold;
    load_phase(A, "a");
    load_phase(B, "b");
    if (master.frame_total[B] < 16) begin
      fail("frames_b needs eight write and read pairs");
    end
    first_phase(1'b0);
    step = "ring resets in the run";
    while (!source.first_seen) begin
      @(posedge clk);
    end
    for (int position = 0; position < 8; position++) begin
      ring_reset_at_byte(position, position);
    end
    $display("ring resets on each byte done at %0.3f ns after %0d track words", $realtime / 1ns, sink.received);

    // the sweep ends on the last pair, whose value the register reads expect
    for (int offset = 0; offset < 20; offset++) begin
      ring_reset_in_transfer(offset, (offset + 4) % 8);
    end
    if (master.frame_total[B] > 16) begin
      master.clear();
      master.add_phase_frames(B, 16, master.frame_total[B] - 1, "b");
      master.run();
    end

    // frames for other chips pass with the hop count less one and no access; command bits 6:1 pass unchanged
    step = "frames for other chips";
    threshold = master.phase_frame(B, 14);
    master.clear();
    master.add({8'h01, 8'h01, THRESHOLD, 32'h00001234}, {8'h00, 8'h01, THRESHOLD, 32'h00001234}, 1'b1, 1'b0,
               "write for the next chip");
    master.add({8'h02, 8'h81, THRESHOLD, 32'h00004321}, {8'h01, 8'h81, THRESHOLD, 32'h00004321}, 1'b1, 1'b0,
               "done write for a chip two hops on");
    master.add({8'hff, 8'h00, RUN_CONTROL, 32'h0}, {8'hfe, 8'h00, RUN_CONTROL, 32'h0}, 1'b1, 1'b0,
               "read for the last chip of the ring");
    master.add({8'h00, 8'h55, THRESHOLD, 32'(threshold[15:0])}, {8'hff, 8'hd5, THRESHOLD, 32'(threshold[15:0])}, 1'b1,
               1'b0, "write with command bits 6:1 set");
    master.add({8'h00, 8'h7e, THRESHOLD, 32'h0}, {8'hff, 8'hfe, THRESHOLD, 32'(threshold[15:0])}, 1'b1, 1'b0,
               "read with command bits 6:1 set");
    master.run();
    step = "traffic";
    wait_tracks();
    step = "register reads";
    read_counts(A, "a");
    read_counts(B, "b");
  endtask

  // DR-2, DR-8: both resets from a random point, then swept over a ring-to-core access
  task automatic both_resets_case();
    int delay;
    int sweeps;
    load_phase(A, "a");
    load_phase(B, "b");
    first_phase(1'b0);
    step = "traffic before the reset";
    while (!source.first_seen) begin
      @(posedge clk);
    end
    delay = int'(next_random() % (2 * source.beat_total[A] + 64));
    repeat (delay) @(posedge clk);
    step = "both resets from a random point";
    $display("both resets %0d cycles into the traffic, after %0d track words", delay, sink.received);
    @(negedge clk);
    both_resets();
    // both resets once in each ring cycle of a write's transfer, at a clk phase that moves each time
    sweeps = 0;
    for (int offset = -2; offset < 22; offset++) begin
      step = $sformatf("both resets %0d ring cycles after the last byte of a write", offset);
      master.clear();
      master.add_write(WEIGHT_DATA + 16'(sweeps % 6), 32'h5a000000 | 32'(sweeps), "write under both resets");
      fork
        master.run();
        begin
          wait_first_byte();
          #(65ns + offset * RING_PERIOD_PS * 1ps + ((offset + 11) % 11) * period_ps * 1ps);
          both_resets();
        end
      join
      write_and_check(WEIGHT_DATA + 16'(sweeps % 6), 32'ha5000000 | 32'(sweeps), "write after both resets");
      sweeps = sweeps + 1;
    end

    $display("%0d resets of both domains swept over a ring access", sweeps);

    // the register reads of phase b expect reset values
    step = "both resets before phase b";
    @(negedge clk);
    both_resets();
    step = "traffic after the resets";
    guard_port();
    sink.expect_phase(B);
    arm_source(B, 1'b1, 1'b0);
    send_frames(B, "b");
    wait_tracks();
    step = "register reads";
    read_counts(B, "b");
  endtask

  // DR-10, DR-8: refused writes in a run, settings between events, stop with and without an open event
  task automatic refused_case();
    logic [31:0] status;
    load_phase(A, "a");
    load_phase(B, "b");
    load_phase(C, "c");
    load_info();
    if (source.beat_total[A] < 2 || source.beat_store[source.beat_total[A] - 2][72]) begin
      fail("the last event of beats_a must have two beats or more, so that the stop finds it open");
    end
    sink.expect_either(A, B);
    source.clear();
    source.push_empty();
    source.push_phase(A);
    source.push_phase(C);
    source.pause_at = source.first_counted + source.beat_total[A] - 1;
    source.go(1'b0);
    guard_port();
    step = "power-on reset";
    power_on();
    step = "configuration";
    send_frames(A, "a");
    step = "refused writes in the run";
    while (sink.events_seen < int'(info[12])) begin
      @(posedge clk);
    end
    send_frames(B, "b");
    step = "stop with an event open";
    while (!source.waiting_at_pause()) begin
      @(posedge clk);
    end
    write_register(RUN_CONTROL, STOP_REQUEST, "stop request with an event open");
    source.pause_at = -1;
    wait_run_end();
    guard_port();
    if (!sink.complete) begin
      fail($sformatf("run ended after %0d of %0d events", sink.events_seen, sink.event_total[A]));
    end
    if (sink.switched) begin
      $display("settings written in the run apply from event %0d", sink.switched_event);
    end else begin
      $display("settings written in the run apply to no event of the run");
    end
    read_counts(B, "b");
    step = "weight write and start after the stop";
    sink.expect_phase(C);
    send_frames(C, "c");
    wait_tracks();
    step = "stop with no event open";
    write_register(RUN_CONTROL, STOP_REQUEST, "stop request with no event open");
    wait_run_end();
    read_counts(C, "c");
    step = "start after the stop";
    write_register(RUN_CONTROL, RUN_START, "run start after an idle stop");
    read_status(status);
    if (!status[0]) begin
      fail($sformatf("RUN_STATUS %08h after a start", status));
    end
  endtask

  // a transfer pending at each port as its reset falls, half a period after an edge: the hit port open with a beat
  // offered, a track word held by track_tready, a frame leaving on the ring; then a run after the three resets
  task automatic port_reset_case();
    int taken;
    int received;
    load_phase(A, "a");
    load_phase(B, "b");
    load_phase(C, "c");

    // the source waits a few beats into the event until the run has started, then offers a beat in every cycle
    sink.expect_phase(A);
    source.clear();
    source.push_empty();
    source.push_phase(A);
    source.pause_at = source.first_counted + 16;
    source.go(1'b0);
    guard_port();
    step = "power-on reset";
    power_on();
    step = "configuration";
    send_frames(A, "a");

    // the link keeps the beat in hand through the reset
    step = "core reset with the hit port open";
    while (!source.waiting_at_pause()) begin
      @(posedge clk);
    end
    source.pause_at = -1;
    @(negedge clk);
    while (!hit_tvalid || !hit_tready) begin
      if (source.finished()) begin
        fail("the hit port never stood open with a beat offered");
      end
      @(negedge clk);
    end
    taken = source.accepted;
    $display("core reset with the hit port open at %0.3f ns, beat %0d offered", $realtime / 1ns,
             source.position - source.first_counted);
    source.through_reset = 1'b1;
    assert_core_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (source.accepted != taken) begin
      fail($sformatf("%0d beats taken in core reset", source.accepted - taken));
    end
    guard_port();
    sink.expect_phase(B);
    arm_source(B, 1'b1, 1'b0);
    rst_n = 1'b1;

    // the receiver raises track_tready as the reset falls
    step = "core reset with a track word held";
    sink.hold_ready = 1'b1;
    send_frames(B, "b");
    @(negedge clk);
    while (!track_tvalid || track_tready) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    received = sink.received;
    $display("core reset with track word %s held at %0.3f ns", sink.describe({track_tlast, track_tdata}),
             $realtime / 1ns);
    assert_core_reset();
    sink.hold_ready = 1'b0;
    source.abandon();
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (sink.received != received) begin
      fail($sformatf("%0d track words taken in core reset", sink.received - received));
    end
    guard_port();
    sink.expect_phase(C);
    arm_source(C, 1'b1, 1'b0);
    rst_n = 1'b1;

    // the frame is lost and the master retries it after its time-out
    step = "ring reset with a frame leaving";
    master.clear();
    master.add_read(MIN_HITS, MIN_HITS_RESET, 1'b1, "MIN_HITS read across a ring reset");
    fork
      master.run();
      begin
        @(negedge ring_clk);
        while (!ring_out_valid) begin
          @(negedge ring_clk);
        end
        repeat (3) @(negedge ring_clk);
        if (!ring_out_valid) begin
          fail("frame on ring_out shorter than four bytes");
        end
        $display("ring reset with a frame leaving at %0.3f ns", $realtime / 1ns);
        assert_ring_reset();
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    step = "traffic after the resets";
    send_frames(C, "c");
    wait_tracks();
    step = "register reads";
    read_counts(C, "c");
  endtask

  initial begin
    #2ps;
    case (test)
      // DR-1: model-exact scores, stored layer-2 skew; DR-5: noise hits, rate; DR-7, DR-12: equal load, power window
      "full_load": begin
        load_info();
        plain_case(1'b0, 1'b0);
        print_rate("edges_per_kcycle");
        $display("FIGURE mac_lanes %0d", MAC_LANES);
        print_window("workload");
      end
      // DR-7: uneven edge counts per sector, rate recorded
      "spread": begin
        load_info();
        plain_case(1'b0, 1'b0);
        print_rate("edges_per_kcycle_spread");
      end
      "idle": idle_case();
      // DR-12: two busy sectors in different columns, power window
      "two_sectors": begin
        load_info();
        plain_case(1'b0, 1'b0);
        print_window("two_sectors");
      end
      "core_reset": core_reset_case();
      "ring_reset": ring_reset_case();
      "both_resets": both_resets_case();
      "port_reset": port_reset_case();
      "refused": refused_case();
      // DR-4: random track_tready every cycle; DR-3: source with random gaps; DR-15: empty events
      "backpressure": plain_case(1'b1, 1'b1);
      // DR-3: one sector, then the farthest column, at full port rate; DR-15: empty events between full ones
      "burst": plain_case(1'b0, 1'b0);
      // DR-13: saturating scores; DR-14: a 128-hit component; DR-6: highest acceptance, rate recorded
      "saturation": begin
        load_info();
        plain_case(1'b0, 1'b0);
        print_rate("edges_per_kcycle_high_accept");
      end
      default: fail($sformatf("no case named %s", test));
    endcase
    step = "end";
    repeat (100) @(posedge clk);
    $display("%0d track words (%0d cycles held by track_tready), %0d beats", sink.received, sink.stalled,
             source.accepted);
    $display("%0d ring accesses landed, %0d retries, %0d frames lost", master.landed, master.retries, master.lost);
    $display("frames returned %0d to %0d ring cycles after their last byte", master.turn_shortest, master.turn_longest);
    $display("FIGURE cycles %0d", clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
