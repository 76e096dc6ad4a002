// =============================================================================
// spill_buffer.sv : four spill banks with arbiters and data registers
// =============================================================================

module spill_buffer
  import okavango_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_mode,

  // Streamer reads, one bank pair of a run page or one half-copy beat
  input  logic                                   stream_req,
  input  logic                                   stream_pair,
  input  logic                                   stream_single,
  input  logic [7:0]                             stream_row,
  input  logic                                   store_req,
  input  logic [1:0]                             store_bank,
  input  logic [7:0]                             store_row,

  // Prefetcher reads
  input  logic                                   fetch_req,
  input  logic [1:0]                             fetch_bank,
  input  logic [7:0]                             fetch_row,
  output logic                                   fetch_grant,

  // Descriptor writes
  input  logic                                   desc_req,
  input  logic [1:0]                             desc_bank,
  input  logic [7:0]                             desc_row,
  input  logic [BEAT_BITS-1:0]                   desc_data,
  output logic                                   desc_grant,

  // Copy engine writes, one request of each engine for each bank
  input  logic [NUM_PORTS-1:0][SPILL_BANKS-1:0]                 copy_req,
  input  logic [NUM_PORTS-1:0]                                  stream_port,
  input  logic [NUM_PORTS-1:0]                                  copy_urgent,
  input  logic [NUM_PORTS-1:0][SPILL_BANKS-1:0][7:0]            copy_row,
  input  logic [NUM_PORTS-1:0][SPILL_BANKS-1:0][BEAT_BITS-1:0]  copy_data,
  output logic [NUM_PORTS-1:0][SPILL_BANKS-1:0]                 copy_grant,

  // Read data registers
  output logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]  bank_rdata
);

  logic [SPILL_BANKS-1:0]                  bank_enable;
  logic [SPILL_BANKS-1:0]                  bank_write;
  logic [SPILL_BANKS-1:0][7:0]             bank_addr;
  logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]   bank_wdata;
  logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]   ram_rdata;
  logic [SPILL_BANKS-1:0]                  fetch_sel;
  logic [SPILL_BANKS-1:0]                  desc_sel;
  logic [SPILL_BANKS-1:0][NUM_PORTS-1:0]   copy_sel;
  logic [7:0]                              top_row;

  // The streamer never asks for a pair and a store beat in one cycle
  assign top_row = store_req ? store_row : stream_row;

  // ---------------------------------------------------------------------------
  // Per-bank arbiter: streamer, prefetcher, descriptor writes, copy engines
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < SPILL_BANKS; b++) begin : g_bank
    logic                 stream_hit;
    logic                 fetch_hit;
    logic                 desc_hit;
    logic [NUM_PORTS-1:0] copy_hit;
    logic                 copy_turn;
    logic [1:0]           copy_next;
    logic [1:0]           copy_pick;
    logic                 any_write;
    logic [7:0]           next_addr;
    logic [BEAT_BITS-1:0] next_wdata;
    logic                 wdata_clk;
    logic [BEAT_BITS-1:0] wdata;
    logic                 read_pending;
    logic                 rdata_clk;
    logic [BEAT_BITS-1:0] rdata;

    assign stream_hit = (stream_req & (stream_pair == b[1]) & ((b[0] == 1'b0) | ~stream_single))
                      | (store_req & (store_bank == 2'(b)));
    assign fetch_hit  = fetch_req & (fetch_bank == 2'(b));
    assign desc_hit   = desc_req & (desc_bank == 2'(b));

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_copy_hit
      assign copy_hit[p] = copy_req[p][b];
    end

    assign fetch_sel[b] = fetch_hit & ~stream_hit;
    assign desc_sel[b]  = desc_hit & ~stream_hit & ~fetch_hit;
    assign copy_turn    = ~stream_hit & ~fetch_hit & ~desc_hit & (|copy_hit);

    // Copy engines in turn, starting after the last one served. The engine whose
    // packet the stream reads goes first, because the stream waits for its writes,
    // and an engine whose port is about to drop goes before that.
    always_comb begin
      copy_pick = copy_next;
      for (int k = NUM_PORTS - 1; k >= 0; k--) begin
        if (copy_hit[2'(copy_next + 2'(k))]) begin
          copy_pick = 2'(copy_next + 2'(k));
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (copy_hit[p] && stream_port[p]) begin
          copy_pick = 2'(p);
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (copy_hit[p] && copy_urgent[p]) begin
          copy_pick = 2'(p);
        end
      end
    end

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_copy_sel
      assign copy_sel[b][p] = copy_turn & (copy_pick == 2'(p));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_next <= '0;
      end else if (copy_turn) begin
        copy_next <= copy_pick + 2'd1;
      end
    end

    always_comb begin
      if (stream_hit) begin
        next_addr = top_row;
      end else if (fetch_hit) begin
        next_addr = fetch_row;
      end else if (desc_hit) begin
        next_addr = desc_row;
      end else begin
        next_addr = copy_row[copy_pick][b];
      end
    end

    assign any_write  = desc_sel[b] | copy_turn;
    assign next_wdata = desc_sel[b] ? desc_data : copy_data[copy_pick][b];

    // Bank inputs straight from these registers, because the banks are clocked early
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
        read_pending   <= 1'b0;
      end else begin
        bank_enable[b] <= stream_hit | fetch_hit | desc_hit | (|copy_hit);
        bank_write[b]  <= any_write;
        read_pending   <= bank_enable[b] & ~bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= next_addr;
    end

    clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (any_write | rst),
      .test_enable (test_mode),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= next_wdata;
    end

    assign bank_wdata[b] = wdata;

    // Bank outputs are valid only in the cycle after the access
    clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (read_pending | rst),
      .test_enable (test_mode),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata <= ram_rdata[b];
    end

    assign bank_rdata[b] = rdata;
  end

  assign fetch_grant = |fetch_sel;
  assign desc_grant  = |desc_sel;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < SPILL_BANKS; b++) begin
        copy_grant[p][b] = copy_sel[b][p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  spill_ram u_bank [SPILL_BANKS-1:0] (
    .clk   (clk),
    .enable(bank_enable),
    .write (bank_write),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (ram_rdata)
  );

  stream_or_store : assert property (@(posedge clk) disable iff (rst) !(stream_req && store_req));

endmodule
