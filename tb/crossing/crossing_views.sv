// =============================================================================
// crossing_views.sv : each side's view of the other side's pointers
// =============================================================================

// Bound into every port_fifo by the bind at the end of this file, beside the
// synchronizer skew of sync_skew.sv. Every pointer that one side holds of
// the other side, and the pointer up to which the core counts the level,
// must be a value that its source held within the last HISTORY core_clk
// cycles, never a mix of an old and a new value.
module crossing_views
  import okavango_pkg::*;
(
  input logic                      core_clk,
  input logic                      rx_clk,
  input logic                      core_rst,
  input logic                      ready,
  input logic                      flush,
  input logic [7:0]                level,
  input logic [FIFO_ADDR_BITS:0]   release_pointer,
  input logic [FIFO_ADDR_BITS:0]   write_pointer,
  input logic [FIFO_ADDR_BITS:0]   written_pointer,
  input logic [DROP_BITS-1:0]      written_drops,
  input logic [FIFO_ADDR_BITS:0]   launch_written,
  input logic [DROP_BITS-1:0]      launch_drops,
  input logic [DESC_ADDR_BITS:0]   desc_write,
  input logic [DESC_ADDR_BITS:0]   desc_visible,
  input logic [DESC_ADDR_BITS:0]   desc_free,
  input logic [FIFO_ADDR_BITS:0]   data_read_rx,
  input logic [DESC_ADDR_BITS:0]   desc_read_rx
);

  localparam int HISTORY     = 32;
  localparam int MAX_REPORTS = 10;

  localparam int WRITE   = 0;
  localparam int LAUNCH  = 1;
  localparam int DESC    = 2;
  localparam int RELEASE = 3;
  localparam int FREE    = 4;
  localparam int KINDS   = 5;

  // Source values, sampled at every core_clk edge before it acts
  logic [15:0] history [KINDS][HISTORY];
  int          slot;
  int          core_checks;
  int          rx_checks;
  int          misses;
  logic [FIFO_ADDR_BITS:0] release_before;

  initial begin
    for (int k = 0; k < KINDS; k++)
      for (int i = 0; i < HISTORY; i++)
        history[k][i] = 'x;
    slot        = 0;
    core_checks = 0;
    rx_checks   = 0;
    misses      = 0;
  end

  function automatic bit held(input int kind, input logic [15:0] value);
    for (int i = 0; i < HISTORY; i++)
      if (history[kind][i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void miss(input string message);
    misses++;
    if (misses <= MAX_REPORTS)
      $error("%m: %s", message);
  endfunction

  // Core views: the level's pointer, the descriptor pointer and the written
  // word, against the values of their sources
  logic [FIFO_ADDR_BITS:0] counted_to;

  always @(posedge core_clk) begin
    if (!core_rst && ready === 1'b1 && !$isunknown({level, release_before})) begin
      core_checks++;
      counted_to = release_before + (FIFO_ADDR_BITS+1)'(level);
      if (level != 8'd0 && !held(WRITE, 16'(counted_to)))
        miss($sformatf("level %0d from release pointer %0d counts to %0d, which the write pointer never held",
                       level, release_before, counted_to));
      if (!held(DESC, 16'(desc_visible)))
        miss($sformatf("descriptor pointer %0d, which the rx side never held", desc_visible));
      if (!held(LAUNCH, 16'({written_pointer, written_drops})))
        miss($sformatf("written pointer %0d and drop count %0d, a pair never launched", written_pointer, written_drops));
    end

    history[WRITE][slot]   = 16'(write_pointer);
    history[LAUNCH][slot]  = 16'({launch_written, launch_drops});
    history[DESC][slot]    = 16'(desc_write);
    history[RELEASE][slot] = core_rst ? 16'd0 : 16'({release_pointer[FIFO_ADDR_BITS:1], 1'b0});
    history[FREE][slot]    = core_rst ? 16'd0 : 16'(desc_free);
    slot = (slot + 1) % HISTORY;
    release_before = release_pointer;
  end

  // rx views: the release pointer in pairs and the descriptor free pointer
  always @(posedge rx_clk) begin
    if (!flush && !$isunknown({data_read_rx, desc_read_rx})) begin
      rx_checks++;
      if (!held(RELEASE, 16'(data_read_rx)))
        miss($sformatf("rx release pointer %0d, which the core never held", data_read_rx));
      if (!held(FREE, 16'(desc_read_rx)))
        miss($sformatf("rx descriptor free pointer %0d, which the core never held", desc_read_rx));
    end
  end

  final
    $display("crossing views %m: %0d core checks, %0d rx checks, %0d misses", core_checks, rx_checks, misses);

endmodule

bind port_fifo crossing_views u_crossing_views (.*);
