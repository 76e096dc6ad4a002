// =============================================================================
// egress_trace.sv : per-cycle streamer state for lost egress cycles
// =============================================================================

// Bound into egress_streamer by the bind at the end of this file. It is not
// part of the testbench's sources, and prints only with +egress_trace.
module egress_trace
  import okavango_pkg::*;
(
  input logic                                     clk,
  input logic                                     rst,
  input logic                                     tx_tready,
  input logic                                     tx_tvalid,
  input logic                                     cur_valid,
  input logic [PORT_BITS-1:0]                     cur_port,
  input logic [FIFO_ADDR_BITS-1:0]                cur_start,
  input logic [6:0]                               cur_beats,
  input logic [6:0]                               cur_beat,
  input logic [6:0]                               remaining,
  input logic                                     cur_run,
  input logic [6:0]                               page_until,
  input logic [6:0]                               page_from,
  input logic                                     cur_live,
  input logic                                     ready_q,
  input logic                                     credit,
  input logic [2:0]                               alive,
  input logic                                     issue,
  input logic                                     next_live,
  input logic                                     page_end,
  input logic [4:0]                               stream_fill,
  input logic [4:0]                               link_fill,
  input logic [FIFO_ADDR_BITS:0]                  cur_half,
  input logic [FIFO_ADDR_BITS:0]                  cur_released,
  input logic                                     convert_pending,
  input logic [PORT_BITS-1:0]                     convert_port,
  input logic                                     port_blocked,
  input logic                                     cur_answer,
  input logic [1:0]                               cur_answer_kind,
  input logic [6:0]                               cur_answer_beat,
  input logic                                     cur_takeover,
  input logic                                     stretch_moved,
  input logic                                     ahead_switch,
  input logic                                     winner_valid,
  input logic                                     winner_fifo,
  input logic                                     winner_take,
  input logic                                     winner_answer,
  input logic                                     winner_conv,
  input logic                                     winner_live_ok,
  input logic                                     shedding,
  input logic [TS_BITS+PORT_BITS-1:0]             cur_user,
  input logic [NUM_PORTS-1:0][7:0]                fifo_level
);

  int cycle;
  bit enabled;

  initial begin
    cycle   = 0;
    enabled = $test$plusargs("egress_trace");
  end

  // Values before the edge, as the testbench samples them in core cycle `cycle`
  always @(posedge clk) begin
    cycle++;
    if (enabled && !rst) begin
      $write("EGRESS cycle=%0d tx_tready=%0d tx_tvalid=%0d shedding=%0d fifo_level=%0d,%0d,%0d,%0d",
             cycle, tx_tready, tx_tvalid, shedding, fifo_level[0], fifo_level[1], fifo_level[2], fifo_level[3]);

      // Current packet and its stretches
      $write(" cur_valid=%0d cur_port=%0d timestamp=%h cur_start=%0d cur_beats=%0d cur_beat=%0d remaining=%0d",
             cur_valid, cur_port, cur_user[TS_BITS-1:0], cur_start, cur_beats, cur_beat, remaining);
      $write(" cur_run=%0d page_until=%0d page_from=%0d cur_live=%0d next_live=%0d page_end=%0d",
             cur_run, page_until, page_from, cur_live, next_live, page_end);

      // Readiness and issue
      $write(" ready_q=%0d credit=%0d alive=%0d issue=%0d stream_fill=%0d link_fill=%0d cur_half=%0d cur_released=%0d",
             ready_q, credit, alive, issue, stream_fill, link_fill, cur_half, cur_released);

      // Answers and conversions
      $write(" cur_answer=%0d cur_answer_kind=%0d cur_answer_beat=%0d cur_takeover=%0d stretch_moved=%0d",
             cur_answer, cur_answer_kind, cur_answer_beat, cur_takeover, stretch_moved);
      $write(" ahead_switch=%0d convert_pending=%0d convert_port=%0d port_blocked=%0d",
             ahead_switch, convert_pending, convert_port, port_blocked);

      // Winner register
      $display(" winner_valid=%0d winner_fifo=%0d winner_take=%0d winner_answer=%0d winner_conv=%0d winner_live_ok=%0d",
               winner_valid, winner_fifo, winner_take, winner_answer, winner_conv, winner_live_ok);
    end
  end

endmodule

bind egress_streamer egress_trace u_egress_trace (.*);
