// =============================================================================
// config_crossing.sv : configuration word handshake between two clocks
// =============================================================================

module config_crossing #(
  parameter int               WIDTH      = 24,
  parameter logic [WIDTH-1:0] RESET_DATA = 24'h00_2060
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_send,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  input  logic             test_mode
);

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             dst_reset_seen;
  logic             pending;
  logic             start;
  logic             launch_clk;
  logic [WIDTH-1:0] launch_data;

  sync_bits #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk  (src_clk),
    .rst  (src_rst),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // The destination reloads its default in reset, so its reset queues a
  // resend. This chain has no reset of its own so that it shows a reset of
  // the destination that is still going on when the source leaves reset.
  sync_bits #(
    .WIDTH (1)
  ) u_dst_reset_sync (
    .clk  (src_clk),
    .rst  (1'b0),
    .d    (dst_rst),
    .q    (dst_reset_seen)
  );

  // Four-phase handshake: a word starts only when request and acknowledge
  // are both low, so a reset of either side, which drives its own line low,
  // can never be taken for an acknowledge or a new request.
  assign start = (pending | src_send) & ~request & ~acknowledge_seen & ~dst_reset_seen;

  // A reset of either side leaves a send pending
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      pending <= 1'b1;
    end else begin
      request <= start | (request & ~acknowledge_seen);
      pending <= dst_reset_seen | ((pending | src_send) & ~start);
    end
  end

  // The launch word has no reset: it is loaded before every request and
  // must hold still while the destination may sample it, reset or not.
  clock_gate u_launch_gate (
    .clk         (src_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_data <= src_data;
  end

  // ---------------------------------------------------------------------------
  // Destination side
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic load;
  logic dst_gated_clk;

  sync_bits #(
    .WIDTH (1)
  ) u_request_sync (
    .clk  (dst_clk),
    .rst  (dst_rst),
    .d    (request),
    .q    (request_seen)
  );

  assign load = request_seen & ~acknowledge;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Qualified by the synchronized request
  clock_gate u_data_gate (
    .clk         (dst_clk),
    .enable      (load | dst_rst),
    .test_enable (test_mode),
    .gated_clk   (dst_gated_clk)
  );

  always_ff @(posedge dst_gated_clk) begin
    if (dst_rst) begin
      dst_data <= RESET_DATA;
    end else begin
      dst_data <= launch_data;
    end
  end

endmodule
