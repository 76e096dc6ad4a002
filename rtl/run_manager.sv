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
  input  logic                                  place_direct,
  input  logic [PORT_BITS-1:0]                  place_port,
  input  logic [2:0]                            place_pages,
  input  logic [DESC_BITS-1:0]                  place_desc,
  input  logic [NUM_RUNS-1:0]                   place_tail_lt,
  input  logic [NUM_RUNS-1:0]                   place_tail_le,

  // Winners of the second merge
  input  logic                                  direct_valid,
  input  logic [PORT_BITS-1:0]                  direct_port,
  input  logic [2:0]                            direct_pages,
  input  logic                                  pop_valid,
  input  logic [RUN_BITS-1:0]                   pop_run,

  // Run table
  output logic [NUM_RUNS-1:0]                   run_open,
  output logic [NUM_RUNS-1:0][TS_BITS-1:0]      run_tail,
  output logic [NUM_RUNS-1:0][NUM_RUNS-1:0]     run_newer,
  output logic [NUM_RUNS-1:0]                   chain_empty,
  output logic [NUM_RUNS-1:0]                   chain_needs_page,
  output logic [NUM_RUNS-1:0]                   chain_ready,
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
  input  logic [NUM_PORTS-1:0]                  copy_cross,

  // Streamer
  input  logic                                  stream_free,
  input  logic [PAGE_BITS-1:0]                  stream_free_page,
  input  logic [PAGE_BITS-1:0]                  stream_page,
  output logic [PAGE_BITS-1:0]                  stream_link,
  output logic [4:0]                            stream_fill,

  // Descriptor writes into the spill
  output logic                                  desc_write_room,
  output logic                                  desc_req,
  output logic [1:0]                            desc_bank,
  output logic [7:0]                            desc_row,
  output logic [BEAT_BITS-1:0]                  desc_data,
  input  logic                                  desc_grant,

  // Statistics
  output logic [3:0]                            open_runs,
  output logic [3:0]                            max_open_runs
);

  localparam int SPARE_SLOTS = 2 * NUM_PORTS + 1;
  localparam int DESC_SLOT   = NUM_PORTS;
  localparam int INITIAL_FREE = NUM_PAGES - SPARE_SLOTS;

  // ---------------------------------------------------------------------------
  // Run table
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0][6:0]          run_count;
  logic [NUM_RUNS-1:0]               run_place;
  logic [NUM_RUNS-1:0]               run_pop;
  logic [NUM_RUNS-1:0]               tail_clk;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_run
    assign run_place[r] = place_valid & (place_run == RUN_BITS'(r));
    assign run_pop[r]   = pop_valid & (pop_run == RUN_BITS'(r));
    assign run_open[r]  = (run_count[r] != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        run_count[r] <= '0;
      end else if (run_place[r] != run_pop[r]) begin
        run_count[r] <= run_place[r] ? run_count[r] + 7'd1 : run_count[r] - 7'd1;
      end
    end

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

  // Run table statistics
  always_comb begin
    open_runs = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      open_runs = open_runs + {3'b0, run_open[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      max_open_runs <= '0;
    end else if (open_runs > max_open_runs) begin
      max_open_runs <= open_runs;
    end
  end

  // ---------------------------------------------------------------------------
  // Spare pages and free map
  // ---------------------------------------------------------------------------

  logic [NUM_PAGES-1:0]                     free_map;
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
    assign spare_take[p]       = (place_valid & (place_port == PORT_BITS'(p)))
                               | (direct_valid & (direct_port == PORT_BITS'(p)));
    assign spare_take[DESC_SLOT+1+p] = copy_cross[p];
  end
  assign spare_take[DESC_SLOT] = desc_page_take;

  // Lowest and highest free page
  logic [PAGE_BITS-1:0] low_page;
  logic [PAGE_BITS-1:0] high_page;
  logic                 any_free;

  always_comb begin
    low_page  = '0;
    high_page = '0;
    for (int i = NUM_PAGES - 1; i >= 0; i--) begin
      if (free_map[i]) begin
        low_page = PAGE_BITS'(i);
      end
    end
    for (int i = 0; i < NUM_PAGES; i++) begin
      if (free_map[i]) begin
        high_page = PAGE_BITS'(i);
      end
    end
  end

  assign any_free = |free_map;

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
  assign high_fill = high_found & any_free & (high_slot != low_slot) & (high_page != low_page);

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

  for (genvar i = 0; i < NUM_PAGES; i++) begin : g_free_map
    always_ff @(posedge clk) begin
      if (rst) begin
        free_map[i] <= 1'b1;
      end else if ((stream_free && stream_free_page == PAGE_BITS'(i))
                || (chain_free && chain_free_page == PAGE_BITS'(i))) begin
        free_map[i] <= 1'b1;
      end else if ((low_fill && low_page == PAGE_BITS'(i))
                || (high_fill && high_page == PAGE_BITS'(i))) begin
        free_map[i] <= 1'b0;
      end
    end
  end

  // Unreserved pages: free pages less reservations and empty spare slots
  logic [6:0] place_cost;
  logic [6:0] direct_cost;
  logic [6:0] free_gain;

  assign place_cost  = place_valid ? 7'(place_pages) + 7'(desc_page_take) : 7'd0;
  assign direct_cost = direct_valid ? 7'(direct_pages) : 7'd0;
  assign free_gain   = 7'(stream_free) + 7'(chain_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pages <= 7'(INITIAL_FREE);
    end else begin
      free_pages <= free_pages + free_gain - place_cost - direct_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Link table and page fill counts
  // ---------------------------------------------------------------------------

  logic [NUM_PAGES-1:0][PAGE_BITS-1:0] link;
  logic [NUM_PAGES-1:0][4:0]           fill;
  logic                                desc_link_write;
  logic [PAGE_BITS-1:0]                desc_link_page;

  for (genvar i = 0; i < NUM_PAGES; i++) begin : g_page
    logic [NUM_PORTS-1:0] copy_hit;
    logic [NUM_PORTS-1:0] cross_hit;
    logic                 freed;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_hit
      assign copy_hit[p]  = copy_write[p] & (copy_page[p] == PAGE_BITS'(i));
      assign cross_hit[p] = copy_cross[p] & (copy_page[p] == PAGE_BITS'(i));
    end

    assign freed = (stream_free && stream_free_page == PAGE_BITS'(i))
                 | (chain_free && chain_free_page == PAGE_BITS'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        fill[i] <= '0;
      end else if (freed) begin
        fill[i] <= '0;
      end else if (|copy_hit) begin
        fill[i] <= fill[i] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        link[i] <= '0;
      end else if (desc_link_write && desc_link_page == PAGE_BITS'(i)) begin
        link[i] <= desc_spare_page;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (cross_hit[p]) begin
            link[i] <= next_page[p];
          end
        end
      end
    end
  end

  assign stream_link = link[stream_page];
  assign stream_fill = fill[stream_page];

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

  assign writer          = place_valid & ~place_direct;
  assign writer_new_page = wr_index[place_run] == 4'd0;
  assign writer_page     = writer_new_page ? desc_spare_page : wr_page[place_run];
  assign writer_index    = writer_new_page ? 4'd0 : wr_index[place_run];
  assign desc_page_take  = writer & writer_new_page;
  assign desc_link_write = desc_page_take & (chain_total[place_run] != '0);
  assign desc_link_page  = wr_page[place_run];

  // Reader: the page is freed after its last slot, or when the chain runs empty
  logic                 reader_last;
  logic                 reader_page_end;
  logic [PAGE_BITS-1:0] reader_page;
  logic [PAGE_BITS-1:0] reader_next_page;

  assign reader_page      = rd_page[read_run];
  assign reader_page_end  = rd_index[read_run] == 4'd15;
  assign reader_last      = (chain_total[read_run] == 7'd1) & ~(writer & (place_run == read_run));
  assign chain_free       = read_issue & (reader_page_end | reader_last);
  assign chain_free_page  = reader_page;
  assign reader_next_page = (desc_link_write && desc_link_page == reader_page) ? desc_spare_page
                                                                                : link[reader_page];

  // Queue of descriptor writes
  logic [1:0][RUN_BITS-1:0]  queue_run;
  logic [1:0][1:0]           queue_bank;
  logic [1:0][7:0]           queue_row;
  logic [1:0][DESC_BITS-1:0] queue_desc;
  logic [1:0]                queue_count;
  logic                      queue_head;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_chain
    logic write_here;
    logic read_here;
    logic ready_here;

    assign write_here = writer & (place_run == RUN_BITS'(r));
    assign read_here  = read_issue & (read_run == RUN_BITS'(r));
    assign ready_here = desc_grant & (queue_run[queue_head] == RUN_BITS'(r));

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
    assign chain_rd_page[r]    = rd_page[r];
    assign chain_rd_index[r]   = rd_index[r];
  end

  // Two-entry queue, written in placement order
  logic queue_tail;
  logic queue_push;
  logic queue_pop;

  assign queue_push = writer;
  assign queue_pop  = desc_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_run[queue_tail]  <= place_run;
      queue_bank[queue_tail] <= writer_index[1:0];
      queue_row[queue_tail]  <= {writer_page, writer_index[3:2]};
      queue_desc[queue_tail] <= place_desc;
    end
  end

  assign desc_write_room = queue_count != 2'd2;
  assign desc_req        = queue_count != 2'd0;
  assign desc_bank       = queue_bank[queue_head];
  assign desc_row        = queue_row[queue_head];
  assign desc_data       = {{(BEAT_BITS-DESC_BITS){1'b0}}, queue_desc[queue_head]};

endmodule
