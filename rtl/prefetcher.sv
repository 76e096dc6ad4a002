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
  input  logic [NUM_RUNS-1:0]                      chain_more,
  input  logic [PAGE_BITS-1:0]                     chain_next_page,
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
  input  logic [NUM_RUNS-1:0]                      insert_select,
  input  logic [DESC_BITS-1:0]                     insert_desc,
  output logic [NUM_RUNS-1:0]                      slots_full,
  output logic [NUM_RUNS-1:0]                      slots_three,
  output logic [NUM_RUNS-1:0]                      insert_head,
  output logic [NUM_RUNS-1:0]                      fetch_busy,

  // Second merge
  input  logic                                     pop_valid,
  input  logic [RUN_BITS-1:0]                      pop_run,
  input  logic [NUM_RUNS-1:0]                      cand_run_valid,
  output logic [NUM_RUNS-1:0]                      show_valid,
  output logic [NUM_RUNS-1:0][DESC_BITS-1:0]       show_desc,

  // Statistics, restarted at each snapshot capture
  input  logic                                     captured,
  output logic [3:0]                               max_refill
);

  // ---------------------------------------------------------------------------
  // Read selection, runs with at most their head claimed first
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0][2:0] claim;
  logic [NUM_RUNS-1:0][1:0] slot_tail;
  logic [NUM_RUNS-1:0]      pop_here;
  logic [NUM_RUNS-1:0]      candidates;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_want
    assign pop_here[r]    = pop_valid & (pop_run == RUN_BITS'(r));
    assign slots_full[r]  = claim[r] == 3'd4;
    assign slots_three[r] = claim[r] == 3'd3;
    assign insert_head[r] = insert_valid & insert_select[r] & (claim[r] == 3'd0);
  end

  // The read is chosen a cycle ahead and offered to the bank from a register. The
  // choice takes the read offered now as issued; if the bank refuses it, it is offered
  // again and the choice is dropped.
  logic                 request_valid;
  logic [RUN_BITS-1:0]  request_run;
  logic [1:0]           request_bank;
  logic [7:0]           request_row;
  logic [3:0]           request_index;
  logic [PAGE_BITS-1:0] request_page;
  logic [RUN_BITS-1:0]  choice_run;
  logic                 choice_valid;
  logic                 choice_again;
  logic                 request_load;
  logic [PAGE_BITS-1:0] again_page;
  logic [3:0]           again_index;
  logic [NUM_RUNS-1:0]  offered;
  logic [NUM_RUNS-1:0]  after_want;
  logic [NUM_RUNS-1:0]  after_urgent;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_after
    logic [2:0] after_claim;

    assign offered[r]      = request_valid & (request_run == RUN_BITS'(r));
    assign after_claim     = claim[r] + 3'(offered[r]);
    assign after_want[r]   = (offered[r] ? chain_more[r] : chain_ready[r]) & (after_claim != 3'd4);
    assign after_urgent[r] = after_want[r] & (after_claim <= 3'd1);
  end

  assign candidates   = (|after_urgent) ? after_urgent : after_want;
  assign choice_valid = |candidates;

  // Lowest candidate, one-hot, and the pointers of that run by AND-OR
  logic [NUM_RUNS-1:0]  choice;
  logic [3:0]           choice_index;
  logic [PAGE_BITS-1:0] choice_page;

  always_comb begin
    choice       = '0;
    choice_run   = '0;
    choice_index = '0;
    choice_page  = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      choice[r] = candidates[r] & ~|(candidates & NUM_RUNS'((1 << r) - 1));
      if (choice[r]) begin
        choice_run   = choice_run | RUN_BITS'(r);
        choice_index = choice_index | chain_rd_index[r];
        choice_page  = choice_page | chain_rd_page[r];
      end
    end
  end

  // The run offered now reads on from the slot after the one offered
  assign request_index = {request_row[1:0], request_bank};
  assign request_page  = request_row[7:2];
  assign choice_again  = |(choice & offered);
  assign again_index   = request_index + 4'd1;
  assign again_page    = (request_index == 4'd15) ? chain_next_page : request_page;
  assign request_load  = ~request_valid | read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_run <= choice_run;
      if (choice_again) begin
        request_bank <= again_index[1:0];
        request_row  <= {again_page, again_index[3:2]};
      end else begin
        request_bank <= choice_index[1:0];
        request_row  <= {choice_page, choice_index[3:2]};
      end
    end
  end

  assign read_run   = request_run;
  assign read_req   = request_valid;
  assign read_bank  = request_bank;
  assign read_row   = request_row;
  assign read_issue = request_valid & read_grant;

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

  // Runs with a chain read in flight take no direct insert, so that a return and an
  // insert never meet in one run's write port
  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_busy
    logic [2:0] busy_stage;

    for (genvar k = 0; k < 3; k++) begin : g_stage
      assign busy_stage[k] = return_valid[k] & (return_run[k] == RUN_BITS'(r));
    end

    assign fetch_busy[r] = |busy_stage;
  end

  // ---------------------------------------------------------------------------
  // Slots: per run a four-entry array with one write and one read port
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_run
    logic [3:0][DESC_BITS-1:0] slot;
    logic [3:0]                slot_valid;
    logic [1:0]                slot_head;
    logic [1:0]                read_slot;
    logic [1:0]                write_slot;
    logic [DESC_BITS-1:0]      write_desc;
    logic                      read_here;
    logic                      insert_here;
    logic                      return_here;

    assign read_here   = read_issue & (read_run == RUN_BITS'(r));
    assign insert_here = insert_valid & insert_select[r];
    assign return_here = return_valid[2] & (return_run[2] == RUN_BITS'(r));
    assign write_slot  = insert_here ? slot_tail[r] : return_slot[2];
    assign write_desc  = insert_here ? insert_desc : return_desc;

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
      logic                 load;
      logic                 slot_clk;
      logic [DESC_BITS-1:0] slot_data;

      assign load = (return_here | insert_here) & (write_slot == 2'(k));

      always_ff @(posedge clk) begin
        if (rst) begin
          slot_valid[k] <= 1'b0;
        end else if (load) begin
          slot_valid[k] <= 1'b1;
        end else if (pop_here[r] && slot_head == 2'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= write_desc;
      end

      assign slot[k] = slot_data;
    end

    // The read port shows the head of the next cycle: the second slot when the head
    // wins now, and a descriptor that arrives for an empty head slot, by insert or by
    // return, in the same cycle
    logic return_shown;

    assign read_slot     = pop_here[r] ? slot_head + 2'd1 : slot_head;
    assign return_shown  = return_here & (return_slot[2] == read_slot);
    assign show_valid[r] = insert_head[r] | slot_valid[read_slot] | return_shown;

    always_comb begin
      if (insert_head[r]) begin
        show_desc[r] = insert_desc;
      end else if (slot_valid[read_slot]) begin
        show_desc[r] = slot[read_slot];
      end else begin
        show_desc[r] = return_desc;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refill time, from a win to the next descriptor standing in the compare
  // ---------------------------------------------------------------------------

  logic [NUM_RUNS-1:0]      window;
  logic [NUM_RUNS-1:0]      delayed;
  logic [NUM_RUNS-1:0][3:0] elapsed;
  logic [NUM_RUNS-1:0]      done_here;

  for (genvar r = 0; r < NUM_RUNS; r++) begin : g_refill
    logic has_next;
    logic waiting;

    // A refill is late only for a bank reason when its chain read was wanted and was
    // neither issued nor chosen for the next cycle
    assign has_next     = (claim[r] > 3'd1) | ~chain_empty[r];
    assign waiting      = (claim[r] - 3'(pop_here[r]) == 3'd0) & ~chain_empty[r]
                        & ~(read_issue & (read_run == RUN_BITS'(r)))
                        & ~(request_load & choice_valid & (choice_run == RUN_BITS'(r)));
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

  // Longest refill as a thermometer code, so that the runs need no compare with each
  // other
  logic [15:1] refill_seen;
  logic [15:1] refill_now;

  always_comb begin
    refill_now = '0;
    for (int r = 0; r < NUM_RUNS; r++) begin
      for (int k = 1; k < 16; k++) begin
        if (done_here[r] && elapsed[r] >= 4'(k)) begin
          refill_now[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_seen <= '0;
    end else if (captured) begin
      refill_seen <= refill_now;
    end else begin
      refill_seen <= refill_seen | refill_now;
    end
  end

  always_comb begin
    max_refill = '0;
    for (int k = 1; k < 16; k++) begin
      if (refill_seen[k]) begin
        max_refill = 4'(k);
      end
    end
  end

endmodule
