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
  output logic                                  place_direct,
  output logic [PORT_BITS-1:0]                  place_port,
  output logic [2:0]                            place_pages,
  output logic [DESC_BITS-1:0]                  place_desc,
  output logic [NUM_RUNS-1:0]                   place_tail_lt,
  output logic [NUM_RUNS-1:0]                   place_tail_le,

  // Prefetcher
  input  logic [NUM_RUNS-1:0]                   slots_full,
  input  logic [NUM_RUNS-1:0]                   slots_three,
  output logic                                  insert_valid,
  output logic [RUN_BITS-1:0]                   insert_run,
  output logic [DESC_BITS-1:0]                  insert_desc,

  // Copy engines
  input  logic [NUM_PORTS-1:0]                  order_room,
  output logic [NUM_PORTS-1:0]                  order_valid,
  output logic [6:0]                            order_beats
);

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
  // Pick: the oldest usable FIFO head, one cycle ahead of its placement
  // ---------------------------------------------------------------------------

  logic                     pick_valid;
  logic [PORT_BITS-1:0]     pick_port;
  logic [TS_BITS-1:0]       pick_ts;
  logic [BYTES_BITS-1:0]    pick_bytes;
  logic [6:0]               pick_beats;
  logic [2:0]               pick_pages;
  logic [NUM_PORTS-1:0]     pop_q;
  logic [NUM_PORTS-1:0]     usable;
  logic [NUM_PORTS-1:0]     oldest;
  logic [NUM_PORTS-1:0]     direct_take;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_usable
    assign direct_take[p] = winner_fresh & winner_fifo & (winner_port == PORT_BITS'(p));
    assign usable[p]      = spill_mode & head_valid[p] & ~pop_q[p] & ~direct_take[p]
                          & ~(pick_valid & (pick_port == PORT_BITS'(p)));
    assign head_taken[p]  = pop_q[p] | (pick_valid & (pick_port == PORT_BITS'(p)));
  end

  // Ties go to the lower port
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      oldest[i] = usable[i];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j < i && usable[j] && head_ts[j] <= head_ts[i]) begin
          oldest[i] = 1'b0;
        end
        if (j > i && usable[j] && head_ts[j] < head_ts[i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  logic [PORT_BITS-1:0]  oldest_port;
  logic [BYTES_BITS-1:0] oldest_bytes;
  logic [6:0]            oldest_beats;

  always_comb begin
    oldest_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (oldest[p]) begin
        oldest_port = PORT_BITS'(p);
      end
    end
  end

  assign oldest_bytes = head_bytes[oldest_port];
  assign oldest_beats = 7'((oldest_bytes + 11'd15) >> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |usable;
    end
  end

  always_ff @(posedge clk) begin
    pick_port  <= oldest_port;
    pick_ts    <= head_ts[oldest_port];
    pick_bytes <= oldest_bytes;
    pick_beats <= oldest_beats;
    pick_pages <= 3'((oldest_beats + 7'd15) >> 4);
  end

  // ---------------------------------------------------------------------------
  // Placement: the open run with the newest tail not newer than the pick
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0] fit;
  logic [NUM_RUNS-1:0] best;
  logic [NUM_RUNS-1:0] free_first;
  logic [NUM_RUNS-1:0] chosen;
  logic                any_fit;
  logic                any_free;

  for (genvar s = 0; s < NUM_RUNS; s++) begin : g_tail
    assign place_tail_lt[s] = run_tail[s] < pick_ts;
    assign place_tail_le[s] = run_tail[s] <= pick_ts;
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

  assign any_fit  = |fit;
  assign any_free = ~&run_open;
  assign chosen   = any_fit ? best : free_first;

  always_comb begin
    place_run = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      if (chosen[r]) begin
        place_run = RUN_BITS'(r);
      end
    end
  end

  // Straight into the prefetch slots while the run has no chain behind them
  logic [NUM_RUNS-1:0] slot_free;
  logic                desc_page_need;
  logic                cancel;
  logic                pages_ok;
  logic                room_ok;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_slot
    assign slot_free[r] = chain_empty[r] & ~slots_full[r]
                        & ~(slots_three[r] & insert_valid & (insert_run == RUN_BITS'(r)));
  end

  assign place_direct   = |(chosen & slot_free);
  assign desc_page_need = ~place_direct & |(chosen & chain_needs_page);
  assign cancel         = direct_take[pick_port];
  assign pages_ok       = free_pages >= 7'(pick_pages) + 7'(desc_page_need) + 7'(PAGE_RESERVE);
  assign room_ok        = first_page_valid[pick_port] & order_room[pick_port]
                        & (place_direct | (desc_write_room & (~desc_page_need | desc_page_valid)));
  assign place_valid    = pick_valid & spill_mode & ~cancel & (any_fit | any_free) & pages_ok & room_ok;

  assign place_port  = pick_port;
  assign place_pages = pick_pages;
  assign place_desc  = {first_page[pick_port], pick_port, pick_bytes, pick_ts};

  // Copy order to the port's engine
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_order
    assign order_valid[p] = place_valid & (pick_port == PORT_BITS'(p));
  end
  assign order_beats = pick_beats;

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
    insert_run  <= place_run;
    insert_desc <= place_desc;
  end

  assign head_pop = pop_q;

endmodule
