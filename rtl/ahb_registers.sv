// =============================================================================
// ahb_registers.sv : AHB-Lite slave with configuration and counter snapshots
// =============================================================================

module ahb_registers
  import okavango_pkg::*;
(
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           test_mode,
  input  logic           hsel,
  input  logic [11:0]    haddr,
  input  logic [1:0]     htrans,
  input  logic           hwrite,
  input  logic [2:0]     hsize,
  input  logic [2:0]     hburst,
  input  logic [3:0]     hprot,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  output logic           hreadyout,
  output logic [31:0]    hrdata,
  output logic           hresp,
  output logic [7:0]     cfg_watermark,
  output logic [15:0]    cfg_stall_cycles,
  output logic           cfg_send,
  output logic           snap_request,
  input  logic           snap_core_done,
  input  logic [59:0]    snap_core_data,
  input  logic           snap_rx_done,
  input  logic [383:0]   snap_rx_data
);

  // Word addresses
  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CONFIG   = 10'h001;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h002;
  localparam logic [9:0] WORD_STATUS   = 10'h003;
  localparam logic [9:0] WORD_EGRESS   = 10'h004;

  // Configuration defaults
  localparam logic [7:0]  WATERMARK_DEFAULT    = 8'd96;
  localparam logic [15:0] STALL_CYCLES_DEFAULT = 16'd32;

  // Counter groups in the rx snapshot word
  localparam int PACKETS_BASE = 0;
  localparam int DROPS_BASE   = 32 * NUM_PORTS;
  localparam int RUNTS_BASE   = 64 * NUM_PORTS;

  // Zero wait states, always OKAY
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // hresetn is released on an hclk edge by the fabric, so it is used as a
  // plain synchronous reset and the first transfer after it is served.
  logic reset;

  assign reset = ~hresetn;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       read_accept;
  logic [9:0] word;
  logic       write_config;
  logic       write_snapshot;

  assign accept      = hsel & hready & htrans[1];
  assign read_accept = accept & ~hwrite;
  assign word        = haddr[11:2];

  always_ff @(posedge hclk) begin
    if (reset) begin
      write_config   <= 1'b0;
      write_snapshot <= 1'b0;
    end else begin
      write_config   <= accept & hwrite & (word == WORD_CONFIG);
      write_snapshot <= accept & hwrite & (word == WORD_SNAPSHOT);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  // cfg_send follows the write, when the new value is already on the outputs.
  // The crossing sends the defaults after a reset by itself.
  always_ff @(posedge hclk) begin
    if (reset) begin
      cfg_watermark    <= WATERMARK_DEFAULT;
      cfg_stall_cycles <= STALL_CYCLES_DEFAULT;
      cfg_send         <= 1'b0;
    end else begin
      if (write_config) begin
        cfg_watermark    <= hwdata[7:0];
        cfg_stall_cycles <= hwdata[23:8];
      end
      cfg_send <= write_config;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot request
  // ---------------------------------------------------------------------------

  logic busy_core;
  logic busy_rx;
  logic busy;

  assign busy         = busy_core | busy_rx;
  assign snap_request = write_snapshot & ~busy;

  always_ff @(posedge hclk) begin
    if (reset) begin
      busy_core <= 1'b0;
      busy_rx   <= 1'b0;
    end else begin
      busy_core <= snap_request | (busy_core & ~snap_core_done);
      busy_rx   <= snap_request | (busy_rx & ~snap_rx_done);
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot registers
  // ---------------------------------------------------------------------------

  // Loaded at the done pulse, while the crossing holds its word still
  logic           core_snapshot_clk;
  logic           rx_snapshot_clk;
  logic [59:0]    core_snapshot;
  logic [383:0]   rx_snapshot;

  clock_gate u_core_snapshot_gate (
    .clk         (hclk),
    .enable      (snap_core_done | reset),
    .test_enable (test_mode),
    .gated_clk   (core_snapshot_clk)
  );

  always_ff @(posedge core_snapshot_clk) begin
    if (reset) begin
      core_snapshot <= '0;
    end else begin
      core_snapshot <= snap_core_data;
    end
  end

  clock_gate u_rx_snapshot_gate (
    .clk         (hclk),
    .enable      (snap_rx_done | reset),
    .test_enable (test_mode),
    .gated_clk   (rx_snapshot_clk)
  );

  always_ff @(posedge rx_snapshot_clk) begin
    if (reset) begin
      rx_snapshot <= '0;
    end else begin
      rx_snapshot <= snap_rx_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // A read right behind a write sees that write: CONFIG takes hwdata of the
  // data phase in progress, and BUSY includes the request being written.
  logic [23:0] config_value;
  logic [31:0] read_value;

  assign config_value = write_config ? hwdata[23:0] : {cfg_stall_cycles, cfg_watermark};

  always_comb begin
    case (word)
      WORD_ID:       read_value = ID_VALUE;
      WORD_CONFIG:   read_value = {8'b0, config_value};
      WORD_SNAPSHOT: read_value = {31'b0, busy | write_snapshot};
      WORD_STATUS:   read_value = {4'b0, core_snapshot[59:32]};
      WORD_EGRESS:   read_value = core_snapshot[31:0];
      10'h008:       read_value = rx_snapshot[PACKETS_BASE + 0  +: 32];
      10'h009:       read_value = rx_snapshot[DROPS_BASE   + 0  +: 32];
      10'h00A:       read_value = rx_snapshot[RUNTS_BASE   + 0  +: 32];
      10'h00C:       read_value = rx_snapshot[PACKETS_BASE + 32 +: 32];
      10'h00D:       read_value = rx_snapshot[DROPS_BASE   + 32 +: 32];
      10'h00E:       read_value = rx_snapshot[RUNTS_BASE   + 32 +: 32];
      10'h010:       read_value = rx_snapshot[PACKETS_BASE + 64 +: 32];
      10'h011:       read_value = rx_snapshot[DROPS_BASE   + 64 +: 32];
      10'h012:       read_value = rx_snapshot[RUNTS_BASE   + 64 +: 32];
      10'h014:       read_value = rx_snapshot[PACKETS_BASE + 96 +: 32];
      10'h015:       read_value = rx_snapshot[DROPS_BASE   + 96 +: 32];
      10'h016:       read_value = rx_snapshot[RUNTS_BASE   + 96 +: 32];
      default:       read_value = '0;
    endcase
  end

  // Registered for the data phase, and zero outside a read
  always_ff @(posedge hclk) begin
    if (reset) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_accept ? read_value : '0;
    end
  end

endmodule
