// =============================================================================
// copy_engine.sv : copies one port's packets into spill pages
// =============================================================================

module copy_engine
  import okavango_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  // Copy orders, in FIFO order
  input  logic                   place_order,
  input  logic [6:0]             place_beats,
  input  logic                   direct_order,
  input  logic [6:0]             direct_beats,
  input  logic [PAGE_BITS-1:0]   first_page,
  output logic                   order_room,

  // Port FIFO data
  output logic                   beat_pop,
  input  logic [BEAT_BITS-1:0]   beat_rdata,

  // Spill writes
  output logic                   write_req,
  output logic [1:0]             write_bank,
  output logic [7:0]             write_row,
  output logic [BEAT_BITS-1:0]   write_data,
  input  logic                   write_grant,

  // Pages
  input  logic                   next_page_valid,
  input  logic [PAGE_BITS-1:0]   next_page,
  output logic                   write_done,
  output logic [PAGE_BITS-1:0]   write_page,
  output logic                   page_cross
);

  localparam int ORDERS      = 4;
  localparam int BUFFER_BEATS = 3;

  // ---------------------------------------------------------------------------
  // Order queue
  // ---------------------------------------------------------------------------

  logic [ORDERS-1:0][6:0]           order_beats;
  logic [ORDERS-1:0][PAGE_BITS-1:0] order_page;
  logic [1:0]                       order_head;
  logic [1:0]                       order_tail;
  logic [2:0]                       order_count;
  logic                             order_push;
  logic                             order_pop;
  logic [6:0]                       push_beats;

  // Selected by the direct order, because the placement decides late in the cycle
  assign order_push = place_order | direct_order;
  assign push_beats = direct_order ? direct_beats : place_beats;
  assign order_room = order_count != 3'(ORDERS);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (order_push != order_pop) begin
        order_count <= order_push ? order_count + 3'd1 : order_count - 3'd1;
      end
      if (order_push) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_beats[order_tail] <= push_beats;
      order_page[order_tail]  <= first_page;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO reads, at most three beats between the pop and the spill write
  // ---------------------------------------------------------------------------

  logic [8:0] owed;
  logic [6:0] owed_new;
  logic       pop_q;
  logic [1:0] buffer_count;
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic       buffer_pop;

  // An order's beats join the owed count a cycle after the order, but count at once
  // through owed_new, because the placement decides late in the cycle
  assign beat_pop = ((owed != '0) | (owed_new != '0))
                  & ({1'b0, buffer_count} + 3'(pop_q) < 3'(BUFFER_BEATS));

  always_ff @(posedge clk) begin
    if (rst) begin
      owed     <= '0;
      owed_new <= '0;
      pop_q    <= 1'b0;
    end else begin
      owed     <= owed + 9'(owed_new) - 9'(beat_pop);
      owed_new <= order_push ? push_beats : 7'd0;
      pop_q    <= beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_head  <= '0;
      buffer_tail  <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(pop_q) - 2'(buffer_pop);
      if (pop_q) begin
        buffer_tail <= (buffer_tail == 2'(BUFFER_BEATS - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == 2'(BUFFER_BEATS - 1)) ? 2'd0 : buffer_head + 2'd1;
      end
    end
  end

  logic [BUFFER_BEATS-1:0][BEAT_BITS-1:0] buffer;

  for (genvar k = 0; k < BUFFER_BEATS; k++) begin : g_buffer
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((pop_q & (buffer_tail == 2'(k))) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_rdata;
    end

    assign buffer[k] = entry;
  end

  // ---------------------------------------------------------------------------
  // Spill writes, a new page from the spare at each page end
  // ---------------------------------------------------------------------------

  logic                 active;
  logic [6:0]           write_beat;
  logic [6:0]           remaining;
  logic [PAGE_BITS-1:0] page_now;
  logic                 last_beat;
  logic                 crossing;

  // The last-beat and page-crossing flags of the beat to write are registers, so
  // that the request leaves from flops and the grant only selects the next state
  assign write_req  = active & (buffer_count != '0) & (~crossing | next_page_valid);
  assign write_bank = write_beat[1:0];
  assign write_row  = {page_now, write_beat[3:2]};
  assign write_data = buffer[buffer_head];

  assign buffer_pop  = write_grant;
  assign order_pop   = write_grant & last_beat;
  assign write_done  = write_grant;
  assign write_page  = page_now;
  assign page_cross  = write_grant & crossing;

  // The next order is the queue head when idle, and the entry behind it while the
  // head is being copied
  logic [1:0]           start_entry;
  logic [6:0]           start_beats;
  logic [PAGE_BITS-1:0] start_page;

  assign start_entry = active ? order_head + 2'd1 : order_head;
  assign start_beats = order_beats[start_entry];
  assign start_page  = order_page[start_entry];

  // State after a granted write, formed from registers alone, so that the grant
  // arriving late from the bank arbiter only selects it
  logic                 step_start;
  logic                 step_active;
  logic [6:0]           step_beat;
  logic [6:0]           step_remaining;
  logic [PAGE_BITS-1:0] step_page;
  logic                 step_last;
  logic                 step_crossing;

  assign step_start = last_beat & (order_count > 3'd1);

  always_comb begin
    if (step_start) begin
      step_active    = 1'b1;
      step_beat      = '0;
      step_remaining = start_beats;
      step_page      = start_page;
      step_last      = start_beats == 7'd1;
      step_crossing  = 1'b0;
    end else begin
      step_active    = ~last_beat;
      step_beat      = write_beat + 7'd1;
      step_remaining = remaining - 7'd1;
      step_page      = crossing ? next_page : page_now;
      step_last      = remaining == 7'd2;
      step_crossing  = (write_beat[3:0] == 4'd14) & (remaining != 7'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      write_beat <= '0;
      remaining  <= '0;
      page_now   <= '0;
      last_beat  <= 1'b0;
      crossing   <= 1'b0;
    end else if (write_grant) begin
      active     <= step_active;
      write_beat <= step_beat;
      remaining  <= step_remaining;
      page_now   <= step_page;
      last_beat  <= step_last;
      crossing   <= step_crossing;
    end else if (!active && order_count != '0) begin
      active     <= 1'b1;
      write_beat <= '0;
      remaining  <= start_beats;
      page_now   <= start_page;
      last_beat  <= start_beats == 7'd1;
      crossing   <= 1'b0;
    end
  end

  one_order_source : assert property (@(posedge clk) disable iff (rst) !(place_order && direct_order));
  grant_when_asked : assert property (@(posedge clk) disable iff (rst) write_grant |-> write_req);

endmodule
