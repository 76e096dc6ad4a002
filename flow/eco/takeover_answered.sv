// =============================================================================
// takeover_answered.sv : answered flag seen by the streamer's readiness
// =============================================================================

// A takeover answer whose beat lies past the pair read in the next cycle no
// longer costs the streamer a cycle. The readiness logic of the routed layout
// sees a takeover only while the packet is not answered yet, so the patch
// shows such an answer to it as already answered.
module takeover_answered (
  input  logic       answered,
  input  logic       issue,
  input  logic [6:0] beat,
  input  logic [1:0] port,
  input  logic [6:0] answer_beat0,
  input  logic [6:0] answer_beat1,
  input  logic [6:0] answer_beat2,
  input  logic [6:0] answer_beat3,
  output logic       answered_after
);

  logic [6:0] answer_beat;
  logic       past_beat;
  logic       past_next;

  always_comb begin
    case (port)
      2'd0:    answer_beat = answer_beat0;
      2'd1:    answer_beat = answer_beat1;
      2'd2:    answer_beat = answer_beat2;
      default: answer_beat = answer_beat3;
    endcase
  end

  // Both compares are ready before issue, which arrives late and only selects
  assign past_beat      = answer_beat > beat;
  assign past_next      = answer_beat > beat + 7'd2;
  assign answered_after = answered | (issue ? past_next : past_beat);

endmodule
