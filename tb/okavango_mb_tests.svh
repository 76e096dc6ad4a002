// =============================================================================
// okavango_mb_tests.svh : test sequences of the top-level testbench
// =============================================================================

  // ===========================================================================
  // Common tasks
  // ===========================================================================

  function automatic int first_ready_cycle(input int from_cycle);
    for (int c = from_cycle; c < MAX_CYCLES; c++)
      if (ready_at_cycle[c])
        return c;
    return MAX_CYCLES - 1;
  endfunction

  function automatic int last_departure_cycle(input int phase, input int port_mask = 15);
    int last;
    last = -1;
    for (int id = 0; id < record_count; id++)
      if (pk_phase[id] == phase && (port_mask >> pk_port[id] & 1) && pk_fate[id] == FATE_LEFT && pk_last_cycle[id] > last)
        last = pk_last_cycle[id];
    return last;
  endfunction

  // Cycles without a beat between two cycles, with tx_tready high
  task automatic check_no_gap(input int from_cycle, input int to_cycle, input string what);
    int gaps;
    int first_gap;
    gaps = 0;
    first_gap = -1;
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++) begin
      if (ready_at_cycle[c] && !beat_at_cycle[c]) begin
        gaps++;
        if (first_gap < 0)
          first_gap = c;
      end
    end
    $display("%s: %0d beats in %0d cycles from cycle %0d", what, to_cycle - from_cycle + 1 - gaps, to_cycle - from_cycle + 1, from_cycle);
    if (gaps > 0)
      fail($sformatf("%s: %0d cycles without an egress beat while draining, the first at core cycle %0d", what, gaps, first_gap));
  endtask

  task automatic wait_core_cycle(input int cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  function automatic int first_beat_cycle(input int from_cycle, input int to_cycle);
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++)
      if (beat_at_cycle[c])
        return c;
    return to_cycle;
  endfunction

  function automatic int first_record(input int port, input int phase);
    for (int i = 0; i < port_record_count[port]; i++)
      if (pk_phase[port_records[port][i]] == phase)
        return port_records[port][i];
    return -1;
  endfunction

  // Packet n (from 0) of a port in a phase
  function automatic int nth_record(input int port, input int phase, input int n);
    int seen;
    seen = 0;
    for (int i = 0; i < port_record_count[port]; i++) begin
      if (pk_phase[port_records[port][i]] == phase) begin
        if (seen == n)
          return port_records[port][i];
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic wait_left(input int id, input int limit_cycles);
    int waited;
    waited = 0;
    while (pk_fate[id] != FATE_LEFT) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s had not left after %0d core cycles", describe(id), limit_cycles));
        return;
      end
    end
  endtask

  // Egress beats of a packet accepted so far
  function automatic int beats_taken(input int id);
    if (pk_fate[id] == FATE_LEFT)
      return (pk_length[id] + 31) / 32;
    if (in_packet && out_id == id)
      return out_beat;
    return 0;
  endfunction

  task automatic wait_beats(input int id, input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (beats_taken(id) < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s had not sent %0d egress beats after %0d core cycles", describe(id), count, limit_cycles));
        return;
      end
    end
  endtask

  // Continuing overload: one egress beat in every cycle with tx_tready high,
  // over at least OVERLOAD_WINDOW such cycles
  localparam int OVERLOAD_WINDOW = 4000;

  task automatic overload_window(input int from_cycle, input int to_cycle, input string figure, input string what);
    int beats;
    int cycles;
    int first_gap;
    beats     = 0;
    cycles    = 0;
    first_gap = -1;
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++) begin
      if (ready_at_cycle[c]) begin
        cycles++;
        beats += beat_at_cycle[c];
        if (!beat_at_cycle[c] && first_gap < 0)
          first_gap = c;
      end
    end
    $display("%s: %0d beats in %0d cycles with tx_tready high, cycles %0d to %0d", what, beats, cycles, from_cycle, to_cycle);
    $display("FIGURE %s %0.4f", figure, cycles > 0 ? real'(beats) / real'(cycles) : 0.0);
    if (cycles < OVERLOAD_WINDOW)
      fail($sformatf("%s: the window has %0d cycles with tx_tready high, fewer than %0d", what, cycles, OVERLOAD_WINDOW));
    // The rate is judged against its goal by sign-off, from the FIGURE line
    if (beats != cycles) begin
      $display("%s: %0d cycles with tx_tready high and no egress beat, the first at core cycle %0d", what, cycles - beats, first_gap);
      $display("MISS %s %0.4f, below 1.0000", figure, real'(beats) / real'(cycles));
    end
  endtask

  // Continuing overload starts once every port has committed a packet of the
  // phase and that commit has reached the core, COMMIT_VISIBLE cycles after
  // the core_clk cycle of its last ingress beat. The window starts at the first
  // egress beat of the first packet to leave from then on.
  localparam int COMMIT_VISIBLE = 5;

  function automatic int overload_start_cycle(input int phase, input int to_cycle);
    int loaded;
    int first;
    loaded = 0;
    for (int p = 0; p < 4; p++) begin
      int commit;
      commit = -1;
      for (int i = 0; i < port_record_count[p] && commit < 0; i++)
        if (pk_phase[port_records[p][i]] == phase && pk_fate[port_records[p][i]] == FATE_LEFT)
          commit = pk_commit_cycle[port_records[p][i]];
      if (commit < 0)
        return to_cycle;
      if (commit + COMMIT_VISIBLE > loaded)
        loaded = commit + COMMIT_VISIBLE;
    end
    $display("phase %0d: every port has committed a packet, seen in the core from cycle %0d", phase, loaded);
    first = to_cycle;
    for (int id = 0; id < record_count; id++)
      if (pk_phase[id] == phase && pk_fate[id] == FATE_LEFT && pk_first_cycle[id] >= loaded && pk_first_cycle[id] < first)
        first = pk_first_cycle[id];
    return first;
  endfunction

  // The same rate from the first egress beat of the phase, printed for
  // comparison with the window above
  task automatic first_beat_figure(input int from_cycle, input int to_cycle, input string figure, input string what);
    int beats;
    int cycles;
    beats  = 0;
    cycles = 0;
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++) begin
      if (ready_at_cycle[c]) begin
        cycles++;
        beats += beat_at_cycle[c];
      end
    end
    $display("%s, from the first egress beat: %0d beats in %0d cycles with tx_tready high, cycles %0d to %0d", what, beats,
             cycles, from_cycle, to_cycle);
    $display("FIGURE %s %0.4f", figure, cycles > 0 ? real'(beats) / real'(cycles) : 0.0);
  endtask

  function automatic int egress_beats_between(input int from_cycle, input int to_cycle);
    int beats;
    beats = 0;
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++)
      beats += beat_at_cycle[c];
    return beats;
  endfunction

  // Egress beats over the cycles with tx_tready high between two cycles,
  // printed as a figure and reported as a miss below one beat a cycle
  task automatic rate_figure(input int from_cycle, input int to_cycle, input string figure, input string what);
    int beats;
    int cycles;
    beats  = 0;
    cycles = 0;
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++) begin
      if (ready_at_cycle[c]) begin
        cycles++;
        beats += beat_at_cycle[c];
      end
    end
    $display("%s: %0d beats in %0d cycles with tx_tready high, cycles %0d to %0d", what, beats, cycles, from_cycle, to_cycle);
    $display("FIGURE %s %0.4f", figure, cycles > 0 ? real'(beats) / real'(cycles) : 0.0);
    if (cycles == 0)
      fail($sformatf("%s: no cycle with tx_tready high in the window", what));
    else if (beats != cycles)
      $display("MISS %s %0.4f, below 1.0000", figure, real'(beats) / real'(cycles));
  endtask

  // Drops of all ports since `before`, from a snapshot taken now
  function automatic int drops_since(input logic [31:0] earlier [4]);
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += int'(snap_drops[p] - earlier[p]);
    return total;
  endfunction

  // ===========================================================================
  // workload: sustained load, stall until the spill is nearly full, drain
  // ===========================================================================

  task automatic test_workload();
    int      polls;
    int      free;
    int      stall_end;
    int      drain_start;
    int      drain_end;
    int      traffic_end;
    int      window_beats;
    int      backlog;

    load_case("workload");
    set_ready(0);
    set_phase(0);

    // Stall until a snapshot shows no room for the largest packet and the
    // reserve
    polls = 0;
    free  = FREE_PAGES_EMPTY;
    while (free >= LARGEST_PAGES + RESERVE_PAGES) begin
      core_cycles(16);
      snapshot(1'b0);
      free = free_pages();
      polls++;
      if (polls > 200) begin
        fail($sformatf("the spill never filled under a stall: FREE_PAGES still %0d", free));
        break;
      end
    end
    $display("workload: FREE_PAGES %0d at the snapshot of %0.3f ns", free, snap_request_time);

    core_cycles(150);
    stall_end = core_cycle;
    set_ready(1);

    wait_ports_idle(0, 20000);
    traffic_end = core_cycle;
    drain(40000);
    check_counters("workload");
    drain_start = first_ready_cycle(stall_end + 1);

    // The drain runs until the last packet held in the block when tx_tready
    // rose has left: every packet committed before the first cycle with
    // tx_tready high, in the spill or in its FIFO
    drain_end = -1;
    backlog   = 0;
    for (int id = 0; id < record_count; id++) begin
      if (pk_expect[id] != EXPECT_NONE && pk_commit_cycle[id] < drain_start && pk_fate[id] == FATE_LEFT) begin
        backlog++;
        if (pk_last_cycle[id] > drain_end)
          drain_end = pk_last_cycle[id];
      end
    end
    if (backlog == 0 || drain_end < drain_start) begin
      fail("workload: no packet was held in the block when the drain began");
      drain_end = drain_start;
    end
    window_beats = 0;
    for (int c = drain_start; c <= drain_end; c++)
      window_beats += beat_at_cycle[c];
    $display("workload: drain of %0d packets from cycle %0d to %0d, %0d beats", backlog, drain_start, drain_end, window_beats);
    $display("FIGURE egress_beats_per_cycle %0.4f", real'(window_beats) / real'(drain_end - drain_start + 1));
    if (window_beats != drain_end - drain_start + 1)
      fail($sformatf("workload: %0d beats in the %0d cycles of the drain of the backlog, not one a cycle",
                     window_beats, drain_end - drain_start + 1));
    $display("FIGURE drain_cycles %0d", drain_end - drain_start + 1);

    // The ports go on at line rate after the drain, and the window starts in
    // the cycle after the backlog's last packet has left
    overload_window(drain_end + 1, traffic_end, "steady_egress_beats_per_cycle", "workload, overload after the drain");
  endtask

  // ===========================================================================
  // order: random traffic and random tx_tready
  // ===========================================================================

  // Phase 0 replays the clocks, resets and tx_tready of this run at
  // simulator seed 4, in which a long packet of port 1 was dropped while
  // the spill had room; phase 1 runs on the run's own random tx_tready.
  // Traffic at this load must never drop.
  task automatic order_pass(input int phase, input string what);
    int percents [6] = '{0, 30, 50, 70, 90, 100};
    logic [31:0] drops_before [4];
    for (int p = 0; p < 4; p++)
      drops_before[p] = (phase == 0) ? 32'(extra_drops[p]) : snap_drops[p];
    if (phase == 0)
      set_ready(READY_REPLAY);
    else
      set_ready(READY_RANDOM, 50);
    set_phase(phase);
    while (!ports_idle(phase) || phase == 0 && core_cycle < replay_cycles) begin
      int count_before;
      if (phase != 0) begin
        ready_percent = percents[$urandom_range(5)];
        ready_mode    = READY_RANDOM;
      end
      core_cycles($urandom_range(300, 50));

      // A snapshot in traffic captures a count between those at the request
      // and at the first read of BUSY as 0
      ahb_write(REG_SNAPSHOT, 32'h1);
      count_before = egress_left;
      begin
        logic [31:0] data;
        int polls;
        polls = 0;
        do begin
          ahb_read(REG_SNAPSHOT, data);
          polls++;
        end while (data[0] !== 1'b0 && polls < 100);
        ahb_read(REG_EGRESS, snap_egress);
        if (snap_egress < count_before || snap_egress > egress_left)
          fail($sformatf("EGRESS_PACKETS %0d in traffic, outside %0d to %0d", snap_egress, count_before, egress_left));
      end
    end
    drain(40000);
    check_counters(what);
    $display("%s: drops %0d %0d %0d %0d since the pass began", what, snap_drops[0] - drops_before[0],
             snap_drops[1] - drops_before[1], snap_drops[2] - drops_before[2], snap_drops[3] - drops_before[3]);
    for (int p = 0; p < 4; p++)
      if (snap_drops[p] != drops_before[p])
        fail($sformatf("%s: port %0d dropped %0d packets at 0.2 of line rate", what, p, snap_drops[p] - drops_before[p]));
  endtask

  task automatic test_order();
    load_case("order");
    order_pass(0, "order, seed 4 replayed");
    order_pass(1, "order");
  endtask

  // ===========================================================================
  // drops: runts, oversize packets and full FIFOs
  // ===========================================================================

  task automatic test_drops();
    load_case("drops");
    set_ready(1);
    set_phase(0);
    wait_ports_idle(0, 20000);
    drain(20000);
    check_counters("directed lengths");

    set_ready(0);
    set_phase(1);
    wait_ports_idle(1, 20000);
    core_cycles(100);
    drain(40000);
    for (int p = 0; p < 4; p++)
      if (no_room_drops(p) == 0)
        fail($sformatf("port %0d lost no packet for want of room under a stalled overload", p));
    check_counters("overload");

    // Runts whose first pair may be half-copied while they arrive, each
    // followed by a packet at the same addresses whose data must be its own
    set_ready(1);
    set_phase(2);
    wait_ports_idle(2, 20000);
    drain(20000);
    check_counters("paused runts");
  endtask

  // ===========================================================================
  // back_to_back: 64 B packets drained with no gap
  // ===========================================================================

  task automatic back_to_back_phase(input int phase, input int port_mask, input string what);
    int start;
    int finish;
    set_ready(0);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(300);
    snapshot(1'b0);
    start = core_cycle;
    drain(20000);
    finish = last_departure_cycle(phase, port_mask);
    check_no_gap(first_ready_cycle(start), finish, what);
    snapshot(1'b0);
    $display("FIGURE max_refill_cycles %0d", snap_status[27:24]);
    if (snap_status[27:24] > 6)
      fail($sformatf("%s: MAX_REFILL_CYCLES %0d, more than 6", what, snap_status[27:24]));

    // A run held more than one packet, so a refill of at least one cycle ended
    if (snap_status[27:24] == 0)
      fail($sformatf("%s: MAX_REFILL_CYCLES 0, although runs of several packets were won", what));
  endtask

  // Four ports at line rate with tx_tready high throughout, started once the
  // spill has drained so that no stall backlog is left
  // Continuing overload is shed well within SHED_AFTER cycles, and shedding
  // ends once the ports are idle
  localparam int SHED_AFTER = 1000;
  localparam int SHED_HELD_CYCLES = 150;

  task automatic steady_overload_phase(input int phase);
    int start;
    int traffic_end;
    set_ready(1);
    start = core_cycle;
    set_phase(phase);
    core_cycles(SHED_AFTER);
    snapshot(1'b0);
    $display("overload of 64 B packets on four ports: STATUS %h after %0d cycles", snap_status, SHED_AFTER);
    if (snap_status[1] !== 1'b1)
      fail($sformatf("overload of 64 B packets: SHEDDING 0 after %0d cycles of continuing overload", SHED_AFTER));
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;

    // The ports stop with full FIFOs, and tx_tready is low in every second
    // cycle. The offer count falls below OFFER_MARK within about 100 cycles,
    // but every refused cycle is pressed while a port holds more than 64 beats,
    // so the core still sheds
    ready_period = 2;
    ready_low    = 1;
    ready_mode   = READY_PERIODIC;
    core_cycles(SHED_HELD_CYCLES);
    snapshot(1'b0);
    if (snap_status[1] !== 1'b1)
      fail($sformatf("overload of 64 B packets: STATUS %h, SHEDDING 0 %0d cycles after the ports stopped, with every second cycle refused",
                     snap_status, SHED_HELD_CYCLES));
    set_ready(1);
    drain(20000);
    snapshot(1'b0);
    if (snap_status[1] !== 1'b0)
      fail($sformatf("overload of 64 B packets: STATUS %h, SHEDDING still 1 with the ports idle", snap_status));
    overload_window(overload_start_cycle(phase, traffic_end), traffic_end, "steady_64b_egress_beats_per_cycle",
                    "overload of 64 B packets on four ports");
    first_beat_figure(first_beat_cycle(start, traffic_end), traffic_end, "steady_64b_from_first_beat_egress_beats_per_cycle",
                      "overload of 64 B packets on four ports");
  endtask

  // Port 0 sends 64 B packets against three ports of 1,518 B packets, so
  // its FIFO heads win many times in a row
  localparam int ONE_PORT_MIN_RUN = 16;

  task automatic steady_one_port_phase(input int phase);
    int      start;
    int      traffic_end;
    realtime traffic_end_time;
    int      first_departure;
    int      streak;
    int      longest;
    set_ready(1);
    start = core_cycle;
    first_departure = departure_count;
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;
    traffic_end_time = $realtime;
    drain(20000);
    overload_window(overload_start_cycle(phase, traffic_end), traffic_end, "steady_one_port_egress_beats_per_cycle",
                    "overload of one port of 64 B packets against three of 1,518 B");
    first_beat_figure(first_beat_cycle(start, traffic_end), traffic_end,
                      "steady_one_port_from_first_beat_egress_beats_per_cycle",
                      "overload of one port of 64 B packets against three of 1,518 B");

    streak  = 0;
    longest = 0;
    for (int j = first_departure; j < departure_count && departure_time[j] <= traffic_end_time; j++) begin
      streak = (departure_port[j] == 0) ? streak + 1 : 0;
      if (streak > longest)
        longest = streak;
    end
    $display("FIGURE steady_one_port_longest_win_run %0d", longest);
    if (longest < ONE_PORT_MIN_RUN)
      fail($sformatf("one fast port: port 0 won at most %0d times in a row, fewer than %0d, so the run no longer tests a port that wins many times in a row",
                     longest, ONE_PORT_MIN_RUN));
  endtask

  // The same overload with tx_tready low in one cycle of every
  // REFUSAL_PERIOD. A single refused beat must not cost the live stream its
  // rate, so the window counts the cycles with tx_tready high.
  localparam int REFUSAL_PERIOD = 20;

  task automatic refusal_overload_phase(input int phase);
    int start;
    int traffic_end;
    set_ready(READY_HIGH);
    core_cycles(10);
    start = core_cycle;
    ready_period = REFUSAL_PERIOD;
    ready_mode   = READY_PERIODIC;
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;
    drain(20000);
    overload_window(overload_start_cycle(phase, traffic_end), traffic_end, "overload_refusals_egress_beats_per_cycle",
                    $sformatf("overload of 64 B packets on four ports, tx_tready low one cycle in %0d", REFUSAL_PERIOD));
    first_beat_figure(first_beat_cycle(start, traffic_end), traffic_end,
                      "overload_refusals_from_first_beat_egress_beats_per_cycle",
                      $sformatf("overload of 64 B packets on four ports, tx_tready low one cycle in %0d", REFUSAL_PERIOD));
  endtask

  task automatic test_back_to_back();
    load_case("back_to_back");
    back_to_back_phase(0, 4'b0010, "one run of 64 B packets");
    back_to_back_phase(1, 4'b1111, "four ports of 64 B packets");
    steady_overload_phase(2);
    back_to_back_phase(3, 4'b1111, "packets ending one beat into a page");
    steady_one_port_phase(4);
    refusal_overload_phase(5);
    check_counters("back to back");
  endtask

  task automatic test_steady_64b();
    load_case("back_to_back");
    start_at_phase(2);
    steady_overload_phase(2);
    check_counters("overload of 64 B packets");
  endtask

  task automatic test_steady_one_port();
    load_case("back_to_back");
    start_at_phase(4);
    steady_one_port_phase(4);
    check_counters("one fast port");
  endtask

  // ===========================================================================
  // bursts: runs opened by bursts, and refills measured in one run
  // ===========================================================================

  // Runs opened by one burst during a stall, then drained
  task automatic burst_phase(input int phase, inout int most);
    snapshot(1'b0);
    set_ready(0);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(100);
    drain(20000);
    snapshot(1'b0);
    $display("burst %0d: MAX_OPEN_RUNS %0d", phase, snap_status[19:16]);
    if (snap_status[19:16] > most)
      most = snap_status[19:16];
    if (snap_status[19:16] > 4)
      fail($sformatf("burst %0d opened %0d runs, more than four", phase, snap_status[19:16]));
    if (snap_status[19:16] == 0)
      fail($sformatf("burst %0d opened no run although tx_tready was low", phase));
  endtask

  // A long packet fills the streamer during a stall, so that every later
  // packet is placed, and ports 0 to 3 then open runs 0 to 3 in turn
  task automatic refill_probe_start(input int phase);
    set_ready(0);
    core_cycles(100);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(100);
    snapshot(1'b0);
    if (snap_status[7:4] !== 4'd4)
      fail($sformatf("refill probe %0d: OPEN_RUNS %0d, expected one run for each port", phase, snap_status[7:4]));
  endtask

  // Port 2 steps back five times during a stall and opens all six runs
  // (NUM_RUNS is 6 in the specification), each fall taking its run for
  // itself. Port 1's packets and the last heads of ports 0 and 3 fit no run
  // then, so they wait in their FIFOs and leave first when the stall ends.
  // Port 2's packets then leave in the order of their arrival, from run 0 to
  // run 5. Port 2 loses its ordering guarantee, and the other ports keep
  // theirs.
  task automatic step_back_phase(input int phase);
    int third;
    set_ready(0);
    core_cycles(100);
    snapshot(1'b0);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(100);
    snapshot(1'b0);
    $display("step back %0d: OPEN_RUNS %0d, MAX_OPEN_RUNS %0d", phase, snap_status[7:4], snap_status[19:16]);
    if (snap_status[7:4] !== 4'd6 || snap_status[19:16] !== 4'd6)
      fail($sformatf("step back %0d: OPEN_RUNS %0d and MAX_OPEN_RUNS %0d, expected all six runs open", phase,
                     snap_status[7:4], snap_status[19:16]));

    // The egress stops again once the third packet of port 1 has left, with
    // every run still open, and a second snapshot with no win since the first
    // reads no refill
    third = nth_record(1, phase, 2);
    set_ready(1);
    wait_left(third, 5000);
    set_ready(0);
    core_cycles(150);
    snapshot(1'b0);
    if (snap_status[7:4] !== 4'd6)
      fail($sformatf("step back %0d: OPEN_RUNS %0d after a short drain, expected all six runs open", phase, snap_status[7:4]));
    snapshot(1'b0);
    if (snap_status[27:24] !== 4'd0)
      fail($sformatf("step back %0d: MAX_REFILL_CYCLES %0d at a snapshot after a stall with no win since the previous one",
                     phase, snap_status[27:24]));
    drain(20000);
  endtask

  // The head of port 1 fits only run 2, whose tail is the newest not newer
  // than it, so the three runs opened before it stay the only open ones
  task automatic run_choice_phase(input int phase);
    set_ready(0);
    core_cycles(100);
    snapshot(1'b0);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(100);
    snapshot(1'b0);
    $display("run choice %0d: OPEN_RUNS %0d, MAX_OPEN_RUNS %0d", phase, snap_status[7:4], snap_status[19:16]);
    if (snap_status[7:4] !== 4'd3 || snap_status[19:16] !== 4'd3)
      fail($sformatf("run choice %0d: OPEN_RUNS %0d and MAX_OPEN_RUNS %0d, expected runs 0 to 2 open", phase,
                     snap_status[7:4], snap_status[19:16]));
    drain(20000);
  endtask

  // Heads of port 3 that commit late, just after a newer head of port 1.
  // Every packet must leave, each in timestamp order against the other port.
  task automatic late_crossing_phase(input int phase);
    set_ready(0);
    core_cycles(100);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(100);
    drain(20000);
  endtask

  task automatic test_bursts();
    int most;
    load_case("bursts");
    most = 0;

    // Two IMIX bursts, then three whose ports are far apart in time
    for (int phase = 0; phase < 5; phase++)
      burst_phase(phase, most);
    $display("FIGURE max_open_runs %0d", most);

    // Only the run of port 2 holds more than one packet, so only it refills
    refill_probe_start(5);
    drain(20000);
    snapshot(1'b0);
    if (snap_status[19:16] !== 4'd4)
      fail($sformatf("refill probe 5: MAX_OPEN_RUNS %0d, expected 4", snap_status[19:16]));
    if (snap_status[27:24] == 0)
      fail("refill probe 5: MAX_REFILL_CYCLES 0, although the run of port 2 refilled");

    // Run 3 refills and stops with its head standing. A capture restarts the
    // longest refill, so the next snapshot, with no win in between, reads 0.
    refill_probe_start(6);
    set_ready(1);
    core_cycles(55);
    set_ready(0);
    core_cycles(150);
    snapshot(1'b0);
    if (snap_status[7:4] !== 4'd4)
      fail($sformatf("refill probe 6: OPEN_RUNS %0d after a short drain, so run 3 no longer holds a packet", snap_status[7:4]));
    if (snap_status[27:24] == 0)
      fail("refill probe 6: MAX_REFILL_CYCLES 0, although the run of port 3 refilled");
    snapshot(1'b0);
    if (snap_status[27:24] !== 4'd0)
      fail($sformatf("refill probe 6: MAX_REFILL_CYCLES %0d at a snapshot after a stall with no win since the previous one", snap_status[27:24]));
    drain(20000);

    step_back_phase(7);
    long_burst_phase(8);
    e2_burst_phase(9, 1'b0);
    e2_burst_phase(10, 1'b1);
    busy_burst_phase(11);
    run_choice_phase(12);
    late_crossing_phase(13);
    check_counters("bursts");
  endtask

  // Bursts of the E2 kind from an idle block with tx_tready high: 24 short
  // packets after each long one fit the spill and none may drop, and 80
  // go on past it, so that drops are allowed but must be whole and counted.
  // The egress rate is a figure either way.
  task automatic e2_burst_phase(input int phase, input bit continuing);
    int          start;
    int          traffic_end;
    int          first;
    int          last;
    int          drops;
    string       name;
    string       what;
    logic [31:0] drops_before [4];
    name = continuing ? "e2_long_burst" : "e2_burst";
    what = $sformatf("E2 burst of %0d packets of 64 B after each long one", count_in_phase(0, phase) - 1);
    set_ready(READY_HIGH);
    core_cycles(10);
    snapshot();
    if (snap_status[0] !== 1'b0 || free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("%s: STATUS %h before the burst, expected an empty spill out of spill mode", what, snap_status));
    for (int p = 0; p < 4; p++)
      drops_before[p] = snap_drops[p];
    start = core_cycle;
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;
    drain(20000);
    snapshot();
    drops = drops_since(drops_before);
    first = first_beat_cycle(start, traffic_end);
    last  = continuing ? traffic_end : last_departure_cycle(phase);
    rate_figure(first, last, {name, "_egress_beats_per_cycle"}, what);
    $display("%s: drops %0d %0d %0d %0d, FREE_PAGES %0d after the drain", what, snap_drops[0] - drops_before[0],
             snap_drops[1] - drops_before[1], snap_drops[2] - drops_before[2], snap_drops[3] - drops_before[3], free_pages());
    $display("FIGURE %s_drops %0d", name, drops);
    if (!continuing && drops > 0)
      fail($sformatf("%s: %0d packets dropped with tx_tready high, although the spill has room for the burst", what, drops));
  endtask

  function automatic int count_in_phase(input int port, input int phase);
    int count;
    count = 0;
    for (int i = 0; i < port_record_count[port]; i++)
      if (pk_phase[port_records[port][i]] == phase)
        count++;
    return count;
  endfunction

  // Four ports keep the egress at about 0.9 of its rate for BUSY_CYCLES core
  // cycles with mixed lengths, then start the E2 burst of 16 short packets
  // together. The spill has room for the burst, so none may drop.
  localparam int BUSY_CYCLES = 1000;

  task automatic busy_burst_phase(input int phase);
    int          start;
    int          first;
    int          busy_beats;
    int          drops;
    logic [31:0] drops_before [4];
    set_ready(READY_HIGH);
    core_cycles(10);
    snapshot();
    for (int p = 0; p < 4; p++)
      drops_before[p] = snap_drops[p];
    start = core_cycle;
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    drain(20000);
    snapshot();
    drops = drops_since(drops_before);
    first = first_beat_cycle(start, core_cycle);
    busy_beats = 0;
    for (int c = first; c < first + BUSY_CYCLES && c < MAX_CYCLES; c++)
      busy_beats += beat_at_cycle[c];
    $display("busy burst: %0d egress beats in the first %0d cycles, drops %0d %0d %0d %0d", busy_beats, BUSY_CYCLES,
             snap_drops[0] - drops_before[0], snap_drops[1] - drops_before[1], snap_drops[2] - drops_before[2],
             snap_drops[3] - drops_before[3]);
    $display("FIGURE busy_burst_drops %0d", drops);
    if (drops > 0)
      fail($sformatf("busy burst: %0d packets dropped, although the spill has room for the burst", drops));
  endtask

  // Every port starts a 1,518 B packet together, followed by 64 B packets,
  // with tx_tready high. The spill has room for the burst, so no port may
  // drop, and the egress rate over the burst is printed for information.
  task automatic long_burst_phase(input int phase);
    int          start;
    int          first;
    int          last;
    int          beats;
    logic [31:0] drops_before [4];
    snapshot();
    for (int p = 0; p < 4; p++)
      drops_before[p] = snap_drops[p];
    set_ready(1);
    start = core_cycle;
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    snapshot();
    $display("long burst: FREE_PAGES %0d, MAX_OPEN_RUNS %0d at the end of the traffic", free_pages(), snap_status[19:16]);
    for (int p = 0; p < 4; p++)
      if (snap_drops[p] != drops_before[p])
        fail($sformatf("long burst: port %0d dropped %0d packets with tx_tready high, although the spill had room for the burst",
                       p, snap_drops[p] - drops_before[p]));
    drain(20000);
    first = first_beat_cycle(start, core_cycle);
    last  = last_departure_cycle(phase);
    beats = 0;
    for (int c = first; c <= last; c++)
      beats += beat_at_cycle[c];
    $display("long burst: %0d beats in %0d cycles, cycles %0d to %0d", beats, last - first + 1, first, last);
    $display("FIGURE burst_egress_beats_per_cycle %0.4f", last > first ? real'(beats) / real'(last - first + 1) : 0.0);
  endtask

  task automatic test_long_burst();
    load_case("bursts");
    start_at_phase(8);
    long_burst_phase(8);
    check_counters("long burst");
  endtask

  // ===========================================================================
  // long_stall: stall inside a long packet won from a FIFO head
  // ===========================================================================

  task automatic test_long_stall();
    int first;
    int waited;
    load_case("long_stall");
    first = port_records[0][0];
    set_ready(1);
    set_phase(0);
    waited = 0;
    while (!(in_packet && out_id == first && out_beat >= 5)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail("the first long packet did not start to leave");
        break;
      end
    end
    set_ready(0);
    core_cycles(1100);
    snapshot(1'b0);
    $display("long_stall: FREE_PAGES %0d at the end of the stall", free_pages());
    if (free_pages() < RESERVE_PAGES)
      fail("long_stall: the spill filled during the stall, so the run no longer tests draining behind a stall");
    drain(20000);
    check_counters("long stall");
    live_stall_phases(1);
    check_counters("live stalls");
    short_refusal_phases(1 + 2 * LIVE_STALL_COUNT);
    check_counters("short refusals");
    reserve_winners_phase(3 + 2 * LIVE_STALL_COUNT);
    check_counters("long winners at the reserve");
    takeover_after_conversion_phase(5 + 2 * LIVE_STALL_COUNT, PORT_FIFO_BEATS - 1);
    takeover_after_conversion_phase(8 + 2 * LIVE_STALL_COUNT, 0);
    check_counters("takeovers after a conversion");
    takeover_after_conversion_phase(11 + 2 * LIVE_STALL_COUNT, PORT_FIFO_BEATS - 1);
    check_counters("takeover at the converted packet's address");
  endtask

  // A packet of port 3 between X and Y makes the port's traffic from X's
  // start to Y's exactly one FIFO of 128 beats, so that Y's tag equals that
  // of the converted copy of X, which has left. Y's takeover must not be
  // answered as that finished copy. test=long_stall ends with the same phase,
  // so that the sign-off runs it, and this run repeats it alone.
  //
  // The live stalls run first with a stall of STALL_CYCLES only, so the two
  // packets behind W are placed but not yet copied whole when tx_tready
  // returns. The first is taken over near its end and leaves live, which keeps
  // the port's read port busy, so the second wins before its copy has read a
  // beat and its takeover is answered at beat 0, the pair that the stream
  // reads next. A takeover is answered two cycles after the take, with the
  // stream at beat 2 at most, so no takeover can meet the stream at a page
  // end.
  localparam int SHORT_LIVE_STALL_CYCLES = 32;

  task automatic test_takeover_wrap();
    load_case("long_stall");
    start_at_phase(1);
    live_stall_phases(1, SHORT_LIVE_STALL_CYCLES);
    check_counters("short live stalls");
    start_at_phase(11 + 2 * LIVE_STALL_COUNT);
    takeover_after_conversion_phase(11 + 2 * LIVE_STALL_COUNT, PORT_FIFO_BEATS - 1);
    check_counters("takeover at the converted packet's address");
  endtask

  // ===========================================================================
  // Two long live winners with the spill at its reserve
  // ===========================================================================

  // A drop is a drop with room when the snapshot after it still shows at
  // least `room` free pages. Pages are only taken while tx_tready is low, so
  // that snapshot shows the fewest free pages since the one before.
  task automatic check_drops_with_room(inout logic [31:0] drops_before [4], input int room, input string what);
    for (int p = 0; p < 4; p++) begin
      if (snap_drops[p] != drops_before[p] && free_pages() >= room)
        fail($sformatf("%s: port %0d dropped %0d packets while FREE_PAGES stayed at %0d or more", what, p,
                       snap_drops[p] - drops_before[p], free_pages()));
      drops_before[p] = snap_drops[p];
    end
  endtask

  // Ports 0 and 3 fill the spill with mixed packets in a stall until a
  // snapshot shows no room for a placement. X (port 1) and Y (port 2), both
  // 1,518 B and older than every packet in the spill, then arrive and win
  // in a row with tx_tready high, and tx_tready falls when Y offers its
  // first beat and stays low for RESERVE_STALL_CYCLES. The next packet of
  // port 2 arrives meanwhile and fits its FIFO only if the rest of Y goes
  // into the spill, which the reserve must still allow.
  localparam int RESERVE_STALL_CYCLES = 600;
  localparam int RESERVE_POLL_CYCLES  = 100;

  task automatic reserve_winners_phase(input int phase);
    int          first_x;
    int          first_y;
    int          polls;
    int          fewest;
    int          at_refusal;
    int          stall_start;
    int          index_x;
    logic [31:0] drops_before [4];
    first_x = first_record(1, phase + 1);
    first_y = first_record(2, phase + 1);

    set_ready(READY_HIGH);
    core_cycles(10);
    snapshot();
    if (snap_status[0] !== 1'b0 || free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("reserve winners: STATUS %h before the traffic, expected an empty spill out of spill mode", snap_status));
    for (int p = 0; p < 4; p++)
      drops_before[p] = snap_drops[p];

    // Fill in a stall
    set_ready(READY_LOW);
    set_phase(phase);
    polls = 0;
    do begin
      core_cycles(RESERVE_POLL_CYCLES);
      snapshot();
      check_drops_with_room(drops_before, RESERVE_PAGES + LARGEST_PAGES, "reserve winners, fill");
      polls++;
    end while ((!ports_idle(phase) || free_pages() >= RESERVE_PAGES + LARGEST_PAGES) && polls < 40);
    $display("reserve winners: FREE_PAGES %0d after the fill, drops %0d %0d %0d %0d", free_pages(),
             snap_drops[0], snap_drops[1], snap_drops[2], snap_drops[3]);
    if (free_pages() >= RESERVE_PAGES + LARGEST_PAGES)
      fail($sformatf("reserve winners: FREE_PAGES %0d after the fill, so the spill never reached its reserve", free_pages()));

    at_refusal = free_pages();
    if (at_refusal < LARGEST_PAGES)
      fail($sformatf("reserve winners: FREE_PAGES %0d after the fill, too few for the rest of Y", at_refusal));

    // X and Y commit while the egress is still stalled, and tx_tready rises
    // before the next packet of port 2 arrives
    set_phase(phase + 1);
    wait_sent(first_y, 2000);
    ready_stop_id = first_y;
    set_ready(READY_UNTIL);

    // Drops up to here fall in the fill's stall, and are judged by its rule
    fork
      begin
        wait (ready_mode == READY_LOW || pk_fate[first_y] == FATE_LEFT);
        stall_start = core_cycle;
      end
      begin
        snapshot();
        check_drops_with_room(drops_before, RESERVE_PAGES + LARGEST_PAGES, "reserve winners, end of the fill");
      end
    join
    if (beats_taken(first_y) != 0)
      fail($sformatf("reserve winners: %0d beats of %s taken before tx_tready fell", beats_taken(first_y), describe(first_y)));
    if (pk_fate[first_x] != FATE_LEFT)
      fail($sformatf("reserve winners: %s had not left when Y offered its first beat", describe(first_x)));

    // No drop while the spill has room for the rest of Y
    fewest = free_pages();
    while (core_cycle < stall_start + RESERVE_STALL_CYCLES) begin
      core_cycles(RESERVE_POLL_CYCLES);
      snapshot();
      check_drops_with_room(drops_before, LARGEST_PAGES, "reserve winners, stall at Y");
      if (free_pages() < fewest)
        fewest = free_pages();
    end
    $display("reserve winners: FREE_PAGES %0d before X and Y, %0d at the fewest during the %0d-cycle stall at Y's first beat",
             at_refusal, fewest, RESERVE_STALL_CYCLES);
    drain(20000);

    // Data and order are checked by the scoreboard; X and Y must be the
    // first two departures of the phase, one after the other
    index_x = -1;
    for (int j = 0; j < departure_count; j++)
      if (departure_id[j] == first_x)
        index_x = j;
    if (index_x < 0 || index_x + 1 >= departure_count || departure_id[index_x + 1] != first_y)
      fail("reserve winners: X and Y did not leave one right after the other");
    $display("reserve winners: %s and %s left in a row, Y in %0d cycles from its first beat", describe(first_x),
             describe(first_y), pk_last_cycle[first_y] - pk_first_cycle[first_y] + 1);
  endtask

  // ===========================================================================
  // A run winner taken over after a converted packet of its port
  // ===========================================================================

  // Port FIFO address of a port's next packet. Committed packets lie back to
  // back and a dropped one is rolled back. Valid only with no core reset.
  localparam int PORT_FIFO_BEATS = 128;

  function automatic int fifo_address(input int port);
    int beats;
    beats = 0;
    for (int id = 0; id < record_count; id++)
      if (pk_port[id] == port && pk_fate[id] == FATE_LEFT)
        beats += (pk_length[id] + 15) / 16;
    return beats % PORT_FIFO_BEATS;
  endfunction

  function automatic int phase_beats(input int port, input int phase);
    int beats;
    beats = 0;
    for (int id = 0; id < record_count; id++)
      if (pk_port[id] == port && pk_phase[id] == phase)
        beats += (pk_length[id] + 15) / 16;
    return beats;
  endfunction

  // X of port 3 leaves live and is converted in a stall that lasts until
  // its copy has left the engine. P of port 1 then leaves live, and a second
  // stall, with PLACE_STALL_LEFT beats of P still to take, places Y of port
  // 3, whose half copy was made before it. Y wins with its whole copy
  // unfinished and is taken over, so it leaves at one beat a cycle once the
  // takeover is answered. The fillers put Y at `address`, so that its tag
  // takes each end of the address range right after a conversion.
  localparam int CONVERT_STALL_CYCLES  = 200;
  localparam int PLACE_STALL_CYCLES    = 45;
  localparam int PLACE_STALL_LEFT      = 15;
  localparam int TAKEOVER_SLACK_CYCLES = 4;

  task automatic takeover_after_conversion_phase(input int phase, input int address);
    int first_filler;
    int second_filler;
    int packet_x;
    int packet_p;
    int packet_y;
    int room;
    int beats;
    int span;
    first_filler  = nth_record(3, phase, 0);
    second_filler = nth_record(3, phase, 1);
    packet_x      = first_record(3, phase + 1);
    packet_p      = first_record(1, phase + 2);
    packet_y      = first_record(3, phase + 2);

    // Filler lengths, set before they are sent, each at least 64 B
    room = address - phase_beats(3, phase + 1) - fifo_address(3);
    room = (room + 2 * PORT_FIFO_BEATS) % PORT_FIFO_BEATS;
    if (room < 8)
      room += PORT_FIFO_BEATS;
    pk_length[first_filler]  = 16 * (room / 2);
    pk_length[second_filler] = 16 * (room - room / 2);
    set_ready(READY_HIGH);
    set_phase(phase);
    wait_ports_idle(phase, 5000);
    drain(5000);

    // Conversion of X
    set_phase(phase + 1);
    wait_beats(packet_x, 4, 5000);
    set_ready(READY_LOW);
    core_cycles(CONVERT_STALL_CYCLES);
    snapshot(1'b0);
    $display("takeover after a conversion: FREE_PAGES %0d after the stall at X", free_pages());
    if (free_pages() >= FREE_PAGES_EMPTY)
      fail($sformatf("takeover after a conversion: FREE_PAGES %0d, so the rest of %s was not converted", free_pages(),
                     describe(packet_x)));
    drain(5000);

    // Placement and takeover of Y
    snapshot(1'b0);
    set_phase(phase + 2);
    wait_beats(packet_p, (pk_length[packet_p] + 31) / 32 - PLACE_STALL_LEFT, 5000);
    if (pk_expect[packet_y] == EXPECT_NONE)
      fail($sformatf("takeover after a conversion: %s had not arrived when tx_tready fell", describe(packet_y)));
    set_ready(READY_LOW);
    core_cycles(PLACE_STALL_CYCLES);
    set_ready(READY_HIGH);
    drain(5000);
    snapshot(1'b0);
    if (snap_status[19:16] == 4'd0)
      fail($sformatf("takeover after a conversion: MAX_OPEN_RUNS 0, so %s was not placed", describe(packet_y)));
    if (pk_fate[packet_y] != FATE_LEFT)
      return;
    beats = (pk_length[packet_y] + 31) / 32;
    span  = pk_last_cycle[packet_y] - pk_first_cycle[packet_y] + 1;
    $display("takeover after a conversion: %s at FIFO address %0d left in %0d cycles for %0d beats", describe(packet_y),
             address, span, beats);
    if (span > beats + TAKEOVER_SLACK_CYCLES)
      fail($sformatf("takeover after a conversion: %s took %0d cycles for %0d beats with tx_tready high, although its half copy was made",
                     describe(packet_y), span, beats));
  endtask

  // ===========================================================================
  // live_stall: stalls at the first read of a live winner, and while one
  // waits in the winner register
  // ===========================================================================

  // Packet P of port 1 leaves at one beat a cycle ahead of the live winner W
  // of port 0, and tx_tready falls with `left` beats of P still to be
  // accepted (-1: after W's first beat). With five credits and a decision at
  // two reads left, 7 and 6 stop the egress while W waits in the winner
  // register and 5 at W's first read. The next packets of port 0 start about
  // LIVE_STALL_LEAD cycles before the stall, judged from P's last eight
  // beats, so that its FIFO holds W and about 19 beats of the next packet
  // when the egress stops, and the stall lasts until three have arrived.
  localparam int LIVE_STALL_COUNT = 6;
  localparam int LIVE_STALL_POINTS [LIVE_STALL_COUNT] = '{7, 6, 5, 4, 0, -1};
  localparam int LIVE_STALL_LEAD   = 26;
  localparam int LIVE_STALL_CYCLES = 450;

  task automatic live_stall_phase(input int phase, input int left, input int stall_cycles = LIVE_STALL_CYCLES);
    int          ahead;
    int          winner;
    int          next;
    int          ahead_beats;
    int          next_beats;
    int          waited;
    int          taken;
    int          target;
    int          taken_at [64];
    bit          next_started;
    logic [31:0] drops_before [4];
    ahead  = first_record(1, phase);
    winner = first_record(0, phase);
    next   = first_record(0, phase + 1);
    ahead_beats = (pk_length[ahead] + 31) / 32;

    // An empty spill out of spill mode, so W can only leave from its FIFO
    set_ready(1);
    core_cycles(10);
    snapshot();
    if (snap_status[0] !== 1'b0 || free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("live stall %0d: STATUS %h before the traffic, expected an empty spill out of spill mode", phase, snap_status));
    for (int p = 0; p < 4; p++)
      drops_before[p] = snap_drops[p];

    set_phase(phase);
    waited = 0;
    next_started = 1'b0;
    target = ahead_beats - (left < 0 ? 0 : left);
    for (int b = 0; b < 64; b++)
      taken_at[b] = 0;
    forever begin
      @(posedge core_clk);
      taken = beats_taken(ahead);
      if (taken > 0 && taken_at[taken - 1] == 0)
        taken_at[taken - 1] = core_cycle;
      if (!next_started && (taken >= target
                            || taken > 8 && (target - taken) * (taken_at[taken - 1] - taken_at[taken - 9]) <= 8 * LIVE_STALL_LEAD)) begin
        bench_phase  = phase + 1;
        next_started = 1'b1;
      end
      if (left < 0 ? beats_taken(winner) >= 1 : taken >= target) begin
        ready_mode = 0;
        break;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("live stall %0d: the stall point was never reached", phase));
        break;
      end
    end
    next_beats = (driver_busy[0] && driver_id[0] == next) ? driver_beat[0] : 0;
    $display("live stall %0d: tx_tready falls with %0d beats of P to take and %0d of W taken, %0.1f cycles after W's last ingress beat, with %0d beats of the next packet of port 0 in",
             phase, ahead_beats - beats_taken(ahead), beats_taken(winner), ($realtime - pk_commit_time[winner]) / core_period, next_beats);

    // No drop while the spill has room. Pages are only taken during a stall,
    // so the count at its end is the lowest.
    core_cycles(stall_cycles);
    snapshot();
    $display("live stall %0d: FREE_PAGES %0d, SPILL_MODE %0d at the end of the stall", phase, free_pages(), snap_status[0]);
    if (snap_status[0] !== 1'b1)
      fail($sformatf("live stall %0d: SPILL_MODE 0 after %0d cycles of tx_tready low", phase, stall_cycles));
    if (free_pages() < RESERVE_PAGES)
      fail($sformatf("live stall %0d: the spill filled during the stall, so the run no longer tests a stall with room", phase));
    for (int p = 0; p < 4; p++)
      if (snap_drops[p] != drops_before[p])
        fail($sformatf("live stall %0d: port %0d dropped %0d packets during the stall, with %0d spill pages free at its end",
                       phase, p, snap_drops[p] - drops_before[p], free_pages()));
    drain(20000);
  endtask

  task automatic live_stall_phases(input int first_phase, input int stall_cycles = LIVE_STALL_CYCLES);
    for (int i = 0; i < LIVE_STALL_COUNT; i++)
      live_stall_phase(first_phase + 2 * i, LIVE_STALL_POINTS[i], stall_cycles);
  endtask

  // ===========================================================================
  // Short refusals of a live packet
  // ===========================================================================

  // Packet P of port 1 leaves live at one beat a cycle, and tx_tready falls
  // for REFUSAL_CYCLES cycles, fewer than STALL_CYCLES and than the 8 cycles
  // without credit. The rest of P would be copied whole only if its port were
  // short of room for the wait, and P stays live whether or not its port holds
  // more than WATERMARK beats. WATERMARK is lowered only once P has won, so
  // that no packet of the phase is placed into a run.
  localparam int          REFUSAL_CYCLES  = 4;
  localparam int          REFUSAL_LATEST  = 30;
  localparam logic [31:0] CONFIG_LOW_MARK = 32'h0000_2010;

  task automatic short_refusal_phase(input int phase, input logic [31:0] config_value, input bit converted);
    int packet;
    int taken;
    packet = first_record(1, phase);

    set_ready(1);
    core_cycles(10);
    snapshot(1'b0);
    if (snap_status[0] !== 1'b0 || free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("short refusal %0d: STATUS %h before the traffic, expected an empty spill out of spill mode", phase, snap_status));

    // The configuration applies within 6.2 ns of the write's data phase
    set_phase(phase);
    wait_beats(packet, 1, 5000);
    ahb_write(REG_CONFIG, config_value);
    core_cycles(8);

    // With at most 30 of P's 48 egress beats taken and five more read, more
    // than 16 of its 95 ingress beats are still in the FIFO
    taken = beats_taken(packet);
    if (taken > REFUSAL_LATEST)
      fail($sformatf("short refusal %0d: %0d beats of %s taken before tx_tready fell, more than %0d", phase, taken,
                     describe(packet), REFUSAL_LATEST));
    set_ready(0);
    core_cycles(REFUSAL_CYCLES - 1);
    set_ready(1);
    snapshot(1'b0);
    $display("short refusal %0d: WATERMARK %0d, tx_tready low for %0d cycles after %0d beats of P, FREE_PAGES %0d", phase,
             config_value[7:0], REFUSAL_CYCLES, taken, free_pages());
    if (converted && free_pages() >= FREE_PAGES_EMPTY)
      fail($sformatf("short refusal %0d: FREE_PAGES %0d, although the rest of P was to be copied whole", phase, free_pages()));
    if (!converted && free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("short refusal %0d: FREE_PAGES %0d, although P was to stay live", phase, free_pages()));
    ahb_write(REG_CONFIG, CONFIG_DEFAULT);
    drain(20000);
  endtask

  task automatic short_refusal_phases(input int first_phase);
    short_refusal_phase(first_phase, CONFIG_DEFAULT, 1'b0);
    short_refusal_phase(first_phase + 1, CONFIG_LOW_MARK, 1'b0);
  endtask

  task automatic test_live_stall();
    load_case("long_stall");
    start_at_phase(1);
    live_stall_phases(1);
    check_counters("live stalls");
  endtask

  // The same live stalls, each MID_LIVE_STALL_CYCLES long. After stalls of 72
  // to 100 cycles the whole copy of the second packet behind W falls below
  // the line rate of port 0, so the port drops the third one unless the
  // streamer leaves cycles to the copy.
  localparam int MID_LIVE_STALL_CYCLES = 80;

  task automatic test_live_stall_mid();
    load_case("long_stall");
    start_at_phase(1);
    live_stall_phases(1, MID_LIVE_STALL_CYCLES);
    check_counters("live stalls of medium length");
  endtask

  // ===========================================================================
  // late_commit: long packets stamped older commit during a drain
  // ===========================================================================

  task automatic test_late_commit();
    int early;
    load_case("late_commit");
    set_ready(0);
    set_phase(0);
    wait_ports_idle(0, 20000);
    core_cycles(50);
    fork
      set_ready(1);
      set_phase(1);
    join
    wait_ports_idle(1, 20000);
    drain(20000);

    // Short packets that left ahead of an older long one, as the rule allows
    early = 0;
    for (int id = 0; id < record_count; id++) begin
      if (pk_phase[id] != 1 || pk_port[id] != 0 || pk_fate[id] != FATE_LEFT)
        continue;
      for (int other = 0; other < record_count; other++)
        if (pk_phase[other] == 1 && pk_port[other] != 0 && pk_fate[other] == FATE_LEFT
            && pk_timestamp[other] > pk_timestamp[id] && pk_depart_time[other] < pk_depart_time[id])
          early++;
    end
    $display("late_commit: %0d newer short packets left ahead of an older long one", early);
    check_counters("late commit");
    oldest_long_phase(2);
    check_counters("oldest long packet");
    stall_train_phase(3, 40, 12);
    stall_train_phase(4, 60, 20);
    stall_train_phase(5, 48, 14);
    check_counters("stall trains");
  endtask

  // Long packets on four ports at 0.45 of line rate while tx_tready falls
  // for `low` cycles in every `period`, longer than the 8 cycles without
  // credit. Live packets are converted again and again, and the egress
  // reads their pages right behind the copy, across page ends, while the
  // other engines' copies compete for the same banks.
  task automatic stall_train_phase(input int phase, input int period, input int low);
    set_ready(READY_HIGH);
    ready_period = period;
    ready_low    = low;
    ready_mode   = READY_PERIODIC;
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    drain(20000);
    ready_low = 1;
  endtask

  // A 1,518 B packet that is the oldest in an empty block when it commits
  // wins before its half copy exists, and its rate is printed for information
  task automatic oldest_long_phase(input int phase);
    int id;
    int span;
    id = first_record(0, phase);
    set_ready(1);
    core_cycles(10);
    snapshot(1'b0);
    if (snap_status[0] !== 1'b0 || free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("oldest long packet: STATUS %h before it, expected an empty spill out of spill mode", snap_status));
    set_ready(1);
    set_phase(phase);
    wait_ports_idle(phase, 5000);
    drain(5000);
    if (pk_fate[id] != FATE_LEFT) begin
      fail($sformatf("oldest long packet: %s did not leave", describe(id)));
      return;
    end
    span = pk_last_cycle[id] - pk_first_cycle[id] + 1;
    $display("oldest long packet: %0d beats in %0d cycles, the first %0.1f cycles after its last ingress beat",
             (pk_length[id] + 31) / 32, span, (pk_depart_time[id] - pk_commit_time[id]) / core_period);
    $display("FIGURE oldest_long_egress_beats_per_cycle %0.4f", real'((pk_length[id] + 31) / 32) / real'(span));
  endtask

  task automatic test_oldest_long();
    load_case("late_commit");
    start_at_phase(2);
    oldest_long_phase(2);
    check_counters("oldest long packet");
  endtask

  // ===========================================================================
  // registers: map, defaults, snapshots and bus corner cases
  // ===========================================================================

  task automatic stall_probe(input logic expected_spill, input string what);
    set_phase(bench_phase + 1);
    set_ready(0);
    core_cycles(150);
    snapshot(1'b0);
    if (snap_status[0] !== expected_spill)
      fail($sformatf("%s: SPILL_MODE %b during a 150-cycle stall, expected %b", what, snap_status[0], expected_spill));
    drain(20000);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h060, 12'h100, 12'h800, 12'hFFC};

    load_case("registers");

    // Reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after reset");
    expect_read(REG_SNAPSHOT, 32'h0, "SNAPSHOT after reset");
    expect_read(REG_STATUS, 32'h0, "STATUS before any snapshot");
    expect_read(REG_EGRESS, 32'h0, "EGRESS_PACKETS before any snapshot");
    for (int p = 0; p < 4; p++)
      for (int which = 0; which < 3; which++)
        expect_read(port_register(p, which), 32'h0, "port counter before any snapshot");

    // An idle block has every spill page free but those set aside
    set_ready(1);
    core_cycles(10);
    snapshot();
    if (snap_status !== STATUS_IDLE)
      fail($sformatf("STATUS %h after start-up with tx_tready high: expected no spill mode, no open run and %0d free pages",
                     snap_status, FREE_PAGES_EMPTY));

    // A stall alone starts spill mode, with nothing in the spill
    set_ready(0);
    core_cycles(100);
    snapshot(1'b0);
    if (snap_status !== (STATUS_IDLE | 32'h1))
      fail($sformatf("STATUS %h after 100 cycles of tx_tready low with an empty spill: expected spill mode, no open run and %0d free pages",
                     snap_status, FREE_PAGES_EMPTY));
    set_ready(1);
    core_cycles(10);
    snapshot(1'b0);
    if (snap_status !== STATUS_IDLE)
      fail($sformatf("STATUS %h with tx_tready high again and an empty spill: expected no spill mode", snap_status));

    // A read in the transfer right after a write to the same register
    ahb_write_read(REG_CONFIG, 32'h0055_AA33, data);
    if (data !== 32'h0055_AA33)
      fail($sformatf("CONFIG read %h in the transfer right after a write of 0055aa33", data));

    // CONFIG holds 24 bits; any size and byte offset writes the whole word
    ahb_write(REG_CONFIG, 32'hFFFF_FFFF);
    expect_read(REG_CONFIG, CONFIG_MASK, "CONFIG after writing ones");
    ahb_write(REG_CONFIG | 12'h2, 32'h0012_3456, 3'b000);
    expect_read(REG_CONFIG, 32'h0012_3456, "CONFIG after a byte write at offset 2");
    ahb_write(REG_CONFIG, CONFIG_DEFAULT, 3'b001);
    expect_read(REG_CONFIG | 12'h3, CONFIG_DEFAULT, "CONFIG read at offset 3");

    // Read-only and unmapped addresses
    ahb_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, snap_status, "STATUS after a write");
    ahb_write(port_register(2, 0), 32'h1234);
    expect_read(port_register(2, 0), snap_packets[2], "PORT2_PACKETS after a write");
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hA5A5_A5A5);
      expect_read(unmapped[i], 32'h0, "unmapped address");
    end
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after writes elsewhere");

    // Transfers that must not be taken: IDLE, BUSY, HSEL low, HREADY low
    bus_edge();
    ahb_address(REG_CONFIG, 1'b1, 2'b00);
    bus_edge();
    ahb_address(REG_CONFIG, 1'b1, 2'b01);
    ahb_hwdata = 32'h0000_1111;
    bus_edge();
    ahb_address(REG_CONFIG, 1'b1, 2'b10);
    ahb_hsel   = 1'b0;
    ahb_hwdata = 32'h0000_2222;
    bus_edge();
    ahb_address(REG_CONFIG, 1'b1, 2'b10);
    hready_low = 1'b1;
    ahb_hwdata = 32'h0000_3333;
    bus_edge();
    ahb_no_address();
    ahb_hwdata = 32'h0000_4444;
    bus_edge();
    hready_low = 1'b0;
    bus_edge();
    bus_edge();
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after transfers that are not taken");

    // Counters through a snapshot
    set_ready(2, 60);
    set_phase(0);
    wait_ports_idle(0, 20000);
    drain(20000);
    check_counters("registers");
    if (snap_status[0] !== 1'b0 || snap_status[7:4] !== 4'd0 || snap_status[14:8] !== 7'(FREE_PAGES_EMPTY))
      fail($sformatf("STATUS %h when idle: expected no spill mode, no open run and %0d free pages", snap_status, FREE_PAGES_EMPTY));

    // A request while BUSY is ignored, so BUSY stays clear after the first
    ahb_write(REG_SNAPSHOT, 32'h1);
    ahb_write(REG_SNAPSHOT, 32'h1);
    for (int i = 0; i < 100; i++) begin
      ahb_read(REG_SNAPSHOT, data);
      if (data[0] === 1'b0)
        break;
    end
    if (data[0] !== 1'b0)
      fail("BUSY stuck after two snapshot requests");
    for (int i = 0; i < 30; i++) begin
      ahb_read(REG_SNAPSHOT, data);
      if (data[0] !== 1'b0) begin
        fail("BUSY set again: a request written while BUSY was not ignored");
        break;
      end
    end

    // The last of two quick CONFIG writes takes effect
    ahb_write(REG_CONFIG, CONFIG_FAST);
    ahb_write(REG_CONFIG, CONFIG_NEVER);
    hclk_cycles(20);
    stall_probe(1'b0, "CONFIG never after fast");
    ahb_write(REG_CONFIG, CONFIG_NEVER);
    ahb_write(REG_CONFIG, CONFIG_FAST);
    hclk_cycles(20);
    stall_probe(1'b1, "CONFIG fast after never");
    check_counters("registers after the probes");
  endtask

  // ===========================================================================
  // capture_runs: open runs and their maximum in back-to-back captures
  // ===========================================================================

  // With WATERMARK 8 nearly every head is placed, and runs open and empty
  // all the time. Each capture must hold a MAX_OPEN_RUNS no smaller than its
  // OPEN_RUNS, which the snapshot checks; here the captures come back to back.
  localparam logic [31:0] CONFIG_MARK_8    = 32'h0000_2008;
  localparam int          CAPTURE_COUNT    = 400;
  localparam int          CAPTURE_PERIOD   = 240;
  localparam int          CAPTURE_LOW      = 40;

  task automatic test_capture_runs();
    int open_captures;
    int above_captures;
    load_case("capture_runs");
    ahb_write(REG_CONFIG, CONFIG_MARK_8);
    set_ready(READY_HIGH);
    ready_period = CAPTURE_PERIOD;
    ready_low    = CAPTURE_LOW;
    ready_mode   = READY_PERIODIC;
    set_phase(0);

    open_captures  = 0;
    above_captures = 0;
    for (int i = 0; i < CAPTURE_COUNT; i++) begin
      snapshot(1'b0);
      if (snap_status[7:4] != 4'd0)
        open_captures++;
      if (snap_status[19:16] > snap_status[7:4])
        above_captures++;
    end
    $display("capture_runs: %0d captures, %0d with a run open, %0d with MAX_OPEN_RUNS above OPEN_RUNS",
             CAPTURE_COUNT, open_captures, above_captures);
    if (open_captures == 0)
      fail("capture_runs: no capture found a run open");

    wait_ports_idle(0, 20000);
    ready_low = 1;
    set_ready(READY_HIGH);
    drain(20000);
    ahb_write(REG_CONFIG, CONFIG_DEFAULT);
    check_counters("captures with runs open");
  endtask

  // ===========================================================================
  // falling_timestamps: ports whose timestamps fall, under tx_tready spells
  // ===========================================================================

  // Each phase is a round of 200 packets under tx_tready spells, drained with
  // tx_tready high. Every packet leaves once with its own bytes, one port's
  // packets in the order of arrival, and the spill is whole again after each
  // drain. Order faults between ports are judged against the falls.
  task automatic test_falling_timestamps();
    int rounds;
    load_case("falling_timestamps");
    rounds = 0;
    for (int id = 0; id < record_count; id++)
      if (pk_phase[id] + 1 > rounds)
        rounds = pk_phase[id] + 1;
    falls_tracked = 1'b1;
    stop_check_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      string what;
      what = $sformatf("falling timestamps, round %0d", round);
      set_ready(READY_SPELLS);
      set_phase(round);
      wait_ports_idle(round, 40000);
      drain(40000);
      judge_falls(what);
      check_counters(what);
      if (free_pages() != FREE_PAGES_EMPTY || snap_status[7:4] != 4'd0)
        fail($sformatf("%s: FREE_PAGES %0d and OPEN_RUNS %0d after the drain, expected %0d and 0", what,
                       free_pages(), snap_status[7:4], FREE_PAGES_EMPTY));
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  `include "okavango_mb_resets.svh"

  // ===========================================================================
  // stall_drain: stalls at a load below the egress rate, drain with idle ports
  // ===========================================================================

  localparam int DRAIN_HIGH_CYCLES = 1500;

  // Four ports at about 0.73 of the egress rate; tx_tready is high for 1,500
  // cycles, low for the stall, then high. The ports offer less than the egress
  // carries, so the core must never shed after the stall, and a port may drop
  // only while the spill is at its placement reserve. The snapshots come
  // every DRAIN_POLL_CYCLES.
  localparam int DRAIN_POLL_CYCLES = 20;

  task automatic drain_poll(inout logic [31:0] drops_before [4], inout int shed_reads, inout int least_free,
                            input int previous_free, input bit count_shedding, input string what);
    snapshot();
    if (count_shedding)
      shed_reads += snap_status[1];
    if (free_pages() < least_free)
      least_free = free_pages();
    for (int p = 0; p < 4; p++) begin
      if (snap_drops[p] != drops_before[p] && free_pages() > RESERVE_PAGES + 1 && previous_free > RESERVE_PAGES + 1)
        fail($sformatf("%s: port %0d dropped %0d packets while FREE_PAGES read %0d and %0d", what, p,
                       snap_drops[p] - drops_before[p], previous_free, free_pages()));
      drops_before[p] = snap_drops[p];
    end
  endtask

  task automatic stall_at_load_phase(input int phase, input int stall_cycles);
    logic [31:0] drops_start [4];
    logic [31:0] drops_before [4];
    int          drops;
    int          shed_reads;
    int          least_free;
    int          previous_free;
    int          step_end;
    string       what;
    what = $sformatf("stall of %0d cycles at 0.73 of the egress", stall_cycles);
    snapshot();
    for (int p = 0; p < 4; p++) begin
      drops_start[p]  = snap_drops[p];
      drops_before[p] = snap_drops[p];
    end
    shed_reads    = 0;
    least_free    = FREE_PAGES_EMPTY;
    previous_free = free_pages();
    set_ready(READY_HIGH);
    set_phase(phase);
    for (int step = 0; step < 3; step++) begin
      if (step == 1)
        set_ready(READY_LOW);
      else if (step == 2)
        set_ready(READY_HIGH);
      step_end = core_cycle + (step == 0 ? DRAIN_HIGH_CYCLES : step == 1 ? stall_cycles : 0);
      while (core_cycle < step_end || step == 2 && !ports_idle(phase)) begin
        drain_poll(drops_before, shed_reads, least_free, previous_free, step == 2, what);
        previous_free = free_pages();
        core_cycles(DRAIN_POLL_CYCLES);
      end
    end
    wait_ports_idle(phase, 20000);
    drain(20000);
    snapshot();
    drops = drops_since(drops_start);
    $display("%s: drops %0d %0d %0d %0d, SHEDDING read 1 %0d times after the stall, FREE_PAGES %0d at least and %0d after the drain",
             what, snap_drops[0] - drops_start[0], snap_drops[1] - drops_start[1], snap_drops[2] - drops_start[2],
             snap_drops[3] - drops_start[3], shed_reads, least_free, free_pages());
    if (shed_reads > 0)
      fail($sformatf("%s: SHEDDING read 1 after the stall, although the ports offer less than the egress carries", what));
    if (free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("%s: FREE_PAGES %0d after the drain, expected %0d", what, free_pages(), FREE_PAGES_EMPTY));
  endtask

  // 36 back-to-back 64 B packets a port arrive under a stall, and tx_tready
  // rises once every one is committed. The ports stay idle, so the whole
  // backlog must leave at one beat a cycle.
  task automatic idle_drain_phase(input int phase);
    int stall_end;
    int first;
    int last;
    set_ready(READY_LOW);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(100);
    snapshot(1'b0);
    $display("idle drain: FREE_PAGES %0d when tx_tready rises", free_pages());
    stall_end = core_cycle;
    set_ready(READY_HIGH);
    drain(20000);
    first = first_ready_cycle(stall_end + 1);
    last  = last_departure_cycle(phase);
    rate_figure(first, last, "idle_drain_egress_beats_per_cycle", "drain of the whole backlog with idle ports");
    if (egress_beats_between(first, last) != last - first + 1)
      fail($sformatf("idle drain: %0d beats in the %0d cycles of the drain, not one a cycle",
                     egress_beats_between(first, last), last - first + 1));
  endtask

  task automatic test_stall_drain();
    load_case("stall_drain");
    stall_at_load_phase(0, 400);
    stall_at_load_phase(1, 600);
    idle_drain_phase(2);
    check_counters("stall drain");
  endtask

  // ===========================================================================
  // drain_rate: the egress rate and the spill while a stall backlog drains
  // ===========================================================================

  // Each phase carries the load of test=stall_drain, 0.73 of the egress rate,
  // with tx_tready high for DRAIN_HIGH_CYCLES, then low for the stall, then
  // high while the ports go on. From the first cycle after the stall until
  // the last snapshot that finds spill pages taken, every cycle must carry an
  // egress beat, and no port may drop in the phase.
  //
  // The spill must be empty again soon after an egress of one beat in every
  // cycle would have brought the backlog down to DRAIN_LOW_BEATS egress
  // beats. Below that no port holds more than WATERMARK (96) beats, even with
  // a packet of the load (16 beats at most) still arriving, so nothing more is
  // placed and the spill holds no more than that backlog. DRAIN_EMPTY_SLACK
  // covers those beats, the latency of a win and the gap between snapshots.
  localparam int DRAIN_RATE_STALLS [4] = '{250, 300, 350, 400};
  localparam int DRAIN_LOW_BEATS       = 40;
  localparam int DRAIN_EMPTY_SLACK     = 120;
  localparam int DRAIN_EMPTY_LIMIT     = 4000;
  localparam int MAX_POLLS             = 1024;

  int commit_beats_at [MAX_CYCLES];

  // Cycles from `first` until an egress of one beat in every cycle with
  // tx_tready high has brought the backlog of the phase down to
  // DRAIN_LOW_BEATS, commits included as they reach the core
  function automatic int ideal_drain_cycles(input int phase, input int phase_start, input int first);
    int backlog;
    for (int c = 0; c < MAX_CYCLES; c++)
      commit_beats_at[c] = 0;
    backlog = 0;
    for (int id = 0; id < record_count; id++) begin
      if (pk_phase[id] != phase || pk_fate[id] != FATE_LEFT)
        continue;
      if (pk_commit_cycle[id] + COMMIT_VISIBLE < first)
        backlog += (pk_length[id] + 31) / 32;
      else if (pk_commit_cycle[id] + COMMIT_VISIBLE < MAX_CYCLES)
        commit_beats_at[pk_commit_cycle[id] + COMMIT_VISIBLE] += (pk_length[id] + 31) / 32;
    end
    backlog -= egress_beats_between(phase_start, first - 1);
    for (int c = first; c < MAX_CYCLES; c++) begin
      backlog += commit_beats_at[c];
      if (backlog > 0 && ready_at_cycle[c])
        backlog--;
      if (backlog <= DRAIN_LOW_BEATS)
        return c - first + 1;
    end
    return MAX_CYCLES;
  endfunction

  task automatic drain_rate_phase(input int phase, input int stall_cycles);
    logic [31:0] drops_start [4];
    int          poll_cycle [MAX_POLLS];
    int          polls;
    int          phase_start;
    int          stall_end;
    int          first;
    int          last_taken;
    int          empty_at;
    int          least_free;
    int          ideal;
    int          bound;
    int          beats;
    int          cycles;
    int          first_gap;
    string       what;
    what = $sformatf("drain after a stall of %0d cycles", stall_cycles);

    set_ready(READY_HIGH);
    core_cycles(10);
    snapshot();
    if (free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("%s: FREE_PAGES %0d before the phase, expected an empty spill", what, free_pages()));
    for (int p = 0; p < 4; p++)
      drops_start[p] = snap_drops[p];
    phase_start = core_cycle;
    set_phase(phase);
    core_cycles(DRAIN_HIGH_CYCLES);
    set_ready(READY_LOW);
    core_cycles(stall_cycles);
    set_ready(READY_HIGH);
    stall_end = core_cycle;

    // Snapshots until the ports are idle and the spill is empty. Each is
    // stamped with its request cycle, which comes before the capture.
    polls      = 0;
    empty_at   = -1;
    least_free = FREE_PAGES_EMPTY;
    while (polls < MAX_POLLS && core_cycle < stall_end + DRAIN_EMPTY_LIMIT) begin
      poll_cycle[polls] = core_cycle;
      snapshot(1'b0);
      if (free_pages() < least_free)
        least_free = free_pages();
      polls++;
      if (free_pages() == FREE_PAGES_EMPTY) begin
        empty_at = poll_cycle[polls - 1];
        break;
      end
      core_cycles(DRAIN_POLL_CYCLES);
    end
    wait_ports_idle(phase, 20000);
    drain(20000);
    snapshot();
    first      = first_ready_cycle(stall_end);
    last_taken = polls >= 2 ? poll_cycle[polls - 2] : first;

    // Beats from the first drain cycle to the last snapshot with pages taken
    beats     = 0;
    cycles    = 0;
    first_gap = -1;
    for (int c = first; c <= last_taken; c++) begin
      if (ready_at_cycle[c]) begin
        cycles++;
        beats += beat_at_cycle[c];
        if (!beat_at_cycle[c] && first_gap < 0)
          first_gap = c;
      end
    end
    ideal = ideal_drain_cycles(phase, phase_start, first);
    bound = ideal + DRAIN_EMPTY_SLACK;
    $display("%s: %0d beats in %0d cycles from cycle %0d, spill empty %0d cycles after tx_tready rose (bound %0d, %0d snapshots), drops %0d %0d %0d %0d, FREE_PAGES %0d at least",
             what, beats, cycles, first, empty_at < 0 ? -1 : empty_at - first, bound, polls,
             snap_drops[0] - drops_start[0], snap_drops[1] - drops_start[1], snap_drops[2] - drops_start[2],
             snap_drops[3] - drops_start[3], least_free);
    if (beats != cycles)
      fail($sformatf("%s: %0d cycles with tx_tready high and no egress beat while the spill held pages, the first at core cycle %0d",
                     what, cycles - beats, first_gap));
    if (empty_at < 0)
      fail($sformatf("%s: the spill was not empty %0d cycles after tx_tready rose", what, DRAIN_EMPTY_LIMIT));
    else if (empty_at - first > bound)
      fail($sformatf("%s: the spill was empty %0d cycles after tx_tready rose, later than the %0d that the backlog needs",
                     what, empty_at - first, bound));
    if (drops_since(drops_start) != 0)
      fail($sformatf("%s: %0d drops at a load below the egress rate", what, drops_since(drops_start)));
    if (free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("%s: FREE_PAGES %0d after the drain, expected %0d", what, free_pages(), FREE_PAGES_EMPTY));
  endtask

  task automatic test_drain_rate();
    load_case("drain_rate");
    for (int phase = 0; phase < 4; phase++)
      drain_rate_phase(phase, DRAIN_RATE_STALLS[phase]);
    check_counters("drain rate");
  endtask

  // ===========================================================================
  // drain_stalls: two stalls in one load at 0.73 of the egress
  // ===========================================================================

  // The load of test=drain_rate goes on through both stalls of a phase, with
  // DRAIN_STALLS_GAP cycles of tx_tready high between them, so that the second
  // stall starts while the ports still fill their FIFOs. The ports offer less
  // than the egress carries, so no port may drop. Each drain is printed
  // from the rise of tx_tready to the end of the backlog that it held.
  localparam int DRAIN_STALLS_PHASES   = 8;
  localparam int DRAIN_STALLS_FIRST    = 300;
  localparam int DRAIN_STALLS_GAP      = 1200;
  localparam int DRAIN_STALLS_SECOND   = 400;

  task automatic drain_stalls_window(input string what, input int phase_start, input int rise, input int phase);
    int first;
    int last;
    int beats;
    int cycles;
    first = first_ready_cycle(rise);
    last  = first + ideal_drain_cycles(phase, phase_start, first) - 1;
    beats  = 0;
    cycles = 0;
    for (int c = first; c <= last && c < MAX_CYCLES; c++) begin
      if (ready_at_cycle[c]) begin
        cycles++;
        beats += beat_at_cycle[c];
      end
    end
    $display("%s: %0d beats in %0d cycles from cycle %0d", what, beats, cycles, first);
  endtask

  task automatic test_drain_stalls();
    logic [31:0] drops_start [4];
    int          phase_start;
    int          first_rise;
    int          second_rise;
    load_case("drain_stalls");
    for (int phase = 0; phase < DRAIN_STALLS_PHASES; phase++) begin
      set_ready(READY_HIGH);
      core_cycles(10);
      snapshot();
      for (int p = 0; p < 4; p++)
        drops_start[p] = snap_drops[p];
      phase_start = core_cycle;
      set_phase(phase);
      core_cycles(DRAIN_HIGH_CYCLES);
      set_ready(READY_LOW);
      core_cycles(DRAIN_STALLS_FIRST);
      set_ready(READY_HIGH);
      first_rise = core_cycle;
      core_cycles(DRAIN_STALLS_GAP);
      set_ready(READY_LOW);
      core_cycles(DRAIN_STALLS_SECOND);
      set_ready(READY_HIGH);
      second_rise = core_cycle;
      wait_ports_idle(phase, 20000);
      drain(20000);
      snapshot();
      drain_stalls_window($sformatf("phase %0d, drain after %0d cycles", phase, DRAIN_STALLS_FIRST), phase_start, first_rise, phase);
      drain_stalls_window($sformatf("phase %0d, drain after %0d cycles", phase, DRAIN_STALLS_SECOND), phase_start, second_rise, phase);
      $display("phase %0d: drops %0d %0d %0d %0d", phase, snap_drops[0] - drops_start[0], snap_drops[1] - drops_start[1],
               snap_drops[2] - drops_start[2], snap_drops[3] - drops_start[3]);
      if (drops_since(drops_start) != 0)
        fail($sformatf("phase %0d: %0d drops at a load below the egress rate", phase, drops_since(drops_start)));
    end
    check_counters("drain stalls");
  endtask

  // ===========================================================================
  // overload_windows: one fast port and mixed lengths, each window held to
  // one beat a cycle
  // ===========================================================================

  // Five windows of the one-port overload and four of mixed lengths, each
  // with its own port offsets. A mixed phase stalls for WINDOW_MIXED_STALL
  // cycles WINDOW_MIXED_LEAD cycles in, and its window starts in the cycle
  // after the last packet held in the block when tx_tready rose has left.
  localparam int WINDOW_ONE_PORT_PHASES = 5;
  localparam int WINDOW_MIXED_PHASES    = 4;
  localparam int WINDOW_MIXED_LEAD      = 400;
  localparam int WINDOW_MIXED_STALL     = 700;

  task automatic window_one_port_phase(input int phase);
    int    traffic_end;
    int    first;
    int    lost;
    string what;
    what = $sformatf("one port of 64 B packets against three of 1,518 B, window %0d", phase);
    set_ready(READY_HIGH);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;
    drain(20000);
    first = overload_start_cycle(phase, traffic_end);
    overload_window(first, traffic_end, "window_one_port_egress_beats_per_cycle", what);
    lost = cycles_without_beat(first, traffic_end);
    if (lost > 0)
      fail($sformatf("%s: %0d cycles with tx_tready high and no egress beat between cycles %0d and %0d", what, lost, first,
                     traffic_end));
  endtask

  task automatic window_mixed_phase(input int phase);
    int    stall_end;
    int    traffic_end;
    int    drain_start;
    int    drain_end;
    int    lost;
    string what;
    what = $sformatf("mixed lengths after a stall of %0d cycles, window %0d", WINDOW_MIXED_STALL, phase);
    set_ready(READY_HIGH);
    set_phase(phase);
    core_cycles(WINDOW_MIXED_LEAD);
    set_ready(READY_LOW);
    core_cycles(WINDOW_MIXED_STALL);
    set_ready(READY_HIGH);
    stall_end = core_cycle;
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;
    drain(20000);
    drain_start = first_ready_cycle(stall_end);
    drain_end   = drain_start;
    for (int id = 0; id < record_count; id++)
      if (pk_phase[id] == phase && pk_commit_cycle[id] < drain_start && pk_fate[id] == FATE_LEFT
          && pk_last_cycle[id] > drain_end)
        drain_end = pk_last_cycle[id];
    overload_window(drain_end + 1, traffic_end, "window_mixed_egress_beats_per_cycle", what);
    lost = cycles_without_beat(drain_end + 1, traffic_end);
    if (lost > 0)
      fail($sformatf("%s: %0d cycles with tx_tready high and no egress beat between cycles %0d and %0d", what, lost,
                     drain_end + 1, traffic_end));
  endtask

  task automatic test_overload_windows();
    load_case("overload_windows");
    for (int phase = 0; phase < WINDOW_ONE_PORT_PHASES; phase++)
      window_one_port_phase(phase);
    for (int phase = WINDOW_ONE_PORT_PHASES; phase < WINDOW_ONE_PORT_PHASES + WINDOW_MIXED_PHASES; phase++)
      window_mixed_phase(phase);
    check_counters("overload windows");
  endtask

  // ===========================================================================
  // live_stall_load: stalls inside live long packets at 0.73 load
  // ===========================================================================

  // Ports 0 and 1 send back to back at 0.73 of the egress, from an empty
  // block in each phase. The first packet of port 0 of 700 B or more that
  // starts to leave LIVE_LOAD_LEAD cycles or more into the phase is live, won
  // from its FIFO, and tx_tready falls for 50 to 140 cycles after its first
  // beats, then stays high. The ports offer less than the egress carries and
  // the spill has room, so no port may drop.
  localparam int LIVE_LOAD_PHASES = 31;
  localparam int LIVE_LOAD_LONG   = 700;
  localparam int LIVE_LOAD_LEAD   = 200;

  task automatic test_live_stall_load();
    logic [31:0] drops_start [4];
    logic [31:0] drops_before [4];
    int          episodes;
    int          phase_start;
    int          id;
    int          taken;
    int          stall_cycles;
    int          free_before;
    int          free_after;
    int          dropped;
    int          dropping;
    load_case("live_stall_load");
    set_ready(READY_HIGH);
    core_cycles(10);
    snapshot();
    for (int p = 0; p < 4; p++)
      drops_start[p] = snap_drops[p];

    episodes = 0;
    dropping = 0;
    for (int phase = 0; phase < LIVE_LOAD_PHASES; phase++) begin
      snapshot();
      free_before = free_pages();
      for (int p = 0; p < 4; p++)
        drops_before[p] = snap_drops[p];
      phase_start = core_cycle;
      set_phase(phase);

      // The first long packet of port 0 to start after the lead
      id = -1;
      while (!ports_idle(phase)) begin
        @(posedge core_clk);
        if (in_packet && pk_phase[out_id] == phase && pk_port[out_id] == 0 && pk_length[out_id] >= LIVE_LOAD_LONG
            && pk_first_cycle[out_id] >= phase_start + LIVE_LOAD_LEAD && out_beat >= 2) begin
          id = out_id;
          break;
        end
      end
      if (id < 0) begin
        fail($sformatf("live stall under load %0d: no long packet of port 0 left during the phase", phase));
        drain(20000);
        continue;
      end

      // The stall, then the rest of the phase with tx_tready high
      taken        = out_beat;
      stall_cycles = $urandom_range(140, 50);
      set_ready(READY_LOW);
      core_cycles(stall_cycles);
      snapshot(1'b0);
      free_after = free_pages();
      set_ready(READY_HIGH);
      wait_ports_idle(phase, 20000);
      drain(20000);
      snapshot();
      dropped = 0;
      for (int p = 0; p < 4; p++)
        dropped += int'(snap_drops[p] - drops_before[p]);
      $display("live stall under load %0d: %s, tx_tready low for %0d cycles after %0d of %0d beats, FREE_PAGES %0d before the phase and %0d at the end of the stall, drops %0d %0d",
               phase, describe(id), stall_cycles, taken, (pk_length[id] + 31) / 32, free_before, free_after,
               snap_drops[0] - drops_before[0], snap_drops[1] - drops_before[1]);
      if (free_before != FREE_PAGES_EMPTY)
        fail($sformatf("live stall under load %0d: FREE_PAGES %0d before the phase, expected an empty spill", phase,
                       free_before));
      if (dropped != 0 && dropping == 0)
        fail($sformatf("live stall under load %0d: %0d drops in the phase of the stall inside %s", phase, dropped,
                       describe(id)));
      if (dropped != 0)
        dropping++;
      episodes++;
    end
    $display("live stall under load: %0d stalls, %0d with drops, drops %0d %0d in all", episodes, dropping,
             snap_drops[0] - drops_start[0], snap_drops[1] - drops_start[1]);
    if (dropping > 0)
      fail($sformatf("live stall under load: drops in %0d of %0d phases, %0d in all", dropping, episodes,
                     drops_since(drops_start)));
    check_counters("live stalls under load");
  endtask

  // ===========================================================================
  // chain_drain: drains of four runs of descriptor chains at the reserve
  // ===========================================================================

  // Each round of 9 packets a port arrives in a stall and builds four runs,
  // one a port, with the spill at its placement reserve, and tx_tready rises
  // CHAIN_SETTLE cycles after the last ingress beat with the ports idle. The
  // whole backlog must leave at one beat a cycle.
  localparam int CHAIN_ROUNDS = 40;
  localparam int CHAIN_SETTLE = 300;

  task automatic chain_drain_phase(input int phase);
    int stall_end;
    int first;
    int last;
    int gap;
    set_ready(READY_LOW);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(CHAIN_SETTLE);
    snapshot(1'b0);
    stall_end = core_cycle;
    set_ready(READY_HIGH);
    drain(20000);
    first = first_ready_cycle(stall_end + 1);
    last  = last_departure_cycle(phase);
    gap   = -1;
    for (int c = last; c >= first; c--)
      if (!beat_at_cycle[c])
        gap = c;
    $display("chain drain %0d: FREE_PAGES %0d and OPEN_RUNS %0d when tx_tready rises, %0d beats in %0d cycles from cycle %0d",
             phase, free_pages(), snap_status[7:4], egress_beats_between(first, last), last - first + 1, first);
    if (gap >= 0)
      fail($sformatf("chain drain %0d: %0d beats in the %0d cycles from the first drain cycle to the last departure, the first lost at drain cycle %0d",
                     phase, egress_beats_between(first, last), last - first + 1, gap - first));
  endtask

  task automatic test_chain_drain();
    load_case("chain_drain");
    for (int phase = 0; phase < CHAIN_ROUNDS; phase++)
      chain_drain_phase(phase);
    check_counters("chain drains");
  endtask

  // ===========================================================================
  // placement_yield: placements beside decisions while the egress runs
  // ===========================================================================

  // The first YIELD_SHORT_PHASES phases are 64 B overloads from idle with one,
  // two or three refused cycles in every REFUSAL_PERIOD, the rest mixed
  // lengths. The check is the design's assertion placement_never_delays, so
  // each phase starts its ports at their own offsets and its refusals at its
  // own point of the period, to meet many alignments of a placement against
  // the decisions after a win and after a held refusal.
  localparam int YIELD_SHORT_PHASES = 4;
  localparam int YIELD_MIXED_PHASES = 8;
  localparam int YIELD_STALL_CYCLES = 300;

  task automatic yield_short_phase(input int phase);
    set_ready(READY_HIGH);
    while (core_cycle % REFUSAL_PERIOD != (7 * phase) % REFUSAL_PERIOD)
      @(posedge core_clk);
    ready_period = REFUSAL_PERIOD;
    ready_low    = 1 + phase % 3;
    ready_mode   = READY_PERIODIC;
    set_phase(phase);
    $display("placement yield, phase %0d of 64 B packets from core cycle %0d, tx_tready low %0d cycles in %0d", phase,
             core_cycle, ready_low, REFUSAL_PERIOD);
    wait_ports_idle(phase, 20000);
    drain(20000);
  endtask

  // Bursts of 2 to 8 refused cycles every 30 to 120 cycles, after a stall in
  // every second phase, so that a drain of the spill meets them too
  task automatic yield_mixed_phase(input int phase);
    set_ready(phase % 2 ? READY_LOW : READY_HIGH);
    set_phase(phase);
    $display("placement yield, phase %0d of mixed lengths from core cycle %0d", phase, core_cycle);
    if (phase % 2)
      core_cycles(YIELD_STALL_CYCLES);
    while (!ports_idle(phase)) begin
      ready_mode = READY_HIGH;
      core_cycles($urandom_range(120, 30));
      ready_mode = READY_LOW;
      core_cycles($urandom_range(8, 2));
    end
    drain(40000);
  endtask

  task automatic test_placement_yield();
    load_case("placement_yield");
    for (int phase = 0; phase < YIELD_SHORT_PHASES; phase++)
      yield_short_phase(phase);
    for (int phase = YIELD_SHORT_PHASES; phase < YIELD_SHORT_PHASES + YIELD_MIXED_PHASES; phase++)
      yield_mixed_phase(phase);
    check_counters("placement yield");
  endtask

  // ===========================================================================
  // overload_64b: windows of 64 B overload from idle, each held to one beat a cycle
  // ===========================================================================

  localparam int OVERLOAD_64B_WINDOWS = 2;

  function automatic int cycles_without_beat(input int from_cycle, input int to_cycle);
    int lost;
    lost = 0;
    for (int c = from_cycle; c <= to_cycle && c < MAX_CYCLES; c++)
      if (ready_at_cycle[c] && !beat_at_cycle[c])
        lost++;
    return lost;
  endfunction

  // The window is that of the 64 B overload above, but every lost cycle fails
  task automatic overload_64b_phase(input int phase);
    int    traffic_end;
    int    first;
    int    lost;
    string what;
    what = $sformatf("overload of 64 B packets on four ports, window %0d", phase);
    set_ready(READY_HIGH);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    traffic_end = core_cycle;
    drain(20000);
    first = overload_start_cycle(phase, traffic_end);
    overload_window(first, traffic_end, "overload_64b_egress_beats_per_cycle", what);
    lost = cycles_without_beat(first, traffic_end);
    if (lost > 0)
      fail($sformatf("%s: %0d cycles with tx_tready high and no egress beat between cycles %0d and %0d", what, lost, first,
                     traffic_end));
  endtask

  task automatic test_overload_64b();
    load_case("overload_64b");
    for (int phase = 0; phase < OVERLOAD_64B_WINDOWS; phase++)
      overload_64b_phase(phase);
    check_counters("overload of 64 B packets");
  endtask

  // ===========================================================================
  // drain_cycles: drain windows of six stalls in one continuing load
  // ===========================================================================

  // The load of test=drain_rate goes on through every stall. After each stall
  // tx_tready stays high until a snapshot finds FREE_PAGES at 39 and OPEN_RUNS
  // at 0, and for DRAIN_HIGH_CYCLES more. Each drain window must carry one beat
  // in every cycle with tx_tready high, and no port may drop.
  localparam int DRAIN_CYCLES_STALLS [6] = '{250, 300, 350, 250, 300, 350};

  // Every port starts with the phase and keeps the load's 6 to 14 idle cycles,
  // and the spill is empty at the first snapshot, one every DRAIN_POLL_CYCLES, to show it
  task automatic test_drain_cycles();
    logic [31:0] drops_start [4];
    logic [31:0] drops_before [4];
    int          rise [6];
    int          empty_after [6];
    int          least_free [6];
    int          drops [6];
    int          request;
    int          empty_cycle;
    int          first;
    int          last;
    int          lost;
    string       what;
    load_case("drain_cycles");
    set_ready(READY_HIGH);
    core_cycles(10);
    snapshot();
    for (int p = 0; p < 4; p++) begin
      drops_start[p]  = snap_drops[p];
      drops_before[p] = snap_drops[p];
    end
    set_phase(0);
    core_cycles(DRAIN_HIGH_CYCLES);

    // Stalls, each drained until the spill is empty
    for (int stall = 0; stall < 6; stall++) begin
      set_ready(READY_LOW);
      core_cycles(DRAIN_CYCLES_STALLS[stall]);
      set_ready(READY_HIGH);
      rise[stall]        = core_cycle;
      empty_after[stall] = -1;
      least_free[stall]  = FREE_PAGES_EMPTY;
      while (core_cycle < rise[stall] + DRAIN_EMPTY_LIMIT) begin
        request = core_cycle;
        snapshot(1'b0);
        if (free_pages() < least_free[stall])
          least_free[stall] = free_pages();
        if (free_pages() == FREE_PAGES_EMPTY && snap_status[7:4] == 0) begin
          empty_after[stall] = request - rise[stall];
          break;
        end
        core_cycles(DRAIN_POLL_CYCLES);
      end
      empty_cycle = core_cycle;
      snapshot();
      drops[stall] = drops_since(drops_before);
      for (int p = 0; p < 4; p++)
        drops_before[p] = snap_drops[p];
      if (empty_after[stall] < 0)
        fail($sformatf("drain after stall %0d of %0d cycles: the spill was not empty %0d cycles after tx_tready rose", stall,
                       DRAIN_CYCLES_STALLS[stall], DRAIN_EMPTY_LIMIT));
      wait_core_cycle(empty_cycle + DRAIN_HIGH_CYCLES);
    end
    if (ports_idle(0))
      fail("drain cycles: the load ended before the last stall's cycles with tx_tready high");
    wait_ports_idle(0, 20000);
    drain(20000);
    snapshot();

    // Drain windows of section 4.5, from the first cycle with tx_tready high
    // to the last beat of the last packet committed before it
    for (int stall = 0; stall < 6; stall++) begin
      what  = $sformatf("drain after stall %0d of %0d cycles", stall, DRAIN_CYCLES_STALLS[stall]);
      first = first_ready_cycle(rise[stall]);
      last  = first;
      for (int id = 0; id < record_count; id++)
        if (pk_phase[id] == 0 && pk_fate[id] == FATE_LEFT && pk_commit_cycle[id] < first && pk_last_cycle[id] > last)
          last = pk_last_cycle[id];
      rate_figure(first, last, "drain_cycles_egress_beats_per_cycle", what);
      $display("%s: spill empty %0d cycles after tx_tready rose, FREE_PAGES %0d at least, %0d drops", what,
               empty_after[stall], least_free[stall], drops[stall]);
      lost = cycles_without_beat(first, last);
      if (lost > 0)
        fail($sformatf("%s: %0d cycles with tx_tready high and no egress beat between cycles %0d and %0d", what, lost, first,
                       last));
    end
    $display("drain cycles: drops %0d %0d %0d %0d", snap_drops[0] - drops_start[0], snap_drops[1] - drops_start[1],
             snap_drops[2] - drops_start[2], snap_drops[3] - drops_start[3]);
    if (drops_since(drops_start) != 0)
      fail($sformatf("drain cycles: %0d drops at a load below the egress rate", drops_since(drops_start)));
    check_counters("drain cycles");
  endtask

  // ===========================================================================
  // start_64b, one_port_windows, mixed_episodes: overload windows from idle
  // ===========================================================================

  // Every window starts from an empty block, with the four ports starting at
  // the same rx_clk edge. A 64 B window follows START_64B_IDLE idle cycles
  // after the block has emptied.
  localparam int START_64B_WINDOWS = 14;
  localparam int START_64B_IDLE    = 2150;

  // No port offsets, and timestamps with 0 to 3 of jitter, so the heads' age
  // order varies while the idle cycles move each start against rx_clk
  task automatic test_start_64b();
    load_case("start_64b");
    for (int phase = 0; phase < START_64B_WINDOWS; phase++) begin
      if (phase > 0)
        core_cycles(START_64B_IDLE);
      overload_64b_phase(phase);
    end
    check_counters("64 B windows from idle");
  endtask

  localparam int ONE_PORT_WINDOWS = 3;

  // No port offsets, and timestamps with 0 to 3 of jitter as in test=start_64b,
  // and each window starts as soon as the block has emptied after the one before
  task automatic test_one_port_windows();
    load_case("one_port_windows");
    for (int phase = 0; phase < ONE_PORT_WINDOWS; phase++)
      window_one_port_phase(phase);
    check_counters("one port windows");
  endtask

  localparam int MIXED_EPISODES = 5;

  // No port offsets, and timestamps with 0 to 3 of jitter as in test=start_64b,
  // and each episode starts as soon as the block has emptied after the one before
  task automatic test_mixed_episodes();
    load_case("mixed_episodes");
    for (int phase = 0; phase < MIXED_EPISODES; phase++)
      window_mixed_phase(phase);
    check_counters("mixed episodes");
  endtask
