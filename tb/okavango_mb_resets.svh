// =============================================================================
// okavango_mb_resets.svh : reset runs of the top-level testbench
// =============================================================================

  // ===========================================================================
  // Reset pulses
  // ===========================================================================

  // tx_tvalid is low from the fourth core_clk edge after core_rst_n falls
  localparam int TX_STOP_EDGES = 4;

  // and the other outputs read 0 until the first beat after the release
  bit tx_quiet_check;
  bit tx_zero_check;

  always @(core_sample) begin
    if (tx_quiet_check && tx_tvalid)
      fail("tx_tvalid high from the fourth core_clk edge after core_rst_n fell");
    if (tx_tvalid === 1'b1)
      tx_zero_check = 1'b0;
    if (tx_zero_check && (tx_tdata !== '0 || tx_tkeep !== '0 || tx_tlast !== 1'b0 || tx_tuser !== '0)) begin
      fail($sformatf("tx_tdata, tx_tkeep, tx_tlast or tx_tuser not 0 between a core reset and the first beat (tkeep %h, tlast %b, tuser %h)",
                     tx_tkeep, tx_tlast, tx_tuser));
      tx_zero_check = 1'b0;
    end
  end

  // Random delay within `span`, so that asynchronous resets meet every phase
  task automatic random_delay(input real span);
    #($urandom_range(999) * span / 1000.0);
  endtask

  task automatic assert_rx_reset();
    rx_fall_edge[rx_reset_count] = rx_cycle;
    rx_rise_edge[rx_reset_count] = NEVER_EDGE;
    rx_reset_count++;
    busy_bound = 1'b0;
    rx_rst_n = 1'b0;
    if (trace)
      $display("%0.3f rx_rst_n falls at edge %0d", $realtime, rx_cycle);
  endtask

  // Counting restarts once the domain has left reset, and every port first
  // discards up to its next last beat
  task automatic release_rx_reset();
    rx_rst_n = 1'b1;
    rx_rise_edge[rx_reset_count - 1] = rx_cycle;
    if (trace)
      $display("%0.3f rx_rst_n rises at edge %0d", $realtime, rx_cycle);
    rx_epoch_start = $realtime;
    for (int p = 0; p < 4; p++) begin
      discard_pending[p] = 1'b1;
      discard_maybe[p]   = 1'b0;
      extra_drops[p]     = 0;
    end
  endtask

  task automatic assert_core_reset();
    core_fall_time[core_reset_count] = $realtime;
    core_rise_time[core_reset_count] = 1.0e12;
    core_reset_count++;
    busy_bound = 1'b0;
    core_rst_n = 1'b0;
    if (trace)
      $display("%0.3f core_rst_n falls", $realtime);
    lose_committed();
    fork
      begin
        repeat (TX_STOP_EDGES) @(posedge core_clk);
        #(DRIVE_DELAY);
        cut_egress();
        tx_quiet_check = !core_rst_n ? 1'b1 : 1'b0;
        tx_zero_check  = tx_quiet_check;
      end
    join_none
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    if (trace)
      $display("%0.3f core_rst_n rises", $realtime);
    core_rise_time[core_reset_count - 1] = $realtime;
    tx_quiet_check = 1'b0;
    cut_egress();
    egress_left    = 0;
    beat_index     = 0;
    previous_beats = 0;
  endtask

  // Sets `phase` so that its first beat is sampled at the first rx_clk edge
  // at or after `target`
  task automatic phase_at_time(input int phase, input realtime target);
    forever begin
      @(negedge rx_clk);
      if ($realtime + 1.5 * RX_PERIOD >= target)
        break;
    end
    bench_phase = phase;
  endtask

  // Sets `phase` so that its first beat is sampled at rx_clk edge `edge_number`
  // after the edge counted in `base`
  task automatic phase_at_edge(input int phase, input int base, input int edge_number);
    while (rx_cycle < base + edge_number - 1) begin
      @(negedge rx_clk);
      if (rx_cycle == base + edge_number - 2)
        break;
    end
    bench_phase = phase;
  endtask

  // hresetn, asserted and released on hclk edges, with the first transfer's
  // address phase in the first cycle after the release
  task automatic pulse_ahb_reset(input int cycles, input bit first_write, input logic [31:0] write_data,
                                 input logic [31:0] expected_read);
    logic [31:0] data;
    bus_edge();
    hresetn = 1'b0;
    ahb_no_address();
    repeat (cycles) bus_edge();
    hresetn = 1'b1;
    if (first_write) begin
      ahb_address(REG_CONFIG, 1'b1);
      bus_edge();
      ahb_address(REG_CONFIG, 1'b0);
      ahb_hwdata = write_data;
      bus_edge();
      ahb_no_address();
      ahb_data_phase(data);
      if (data !== write_data)
        fail($sformatf("CONFIG read %h after a write of %h in the first cycle after hresetn", data, write_data));
    end else begin
      ahb_address(REG_CONFIG, 1'b0);
      bus_edge();
      ahb_address(REG_ID, 1'b0);
      ahb_data_phase(data);
      ahb_no_address();
      if (data !== expected_read)
        fail($sformatf("CONFIG read %h in the first cycle after hresetn, expected %h", data, expected_read));
      ahb_data_phase(data);
      if (data !== ID_VALUE)
        fail($sformatf("ID read %h in the second cycle after hresetn", data));
    end
  endtask

  task automatic wait_sent(input int id, input int limit_cycles);
    int waited;
    waited = 0;
    #(DRIVE_DELAY);
    while (pk_expect[id] == EXPECT_NONE && waited < limit_cycles) begin
      @(posedge rx_clk);
      #(DRIVE_DELAY);
      waited++;
    end
    if (pk_expect[id] == EXPECT_NONE)
      fail($sformatf("%s was not sent", describe(id)));
  endtask

  // ===========================================================================
  // reset_rx
  // ===========================================================================

  task automatic test_reset_rx();
    int first;
    load_case("reset_rx");
    set_ready(2, 70);
    set_phase(0);
    while (port_pending(3, 0))
      @(posedge rx_clk);
    rx_cycles(40);

    // Mid-traffic on ports 0 to 2. Port 3 sends one beat with tlast at the
    // fourth edge after the release, which ends its discard, and its first
    // accepted packet from the next edge on.
    random_delay(RX_PERIOD);
    assert_rx_reset();
    #(RESET_MIN_NS + 20.0 + $urandom_range(999) / 1000.0);
    release_rx_reset();
    phase_at_edge(1, rx_rise_edge[rx_reset_count - 1], 4);
    first = port_records[3][port_record_count[3] - 1];
    for (int i = 0; i < port_record_count[3]; i++) begin
      if (pk_phase[port_records[3][i]] == 1) begin
        first = port_records[3][i + 1];
        break;
      end
    end
    wait_ports_idle(1, 20000);
    if (pk_expect[first] != EXPECT_MUST || pk_first_edge[first] != rx_rise_edge[rx_reset_count - 1] + 5)
      fail($sformatf("%s was not sent from the fifth edge after the release as planned", describe(first)));
    drain(20000);
    busy_bound = 1'b1;
    check_counters("after the rx reset");

    // Once more at the minimum length in fresh traffic
    set_phase(2);
    rx_cycles(100);
    random_delay(RX_PERIOD);
    assert_rx_reset();
    #(RESET_MIN_NS);
    release_rx_reset();
    wait_ports_idle(2, 20000);
    set_phase(3);
    wait_ports_idle(3, 20000);
    drain(20000);
    check_counters("after the second rx reset");

    reset_rx_live_phase(4);
    check_counters("after the rx reset during a live stream");
    cut_packet_phases(7);
    check_counters("after the packets cut in the middle");
    rx_overload_reset_phase(10);
    check_counters("after the rx reset in overload");
  endtask

  // A long packet P of port 1 arrives into an empty FIFO, so that its half
  // copy may be made while it arrives. It is cut by an rx reset at beat
  // CUT_RESET_BEAT, and then, in the next phase but one, by its 97th beat.
  // Each time a 64 B packet Q follows at P's FIFO addresses, and the
  // scoreboard checks that Q leaves with exactly its own data.
  localparam int CUT_RESET_BEAT = 40;

  task automatic cut_packet_phases(input int phase);
    int cut;
    int after_reset;
    int oversize;
    int after_drop;
    cut         = first_record(1, phase);
    after_reset = first_record(1, phase + 1);
    oversize    = first_record(1, phase + 2);
    after_drop  = nth_record(1, phase + 2, 1);
    set_ready(READY_HIGH);
    core_cycles(10);

    // rx reset in the middle of P
    set_phase(phase);
    while (!(driver_busy[1] && driver_id[1] == cut && driver_beat[1] >= CUT_RESET_BEAT))
      @(posedge rx_clk);
    assert_rx_reset();
    #(RESET_MIN_NS);
    release_rx_reset();
    phase_at_edge(phase + 1, rx_rise_edge[rx_reset_count - 1], 4);
    wait_ports_idle(phase + 1, 5000);
    drain(5000);
    busy_bound = 1'b1;
    if (pk_fate[cut] == FATE_LEFT)
      fail($sformatf("cut packets: %s left, although an rx reset came at its beat %0d", describe(cut), CUT_RESET_BEAT));
    if (pk_fate[after_reset] != FATE_LEFT)
      fail($sformatf("cut packets: %s, the first after the rx reset, did not leave", describe(after_reset)));
    $display("cut packets: rx reset at beat %0d of %s, then %s %s", CUT_RESET_BEAT, describe(cut), describe(after_reset),
             fate_name(after_reset));

    // P dropped at its 97th beat
    set_phase(phase + 2);
    wait_ports_idle(phase + 2, 5000);
    drain(5000);
    if (pk_fate[oversize] == FATE_LEFT)
      fail($sformatf("cut packets: %s left, although it has 97 beats", describe(oversize)));
    if (pk_fate[after_drop] != FATE_LEFT)
      fail($sformatf("cut packets: %s, the first after a 97-beat packet, did not leave", describe(after_drop)));
    $display("cut packets: %s dropped, then %s %s", describe(oversize), describe(after_drop), fate_name(after_drop));
  endtask

  function automatic string fate_name(input int id);
    string name;
    name = (pk_fate[id] == FATE_LEFT) ? "left" : "did not leave";
    return name;
  endfunction

  // Counters that a snapshot requested in the first hclk cycle after the
  // rx reset is released may hold: each last beat sampled since then counts
  // at most once
  task automatic snapshot_after_rx_reset(input int release_edge);
    logic [31:0] data;
    logic [31:0] counted;
    int          polls;
    int          lasts;
    ahb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      ahb_read(REG_SNAPSHOT, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 100);
    if (data[0] !== 1'b0)
      fail("SNAPSHOT BUSY still set 100 reads after a request in the first cycle after an rx reset");
    for (int p = 0; p < 4; p++) begin
      counted = 0;
      for (int which = 0; which < 3; which++) begin
        ahb_read(port_register(p, which), data);
        counted += data;
      end
      lasts = 0;
      for (int i = 0; i < port_record_count[p]; i++)
        if (pk_expect[port_records[p][i]] != EXPECT_NONE && pk_last_edge[port_records[p][i]] > release_edge)
          lasts++;
      if (counted > 32'(lasts))
        fail($sformatf("port %0d counted %0d packets in a snapshot requested right after the rx reset, with %0d last beats since",
                       p, counted, lasts));
    end
  endtask

  // rx reset alone while four ports overload the egress with 64 B packets.
  // Ports 0 to 2 run on through it, so a beat arrives in the first rx_clk
  // cycle after the release, and a snapshot is requested in the first hclk
  // cycle after it. Port 3 stops before the reset, ends its discard with one
  // beat at the fourth edge after the release and goes on at line rate. The
  // short packets of the phase after must all leave.
  task automatic rx_overload_reset_phase(input int phase);
    set_ready(READY_HIGH);
    set_phase(phase);
    while (port_pending(3, phase))
      @(posedge rx_clk);
    rx_cycles(2);
    random_delay(RX_PERIOD);
    assert_rx_reset();
    #(RESET_MIN_NS);
    release_rx_reset();
    fork
      phase_at_edge(phase + 1, rx_rise_edge[rx_reset_count - 1], 4);
      snapshot_after_rx_reset(rx_rise_edge[rx_reset_count - 1]);
    join
    wait_ports_idle(phase + 1, 20000);
    drain(20000);
    set_phase(phase + 2);
    wait_ports_idle(phase + 2, 20000);
    drain(20000);
    busy_bound = 1'b1;
  endtask

  // An rx reset while the 1,518 B packet W of port 0 leaves live. W and the
  // packet committed behind it must leave, W's beats go on during the reset,
  // and port 0 sends its first packet right after its discard beat.
  task automatic reset_rx_live_phase(input int phase);
    int live;
    int first;
    int beats;
    int at_fall;
    int at_rise;
    live  = first_record(0, phase);
    first = port_records[0][port_record_count[0] - 1];
    for (int i = 0; i < port_record_count[0] - 1; i++)
      if (pk_phase[port_records[0][i]] == phase + 1) begin
        first = port_records[0][i + 1];
        break;
      end
    beats = (pk_length[live] + 31) / 32;
    set_ready(1);
    set_phase(phase);
    wait_beats(live, 16, 5000);
    random_delay(RX_PERIOD);
    at_fall = beats_taken(live);
    assert_rx_reset();
    #(RESET_MIN_NS + $urandom_range(999) / 100.0);
    at_rise = beats_taken(live);
    release_rx_reset();
    $display("rx reset during a live stream: %s had sent %0d of %0d beats when rx_rst_n fell and %0d when it rose",
             describe(live), at_fall, beats, at_rise);
    if (at_fall >= beats)
      fail("rx reset during a live stream: the packet had left before the reset");
    else if (at_rise == at_fall)
      fail($sformatf("rx reset during a live stream: %s sent no beat while rx_rst_n was low", describe(live)));
    phase_at_edge(phase + 1, rx_rise_edge[rx_reset_count - 1], 4);
    wait_ports_idle(phase + 1, 20000);
    set_phase(phase + 2);
    wait_ports_idle(phase + 2, 20000);
    drain(20000);
    busy_bound = 1'b1;
    if (pk_expect[first] != EXPECT_MUST || pk_first_edge[first] != rx_rise_edge[rx_reset_count - 1] + 5)
      fail($sformatf("%s was not sent from the fifth edge after the release as planned", describe(first)));
  endtask

  task automatic test_reset_rx_live();
    load_case("reset_rx");
    start_at_phase(4);
    reset_rx_live_phase(4);
    check_counters("after the rx reset during a live stream");
  endtask

  // ===========================================================================
  // reset_core
  // ===========================================================================

  // The core captures a snapshot only once it leaves reset, so BUSY reads 1
  // until then, and the captured egress count is one made after the reset
  task automatic snapshot_in_core_reset();
    logic [31:0] data;
    int          polls;
    int          in_reset;
    #(10.0);
    ahb_write(REG_SNAPSHOT, 32'h1);
    polls    = 0;
    in_reset = 0;
    do begin
      ahb_read(REG_SNAPSHOT, data);
      polls++;
      if (!core_rst_n) begin
        in_reset++;
        if (data[0] !== 1'b1) begin
          fail($sformatf("SNAPSHOT read %h while core_rst_n was low: BUSY cleared before the core answered", data));
          break;
        end
      end
    end while (data[0] !== 1'b0 && polls < 100);
    if (data[0] !== 1'b0)
      fail("SNAPSHOT BUSY still set 100 reads after a request made during a core reset");
    if (in_reset < 2)
      fail($sformatf("only %0d reads of BUSY fell within the core reset", in_reset));
    ahb_read(REG_EGRESS, data);
    if (data > 32'(egress_left))
      fail($sformatf("EGRESS_PACKETS %0d in a snapshot requested during a core reset, but only %0d packets left after it",
                     data, egress_left));
  endtask

  task automatic test_reset_core();
    int first;
    load_case("reset_core");
    set_ready(2, 70);
    set_phase(0);
    while (port_pending(3, 0))
      @(posedge rx_clk);
    rx_cycles(40);

    // Mid-traffic, with packets inside and one on its way out. Port 3 sends
    // its first packet from the first edge 10 ns after the release.
    random_delay(core_period);
    assert_core_reset();
    #(RESET_MIN_NS + 20.0 + $urandom_range(999) / 1000.0);
    release_core_reset();
    phase_at_time(1, core_rise_time[core_reset_count - 1] + CORE_RESET_WINDOW);
    first = -1;
    for (int i = 0; i < port_record_count[3]; i++)
      if (first < 0 && pk_phase[port_records[3][i]] == 1)
        first = port_records[3][i];
    wait_ports_idle(1, 20000);
    if (pk_expect[first] != EXPECT_MUST || pk_start_time[first] >= core_rise_time[core_reset_count - 1] + CORE_RESET_WINDOW + RX_PERIOD)
      fail($sformatf("%s was not sent from the first edge 10 ns after the release as planned", describe(first)));
    drain(20000);
    busy_bound = 1'b1;
    check_counters("after the core reset");

    // Again at the minimum length while the egress is stalled and the spill
    // full, with a snapshot requested while the core is in reset
    set_ready(0);
    set_phase(2);
    rx_cycles(300);
    random_delay(core_period);
    fork
      begin
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
      end
      snapshot_in_core_reset();
    join
    wait_ports_idle(2, 20000);
    drain(20000);
    set_phase(3);
    wait_ports_idle(3, 20000);
    drain(20000);
    check_counters("after the second core reset");

    reset_core_live_phase(4);
    check_counters("after the core reset during a live stream");
    refill_after_reset_phase(6);
    check_counters("after the stall that follows the core reset");
    core_overload_reset_phase(7);
    check_counters("after the core reset in overload");
  endtask

  // core reset alone while four ports overload the egress with 64 B packets,
  // which run on through it, and a snapshot requested in the first hclk
  // cycle after the release. The core captures only after the reset, so the
  // egress count is one made since. The short packets of the next phase
  // must all leave.
  localparam int OVERLOAD_RESET_DELAY = 300;

  task automatic core_overload_reset_phase(input int phase);
    logic [31:0] data;
    int          polls;
    set_ready(READY_HIGH);
    set_phase(phase);
    rx_cycles(OVERLOAD_RESET_DELAY);
    random_delay(core_period);
    assert_core_reset();
    #(RESET_MIN_NS);
    release_core_reset();
    ahb_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      ahb_read(REG_SNAPSHOT, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 100);
    if (data[0] !== 1'b0)
      fail("SNAPSHOT BUSY still set 100 reads after a request in the first cycle after a core reset");
    ahb_read(REG_EGRESS, data);
    $display("core reset in overload: EGRESS_PACKETS %0d in the first snapshot, %0d packets left since the release",
             data, egress_left);
    if (data > 32'(egress_left))
      fail($sformatf("EGRESS_PACKETS %0d in a snapshot requested right after a core reset, but only %0d packets left since",
                     data, egress_left));
    wait_ports_idle(phase, 20000);
    drain(20000);
    set_phase(phase + 1);
    wait_ports_idle(phase + 1, 20000);
    drain(20000);
    busy_bound = 1'b1;
  endtask

  // The first stall after a core reset takes its pages from the free pages
  // that the reset rebuilt, and the drain gives every one back
  task automatic refill_after_reset_phase(input int phase);
    set_ready(0);
    core_cycles(50);
    set_phase(phase);
    wait_ports_idle(phase, 20000);
    core_cycles(200);
    snapshot(1'b0);
    $display("stall after the core reset: STATUS %h", snap_status);
    if (snap_status[0] !== 1'b1 || free_pages() >= FREE_PAGES_EMPTY)
      fail($sformatf("stall after the core reset: STATUS %h, expected spill mode and pages taken", snap_status));
    drain(20000);
    snapshot(1'b0);
    if (free_pages() != FREE_PAGES_EMPTY)
      fail($sformatf("stall after the core reset: FREE_PAGES %0d after the drain, expected %0d", free_pages(), FREE_PAGES_EMPTY));
  endtask

  // A core reset while the 1,518 B packet W of port 0 leaves live. W is cut,
  // the committed packets behind it are lost, and the first packet to leave
  // is one that started after the release, such as the one that port 0
  // starts 10 ns after it. Another port's packet may start there too.
  task automatic reset_core_live_phase(input int phase);
    int live;
    int first;
    int at_fall;
    int departures;
    live  = first_record(0, phase);
    first = first_record(0, phase + 1);
    set_ready(1);
    set_phase(phase);
    wait_beats(live, 16, 5000);
    random_delay(core_period);
    at_fall = beats_taken(live);
    assert_core_reset();
    #(RESET_MIN_NS + $urandom_range(999) / 100.0);
    release_core_reset();
    departures = departure_count;
    $display("core reset during a live stream: %s had sent %0d of %0d beats when core_rst_n fell", describe(live),
             at_fall, (pk_length[live] + 31) / 32);
    if (at_fall >= (pk_length[live] + 31) / 32)
      fail("core reset during a live stream: the packet had left before the reset");
    phase_at_time(phase + 1, core_rise_time[core_reset_count - 1] + CORE_RESET_WINDOW);
    wait_ports_idle(phase + 1, 20000);
    drain(20000);
    busy_bound = 1'b1;
    if (pk_expect[first] != EXPECT_MUST || pk_start_time[first] >= core_rise_time[core_reset_count - 1] + CORE_RESET_WINDOW + RX_PERIOD)
      fail($sformatf("%s was not sent from the first edge 10 ns after the release as planned", describe(first)));
    if (departures >= departure_count)
      fail("no packet left after the core reset");
    else if (pk_start_time[departure_id[departures]] < core_rise_time[core_reset_count - 1])
      fail($sformatf("%s, which started before the release, was the first packet to leave after the core reset",
                     describe(departure_id[departures])));
    else
      $display("core reset during a live stream: %s was the first packet to leave after the release",
               describe(departure_id[departures]));
  endtask

  task automatic test_reset_core_live();
    load_case("reset_core");
    start_at_phase(4);
    reset_core_live_phase(4);
    check_counters("after the core reset during a live stream");
    refill_after_reset_phase(6);
    check_counters("after the stall that follows the core reset");
  endtask

  // ===========================================================================
  // reset_ahb
  // ===========================================================================

  task automatic test_reset_ahb();
    load_case("reset_ahb");
    ahb_write(REG_CONFIG, CONFIG_NEVER);
    set_ready(2, 70);
    set_phase(0);
    rx_cycles(300);

    // Defaults readable in the first cycle, and applied again in the core
    pulse_ahb_reset(20, 1'b0, 32'h0, CONFIG_DEFAULT);
    expect_read(REG_EGRESS, 32'h0, "EGRESS_PACKETS after hresetn");
    expect_read(port_register(1, 0), 32'h0, "PORT1_PACKETS after hresetn");
    wait_ports_idle(0, 20000);
    drain(20000);
    stall_probe(1'b1, "defaults after hresetn");

    // A write in the first cycle, which the core must apply
    pulse_ahb_reset(16, 1'b1, CONFIG_NEVER, 32'h0);
    stall_probe(1'b0, "CONFIG written in the first cycle after hresetn");

    // hresetn while a snapshot is in flight
    ahb_write(REG_SNAPSHOT, 32'h1);
    pulse_ahb_reset(16, 1'b0, 32'h0, CONFIG_DEFAULT);
    expect_read(REG_SNAPSHOT, 32'h0, "SNAPSHOT after hresetn during a request");
    expect_read(REG_STATUS, 32'h0, "STATUS after hresetn during a request");

    // hresetn while a CONFIG write is crossing
    ahb_write(REG_CONFIG, CONFIG_NEVER);
    pulse_ahb_reset(16, 1'b0, 32'h0, CONFIG_DEFAULT);
    stall_probe(1'b1, "defaults after hresetn during a CONFIG transfer");

    // Counters went on through every AHB reset
    check_counters("after the AHB resets");

    reset_ahb_live_phases(7);
    check_counters("after the AHB resets during live streams");
    ahb_overload_reset_phase(11);
    check_counters("after the AHB reset in overload");
  endtask

  // hresetn alone while four ports overload the egress with 64 B packets:
  // the egress goes on, a CONFIG write in the first cycle after the release
  // reads back and applies in the core, and the snapshot copies read 0
  task automatic ahb_overload_reset_phase(input int phase);
    int beats_before;
    int beats_during;
    set_ready(READY_HIGH);
    set_phase(phase);
    rx_cycles(OVERLOAD_RESET_DELAY);
    beats_before = egress_beats;
    pulse_ahb_reset(16, 1'b1, CONFIG_NEVER, 32'h0);
    beats_during = egress_beats - beats_before;
    $display("hresetn in overload: %0d egress beats during the pulse and the first transfers", beats_during);
    if (beats_during == 0)
      fail("hresetn in overload: no egress beat while hresetn was low");
    expect_read(REG_EGRESS, 32'h0, "EGRESS_PACKETS after hresetn in overload");
    expect_read(port_register(2, 1), 32'h0, "PORT2_DROPS after hresetn in overload");
    wait_ports_idle(phase, 20000);
    drain(20000);
    stall_probe(1'b0, "CONFIG written in the first cycle after hresetn in overload");
    ahb_write(REG_CONFIG, CONFIG_DEFAULT);
    stall_probe(1'b1, "defaults written again after hresetn in overload");
    set_phase(phase + 3);
    wait_ports_idle(phase + 3, 20000);
    drain(20000);
  endtask

  // hresetn twice while a 1,518 B packet of port 0 leaves live: the egress
  // goes on, a write in the first cycle after the first release applies in
  // the core, and a read in the first cycle after the second returns the
  // default, which the core applies too
  task automatic reset_ahb_live_phases(input int first_phase);
    for (int k = 0; k < 2; k++) begin
      int live;
      int beats_before;
      int beats_during;
      live = first_record(0, first_phase + 2 * k);
      set_ready(1);
      set_phase(first_phase + 2 * k);
      wait_beats(live, 8, 5000);
      beats_before = egress_beats;
      if (k == 0)
        pulse_ahb_reset(16, 1'b1, CONFIG_NEVER, 32'h0);
      else
        pulse_ahb_reset(16, 1'b0, 32'h0, CONFIG_DEFAULT);
      beats_during = egress_beats - beats_before;
      $display("hresetn during a live stream: %0d egress beats during the pulse and the first transfers, %0d of %0d beats of %s sent",
               beats_during, beats_taken(live), (pk_length[live] + 31) / 32, describe(live));
      if (beats_during == 0)
        fail("hresetn during a live stream: no egress beat while hresetn was low");
      wait_ports_idle(first_phase + 2 * k, 20000);
      drain(20000);
      if (k == 0)
        stall_probe(1'b0, "CONFIG written in the first cycle after hresetn during a live stream");
      else
        stall_probe(1'b1, "defaults after hresetn during a live stream");
    end
  endtask

  task automatic test_reset_ahb_live();
    load_case("reset_ahb");
    start_at_phase(7);
    reset_ahb_live_phases(7);
    check_counters("after the AHB resets during live streams");
  endtask

  // ===========================================================================
  // reset_min
  // ===========================================================================

  task automatic test_reset_min();
    int id;
    logic [31:0] value;

    // The start-up reset was all three at the minimum length from a random state
    load_case("reset_min");
    expect_read(REG_ID, ID_VALUE, "ID after the start-up reset");
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after the start-up reset");
    set_ready(1);
    set_phase(0);
    wait_ports_idle(0, 5000);
    drain(5000);
    check_counters("after start-up");

    // rx reset at each edge of a commit and its pointer crossing: a packet
    // whose last beat came before the pin fell is committed and must leave
    for (int j = 0; j < 6; j++) begin
      set_phase(bench_phase + 1);
      id = port_records[0][bench_phase];
      wait_sent(id, 500);
      rx_cycles(j);
      random_delay(RX_PERIOD);
      assert_rx_reset();
      #(RESET_MIN_NS);
      release_rx_reset();
      rx_cycles(4);
      set_phase(bench_phase + 1);
      wait_ports_idle(bench_phase, 2000);
      set_phase(bench_phase + 1);
      wait_ports_idle(bench_phase, 2000);
      drain(5000);
    end
    check_counters("after the rx reset sweep");

    // Core reset at each cycle of the same crossing
    for (int j = 0; j < 8; j++) begin
      set_phase(bench_phase + 1);
      id = port_records[0][bench_phase];
      wait_sent(id, 500);
      #(j * core_period);
      random_delay(core_period);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      phase_at_time(bench_phase + 1, core_rise_time[core_reset_count - 1] + CORE_RESET_WINDOW);
      wait_ports_idle(bench_phase, 2000);
      drain(5000);
    end
    check_counters("after the core reset sweep");

    // Core reset at each cycle of a CONFIG transfer: the value written must
    // still apply, because the configuration is sent again after the reset
    for (int j = 0; j < 24; j += 3) begin
      value = (j % 2 == 0) ? CONFIG_NEVER : CONFIG_DEFAULT;
      ahb_write(REG_CONFIG, value);
      core_cycles(j);
      random_delay(core_period);
      assert_core_reset();
      #(RESET_MIN_NS);
      release_core_reset();
      core_cycles(40);
      stall_probe(value == CONFIG_DEFAULT, $sformatf("CONFIG %h, core reset %0d cycles after the write", value, j));
    end

    // hresetn at each hclk cycle of a CONFIG transfer: the default applies
    for (int j = 0; j < 9; j += 2) begin
      ahb_write(REG_CONFIG, CONFIG_NEVER);
      hclk_cycles(j);
      pulse_ahb_reset(16, 1'b0, 32'h0, CONFIG_DEFAULT);
      stall_probe(1'b1, $sformatf("defaults, hresetn %0d hclk cycles after a CONFIG write", j));
    end

    // All three together at the minimum length, in mid-traffic
    set_ready(2, 70);
    set_phase(bench_phase + 1);
    rx_cycles(6);
    random_delay(RX_PERIOD);
    fork
      begin
        bus_edge();
        hresetn = 1'b0;
        repeat (16) bus_edge();
        hresetn = 1'b1;
      end
      begin
        assert_rx_reset();
        random_delay(core_period);
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
        random_delay(RX_PERIOD);
        release_rx_reset();
      end
    join
    expect_read(REG_CONFIG, CONFIG_DEFAULT, "CONFIG after all three resets");
    core_cycles(20);
    set_phase(bench_phase + 1);
    wait_ports_idle(bench_phase, 2000);
    set_phase(bench_phase + 1);
    wait_ports_idle(bench_phase, 2000);
    drain(5000);
    busy_bound = 1'b1;
    check_counters("after all three resets");
  endtask
