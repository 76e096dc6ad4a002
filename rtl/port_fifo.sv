// =============================================================================
// port_fifo.sv : two-clock port FIFO with descriptor queue
// =============================================================================

module port_fifo
  import okavango_pkg::*;
(
  input  logic                       rx_clk,
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       test_mode,

  // rx side
  input  logic                       beat_write,
  input  logic [BEAT_BITS-1:0]       beat_wdata,
  input  logic                       commit,
  input  logic [TS_BITS-1:0]         commit_ts,
  input  logic [BYTES_BITS-1:0]      commit_bytes,
  input  logic                       rollback,
  input  logic                       beat_offered,
  output logic [7:0]                 free_beats,
  output logic                       desc_full,
  output logic                       flush,

  // core side
  output logic                       head_valid,
  output logic [TS_BITS-1:0]         head_ts,
  output logic [BYTES_BITS-1:0]      head_bytes,
  output logic [FIFO_ADDR_BITS-1:0]  head_start,
  output logic                       next_valid,
  output logic [TS_BITS-1:0]         next_ts,
  output logic [BYTES_BITS-1:0]      next_bytes,
  output logic [FIFO_ADDR_BITS-1:0]  next_start,
  input  logic                       head_pop,
  output logic                       more_visible,
  input  logic [DESC_ADDR_BITS:0]    walk_index,
  output logic                       walk_valid,
  output logic [BYTES_BITS-1:0]      walk_bytes,
  output logic [FIFO_ADDR_BITS-1:0]  walk_start,
  output logic [DROP_BITS-1:0]       walk_epoch,
  input  logic                       read_enable,
  input  logic [FIFO_ADDR_BITS-1:0]  read_address,
  output logic [BEAT_BITS-1:0]       beat_rdata,
  input  logic [FIFO_ADDR_BITS:0]    release_pointer,
  output logic [7:0]                 level,
  output logic [FIFO_ADDR_BITS:0]    written_pointer,
  output logic [DROP_BITS-1:0]       written_drops,
  output logic [7:0]                 written_offered
);

  localparam int DATA_PTR_BITS = FIFO_ADDR_BITS + 1;
  localparam int PAIR_PTR_BITS = FIFO_ADDR_BITS;
  localparam int DESC_PTR_BITS = DESC_ADDR_BITS + 1;

  function automatic logic [DATA_PTR_BITS-1:0] data_to_gray(input logic [DATA_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DATA_PTR_BITS-1:0] data_from_gray(input logic [DATA_PTR_BITS-1:0] gray);
    logic [DATA_PTR_BITS-1:0] value;
    value[DATA_PTR_BITS-1] = gray[DATA_PTR_BITS-1];
    for (int i = DATA_PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [DESC_PTR_BITS-1:0] desc_to_gray(input logic [DESC_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DESC_PTR_BITS-1:0] desc_from_gray(input logic [DESC_PTR_BITS-1:0] gray);
    logic [DESC_PTR_BITS-1:0] value;
    value[DESC_PTR_BITS-1] = gray[DESC_PTR_BITS-1];
    for (int i = DESC_PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ===========================================================================
  // rx_clk side
  // ===========================================================================

  // Core reset seen in rx_clk
  // The rx reset must not clear this chain, so that a flush is never missed.
  logic flush_ack;

  sync_bits #(
    .WIDTH (1)
  ) u_flush_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (flush)
  );

  always_ff @(posedge rx_clk) begin
    flush_ack <= flush;
  end

  // Data pointers
  logic [DATA_PTR_BITS-1:0] write_pointer;
  logic [DATA_PTR_BITS-1:0] write_next;
  logic [DATA_PTR_BITS-1:0] commit_pointer;

  assign write_next = write_pointer + DATA_PTR_BITS'(beat_write);

  always_ff @(posedge rx_clk) begin
    if (flush) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
    end else begin
      if (rollback) begin
        write_pointer <= commit_pointer;
      end else begin
        write_pointer <= write_next;
      end
      if (commit) begin
        commit_pointer <= write_next;
      end
    end
  end

  // Drop count
  // Steps at every rollback that discards written beats. Only the flush
  // clears it, so it runs on through an rx reset.
  logic                 discard;
  logic [DROP_BITS-1:0] drop_count;

  assign discard = rollback & (write_pointer != commit_pointer);

  always_ff @(posedge rx_clk) begin
    if (flush) begin
      drop_count <= '0;
    end else if (discard) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // Descriptor write pointer
  logic [DESC_PTR_BITS-1:0] desc_write;
  logic [DESC_PTR_BITS-1:0] desc_write_next;
  logic [DESC_PTR_BITS-1:0] desc_write_gray;

  assign desc_write_next = desc_write + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (flush) begin
      desc_write      <= '0;
      desc_write_gray <= '0;
    end else if (commit) begin
      desc_write      <= desc_write_next;
      desc_write_gray <= desc_to_gray(desc_write_next);
    end
  end

  // Descriptor entries
  // Entries hold no state of their own: the pointers qualify them, so they
  // take no reset and each bank is clocked only when it is written. A packet
  // starts at the commit pointer left by the packet before it.
  logic [DESC_ENTRIES-1:0]   entry_write;
  logic [DESC_ENTRIES-1:0]   entry_clk;
  logic [TS_BITS-1:0]        entry_ts    [DESC_ENTRIES];
  logic [BYTES_BITS-1:0]     entry_bytes [DESC_ENTRIES];
  logic [FIFO_ADDR_BITS-1:0] entry_start [DESC_ENTRIES];
  logic [DROP_BITS-1:0]      entry_epoch [DESC_ENTRIES];

  for (genvar e = 0; e < DESC_ENTRIES; e++) begin : g_entry
    assign entry_write[e] = commit & (desc_write[DESC_ADDR_BITS-1:0] == DESC_ADDR_BITS'(e));

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    logic [TS_BITS-1:0]        ts;
    logic [BYTES_BITS-1:0]     bytes;
    logic [FIFO_ADDR_BITS-1:0] start;
    logic [DROP_BITS-1:0]      epoch;

    always_ff @(posedge entry_clk[e]) begin
      ts    <= commit_ts;
      bytes <= commit_bytes;
      start <= commit_pointer[FIFO_ADDR_BITS-1:0];
      epoch <= drop_count;
    end

    assign entry_ts[e]    = ts;
    assign entry_bytes[e] = bytes;
    assign entry_start[e] = start;
    assign entry_epoch[e] = epoch;
  end

  // Read pointers from core_clk
  // No reset is needed here: the core holds its pointers at zero for the whole
  // flush, and the room is not used while the flush lasts.
  logic [PAIR_PTR_BITS-1:0] data_read_gray;
  logic [PAIR_PTR_BITS-1:0] data_read_gray_rx;
  logic [DATA_PTR_BITS-1:0] data_read_rx;
  logic [DESC_PTR_BITS-1:0] desc_read_gray;
  logic [DESC_PTR_BITS-1:0] desc_read_gray_rx;
  logic [DESC_PTR_BITS-1:0] desc_read_rx;
  logic [PAIR_PTR_BITS-1:0] pair_read_rx;

  sync_bits #(
    .WIDTH (PAIR_PTR_BITS)
  ) u_data_read_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .d   (data_read_gray),
    .q   (data_read_gray_rx)
  );

  sync_bits #(
    .WIDTH (DESC_PTR_BITS)
  ) u_desc_read_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .d   (desc_read_gray),
    .q   (desc_read_gray_rx)
  );

  assign pair_read_rx = PAIR_PTR_BITS'(data_from_gray({1'b0, data_read_gray_rx}));

  always_ff @(posedge rx_clk) begin
    data_read_rx <= {pair_read_rx, 1'b0};
    desc_read_rx <= desc_from_gray(desc_read_gray_rx);
  end

  // Room
  logic [DATA_PTR_BITS-1:0] used_beats;

  assign used_beats = write_pointer - data_read_rx;
  assign free_beats = 8'(FIFO_BEATS) - 8'(used_beats);
  assign desc_full  = (desc_write ^ desc_read_rx) == {1'b1, {DESC_ADDR_BITS{1'b0}}};

  // Written pointer and drop count to core_clk
  // Both cross as one bundle, so the core never pairs a written pointer with
  // another moment's drop count. A new bundle is launched when it differs from
  // the last one and that one has been acknowledged, and it holds until the
  // next launch. The acknowledge chain takes no reset: the core holds its
  // acknowledge low from its reset until the flush is over.
  logic                     written_request;
  logic                     written_acknowledge;
  logic                     written_acknowledge_rx;
  logic [DATA_PTR_BITS-1:0] launch_written;
  logic [DROP_BITS-1:0]     launch_drops;
  logic [7:0]               offered_count;
  logic [7:0]               launch_offered;
  logic                     launch;

  sync_bits #(
    .WIDTH (1)
  ) u_written_acknowledge_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .d   (written_acknowledge),
    .q   (written_acknowledge_rx)
  );

  // Offered beats ride along, counted modulo 256
  always_ff @(posedge rx_clk) begin
    if (flush) begin
      offered_count <= '0;
    end else if (beat_offered) begin
      offered_count <= offered_count + 8'd1;
    end
  end

  assign launch = (written_request == written_acknowledge_rx)
                & ((launch_written != write_pointer) | (launch_drops != drop_count) | (launch_offered != offered_count));

  always_ff @(posedge rx_clk) begin
    if (flush) begin
      written_request <= 1'b0;
      launch_written  <= '0;
      launch_drops    <= '0;
      launch_offered  <= '0;
    end else if (launch) begin
      written_request <= ~written_request;
      launch_written  <= write_pointer;
      launch_drops    <= drop_count;
      launch_offered  <= offered_count;
    end
  end

  // Committed pointer to core_clk
  // A commit moves the pointer by a whole packet at one edge, so it crosses as
  // the held word of a handshake of its own. A commit that finds the handshake
  // idle launches at once, and one that comes while a word is in flight goes
  // with the next launch.
  logic                     commit_request;
  logic                     commit_acknowledge;
  logic                     commit_acknowledge_rx;
  logic [DATA_PTR_BITS-1:0] launch_committed;
  logic                     commit_launch;

  sync_bits #(
    .WIDTH (1)
  ) u_commit_acknowledge_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .d   (commit_acknowledge),
    .q   (commit_acknowledge_rx)
  );

  assign commit_launch = (commit_request == commit_acknowledge_rx)
                       & (commit | (launch_committed != commit_pointer));

  always_ff @(posedge rx_clk) begin
    if (flush) begin
      commit_request   <= 1'b0;
      launch_committed <= '0;
    end else if (commit_launch) begin
      commit_request   <= ~commit_request;
      launch_committed <= commit ? write_next : commit_pointer;
    end
  end

  // Data RAMs, low and high half of each beat
  fifo_ram u_ram_low (
    .wclk  (rx_clk),
    .write (beat_write),
    .waddr (write_pointer[FIFO_ADDR_BITS-1:0]),
    .wdata (beat_wdata[63:0]),
    .rclk  (core_clk),
    .read  (read_enable),
    .raddr (read_address),
    .rdata (beat_rdata[63:0])
  );

  fifo_ram u_ram_high (
    .wclk  (rx_clk),
    .write (beat_write),
    .waddr (write_pointer[FIFO_ADDR_BITS-1:0]),
    .wdata (beat_wdata[127:64]),
    .rclk  (core_clk),
    .read  (read_enable),
    .raddr (read_address),
    .rdata (beat_rdata[127:64])
  );

  // ===========================================================================
  // core_clk side
  // ===========================================================================

  // Flush handshake
  // After a core reset the FIFO counts as empty until the acknowledge has been
  // seen high and then low, so no pointer from before the flush is used.
  logic flush_ack_core;
  logic ack_seen;
  logic ready;

  sync_bits #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (flush_ack),
    .q   (flush_ack_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_seen <= 1'b0;
      ready    <= 1'b0;
    end else begin
      if (flush_ack_core) begin
        ack_seen <= 1'b1;
      end
      if (ack_seen & ~flush_ack_core) begin
        ready <= 1'b1;
      end
    end
  end

  // Committed descriptor pointer from rx_clk
  // Not used before the flush acknowledge has fallen, by which time the rx
  // pointer has been zero for the whole flush.
  logic [DESC_PTR_BITS-1:0] desc_write_gray_core;
  logic [DESC_PTR_BITS-1:0] desc_visible;

  sync_bits #(
    .WIDTH (DESC_PTR_BITS)
  ) u_desc_write_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (desc_write_gray),
    .q   (desc_write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    desc_visible <= desc_from_gray(desc_write_gray_core);
  end

  // Head and next descriptors
  // At a pop the head takes the next register, so the port's next packet shows
  // in the cycle after the pop. The next register is reloaded a cycle later.
  logic [DESC_PTR_BITS-1:0] desc_read;
  logic [DESC_PTR_BITS-1:0] desc_after;
  logic                     head_load;
  logic                     next_load;

  assign desc_after   = desc_read + 1'b1;
  assign more_visible = desc_after != desc_visible;
  assign head_load  = ready & ~head_valid & (desc_read != desc_visible);
  assign next_load  = ready & head_valid & ~next_valid & (desc_after != desc_visible);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      desc_read  <= '0;
    end else if (head_pop) begin
      head_valid <= next_valid;
      next_valid <= 1'b0;
      desc_read  <= desc_after;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end
    end
  end

  // Both registers follow their entry while empty, so the pointer compares
  // drive only the valid bits. An entry that is not yet visible may be loaded
  // in passing, but never with its valid bit set.
  always_ff @(posedge core_clk) begin
    if (head_pop) begin
      head_ts    <= next_ts;
      head_bytes <= next_bytes;
      head_start <= next_start;
    end else if (!head_valid) begin
      head_ts    <= entry_ts[desc_read[DESC_ADDR_BITS-1:0]];
      head_bytes <= entry_bytes[desc_read[DESC_ADDR_BITS-1:0]];
      head_start <= entry_start[desc_read[DESC_ADDR_BITS-1:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!next_valid || head_pop) begin
      next_ts    <= entry_ts[desc_after[DESC_ADDR_BITS-1:0]];
      next_bytes <= entry_bytes[desc_after[DESC_ADDR_BITS-1:0]];
      next_start <= entry_start[desc_after[DESC_ADDR_BITS-1:0]];
    end
  end

  // Walk port of the half-copy walker
  assign walk_valid = ready & (walk_index != desc_visible);

  // The walker's length is looked up a cycle ahead, for its index and the one after,
  // because the entry mux and the walker's adder do not fit one cycle. An entry is
  // stable for more than a cycle before its pointer shows it visible.
  logic [DESC_PTR_BITS-1:0] walk_index_q;
  logic [DESC_PTR_BITS-1:0] walk_index_after;
  logic [BYTES_BITS-1:0]    walk_bytes_here;
  logic [BYTES_BITS-1:0]    walk_bytes_after;

  assign walk_index_after = walk_index + 1'b1;

  always_ff @(posedge core_clk) begin
    walk_index_q     <= walk_index;
    walk_bytes_here  <= entry_bytes[walk_index[DESC_ADDR_BITS-1:0]];
    walk_bytes_after <= entry_bytes[walk_index_after[DESC_ADDR_BITS-1:0]];
  end

  assign walk_bytes = (walk_index == walk_index_q) ? walk_bytes_here : walk_bytes_after;
  assign walk_start = entry_start[walk_index[DESC_ADDR_BITS-1:0]];

  logic [DROP_BITS-1:0] walk_epoch_here;
  logic [DROP_BITS-1:0] walk_epoch_after;

  always_ff @(posedge core_clk) begin
    walk_epoch_here  <= entry_epoch[walk_index[DESC_ADDR_BITS-1:0]];
    walk_epoch_after <= entry_epoch[walk_index_after[DESC_ADDR_BITS-1:0]];
  end

  assign walk_epoch = (walk_index == walk_index_q) ? walk_epoch_here : walk_epoch_after;

  // Descriptor entries are freed behind the older of the head and the walker.
  // The walker runs up to 32 entries ahead of the head, and falls behind it
  // only by the few packets popped but not yet consumed.
  logic [DESC_PTR_BITS-1:0] walk_ahead;
  logic [DESC_PTR_BITS-1:0] desc_free;

  assign walk_ahead = walk_index - desc_read;
  assign desc_free  = (walk_ahead > DESC_PTR_BITS'(DESC_ENTRIES)) ? walk_index : desc_read;

  // Read pointers to rx_clk
  // The release pointer steps by two beats at a pair, which would change two
  // bits of its Gray code at one edge. Only the pair count crosses, so each
  // edge changes one bit, and the rx side sees a release rounded down to a
  // pair boundary.
  logic [PAIR_PTR_BITS-1:0] pair_release_gray;

  assign pair_release_gray = PAIR_PTR_BITS'(data_to_gray({1'b0, release_pointer[DATA_PTR_BITS-1:1]}));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      data_read_gray <= '0;
      desc_read_gray <= '0;
    end else begin
      data_read_gray <= pair_release_gray;
      desc_read_gray <= desc_to_gray(desc_free);
    end
  end

  // Written pointer and drop count from rx_clk
  // Taken only once the flush handshake is over, so that nothing launched
  // before a core reset is used after it.
  logic written_request_core;
  logic written_load;

  sync_bits #(
    .WIDTH (1)
  ) u_written_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (written_request),
    .q   (written_request_core)
  );

  assign written_load = ready & (written_request_core != written_acknowledge);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      written_acknowledge <= 1'b0;
    end else if (written_load) begin
      written_acknowledge <= ~written_acknowledge;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      written_pointer <= '0;
      written_drops   <= '0;
      written_offered <= '0;
    end else if (written_load) begin
      written_pointer <= launch_written;
      written_drops   <= launch_drops;
      written_offered <= launch_offered;
    end
  end

  // Committed pointer from rx_clk
  logic                     commit_request_core;
  logic                     commit_load;
  logic [DATA_PTR_BITS-1:0] committed_pointer;

  sync_bits #(
    .WIDTH (1)
  ) u_commit_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  assign commit_load = ready & (commit_request_core != commit_acknowledge);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_acknowledge <= 1'b0;
      committed_pointer  <= '0;
    end else if (commit_load) begin
      commit_acknowledge <= ~commit_acknowledge;
      committed_pointer  <= launch_committed;
    end
  end

  // Level, with the packet being written
  // Either crossed pointer can trail the release pointer, which moves on
  // through packets that the descriptor pointer shows first, and counts only
  // while it is ahead of it. The level takes the higher of the two counts.
  logic [DATA_PTR_BITS-1:0] held_beats;
  logic [DATA_PTR_BITS-1:0] written_beats;
  logic                     held_ahead;
  logic                     written_ahead;

  assign held_beats    = committed_pointer - release_pointer;
  assign written_beats = written_pointer - release_pointer;
  assign held_ahead    = held_beats <= DATA_PTR_BITS'(FIFO_BEATS);
  assign written_ahead = (written_beats <= DATA_PTR_BITS'(FIFO_BEATS)) & (~held_ahead | (written_beats > held_beats));

  always_ff @(posedge core_clk) begin
    if (core_rst | ~ready) begin
      level <= '0;
    end else if (written_ahead) begin
      level <= 8'(written_beats);
    end else if (held_ahead) begin
      level <= 8'(held_beats);
    end else begin
      level <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [DATA_PTR_BITS-1:0] release_previous;

  always_ff @(posedge core_clk) begin
    release_previous <= release_pointer;
  end

  head_pop_when_valid : assert property (@(posedge core_clk) disable iff (core_rst)
    head_pop |-> head_valid);
  next_behind_head : assert property (@(posedge core_clk) disable iff (core_rst)
    next_valid |-> head_valid);
  read_when_ready : assert property (@(posedge core_clk) disable iff (core_rst)
    read_enable |-> ready);
  // Reads the rx side's committed pointer directly, in simulation only
  release_within_committed : assert property (@(posedge core_clk) disable iff (core_rst || !ready)
    DATA_PTR_BITS'(commit_pointer - release_pointer) <= DATA_PTR_BITS'(FIFO_BEATS));
  release_steps_by_pair : assert property (@(posedge core_clk) disable iff (core_rst)
    DATA_PTR_BITS'(release_pointer - release_previous) <= DATA_PTR_BITS'(2));
  walk_index_steps : assert property (@(posedge core_clk) disable iff (core_rst)
    walk_index == walk_index_q || walk_index == DESC_PTR_BITS'(walk_index_q + 1'b1));
  walker_near_head : assert property (@(posedge core_clk) disable iff (core_rst)
    walk_ahead <= DESC_PTR_BITS'(DESC_ENTRIES) || walk_ahead >= DESC_PTR_BITS'(2 * DESC_ENTRIES - 16));
  level_in_range : assert property (@(posedge core_clk) disable iff (core_rst)
    level <= 8'(FIFO_BEATS));

  logic [DROP_BITS-1:0] drop_previous;
  logic                 discard_previous;
  logic                 flush_previous;

  always_ff @(posedge rx_clk) begin
    drop_previous    <= drop_count;
    discard_previous <= discard;
    flush_previous   <= flush;
  end

  drops_only_on_discard : assert property (@(posedge rx_clk) disable iff (flush || flush_previous)
    drop_count == drop_previous + DROP_BITS'(discard_previous));

endmodule
