// =============================================================================
// second_merge.sv : final compare of run and FIFO heads
// =============================================================================

module second_merge
  import okavango_pkg::*;
#(
  parameter int NUM_RUNS = 8
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // Run heads from the prefetcher
  input  logic [NUM_RUNS-1:0]                      show_valid,
  input  logic [NUM_RUNS-1:0][DESC_BITS-1:0]       show_desc,
  input  logic [NUM_RUNS-1:0]                      run_open,
  input  logic [NUM_RUNS-1:0]                      insert_head,
  output logic [NUM_RUNS-1:0]                      cand_run_valid,

  // FIFO heads and the descriptors behind them
  input  logic [NUM_PORTS-1:0]                     fifo_valid,
  input  logic [NUM_PORTS-1:0][TS_BITS-1:0]        fifo_ts,
  input  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]     fifo_bytes,
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS-1:0] fifo_start,
  input  logic [NUM_PORTS-1:0]                     fifo_next_valid,
  input  logic [NUM_PORTS-1:0][TS_BITS-1:0]        fifo_next_ts,
  input  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]     fifo_next_bytes,
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS-1:0] fifo_next_start,
  input  logic [NUM_PORTS-1:0]                     fifo_pop,
  input  logic [NUM_PORTS-1:0]                     fifo_taken,

  // Room in the copy engines' order queues
  input  logic [NUM_PORTS-1:0]                     order_room,

  // Placement sequence of each port's next placement, and ports with placed packets
  // not yet won
  output logic [NUM_PORTS-1:0][SEQ_BITS-1:0]       place_sequence,
  output logic [NUM_PORTS-1:0]                     port_waiting,

  // Egress state and placements, for checks only
  input  logic                                     tx_tready,
  input  logic                                     stalled,
  input  logic [NUM_PORTS-1:0]                     place_order,

  // Winner register
  input  logic                                     winner_wanted,
  input  logic                                     winner_take,
  output logic                                     winner_valid,
  output logic                                     winner_fifo,
  output logic [RUN_BITS-1:0]                      winner_index,
  output logic [DESC_BITS-1:0]                     winner_desc,

  // Effects of a fresh winner
  output logic                                     pop_valid,
  output logic [RUN_BITS-1:0]                      pop_run,
  output logic                                     live_valid,
  output logic [PORT_BITS-1:0]                     live_port,
  output logic [6:0]                               live_beats,
  output logic [FIFO_ADDR_BITS-1:0]                live_start,
  output logic [NUM_PORTS-1:0]                     fifo_win_pop,

  // Beats that leave ahead of each FIFO head, two cycles late
  input  logic [6:0]                               stream_left,
  output logic [NUM_PORTS-1:0][10:0]               fifo_lead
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

  localparam int NUM_CANDS = NUM_RUNS + NUM_PORTS;

  // ---------------------------------------------------------------------------
  // Candidate registers, reloaded every cycle
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0][DESC_BITS-1:0]        cand_run_desc;
  logic [NUM_PORTS-1:0]                      cand_fifo_valid;
  logic [NUM_PORTS-1:0][TS_BITS-1:0]         cand_fifo_ts;
  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]      cand_fifo_bytes;
  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS-1:0]  cand_fifo_start;
  logic [NUM_PORTS-1:0][6:0]                 cand_fifo_beats;
  logic [DESC_BITS-1:0]                      winner_held;
  logic                                      winner_fresh;

  // The prefetcher shows each run's head for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_run_valid <= '0;
    end else begin
      cand_run_valid <= show_valid;
    end
  end

  always_ff @(posedge clk) begin
    cand_run_desc <= show_desc;
  end

  // At the edge that pops a won head, the candidate loads the port's next descriptor,
  // which the FIFO head shows only from the next cycle on. A head popped by a placement
  // stays in the compare as stale, because its timestamp bounds that of the next packet
  // on the port, and without a next descriptor it stays for one more cycle with the old
  // timestamp, since the head register is empty then. A head popped by a win without a
  // next descriptor leaves the compare at once: a packet of that port still on its way
  // to the head register may be overtaken, which the ordering distance allows. A head
  // whose port has a placed packet not yet won is not loaded (port order, below).
  logic [NUM_PORTS-1:0] cand_fifo_stale;
  logic [NUM_PORTS-1:0] pop_before;
  logic [NUM_PORTS-1:0] none_waiting_next;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_fifo_cand
    logic                      take_next;
    logic                      pop_kept;
    logic [TS_BITS-1:0]        load_ts;
    logic [BYTES_BITS-1:0]     load_bytes;
    logic [FIFO_ADDR_BITS-1:0] load_start;
    logic [6:0]                load_beats;

    assign take_next = fifo_win_pop[p] & fifo_next_valid[p];
    assign pop_kept  = fifo_pop[p] & ~fifo_win_pop[p];

    assign load_ts    = take_next ? fifo_next_ts[p] : fifo_ts[p];
    assign load_bytes = take_next ? fifo_next_bytes[p] : fifo_bytes[p];
    assign load_start = take_next ? fifo_next_start[p] : fifo_start[p];
    assign load_beats = 7'(load_bytes[BYTES_BITS-1:4]) + 7'(|load_bytes[3:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        cand_fifo_valid[p] <= 1'b0;
        cand_fifo_stale[p] <= 1'b0;
        pop_before[p]      <= 1'b0;
      end else begin
        cand_fifo_valid[p] <= (((fifo_valid[p] & ~fifo_pop[p]) | take_next) & none_waiting_next[p])
                            | pop_kept | pop_before[p];
        cand_fifo_stale[p] <= pop_kept | pop_before[p];
        pop_before[p]      <= pop_kept & ~fifo_next_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!pop_before[p]) begin
        cand_fifo_ts[p]    <= load_ts;
        cand_fifo_bytes[p] <= load_bytes;
        cand_fifo_start[p] <= load_start;
        cand_fifo_beats[p] <= load_beats;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port order of placed packets
  // ---------------------------------------------------------------------------

  // The copy engines need each port's packets to win in FIFO order, and a port whose
  // timestamps fall can have a FIFO head or a run head older than a packet placed before
  // it. A run head therefore competes only as the earliest placed packet of its port not
  // yet won, and a FIFO head only while its port has no such packet. With rising
  // timestamps neither is ever the oldest candidate, so no decision changes. A stale
  // head still competes, since it stands for its packet on the way into its run. The
  // FIFO heads' test acts as their candidate registers load, so that only the run
  // heads' test stands beside the compare.
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] placed_count;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] won_count;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] placed_next;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] won_next;
  logic [NUM_PORTS-1:0]               placed_pop;
  logic [NUM_PORTS-1:0]               none_waiting;
  logic [PORT_BITS-1:0]               won_port;
  logic [NUM_RUNS-1:0]                run_eligible;

  assign won_port = winner_desc[DESC_PORT +: PORT_BITS];

  // Placements are counted at their pop, which comes before the port's next placement
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_count
    assign placed_pop[p]  = fifo_pop[p] & ~fifo_win_pop[p];
    assign placed_next[p] = placed_count[p] + SEQ_BITS'(placed_pop[p]);
    assign won_next[p]    = won_count[p] + SEQ_BITS'(pop_valid & (won_port == PORT_BITS'(p)));

    assign none_waiting_next[p] = placed_next[p] == won_next[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_count <= '0;
      won_count    <= '0;
      none_waiting <= '1;
    end else begin
      placed_count <= placed_next;
      won_count    <= won_next;
      none_waiting <= none_waiting_next;
    end
  end

  assign place_sequence = placed_count;
  assign port_waiting   = ~none_waiting;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_run_eligible
    assign run_eligible[r] = cand_run_desc[r][DESC_SEQ +: SEQ_BITS]
                          == won_count[cand_run_desc[r][DESC_PORT +: PORT_BITS]];
  end

  // ---------------------------------------------------------------------------
  // Final compare: oldest timestamp, ties to the lower index, runs first
  // ---------------------------------------------------------------------------

  logic [NUM_CANDS-1:0]                cand_valid;
  logic [NUM_CANDS-1:0][TS_BITS-1:0]   cand_ts;
  logic [NUM_CANDS-1:0][NUM_CANDS-1:0] not_newer;
  logic [NUM_CANDS-1:0]                win;

  for (genvar i = 0; i < NUM_CANDS; i++) begin : g_cand
    if (i < NUM_RUNS) begin : g_run
      assign cand_valid[i] = cand_run_valid[i] & run_eligible[i];
      assign cand_ts[i]    = cand_run_desc[i][TS_BITS-1:0];
    end else begin : g_fifo
      assign cand_valid[i] = cand_fifo_valid[i-NUM_RUNS];
      assign cand_ts[i]    = cand_fifo_ts[i-NUM_RUNS];
    end
  end

  // One comparator per pair
  for (genvar i = 0; i < NUM_CANDS; i++) begin : g_row
    for (genvar j = 0; j < NUM_CANDS; j++) begin : g_col
      if (i < j) begin : g_upper
        logic [1:0] order;
        assign order           = ts_order(cand_ts[i], cand_ts[j]);
        assign not_newer[i][j] = |order;
      end else if (i > j) begin : g_lower
        assign not_newer[i][j] = ~not_newer[j][i];
      end else begin : g_diagonal
        assign not_newer[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_CANDS; i++) begin
      win[i] = cand_valid[i];
      for (int j = 0; j < NUM_CANDS; j++) begin
        if (j != i && cand_valid[j] && !not_newer[i][j]) begin
          win[i] = 1'b0;
        end
      end
    end
  end

  // No winner while a run head is missing, the oldest head is in transit or its engine
  // has no order room, the winner register is full, or the streamer is not yet near the
  // end of its packet. A run whose only descriptor is being inserted is not missing its
  // head, because that packet still stands among the FIFO heads, marked as taken.
  logic                 run_missing;
  logic [NUM_PORTS-1:0] fifo_blocked;
  logic                 due;
  logic                 decide;

  assign run_missing  = |(run_open & ~cand_run_valid & ~insert_head);
  assign fifo_blocked = fifo_taken | cand_fifo_stale | ~order_room;

  assign due    = (|win) & ~run_missing & ~winner_valid & winner_wanted;
  assign decide = due & ~(|(win[NUM_CANDS-1:NUM_RUNS] & fifo_blocked));

  // ---------------------------------------------------------------------------
  // Winner register
  // ---------------------------------------------------------------------------

  // The loop ends in the one-hot winner. The descriptor is selected from the candidate
  // registers in the next cycle, in which they still hold it, and kept after that.
  logic [NUM_CANDS-1:0] win_q;
  logic [RUN_BITS-1:0]  select_index;

  always_comb begin
    select_index = '0;
    for (int i = 0; i < NUM_RUNS; i++) begin
      if (win[i]) begin
        select_index = select_index | RUN_BITS'(i);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (win[NUM_RUNS+p]) begin
        select_index = select_index | RUN_BITS'(p);
      end
    end
  end

  // The fields follow the compare while the register is empty, so the decision drives
  // only the valid bits. Every use of them is qualified by winner_fresh.
  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid <= 1'b0;
      winner_fresh <= 1'b0;
      fifo_win_pop <= '0;
    end else begin
      winner_fresh <= decide;
      fifo_win_pop <= {NUM_PORTS{decide}} & win[NUM_CANDS-1:NUM_RUNS];
      if (decide) begin
        winner_valid <= 1'b1;
      end else if (winner_take) begin
        winner_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_fifo  <= 1'b0;
      winner_index <= '0;
      win_q        <= '0;
    end else if (!winner_valid) begin
      winner_fifo  <= |win[NUM_CANDS-1:NUM_RUNS];
      winner_index <= select_index;
      win_q        <= win;
    end
  end

  // Descriptor of a fresh winner. A FIFO winner has no first page.
  logic [DESC_BITS-1:0]      select_desc;
  logic [6:0]                select_fifo_beats;
  logic [FIFO_ADDR_BITS-1:0] select_fifo_start;

  always_comb begin
    select_desc       = '0;
    select_fifo_beats = '0;
    select_fifo_start = '0;
    for (int i = 0; i < NUM_RUNS; i++) begin
      if (win_q[i]) begin
        select_desc = select_desc | cand_run_desc[i];
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (win_q[NUM_RUNS+p]) begin
        select_desc[TS_BITS-1:0]                   = select_desc[TS_BITS-1:0] | cand_fifo_ts[p];
        select_desc[DESC_BYTES +: BYTES_BITS]      = select_desc[DESC_BYTES +: BYTES_BITS] | cand_fifo_bytes[p];
        select_desc[DESC_PORT +: PORT_BITS]        = select_desc[DESC_PORT +: PORT_BITS] | PORT_BITS'(p);
        select_desc[DESC_START +: FIFO_ADDR_BITS]  = select_desc[DESC_START +: FIFO_ADDR_BITS] | cand_fifo_start[p];
        select_fifo_beats = select_fifo_beats | cand_fifo_beats[p];
        select_fifo_start = select_fifo_start | cand_fifo_start[p];
      end
    end
  end

  // Lead of each FIFO head
  // The beats of the current packet and of every candidate older than the head leave
  // before it, at two a cycle. The sum is a lower bound of its wait, taken over two
  // registered steps, and the placement yields a head whose copy would not be done by
  // then. A decided winner counts while its candidate is still shown, and is left out
  // after that, since counting it twice would overstate the wait.
  logic [NUM_PORTS-1:0][NUM_CANDS-1:0] older_q;
  logic [NUM_CANDS-1:0][6:0]           cand_beats_q;
  logic [6:0]                          ahead_beats_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < NUM_CANDS; i++) begin
        older_q[p][i] <= cand_valid[i] && i != NUM_RUNS + p && not_newer[i][NUM_RUNS+p];
      end
    end
    for (int i = 0; i < NUM_CANDS; i++) begin
      if (i < NUM_RUNS) begin
        cand_beats_q[i] <= 7'(cand_run_desc[i][DESC_BYTES+4 +: BYTES_BITS-4])
                         + 7'(|cand_run_desc[i][DESC_BYTES +: 4]);
      end else begin
        cand_beats_q[i] <= cand_fifo_beats[i-NUM_RUNS];
      end
    end
    ahead_beats_q <= stream_left;
  end

  logic [NUM_PORTS-1:0][10:0] lead;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      lead[p] = 11'(ahead_beats_q);
      for (int i = 0; i < NUM_CANDS; i++) begin
        if (older_q[p][i]) begin
          lead[p] = lead[p] + 11'(cand_beats_q[i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fifo_lead <= lead;
  end

  always_ff @(posedge clk) begin
    if (winner_fresh) begin
      winner_held <= select_desc;
    end
  end

  assign winner_desc = winner_fresh ? select_desc : winner_held;

  assign pop_valid  = winner_fresh & ~winner_fifo;
  assign pop_run    = winner_index;
  assign live_valid = winner_fresh & winner_fifo;
  assign live_port  = winner_index[PORT_BITS-1:0];
  assign live_beats = select_fifo_beats;
  assign live_start = select_fifo_start;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  win_pop_one_port : assert property (@(posedge clk) disable iff (rst) $onehot0(fifo_win_pop));

  win_pop_is_live : assert property (@(posedge clk) disable iff (rst)
    (|fifo_win_pop) == live_valid);

  // While the egress runs, a decision is never held back only because the oldest head
  // is being placed
  placement_never_delays : assert property (@(posedge clk) disable iff (rst)
    (tx_tready && !stalled && due)
    |-> !(|(win[NUM_CANDS-1:NUM_RUNS] & fifo_taken & ~cand_fifo_stale & order_room)));

  // The earliest placed packet not yet won is its run's head and the earliest of its
  // port, so while every open run shows its head, one of them can win
  run_head_eligible : assert property (@(posedge clk) disable iff (rst)
    (|cand_run_valid && !(|(run_open & ~cand_run_valid))) |-> |(cand_run_valid & run_eligible));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    // A placement is numbered after the pop of the port's previous one
    sequence_counted : assert property (@(posedge clk) disable iff (rst) place_order[p] |-> !placed_pop[p]);

    sequence_bounded : assert property (@(posedge clk) disable iff (rst)
      SEQ_BITS'(placed_count[p] - won_count[p]) != {SEQ_BITS{1'b1}});

    // The popped head is the winner, and its engine still has room for the order
    win_pop_head : assert property (@(posedge clk) disable iff (rst)
      fifo_win_pop[p] |-> fifo_valid[p] && fifo_pop[p] && live_port == PORT_BITS'(p) && order_room[p]
                          && fifo_ts[p] == cand_fifo_ts[p] && fifo_start[p] == cand_fifo_start[p]);

    // After a pop with a next descriptor, the FIFO head shows what the candidate took
    next_shown : assert property (@(posedge clk) disable iff (rst)
      (fifo_win_pop[p] && fifo_next_valid[p]) |=> fifo_valid[p] && fifo_ts[p] == cand_fifo_ts[p]
                                                  && fifo_start[p] == cand_fifo_start[p]);

    stale_never_wins : assert property (@(posedge clk) disable iff (rst)
      cand_fifo_stale[p] |-> !(decide && win[NUM_RUNS+p]));
  end

endmodule
