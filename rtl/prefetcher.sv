// =============================================================================
// prefetcher.sv : four descriptor slots per run, chain reads
// =============================================================================

module prefetcher
  import okavango_pkg::*;
#(
  parameter int NUM_RUNS = 8
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_mode,

  // Descriptor chains
  input  logic [NUM_RUNS-1:0]                      chain_ready,
  input  logic [NUM_RUNS-1:0]                      chain_empty,
  input  logic [NUM_RUNS-1:0][PAGE_BITS-1:0]       chain_rd_page,
  input  logic [NUM_RUNS-1:0][3:0]                 chain_rd_index,
  output logic                                     read_issue,
  output logic [RUN_BITS-1:0]                      read_run,

  // Spill reads
  output logic                                     read_req,
  output logic [1:0]                               read_bank,
  output logic [7:0]                               read_row,
  input  logic                                     read_grant,
  input  logic [SPILL_BANKS-1:0][BEAT_BITS-1:0]    bank_rdata,

  // Direct inserts from the first merge
  input  logic                                     insert_valid,
  input  logic [RUN_BITS-1:0]                      insert_run,
  input  logic [DESC_BITS-1:0]                     insert_desc,
  output logic [NUM_RUNS-1:0]                      slots_full,
  output logic [NUM_RUNS-1:0]                      slots_three,
  output logic [NUM_RUNS-1:0]                      insert_head,

  // Second merge
  input  logic                                     pop_valid,
  input  logic [RUN_BITS-1:0]                      pop_run,
  input  logic [NUM_RUNS-1:0]                      cand_run_valid,
  output logic [NUM_RUNS-1:0]                      head_valid,
  output logic [NUM_RUNS-1:0][DESC_BITS-1:0]       head_desc,
  output logic [NUM_RUNS-1:0]                      next_valid,
  output logic [NUM_RUNS-1:0][DESC_BITS-1:0]       next_desc,

  // Statistics
  output logic [3:0]                               max_refill
);

  // ---------------------------------------------------------------------------
  // Read selection, runs with no claimed slot first
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0][2:0] claim;
  logic [NUM_RUNS-1:0][1:0] slot_tail;
  logic [NUM_RUNS-1:0]      pop_here;
  logic [NUM_RUNS-1:0]      want;
  logic [NUM_RUNS-1:0]      urgent;
  logic [NUM_RUNS-1:0]      candidates;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_want
    assign pop_here[r]    = pop_valid & (pop_run == RUN_BITS'(r));
    assign want[r]        = chain_ready[r] & (claim[r] != 3'd4);
    assign urgent[r]      = want[r] & ((claim[r] == 3'd0) | ((claim[r] == 3'd1) & pop_here[r]));
    assign slots_full[r]  = claim[r] == 3'd4;
    assign slots_three[r] = claim[r] == 3'd3;
    assign insert_head[r] = insert_valid & (insert_run == RUN_BITS'(r)) & (claim[r] == 3'd0);
  end

  assign candidates = (|urgent) ? urgent : want;

  always_comb begin
    read_run = '0;
    for (int r = NUM_RUNS - 1; r >= 0; r--) begin
      if (candidates[r]) begin
        read_run = RUN_BITS'(r);
      end
    end
  end

  assign read_req   = |want;
  assign read_bank  = chain_rd_index[read_run][1:0];
  assign read_row   = {chain_rd_page[read_run], chain_rd_index[read_run][3:2]};
  assign read_issue = read_req & read_grant;

  // Returns reach the read data registers three cycles after the grant
  logic [2:0]                return_valid;
  logic [2:0][RUN_BITS-1:0]  return_run;
  logic [2:0][1:0]           return_slot;
  logic [2:0][1:0]           return_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_run  <= {return_run[1:0], read_run};
    return_slot <= {return_slot[1:0], slot_tail[read_run]};
    return_bank <= {return_bank[1:0], read_bank};
  end

  logic [DESC_BITS-1:0] return_desc;

  assign return_desc = bank_rdata[return_bank[2]][DESC_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_run
    logic [3:0][DESC_BITS-1:0] slot;
    logic [3:0]                slot_valid;
    logic [1:0]                slot_head;
    logic                      read_here;
    logic                      insert_here;
    logic                      return_here;

    assign read_here   = read_issue & (read_run == RUN_BITS'(r));
    assign insert_here = insert_valid & (insert_run == RUN_BITS'(r));
    assign return_here = return_valid[2] & (return_run[2] == RUN_BITS'(r));

    always_ff @(posedge clk) begin
      if (rst) begin
        claim[r]     <= '0;
        slot_tail[r] <= '0;
        slot_head    <= '0;
      end else begin
        claim[r] <= claim[r] + 3'(read_here | insert_here) - 3'(pop_here[r]);
        if (read_here | insert_here) begin
          slot_tail[r] <= slot_tail[r] + 2'd1;
        end
        if (pop_here[r]) begin
          slot_head <= slot_head + 2'd1;
        end
      end
    end

    for (genvar k = 0; k < PREFETCH_DEPTH; k++) begin : g_slot
      logic                 load_return;
      logic                 load_insert;
      logic                 slot_clk;
      logic [DESC_BITS-1:0] slot_data;

      assign load_return = return_here & (return_slot[2] == 2'(k));
      assign load_insert = insert_here & (slot_tail[r] == 2'(k));

      always_ff @(posedge clk) begin
        if (rst) begin
          slot_valid[k] <= 1'b0;
        end else if (load_return | load_insert) begin
          slot_valid[k] <= 1'b1;
        end else if (pop_here[r] && slot_head == 2'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load_return | load_insert | rst),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= load_insert ? insert_desc : return_desc;
      end

      assign slot[k] = slot_data;
    end

    assign head_valid[r] = slot_valid[slot_head];
    assign head_desc[r]  = slot[slot_head];
    assign next_valid[r] = slot_valid[slot_head + 2'd1];
    assign next_desc[r]  = slot[slot_head + 2'd1];
  end

  // ---------------------------------------------------------------------------
  // Refill time, from a win to the next descriptor standing in the compare
  // ---------------------------------------------------------------------------

  logic       refill_done;
  logic [3:0] refill_cycles;

  logic [NUM_RUNS-1:0]      window;
  logic [NUM_RUNS-1:0]      delayed;
  logic [NUM_RUNS-1:0][3:0] elapsed;
  logic [NUM_RUNS-1:0]      done_here;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_refill
    logic has_next;
    logic waiting;

    // A refill is late only for a bank reason when its chain read was wanted and not issued
    assign has_next     = (claim[r] > 3'd1) | ~chain_empty[r];
    assign waiting      = (claim[r] - 3'(pop_here[r]) == 3'd0) & ~chain_empty[r]
                        & ~(read_issue & (read_run == RUN_BITS'(r)));
    assign done_here[r] = window[r] & cand_run_valid[r];

    always_ff @(posedge clk) begin
      if (rst) begin
        window[r]  <= 1'b0;
        delayed[r] <= 1'b0;
        elapsed[r] <= '0;
      end else if (pop_here[r]) begin
        window[r]  <= has_next;
        delayed[r] <= waiting;
        elapsed[r] <= 4'd2;
      end else if (window[r]) begin
        if (cand_run_valid[r]) begin
          window[r] <= 1'b0;
        end else begin
          delayed[r] <= delayed[r] | waiting;
          if (elapsed[r] != 4'hF) begin
            elapsed[r] <= elapsed[r] + 4'd1;
          end
        end
      end
    end

    refill_bound : assert property (@(posedge clk) disable iff (rst)
      (done_here[r] && !delayed[r]) |-> (elapsed[r] <= 4'd6));
  end

  always_comb begin
    refill_done   = 1'b0;
    refill_cycles = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      if (done_here[r] && elapsed[r] > refill_cycles) begin
        refill_done   = 1'b1;
        refill_cycles = elapsed[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      max_refill <= '0;
    end else if (refill_done && refill_cycles > max_refill) begin
      max_refill <= refill_cycles;
    end
  end

endmodule
