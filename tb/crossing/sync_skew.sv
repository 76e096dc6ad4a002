// =============================================================================
// sync_skew.sv : unequal arrival of synchronizer input bits
// =============================================================================

// Bound into every sync_bits instance by the bind at the end of this file.
// It is not part of the testbench's sources, and acts only with
// +crossing_skew. Each bit of the synchronized word then reaches the first
// stage after its own delay, drawn again at every change, up to the 0.9 ns
// that the constraints allow a crossing path. A core_clk edge between two
// arrivals takes a mix of old and new bits, as a chip can.
module sync_skew #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic [WIDTH-1:0] d
);

  localparam int LATEST_PS = 900;

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] sampled;

  // The first stage is replaced by one that samples the late bits
  initial begin
    if ($test$plusargs("crossing_skew"))
      force sync_bits.stage1 = sampled;
  end

  // Delays stay below the fastest source's period, so no two changes of one
  // bit pass each other
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    always @(d[i]) begin
      automatic logic value    = d[i];
      automatic int   delay_ps = $urandom_range(LATEST_PS - 1);
      arrived[i] <= #(delay_ps / 1000.0) value;
    end
  end

  always @(posedge clk) begin
    if (rst)
      sampled <= '0;
    else
      sampled <= arrived;
  end

endmodule

bind sync_bits sync_skew #(.WIDTH(WIDTH)) u_sync_skew (.clk(clk), .rst(rst), .d(d));
