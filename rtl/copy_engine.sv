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

  assign order_push = place_order | direct_order;
  assign push_beats = place_order ? place_beats : direct_beats;
  assign order_room = order_count != 3'(ORDERS);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      order_count <= order_count + 3'(order_push) - 3'(order_pop);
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
  logic       pop_q;
  logic [1:0] buffer_count;
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic       buffer_pop;

  assign beat_pop = (owed != '0) & ({1'b0, buffer_count} + 3'(pop_q) < 3'(BUFFER_BEATS));

  always_ff @(posedge clk) begin
    if (rst) begin
      owed  <= '0;
      pop_q <= 1'b0;
    end else begin
      owed  <= owed + (order_push ? 9'(push_beats) : 9'd0) - 9'(beat_pop);
      pop_q <= beat_pop;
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
  logic                 order_start;

  // Page, beat and last flag of the beat to write are held in registers, so that
  // the grant only advances them
  assign crossing  = (write_beat[3:0] == 4'd15) & ~last_beat;
  assign last_beat = remaining == 7'd1;

  assign write_req  = active & (buffer_count != '0) & (~crossing | next_page_valid);
  assign write_bank = write_beat[1:0];
  assign write_row  = {page_now, write_beat[3:2]};
  assign write_data = buffer[buffer_head];

  assign buffer_pop  = write_grant;
  assign order_pop   = write_grant & last_beat;
  assign order_start = (order_count != '0) & (~active | order_pop)
                     & ~(order_pop & (order_count == 3'd1));
  assign write_done  = write_grant;
  assign write_page  = page_now;
  assign page_cross  = write_grant & crossing;

  // The next order is fetched from the queue one entry past the head when the head leaves
  logic [1:0] start_entry;

  assign start_entry = order_pop ? order_head + 2'd1 : order_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      write_beat <= '0;
      remaining  <= '0;
      page_now   <= '0;
    end else if (order_start) begin
      active     <= 1'b1;
      write_beat <= '0;
      remaining  <= order_beats[start_entry];
      page_now   <= order_page[start_entry];
    end else if (write_grant) begin
      active     <= ~last_beat;
      write_beat <= write_beat + 7'd1;
      remaining  <= remaining - 7'd1;
      if (crossing) begin
        page_now <= next_page;
      end
    end
  end

endmodule
