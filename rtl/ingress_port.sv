// =============================================================================
// ingress_port.sv : packet admission and FIFO write for one port
// =============================================================================

module ingress_port
  import okavango_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // AXI4-Stream slave without TREADY
  input  logic                  s_tvalid,
  input  logic [BEAT_BITS-1:0]  s_tdata,
  input  logic [15:0]           s_tkeep,
  input  logic                  s_tlast,
  input  logic [TS_BITS-1:0]    s_tuser,

  // Port FIFO, rx side
  input  logic                  flush,
  output logic                  beat_write,
  output logic                  beat_offered,
  output logic [BEAT_BITS-1:0]  beat_data,
  output logic                  commit,
  output logic [TS_BITS-1:0]    commit_ts,
  output logic [BYTES_BITS-1:0] commit_bytes,
  output logic                  rollback,
  input  logic [7:0]            free_beats,
  input  logic                  desc_full,

  // Counters
  output logic [31:0]           count_packets,
  output logic [31:0]           count_drops,
  output logic [31:0]           count_runts
);

  // Input register
  logic                 beat_valid;
  logic [15:0]          beat_keep;
  logic                 beat_last;
  logic [TS_BITS-1:0]   beat_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_tdata;
    beat_keep <= s_tkeep;
    beat_last <= s_tlast;
    beat_user <= s_tuser;
  end

  // Every arriving beat, dropped or not
  assign beat_offered = beat_valid;

  // Packet length
  localparam int COUNT_BITS = 7;

  logic [COUNT_BITS-1:0] beat_count;
  logic [4:0]            keep_count;
  logic                  runt;
  logic                  oversize;
  logic                  room;

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 16; i++) begin
      keep_count = keep_count + 5'(beat_keep[i]);
    end
  end

  // A packet of three full beats and a fourth is at most 64 bytes, so the runt
  // test needs no popcount and stays off the long path into the FIFO pointers.
  assign commit_bytes = {beat_count, 4'b0000} + BYTES_BITS'(keep_count);
  assign runt         = (beat_count < COUNT_BITS'(3)) | ((beat_count == COUNT_BITS'(3)) & ~&beat_keep);
  assign oversize     = beat_count == COUNT_BITS'(MAX_BEATS);
  assign room         = free_beats != 8'd0;

  // Packet state
  // RESYNC follows an rx reset: the port cannot tell where a packet starts,
  // so it drops everything up to the first tlast and counts that as one drop.
  // SKIP holds a packet that began while the FIFO was flushed.
  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    DROP,
    SKIP,
    RESYNC
  } state_t;

  state_t state;
  state_t state_next;
  logic   drop_now;
  logic   discard_now;
  logic   runt_now;
  logic   end_next;

  assign end_next = beat_valid & beat_last;

  always_comb begin
    state_next  = state;
    beat_write  = 1'b0;
    commit      = 1'b0;
    drop_now    = 1'b0;
    discard_now = 1'b0;
    runt_now    = 1'b0;

    // Nothing is written or counted while the port is in reset
    if (!rst) begin
      case (state)
        IDLE: begin
          if (beat_valid) begin
            if (flush) begin
              if (!beat_last) begin
                state_next = SKIP;
              end
            end else if (beat_last) begin
              runt_now = 1'b1;
            end else if (desc_full | ~room) begin
              discard_now = 1'b1;
              state_next  = DROP;
            end else begin
              beat_write = 1'b1;
              state_next = WRITE;
            end
          end
        end

        WRITE: begin
          if (flush) begin
            drop_now   = 1'b1;
            state_next = end_next ? IDLE : DROP;
          end else if (beat_valid) begin
            if (oversize) begin
              drop_now   = 1'b1;
              state_next = beat_last ? IDLE : DROP;
            end else if (beat_last & runt) begin
              runt_now   = 1'b1;
              state_next = IDLE;
            end else if (!room) begin
              drop_now   = 1'b1;
              state_next = beat_last ? IDLE : DROP;
            end else begin
              beat_write = 1'b1;
              if (beat_last) begin
                commit     = 1'b1;
                state_next = IDLE;
              end
            end
          end
        end

        DROP: begin
          if (end_next) begin
            state_next = IDLE;
          end
        end

        SKIP: begin
          if (!flush) begin
            discard_now = 1'b1;
            state_next  = end_next ? IDLE : DROP;
          end else if (end_next) begin
            state_next = IDLE;
          end
        end

        RESYNC: begin
          if (end_next) begin
            discard_now = 1'b1;
            state_next  = IDLE;
          end
        end

        default: begin
          state_next = RESYNC;
        end
      endcase
    end
  end

  assign rollback = rst | drop_now | runt_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESYNC;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (state_next != WRITE)) begin
      beat_count <= '0;
    end else if (beat_write) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // Timestamp of the first beat
  logic first_beat;
  logic ts_clk;

  assign first_beat = beat_valid & (state == IDLE);

  clock_gate u_ts_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (test_mode),
    .gated_clk   (ts_clk)
  );

  always_ff @(posedge ts_clk) begin
    commit_ts <= beat_user;
  end

  // Counters
  logic count_drop;
  logic packets_clk;
  logic drops_clk;
  logic runts_clk;

  assign count_drop = drop_now | discard_now;

  clock_gate u_packets_gate (
    .clk         (clk),
    .enable      (commit | rst),
    .test_enable (test_mode),
    .gated_clk   (packets_clk)
  );

  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (count_drop | rst),
    .test_enable (test_mode),
    .gated_clk   (drops_clk)
  );

  clock_gate u_runts_gate (
    .clk         (clk),
    .enable      (runt_now | rst),
    .test_enable (test_mode),
    .gated_clk   (runts_clk)
  );

  always_ff @(posedge packets_clk) begin
    if (rst) begin
      count_packets <= '0;
    end else begin
      count_packets <= count_packets + 1'b1;
    end
  end

  always_ff @(posedge drops_clk) begin
    if (rst) begin
      count_drops <= '0;
    end else begin
      count_drops <= count_drops + 1'b1;
    end
  end

  always_ff @(posedge runts_clk) begin
    if (rst) begin
      count_runts <= '0;
    end else begin
      count_runts <= count_runts + 1'b1;
    end
  end

endmodule
