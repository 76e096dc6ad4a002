// =============================================================================
// run_manager.sv : run table, page chains and free pages
// =============================================================================

module run_manager
  import okavango_pkg::*;
#(
  parameter int NUM_RUNS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_mode,

  // Placement by the first merge
  input  logic                                  place_valid,
  input  logic [RUN_BITS-1:0]                   place_run,
  input  logic [NUM_RUNS-1:0]                   place_select,
  input  logic                                  place_direct,
  input  logic [PORT_BITS-1:0]                  place_port,
  input  logic [2:0]                            place_pages,
  input  logic [DESC_BITS-1:0]                  place_desc,
  input  logic [NUM_RUNS-1:0]                   place_tail_lt,
  input  logic [NUM_RUNS-1:0]                   place_tail_le,

  // Run winners of the second merge
  input  logic                                  pop_valid,
  input  logic [RUN_BITS-1:0]                   pop_run,

  // Run table
  output logic [NUM_RUNS-1:0]                   run_open,
  output logic [NUM_RUNS-1:0][TS_BITS-1:0]      run_tail,
  output logic [NUM_RUNS-1:0][NUM_RUNS-1:0]     run_newer,
  output logic [NUM_RUNS-1:0]                   chain_empty,
  output logic [NUM_RUNS-1:0]                   chain_needs_page,
  output logic [NUM_RUNS-1:0]                   chain_ready,
  output logic [NUM_RUNS-1:0]                   chain_more,
  output logic [PAGE_BITS-1:0]                  chain_next_page,
  output logic [NUM_RUNS-1:0][PAGE_BITS-1:0]    chain_rd_page,
  output logic [NUM_RUNS-1:0][3:0]              chain_rd_index,
  input  logic                                  read_issue,
  input  logic [RUN_BITS-1:0]                   read_run,

  // Page reservation and spare pages
  output logic [6:0]                            free_pages,
  output logic [NUM_PORTS-1:0]                  first_page_valid,
  output logic [NUM_PORTS-1:0][PAGE_BITS-1:0]   first_page,
  output logic [NUM_PORTS-1:0]                  next_page_valid,
  output logic [NUM_PORTS-1:0][PAGE_BITS-1:0]   next_page,
  output logic                                  desc_page_valid,

  // Copy engines
  input  logic [NUM_PORTS-1:0]                  copy_write,
  input  logic [NUM_PORTS-1:0][PAGE_BITS-1:0]   copy_page,
  input  logic [NUM_PORTS-1:0][3:0]             copy_offset,
  input  logic [NUM_PORTS-1:0]                  copy_cross,
  input  logic [NUM_PORTS-1:0]                  conv_take,
  input  logic [NUM_PORTS-1:0][2:0]             conv_pages,

  // Streamer
  input  logic                                  stream_free,
  input  logic [PAGE_BITS-1:0]                  stream_free_page,
  input  logic [3:0]                            page_return,
  input  logic [PAGE_BITS-1:0]                  stream_page,
  output logic [PAGE_BITS-1:0]                  stream_link,
  output logic [4:0]                            stream_fill,
  input  logic [PAGE_BITS-1:0]                  link_page,
  output logic [4:0]                            link_fill,
  input  logic [PAGE_BITS-1:0]                  start_page,
  output logic                                  start_ready,

  // Descriptor writes into the spill
  output logic                                  desc_write_room,
  output logic                                  desc_req,
  output logic [1:0]                            desc_bank,
  output logic [7:0]                            desc_row,
  output logic [BEAT_BITS-1:0]                  desc_data,
  input  logic                                  desc_grant,

  // Statistics, restarted at each snapshot capture
  input  logic                                  captured,
  output logic [3:0]                            open_runs,
  output logic [3:0]                            max_open_runs
);

  // Pages from STORE_PAGE on hold the half-copy stores and are never free
  localparam int SPARE_SLOTS  = 2 * NUM_PORTS + 1;
  localparam int DESC_SLOT    = NUM_PORTS;
  localparam int INITIAL_FREE = RUN_PAGES - SPARE_SLOTS;

  // ---------------------------------------------------------------------------
  // Run table
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0][6:0]          run_count;
  logic [NUM_RUNS-1:0]               run_place;
  logic [NUM_RUNS-1:0]               run_pop;
  logic [NUM_RUNS-1:0]               tail_clk;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_run
    assign run_place[r] = place_valid & place_select[r];
    assign run_pop[r]   = pop_valid & (pop_run == RUN_BITS'(r));
    // The open flag is kept beside the count, because the placement reads it early
    logic open_flag;

    always_ff @(posedge clk) begin
      if (rst) begin
        run_count[r] <= '0;
        open_flag    <= 1'b0;
      end else if (run_place[r] != run_pop[r]) begin
        run_count[r] <= run_place[r] ? run_count[r] + 7'd1 : run_count[r] - 7'd1;
        open_flag    <= run_place[r] | (run_count[r] != 7'd1);
      end
    end

    assign run_open[r] = open_flag;

    logic [TS_BITS-1:0] tail;

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (run_place[r] | rst),
      .test_enable (test_mode),
      .gated_clk   (tail_clk[r])
    );

    always_ff @(posedge tail_clk[r]) begin
      tail <= place_desc[TS_BITS-1:0];
    end

    assign run_tail[r] = tail;

    // Tail order against every other run, rewritten for the run that takes a packet
    for (genvar s = 0; s < NUM_RUNS; s++) begin : g_order
      if (s == r) begin : g_self
        assign run_newer[r][s] = 1'b0;
      end else begin : g_other
        logic newer;
        always_ff @(posedge clk) begin
          if (rst) begin
            newer <= 1'b0;
          end else if (run_place[r]) begin
            newer <= place_tail_lt[s];
          end else if (run_place[s]) begin
            newer <= ~place_tail_le[r];
          end
        end
        assign run_newer[r][s] = newer;
      end
    end
  end

  // Run table statistics, counted a cycle late
  logic [3:0] open_count;

  always_comb begin
    open_count = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      open_count = open_count + {3'b0, run_open[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_runs <= '0;
    end else begin
      open_runs <= open_count;
    end
  end

  // The maximum takes the count a cycle ahead of open_runs, so that a capture
  // never holds a smaller maximum than the open_runs captured with it
  logic [3:0] max_start;

  assign max_start = captured ? open_runs : max_open_runs;

  always_ff @(posedge clk) begin
    if (rst) begin
      max_open_runs <= '0;
    end else if (open_count > max_start) begin
      max_open_runs <= open_count;
    end else begin
      max_open_runs <= max_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Spare pages and free map
  // ---------------------------------------------------------------------------

  logic [RUN_PAGES-1:0]                     free_map;
  logic [SPARE_SLOTS-1:0]                   spare_valid;
  logic [SPARE_SLOTS-1:0][PAGE_BITS-1:0]    spare_page;
  logic [SPARE_SLOTS-1:0]                   spare_take;
  logic [PAGE_BITS-1:0]                     desc_spare_page;
  logic                                     desc_page_take;

  assign desc_spare_page = spare_page[DESC_SLOT];
  assign desc_page_valid = spare_valid[DESC_SLOT];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_spares
    assign first_page_valid[p] = spare_valid[p];
    assign first_page[p]       = spare_page[p];
    assign next_page_valid[p]  = spare_valid[DESC_SLOT+1+p];
    assign next_page[p]        = spare_page[DESC_SLOT+1+p];
    assign spare_take[p]       = (place_valid & (place_port == PORT_BITS'(p))) | conv_take[p];
    assign spare_take[DESC_SLOT+1+p] = copy_cross[p];
  end
  assign spare_take[DESC_SLOT] = desc_page_take;

  // Lowest and highest free page, one-hot, so that the free map is cleared without
  // decoding the page number again
  logic [RUN_PAGES-1:0] below;
  logic [RUN_PAGES-1:0] above;
  logic [RUN_PAGES-1:0] low_pick;
  logic [RUN_PAGES-1:0] high_pick;
  logic [PAGE_BITS-1:0] low_page;
  logic [PAGE_BITS-1:0] high_page;
  logic                 any_free;
  logic                 two_free;

  always_comb begin
    below[0]             = 1'b0;
    above[RUN_PAGES-1]   = 1'b0;
    for (int i = 1; i < RUN_PAGES; i++) begin
      below[i]               = below[i-1] | free_map[i-1];
      above[RUN_PAGES-1-i]   = above[RUN_PAGES-i] | free_map[RUN_PAGES-i];
    end
  end

  assign low_pick  = free_map & ~below;
  assign high_pick = free_map & ~above;

  always_comb begin
    low_page  = '0;
    high_page = '0;
    for (int i = 0; i < RUN_PAGES; i++) begin
      if (low_pick[i]) begin
        low_page = low_page | PAGE_BITS'(i);
      end
      if (high_pick[i]) begin
        high_page = high_page | PAGE_BITS'(i);
      end
    end
  end

  assign any_free = |free_map;
  assign two_free = |(free_map & ~low_pick);

  // Empty slots filled from both ends
  logic [3:0] low_slot;
  logic [3:0] high_slot;
  logic       low_found;
  logic       high_found;

  always_comb begin
    low_slot   = '0;
    high_slot  = '0;
    low_found  = 1'b0;
    high_found = 1'b0;
    for (int i = SPARE_SLOTS - 1; i >= 0; i--) begin
      if (!spare_valid[i]) begin
        low_slot  = 4'(i);
        low_found = 1'b1;
      end
    end
    for (int i = 0; i < SPARE_SLOTS; i++) begin
      if (!spare_valid[i]) begin
        high_slot  = 4'(i);
        high_found = 1'b1;
      end
    end
  end

  logic low_fill;
  logic high_fill;

  assign low_fill  = low_found & any_free;
  assign high_fill = high_found & two_free & (high_slot != low_slot);

  for (genvar i = 0; i < SPARE_SLOTS; i++) begin : g_spare
    always_ff @(posedge clk) begin
      if (rst) begin
        spare_valid[i] <= 1'b0;
        spare_page[i]  <= '0;
      end else if (low_fill && low_slot == 4'(i)) begin
        spare_valid[i] <= 1'b1;
        spare_page[i]  <= low_page;
      end else if (high_fill && high_slot == 4'(i)) begin
        spare_valid[i] <= 1'b1;
        spare_page[i]  <= high_page;
      end else if (spare_take[i]) begin
        spare_valid[i] <= 1'b0;
      end
    end
  end

  // Frees from the streamer and from descriptor chains
  logic                 chain_free;
  logic [PAGE_BITS-1:0] chain_free_page;

  for (genvar i = 0; i < RUN_PAGES; i++) begin : g_free_map
    always_ff @(posedge clk) begin
      if (rst) begin
        free_map[i] <= 1'b1;
      end else if ((stream_free && stream_free_page == PAGE_BITS'(i))
                || (chain_free && chain_free_page == PAGE_BITS'(i))) begin
        free_map[i] <= 1'b1;
      end else if ((low_fill && low_pick[i]) || (high_fill && high_pick[i])) begin
        free_map[i] <= 1'b0;
      end
    end
  end

  // Unreserved pages: free pages less reservations and empty spare slots. A conversion
  // reserves the rest of its packet, first page included, and the streamer gives back
  // what a packet reserved and did not use. The placement cost is taken last, because
  // the placement decides late in the cycle.
  logic [6:0] place_cost;
  logic [6:0] conv_cost;
  logic [6:0] free_gain;

  always_comb begin
    conv_cost = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (conv_take[p]) begin
        conv_cost = conv_cost + 7'(conv_pages[p]);
      end
    end
  end

  assign place_cost = place_valid ? 7'(place_pages) + 7'(desc_page_take) : 7'd0;
  assign free_gain  = 7'(stream_free) + 7'(chain_free) + 7'(page_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pages <= 7'(INITIAL_FREE);
    end else begin
      free_pages <= free_pages + free_gain - conv_cost - place_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Link table and page fill counts
  // ---------------------------------------------------------------------------

  logic [RUN_PAGES-1:0][PAGE_BITS-1:0] link;
  logic [RUN_PAGES-1:0][4:0]           fill;
  logic                                desc_link_write;
  logic [PAGE_BITS-1:0]                desc_link_page;
  logic                                link_pending;
  logic [PAGE_BITS-1:0]                link_pending_page;
  logic [PAGE_BITS-1:0]                link_pending_next;

  // A descriptor page's link is written one cycle after the placement that needs it,
  // to keep the placement decision off the link table's write decode. The chain reader
  // takes the pending link in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= desc_link_write;
    end
  end

  always_ff @(posedge clk) begin
    link_pending_page <= desc_link_page;
    link_pending_next <= desc_spare_page;
  end

  // Copy writes reach the fill counts and links one cycle after their grant, to keep the
  // bank arbiter off the page decode. The streamer reads a page only by its fill count,
  // which shows a page's last beat and its link in the same cycle. A fill count is the
  // offset of the last beat written plus one, because a converted copy starts in the
  // middle of a page. The beats of a page are written in order.
  logic [NUM_PORTS-1:0]                 written_q;
  logic [NUM_PORTS-1:0]                 crossed_q;
  logic [NUM_PORTS-1:0][PAGE_BITS-1:0]  written_page_q;
  logic [NUM_PORTS-1:0][4:0]            written_fill_q;
  logic [NUM_PORTS-1:0][PAGE_BITS-1:0]  crossed_next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
      crossed_q <= '0;
    end else begin
      written_q <= copy_write;
      crossed_q <= copy_cross;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      written_page_q[p] <= copy_page[p];
      written_fill_q[p] <= 5'(copy_offset[p]) + 5'd1;
      crossed_next_q[p] <= next_page[p];
    end
  end

  logic [RUN_PAGES-1:0] page_started;

  for (genvar i = 0; i < RUN_PAGES; i++) begin : g_page
    logic [NUM_PORTS-1:0] copy_hit;
    logic [NUM_PORTS-1:0] cross_hit;
    logic [4:0]           hit_fill;
    logic                 freed;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_hit
      assign copy_hit[p]  = written_q[p] & (written_page_q[p] == PAGE_BITS'(i));
      assign cross_hit[p] = crossed_q[p] & (written_page_q[p] == PAGE_BITS'(i));
    end

    always_comb begin
      hit_fill = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (copy_hit[p]) begin
          hit_fill = hit_fill | written_fill_q[p];
        end
      end
    end

    // Two beats written, counting the write on its way
    assign page_started[i] = (fill[i] >= 5'd2) | (hit_fill >= 5'd2);

    assign freed = (stream_free && stream_free_page == PAGE_BITS'(i))
                 | (chain_free && chain_free_page == PAGE_BITS'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        fill[i] <= '0;
      end else if (freed) begin
        fill[i] <= '0;
      end else if (|copy_hit) begin
        fill[i] <= hit_fill;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        link[i] <= '0;
      end else if (link_pending && link_pending_page == PAGE_BITS'(i)) begin
        link[i] <= link_pending_next;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (cross_hit[p]) begin
            link[i] <= crossed_next_q[p];
          end
        end
      end
    end

    page_written_once : assert property (@(posedge clk) disable iff (rst) $onehot0(copy_hit));
    freed_when_used : assert property (@(posedge clk) disable iff (rst) freed |-> !free_map[i]);
  end

  // Streamer lookups see the copy writes and links that are still on their way to the
  // tables, so the streamer trails a copy by no more than the one registered cycle. A
  // page is written by one copy engine at a time.
  logic [NUM_PORTS-1:0] stream_hit;
  logic [NUM_PORTS-1:0] link_hit;
  logic [NUM_PORTS-1:0] cross_here;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ahead
    assign stream_hit[p] = written_q[p] & (written_page_q[p] == stream_page);
    assign link_hit[p]   = written_q[p] & (written_page_q[p] == link_page);
    assign cross_here[p] = crossed_q[p] & (written_page_q[p] == stream_page);
  end

  // Table reads by AND-OR, so that a page number outside the run pages reads zero
  logic [PAGE_BITS-1:0] stream_link_table;
  logic [4:0]           stream_fill_table;
  logic [4:0]           link_fill_table;

  always_comb begin
    stream_link_table = '0;
    stream_fill_table = '0;
    link_fill_table   = '0;
    start_ready       = 1'b0;
    for (int i = 0; i < RUN_PAGES; i++) begin
      if (stream_page == PAGE_BITS'(i)) begin
        stream_link_table = stream_link_table | link[i];
        stream_fill_table = stream_fill_table | fill[i];
      end
      if (link_page == PAGE_BITS'(i)) begin
        link_fill_table = link_fill_table | fill[i];
      end
      if (start_page == PAGE_BITS'(i)) begin
        start_ready = start_ready | page_started[i];
      end
    end
  end

  always_comb begin
    stream_link = stream_link_table;
    stream_fill = stream_fill_table;
    link_fill   = link_fill_table;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cross_here[p]) begin
        stream_link = crossed_next_q[p];
      end
      if (stream_hit[p]) begin
        stream_fill = written_fill_q[p];
      end
      if (link_hit[p]) begin
        link_fill = written_fill_q[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor chains
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0][PAGE_BITS-1:0] wr_page;
  logic [NUM_RUNS-1:0][3:0]           wr_index;
  logic [NUM_RUNS-1:0][PAGE_BITS-1:0] rd_page;
  logic [NUM_RUNS-1:0][3:0]           rd_index;
  logic [NUM_RUNS-1:0][6:0]           chain_total;
  logic [NUM_RUNS-1:0][6:0]           chain_written;

  // Writer: one descriptor a placement, a new page at each page start
  logic                 writer;
  logic                 writer_new_page;
  logic [PAGE_BITS-1:0] writer_page;
  logic [3:0]           writer_index;

  // The chosen run comes one-hot, so its fields are selected by AND-OR
  logic [PAGE_BITS-1:0] chosen_wr_page;
  logic [3:0]           chosen_wr_index;
  logic                 chosen_chain_busy;

  always_comb begin
    chosen_wr_page    = '0;
    chosen_wr_index   = '0;
    chosen_chain_busy = 1'b0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      if (place_select[r]) begin
        chosen_wr_page    = chosen_wr_page | wr_page[r];
        chosen_wr_index   = chosen_wr_index | wr_index[r];
        chosen_chain_busy = chosen_chain_busy | (chain_total[r] != '0);
      end
    end
  end

  assign writer          = place_valid & ~place_direct;
  assign writer_new_page = chosen_wr_index == 4'd0;
  assign writer_page     = writer_new_page ? desc_spare_page : chosen_wr_page;
  assign writer_index    = writer_new_page ? 4'd0 : chosen_wr_index;
  assign desc_page_take  = writer & writer_new_page;
  assign desc_link_write = desc_page_take & chosen_chain_busy;
  assign desc_link_page  = chosen_wr_page;

  // Reader: the page is freed after its last slot, or when the chain runs empty
  logic                 reader_last;
  logic                 reader_page_end;
  logic [PAGE_BITS-1:0] reader_page;
  logic [PAGE_BITS-1:0] reader_next_page;

  assign reader_page      = rd_page[read_run];
  assign reader_page_end  = rd_index[read_run] == 4'd15;
  assign reader_last      = (chain_total[read_run] == 7'd1) & ~(writer & place_select[read_run]);
  assign chain_free       = read_issue & (reader_page_end | reader_last);
  assign chain_free_page  = reader_page;
  assign chain_next_page  = reader_next_page;
  assign reader_next_page = (link_pending && link_pending_page == reader_page) ? link_pending_next
                                                                              : link[reader_page];

  // A reader that left a page in the cycle in which that page got its link took the old
  // link; it is corrected in the next cycle, before the new page's first descriptor can
  // have been written
  logic                 advance_q;
  logic [RUN_BITS-1:0]  advance_run_q;
  logic [PAGE_BITS-1:0] advance_page_q;
  logic                 advance_fix;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= read_issue & reader_page_end & ~reader_last;
    end
  end

  always_ff @(posedge clk) begin
    advance_run_q  <= read_run;
    advance_page_q <= reader_page;
  end

  assign advance_fix = advance_q & link_pending & (link_pending_page == advance_page_q);

  // Queue of descriptor writes
  logic [1:0][RUN_BITS-1:0]  queue_run;
  logic [1:0][1:0]           queue_bank;
  logic [1:0][7:0]           queue_row;
  logic [1:0][DESC_BITS-1:0] queue_desc;
  logic [1:0]                queue_count;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_chain
    logic write_here;
    logic read_here;
    logic ready_here;

    assign write_here = writer & place_select[r];
    assign read_here  = read_issue & (read_run == RUN_BITS'(r));
    assign ready_here = desc_grant & (queue_run[0] == RUN_BITS'(r));

    always_ff @(posedge clk) begin
      if (rst) begin
        chain_total[r] <= '0;
      end else if (write_here != read_here) begin
        chain_total[r] <= write_here ? chain_total[r] + 7'd1 : chain_total[r] - 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chain_written[r] <= '0;
      end else if (ready_here != read_here) begin
        chain_written[r] <= ready_here ? chain_written[r] + 7'd1 : chain_written[r] - 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_page[r]  <= '0;
        wr_index[r] <= '0;
      end else if (write_here) begin
        wr_page[r]  <= writer_page;
        wr_index[r] <= writer_index + 4'd1;
      end else if (read_here && reader_last) begin
        wr_index[r] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_page[r]  <= '0;
        rd_index[r] <= '0;
      end else if (advance_fix && advance_run_q == RUN_BITS'(r)) begin
        rd_page[r]  <= link_pending_next;
      end else if (read_here) begin
        if (reader_last) begin
          rd_index[r] <= '0;
        end else begin
          rd_index[r] <= rd_index[r] + 4'd1;
          if (reader_page_end) begin
            rd_page[r] <= reader_next_page;
          end
        end
      end else if (write_here && chain_total[r] == '0) begin
        rd_page[r]  <= desc_spare_page;
        rd_index[r] <= '0;
      end
    end

    assign chain_empty[r]      = chain_total[r] == '0;
    assign chain_needs_page[r] = wr_index[r] == 4'd0;
    assign chain_ready[r]      = chain_written[r] != '0;
    assign chain_more[r]       = chain_written[r] > 7'd1;
    assign chain_rd_page[r]    = rd_page[r];
    assign chain_rd_index[r]   = rd_index[r];
  end

  // Two-entry queue, written in placement order. Entry 0 is the head and drives the
  // bank request straight from its flops.
  logic queue_push;
  logic queue_pop;
  logic load_first;
  logic load_second;

  assign queue_push  = writer;
  assign queue_pop   = desc_grant;
  assign load_first  = queue_push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & queue_pop));
  assign load_second = queue_push & ~load_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      queue_run[0]  <= place_run;
      queue_bank[0] <= writer_index[1:0];
      queue_row[0]  <= {writer_page, writer_index[3:2]};
      queue_desc[0] <= place_desc;
    end else if (queue_pop) begin
      queue_run[0]  <= queue_run[1];
      queue_bank[0] <= queue_bank[1];
      queue_row[0]  <= queue_row[1];
      queue_desc[0] <= queue_desc[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      queue_run[1]  <= place_run;
      queue_bank[1] <= writer_index[1:0];
      queue_row[1]  <= {writer_page, writer_index[3:2]};
      queue_desc[1] <= place_desc;
    end
  end

  assign desc_write_room = queue_count != 2'd2;
  assign desc_req        = queue_count != 2'd0;
  assign desc_bank       = queue_bank[0];
  assign desc_row        = queue_row[0];
  assign desc_data       = {{(BEAT_BITS-DESC_BITS){1'b0}}, queue_desc[0]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  free_pages_bound : assert property (@(posedge clk) disable iff (rst) free_pages <= 7'(INITIAL_FREE));

  stream_frees_run_page : assert property (@(posedge clk) disable iff (rst)
    stream_free |-> stream_free_page < PAGE_BITS'(RUN_PAGES) && !(chain_free && chain_free_page == stream_free_page));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_check
    // The first-page spare goes to a placement or to a conversion, never to both
    spare_taken_once : assert property (@(posedge clk) disable iff (rst)
      !(place_valid && place_port == PORT_BITS'(p) && conv_take[p]));

    conv_takes_spare : assert property (@(posedge clk) disable iff (rst) conv_take[p] |-> spare_valid[p]);

    copy_writes_run_page : assert property (@(posedge clk) disable iff (rst)
      copy_write[p] |-> copy_page[p] < PAGE_BITS'(RUN_PAGES));
  end

endmodule
