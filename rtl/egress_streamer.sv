// =============================================================================
// egress_streamer.sv : spill reads, 256-bit packing and egress register
// =============================================================================

module egress_streamer
  import okavango_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_mode,

  // Winner of the second merge
  input  logic                                   winner_valid,
  input  logic [DESC_BITS-1:0]                   winner_desc,
  output logic                                   winner_take,
  output logic                                   winner_wanted,

  // Spill reads
  output logic                                   stream_req,
  output logic                                   stream_pair,
  output logic                                   stream_single,
  output logic [7:0]                             stream_row,
  input  logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]  bank_rdata,

  // Pages
  output logic [PAGE_BITS-1:0]                   stream_page,
  input  logic [PAGE_BITS-1:0]                   stream_link,
  input  logic [4:0]                             stream_fill,
  output logic [PAGE_BITS-1:0]                   link_page,
  input  logic [4:0]                             link_fill,
  output logic [PAGE_BITS-1:0]                   start_page,
  input  logic                                   start_ready,
  output logic                                   page_free,
  output logic [PAGE_BITS-1:0]                   free_page,

  // Egress
  output logic                                   tx_tvalid,
  input  logic                                   tx_tready,
  output logic [EGRESS_BITS-1:0]                 tx_tdata,
  output logic [EGRESS_BITS/8-1:0]               tx_tkeep,
  output logic                                   tx_tlast,
  output logic [TS_BITS+PORT_BITS-1:0]           tx_tuser,
  output logic [31:0]                            egress_packets
);

  localparam int USER_BITS  = TS_BITS + PORT_BITS;
  localparam int SKID_BEATS = 4;
  localparam int MAX_ALIVE  = SKID_BEATS + 1;

  // ---------------------------------------------------------------------------
  // Current packet
  // ---------------------------------------------------------------------------

  logic                  cur_valid;
  logic                  cur_first;
  logic [PAGE_BITS-1:0]  cur_page;
  logic [6:0]            cur_beat;
  logic [5:0]            cur_last_bytes;
  logic [USER_BITS-1:0]  cur_user;
  logic [2:0]            alive;

  logic [6:0]            remaining;
  logic                  single;
  logic                  last_pair;
  logic                  page_end;
  logic                  issue;
  logic                  ready_q;

  // Beats of the packet not yet read are counted down in remaining. A pair is read
  // only once both beats have been copied. Whether they have is
  // registered a cycle ahead from the fill counts of the cycle before, so a read
  // behind a copy trails it by one more cycle.
  assign single    = remaining == 7'd1;
  assign last_pair = remaining <= 7'd2;
  assign page_end  = cur_beat[3:0] == 4'd14;
  assign issue     = cur_valid & ready_q & (alive < 3'(MAX_ALIVE));

  assign stream_page   = cur_page;
  assign stream_req    = issue;
  assign stream_pair   = cur_beat[1];
  assign stream_single = single;
  assign stream_row    = {cur_page, cur_beat[3:2]};

  assign page_free = issue & (last_pair | page_end);
  assign free_page = cur_page;

  assign winner_take = winner_valid & (~cur_valid | (issue & last_pair));

  // The next packet is chosen only for the last two pairs, so that it is chosen late
  assign winner_wanted = ~cur_valid | (remaining <= 7'd4);

  // The link of the current page is registered. It is needed only at the page end,
  // which comes at least one cycle after the last beat of the page and its link were
  // written.
  logic [PAGE_BITS-1:0] link_q;

  always_ff @(posedge clk) begin
    link_q <= stream_link;
  end

  assign link_page = link_q;

  logic [BYTES_BITS-1:0] winner_bytes;

  assign winner_bytes = winner_desc[TS_BITS +: BYTES_BITS];
  assign start_page   = winner_desc[DESC_BITS-1 -: PAGE_BITS];

  // Readiness of the next pair: on the same page with or without a read now, on the
  // linked page after a page end, or at the start of the next packet
  logic [4:0] needed_stay;
  logic [4:0] needed_next;
  logic [4:0] needed_link;
  logic       ready_stay;
  logic       ready_next;
  logic       ready_link;
  logic       ready_d;

  assign needed_stay = {1'b0, cur_beat[3:0]} + (single ? 5'd1 : 5'd2);
  assign needed_next = {1'b0, cur_beat[3:0]} + ((remaining == 7'd3) ? 5'd3 : 5'd4);
  assign needed_link = (remaining == 7'd3) ? 5'd1 : 5'd2;
  assign ready_stay  = stream_fill >= needed_stay;
  assign ready_next  = stream_fill >= needed_next;
  assign ready_link  = link_fill >= needed_link;

  always_comb begin
    if (winner_take) begin
      ready_d = start_ready;
    end else if (issue && page_end) begin
      ready_d = ready_link;
    end else if (issue) begin
      ready_d = ready_next;
    end else begin
      ready_d = ready_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_first <= 1'b0;
      cur_page  <= '0;
      cur_beat  <= '0;
      remaining <= '0;
    end else if (winner_take) begin
      cur_valid <= 1'b1;
      cur_first <= 1'b1;
      cur_page  <= winner_desc[DESC_BITS-1 -: PAGE_BITS];
      cur_beat  <= '0;
      remaining <= 7'(winner_bytes[BYTES_BITS-1:4]) + 7'(|winner_bytes[3:0]);
    end else if (issue) begin
      cur_valid <= ~last_pair;
      cur_first <= 1'b0;
      cur_beat  <= cur_beat + 7'd2;
      remaining <= remaining - 7'd2;
      if (page_end) begin
        cur_page <= link_q;
      end
    end
  end

  logic packet_clk;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (winner_take | rst),
    .test_enable (test_mode),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    cur_user       <= {winner_desc[TS_BITS+BYTES_BITS +: PORT_BITS], winner_desc[TS_BITS-1:0]};
    cur_last_bytes <= (winner_bytes[4:0] == 5'd0) ? 6'd32 : {1'b0, winner_bytes[4:0]};
  end

  // ---------------------------------------------------------------------------
  // Read pipeline: grant, bank, read data register
  // ---------------------------------------------------------------------------

  logic [2:0]                 stage_valid;
  logic [2:0]                 stage_pair;
  logic [2:0]                 stage_single;
  logic [2:0]                 stage_last;
  logic [2:0][5:0]            stage_bytes;
  logic [2:0][USER_BITS-1:0]  stage_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_pair   <= {stage_pair[1:0], cur_beat[1]};
    stage_single <= {stage_single[1:0], single};
    stage_last   <= {stage_last[1:0], last_pair};
    stage_bytes  <= {stage_bytes[1:0], last_pair ? cur_last_bytes : 6'd32};
    stage_user   <= {stage_user[1:0], cur_first ? cur_user : {USER_BITS{1'b0}}};
  end

  logic [EGRESS_BITS-1:0]    in_data;
  logic [EGRESS_BITS/8-1:0]  in_keep;
  logic [BEAT_BITS-1:0]      low_beat;
  logic [BEAT_BITS-1:0]      high_beat;

  assign low_beat  = stage_pair[2] ? bank_rdata[2] : bank_rdata[0];
  assign high_beat = stage_pair[2] ? bank_rdata[3] : bank_rdata[1];
  assign in_data   = {stage_single[2] ? {BEAT_BITS{1'b0}} : high_beat, low_beat};

  always_comb begin
    for (int i = 0; i < EGRESS_BITS / 8; i++) begin
      in_keep[i] = 6'(i) < stage_bytes[2];
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer and output register
  // ---------------------------------------------------------------------------

  localparam int ENTRY_BITS = EGRESS_BITS + EGRESS_BITS / 8 + 1 + USER_BITS;

  logic [SKID_BEATS-1:0][ENTRY_BITS-1:0] skid;
  logic [1:0]                            skid_head;
  logic [1:0]                            skid_tail;
  logic [2:0]                            skid_count;
  logic                                  out_load;
  logic                                  skid_push;
  logic                                  skid_pop;
  logic [ENTRY_BITS-1:0]                 in_entry;
  logic [ENTRY_BITS-1:0]                 out_entry;

  // Every skid update is worked out for both values of tx_tready, which then selects,
  // because tx_tready arrives late in the cycle
  logic       skid_any;
  logic       push_load;
  logic [2:0] count_load;
  logic [2:0] count_hold;
  logic [1:0] tail_load;
  logic [1:0] tail_hold;
  logic [1:0] head_load;

  assign skid_any   = skid_count != '0;
  assign push_load  = stage_valid[2] & skid_any;
  assign count_load = skid_count + 3'(push_load) - 3'(skid_any);
  assign count_hold = skid_count + 3'(stage_valid[2]);
  assign tail_load  = skid_tail + 2'(push_load);
  assign tail_hold  = skid_tail + 2'(stage_valid[2]);
  assign head_load  = skid_head + 2'(skid_any);

  assign in_entry  = {stage_user[2], stage_last[2], in_keep, in_data};
  assign out_load  = ~tx_tvalid | tx_tready;
  assign skid_push = out_load ? push_load : stage_valid[2];
  assign out_entry = skid_any ? skid[skid_head] : in_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else if (out_load) begin
      skid_count <= count_load;
      skid_tail  <= tail_load;
      skid_head  <= head_load;
    end else begin
      skid_count <= count_hold;
      skid_tail  <= tail_hold;
    end
  end

  for (genvar k = 0; k < SKID_BEATS; k++) begin : g_skid
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((skid_push & (skid_tail == 2'(k))) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_entry;
    end

    assign skid[k] = entry;
  end

  // tx_tready is the hold enable of the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tvalid <= 1'b0;
      tx_tlast  <= 1'b0;
      tx_tkeep  <= '0;
    end else if (out_load) begin
      tx_tvalid <= skid_any | stage_valid[2];
      tx_tlast  <= out_entry[EGRESS_BITS + EGRESS_BITS/8];
      tx_tkeep  <= out_entry[EGRESS_BITS +: EGRESS_BITS/8];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      tx_tdata <= out_entry[EGRESS_BITS-1:0];
      tx_tuser <= out_entry[ENTRY_BITS-1 -: USER_BITS];
    end
  end

  // Beats issued and not yet accepted, bounded by the skid buffer and output register
  logic accepted;

  assign accepted = tx_tvalid & tx_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      alive <= '0;
    end else begin
      alive <= alive + 3'(issue) - 3'(accepted);
    end
  end

  // Counted a cycle late, to keep tx_tready off the counter's carry chain
  logic packet_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_sent    <= 1'b0;
      egress_packets <= '0;
    end else begin
      packet_sent <= accepted & tx_tlast;
      if (packet_sent) begin
        egress_packets <= egress_packets + 32'd1;
      end
    end
  end

  egress_hold : assert property (@(posedge clk) disable iff (rst)
    (tx_tvalid && !tx_tready) |=> (tx_tvalid && $stable(tx_tdata) && $stable(tx_tkeep)
                                   && $stable(tx_tlast) && $stable(tx_tuser)));

endmodule
