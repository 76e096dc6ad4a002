// =============================================================================
// copy_engine.sv : port FIFO reader, whole copies and half copies
// =============================================================================

module copy_engine
  import okavango_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic [PORT_BITS-1:0]       port_id,
  input  logic                       stalled,
  input  logic                       placing,

  // Orders, in FIFO pop order
  input  logic                       place_order,
  input  logic [6:0]                 place_beats,
  input  logic [FIFO_ADDR_BITS-1:0]  place_start,
  input  logic                       live_order,
  input  logic [6:0]                 live_beats,
  input  logic [FIFO_ADDR_BITS-1:0]  live_start,
  input  logic                       first_page_valid,
  input  logic [PAGE_BITS-1:0]       first_page,
  output logic                       order_room,
  output logic                       copy_waiting,
  output logic                       copy_blocked,

  // Streamer
  input  logic                       stream_busy,
  input  logic                       stream_pair,
  input  logic                       live_read,
  input  logic                       takeover_req,
  input  logic [FIFO_ADDR_BITS-1:0]  takeover_tag,
  input  logic                       convert_req,
  output logic                       ans_valid,
  output logic [1:0]                 ans_kind,
  output logic [FIFO_ADDR_BITS-1:0]  ans_tag,
  output logic [6:0]                 ans_beat,
  output logic [PAGE_BITS-1:0]       ans_page,
  output logic [2:0]                 ans_pages,
  output logic [FIFO_ADDR_BITS:0]    half_done,

  // Port FIFO
  output logic [DESC_ADDR_BITS:0]    walk_index,
  input  logic                       walk_valid,
  input  logic [BYTES_BITS-1:0]      walk_bytes,
  input  logic [FIFO_ADDR_BITS-1:0]  walk_start,
  input  logic [DROP_BITS-1:0]       walk_epoch,
  input  logic [FIFO_ADDR_BITS:0]    written_pointer,
  input  logic [DROP_BITS-1:0]       written_drops,
  output logic                       read_enable,
  output logic [FIFO_ADDR_BITS-1:0]  read_address,
  input  logic [BEAT_BITS-1:0]       beat_rdata,
  output logic [FIFO_ADDR_BITS:0]    release_pointer,

  // Spill writes, one request for each bank
  output logic [SPILL_BANKS-1:0]                 write_req,
  output logic [SPILL_BANKS-1:0][7:0]            write_row,
  output logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]  write_data,
  input  logic [SPILL_BANKS-1:0]                 write_grant,

  // Pages
  input  logic [6:0]                 free_pages,
  input  logic                       next_page_valid,
  input  logic [PAGE_BITS-1:0]       next_page,
  output logic                       conv_take,
  output logic [2:0]                 conv_pages,
  output logic                       write_done,
  output logic [PAGE_BITS-1:0]       write_page,
  output logic [3:0]                 write_offset,
  output logic                       page_cross
);

  localparam int ORDERS       = 4;
  localparam int BUFFER_BEATS = 4;
  localparam int PTR_BITS     = FIFO_ADDR_BITS + 1;
  localparam int DONE_BITS    = PAGE_BITS + 1;

  // Answer beat of a packet whose copy has left the queue, which has no live
  // stretch
  localparam logic [6:0] WHOLE_PACKET = 7'(MAX_BEATS);

  // ===========================================================================
  // Consumption queue
  // ===========================================================================

  // Entry 0 is the head, and only the head is worked on
  logic [ORDERS-1:0]                      entry_valid;
  logic [ORDERS-1:0]                      entry_live;
  logic [ORDERS-1:0]                      entry_converted;
  logic [ORDERS-1:0][6:0]                 entry_beats;
  logic [ORDERS-1:0][FIFO_ADDR_BITS-1:0]  entry_start;
  logic [ORDERS-1:0][PAGE_BITS-1:0]       entry_page;

  // Orders
  logic                      order_push;
  logic [6:0]                push_beats;
  logic [FIFO_ADDR_BITS-1:0] push_start;

  // Selected by the live order, because the placement decides late in the cycle
  assign order_push = place_order | live_order;
  assign push_beats = live_order ? live_beats : place_beats;
  assign push_start = live_order ? live_start : place_start;
  assign order_room = ~entry_valid[ORDERS-1];


  // Head state
  logic [PTR_BITS-1:0]       pos;
  logic [FIFO_ADDR_BITS-1:0] beat_address;
  logic [6:0]                head_beat;
  logic [6:0]                head_left;
  logic                      head_started;
  logic                      stop_pending;
  logic                      head_copy;
  logic                      head_live;
  logic                      head_mid;
  logic                      copy_last;
  logic                      live_last;

  assign head_copy = entry_valid[0] & ~entry_live[0];
  assign head_live = entry_valid[0] & entry_live[0];
  assign copy_waiting = head_copy;
  assign head_mid  = head_beat[0];
  assign copy_last = head_left == 7'd1;
  assign live_last = head_left <= 7'd2;

  assign release_pointer = pos;

  // Live strobe, registered because it arrives late from the east
  logic live_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_pending <= 1'b0;
    end else begin
      live_pending <= live_read;
    end
  end

  // ===========================================================================
  // Takeover
  // ===========================================================================

  // The second merge lets the packets of one port win only in FIFO order, also
  // where the port's timestamps fall, so a run packet that is taken is the
  // oldest placed packet not yet won, and every entry ahead of a live one has
  // won. Placed packets whose copies have left the queue are counted, and the
  // tag is checked against the oldest one still queued.
  // The count keeps a queued packet whose start address equals that of an
  // older, finished packet from being taken in its place.
  // A converted entry, or a head that goes on being copied after its takeover,
  // is never asked for, because only a won packet is converted and takeovers
  // are sent for run winners as they are taken. Its
  // start can still equal a later packet's once the FIFO has wrapped, so it
  // takes no part in the answer.
  logic [ORDERS-1:0]          waiting;
  logic [ORDERS-1:0]          waiting_first;
  logic [ORDERS-1:0]          tag_match;
  logic [DONE_BITS-1:0]       done_count;
  logic                       take_done;
  logic                       take_entry;
  logic                       take_head;
  logic                       stop_set;
  logic [6:0]                 take_beat;
  logic [PAGE_BITS-1:0]       take_page;
  logic [PAGE_BITS-1:0]       waiting_page;

  for (genvar i = 0; i < ORDERS; i++) begin : g_waiting
    assign tag_match[i] = entry_start[i] == takeover_tag;
    if (i == 0) begin : g_head
      assign waiting[i]       = head_copy & ~entry_converted[i] & ~stop_pending;
      assign waiting_first[i] = waiting[i];
    end else begin : g_behind
      assign waiting[i]       = entry_valid[i] & ~entry_live[i] & ~entry_converted[i];
      assign waiting_first[i] = waiting[i] & ~|waiting[i-1:0];
    end
  end

  always_comb begin
    waiting_page = '0;
    for (int i = 0; i < ORDERS; i++) begin
      if (waiting_first[i]) begin
        waiting_page = waiting_page | entry_page[i];
      end
    end
  end

  assign take_done  = takeover_req & (done_count != '0);
  assign take_entry = takeover_req & (done_count == '0) & |(waiting_first & tag_match);
  assign take_head  = take_entry & waiting_first[0];

  // A head whose copy is far enough ahead that the stream, at two beats a cycle,
  // cannot overtake it goes on being copied whole, so that its FIFO keeps being
  // released; it is answered as a whole copy and leaves the waiting entries.
  // So does a head whose FIFO, at line rate, would come within COPY_ROOM beats
  // of full while the stream reads the copied beats. Otherwise the head stops at
  // its next pair boundary.
  logic                take_keep;
  logic                take_cut;
  logic [PTR_BITS-1:0] held_beats;
  logic [8:0]          held_then;

  assign held_beats = written_pointer - pos;
  assign held_then  = 9'(held_beats) + 9'(head_beat[6:2]) + 9'(head_beat[6:3]);
  assign take_keep  = take_head & (({1'b0, head_beat} >= {head_left, 1'b0} + 8'(BUFFER_BEATS))
                                   | (held_then >= 9'(FIFO_BEATS - COPY_ROOM)));
  assign take_cut  = take_head & ~take_keep;
  assign stop_set  = take_cut & head_mid;

  always_comb begin
    if (take_cut) begin
      take_beat = head_beat + 7'(head_mid);
      take_page = entry_page[0];
    end else if (take_entry && !take_head) begin
      take_beat = '0;
      take_page = waiting_page;
    end else begin
      take_beat = WHOLE_PACKET;
      take_page = '0;
    end
  end

  // ===========================================================================
  // Conversion
  // ===========================================================================

  // The first live entry in pop order is converted. The head is converted
  // from its current pair and an entry behind it from its first beat.
  logic [ORDERS-1:0]         live_entries;
  logic [ORDERS-1:0]         live_first;
  logic                      any_live;
  logic [6:0]                target_beats;
  logic [FIFO_ADDR_BITS-1:0] target_start;
  logic [6:0]                target_beat;
  logic [2:0]                pages_needed;

  assign live_entries = entry_valid & entry_live;
  assign any_live     = |live_entries;

  for (genvar i = 0; i < ORDERS; i++) begin : g_live_first
    if (i == 0) begin : g_head
      assign live_first[i] = live_entries[i];
    end else begin : g_behind
      assign live_first[i] = live_entries[i] & ~|live_entries[i-1:0];
    end
  end

  always_comb begin
    target_beats = '0;
    target_start = '0;
    for (int i = 0; i < ORDERS; i++) begin
      if (live_first[i]) begin
        target_beats = target_beats | entry_beats[i];
        target_start = target_start | entry_start[i];
      end
    end
  end

  assign target_beat  = live_first[0] ? head_beat : 7'd0;
  assign pages_needed = 3'((target_beats - 7'd1) >> 4) - 3'(target_beat >> 4) + 3'd1;

  // Engines convert in turn, one port a cycle, because each one checks the
  // same unreserved page count and two conversions in one cycle could
  // overdraw it. Every engine's counter leaves reset in the same cycle.
  logic [PORT_BITS-1:0] turn;
  logic                 convert_answered;
  logic                 convert_act;
  logic                 convert_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  // The request is still high in the cycle that shows its answer. A request
  // is not taken in a cycle with a placement, which takes the same first page.
  assign convert_answered = ans_valid & (ans_kind != ANSWER_TAKEOVER);
  assign convert_act      = convert_req & (turn == port_id) & ~live_pending & ~takeover_req
                          & ~convert_answered & ~stop_pending & ~place_order;
  assign convert_ok       = any_live & first_page_valid & (free_pages >= 7'(pages_needed));
  assign conv_take        = convert_act & convert_ok;
  assign conv_pages       = pages_needed;

  // ===========================================================================
  // Answers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ans_valid <= 1'b0;
    end else begin
      ans_valid <= takeover_req | convert_act;
    end
  end

  always_ff @(posedge clk) begin
    if (takeover_req) begin
      ans_kind  <= ANSWER_TAKEOVER;
      ans_tag   <= takeover_tag;
      ans_beat  <= take_beat;
      ans_page  <= take_page;
      ans_pages <= '0;
    end else if (convert_act) begin
      ans_kind  <= convert_ok ? ANSWER_CONVERT : ANSWER_REFUSED;
      ans_tag   <= target_start;
      ans_beat  <= target_beat;
      ans_page  <= first_page;
      ans_pages <= pages_needed;
    end
  end

  // ===========================================================================
  // Half-copy walker
  // ===========================================================================

  // The walker loads one committed descriptor at a time, and walk_index is
  // the next one to load. Pairs behind pos have been consumed and are skipped.
  // With every visible descriptor walked, it goes on with the arriving packet
  // from walk_end, below the crossed written pointer.
  logic                  walk_loaded;
  logic [PTR_BITS-1:0]   walk_address;
  logic [PTR_BITS-1:0]   walk_end;
  logic [PTR_BITS-1:0]   walk_lead;
  logic [PTR_BITS-1:0]   walk_tail;
  logic                  walk_behind;
  logic                  walk_inside;
  logic [PTR_BITS-1:0]   walk_point;
  logic                  walk_pair;
  logic                  loaded_pair;
  logic                  walk_want;
  logic                  loaded_read;
  logic [PTR_BITS-1:0]   walk_following;
  logic [PTR_BITS-1:0]   walk_rest;
  logic                  walk_done;
  logic                  walk_load;
  logic [6:0]            walk_beats;
  logic                  walk_read;

  // Early half copies
  // Pairs are aligned to walk_end and made under the drop count that came with
  // the written pointer. A new drop count takes the front back to walk_end. The
  // front stays under 126 beats ahead of pos and of half_done, so that neither
  // distance can read as a whole FIFO.
  logic [DROP_BITS-1:0] early_epoch;
  logic                 early_moved;
  logic [PTR_BITS-1:0]  early_room;
  logic [PTR_BITS-1:0]  early_span;
  logic [PTR_BITS-1:0]  early_lead;
  logic                 early_pair;

  assign early_moved = written_drops != early_epoch;
  assign early_room  = written_pointer - walk_address;
  assign early_span  = walk_address - pos;
  assign early_lead  = walk_address - half_done;
  assign early_pair  = ~walk_loaded & ~walk_valid & ~early_moved
                     & (early_room >= PTR_BITS'(2)) & (early_room <= PTR_BITS'(FIFO_BEATS))
                     & (early_span < PTR_BITS'(FIFO_BEATS - 2)) & (early_lead < PTR_BITS'(FIFO_BEATS - 2));

  assign walk_lead   = pos - walk_address;
  assign walk_tail   = walk_end - pos;
  assign walk_behind = (walk_lead != '0) & (walk_lead <= PTR_BITS'(FIFO_BEATS));
  assign walk_inside = walk_tail <= PTR_BITS'(FIFO_BEATS);
  assign walk_point  = ~walk_behind ? walk_address : (walk_inside ? pos : walk_end);
  assign loaded_pair = walk_loaded & ~walk_behind & (PTR_BITS'(walk_end - walk_address) >= PTR_BITS'(2));
  assign walk_pair   = loaded_pair | early_pair;
  // In a stall the banks go to whole copies while the spill takes placements. Once
  // it can take no packet of the longest length, the banks are idle and the walker
  // goes on, so that the packets left in the FIFO can leave live afterwards.
  logic spill_full;

  // While the port's heads are being placed, its arriving packets are copied whole,
  // and the banks go to those copies too. A live packet still gets its half copy.
  logic walk_on;

  assign spill_full  = free_pages < 7'(PAGE_RESERVE + 7);
  assign walk_on     = (~stalled | spill_full) & (~placing | any_live);
  assign walk_want   = walk_pair & walk_on;

  // The end of a loaded packet counts only loaded reads. An early read needs
  // an unloaded walker, so the visible-descriptor test stays off this path.
  assign walk_following = loaded_read ? walk_address + PTR_BITS'(2) : walk_point;
  assign walk_rest      = walk_end - walk_following;
  assign walk_done      = walk_loaded & (walk_rest < PTR_BITS'(2));
  assign walk_load      = walk_valid & (~walk_loaded | walk_done);
  assign walk_beats     = 7'(walk_bytes[BYTES_BITS-1:4]) + 7'(|walk_bytes[3:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      early_epoch <= '0;
    end else begin
      early_epoch <= written_drops;
    end
  end

  // Load of the next descriptor
  // The rx side may have rewritten an address that an early copy read, after a
  // drop whose count had not yet crossed. Such a copy is stale, and only the
  // epoch compare keeps it out: the packet later written there commits under a
  // newer drop count. Early progress is kept only up to the packet's end, since
  // the next packet's pairs are aligned to its own start.
  logic [PTR_BITS-1:0] load_end;
  logic [PTR_BITS-1:0] early_progress;
  logic                early_past_end;
  logic                early_keep;
  logic [PTR_BITS-1:0] load_address;

  assign load_end       = walk_end + PTR_BITS'(walk_beats);
  assign early_progress = walk_address - walk_end;
  assign early_past_end = early_progress > PTR_BITS'(walk_beats);
  assign early_keep     = ~walk_loaded & ~early_moved & (walk_epoch == early_epoch);
  assign load_address   = ~early_keep ? walk_end : (early_past_end ? load_end : walk_address);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_loaded  <= 1'b0;
      walk_index   <= '0;
      walk_address <= '0;
      walk_end     <= '0;
    end else if (walk_load) begin
      walk_loaded  <= 1'b1;
      walk_index   <= walk_index + 1'b1;
      walk_address <= load_address;
      walk_end     <= load_end;
    end else if (walk_done) begin
      walk_loaded  <= 1'b0;
      walk_address <= walk_end;
    end else if (walk_loaded) begin
      walk_address <= walk_following;
    end else if (early_moved) begin
      walk_address <= walk_end;
    end else if (walk_read) begin
      walk_address <= walk_address + PTR_BITS'(2);
    end
  end

  // Early copies given up
  // Store writes still buffered beyond the kept progress, or all early ones
  // when nothing is kept, lose their credit, so their grants never move
  // half_done. Their slots are written again before half_done reaches them.
  logic                void_early;
  logic [PTR_BITS-1:0] void_from;

  assign void_early = ~walk_loaded & (walk_load | early_moved);
  assign void_from  = (walk_load & early_keep) ? PTR_BITS'(walk_beats) : '0;

  function automatic logic voided(input logic [PTR_BITS-1:0] half);
    logic [PTR_BITS-1:0] offset;
    offset = half - walk_end;
    return void_early & (offset > void_from) & (offset < PTR_BITS'(FIFO_BEATS));
  endfunction

  // Store address of the second beat of the pair
  logic [FIFO_ADDR_BITS-1:0] walk_second;
  logic [5:0]                store_slot;
  logic [PAGE_BITS-1:0]      store_page;
  logic [7:0]                store_row;

  assign walk_second = walk_address[FIFO_ADDR_BITS-1:0] + FIFO_ADDR_BITS'(1);
  assign store_slot  = walk_second[FIFO_ADDR_BITS-1:1];
  assign store_page  = PAGE_BITS'(STORE_PAGE) + PAGE_BITS'({port_id, 2'b00}) + PAGE_BITS'(store_slot[5:4]);
  assign store_row   = {store_page, store_slot[3:2]};

  // ===========================================================================
  // FIFO read port
  // ===========================================================================

  // Read order is the live strobe, the whole copy, then the half copy. A
  // whole copy goes first even for a calm port, because half copies of the
  // arriving packet would otherwise hold back the release of a placed one.
  // A takeover holds the whole copy for its cycle, so that its answer sees
  // the head between reads.
  // Each beat waits in the buffer slot of its bank, so a read is made only while
  // that slot is free and no read in flight goes to it.
  logic                    inflight;
  logic [1:0]              inflight_bank;
  logic [BUFFER_BEATS-1:0] slot_valid;
  logic [BUFFER_BEATS-1:0] slot_taken;
  logic                    copy_pending;
  logic                    copy_room;
  logic                    walk_room;
  logic                    copy_want;
  logic                    copy_read;

  always_comb begin
    slot_taken = slot_valid;
    if (inflight) begin
      slot_taken[inflight_bank] = 1'b1;
    end
  end

  assign copy_room    = ~slot_taken[head_beat[1:0]];
  assign walk_room    = ~slot_taken[store_slot[1:0]];
  assign copy_pending = head_copy & ~takeover_req;
  assign copy_want    = copy_pending & copy_room;
  assign copy_read    = ~live_pending & copy_want;
  assign walk_read    = ~live_pending & walk_want & walk_room & ~copy_pending;
  assign loaded_read  = ~live_pending & loaded_pair & walk_on & walk_room & ~copy_pending;

  assign read_enable  = live_pending | copy_read | walk_read;
  assign read_address = (live_pending | copy_read) ? beat_address : walk_second;

  // ===========================================================================
  // Queue and head updates
  // ===========================================================================

  logic       head_pop;
  logic       live_single;
  logic [6:0] beat_step;
  logic [1:0] pos_step;
  logic       stop_done;

  assign head_pop    = (copy_read & copy_last) | (live_pending & live_last);
  assign live_single = head_left == 7'd1;
  assign stop_done   = copy_read & head_mid & stop_pending & ~copy_last;

  always_comb begin
    if (live_pending) begin
      beat_step = live_single ? 7'd1 : 7'd2;
      pos_step  = live_single ? 2'd1 : 2'd2;
    end else if (copy_read) begin
      beat_step = 7'd1;
      pos_step  = head_mid ? 2'd2 : (copy_last ? 2'd1 : 2'd0);
    end else begin
      beat_step = 7'd0;
      pos_step  = 2'd0;
    end
  end

  // Takeover and conversion change the kind of an entry in place
  logic [ORDERS-1:0]                 turn_live;
  logic [ORDERS-1:0]                 turn_copy;
  logic [ORDERS-1:0]                 live_updated;
  logic [ORDERS-1:0]                 converted_updated;
  logic [ORDERS-1:0][PAGE_BITS-1:0]  page_updated;

  for (genvar i = 0; i < ORDERS; i++) begin : g_update
    if (i == 0) begin : g_head
      assign turn_live[i] = (take_cut & ~head_mid) | stop_done;
    end else begin : g_behind
      assign turn_live[i] = take_entry & waiting_first[i];
    end
    assign turn_copy[i]         = conv_take & live_first[i];
    assign live_updated[i]      = (entry_live[i] | turn_live[i]) & ~turn_copy[i];
    assign converted_updated[i] = (entry_converted[i] & ~turn_live[i]) | turn_copy[i] | ((i == 0) & take_keep);
    assign page_updated[i]      = turn_copy[i] ? first_page : entry_page[i];
  end

  // Pop shifts the queue down, and a push lands in the first free entry after it
  logic [ORDERS-1:0] shifted_valid;
  logic [ORDERS-1:0] land;

  for (genvar i = 0; i < ORDERS; i++) begin : g_land
    if (i == ORDERS - 1) begin : g_last
      assign shifted_valid[i] = ~head_pop & entry_valid[i];
    end else begin : g_inner
      assign shifted_valid[i] = head_pop ? entry_valid[i+1] : entry_valid[i];
    end
    if (i == 0) begin : g_first
      assign land[i] = order_push & ~shifted_valid[i];
    end else begin : g_other
      assign land[i] = order_push & ~shifted_valid[i] & shifted_valid[i-1];
    end
  end

  for (genvar i = 0; i < ORDERS; i++) begin : g_entry
    logic                      valid_shift;
    logic                      live_shift;
    logic                      converted_shift;
    logic [6:0]                beats_shift;
    logic [FIFO_ADDR_BITS-1:0] start_shift;
    logic [PAGE_BITS-1:0]      page_shift;

    if (i == ORDERS - 1) begin : g_last
      assign valid_shift     = ~head_pop & entry_valid[i];
      assign live_shift      = live_updated[i];
      assign converted_shift = converted_updated[i];
      assign beats_shift     = entry_beats[i];
      assign start_shift     = entry_start[i];
      assign page_shift      = page_updated[i];
    end else begin : g_inner
      assign valid_shift     = head_pop ? entry_valid[i+1] : entry_valid[i];
      assign live_shift      = head_pop ? live_updated[i+1] : live_updated[i];
      assign converted_shift = head_pop ? converted_updated[i+1] : converted_updated[i];
      assign beats_shift     = head_pop ? entry_beats[i+1] : entry_beats[i];
      assign start_shift     = head_pop ? entry_start[i+1] : entry_start[i];
      assign page_shift      = head_pop ? page_updated[i+1] : page_updated[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i]     <= 1'b0;
        entry_live[i]      <= 1'b0;
        entry_converted[i] <= 1'b0;
      end else if (land[i]) begin
        entry_valid[i]     <= 1'b1;
        entry_live[i]      <= live_order;
        entry_converted[i] <= 1'b0;
      end else begin
        entry_valid[i]     <= valid_shift;
        entry_live[i]      <= live_shift;
        entry_converted[i] <= converted_shift;
      end
    end

    always_ff @(posedge clk) begin
      if (land[i]) begin
        entry_beats[i] <= push_beats;
        entry_start[i] <= push_start;
        entry_page[i]  <= first_page;
      end else begin
        entry_beats[i] <= beats_shift;
        entry_start[i] <= start_shift;
        entry_page[i]  <= page_shift;
      end
    end
  end

  // Head progress
  logic       head_new;
  logic [6:0] new_beats;

  assign head_new  = head_pop | land[0];
  assign new_beats = land[0] ? push_beats : entry_beats[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pos          <= '0;
      beat_address <= '0;
      head_beat    <= '0;
      head_left    <= '0;
      head_started <= 1'b0;
      stop_pending <= 1'b0;
    end else begin
      pos          <= pos + PTR_BITS'(pos_step);
      beat_address <= beat_address + FIFO_ADDR_BITS'(beat_step);
      if (head_new) begin
        head_beat    <= '0;
        head_left    <= new_beats;
        head_started <= 1'b0;
        stop_pending <= 1'b0;
      end else begin
        head_beat    <= head_beat + beat_step;
        head_left    <= head_left - beat_step;
        head_started <= (head_started | copy_read) & ~turn_copy[0];
        stop_pending <= (stop_pending | stop_set) & ~stop_done;
      end
    end
  end

  // Finished copies that still wait for their win
  logic done_add;

  assign done_add = head_pop & head_copy & ~entry_converted[0] & ~stop_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count <= '0;
    end else begin
      done_count <= done_count + DONE_BITS'(done_add) - DONE_BITS'(take_done);
    end
  end

  // ===========================================================================
  // Write buffer, one slot for each bank
  // ===========================================================================

  // A beat waits in the slot of the bank that it goes to, and an order queue keeps
  // the slots in the order of their reads. The beats of a page stretch lie on four
  // banks in turn and half copies rotate over the banks, so a beat seldom waits for
  // its slot. Each slot asks its own bank for a write, so that an engine that has
  // fallen behind writes several beats in one cycle.

  // The read in flight and where its beat goes
  logic                 inflight_store;
  logic [7:0]           inflight_row;
  logic                 inflight_follow;
  logic                 inflight_cross;
  logic [PTR_BITS-1:0]  inflight_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 1'b0;
    end else begin
      inflight <= copy_read | walk_read;
    end
  end

  // A page beat after the first of its stretch takes its page from
  // current_page, which follows the crossings as they are granted
  always_ff @(posedge clk) begin
    if (copy_read) begin
      inflight_store  <= 1'b0;
      inflight_bank   <= head_beat[1:0];
      inflight_row    <= {entry_page[0], head_beat[3:2]};
      inflight_follow <= head_started;
      inflight_cross  <= (head_beat[3:0] == 4'hF) & ~copy_last;
      inflight_half   <= '0;
    end else if (walk_read) begin
      inflight_store  <= 1'b1;
      inflight_bank   <= store_slot[1:0];
      inflight_row    <= store_row;
      inflight_follow <= 1'b0;
      inflight_cross  <= 1'b0;
      inflight_half   <= walk_address + PTR_BITS'(2);
    end
  end

  // Slots, indexed by bank
  logic [BUFFER_BEATS-1:0][BEAT_BITS-1:0] slot_data;
  logic [BUFFER_BEATS-1:0]                slot_store;
  logic [BUFFER_BEATS-1:0][7:0]           slot_row;
  logic [BUFFER_BEATS-1:0]                slot_follow;
  logic [BUFFER_BEATS-1:0]                slot_cross;
  logic [BUFFER_BEATS-1:0][PTR_BITS-1:0]  slot_half;
  logic [BUFFER_BEATS-1:0]                slot_credit;
  logic [BUFFER_BEATS-1:0]                slot_written;

  for (genvar k = 0; k < BUFFER_BEATS; k++) begin : g_buffer
    logic                 entry_load;
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    assign entry_load = inflight & (inflight_bank == 2'(k));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_rdata;
    end

    assign slot_data[k] = entry;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        slot_store[k]  <= inflight_store;
        slot_row[k]    <= inflight_row;
        slot_follow[k] <= inflight_follow;
        slot_cross[k]  <= inflight_cross;
        slot_half[k]   <= inflight_half;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_load) begin
        slot_credit[k] <= ~voided(inflight_half);
      end else begin
        slot_credit[k] <= slot_credit[k] & ~voided(slot_half[k]);
      end
    end
  end

  // Order queue: order[0] is the slot of the oldest beat
  logic [BUFFER_BEATS-1:0][1:0] order;
  logic [2:0]                   buffer_count;

  // ===========================================================================
  // Spill write requests
  // ===========================================================================

  // The first beat asks for its bank. A page beat behind it asks for its own bank
  // as well when every beat from the first to it follows on the first one's page
  // without a crossing, and it is then written ahead of the first. A page's fill is
  // reported only once the first beat is written, with every beat written ahead
  // behind it without a gap, because the run table counts the beats of a page in
  // order. The stream comes first at every bank, so the engine asks for every bank
  // that it can write and is granted those that the stream leaves free.
  logic                   first_store;
  logic                   first_follow;
  logic                   first_cross;
  logic [1:0]             first_slot;
  logic [PAGE_BITS-1:0]   current_page;
  logic [PAGE_BITS-1:0]   first_page_now;
  logic [7:0]             first_row;
  logic                   first_req;
  logic [3:1]             behind_ok;
  logic [3:1]             behind_req;
  logic [BUFFER_BEATS-1:0] ahead_req;
  logic [BUFFER_BEATS-1:0] first_onehot;
  logic [BUFFER_BEATS-1:0] written_now;
  logic                   first_granted;
  logic [1:0]             popped_behind;

  assign first_slot     = order[0];
  assign first_store    = slot_store[first_slot];
  assign first_follow   = slot_follow[first_slot];
  assign first_cross    = slot_cross[first_slot];
  assign first_page_now = first_follow ? current_page : slot_row[first_slot][7:2];
  assign first_row      = first_follow ? {current_page, slot_row[first_slot][1:0]} : slot_row[first_slot];
  assign first_req      = (buffer_count != '0) & (~first_cross | next_page_valid);
  assign first_onehot   = (buffer_count != '0) ? (BUFFER_BEATS'(1) << first_slot) : '0;

  for (genvar i = 1; i < BUFFER_BEATS; i++) begin : g_behind
    logic [1:0] s;

    assign s = order[i];
    if (i == 1) begin : g_first
      assign behind_ok[i] = (buffer_count > 3'(i)) & ~first_store & ~first_cross
                          & ~slot_store[s] & slot_follow[s] & ~slot_cross[s];
    end else begin : g_later
      assign behind_ok[i] = behind_ok[i-1] & (buffer_count > 3'(i))
                          & ~slot_store[s] & slot_follow[s] & ~slot_cross[s];
    end
    assign behind_req[i] = behind_ok[i] & ~slot_written[s];
  end

  always_comb begin
    ahead_req = '0;
    for (int i = 1; i < BUFFER_BEATS; i++) begin
      if (behind_req[i]) begin
        ahead_req[order[i]] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < SPILL_BANKS; b++) begin : g_request
    assign write_req[b]  = (first_onehot[b] & first_req) | ahead_req[b];
    assign write_row[b]  = first_onehot[b] ? first_row : {first_page_now, slot_row[b][1:0]};
    assign write_data[b] = slot_data[b];
  end

  // The first beat waits for the stream's pair, and no beat behind it can go instead
  logic stream_clear;

  always_comb begin
    stream_clear = 1'b0;
    for (int b = 0; b < SPILL_BANKS; b++) begin
      if (ahead_req[b] && (b[1] != stream_pair)) begin
        stream_clear = 1'b1;
      end
    end
  end

  assign copy_blocked = (buffer_count != '0) & ~first_store & stream_busy & (first_slot[1] == stream_pair) & ~stream_clear;

  // The beats written ahead that follow the first without a gap leave with it
  assign first_granted = |(write_grant & first_onehot);
  assign written_now   = slot_written | (write_grant & ~first_onehot);

  always_comb begin
    popped_behind = 2'd0;
    if (buffer_count > 3'd1 && written_now[order[1]]) begin
      popped_behind = 2'd1;
      if (buffer_count > 3'd2 && written_now[order[2]]) begin
        popped_behind = 2'd2;
        if (buffer_count > 3'd3 && written_now[order[3]]) begin
          popped_behind = 2'd3;
        end
      end
    end
  end

  assign write_done    = first_granted & ~first_store;
  assign write_page    = first_row[7:2];
  assign write_offset  = {first_row[1:0], first_slot} + 4'(popped_behind);
  assign page_cross    = first_granted & first_cross;

  // Slots leave the buffer with the first beat
  logic [BUFFER_BEATS-1:0] popped;

  always_comb begin
    popped = '0;
    if (first_granted) begin
      popped[first_slot] = 1'b1;
      for (int i = 1; i < BUFFER_BEATS; i++) begin
        if (popped_behind >= 2'(i)) begin
          popped[order[i]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_written <= '0;
      slot_valid   <= '0;
    end else begin
      slot_written <= written_now & ~popped;
      slot_valid   <= (slot_valid & ~popped) | (inflight ? (BUFFER_BEATS'(1) << inflight_bank) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_page <= '0;
    end else if (first_granted && !first_store) begin
      current_page <= first_cross ? next_page : first_row[7:2];
    end
  end

  // The order queue moves down by the popped slots, and the beat in flight joins it
  logic [2:0] pop_count;
  logic [2:0] kept_count;

  assign pop_count  = first_granted ? 3'd1 + 3'(popped_behind) : 3'd0;
  assign kept_count = buffer_count - pop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      order        <= '0;
    end else begin
      buffer_count <= kept_count + 3'(inflight);
      for (int i = 0; i < BUFFER_BEATS; i++) begin
        if (3'(i) + pop_count < 3'(BUFFER_BEATS)) begin
          order[i] <= order[2'(3'(i) + pop_count)];
        end
        if (inflight && 3'(i) == kept_count) begin
          order[i] <= inflight_bank;
        end
      end
    end
  end

  // Half copies are done up to each granted store write, and up to the
  // walker whenever no store write is on its way, which covers skipped pairs.
  // The walker keeps skipping while stalled, so that half_done never falls
  // far enough behind to wrap. half_done stops at walk_end, since a packet
  // whose descriptor is not loaded has no half copy yet. The grant of an
  // early copy of such a packet still shows that every older write is done.
  logic [2:0]          store_count;
  logic [PTR_BITS-1:0] granted_half;
  logic                granted_loaded;

  assign granted_half   = slot_half[first_slot];
  assign granted_loaded = PTR_BITS'(walk_end - granted_half) <= PTR_BITS'(FIFO_BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_count <= '0;
    end else begin
      store_count <= store_count + 3'(walk_read) - 3'(first_granted & first_store);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_done <= '0;
    end else if (first_granted && first_store && slot_credit[first_slot]) begin
      if (granted_loaded) begin
        half_done <= granted_half;
      end else if (!walk_loaded) begin
        half_done <= walk_end;
      end
    end else if (store_count == '0) begin
      half_done <= walk_loaded ? walk_address : walk_end;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  logic [PTR_BITS-1:0] half_done_previous;

  always_ff @(posedge clk) begin
    half_done_previous <= half_done;
  end

  one_order_a_cycle : assert property (@(posedge clk) disable iff (rst)
    !(place_order && live_order));
  order_with_room : assert property (@(posedge clk) disable iff (rst)
    order_push |-> order_room);
  queue_packed : assert property (@(posedge clk) disable iff (rst)
    entry_valid[ORDERS-1:1] == (entry_valid[ORDERS-1:1] & entry_valid[ORDERS-2:0]));
  head_at_pos : assert property (@(posedge clk) disable iff (rst)
    (entry_valid[0] && head_beat == '0) |-> entry_start[0] == beat_address);
  pos_on_pair : assert property (@(posedge clk) disable iff (rst)
    beat_address == pos[FIFO_ADDR_BITS-1:0] + FIFO_ADDR_BITS'(head_mid));
  live_read_on_live_head : assert property (@(posedge clk) disable iff (rst)
    live_pending |-> head_live && !head_mid);
  live_read_not_converting : assert property (@(posedge clk) disable iff (rst)
    live_read |-> !convert_req || convert_answered);
  stop_only_in_pair : assert property (@(posedge clk) disable iff (rst)
    stop_pending |-> head_copy && head_mid);
  walker_not_behind : assert property (@(posedge clk) disable iff (rst)
    walk_read |-> !walk_behind);
  walker_contiguous : assert property (@(posedge clk) disable iff (rst)
    walk_load |-> walk_start == walk_end[FIFO_ADDR_BITS-1:0]);
  half_done_forward : assert property (@(posedge clk) disable iff (rst)
    PTR_BITS'(half_done - half_done_previous) <= PTR_BITS'(FIFO_BEATS));
  half_done_behind_walker : assert property (@(posedge clk) disable iff (rst)
    PTR_BITS'(walk_address - half_done) <= PTR_BITS'(FIFO_BEATS));
  half_done_near_pos : assert property (@(posedge clk) disable iff (rst)
    PTR_BITS'(pos - half_done) <= PTR_BITS'(32) || PTR_BITS'(half_done - pos) <= PTR_BITS'(FIFO_BEATS));
  early_front_below_written : assert property (@(posedge clk) disable iff (rst)
    (!walk_loaded && !early_moved && walk_address != walk_end)
    |-> PTR_BITS'(written_pointer - walk_address) <= PTR_BITS'(FIFO_BEATS));
  half_done_on_loaded : assert property (@(posedge clk) disable iff (rst)
    PTR_BITS'(walk_end - half_done) <= PTR_BITS'(FIFO_BEATS));
  grant_when_asked : assert property (@(posedge clk) disable iff (rst)
    (write_grant & ~write_req) == '0);
  order_distinct : assert property (@(posedge clk) disable iff (rst)
    $countones(slot_valid) == buffer_count);
  inflight_to_free_slot : assert property (@(posedge clk) disable iff (rst)
    inflight |-> !slot_valid[inflight_bank]);
  crossing_with_page : assert property (@(posedge clk) disable iff (rst)
    page_cross |-> next_page_valid);
  conversion_with_page : assert property (@(posedge clk) disable iff (rst)
    conv_take |-> first_page_valid && any_live);
  // A later waiting entry may carry the same start as the first, once the
  // first has released beats and the FIFO has wrapped behind it
  takeover_in_order : assert property (@(posedge clk) disable iff (rst)
    (takeover_req && done_count == '0 && |(waiting & tag_match))
    |-> |(waiting_first & tag_match));
  // A FIFO head wins only after every placed packet of its port
  live_after_placed : assert property (@(posedge clk) disable iff (rst)
    live_order |-> !(|waiting) && done_count == '0);
  takeover_not_converted : assert property (@(posedge clk) disable iff (rst)
    takeover_req |-> !(head_copy && entry_converted[0] && tag_match[0]));
  done_count_bounded : assert property (@(posedge clk) disable iff (rst)
    !(done_add && done_count == '1) && !(take_done && done_count == '0));

endmodule
