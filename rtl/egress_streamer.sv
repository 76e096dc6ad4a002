// =============================================================================
// egress_streamer.sv : page and live reads, 256-bit packing and egress register
// =============================================================================

module egress_streamer
  import okavango_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_mode,

  // Winner of the second merge
  input  logic                                       winner_valid,
  input  logic                                       winner_fifo,
  input  logic [DESC_BITS-1:0]                       winner_desc,
  output logic                                       winner_take,
  output logic                                       winner_wanted,

  // Copy engines
  output logic [NUM_PORTS-1:0]                       live_read,
  output logic [NUM_PORTS-1:0]                       takeover_req,
  output logic [FIFO_ADDR_BITS-1:0]                  takeover_tag,
  output logic [NUM_PORTS-1:0]                       convert_req,
  input  logic                                       stalled,
  input  logic                                       copy_first,
  input  logic                                       shedding,
  input  logic [NUM_PORTS-1:0][7:0]                  fifo_level,
  input  logic [NUM_PORTS-1:0]                       ans_valid,
  input  logic [NUM_PORTS-1:0][1:0]                  ans_kind,
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS-1:0]   ans_tag,
  input  logic [NUM_PORTS-1:0][6:0]                  ans_beat,
  input  logic [NUM_PORTS-1:0][PAGE_BITS-1:0]        ans_page,
  input  logic [NUM_PORTS-1:0][2:0]                  ans_pages,
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS:0]     half_done,
  input  logic [NUM_PORTS-1:0][FIFO_ADDR_BITS:0]     release_pointer,
  input  logic [NUM_PORTS-1:0][BEAT_BITS-1:0]        fifo_rdata,

  // Spill reads: a page pair, or one store beat
  output logic                                       stream_req,
  output logic                                       stream_pair,
  output logic                                       stream_busy,
  output logic [6:0]                                 stream_left,
  output logic [NUM_PORTS-1:0]                       stream_port,
  output logic                                       stream_single,
  output logic [7:0]                                 stream_row,
  output logic                                       store_req,
  output logic [1:0]                                 store_bank,
  output logic [7:0]                                 store_row,
  input  logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]      bank_rdata,

  // Pages
  output logic [PAGE_BITS-1:0]                       stream_page,
  input  logic [PAGE_BITS-1:0]                       stream_link,
  input  logic [4:0]                                 stream_fill,
  output logic [PAGE_BITS-1:0]                       link_page,
  input  logic [4:0]                                 link_fill,
  output logic [PAGE_BITS-1:0]                       start_page,
  input  logic                                       start_ready,
  output logic                                       page_free,
  output logic [PAGE_BITS-1:0]                       free_page,
  output logic [3:0]                                 page_return,

  // Egress
  output logic                                       tx_tvalid,
  input  logic                                       tx_tready,
  output logic [EGRESS_BITS-1:0]                     tx_tdata,
  output logic [EGRESS_BITS/8-1:0]                   tx_tkeep,
  output logic                                       tx_tlast,
  output logic [TS_BITS+PORT_BITS-1:0]               tx_tuser,
  output logic [31:0]                                egress_packets
);

  localparam int USER_BITS  = TS_BITS + PORT_BITS;
  localparam int SKID_BEATS = 4;
  localparam int MAX_ALIVE  = SKID_BEATS + 1;
  localparam int RETRY      = 8;
  localparam int HELD_CYCLES = 8;
  localparam int WINNER_HELD_CYCLES = 2;

  // Room that lets a port wait for credit before its live packet is converted. From the
  // refused beat to the rx side seeing the first pair of the whole copy released, in
  // core cycles:
  //   credit seen out                  1
  //   wait for credit                  HELD_CYCLES
  //   conversion request register      1
  //   engine turn, at most             3   (engines convert one port a cycle, in turn)
  //   answer and entry turned to copy  1
  //   both beats of the first pair     2   (the pair is released at its second read)
  //   release pointer to the rx side   4
  //   rx writes to the level           5
  // Beats arrive at 8 in 11 core cycles (800 MHz against 1.1 GHz), so 25 cycles bring
  // 18.2 beats.
  localparam int CONVERT_CYCLES = 1 + HELD_CYCLES + 1 + 3 + 1 + 2 + 4 + 5;
  localparam int ROOM_BEATS     = (CONVERT_CYCLES * 8 + 10) / 11;

  // Second beat of pair b of a packet at start, and its store slot
  function automatic logic [FIFO_ADDR_BITS-1:0] second_beat(input logic [FIFO_ADDR_BITS-1:0] start,
                                                            input logic [6:0] beat);
    return start + beat + 7'd1;
  endfunction

  // Half copy present: half_done has passed the beat. The beat is never behind the
  // release pointer, so its wrap bit follows from the pointer's.
  function automatic logic half_ready(input logic [FIFO_ADDR_BITS-1:0] beat,
                                      input logic [FIFO_ADDR_BITS:0]   done,
                                      input logic [FIFO_ADDR_BITS:0]   released);
    logic [FIFO_ADDR_BITS:0] full;
    logic [FIFO_ADDR_BITS:0] ahead;
    full  = {released[FIFO_ADDR_BITS] ^ (beat < released[FIFO_ADDR_BITS-1:0]), beat};
    ahead = done - full;
    return (ahead != '0) & (ahead <= (FIFO_ADDR_BITS+1)'(FIFO_BEATS));
  endfunction

  // ---------------------------------------------------------------------------
  // Current packet
  // ---------------------------------------------------------------------------

  logic                       cur_valid;
  logic                       cur_first;
  logic [PORT_BITS-1:0]       cur_port;
  logic [FIFO_ADDR_BITS-1:0]  cur_start;
  logic [6:0]                 cur_beats;
  logic [6:0]                 cur_beat;
  logic [6:0]                 remaining;
  logic [PAGE_BITS-1:0]       cur_page;
  logic                       cur_has_page;
  logic                       cur_run;
  logic                       cur_answered;
  logic [6:0]                 page_until;
  logic [6:0]                 page_from;
  logic [3:0]                 reserved;
  logic [3:0]                 freed;
  logic [5:0]                 cur_last_bytes;
  logic [USER_BITS-1:0]       cur_user;
  logic [2:0]                 alive;
  logic                       convert_pending;
  logic [PORT_BITS-1:0]       convert_port;

  logic                       single;
  logic                       last_pair;
  logic                       page_end;
  logic                       cur_live;
  logic                       live_ahead;
  logic                       ahead_valid;
  logic [PAGE_BITS-1:0]       ahead_page;
  logic                       ahead_answer;
  logic [PAGE_BITS-1:0]       ahead_page_now;
  logic                       ahead_switch;
  logic                       issue;
  logic                       ready_q;
  logic                       credit;

  // A pair is read from pages before page_until and from page_from on, and live between
  assign single    = remaining == 7'd1;
  assign last_pair = remaining <= 7'd2;
  assign page_end  = cur_beat[3:0] == 4'd14;
  assign cur_live  = (cur_beat >= page_until) & (cur_beat < page_from);

  // A run winner taken over streams its first pairs from pages and the rest live.
  // A conversion made before the stream reaches the live stretch copies that stretch
  // into new pages, which the stream takes up at the stretch's first pair.
  assign live_ahead = (cur_beat < page_until) & (page_until < page_from);
  assign credit    = alive < 3'(MAX_ALIVE);
  assign issue     = cur_valid & ready_q & credit & ~copy_first & ~(cur_live & convert_pending & (convert_port == cur_port));

  assign winner_take = winner_valid & (~cur_valid | (issue & last_pair));

  // The next packet is chosen only for the last two pairs, so that it is chosen late
  assign winner_wanted = ~cur_valid | (remaining <= 7'd4);

  // Winner fields
  logic [BYTES_BITS-1:0]      winner_bytes;
  logic [6:0]                 winner_beats;
  logic [PORT_BITS-1:0]       winner_port;
  logic [FIFO_ADDR_BITS-1:0]  winner_start;
  logic [PAGE_BITS-1:0]       winner_page;
  logic [2:0]                 winner_pages;

  assign winner_bytes = winner_desc[DESC_BYTES +: BYTES_BITS];
  assign winner_beats = 7'(winner_bytes[BYTES_BITS-1:4]) + 7'(|winner_bytes[3:0]);
  assign winner_port  = winner_desc[DESC_PORT +: PORT_BITS];
  assign winner_start = winner_desc[DESC_START +: FIFO_ADDR_BITS];
  assign winner_page  = winner_desc[DESC_PAGE +: PAGE_BITS];
  assign winner_pages = 3'(winner_beats[6:4]) + 3'(|winner_beats[3:0]);

  // ---------------------------------------------------------------------------
  // Answers of the copy engines
  // ---------------------------------------------------------------------------

  // A FIFO-head winner converted while it waits in the winner register starts from pages
  logic                  winner_conv;
  logic [PAGE_BITS-1:0]  winner_conv_page;
  logic [2:0]            winner_conv_pages;

  logic                  cur_answer;
  logic [1:0]            cur_answer_kind;
  logic [6:0]            cur_answer_beat;
  logic [PAGE_BITS-1:0]  cur_answer_page;
  logic [2:0]            cur_answer_pages;
  logic                  cur_takeover;
  logic                  cur_convert;
  logic                  winner_answer;
  logic                  winner_converted;
  logic [PAGE_BITS-1:0]  winner_page_now;
  logic [2:0]            winner_pages_now;
  logic                  stretch_moved;

  assign cur_answer       = cur_valid & ans_valid[cur_port] & (ans_tag[cur_port] == cur_start);
  assign cur_answer_kind  = ans_kind[cur_port];
  assign cur_answer_beat  = ans_beat[cur_port];
  assign cur_answer_page  = ans_page[cur_port];
  assign cur_answer_pages = ans_pages[cur_port];
  assign cur_takeover     = cur_answer & (cur_answer_kind == ANSWER_TAKEOVER) & cur_run & ~cur_answered;
  assign cur_convert      = cur_answer & (cur_answer_kind == ANSWER_CONVERT);
  assign winner_answer    = winner_valid & winner_fifo & ans_valid[winner_port]
                          & (ans_tag[winner_port] == winner_start)
                          & (ans_kind[winner_port] == ANSWER_CONVERT);

  // An answer in the cycle of the take counts at once
  assign winner_converted = winner_conv | winner_answer;
  assign winner_page_now  = winner_answer ? ans_page[winner_port] : winner_conv_page;
  assign winner_pages_now = winner_answer ? ans_pages[winner_port] : winner_conv_pages;

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_conv <= 1'b0;
    end else if (winner_take) begin
      winner_conv <= 1'b0;
    end else if (winner_answer) begin
      winner_conv <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_answer) begin
      winner_conv_page  <= ans_page[winner_port];
      winner_conv_pages <= ans_pages[winner_port];
    end
  end

  // ---------------------------------------------------------------------------
  // Conversion requests while credit is out
  // ---------------------------------------------------------------------------

  logic [3:0]            retry_wait;
  logic                  convert_answer;
  logic                  want_cur;
  logic                  want_winner;

  // A conversion is asked for when the egress is stalled, or when credit has been out
  // for HELD_CYCLES cycles, or at once while the port has less than ROOM_BEATS of room.
  // A single refused beat does not count, since the rest of a converted packet leaves
  // at the copy rate. A winner that has not started is asked for after two cycles: its
  // FIFO holds the whole packet, and the level may not count the packet arriving
  // behind it. While the first merge sheds, the room test is off, because the ports
  // then sit near full and drop whole packets by design, and a conversion at every
  // refused beat would cost the egress its rate.
  logic [3:0]           held_cycles;
  logic                 held_long;
  logic                 held_short;
  logic [NUM_PORTS-1:0] short_room;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_short_room
    assign short_room[p] = ~shedding & (fifo_level[p] > 8'(FIFO_BEATS - ROOM_BEATS));
  end

  always_ff @(posedge clk) begin
    if (rst || credit) begin
      held_cycles <= '0;
    end else if (!held_long) begin
      held_cycles <= held_cycles + 4'd1;
    end
  end

  assign held_long      = held_cycles == 4'(HELD_CYCLES);
  assign held_short     = held_cycles >= 4'(WINNER_HELD_CYCLES);
  assign want_cur       = cur_valid & (cur_live | live_ahead)
                        & (stalled | (~credit & (held_long | short_room[cur_port])));
  assign want_winner    = winner_valid & winner_fifo & ~winner_converted
                        & (stalled | (~credit & (held_short | short_room[winner_port])));
  assign convert_answer = convert_pending & ans_valid[convert_port]
                        & (ans_kind[convert_port] != ANSWER_TAKEOVER);

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_pending <= 1'b0;
      convert_port    <= '0;
      retry_wait      <= '0;
    end else if (convert_pending) begin
      if (convert_answer) begin
        convert_pending <= 1'b0;
        if (ans_kind[convert_port] == ANSWER_REFUSED) begin
          retry_wait <= 4'(RETRY);
        end
      end
    end else if (retry_wait != '0) begin
      retry_wait <= retry_wait - 4'd1;
    end else if (want_cur || want_winner) begin
      convert_pending <= 1'b1;
      convert_port    <= want_cur ? cur_port : winner_port;
    end
  end

  always_comb begin
    convert_req = '0;
    convert_req[convert_port] = convert_pending;
  end

  // ---------------------------------------------------------------------------
  // Readiness of the next pair, registered a cycle ahead
  // ---------------------------------------------------------------------------

  // Page pairs count on the fill counts: on the same page with or without a read now,
  // on the linked page after a page end, or on the first page of the next packet. Live
  // pairs count on the half copy of their second beat.
  logic [6:0]                 next_beat;
  logic [6:0]                 pair_after;
  logic [6:0]                 next_remaining;
  logic                       next_live;
  logic [4:0]                 needed_stay;
  logic [4:0]                 needed_next;
  logic [4:0]                 needed_link;
  logic [4:0]                 needed_ahead;
  logic                       ready_stay;
  logic                       ready_next;
  logic                       ready_link;
  logic                       live_ok;
  logic                       live_next_ok;
  logic                       winner_live_ok;
  logic                       ready_d;
  logic [FIFO_ADDR_BITS:0]    cur_half;
  logic [FIFO_ADDR_BITS:0]    cur_released;
  logic                       port_blocked;

  assign next_beat      = cur_beat + 7'd2;
  assign next_remaining = remaining - 7'd2;
  assign next_live      = (next_beat >= page_until) & (next_beat < page_from);

  // Readiness is worked out against the stretch boundaries before an answer. A
  // takeover answer costs a cycle only when the pair read next falls at or past its
  // beat, where that pair turns live. A conversion always costs one.
  assign pair_after    = issue ? next_beat : cur_beat;
  assign stretch_moved = (cur_takeover & (cur_answer_beat < cur_beats) & (cur_answer_beat <= pair_after))
                       | cur_convert;

  assign needed_stay = {1'b0, cur_beat[3:0]} + (single ? 5'd1 : 5'd2);
  assign needed_next = {1'b0, next_beat[3:0]} + ((remaining == 7'd3) ? 5'd1 : 5'd2);
  assign needed_link = (remaining == 7'd3) ? 5'd1 : 5'd2;
  assign needed_ahead = {1'b0, page_until[3:0]} + needed_link;
  assign ready_stay  = stream_fill >= needed_stay;
  assign ready_next  = stream_fill >= needed_next;
  assign ready_link  = link_fill >= needed_link;

  assign cur_half     = half_done[cur_port];
  assign cur_released = release_pointer[cur_port];
  assign port_blocked = convert_pending & (convert_port == cur_port);

  assign live_ok        = single | half_ready(second_beat(cur_start, cur_beat), cur_half, cur_released);
  assign live_next_ok   = (remaining == 7'd3)
                        | half_ready(second_beat(cur_start, next_beat), cur_half, cur_released);
  assign winner_live_ok = half_ready(second_beat(winner_start, 7'd0), half_done[winner_port],
                                     release_pointer[winner_port])
                        & ~(convert_pending & (convert_port == winner_port));

  // An answer that moves a stretch boundary across the next pair costs the cycle after it
  always_comb begin
    if (winner_take) begin
      if (winner_answer) begin
        ready_d = 1'b0;
      end else if (winner_fifo && !winner_conv) begin
        ready_d = winner_live_ok;
      end else begin
        ready_d = start_ready;
      end
    end else if (stretch_moved) begin
      ready_d = 1'b0;
    end else if (issue) begin
      if (ahead_switch) begin
        ready_d = ahead_valid & (page_until[3:0] != 4'd14) & (link_fill >= needed_ahead);
      end else if (next_live) begin
        ready_d = live_next_ok & ~port_blocked;
      end else if (page_end) begin
        ready_d = ready_link;
      end else begin
        ready_d = ready_next;
      end
    end else if (cur_live) begin
      ready_d = live_ok & ~port_blocked;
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

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  logic                 issue_page;
  logic                 issue_live;
  logic                 leave_page;
  logic                 convert_free;
  logic [PAGE_BITS-1:0] link_q;

  assign issue_page   = issue & ~cur_live;
  assign issue_live   = issue & cur_live;
  assign leave_page   = issue_page & page_end & ~last_pair;
  assign convert_free = cur_convert & cur_has_page & ~live_ahead;

  // An answer in the cycle of the issue that reaches the stretch switches at once.
  // Waiting for ahead_valid would leave the stream on the old page past its fill.
  assign ahead_answer   = cur_convert & live_ahead;
  assign ahead_page_now = ahead_valid ? ahead_page : cur_answer_page;
  assign ahead_switch   = issue_page & (ahead_valid | ahead_answer) & (next_beat == page_until);

  // The link of the current page is registered. It is needed only at the page end,
  // which comes at least one cycle after the last beat of the page and its link were
  // written.
  always_ff @(posedge clk) begin
    link_q <= stream_link;
  end

  // At the pair before a converted stretch, the stretch's page is looked up in its
  // place, so that the switch to it costs no cycle. A stretch that starts at a page
  // end still costs one, because the link register then holds the old page's link.
  logic switch_next;

  assign switch_next = ahead_valid & (next_beat == page_until);
  assign link_page   = switch_next ? ahead_page : link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid    <= 1'b0;
      cur_first    <= 1'b0;
      cur_port     <= '0;
      cur_start    <= '0;
      cur_beats    <= '0;
      cur_beat     <= '0;
      remaining    <= '0;
      cur_page     <= '0;
      cur_has_page <= 1'b0;
      cur_run      <= 1'b0;
      cur_answered <= 1'b0;
      page_until   <= '0;
      page_from    <= '0;
      reserved     <= '0;
      freed        <= '0;
    end else if (winner_take) begin
      cur_valid    <= 1'b1;
      cur_first    <= 1'b1;
      cur_port     <= winner_port;
      cur_start    <= winner_start;
      cur_beats    <= winner_beats;
      cur_beat     <= '0;
      remaining    <= winner_beats;
      cur_run      <= ~winner_fifo;
      cur_answered <= winner_fifo;
      freed        <= '0;
      if (!winner_fifo) begin
        cur_page     <= winner_page;
        cur_has_page <= 1'b1;
        page_until   <= winner_beats;
        page_from    <= winner_beats;
        reserved     <= 4'(winner_pages);
      end else if (winner_converted) begin
        cur_page     <= winner_page_now;
        cur_has_page <= 1'b1;
        page_until   <= '0;
        page_from    <= '0;
        reserved     <= 4'(winner_pages_now);
      end else begin
        cur_page     <= '0;
        cur_has_page <= 1'b0;
        page_until   <= '0;
        page_from    <= winner_beats;
        reserved     <= '0;
      end
    end else begin
      if (issue) begin
        cur_valid <= ~last_pair;
        cur_first <= 1'b0;
        cur_beat  <= next_beat;
        remaining <= next_remaining;
        if (ahead_switch) begin
          cur_page <= ahead_page_now;
        end else if (leave_page) begin
          cur_page <= link_q;
        end
      end
      if (cur_takeover) begin
        page_until   <= cur_answer_beat;
        cur_answered <= 1'b1;
      end
      if (cur_convert) begin
        page_from    <= cur_answer_beat;
        reserved     <= reserved + 4'(cur_answer_pages);
        if (!live_ahead) begin
          cur_page     <= cur_answer_page;
          cur_has_page <= 1'b1;
        end
      end
      freed <= freed + 4'(page_free);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
    end else if (winner_take || ahead_switch) begin
      ahead_valid <= 1'b0;
    end else if (ahead_answer) begin
      ahead_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_answer) begin
      ahead_page <= cur_answer_page;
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
    if (rst) begin
      cur_user       <= '0;
      cur_last_bytes <= '0;
    end else begin
      cur_user       <= {winner_port, winner_desc[TS_BITS-1:0]};
      cur_last_bytes <= (winner_bytes[4:0] == 5'd0) ? 6'd32 : {1'b0, winner_bytes[4:0]};
    end
  end

  // Takeover request for a run winner, so that its copy stops and the rest leaves live
  always_ff @(posedge clk) begin
    if (rst) begin
      takeover_req <= '0;
    end else begin
      takeover_req <= (winner_take & ~winner_fifo) ? NUM_PORTS'(1) << winner_port : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (winner_take) begin
      takeover_tag <= winner_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Reads and pages
  // ---------------------------------------------------------------------------

  logic [FIFO_ADDR_BITS-1:0] store_beat;
  logic [5:0]                store_slot;

  assign store_beat = second_beat(cur_start, cur_beat);
  assign store_slot = store_beat[FIFO_ADDR_BITS-1:1];

  assign stream_page   = cur_page;
  assign stream_req    = issue_page;
  assign stream_pair   = cur_beat[1];
  assign stream_busy   = issue_page;
  assign stream_left   = cur_valid ? remaining : 7'd0;

  always_comb begin
    stream_port = '0;
    stream_port[cur_port] = cur_valid;
  end
  assign stream_single = single;
  assign stream_row    = {cur_page, cur_beat[3:2]};

  assign store_req  = issue_live & ~single;
  assign store_bank = store_slot[1:0];
  assign store_row  = {PAGE_BITS'(STORE_PAGE) + {2'b00, cur_port, 2'b00} + PAGE_BITS'(store_slot[5:4]),
                       store_slot[3:2]};

  always_comb begin
    live_read = '0;
    live_read[cur_port] = issue_live;
  end

  assign start_page = (winner_fifo & winner_conv) ? winner_conv_page : winner_page;

  // A page is freed as the streamer leaves it in a page stretch, at the end of a packet
  // that has one, and when a conversion moves the packet to a new chain
  assign page_free = (issue_page & (last_pair | page_end | ahead_switch))
                   | (issue_live & last_pair & cur_has_page)
                   | convert_free;
  assign free_page = cur_page;

  // Pages reserved and not used go back at the last read
  assign page_return = (issue & last_pair) ? reserved - freed - 4'(page_free) : 4'd0;

  // ---------------------------------------------------------------------------
  // Read pipeline: grant, bank or FIFO, read data register
  // ---------------------------------------------------------------------------

  logic [2:0]                 stage_valid;
  logic [2:0]                 stage_live;
  logic [2:0][PORT_BITS-1:0]  stage_port;
  logic [2:0][1:0]            stage_bank;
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
    stage_live   <= {stage_live[1:0], cur_live};
    stage_port   <= {stage_port[1:0], cur_port};
    stage_bank   <= {stage_bank[1:0], store_bank};
    stage_pair   <= {stage_pair[1:0], cur_beat[1]};
    stage_single <= {stage_single[1:0], single};
    stage_last   <= {stage_last[1:0], last_pair};
    stage_bytes  <= {stage_bytes[1:0], last_pair ? cur_last_bytes : 6'd32};
    stage_user   <= {stage_user[1:0], cur_first ? cur_user : {USER_BITS{1'b0}}};
  end

  // Live beat: the FIFO is read in the cycle after the issue, and its data is selected by
  // port and registered here, level with the bank read data
  logic [BEAT_BITS-1:0] live_beat;

  always_ff @(posedge clk) begin
    live_beat <= fifo_rdata[stage_port[1]];
  end

  logic [EGRESS_BITS-1:0]    in_data;
  logic [EGRESS_BITS/8-1:0]  in_keep;
  logic [BEAT_BITS-1:0]      low_beat;
  logic [BEAT_BITS-1:0]      high_beat;
  logic [BEAT_BITS-1:0]      page_low;
  logic [BEAT_BITS-1:0]      page_high;

  assign page_low  = stage_pair[2] ? bank_rdata[2] : bank_rdata[0];
  assign page_high = stage_pair[2] ? bank_rdata[3] : bank_rdata[1];
  assign low_beat  = stage_live[2] ? live_beat : page_low;
  assign high_beat = stage_live[2] ? bank_rdata[stage_bank[2]] : page_high;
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
  logic                                  out_fill;
  logic                                  skid_push;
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
  assign out_fill  = skid_any | stage_valid[2];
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

  // tx_tready is the hold enable of the output register. The fields load only with a
  // beat, so they stay at their reset value until the first one.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tvalid <= 1'b0;
    end else if (out_load) begin
      tx_tvalid <= out_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tlast <= 1'b0;
      tx_tkeep <= '0;
      tx_tdata <= '0;
      tx_tuser <= '0;
    end else if (out_load && out_fill) begin
      tx_tlast <= out_entry[EGRESS_BITS + EGRESS_BITS/8];
      tx_tkeep <= out_entry[EGRESS_BITS +: EGRESS_BITS/8];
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

  live_not_during_convert : assert property (@(posedge clk) disable iff (rst)
    issue_live |-> !(convert_pending && convert_port == cur_port));

  ahead_converted_whole : assert property (@(posedge clk) disable iff (rst)
    (cur_convert && live_ahead) |-> cur_answer_beat == page_until);

  ahead_before_stretch : assert property (@(posedge clk) disable iff (rst)
    ahead_valid |-> (cur_valid && cur_beat < page_until));

  takeover_not_behind : assert property (@(posedge clk) disable iff (rst)
    cur_takeover |-> cur_answer_beat >= cur_beat);

  pages_given_back : assert property (@(posedge clk) disable iff (rst)
    (issue && last_pair) |-> reserved >= freed + 4'(page_free));

  // Readiness is registered a cycle ahead, so a stretch boundary that moves after
  // it was worked out could issue a pair whose beats are not there yet
  live_pair_half_copied : assert property (@(posedge clk) disable iff (rst)
    (issue_live && !single) |-> half_ready(store_beat, cur_half, cur_released));

  page_pair_written : assert property (@(posedge clk) disable iff (rst)
    issue_page |-> stream_fill >= needed_stay);

endmodule
