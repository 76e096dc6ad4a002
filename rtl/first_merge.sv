// =============================================================================
// first_merge.sv : spill mode and placement of FIFO heads into runs
// =============================================================================

module first_merge
  import okavango_pkg::*;
#(
  parameter int NUM_RUNS = 8
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // Port FIFO heads
  input  logic [NUM_PORTS-1:0]                     head_valid,
  input  logic [NUM_PORTS-1:0][TS_BITS-1:0]        head_ts,
  input  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]     head_bytes,
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS-1:0] head_start,
  input  logic [NUM_PORTS-1:0][7:0]                fifo_level,
  input  logic [NUM_PORTS-1:0][7:0]                written_offered,
  output logic [NUM_PORTS-1:0]                     head_pop,
  output logic [NUM_PORTS-1:0]                     head_taken,

  // Half-copy progress of the copy engines
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS:0]   half_done,

  // Configuration and egress
  input  logic [7:0]                               cfg_watermark,
  input  logic [15:0]                              cfg_stall_cycles,
  input  logic                                     tx_tready,
  input  logic                                     tx_tvalid,
  output logic                                     spill_mode,
  output logic                                     stalled,
  output logic                                     shedding,
  output logic [NUM_PORTS-1:0]                     placing,
  output logic [NUM_PORTS-1:0]                     copy_urgent,
  output logic                                     copy_first,

  // Second merge and streamer
  input  logic [NUM_PORTS-1:0]                     fifo_win_pop,
  input  logic [NUM_PORTS-1:0][10:0]               fifo_lead,

  // Run manager
  input  logic [NUM_RUNS-1:0]                      run_open,
  input  logic [NUM_RUNS-1:0][TS_BITS-1:0]         run_tail,
  input  logic [NUM_RUNS-1:0][NUM_RUNS-1:0]        run_newer,
  input  logic [NUM_RUNS-1:0]                      chain_empty,
  input  logic [NUM_RUNS-1:0]                      chain_needs_page,
  input  logic [6:0]                               free_pages,
  input  logic [NUM_PORTS-1:0]                     first_page_valid,
  input  logic [NUM_PORTS-1:0][PAGE_BITS-1:0]      first_page,
  input  logic                                     desc_page_valid,
  input  logic                                     desc_write_room,
  output logic                                     place_valid,
  output logic [RUN_BITS-1:0]                      place_run,
  output logic [NUM_RUNS-1:0]                      place_select,
  output logic                                     place_direct,
  output logic [PORT_BITS-1:0]                     place_port,
  output logic [2:0]                               place_pages,
  output logic [DESC_BITS-1:0]                     place_desc,
  output logic [NUM_RUNS-1:0]                      place_tail_lt,
  output logic [NUM_RUNS-1:0]                      place_tail_le,
  input  logic [NUM_PORTS-1:0][SEQ_BITS-1:0]       place_sequence,
  input  logic [NUM_PORTS-1:0]                     port_waiting,

  // Prefetcher
  input  logic [NUM_RUNS-1:0]                      slots_full,
  input  logic [NUM_RUNS-1:0]                      slots_three,
  input  logic [NUM_RUNS-1:0]                      fetch_busy,
  output logic                                     insert_valid,
  output logic [NUM_RUNS-1:0]                      insert_select,
  output logic [DESC_BITS-1:0]                     insert_desc,

  // Copy engines
  input  logic [NUM_PORTS-1:0]                     order_room,
  input  logic [NUM_PORTS-1:0]                     copy_waiting,
  input  logic [NUM_PORTS-1:0]                     copy_blocked,
  output logic [NUM_PORTS-1:0]                     order_valid,
  output logic [6:0]                               order_beats,
  output logic [FIFO_ADDR_BITS-1:0]                order_start
);

  // Timestamp compare as 4-bit slices joined in a tree, because a rippled 64-bit
  // compare does not fit the cycle. Bit 1 is a < b, bit 0 is a == b.
  function automatic logic [1:0] ts_order(input logic [TS_BITS-1:0] a, input logic [TS_BITS-1:0] b);
    logic [TS_BITS/4-1:0] less;
    logic [TS_BITS/4-1:0] same;
    for (int g = 0; g < TS_BITS / 4; g++) begin
      less[g] = a[4*g +: 4] < b[4*g +: 4];
      same[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    for (int width = 1; width < TS_BITS / 4; width = width * 2) begin
      for (int g = 0; g < TS_BITS / 4; g = g + 2 * width) begin
        less[g] = less[g+width] | (same[g+width] & less[g]);
        same[g] = same[g+width] & same[g];
      end
    end
    return {less[0], same[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Spill mode
  // ---------------------------------------------------------------------------

  logic                 tready_q;
  logic [15:0]          stall_low;
  logic [NUM_PORTS-1:0] urgent;
  logic                 stall_now;
  logic                 enter_spill;

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q  <= 1'b1;
      stall_low <= '0;
    end else begin
      tready_q <= tx_tready;
      if (tready_q) begin
        stall_low <= '0;
      end else if (stall_low != 16'hFFFF) begin
        stall_low <= stall_low + 16'd1;
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_urgent
    assign urgent[p] = fifo_level[p] > cfg_watermark;
  end

  assign stall_now   = ~tready_q & (stall_low >= cfg_stall_cycles);
  assign enter_spill = (|urgent) | stall_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_mode <= 1'b0;
      stalled    <= 1'b0;
    end else begin
      spill_mode <= enter_spill | (spill_mode & ((|run_open) | place_valid));
      stalled    <= stall_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Shedding in continuing overload
  // ---------------------------------------------------------------------------

  // A cycle is pressed when the egress refuses, or accepts a beat while some port
  // holds more than SHED_MARK beats, or some port is urgent, and the ports offer more
  // than the egress carries. The terms are taken from registers, so the state follows
  // the egress one cycle late.
  logic                 tvalid_q;
  logic [NUM_PORTS-1:0] filling;
  logic                 filling_q;
  logic                 refusal_held;
  logic       over_q;
  logic       pressed;
  logic [8:0] pressed_cycles;
  logic [3:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_q  <= 1'b0;
      filling_q <= 1'b0;
      over_q    <= 1'b0;
    end else begin
      tvalid_q  <= tx_tvalid;
      filling_q <= |filling;
      over_q    <= |urgent;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_filling
    assign filling[p] = fifo_level[p] > 8'(SHED_MARK);
  end

  // Offer against the egress
  // A leaky bucket adds every beat that arrives at a port, dropped or not, and takes
  // off the two ingress beats of one egress beat in every cycle, stalls included, so
  // the offer is known when tx_tready rises. A step above OFFER_STEP follows a reset
  // of either side and counts as none.
  logic [NUM_PORTS-1:0][7:0] offered_q;
  logic [NUM_PORTS-1:0][7:0] arrived;
  logic [6:0]                offered;
  logic [6:0]                offered_sum;
  logic [8:0]                offer_sum;
  logic [7:0]                offer_count;
  logic                      offer_over;

  always_ff @(posedge clk) begin
    offered_q <= written_offered;
  end

  // A port counts as receiving for RECEIVE_CYCLES after a beat arrives. Only such a
  // port can overflow, so an idle port neither places its urgent heads nor takes
  // bank slots from the stream.
  logic [NUM_PORTS-1:0] receiving;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_offer
    logic [7:0] step;
    logic [4:0] receive_left;

    assign step = written_offered[p] - offered_q[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        arrived[p]   <= '0;
        receive_left <= '0;
      end else begin
        arrived[p] <= (step > 8'(OFFER_STEP)) ? '0 : step;
        if (arrived[p] != '0) begin
          receive_left <= 5'(RECEIVE_CYCLES);
        end else if (receive_left != '0) begin
          receive_left <= receive_left - 5'd1;
        end
      end
    end

    assign receiving[p] = receive_left != '0;
  end

  always_comb begin
    offered = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      offered = offered + 7'(arrived[p]);
    end
  end

  assign offer_sum = 9'(offer_count) + 9'(offered_sum);

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_sum <= '0;
      offer_count <= '0;
    end else begin
      offered_sum <= offered;
      if (offer_sum < 9'd2) begin
        offer_count <= '0;
      end else if (offer_sum > 9'd257) begin
        offer_count <= '1;
      end else begin
        offer_count <= 8'(offer_sum - 9'd2);
      end
    end
  end

  assign offer_over = offer_count > 8'(OFFER_MARK);

  // A stall is not overload, so the count starts again in every stall. Otherwise a
  // long stall starts shedding, and the drain of its backlog, which fills the FIFOs
  // behind older run packets, keeps it on while ports drop with the spill emptying.
  // An offer above the egress is pressure by itself, also while live departures keep
  // every FIFO low. Shedding goes on without it while a port is filling, since a full
  // FIFO accepts only what the egress takes from it.
  assign pressed = ~stall_now & (offer_over | ((~tready_q | (tvalid_q & filling_q) | over_q) & shedding & filling_q));

  // A refusal held for SHED_HOLD cycles starts a stall, and the spill takes
  // heads again at once while the FIFOs are still full from the overload
  always_ff @(posedge clk) begin
    if (rst) begin
      refusal_held <= 1'b0;
    end else begin
      refusal_held <= ~tready_q & (stall_low >= 16'(SHED_HOLD - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pressed_cycles <= '0;
      quiet_cycles   <= '0;
      shedding       <= 1'b0;
    end else begin
      if (!pressed) begin
        pressed_cycles <= '0;
      end else if (pressed_cycles != 9'(SHED_CYCLES)) begin
        pressed_cycles <= pressed_cycles + 9'd1;
      end

      if (pressed) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 4'(SHED_QUIET)) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end

      if (shedding) begin
        shedding <= pressed | (quiet_cycles < 4'(SHED_QUIET - 1));
      end else begin
        shedding <= pressed & (pressed_cycles >= 9'(SHED_CYCLES - 1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head copies, one cycle behind the port FIFOs
  // ---------------------------------------------------------------------------

  // The FIFO head registers sit far from this unit, so each head and the order of
  // every pair of heads are registered here before the pick uses them. A head is
  // stable until popped, so the copies are stale only in the cycle after a pop.
  logic [NUM_PORTS-1:0]                      seen_valid;
  logic [NUM_PORTS-1:0][TS_BITS-1:0]         seen_ts;
  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]      seen_bytes;
  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS-1:0]  seen_start;
  logic [NUM_PORTS-1:0][6:0]                 seen_beats;
  logic [NUM_PORTS-1:0][2:0]                 seen_pages;
  logic [NUM_PORTS-1:0]                      seen_half;
  logic [NUM_PORTS-1:0]                      seen_urgent;
  logic [NUM_PORTS-1:0]                      seen_below;
  logic [NUM_PORTS-1:0][TS_BITS-1:0]         fall_bound;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]       seen_lt;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]       seen_le;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]       seen_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= head_valid;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_seen
    logic [6:0]                beats;
    logic                      lap;
    logic [FIFO_ADDR_BITS-1:0] lap_start;
    logic                      wrapped;
    logic [FIFO_ADDR_BITS:0]   start_pointer;
    logic [FIFO_ADDR_BITS:0]   half_gap;
    logic [1:0]                bound_order;

    assign beats = 7'(head_bytes[p][BYTES_BITS-1:4]) + 7'(|head_bytes[p][3:0]);

    // The head carries a 7-bit FIFO address, but half_done is a pointer with a wrap
    // bit. The wrap bit of each head is tracked here: every packet passes the head in
    // FIFO order and moves the address on by 4 to 96 beats, so a smaller address than
    // the last head's means the FIFO has wrapped.
    assign wrapped       = head_start[p] < lap_start;
    assign start_pointer = {lap ^ wrapped, head_start[p]};

    always_ff @(posedge clk) begin
      if (rst) begin
        lap       <= 1'b0;
        lap_start <= '0;
      end else if (head_valid[p]) begin
        lap       <= lap ^ wrapped;
        lap_start <= head_start[p];
      end
    end

    // Half copy complete: the last second beat, at start + 2*floor(beats/2) - 1, lies
    // 1 to 128 beats behind half_done
    assign half_gap = half_done[p] - start_pointer - {1'b0, beats[6:1], 1'b0};

    always_ff @(posedge clk) begin
      seen_ts[p]     <= head_ts[p];
      seen_bytes[p]  <= head_bytes[p];
      seen_start[p]  <= head_start[p];
      seen_beats[p]  <= beats;
      seen_pages[p]  <= 3'(beats[6:4]) + 3'(|beats[3:0]);
      seen_half[p]   <= ~half_gap[FIFO_ADDR_BITS];
      seen_urgent[p] <= urgent[p] & receiving[p];
    end

    // Below the newest timestamp that the port has placed since it last had no
    // placed packet waiting
    assign bound_order = ts_order(head_ts[p], fall_bound[p]);

    always_ff @(posedge clk) begin
      seen_below[p] <= bound_order[1];
    end

    head_step : assert property (@(posedge clk) disable iff (rst)
      (head_valid[p] && head_start[p] != lap_start)
      |-> int'(FIFO_ADDR_BITS'(head_start[p] - lap_start)) inside {[MIN_BYTES/16:MAX_BEATS]});
  end

  // One compare per pair of ports, kept as older and not newer; ties go to the lower port
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_head_row
    for (genvar j = 0; j < NUM_PORTS; j++) begin : g_head_col
      if (i < j) begin : g_upper
        logic [1:0] order;
        logic [1:0] order_q;
        assign order = ts_order(head_ts[i], head_ts[j]);
        always_ff @(posedge clk) begin
          order_q <= order;
        end
        assign seen_lt[i][j]    = order_q[1];
        assign seen_le[i][j]    = |order_q;
        assign seen_first[i][j] = seen_le[i][j];
      end else if (i > j) begin : g_lower
        assign seen_lt[i][j]    = ~seen_le[j][i];
        assign seen_le[i][j]    = ~seen_lt[j][i];
        assign seen_first[i][j] = seen_lt[i][j];
      end else begin : g_diagonal
        assign seen_lt[i][j]    = 1'b0;
        assign seen_le[i][j]    = 1'b1;
        assign seen_first[i][j] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick of the oldest usable head, and its compare with every run tail
  // ---------------------------------------------------------------------------

  logic                     hold_valid;
  logic [NUM_PORTS-1:0]     hold_select;
  logic [PORT_BITS-1:0]     hold_port;
  logic [TS_BITS-1:0]       hold_ts;
  logic [NUM_PORTS-1:0]     pop_q;
  logic [NUM_PORTS-1:0]     pop_last;
  logic [NUM_PORTS-1:0]     usable;
  logic [NUM_PORTS-1:0]     oldest;

  // A head is placed only while its port is urgent and receiving, or the egress is
  // stalled. While shedding, only a held refusal or a stall places heads.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_usable
    assign usable[p]     = spill_mode & seen_valid[p] & (seen_urgent[p] | stalled) & (~shedding | refusal_held | stalled)
                         & ~head_pop[p] & ~pop_last[p] & ~(hold_valid & hold_select[p]);
    // A held pick blocks the second merge only in the cycle in which it is placed. A pick
    // that cannot be placed (no run, no pages) leaves the head free to win directly, since
    // holding the oldest packet would stop every decision.
    assign head_taken[p] = pop_q[p] | order_valid[p];
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      oldest[i] = usable[i];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != i && usable[j] && !seen_first[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // Every head is compared with every run tail while the pick is made, so the pick
  // only selects the results
  logic [NUM_PORTS-1:0][NUM_RUNS-1:0][1:0] head_tail_order;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_head_tail
    for (genvar r = 0; r < NUM_RUNS; r++) begin : g_run
      assign head_tail_order[p][r] = ts_order(run_tail[r], seen_ts[p]);
    end
  end

  // The placement in progress is compared too, because its tail reaches the run table
  // only at the edge that ends it. Its head is still a seen head, so the pair order
  // serves.
  logic [NUM_PORTS-1:0] prior_lt;
  logic [NUM_PORTS-1:0] prior_le;

  always_comb begin
    prior_lt = '0;
    prior_le = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (hold_select[q]) begin
        prior_lt = prior_lt | seen_lt[q];
        prior_le = prior_le | seen_le[q];
      end
    end
  end

  logic [PORT_BITS-1:0]       pick_port;
  logic [TS_BITS-1:0]         pick_ts;
  logic [BYTES_BITS-1:0]      pick_bytes;
  logic [FIFO_ADDR_BITS-1:0]  pick_start;
  logic [NUM_RUNS-1:0]        pick_tail_lt;
  logic [NUM_RUNS-1:0]        pick_tail_le;
  logic                       pick_prior_lt;
  logic                       pick_prior_le;
  logic                       pick_fall;
  logic [6:0]                 pick_beats;
  logic [2:0]                 pick_pages;

  always_comb begin
    pick_port     = '0;
    pick_ts       = '0;
    pick_bytes    = '0;
    pick_start    = '0;
    pick_beats    = '0;
    pick_pages    = '0;
    pick_tail_lt  = '0;
    pick_tail_le  = '0;
    pick_prior_lt = 1'b0;
    pick_prior_le = 1'b0;
    pick_fall     = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (oldest[p]) begin
        pick_port     = pick_port | PORT_BITS'(p);
        pick_ts       = pick_ts | seen_ts[p];
        pick_bytes    = pick_bytes | seen_bytes[p];
        pick_start    = pick_start | seen_start[p];
        pick_beats    = pick_beats | seen_beats[p];
        pick_pages    = pick_pages | seen_pages[p];
        pick_prior_lt = pick_prior_lt | prior_lt[p];
        pick_prior_le = pick_prior_le | prior_le[p];
        pick_fall     = pick_fall | (seen_below[p] & port_waiting[p]);
        for (int r = 0; r < NUM_RUNS; r++) begin
          pick_tail_lt[r] = pick_tail_lt[r] | head_tail_order[p][r][1];
          pick_tail_le[r] = pick_tail_le[r] | (|head_tail_order[p][r]);
        end
      end
    end
  end

  logic [BYTES_BITS-1:0]      hold_bytes;
  logic [FIFO_ADDR_BITS-1:0]  hold_start;
  logic [6:0]                 hold_beats;
  logic [2:0]                 hold_pages;
  logic [NUM_RUNS-1:0]        hold_tail_lt;
  logic [NUM_RUNS-1:0]        hold_tail_le;
  logic                       hold_prior_lt;
  logic                       hold_prior_le;
  logic                       hold_fall;
  logic                       placed_q;
  logic [NUM_RUNS-1:0]        placed_run_q;
  logic [NUM_RUNS-1:0]        chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      placed_q   <= 1'b0;
    end else begin
      hold_valid <= |usable;
      placed_q   <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_select   <= oldest;
    hold_port     <= pick_port;
    hold_ts       <= pick_ts;
    hold_bytes    <= pick_bytes;
    hold_start    <= pick_start;
    hold_beats    <= pick_beats;
    hold_pages    <= pick_pages;
    hold_tail_lt  <= pick_tail_lt;
    hold_tail_le  <= pick_tail_le;
    hold_prior_lt <= pick_prior_lt;
    hold_prior_le <= pick_prior_le;
    hold_fall     <= pick_fall;
    placed_run_q  <= chosen;
  end

  // ---------------------------------------------------------------------------
  // Placement: the open run with the newest tail not newer than the pick
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0] fit;
  logic [NUM_RUNS-1:0] best;
  logic [NUM_RUNS-1:0] tail_fall;
  logic [NUM_RUNS-1:0] free_first;
  logic                any_fit;
  logic                any_free;

  for (genvar s = 0; s < NUM_RUNS; s++) begin : g_tail
    logic forward;

    assign forward          = placed_q & placed_run_q[s];
    assign place_tail_lt[s] = forward ? hold_prior_lt : hold_tail_lt[s];
    assign place_tail_le[s] = forward ? hold_prior_le : hold_tail_le[s];
    assign fit[s]           = run_open[s] & place_tail_le[s] & ~tail_fall[s];
  end

  // Equal tails go to the lower run
  always_comb begin
    for (int r = 0; r < NUM_RUNS; r++) begin
      best[r] = fit[r];
      for (int s = 0; s < NUM_RUNS; s++) begin
        if (s < r && fit[s] && !run_newer[r][s]) begin
          best[r] = 1'b0;
        end
        if (s > r && fit[s] && run_newer[s][r]) begin
          best[r] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    free_first = '0;
    for (int r = NUM_RUNS - 1; r >= 0; r--) begin
      if (!run_open[r]) begin
        free_first = '0;
        free_first[r] = 1'b1;
      end
    end
  end

  assign any_fit      = |fit;
  assign any_free     = ~&run_open;
  assign chosen       = any_fit ? best : free_first;
  assign place_select = chosen;

  always_comb begin
    place_run = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      if (chosen[r]) begin
        place_run = place_run | RUN_BITS'(r);
      end
    end
  end

  // With the egress running, a head above WATERMARK is placed only while its FIFO
  // could come within YIELD_ROOM beats of full before the head wins, counting every
  // page of the spill and every beat ahead of it at two a cycle against the port's
  // line rate. Otherwise it waits and leaves live, which costs the banks half as much
  // as a copy and a page read. YIELD_ROOM covers the crossing of the release pointer
  // to rx_clk and the start of the copy. The lead is three cycles old here.
  //
  // A head within YIELD_NEXT beats of its win is not placed outside a stall, in short
  // refusals too, because the placement's pop would hold the decision.
  logic [NUM_PORTS-1:0] yield_next;
  logic [NUM_PORTS-1:0] yield_room;
  logic                 yield;
  logic [5:0]           used_pages;
  logic [9:0]           spill_fill;

  assign used_pages = 6'(7'(RUN_PAGES - 2 * NUM_PORTS - 1) - free_pages);
  assign spill_fill = 10'({used_pages, 2'b00}) + 10'({used_pages, 1'b0});

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_yield
    logic [11:0] filled;

    assign filled = 12'(fifo_level[p]) + 12'(fifo_lead[p][10:2]) + 12'(fifo_lead[p][10:3]) + 12'(spill_fill);

    always_ff @(posedge clk) begin
      if (rst) begin
        yield_next[p] <= 1'b0;
        yield_room[p] <= 1'b0;
      end else begin
        yield_next[p] <= fifo_lead[p] <= 11'(YIELD_NEXT);
        yield_room[p] <= filled < 12'(FIFO_BEATS - YIELD_ROOM);
      end
    end
  end

  assign yield = ~stall_now & (|(hold_select & yield_next) | (|(hold_select & yield_room) & tready_q & ~refusal_held));

  // Straight into the prefetch slots while the run has no chain behind them
  logic [NUM_RUNS-1:0] slot_free;
  logic                desc_page_need;
  logic                cancel;
  logic                hold_usable;
  logic                pages_ok;
  logic                pages_ok_plain;
  logic                pages_ok_page;
  logic                room_ok;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_slot
    assign slot_free[r] = chain_empty[r] & ~fetch_busy[r] & ~slots_full[r]
                        & ~(slots_three[r] & insert_valid & insert_select[r]);
  end

  assign place_direct   = |(chosen & slot_free);
  assign desc_page_need = ~place_direct & |(chosen & chain_needs_page);
  assign cancel         = |(fifo_win_pop & hold_select);

  // A pick waits for pages and room, and is placed only while its head is still
  // usable, so that a pick of a stall is not placed once the egress runs again
  assign hold_usable    = (|(hold_select & seen_urgent) | stall_now) & (~shedding | refusal_held | stall_now);
  assign pages_ok_plain = free_pages >= 7'(hold_pages) + 7'(PAGE_RESERVE);
  assign pages_ok_page  = free_pages >= 7'(hold_pages) + 7'(PAGE_RESERVE + 1);
  assign pages_ok       = desc_page_need ? pages_ok_page : pages_ok_plain;
  assign room_ok        = |(first_page_valid & order_room & hold_select)
                        & (place_direct | (desc_write_room & (~desc_page_need | desc_page_valid)));
  assign place_valid    = hold_valid & spill_mode & ~cancel & ~yield & hold_usable & (any_fit | any_free) & pages_ok & room_ok;

  // A packet placed below its port's bound can reach its run's head while an earlier
  // packet of the port waits, and cannot win there until that one has won. Its run
  // therefore takes no later packet, so that no packet of another port waits behind
  // it, until the run has emptied.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_fall  <= '0;
      fall_bound <= '0;
    end else if (place_valid) begin
      for (int r = 0; r < NUM_RUNS; r++) begin
        if (chosen[r]) begin
          tail_fall[r] <= hold_fall;
        end
      end
      if (!hold_fall) begin
        fall_bound[hold_port] <= hold_ts;
      end
    end
  end

  // Ports whose heads are being placed, for the copy engines' half copies
  always_ff @(posedge clk) begin
    if (rst) begin
      placing <= '0;
    end else begin
      placing <= {NUM_PORTS{spill_mode & ~shedding}} & urgent & receiving;
    end
  end

  // Copies ahead of the stream
  // Whole copies share the banks with the stream, and after a long stall they can
  // fall below the ports' arrivals. A receiving port whose FIFO is within COPY_ROOM
  // beats of full while its copy waits would drop, so its engine goes first at the
  // banks, and the streamer leaves a cycle to the copies when that engine's first
  // beat waits for the stream's pair with no beat behind it to go instead. Within
  // COPY_LATE beats of full the streamer leaves every second cycle until the copy
  // has made room. The stream keeps the other cycles, because near the placement
  // reserve the placements wait for the pages that only it frees. In overload the
  // port may drop, and the egress keeps its rate.
  logic [NUM_PORTS-1:0] copy_late;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_copy_urgent
    logic copy_held;

    assign copy_held = copy_waiting[p] & receiving[p] & ~offer_over & ~shedding;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_urgent[p] <= 1'b0;
        copy_late[p]   <= 1'b0;
      end else begin
        copy_urgent[p] <= copy_held & (fifo_level[p] >= 8'(FIFO_BEATS - COPY_ROOM));
        copy_late[p]   <= copy_held & (fifo_level[p] >= 8'(FIFO_BEATS - COPY_LATE));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_first <= 1'b0;
    end else begin
      copy_first <= (|((copy_urgent & copy_blocked) | copy_late)) & ~copy_first;
    end
  end

  assign place_port  = hold_port;
  assign place_pages = hold_pages;

  always_comb begin
    place_desc                               = '0;
    place_desc[TS_BITS-1:0]                  = hold_ts;
    place_desc[DESC_BYTES +: BYTES_BITS]     = hold_bytes;
    place_desc[DESC_PORT +: PORT_BITS]       = hold_port;
    place_desc[DESC_PAGE +: PAGE_BITS]       = first_page[hold_port];
    place_desc[DESC_START +: FIFO_ADDR_BITS] = hold_start;
    place_desc[DESC_SEQ +: SEQ_BITS]         = place_sequence[hold_port];
  end

  // Copy order to the port's engine
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_order
    assign order_valid[p] = place_valid & hold_select[p];
  end
  assign order_beats = hold_beats;
  assign order_start = hold_start;

  // ---------------------------------------------------------------------------
  // Head pops and direct slot inserts, one cycle after the placement
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q        <= '0;
      pop_last     <= '0;
      insert_valid <= 1'b0;
    end else begin
      pop_q        <= order_valid;
      pop_last     <= head_pop;
      insert_valid <= place_valid & place_direct;
    end
  end

  always_ff @(posedge clk) begin
    insert_select <= chosen;
    insert_desc   <= place_desc;
  end

  assign head_pop = pop_q | fifo_win_pop;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A held head is popped in the cycle of its placement only by a win, which cancels it
  hold_kept : assert property (@(posedge clk) disable iff (rst)
    hold_valid |-> head_valid[hold_port] && (!head_pop[hold_port] || cancel) && head_ts[hold_port] == hold_ts
                && head_start[hold_port] == hold_start && seen_ts[hold_port] == hold_ts);

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    one_pop_source : assert property (@(posedge clk) disable iff (rst) !(pop_q[p] && fifo_win_pop[p]));
    one_order_source : assert property (@(posedge clk) disable iff (rst) !(order_valid[p] && fifo_win_pop[p]));
  end

endmodule
