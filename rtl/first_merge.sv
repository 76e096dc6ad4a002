// =============================================================================
// first_merge.sv : spill mode and placement of FIFO heads into runs
// =============================================================================

module first_merge
  import okavango_pkg::*;
#(
  parameter int NUM_RUNS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // Port FIFO heads
  input  logic [NUM_PORTS-1:0]                  head_valid,
  input  logic [NUM_PORTS-1:0][TS_BITS-1:0]     head_ts,
  input  logic [NUM_PORTS-1:0][BYTES_BITS-1:0]  head_bytes,
  input  logic [NUM_PORTS-1:0][7:0]             fifo_level,
  output logic [NUM_PORTS-1:0]                  head_pop,
  output logic [NUM_PORTS-1:0]                  head_taken,

  // Configuration and egress
  input  logic [7:0]                            cfg_watermark,
  input  logic [15:0]                           cfg_stall_cycles,
  input  logic                                  tx_tready,
  output logic                                  spill_mode,

  // Winner of the second merge
  input  logic                                  winner_fresh,
  input  logic                                  winner_fifo,
  input  logic [PORT_BITS-1:0]                  winner_port,

  // Run manager
  input  logic [NUM_RUNS-1:0]                   run_open,
  input  logic [NUM_RUNS-1:0][TS_BITS-1:0]      run_tail,
  input  logic [NUM_RUNS-1:0][NUM_RUNS-1:0]     run_newer,
  input  logic [NUM_RUNS-1:0]                   chain_empty,
  input  logic [NUM_RUNS-1:0]                   chain_needs_page,
  input  logic [6:0]                            free_pages,
  input  logic [NUM_PORTS-1:0]                  first_page_valid,
  input  logic [NUM_PORTS-1:0][PAGE_BITS-1:0]   first_page,
  input  logic                                  desc_page_valid,
  input  logic                                  desc_write_room,
  output logic                                  place_valid,
  output logic [RUN_BITS-1:0]                   place_run,
  output logic [NUM_RUNS-1:0]                   place_select,
  output logic                                  place_direct,
  output logic [PORT_BITS-1:0]                  place_port,
  output logic [2:0]                            place_pages,
  output logic [DESC_BITS-1:0]                  place_desc,
  output logic [NUM_RUNS-1:0]                   place_tail_lt,
  output logic [NUM_RUNS-1:0]                   place_tail_le,

  // Prefetcher
  input  logic [NUM_RUNS-1:0]                   slots_full,
  input  logic [NUM_RUNS-1:0]                   slots_three,
  input  logic [NUM_RUNS-1:0]                   fetch_busy,
  output logic                                  insert_valid,
  output logic [NUM_RUNS-1:0]                   insert_select,
  output logic [DESC_BITS-1:0]                  insert_desc,

  // Copy engines
  input  logic [NUM_PORTS-1:0]                  order_room,
  output logic [NUM_PORTS-1:0]                  order_valid,
  output logic [6:0]                            order_beats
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

  logic        tready_q;
  logic [15:0] stall_low;
  logic        over_watermark;
  logic        enter_spill;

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

  always_comb begin
    over_watermark = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (fifo_level[p] > cfg_watermark) begin
        over_watermark = 1'b1;
      end
    end
  end

  assign enter_spill = over_watermark | (~tready_q & (stall_low >= cfg_stall_cycles));

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_mode <= 1'b0;
    end else begin
      spill_mode <= enter_spill | (spill_mode & ((|run_open) | place_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Pick: the oldest usable FIFO head, two cycles ahead of its placement
  // ---------------------------------------------------------------------------

  logic                     pick_valid;
  logic [NUM_PORTS-1:0]     pick_select;
  logic [PORT_BITS-1:0]     pick_port;
  logic [TS_BITS-1:0]       pick_ts;
  logic [BYTES_BITS-1:0]    pick_bytes;
  logic [6:0]               pick_beats;
  logic [2:0]               pick_pages;
  logic                     hold_valid;
  logic [PORT_BITS-1:0]     hold_port;
  logic [TS_BITS-1:0]       hold_ts;
  logic [NUM_PORTS-1:0]     pop_q;
  logic [NUM_PORTS-1:0]     usable;
  logic [NUM_PORTS-1:0]     oldest;
  logic [NUM_PORTS-1:0]     direct_take;
  logic [NUM_PORTS-1:0][6:0] port_beats;
  logic [NUM_PORTS-1:0][2:0] port_pages;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_usable
    assign direct_take[p] = winner_fresh & winner_fifo & (winner_port == PORT_BITS'(p));
    assign usable[p]      = spill_mode & head_valid[p] & ~pop_q[p] & ~direct_take[p]
                          & ~(pick_valid & (pick_port == PORT_BITS'(p)))
                          & ~(hold_valid & (hold_port == PORT_BITS'(p)));
    assign head_taken[p]  = pop_q[p] | (pick_valid & (pick_port == PORT_BITS'(p)))
                          | (hold_valid & (hold_port == PORT_BITS'(p)));

    // Sizes of every head in parallel with the compare
    assign port_beats[p] = 7'(head_bytes[p][BYTES_BITS-1:4]) + 7'(|head_bytes[p][3:0]);
    assign port_pages[p] = 3'(port_beats[p][6:4]) + 3'(|port_beats[p][3:0]);
  end

  // One compare per pair of ports; ties go to the lower port
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] head_first;

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_head_row
    for (genvar j = 0; j < NUM_PORTS; j++) begin : g_head_col
      if (i < j) begin : g_upper
        logic [1:0] order;
        assign order            = ts_order(head_ts[i], head_ts[j]);
        assign head_first[i][j] = |order;
      end else if (i > j) begin : g_lower
        assign head_first[i][j] = ~head_first[j][i];
      end else begin : g_diagonal
        assign head_first[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      oldest[i] = usable[i];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != i && usable[j] && !head_first[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  logic [PORT_BITS-1:0]  oldest_port;
  logic [TS_BITS-1:0]    oldest_ts;

  always_comb begin
    oldest_port = '0;
    oldest_ts   = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (oldest[p]) begin
        oldest_port = oldest_port | PORT_BITS'(p);
        oldest_ts   = oldest_ts | head_ts[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |usable;
    end
  end

  always_ff @(posedge clk) begin
    pick_select <= oldest;
    pick_port   <= oldest_port;
    pick_ts     <= oldest_ts;
  end

  // The picked head cannot be popped before its own placement, so its size is read
  // from the FIFO again in the next cycle
  always_comb begin
    pick_bytes = '0;
    pick_beats = '0;
    pick_pages = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (pick_select[p]) begin
        pick_bytes = pick_bytes | head_bytes[p];
        pick_beats = pick_beats | port_beats[p];
        pick_pages = pick_pages | port_pages[p];
      end
    end
  end

  pick_kept : assert property (@(posedge clk) disable iff (rst)
    pick_valid |-> head_valid[pick_port] && !head_pop[pick_port]);

  // ---------------------------------------------------------------------------
  // Tail compares, one cycle ahead of the placement
  // ---------------------------------------------------------------------------

  logic [BYTES_BITS-1:0]    hold_bytes;
  logic [6:0]               hold_beats;
  logic [2:0]               hold_pages;
  logic [NUM_RUNS-1:0]      hold_tail_lt;
  logic [NUM_RUNS-1:0]      hold_tail_le;
  logic                     hold_prior_lt;
  logic                     hold_prior_le;
  logic                     placed_q;
  logic [NUM_RUNS-1:0]      placed_run_q;
  logic [NUM_RUNS-1:0]      chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      placed_q   <= 1'b0;
    end else begin
      hold_valid <= pick_valid & ~direct_take[pick_port];
      placed_q   <= place_valid;
    end
  end

  // The placement in progress is compared too, because its tail reaches the run table
  // only at the edge that ends it
  logic [1:0]               prior_order;
  logic [NUM_RUNS-1:0][1:0] tail_order;

  assign prior_order = ts_order(hold_ts, pick_ts);

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_tail_order
    assign tail_order[r] = ts_order(run_tail[r], pick_ts);
  end

  always_ff @(posedge clk) begin
    hold_port     <= pick_port;
    hold_ts       <= pick_ts;
    hold_bytes    <= pick_bytes;
    hold_beats    <= pick_beats;
    hold_pages    <= pick_pages;
    hold_prior_lt <= prior_order[1];
    hold_prior_le <= |prior_order;
    placed_run_q  <= chosen;
    for (int r = 0; r < NUM_RUNS; r++) begin
      hold_tail_lt[r] <= tail_order[r][1];
      hold_tail_le[r] <= |tail_order[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Placement: the open run with the newest tail not newer than the pick
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0] fit;
  logic [NUM_RUNS-1:0] best;
  logic [NUM_RUNS-1:0] free_first;
  logic                any_fit;
  logic                any_free;

  for (genvar s = 0; s < NUM_RUNS; s++) begin : g_tail
    logic forward;

    assign forward          = placed_q & placed_run_q[s];
    assign place_tail_lt[s] = forward ? hold_prior_lt : hold_tail_lt[s];
    assign place_tail_le[s] = forward ? hold_prior_le : hold_tail_le[s];
    assign fit[s]           = run_open[s] & place_tail_le[s];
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

  // Straight into the prefetch slots while the run has no chain behind them
  logic [NUM_RUNS-1:0] slot_free;
  logic                desc_page_need;
  logic                cancel;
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
  assign cancel         = direct_take[hold_port];
  assign pages_ok_plain = free_pages >= 7'(hold_pages) + 7'(PAGE_RESERVE);
  assign pages_ok_page  = free_pages >= 7'(hold_pages) + 7'(PAGE_RESERVE + 1);
  assign pages_ok       = desc_page_need ? pages_ok_page : pages_ok_plain;
  assign room_ok        = first_page_valid[hold_port] & order_room[hold_port]
                        & (place_direct | (desc_write_room & (~desc_page_need | desc_page_valid)));
  assign place_valid    = hold_valid & spill_mode & ~cancel & (any_fit | any_free) & pages_ok & room_ok;

  assign place_port  = hold_port;
  assign place_pages = hold_pages;
  assign place_desc  = {first_page[hold_port], hold_port, hold_bytes, hold_ts};

  // Copy order to the port's engine
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_order
    assign order_valid[p] = place_valid & (hold_port == PORT_BITS'(p));
  end
  assign order_beats = hold_beats;

  // ---------------------------------------------------------------------------
  // Head pops and direct slot inserts, one cycle after the decision
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q        <= '0;
      insert_valid <= 1'b0;
    end else begin
      pop_q        <= order_valid | direct_take;
      insert_valid <= place_valid & place_direct;
    end
  end

  always_ff @(posedge clk) begin
    insert_select <= chosen;
    insert_desc <= place_desc;
  end

  assign head_pop = pop_q;

endmodule
