// =============================================================================
// snapshot_crossing.sv : counter capture handshake between two clocks
// =============================================================================

module snapshot_crossing #(
  parameter int WIDTH = 60
) (
  input  logic             req_clk,
  input  logic             req_rst,
  input  logic             request,
  output logic             done,
  input  logic             cap_clk,
  input  logic             cap_rst,
  input  logic [WIDTH-1:0] cap_data,
  output logic [WIDTH-1:0] held_data,
  output logic             captured,
  input  logic             test_mode
);

  // ---------------------------------------------------------------------------
  // Request side
  // ---------------------------------------------------------------------------

  logic capture_request;
  logic acknowledge;
  logic acknowledge_seen;
  logic wanted;
  logic start;

  sync_bits #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk  (req_clk),
    .rst  (req_rst),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // Four-phase handshake: a reset drives either line low, which is the idle
  // level, so a reset is never taken for a capture or an acknowledge.
  // A request that comes while the lines return to idle waits in wanted.
  assign start = (wanted | request) & ~capture_request & ~acknowledge_seen;
  assign done  = capture_request & acknowledge_seen;

  always_ff @(posedge req_clk) begin
    if (req_rst) begin
      capture_request <= 1'b0;
      wanted          <= 1'b0;
    end else begin
      capture_request <= start | (capture_request & ~acknowledge_seen);
      wanted          <= (wanted | request) & ~start;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture side
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic capture;
  logic held_clk;

  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk  (cap_clk),
    .rst  (cap_rst),
    .d    (capture_request),
    .q    (request_seen)
  );

  assign capture  = request_seen & ~acknowledge;
  assign captured = capture;

  always_ff @(posedge cap_clk) begin
    if (cap_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // The held word has no reset: the request side may be loading it when a
  // reset of this side begins, so only a capture may change it.
  clock_gate u_held_gate (
    .clk         (cap_clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= cap_data;
  end

endmodule
