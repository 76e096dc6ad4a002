// =============================================================================
// reset_x_tb.sv : four-state reset check of the control outputs
// =============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real CORE_PERIOD  = 0.909;
  localparam real RX_PERIOD    = 1.25;
  localparam real HCLK_PERIOD  = 2.5;

  // Minimum reset length with all three clocks running
  localparam real RESET_NS     = 40.0;

  // tx_tvalid is low from the fourth core_clk edge after core_rst_n falls,
  // so the control outputs must be known from then on, well before release
  localparam int  KNOWN_FROM_EDGE  = 4;

  localparam int  IDLE_CYCLES      = 2000;
  localparam int  FINAL_CYCLES     = 500;
  localparam int  STALL_CYCLES     = 120;
  localparam int  PACKETS_PER_PORT = 5;
  localparam int  MIN_BYTES        = 64;
  localparam int  MAX_BYTES        = 256;
  localparam int  DRAIN_LIMIT      = 4000;
  localparam real WATCHDOG_NS      = 20000.0;
  localparam int  MAX_REPORTS      = 10;

  // Inputs change this long after a rising edge, and outputs are sampled
  // this long before one
  localparam real DRIVE_DELAY  = 0.05;
  localparam real SAMPLE_AHEAD = 0.02;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_SNAPSHOT = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_EGRESS   = 12'h010;
  localparam logic [11:0] REG_UNMAPPED = 12'h7F0;
  localparam logic [31:0] ID_VALUE     = 32'h4F4B_4D42;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_2060;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic           core_clk;
  logic           rx_clk;
  logic           hclk;
  logic           core_rst_n;
  logic           rx_rst_n;
  logic           hresetn;

  logic           rx0_tvalid, rx1_tvalid, rx2_tvalid, rx3_tvalid;
  logic [127:0]   rx0_tdata,  rx1_tdata,  rx2_tdata,  rx3_tdata;
  logic [15:0]    rx0_tkeep,  rx1_tkeep,  rx2_tkeep,  rx3_tkeep;
  logic           rx0_tlast,  rx1_tlast,  rx2_tlast,  rx3_tlast;
  logic [63:0]    rx0_tuser,  rx1_tuser,  rx2_tuser,  rx3_tuser;

  logic           tx_tvalid;
  logic           tx_tready;
  logic [255:0]   tx_tdata;
  logic [31:0]    tx_tkeep;
  logic           tx_tlast;
  logic [65:0]    tx_tuser;

  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [2:0]     ahb_hburst;
  logic [3:0]     ahb_hprot;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;

  logic           scan_en;
  logic           test_mode;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  okavango_mb dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx0_tvalid    (rx0_tvalid),
    .rx0_tdata     (rx0_tdata),
    .rx0_tkeep     (rx0_tkeep),
    .rx0_tlast     (rx0_tlast),
    .rx0_tuser     (rx0_tuser),
    .rx1_tvalid    (rx1_tvalid),
    .rx1_tdata     (rx1_tdata),
    .rx1_tkeep     (rx1_tkeep),
    .rx1_tlast     (rx1_tlast),
    .rx1_tuser     (rx1_tuser),
    .rx2_tvalid    (rx2_tvalid),
    .rx2_tdata     (rx2_tdata),
    .rx2_tkeep     (rx2_tkeep),
    .rx2_tlast     (rx2_tlast),
    .rx2_tuser     (rx2_tuser),
    .rx3_tvalid    (rx3_tvalid),
    .rx3_tdata     (rx3_tdata),
    .rx3_tkeep     (rx3_tkeep),
    .rx3_tlast     (rx3_tlast),
    .rx3_tuser     (rx3_tuser),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tuser      (tx_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Errors and the verdict
  // ===========================================================================

  string phase = "reset sequence";
  int    error_count;
  int    core_cycle;
  int    hclk_edges;
  int    release_cycle = -1;
  int    egress_packets;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns, core cycle %0d, %s: %s", $realtime, core_cycle, phase, message);
  endfunction

  // Checked outputs, each with its rule, samples and unknown samples
  localparam int OUT_TVALID    = 0;
  localparam int OUT_HREADYOUT = 1;
  localparam int OUT_HRESP     = 2;
  localparam int OUT_TLAST     = 3;
  localparam int OUT_TKEEP     = 4;
  localparam int OUT_TUSER     = 5;
  localparam int OUT_TDATA     = 6;
  localparam int OUT_HRDATA    = 7;
  localparam int OUTPUTS       = 8;

  string   out_name    [OUTPUTS] = '{"tx_tvalid", "ahb_hreadyout", "ahb_hresp", "tx_tlast", "tx_tkeep", "tx_tuser",
                                     "tx_tdata", "ahb_hrdata"};
  string   out_rule    [OUTPUTS] = '{"every core_clk cycle", "every hclk cycle", "every hclk cycle",
                                     "every beat, and before the first", "every beat, and before the first",
                                     "every beat, and before the first", "kept bytes, all before the first beat",
                                     "end of every read data phase"};
  int      out_samples [OUTPUTS];
  int      out_unknown [OUTPUTS];
  realtime out_last_x  [OUTPUTS];

  // Unknown cycles after release where the interface leaves an output free,
  // counted for information. scan_out is unspecified with scan_en low.
  int      idle_unknown [OUTPUTS];
  int      scan_unknown;

  function automatic void sample(input int index, input bit unknown, input string value);
    out_samples[index]++;
    if (unknown) begin
      out_unknown[index]++;
      out_last_x[index] = $realtime;
      if (out_unknown[index] <= MAX_REPORTS)
        fail($sformatf("%s unknown (%s)", out_name[index], value));
    end
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic finish_run();
    $display("");
    $display("%s%s%8s %8s", padded("output", 15), padded("must be known", 38), "samples", "unknown");
    for (int i = 0; i < OUTPUTS; i++)
      $display("%s%s%8d %8d", padded(out_name[i], 15), padded(out_rule[i], 38), out_samples[i], out_unknown[i]);
    $display("unknown where allowed, cycles after release: tx_tlast %0d, tx_tkeep %0d, tx_tuser %0d, tx_tdata %0d, ahb_hrdata %0d, scan_out %0d",
             idle_unknown[OUT_TLAST], idle_unknown[OUT_TKEEP], idle_unknown[OUT_TUSER], idle_unknown[OUT_TDATA],
             idle_unknown[OUT_HRDATA], scan_unknown);
    $display("egress packets %0d of %0d, core cycles %0d, last reset released at core cycle %0d",
             egress_packets, 4 * PACKETS_PER_PORT, core_cycle, release_cycle);
    for (int i = 0; i < OUTPUTS; i++)
      if (out_samples[i] == 0)
        fail($sformatf("%s was never sampled", out_name[i]));
    if (error_count == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $error("RESET SIM FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  event core_sample;
  event hclk_sample;

  task automatic run_clock(input real period, input real offset, input int which);
    #(offset);
    forever begin
      #(period / 2.0 - SAMPLE_AHEAD);
      if (which == 0)
        -> core_sample;
      else if (which == 2)
        -> hclk_sample;
      #(SAMPLE_AHEAD);
      case (which)
        0: core_clk = 1'b1;
        1: rx_clk   = 1'b1;
        default: hclk = 1'b1;
      endcase
      #(period / 2.0);
      case (which)
        0: core_clk = 1'b0;
        1: rx_clk   = 1'b0;
        default: hclk = 1'b0;
      endcase
    end
  endtask

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge hclk)
    hclk_edges++;

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Set by the first beat after a core reset
  bit beat_seen;

  // Known-ness of the bytes that tx_tkeep marks
  function automatic bit kept_unknown(input logic [255:0] data, input logic [31:0] keep);
    for (int b = 0; b < 32; b++)
      if (keep[b] && $isunknown(data[8*b +: 8]))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(core_sample) begin
    if (core_cycle >= KNOWN_FROM_EDGE) begin
      sample(OUT_TVALID, $isunknown(tx_tvalid), $sformatf("%b", tx_tvalid));
      if (release_cycle >= 0)
        scan_unknown += $isunknown(scan_out);
      if (core_rst_n === 1'b0 && tx_tvalid !== 1'b0)
        fail($sformatf("tx_tvalid %b while core_rst_n is low", tx_tvalid));
    end
    if (core_cycle >= KNOWN_FROM_EDGE && tx_tvalid === 1'b1) begin
      sample(OUT_TLAST, $isunknown(tx_tlast), $sformatf("%b", tx_tlast));
      sample(OUT_TKEEP, $isunknown(tx_tkeep), $sformatf("%h", tx_tkeep));
      sample(OUT_TUSER, $isunknown(tx_tuser), $sformatf("%h", tx_tuser));
      if (!$isunknown(tx_tkeep))
        sample(OUT_TDATA, kept_unknown(tx_tdata, tx_tkeep), $sformatf("%h under tkeep %h", tx_tdata, tx_tkeep));
    end else if (core_cycle >= KNOWN_FROM_EDGE && !beat_seen) begin
      // From the core reset to the first beat every field reads 0
      sample(OUT_TLAST, $isunknown(tx_tlast), $sformatf("%b", tx_tlast));
      sample(OUT_TKEEP, $isunknown(tx_tkeep), $sformatf("%h", tx_tkeep));
      sample(OUT_TUSER, $isunknown(tx_tuser), $sformatf("%h", tx_tuser));
      sample(OUT_TDATA, $isunknown(tx_tdata), $sformatf("%h before the first beat", tx_tdata));
    end else if (release_cycle >= 0) begin
      idle_unknown[OUT_TLAST] += $isunknown(tx_tlast);
      idle_unknown[OUT_TKEEP] += $isunknown(tx_tkeep);
      idle_unknown[OUT_TUSER] += $isunknown(tx_tuser);
      idle_unknown[OUT_TDATA] += $isunknown(tx_tdata);
    end
    if (core_rst_n === 1'b0)
      beat_seen = 1'b0;
    else if (tx_tvalid === 1'b1)
      beat_seen = 1'b1;
  end

  // The slave takes hresetn directly, so its outputs are checked from the
  // first hclk edge on
  always @(hclk_sample) begin
    if (hclk_edges > 0) begin
      sample(OUT_HREADYOUT, $isunknown(ahb_hreadyout), $sformatf("%b", ahb_hreadyout));
      sample(OUT_HRESP, $isunknown(ahb_hresp), $sformatf("%b", ahb_hresp));
    end
    if (release_cycle >= 0)
      idle_unknown[OUT_HRDATA] += $isunknown(ahb_hrdata);
  end

  // ===========================================================================
  // Egress sink and monitor
  // ===========================================================================

  int ready_mode;       // 0 low, 1 high, 2 random

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    case (ready_mode)
      0: tx_tready = 1'b0;
      1: tx_tready = 1'b1;
      default: tx_tready = ($urandom_range(99) < 75);
    endcase
  end

  int          egress_next [4];
  bit          in_packet;
  int          out_port;
  int          out_beat;
  int          out_beats;
  int          out_bytes;

  logic [63:0] sent_ts    [4][PACKETS_PER_PORT];
  int          sent_bytes [4][PACKETS_PER_PORT];

  // Beats and fields as the interface specification gives them, enough to
  // show that the traffic went through
  always @(core_sample) begin
    if (release_cycle >= 0 && tx_tvalid === 1'b1 && tx_tready === 1'b1 && !$isunknown({tx_tuser, tx_tlast, tx_tkeep})) begin
      if (!in_packet) begin
        out_port = tx_tuser[65:64];
        if (egress_next[out_port] >= PACKETS_PER_PORT
            || tx_tuser[63:0] !== sent_ts[out_port][egress_next[out_port]]) begin
          fail($sformatf("egress packet from port %0d with ts %h is not the next one sent", out_port, tx_tuser[63:0]));
          out_bytes = 64;
        end else begin
          out_bytes = sent_bytes[out_port][egress_next[out_port]];
        end
        egress_next[out_port]++;
        out_beats = (out_bytes + 31) / 32;
        out_beat  = 0;
        in_packet = 1'b1;
      end else if (tx_tuser !== '0) begin
        fail($sformatf("tuser %h on beat %0d", tx_tuser, out_beat));
      end
      if (tx_tlast !== (out_beat == out_beats - 1))
        fail($sformatf("tlast %b on beat %0d of %0d", tx_tlast, out_beat, out_beats));
      if (tx_tlast) begin
        if (tx_tkeep !== 32'((33'd1 << (out_bytes - 32 * out_beat)) - 1))
          fail($sformatf("last beat tkeep %h for %0d bytes", tx_tkeep, out_bytes));
        in_packet = 1'b0;
        egress_packets++;
      end
      out_beat++;
    end
  end

  // ===========================================================================
  // Ingress drivers
  // ===========================================================================

  logic [3:0]   drive_valid;
  logic [127:0] drive_data [4];
  logic [15:0]  drive_keep [4];
  logic [3:0]   drive_last;
  logic [63:0]  drive_user [4];

  assign rx0_tvalid = drive_valid[0];
  assign rx1_tvalid = drive_valid[1];
  assign rx2_tvalid = drive_valid[2];
  assign rx3_tvalid = drive_valid[3];
  assign rx0_tdata  = drive_data[0];
  assign rx1_tdata  = drive_data[1];
  assign rx2_tdata  = drive_data[2];
  assign rx3_tdata  = drive_data[3];
  assign rx0_tkeep  = drive_keep[0];
  assign rx1_tkeep  = drive_keep[1];
  assign rx2_tkeep  = drive_keep[2];
  assign rx3_tkeep  = drive_keep[3];
  assign rx0_tlast  = drive_last[0];
  assign rx1_tlast  = drive_last[1];
  assign rx2_tlast  = drive_last[2];
  assign rx3_tlast  = drive_last[3];
  assign rx0_tuser  = drive_user[0];
  assign rx1_tuser  = drive_user[1];
  assign rx2_tuser  = drive_user[2];
  assign rx3_tuser  = drive_user[3];

  task automatic port_idle(input int port);
    drive_valid[port] = 1'b0;
    drive_data[port]  = '0;
    drive_keep[port]  = '0;
    drive_last[port]  = 1'b0;
    drive_user[port]  = '0;
  endtask

  task automatic rx_edge();
    @(posedge rx_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_beat(input int port, input logic [127:0] data, input logic [15:0] keep, input logic last,
                           input logic [63:0] user);
    rx_edge();
    drive_valid[port] = 1'b1;
    drive_data[port]  = data;
    drive_keep[port]  = keep;
    drive_last[port]  = last;
    drive_user[port]  = user;
  endtask

  task automatic send_packet(input int port, input int bytes, input logic [63:0] timestamp);
    int beats;
    beats = (bytes + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      logic [15:0] keep;
      keep = (beat == beats - 1) ? 16'((17'd1 << (bytes - 16 * beat)) - 1) : 16'hFFFF;
      send_beat(port, {$urandom, $urandom, $urandom, $urandom}, keep, beat == beats - 1,
                beat == 0 ? timestamp : 64'd0);
    end
    rx_edge();
    port_idle(port);
  endtask

  // After the rx reset each port discards up to its first last beat
  task automatic send_flush_beat(input int port);
    send_beat(port, '0, 16'hFFFF, 1'b1, 64'd0);
    rx_edge();
    port_idle(port);
  endtask

  task automatic send_burst(input int port);
    logic [63:0] timestamp;
    timestamp = 64'h0000_0100_0000_0000 + 64'(port);
    for (int k = 0; k < PACKETS_PER_PORT; k++) begin
      timestamp += 64'($urandom_range(400, 100));
      sent_ts[port][k]    = timestamp;
      sent_bytes[port][k] = $urandom_range(MAX_BYTES, MIN_BYTES);
    end
    for (int k = 0; k < PACKETS_PER_PORT; k++) begin
      repeat ($urandom_range(2)) rx_edge();
      send_packet(port, sent_bytes[port][k], sent_ts[port][k]);
    end
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // The slave has no wait states, so HREADY stays high
  assign ahb_hready = 1'b1;

  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic bus_address(input logic [11:0] address, input logic write);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = '0;
  endtask

  // Read data is taken just before the edge that ends the data phase
  task automatic bus_data(input logic [11:0] address, output logic [31:0] data);
    @(hclk_sample);
    data = ahb_hrdata;
    sample(OUT_HRDATA, $isunknown(data), $sformatf("%h read from %h", data, address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_edge();
    bus_address(address, 1'b0);
    bus_edge();
    bus_idle();
    bus_data(address, data);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    bus_edge();
    bus_address(address, 1'b1);
    bus_edge();
    bus_idle();
    ahb_hwdata = value;
    bus_edge();
    ahb_hwdata = '0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected)
      fail($sformatf("read %h from %h, expected %h", data, address, expected));
  endtask

  task automatic read_all_registers();
    logic [31:0] data;
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_CONFIG, CONFIG_VALUE);
    bus_read(REG_SNAPSHOT, data);
    bus_read(REG_STATUS, data);
    bus_read(REG_EGRESS, data);
    for (int p = 0; p < 4; p++)
      for (int which = 0; which < 3; which++)
        bus_read(12'(32'h020 + 32'h10 * p + 4 * which), data);
    expect_read(REG_UNMAPPED, 32'h0);
  endtask

  task automatic snapshot();
    logic [31:0] data;
    int polls;
    bus_write(REG_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      bus_read(REG_SNAPSHOT, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 100);
    if (data[0] !== 1'b0)
      fail("SNAPSHOT BUSY still set after 100 reads");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The design's assertions stay off until every domain has been reset
  initial $assertoff;

  task automatic start_up();
    core_clk   = 1'b0;
    rx_clk     = 1'b0;
    hclk       = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    tx_tready  = 1'b0;
    ready_mode = 0;
    bus_idle();
    for (int p = 0; p < 4; p++)
      port_idle(p);

    fork
      run_clock(CORE_PERIOD, $urandom_range(999) * CORE_PERIOD / 1000.0, 0);
      run_clock(RX_PERIOD, $urandom_range(999) * RX_PERIOD / 1000.0, 1);
      run_clock(HCLK_PERIOD, $urandom_range(999) * HCLK_PERIOD / 1000.0, 2);
    join_none

    // Every reset held for its minimum length once all clocks run, then
    // released in an order drawn from the seed. hresetn is released on an
    // hclk edge together with a read, which must be served.
    #(2.0 * HCLK_PERIOD + RESET_NS);
    begin
      int order;
      order = $urandom_range(2);
      for (int k = 0; k < 3; k++) begin
        #($urandom_range(400) / 100.0);
        case ((order + k) % 3)
          0: core_rst_n = 1'b1;
          1: rx_rst_n = 1'b1;
          default: begin
            logic [31:0] data;
            bus_edge();
            hresetn = 1'b1;
            bus_address(REG_ID, 1'b0);
            bus_edge();
            bus_idle();
            bus_data(REG_ID, data);
            if (data !== ID_VALUE)
              fail($sformatf("read %h from ID in the first cycle after hresetn, expected %h", data, ID_VALUE));
          end
        endcase
      end
    end
    release_cycle = core_cycle;
    $asserton;
    $display("resets released, the last at %0.3f ns (core cycle %0d): tx_tvalid %b, ahb_hreadyout %b, ahb_hresp %b",
             $realtime, release_cycle, tx_tvalid, ahb_hreadyout, ahb_hresp);
    for (int i = 0; i <= OUT_HRESP; i++)
      if (out_unknown[i] > 0)
        $display("%s last unknown at %0.3f ns, before the release", out_name[i], out_last_x[i]);
  endtask

  initial begin
    start_up();

    phase = "idle";
    ready_mode = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "registers";
    read_all_registers();

    // Spill mode starts after tx_tready has been low for 32 cycles
    phase = "traffic";
    ready_mode = 0;
    fork
      begin
        send_flush_beat(0);
        send_burst(0);
      end
      begin
        send_flush_beat(1);
        send_burst(1);
      end
      begin
        send_flush_beat(2);
        send_burst(2);
      end
      begin
        send_flush_beat(3);
        send_burst(3);
      end
      begin
        repeat (STALL_CYCLES) @(posedge core_clk);
        ready_mode = 2;
      end
    join
    begin
      int waited;
      waited = 0;
      while (egress_packets < 4 * PACKETS_PER_PORT && waited < DRAIN_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
    end
    ready_mode = 1;
    repeat (200) @(posedge core_clk);
    if (egress_packets != 4 * PACKETS_PER_PORT)
      fail($sformatf("%0d egress packets, expected %0d", egress_packets, 4 * PACKETS_PER_PORT));

    // The stall must have put packets into the spill, or the burst left the
    // run and prefetch logic untried
    phase = "snapshot";
    snapshot();
    begin
      logic [31:0] status;
      bus_read(REG_STATUS, status);
      $display("STATUS %h after the burst, most runs open %0d", status, status[19:16]);
      if (status[19:16] === 4'd0)
        fail("the stall opened no run in the spill");
    end
    expect_read(REG_EGRESS, 32'(4 * PACKETS_PER_PORT));
    for (int p = 0; p < 4; p++) begin
      expect_read(12'(32'h020 + 32'h10 * p), 32'(PACKETS_PER_PORT));
      expect_read(12'(32'h024 + 32'h10 * p), 32'd1);
      expect_read(12'(32'h028 + 32'h10 * p), 32'd0);
    end
    read_all_registers();

    phase = "final idle";
    repeat (FINAL_CYCLES) @(posedge core_clk);
    finish_run();
  end

endmodule
