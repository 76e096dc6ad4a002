// =============================================================================
// okavango_mb_tb.sv : self-checking top-level testbench
// =============================================================================

module okavango_mb_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int  ORDER_DISTANCE  = 24;
  localparam int  MAX_RECORDS     = 65536;
  localparam int  MAX_DEPARTURES  = 65536;
  localparam int  MAX_CYCLES      = 131072;
  localparam int  MAX_WINDOWS     = 64;
  localparam int  MAX_ERRORS      = 20;
  localparam real RX_PERIOD       = 1.25;
  localparam real HCLK_PERIOD     = 2.5;
  localparam real RESET_MIN_NS    = 40.0;
  localparam real WATCHDOG_NS     = 120000.0;

  // Inputs change this long after a rising edge, and outputs are sampled this
  // long before one, so that no simulator's ordering of one time step matters
  localparam real DRIVE_DELAY     = 0.05;
  localparam real SAMPLE_AHEAD    = 0.02;

  // Idle rx_clk cycles before the last beat of a packet flagged as paused
  localparam int  PAUSE_CYCLES    = 24;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_SNAPSHOT = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_EGRESS   = 12'h010;

  localparam logic [31:0] ID_VALUE       = 32'h4F4B_4D42;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_2060;
  localparam logic [31:0] CONFIG_MASK    = 32'h00FF_FFFF;
  localparam logic [31:0] CONFIG_NEVER   = 32'h00FF_FFFF;
  localparam logic [31:0] CONFIG_FAST    = 32'h0000_0860;

  // Nine of the 48 run pages stay set aside, so an empty spill reads 39. A
  // placement leaves RESERVE_PAGES unreserved, and a packet takes at most
  // LARGEST_PAGES.
  localparam int          FREE_PAGES_EMPTY = 39;
  localparam int          RESERVE_PAGES    = 8;
  localparam int          LARGEST_PAGES    = 6;
  localparam logic [31:0] STATUS_IDLE      = 32'(FREE_PAGES_EMPTY) << 8;

  localparam int EXPECT_NONE  = 0;
  localparam int EXPECT_MUST  = 1;
  localparam int EXPECT_MAY   = 2;
  localparam int EXPECT_NEVER = 3;

  localparam int FATE_OPEN    = 0;
  localparam int FATE_LEFT    = 1;
  localparam int FATE_DROPPED = 2;
  localparam int FATE_CUT     = 3;
  localparam int FATE_LOST    = 4;

  // Counter that a packet's last beat adds to
  localparam int COUNT_NONE    = 0;
  localparam int COUNT_FATE    = 1;    // PACKETS if committed, DROPS if it found no room
  localparam int COUNT_RUNT    = 2;
  localparam int COUNT_DROP    = 3;
  localparam int COUNT_EITHER  = 4;    // PACKETS or DROPS, the interface leaves it open
  localparam int COUNT_UNKNOWN = 5;    // its port's counters are not compared
  localparam int COUNT_SHORT   = 6;    // RUNTS if it found room, DROPS if not
  localparam int COUNT_ANY     = 7;    // any one counter, or none
  localparam int COUNT_GONE    = 8;    // DROPS, or none

  string test_name;
  bit    trace;
  real   core_period;
  real   core_high;
  real   core_low;
  real   order_distance_ns;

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

  // The synchronized resets hold random values until two edges after the pins
  // fall, so assertions stay off until every domain has been through reset
  initial $assertoff;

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

  int    error_count;
  string first_error;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns [%s]: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (error_count >= MAX_ERRORS)
      finish_run();
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  int core_cycle;
  int rx_cycle;
  int hclk_cycle;

  event core_sample;
  event rx_sample;
  event hclk_sample;

  task automatic run_core_clock();
    forever begin
      #(core_low - SAMPLE_AHEAD);
      -> core_sample;
      #(SAMPLE_AHEAD) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  endtask

  task automatic run_rx_clock(input real offset);
    #(offset);
    forever begin
      #(RX_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> rx_sample;
      #(SAMPLE_AHEAD) rx_clk = 1'b1;
      #(RX_PERIOD / 2.0) rx_clk = 1'b0;
    end
  endtask

  task automatic run_hclk(input real offset);
    #(offset);
    forever begin
      #(HCLK_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> hclk_sample;
      #(SAMPLE_AHEAD) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  endtask

  always @(posedge rx_clk)   rx_cycle++;
  always @(hclk_sample)      hclk_cycle++;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic rx_cycles(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // ===========================================================================
  // Payload
  // ===========================================================================

  function automatic logic [31:0] payload_word(input logic [31:0] seed, input logic [31:0] index);
    logic [31:0] x;
    x = seed * 32'h9E37_79B1 + index * 32'h85EB_CA77 + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // ===========================================================================
  // Packet table
  // ===========================================================================

  // Records of the traffic file, one packet each
  logic [127:0] records [MAX_RECORDS];
  int           record_count;

  int           pk_port       [MAX_RECORDS];
  int           pk_gap        [MAX_RECORDS];
  int           pk_length     [MAX_RECORDS];
  int           pk_phase      [MAX_RECORDS];
  logic [7:0]   pk_flags      [MAX_RECORDS];
  logic [63:0]  pk_timestamp  [MAX_RECORDS];
  int           pk_expect     [MAX_RECORDS];
  int           pk_count      [MAX_RECORDS];
  int           pk_fate       [MAX_RECORDS];
  bit           pk_lost       [MAX_RECORDS];
  bit           pk_matched    [MAX_RECORDS];
  int           pk_first_edge [MAX_RECORDS];
  int           pk_last_edge  [MAX_RECORDS];
  realtime      pk_start_time [MAX_RECORDS];
  realtime      pk_commit_time[MAX_RECORDS];
  int           pk_commit_cycle[MAX_RECORDS];
  realtime      pk_depart_time[MAX_RECORDS];
  int           pk_first_cycle[MAX_RECORDS];
  int           pk_last_cycle [MAX_RECORDS];

  // Records of each port in sending order
  int           port_records  [4][MAX_RECORDS];
  int           port_record_count [4];

  // Sent packets of each port that have not left yet
  int           port_queue    [4][MAX_RECORDS];
  int           queue_head    [4];
  int           queue_tail    [4];

  // Packets that must still leave, and packets sent since the last core reset
  int           must_outstanding;
  int           egress_left;
  realtime      rx_epoch_start;
  int           extra_drops   [4];

  // Set where the bench finds the falls of each port itself
  bit           falls_tracked;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '1;
    $readmemh(path, records);
    record_count = 0;
    for (int p = 0; p < 4; p++)
      port_record_count[p] = 0;
    while (record_count < MAX_RECORDS && records[record_count][127:120] != 8'hFF) begin
      int id;
      id = record_count;
      pk_port[id]      = records[id][121:120];
      pk_gap[id]       = records[id][119:104];
      pk_length[id]    = records[id][103:92];
      pk_phase[id]     = records[id][79:72];
      pk_flags[id]     = records[id][71:64];
      pk_timestamp[id] = records[id][63:0];
      pk_expect[id]    = EXPECT_NONE;
      pk_count[id]     = COUNT_NONE;
      pk_fate[id]      = FATE_OPEN;
      pk_lost[id]      = 1'b0;
      pk_matched[id]   = 1'b0;
      port_records[pk_port[id]][port_record_count[pk_port[id]]] = id;
      port_record_count[pk_port[id]]++;
      record_count++;
    end
    if (record_count == 0)
      fail($sformatf("no packets read from %s", path));
    $display("case %s: %0d packets", path, record_count);
  endtask

  // ===========================================================================
  // Replayed stimulus
  // ===========================================================================

  // Clock offsets, start-up reset delays and tx_tready of a recorded run, so
  // that its traffic meets the block exactly as it did then
  localparam int MAX_REPLAY_WORDS = 512;
  localparam int REPLAY_READY_WORD = 6;

  logic [31:0] replay_words [MAX_REPLAY_WORDS];
  bit          replay_on;
  int          replay_cycles;

  task automatic load_replay(input string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < MAX_REPLAY_WORDS; i++)
      replay_words[i] = '0;
    $readmemh(path, replay_words);
    replay_cycles = replay_words[0];
    if (replay_cycles <= 0 || replay_cycles > 32 * (MAX_REPLAY_WORDS - REPLAY_READY_WORD))
      fail($sformatf("no replay read from %s", path));
    replay_on = 1'b1;
  endtask

  // tx_tready stays high after the recording ends
  function automatic bit replay_ready(input int cycle);
    if (cycle >= replay_cycles)
      return 1'b1;
    return replay_words[REPLAY_READY_WORD + cycle / 32][cycle % 32];
  endfunction

  // Start-up delay number `index` (0 to 4), in thousandths of a period or
  // units of 10 ps as the caller scales it. +start_draws=HEX gives all five,
  // ten bits each from draw 0 up, as printed by an earlier run.
  logic [49:0] start_given;
  logic [49:0] start_taken;
  bit          start_fixed;

  function automatic int start_draw(input int index);
    int value;
    if (replay_on)
      value = int'(replay_words[1 + index]);
    else if (start_fixed)
      value = int'(start_given[10 * index +: 10]);
    else
      value = int'($urandom_range(999));
    start_taken[10 * index +: 10] = 10'(value);
    return value;
  endfunction

  // ===========================================================================
  // Reset events
  // ===========================================================================

  // rx resets in rx_clk edges (edge n after an event has rx_cycle = event + n),
  // core resets in time
  localparam int  MAX_RESETS = 64;
  localparam int  NEVER_EDGE = 32'h4000_0000;
  localparam real CORE_RESET_WINDOW = 10.0;

  int      rx_fall_edge    [MAX_RESETS];
  int      rx_rise_edge    [MAX_RESETS];
  int      rx_reset_count;
  realtime core_fall_time  [MAX_RESETS];
  realtime core_rise_time  [MAX_RESETS];
  int      core_reset_count;
  bit      discard_pending [4];
  bit      discard_maybe   [4];

  // ===========================================================================
  // Ingress drivers
  // ===========================================================================

  int           bench_phase;
  bit           port_hold      [4];
  int           driver_position[4];
  int           driver_id      [4];
  int           driver_beat    [4];
  int           driver_gap     [4];
  int           driver_pause   [4];
  bit           driver_busy    [4];

  logic [3:0]   drive_valid;
  logic [127:0] drive_data [4];
  logic [15:0]  drive_keep [4];
  logic [3:0]   drive_last;
  logic [63:0]  drive_user [4];
  int           drive_id   [4];
  int           drive_beat [4];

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

  function automatic bit port_pending(input int port, input int phase);
    int position;
    position = driver_position[port];
    if (driver_busy[port])
      return 1'b1;
    return position < port_record_count[port] && pk_phase[port_records[port][position]] <= phase;
  endfunction

  function automatic bit ports_idle(input int phase);
    for (int p = 0; p < 4; p++)
      if (port_pending(p, phase))
        return 1'b0;
    return 1'b1;
  endfunction

  // Fate and count of a packet once its last beat has been sampled, from
  // the interface specification, sections Admission and Resets
  function automatic void packet_sent(input int id);
    int      port;
    int      expectation;
    int      count;
    int      first_edge;
    int      last_edge;
    bit      discarded;
    realtime first_time;
    realtime last_time;
    realtime fall;
    realtime rise;
    port       = pk_port[id];
    first_edge = pk_first_edge[id];
    last_edge  = pk_last_edge[id];
    first_time = pk_start_time[id];
    last_time  = pk_commit_time[id];

    // Only a packet that found room up to its last beat is a runt; one
    // that may have found its FIFO full may be counted as a drop instead
    if (pk_length[id] < 64) begin
      expectation = EXPECT_NEVER;
      count       = pk_flags[id][0] ? COUNT_SHORT : COUNT_RUNT;
    end else if (pk_length[id] > 1536) begin
      expectation = EXPECT_NEVER;
      count       = COUNT_DROP;
    end else begin
      expectation = pk_flags[id][0] ? EXPECT_MAY : EXPECT_MUST;
      count       = COUNT_FATE;
    end

    // rx reset: a last beat up to three edges after the pin falls may still
    // commit, later ones are ignored until the domain leaves reset two or
    // three edges after the pin rises; the counters restart then anyway
    for (int k = 0; k < rx_reset_count; k++) begin
      if (last_edge > rx_fall_edge[k] && last_edge <= rx_rise_edge[k] + 1) begin
        if (last_edge - rx_fall_edge[k] <= 3 && expectation != EXPECT_NEVER)
          expectation = EXPECT_MAY;
        else
          expectation = EXPECT_NEVER;
        count = COUNT_NONE;
      end
    end
    discarded = 1'b0;
    if (rx_reset_count > 0 && last_edge > rx_rise_edge[rx_reset_count - 1] + 1) begin
      if (discard_pending[port]) begin
        discarded = 1'b1;
        discard_pending[port] = 1'b0;
        expectation = EXPECT_NEVER;
        if (last_edge - rx_rise_edge[rx_reset_count - 1] <= 3) begin
          count = COUNT_UNKNOWN;
          discard_maybe[port] = 1'b1;
        end else begin
          count = COUNT_DROP;
        end
      end else if (discard_maybe[port]) begin
        discarded = 1'b1;
        discard_maybe[port] = 1'b0;
        if (expectation != EXPECT_NEVER)
          expectation = EXPECT_MAY;
        count = COUNT_UNKNOWN;
      end
    end

    // Core reset: the rx side of each FIFO is flushed from a point within
    // 10 ns of the pin falling until one within 10 ns of it rising. A packet
    // in progress when the flush begins counts one drop, one inside it none,
    // and one still in progress when it ends one drop. Only a packet that
    // starts 10 ns after the release is sure to be admitted as usual.
    for (int k = 0; k < core_reset_count; k++) begin
      fall = core_fall_time[k];
      rise = core_rise_time[k];
      if (last_time < fall || first_time >= rise + CORE_RESET_WINDOW)
        continue;
      if (first_time < rise)
        expectation = EXPECT_NEVER;
      else if (expectation != EXPECT_NEVER)
        expectation = EXPECT_MAY;
      if (discarded || count == COUNT_NONE || count == COUNT_UNKNOWN)
        continue;
      if (last_time < fall + CORE_RESET_WINDOW || first_time >= rise)
        count = COUNT_ANY;
      else if (first_time < fall || last_time >= rise + CORE_RESET_WINDOW)
        count = COUNT_DROP;
      else if (first_time < fall + CORE_RESET_WINDOW || last_time >= rise)
        count = COUNT_GONE;
      else
        count = COUNT_NONE;
    end

    // A last beat sampled just before core_rst_n falls is recorded after the
    // fall, when lose_committed has already run, so it is lost here instead
    if (core_reset_count > 0 && last_time < core_fall_time[core_reset_count - 1]
        && $realtime >= core_fall_time[core_reset_count - 1]) begin
      if (count == COUNT_FATE && expectation != EXPECT_MUST)
        count = COUNT_EITHER;
      expectation = EXPECT_NEVER;
      pk_lost[id] = 1'b1;
      pk_fate[id] = FATE_LOST;
    end

    pk_expect[id] = expectation;
    pk_count[id]  = count;
    if (trace)
      $display("%0.3f sent %s, edges %0d to %0d, expect %0d, count %0d", $realtime, describe(id), first_edge, last_edge,
               expectation, count);
    if (expectation == EXPECT_MUST)
      must_outstanding++;
    if (falls_tracked)
      note_commit(id);
    port_queue[port][queue_tail[port]] = id;
    queue_tail[port]++;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_driver
    always @(posedge rx_clk) begin
      realtime edge_time;
      int      edge_cycle;
      edge_time  = $realtime;
      edge_cycle = core_cycle;
      #(DRIVE_DELAY / 2.0);

      // Beat sampled at this edge
      if (drive_valid[p] && drive_id[p] >= 0) begin
        if (drive_beat[p] == 0) begin
          pk_start_time[drive_id[p]] = edge_time;
          pk_first_edge[drive_id[p]] = rx_cycle;
        end
        if (drive_last[p]) begin
          pk_commit_time[drive_id[p]]  = edge_time;
          pk_commit_cycle[drive_id[p]] = edge_cycle;
          pk_last_edge[drive_id[p]]    = rx_cycle;
          packet_sent(drive_id[p]);
        end
      end

      #(DRIVE_DELAY / 2.0);

      // Next record of this port
      if (!driver_busy[p] && !port_hold[p] && driver_position[p] < port_record_count[p]) begin
        int id;
        id = port_records[p][driver_position[p]];
        if (pk_phase[id] <= bench_phase) begin
          driver_id[p]   = id;
          driver_beat[p] = 0;
          driver_gap[p]  = pk_gap[id];
          driver_pause[p] = pk_flags[id][2] ? PAUSE_CYCLES : 0;
          driver_busy[p] = 1'b1;
          driver_position[p]++;
        end
      end

      // A paused packet idles before its last beat
      if (driver_busy[p] && driver_gap[p] == 0 && driver_pause[p] > 0
          && driver_beat[p] == (pk_length[driver_id[p]] + 15) / 16 - 1) begin
        driver_pause[p]--;
        drive_valid[p] = 1'b0;
        drive_data[p]  = {$urandom, $urandom, $urandom, $urandom};
        drive_keep[p]  = 16'($urandom);
        drive_last[p]  = 1'($urandom);
        drive_user[p]  = {$urandom, $urandom};
      end else if (driver_busy[p] && driver_gap[p] == 0) begin
        int          id;
        int          beats;
        int          beat;
        logic [127:0] data;
        id    = driver_id[p];
        beat  = driver_beat[p];
        beats = (pk_length[id] + 15) / 16;
        for (int w = 0; w < 4; w++)
          data[32*w +: 32] = payload_word(id + 1, 4 * beat + w);
        drive_valid[p] = 1'b1;
        drive_data[p]  = data;
        // tkeep counts on the last beat only and tuser on the first only
        drive_keep[p]  = (beat == beats - 1) ? 16'((17'd1 << (pk_length[id] - 16 * beat)) - 1) : 16'($urandom);
        drive_last[p]  = (beat == beats - 1);
        drive_user[p]  = (beat == 0) ? pk_timestamp[id] : {$urandom, $urandom};
        drive_id[p]    = id;
        drive_beat[p]  = beat;
        if (beat == beats - 1)
          driver_busy[p] = 1'b0;
        else
          driver_beat[p] = beat + 1;
      end else begin
        if (driver_busy[p])
          driver_gap[p]--;
        // Idle beats carry noise: only TVALID qualifies them
        drive_valid[p] = 1'b0;
        drive_data[p]  = {$urandom, $urandom, $urandom, $urandom};
        drive_keep[p]  = 16'($urandom);
        drive_last[p]  = 1'($urandom);
        drive_user[p]  = {$urandom, $urandom};
      end
    end
  end

  task automatic set_phase(input int phase);
    @(negedge rx_clk);
    bench_phase = phase;
  endtask

  // Skips the records of earlier phases, so that one part of a case can run
  // on its own
  task automatic start_at_phase(input int phase);
    for (int p = 0; p < 4; p++)
      while (driver_position[p] < port_record_count[p] && pk_phase[port_records[p][driver_position[p]]] < phase)
        driver_position[p]++;
  endtask

  task automatic wait_ports_idle(input int phase, input int limit_cycles);
    int waited;
    waited = 0;
    while (!ports_idle(phase)) begin
      @(posedge rx_clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("ports still sending phase %0d after %0d rx_clk cycles", phase, limit_cycles));
        return;
      end
    end
    // The last beat is sampled one edge after it was driven
    rx_cycles(2);
  endtask

  // ===========================================================================
  // Egress sink
  // ===========================================================================

  localparam int READY_LOW      = 0;
  localparam int READY_HIGH     = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_REPLAY   = 3;
  localparam int READY_UNTIL    = 4;    // high until ready_stop_id offers its first beat
  localparam int READY_PERIODIC = 5;    // low in the last ready_low cycles of every ready_period
  localparam int READY_SPELLS   = 6;    // low for 20 to 420 cycles a third of the time, else high for 50 to 350

  int  ready_mode;
  int  ready_percent;
  int  ready_period;
  int  ready_low = 1;
  int  ready_stop_id;
  int  spell_left;
  bit  spell_high;

  // tx_tready set here is sampled at the next edge, cycle core_cycle + 1
  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    case (ready_mode)
      READY_LOW:      tx_tready = 1'b0;
      READY_HIGH:     tx_tready = 1'b1;
      READY_REPLAY:   tx_tready = replay_ready(core_cycle + 1);
      READY_PERIODIC: tx_tready = ((core_cycle + ready_low) % ready_period) >= ready_low;
      READY_SPELLS: begin
        if (spell_left <= 0) begin
          spell_high = $urandom_range(2) != 0;
          spell_left = spell_high ? $urandom_range(350, 50) : $urandom_range(420, 20);
        end
        spell_left--;
        tx_tready = spell_high;
      end
      READY_UNTIL: begin
        if (tx_tvalid === 1'b1 && tx_tuser === {2'(pk_port[ready_stop_id]), pk_timestamp[ready_stop_id]}) begin
          tx_tready  = 1'b0;
          ready_mode = READY_LOW;
        end else begin
          tx_tready = 1'b1;
        end
      end
      default: tx_tready = ($urandom_range(99) < ready_percent);
    endcase
  end

  task automatic set_ready(input int mode, input int percent = 100);
    @(posedge core_clk);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  // ===========================================================================
  // Egress monitor and scoreboard
  // ===========================================================================

  bit           checks_on;
  bit           in_packet;
  bit           resync;
  int           out_id;
  int           out_beat;
  int           egress_beats;
  bit           beat_at_cycle  [MAX_CYCLES];
  bit           ready_at_cycle [MAX_CYCLES];
  realtime      lost_grace_end;

  // Egress beats since the last core reset, for beat R of the ordering rule
  realtime      beat_time [MAX_CYCLES];
  int           beat_index;
  int           previous_beats;

  realtime      departure_time [MAX_DEPARTURES];
  realtime      departure_mark [MAX_DEPARTURES];
  logic [63:0]  departure_ts   [MAX_DEPARTURES];
  int           departure_port [MAX_DEPARTURES];
  int           departure_id   [MAX_DEPARTURES];
  int           departure_count;

  logic         last_stall;
  logic [255:0] last_data;
  logic [31:0]  last_keep;
  logic         last_tlast;
  logic [65:0]  last_user;

  function automatic string describe(input int id);
    return $sformatf("packet %0d (port %0d, ts %h, %0d B)", id, pk_port[id], pk_timestamp[id], pk_length[id]);
  endfunction

  // A packet from a port whose timestamps fall in its phase has no ordering
  // guarantee against other ports
  function automatic bit unordered(input int id);
    return pk_flags[id][1];
  endfunction

  // Falls found by the bench itself. A port loses the ordering guarantee
  // against other ports from the commit of a packet whose timestamp is lower
  // than its port's previous one until every packet committed by then has
  // left (interface specification, section Format). An order fault between
  // ports is judged once the fates are known: it stands unless the newer
  // packet left inside a window of the port of either packet.
  localparam int MAX_FALLS    = 1024;
  localparam int MAX_DEFERRED = 65536;

  bit          port_sent_any  [4];
  logic [63:0] port_last_ts   [4];
  int          commit_ids     [MAX_RECORDS];
  int          commit_total;
  int          fall_port      [MAX_FALLS];
  realtime     fall_open      [MAX_FALLS];
  int          fall_ordinal   [MAX_FALLS];
  realtime     fall_close     [MAX_FALLS];
  int          fall_count;
  int          deferred_older [MAX_DEFERRED];
  int          deferred_newer [MAX_DEFERRED];
  int          deferred_count;

  function automatic void note_commit(input int id);
    int port;
    port = pk_port[id];
    commit_ids[commit_total] = id;
    if (port_sent_any[port] && pk_timestamp[id] < port_last_ts[port]) begin
      if (fall_count < MAX_FALLS) begin
        fall_port[fall_count]    = port;
        fall_open[fall_count]    = pk_commit_time[id];
        fall_ordinal[fall_count] = commit_total;
        fall_count++;
      end else begin
        fail($sformatf("more than %0d falls", MAX_FALLS));
      end
    end
    port_sent_any[port] = 1'b1;
    port_last_ts[port]  = pk_timestamp[id];
    commit_total++;
  endfunction

  function automatic bit in_fall_window(input int port, input realtime at);
    for (int w = 0; w < fall_count; w++)
      if (fall_port[w] == port && fall_open[w] <= at && at <= fall_close[w])
        return 1'b1;
    return 1'b0;
  endfunction

  // Finds the sent packet of `port` with timestamp `ts`. Packets queued ahead
  // of it can no longer leave, because one port's packets keep their order,
  // also where its timestamps fall.
  function automatic int match_packet(input int port, input logic [63:0] ts);
    int found;
    int id;
    found = -1;
    for (int i = queue_head[port]; i < queue_tail[port]; i++) begin
      if (!pk_matched[port_queue[port][i]] && pk_timestamp[port_queue[port][i]] == ts) begin
        found = i;
        break;
      end
    end
    if (found < 0)
      return -1;
    id = port_queue[port][found];
    for (int i = queue_head[port]; i < found; i++) begin
      int skipped;
      skipped = port_queue[port][i];
      if (pk_fate[skipped] != FATE_OPEN || pk_matched[skipped])
        continue;
      if (pk_expect[skipped] == EXPECT_MUST) begin
        fail($sformatf("%s never left, and a later packet of its port did", describe(skipped)));
        must_outstanding--;
      end
      pk_fate[skipped] = FATE_DROPPED;
    end
    pk_matched[id] = 1'b1;
    while (queue_head[port] < queue_tail[port]
           && (pk_matched[port_queue[port][queue_head[port]]] || pk_fate[port_queue[port][queue_head[port]]] != FATE_OPEN))
      queue_head[port]++;
    return id;
  endfunction

  // Ordering rule of the interface specification, section Rules. Packet A,
  // committed at its last ingress beat, must leave before a newer packet B of
  // another port when A's last beat came at least D core_clk periods before
  // beat R was taken, R being x + 8 egress beats ahead of B's first beat and x
  // the beat count of the packet just before B. Checked when A leaves, against
  // the packets that left before it. Mark R is kept with each departure, and
  // is 0 where the rule makes no statement.
  function automatic void check_order(input int id);
    realtime limit;
    if (unordered(id))
      return;
    limit = pk_commit_time[id] + order_distance_ns;
    for (int j = departure_count - 1; j >= 0 && departure_time[j] >= limit; j--) begin
      if (departure_port[j] != pk_port[id] && departure_ts[j] > pk_timestamp[id] && departure_mark[j] >= limit
          && !unordered(departure_id[j])) begin
        if (falls_tracked) begin
          if (deferred_count < MAX_DEFERRED) begin
            deferred_older[deferred_count] = id;
            deferred_newer[deferred_count] = j;
            deferred_count++;
          end else begin
            fail($sformatf("more than %0d order faults to judge", MAX_DEFERRED));
          end
          continue;
        end
        fail($sformatf("order: %s, last beat at %0.3f ns, left at %0.3f ns after %s, which is newer and whose beat R left at %0.3f ns, %0.1f core_clk periods after that last beat",
                       describe(id), pk_commit_time[id], $realtime, describe(departure_id[j]), departure_mark[j],
                       (departure_mark[j] - pk_commit_time[id]) / core_period));
        return;
      end
    end
  endfunction

  // Order faults held back since the last call, judged once every packet
  // committed so far has left or been settled as dropped
  function automatic void judge_falls(input string what);
    realtime latest;
    bit      open_seen;
    int      k;
    int      excused;
    latest    = 0.0;
    open_seen = 1'b0;
    k         = 0;
    for (int w = 0; w < fall_count; w++) begin
      while (k <= fall_ordinal[w]) begin
        int id;
        id = commit_ids[k];
        if (pk_fate[id] == FATE_OPEN)
          open_seen = 1'b1;
        else if (pk_fate[id] == FATE_LEFT && pk_depart_time[id] > latest)
          latest = pk_depart_time[id];
        k++;
      end
      fall_close[w] = open_seen ? 1.0e30 : latest;
    end
    excused = 0;
    for (int i = 0; i < deferred_count; i++) begin
      int      older;
      int      newer;
      realtime left_at;
      older   = deferred_older[i];
      newer   = departure_id[deferred_newer[i]];
      left_at = departure_time[deferred_newer[i]];
      if (in_fall_window(pk_port[older], left_at) || in_fall_window(pk_port[newer], left_at)) begin
        excused++;
      end else begin
        fail($sformatf("order: %s, last beat at %0.3f ns, left at %0.3f ns after %s, which is newer and left at %0.3f ns outside every window of a falling port",
                       describe(older), pk_commit_time[older], pk_depart_time[older], describe(newer), left_at));
      end
    end
    $display("%s: %0d falls so far, %0d order faults inside a window of a falling port, %0d outside", what,
             fall_count, excused, deferred_count - excused);
    deferred_count = 0;
  endfunction

  task automatic egress_transfer();
    if (!in_packet && !resync) begin
      int port;
      int id;
      port = tx_tuser[65:64];
      id   = match_packet(port, tx_tuser[63:0]);
      if (id < 0) begin
        fail($sformatf("egress packet from port %0d with ts %h matches no sent packet", port, tx_tuser[63:0]));
        resync = !tx_tlast;
        return;
      end
      if (pk_expect[id] == EXPECT_NEVER && !(pk_lost[id] && $realtime < lost_grace_end))
        fail($sformatf("%s left, but it must be dropped", describe(id)));
      check_order(id);
      if (departure_count < MAX_DEPARTURES) begin
        departure_time[departure_count] = $realtime;
        departure_mark[departure_count] = 0.0;
        if (previous_beats > 0 && beat_index >= previous_beats + 8)
          departure_mark[departure_count] = beat_time[beat_index - previous_beats - 8];
        departure_ts[departure_count]   = pk_timestamp[id];
        departure_port[departure_count] = port;
        departure_id[departure_count]   = id;
        departure_count++;
      end
      pk_depart_time[id] = $realtime;
      pk_first_cycle[id] = core_cycle;
      if (trace)
        $display("%0.3f leaves %s", $realtime, describe(id));
      in_packet = 1'b1;
      out_id    = id;
      out_beat  = 0;
    end

    if (beat_index < MAX_CYCLES)
      beat_time[beat_index] = $realtime;
    beat_index++;

    if (resync) begin
      resync = !tx_tlast;
      return;
    end

    begin
      int           id;
      int           beats;
      int           bytes;
      logic [255:0] data;
      logic [255:0] mask;
      logic [31:0]  keep;
      id    = out_id;
      beats = (pk_length[id] + 31) / 32;
      bytes = (out_beat == beats - 1) ? pk_length[id] - 32 * out_beat : 32;
      keep  = (bytes == 32) ? 32'hFFFF_FFFF : 32'((33'd1 << bytes) - 1);
      for (int w = 0; w < 8; w++)
        data[32*w +: 32] = payload_word(id + 1, 8 * out_beat + w);
      for (int b = 0; b < 32; b++)
        mask[8*b +: 8] = keep[b] ? 8'hFF : 8'h00;
      if (tx_tkeep !== keep)
        fail($sformatf("%s beat %0d: tkeep %h, expected %h", describe(id), out_beat, tx_tkeep, keep));
      if (((tx_tdata ^ data) & mask) !== '0)
        fail($sformatf("%s beat %0d: tdata %h, expected %h under tkeep", describe(id), out_beat, tx_tdata, data));
      if (out_beat > 0 && tx_tuser !== '0)
        fail($sformatf("%s beat %0d: tuser %h on a beat after the first", describe(id), out_beat, tx_tuser));
      if (tx_tlast !== (out_beat == beats - 1))
        fail($sformatf("%s beat %0d of %0d: tlast %b", describe(id), out_beat, beats, tx_tlast));
      if (tx_tlast || out_beat == beats - 1) begin
        in_packet = 1'b0;
        resync = !tx_tlast;
        previous_beats = beats;
        if (pk_fate[id] == FATE_OPEN) begin
          pk_fate[id] = FATE_LEFT;
          pk_last_cycle[id] = core_cycle;
          egress_left++;
          if (pk_expect[id] == EXPECT_MUST)
            must_outstanding--;
        end
      end
      out_beat++;
    end
  endtask

  // The egress must not stand still with tx_tready high while a committed
  // packet is inside. The search for one runs only after STOP_CYCLES such
  // cycles in a row; a packet dropped at its port is still open until a later
  // packet of the port leaves or the queues settle, so the limit lies well
  // above the drain's 300 quiet cycles.
  localparam int STOP_CYCLES = 1000;

  bit stop_check_on;
  int stop_run;

  function automatic void check_stop();
    if (!tx_tready || tx_tvalid) begin
      stop_run = 0;
      return;
    end
    stop_run++;
    if (stop_run != STOP_CYCLES)
      return;
    for (int id = 0; id < record_count; id++) begin
      if (pk_fate[id] == FATE_OPEN && pk_expect[id] != EXPECT_NONE && pk_expect[id] != EXPECT_NEVER) begin
        fail($sformatf("egress stopped: %0d cycles without tx_tvalid, tx_tready high, while %s is inside",
                       STOP_CYCLES, describe(id)));
        return;
      end
    end
  endfunction

  // The cycle count lives here so that beats and cycles agree
  always @(core_sample) begin
    core_cycle++;
    if (core_cycle < MAX_CYCLES)
      ready_at_cycle[core_cycle] = tx_tready;

    if (checks_on) begin
      // Stability while stalled, apart from a core reset
      if (last_stall && core_rst_n && core_reset_count == 0 || last_stall && core_rst_n && $realtime > lost_grace_end) begin
        if (!tx_tvalid)
          fail("tx_tvalid fell while tx_tready was low");
        else if (tx_tdata !== last_data || tx_tkeep !== last_keep || tx_tlast !== last_tlast || tx_tuser !== last_user)
          fail("tx_tdata, tx_tkeep, tx_tlast or tx_tuser changed while tx_tvalid was high and tx_tready low");
      end
      if (stop_check_on)
        check_stop();
      if (tx_tvalid && tx_tready) begin
        egress_beats++;
        if (core_cycle < MAX_CYCLES)
          beat_at_cycle[core_cycle] = 1'b1;
        egress_transfer();
      end
    end
    last_stall = tx_tvalid && !tx_tready;
    last_data  = tx_tdata;
    last_keep  = tx_tkeep;
    last_tlast = tx_tlast;
    last_user  = tx_tuser;
  end

  // A core reset cuts the packet on its way out and loses every committed
  // packet that has not left
  task automatic lose_committed();
    lost_grace_end = $realtime + 4.5 * core_period;
    for (int p = 0; p < 4; p++) begin
      for (int i = queue_head[p]; i < queue_tail[p]; i++) begin
        int id;
        id = port_queue[p][i];
        if (pk_fate[id] != FATE_OPEN || pk_matched[id])
          continue;
        if (pk_expect[id] == EXPECT_MUST)
          must_outstanding--;
        if (pk_count[id] == COUNT_FATE && pk_expect[id] != EXPECT_MUST)
          pk_count[id] = COUNT_EITHER;
        pk_expect[id] = EXPECT_NEVER;
        pk_lost[id]   = 1'b1;
        pk_fate[id]   = FATE_LOST;
      end
    end
  endtask

  task automatic cut_egress();
    if (in_packet) begin
      if (pk_fate[out_id] == FATE_OPEN || pk_fate[out_id] == FATE_LOST) begin
        if (pk_expect[out_id] == EXPECT_MUST)
          must_outstanding--;
        pk_fate[out_id] = FATE_CUT;
      end
      in_packet = 1'b0;
    end
    resync = 1'b0;
  endtask

  // Packets still queued after a full drain were dropped
  task automatic settle_queues();
    for (int p = 0; p < 4; p++) begin
      for (int i = queue_head[p]; i < queue_tail[p]; i++) begin
        int id;
        id = port_queue[p][i];
        if (pk_fate[id] != FATE_OPEN)
          continue;
        if (pk_expect[id] == EXPECT_MUST) begin
          fail($sformatf("%s never left", describe(id)));
          must_outstanding--;
        end
        pk_fate[id] = FATE_DROPPED;
      end
      queue_head[p] = queue_tail[p];
    end
  endtask

  function automatic int no_room_drops(input int port);
    int count;
    count = 0;
    for (int id = 0; id < record_count; id++)
      if (pk_port[id] == port && pk_count[id] == COUNT_FATE && pk_fate[id] == FATE_DROPPED)
        count++;
    return count;
  endfunction

  // Nothing more can leave: ports idle, every packet that must leave has
  // left, and tx_tvalid has stayed low for a while with tx_tready high.
  task automatic drain_now(input int limit_cycles);
    int quiet;
    int waited;
    set_ready(1);
    quiet  = 0;
    waited = 0;
    while (quiet < 300 || must_outstanding > 0 || !ports_idle(bench_phase) || in_packet) begin
      @(posedge core_clk);
      quiet = tx_tvalid ? 0 : quiet + 1;
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("drain: %0d packets that must leave are still inside after %0d core cycles", must_outstanding, limit_cycles));
        break;
      end
    end
    settle_queues();
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  bit hready_low;
  bit bus_checks_on;

  assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

  // Waits for the next rising edge of hclk and the drive delay after it
  task automatic bus_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_address(input logic [11:0] address, input logic write, input logic [1:0] trans = 2'b10, input logic [2:0] size = 3'b010);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
  endtask

  task automatic ahb_no_address();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'($urandom);
  endtask

  // Data phase end: hrdata just before the edge that completes it
  task automatic ahb_data_phase(output logic [31:0] data);
    @(hclk_sample);
    while (!ahb_hreadyout) @(hclk_sample);
    data = ahb_hrdata;
    bus_edge();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010);
    logic [31:0] ignored;
    bus_edge();
    ahb_address(address, 1'b1, 2'b10, size);
    @(hclk_sample);
    while (!ahb_hready) @(hclk_sample);
    bus_edge();
    ahb_no_address();
    ahb_hwdata = data;
    ahb_data_phase(ignored);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bus_edge();
    ahb_address(address, 1'b0);
    @(hclk_sample);
    while (!ahb_hready) @(hclk_sample);
    bus_edge();
    ahb_no_address();
    ahb_hwdata = {$urandom};
    ahb_data_phase(data);
  endtask

  // Write then read of one address in back-to-back transfers
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] data);
    bus_edge();
    ahb_address(address, 1'b1);
    bus_edge();
    ahb_address(address, 1'b0);
    ahb_hwdata = value;
    bus_edge();
    ahb_no_address();
    ahb_data_phase(data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  always @(hclk_sample) begin
    if (bus_checks_on) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low: the slave has no wait states");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
    end
  end

  // ===========================================================================
  // Snapshots
  // ===========================================================================

  logic [31:0] snap_status;
  logic [31:0] snap_egress;
  logic [31:0] snap_packets [4];
  logic [31:0] snap_drops   [4];
  logic [31:0] snap_runts   [4];
  realtime     snap_request_time;

  function automatic logic [11:0] port_register(input int port, input int which);
    return 12'(32'h020 + 32'h10 * port + 4 * which);
  endfunction

  bit busy_bound = 1'b1;

  task automatic snapshot_now(input bit counters);
    logic [31:0] data;
    int polls;
    int request_cycle;
    ahb_write(REG_SNAPSHOT, 32'h1);
    snap_request_time = $realtime;
    request_cycle = hclk_cycle;
    ahb_read(REG_SNAPSHOT, data);
    if (data[0] !== 1'b1)
      fail($sformatf("SNAPSHOT read %h right after a request: BUSY is not set", data));
    polls = 0;
    while (data[0] !== 1'b0) begin
      ahb_read(REG_SNAPSHOT, data);
      polls++;
      if (polls > 100) begin
        fail("SNAPSHOT BUSY still set after 100 reads");
        break;
      end
    end

    // BUSY clears within 10 hclk cycles while every domain runs
    if (hclk_cycle - request_cycle > 10 + 4 && busy_bound)
      fail($sformatf("SNAPSHOT BUSY cleared %0d hclk cycles after the request", hclk_cycle - request_cycle));
    ahb_read(REG_STATUS, snap_status);
    if (snap_status[14:8] > 7'(FREE_PAGES_EMPTY))
      fail($sformatf("STATUS %h: FREE_PAGES %0d, more than %0d", snap_status, snap_status[14:8], FREE_PAGES_EMPTY));
    if (snap_status[19:16] < snap_status[7:4])
      fail($sformatf("STATUS %h: MAX_OPEN_RUNS %0d, below the OPEN_RUNS %0d of the same capture", snap_status,
                     snap_status[19:16], snap_status[7:4]));
    if (counters) begin
      ahb_read(REG_EGRESS, snap_egress);
      for (int p = 0; p < 4; p++) begin
        ahb_read(port_register(p, 0), snap_packets[p]);
        ahb_read(port_register(p, 1), snap_drops[p]);
        ahb_read(port_register(p, 2), snap_runts[p]);
      end
    end
  endtask

  function automatic int free_pages();
    return snap_status[14:8];
  endfunction

  // Counters against the bench's own count, after a drain. Each last beat
  // since the rx domain left reset counts at most once. Where the interface
  // leaves the counter open, each counter is held between bounds and so is
  // their sum.
  task automatic check_counters_now(input string what);
    int packets;
    int drops;
    int runts;
    int either;
    int maybe_runts;
    int any;
    int gone;
    int unknown;
    int total;
    int counted;
    snapshot_now(1'b1);
    if (snap_egress !== 32'(egress_left))
      fail($sformatf("%s: EGRESS_PACKETS %0d, expected %0d", what, snap_egress, egress_left));
    for (int p = 0; p < 4; p++) begin
      packets     = 0;
      drops       = 0;
      runts       = 0;
      either      = 0;
      maybe_runts = 0;
      any         = 0;
      gone        = 0;
      unknown     = 0;
      for (int id = 0; id < record_count; id++) begin
        if (pk_port[id] != p || pk_expect[id] == EXPECT_NONE || pk_commit_time[id] < rx_epoch_start)
          continue;
        case (pk_count[id])
          COUNT_RUNT:    runts++;
          COUNT_DROP:    drops++;
          COUNT_EITHER:  either++;
          COUNT_SHORT:   maybe_runts++;
          COUNT_ANY:     any++;
          COUNT_GONE:    gone++;
          COUNT_UNKNOWN: unknown++;
          COUNT_FATE: begin
            if (pk_fate[id] == FATE_DROPPED)
              drops++;
            else if (pk_fate[id] == FATE_OPEN)
              either++;
            else
              packets++;
          end
          default: ;
        endcase
      end
      if (unknown > 0) begin
        $display("%s: port %0d counters not compared (%0d packets with an open count)", what, p, unknown);
        continue;
      end
      drops += extra_drops[p];
      total   = packets + drops + runts + either + maybe_runts;
      counted = snap_packets[p] + snap_drops[p] + snap_runts[p];
      if (either == 0 && maybe_runts == 0 && any == 0 && gone == 0) begin
        if (snap_packets[p] !== 32'(packets))
          fail($sformatf("%s: PORT%0d_PACKETS %0d, expected %0d", what, p, snap_packets[p], packets));
        if (snap_drops[p] !== 32'(drops))
          fail($sformatf("%s: PORT%0d_DROPS %0d, expected %0d", what, p, snap_drops[p], drops));
        if (snap_runts[p] !== 32'(runts))
          fail($sformatf("%s: PORT%0d_RUNTS %0d, expected %0d", what, p, snap_runts[p], runts));
      end else if (counted < total || counted > total + any + gone
                   || snap_packets[p] < packets || snap_packets[p] > packets + either + any
                   || snap_runts[p] < runts || snap_runts[p] > runts + maybe_runts + any
                   || snap_drops[p] < drops || snap_drops[p] > drops + either + maybe_runts + any + gone) begin
        fail($sformatf("%s: PORT%0d_PACKETS %0d, DROPS %0d and RUNTS %0d, expected %0d, %0d and %0d, with %0d more in PACKETS or DROPS, %0d in RUNTS or DROPS, %0d in any or none and %0d in DROPS or none",
                       what, p, snap_packets[p], snap_drops[p], snap_runts[p], packets, drops, runts, either, maybe_runts, any, gone));
      end
    end
    $display("%s: egress %0d, packets %0d %0d %0d %0d, drops %0d %0d %0d %0d, runts %0d %0d %0d %0d, status %h", what,
             snap_egress, snap_packets[0], snap_packets[1], snap_packets[2], snap_packets[3],
             snap_drops[0], snap_drops[1], snap_drops[2], snap_drops[3],
             snap_runts[0], snap_runts[1], snap_runts[2], snap_runts[3], snap_status);
  endtask

  // ===========================================================================
  // Shared steps
  // ===========================================================================

  // The simulator builds a task's code again at every call, so the long
  // steps run in one process of their own and the tests only ask for them
  localparam int STEP_SNAPSHOT = 0;
  localparam int STEP_COUNTERS = 1;
  localparam int STEP_DRAIN    = 2;

  bit    step_pending;
  int    step_kind;
  bit    step_counters;
  string step_what;
  int    step_limit;

  task automatic run_step(input int kind, input bit counters, input string what, input int limit);
    if (step_pending)
      fail("a step was asked for while another was running");
    step_kind     = kind;
    step_counters = counters;
    step_what     = what;
    step_limit    = limit;
    step_pending  = 1'b1;
    wait (!step_pending);
  endtask

  initial begin
    step_pending = 1'b0;
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_SNAPSHOT: snapshot_now(step_counters);
        STEP_COUNTERS: check_counters_now(step_what);
        default:       drain_now(step_limit);
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic snapshot(input bit counters = 1'b1);
    run_step(STEP_SNAPSHOT, counters, "", 0);
  endtask

  task automatic check_counters(input string what);
    run_step(STEP_COUNTERS, 1'b0, what, 0);
  endtask

  task automatic drain(input int limit_cycles);
    run_step(STEP_DRAIN, 1'b0, "", limit_cycles);
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================

  // After an rx reset each port discards up to its first last beat and counts
  // one drop; a lone beat with tlast on every port takes that discard
  task automatic flush_ports();
    rx_cycles(4);
    for (int p = 0; p < 4; p++)
      port_hold[p] = 1'b1;
    rx_cycles(2);
    #(1.5 * DRIVE_DELAY);
    for (int p = 0; p < 4; p++) begin
      if (driver_busy[p] || !discard_pending[p])
        fail("flush_ports: a port was busy after the rx reset");
      drive_valid[p] = 1'b1;
      drive_last[p]  = 1'b1;
      drive_keep[p]  = 16'hFFFF;
      drive_id[p]    = -1;
    end
    @(posedge rx_clk);
    #(1.5 * DRIVE_DELAY);
    for (int p = 0; p < 4; p++) begin
      drive_valid[p]     = 1'b0;
      discard_pending[p] = 1'b0;
      extra_drops[p]     = 1;
      port_hold[p]       = 1'b0;
    end
  endtask

  task automatic start_up();
    core_rst_n  = 1'b0;
    rx_rst_n    = 1'b0;
    hresetn     = 1'b0;
    core_clk    = 1'b0;
    rx_clk      = 1'b0;
    hclk        = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    tx_tready   = 1'b0;
    ready_mode  = 0;
    ahb_hsel    = 1'b0;
    ahb_haddr   = '0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = 3'b010;
    ahb_hburst  = 3'b000;
    ahb_hprot   = 4'b0011;
    ahb_hwdata  = '0;
    hready_low  = 1'b0;
    bench_phase = -1;
    for (int p = 0; p < 4; p++) begin
      drive_valid[p]     = 1'b0;
      drive_last[p]      = 1'b0;
      drive_data[p]      = '0;
      drive_keep[p]      = '0;
      drive_user[p]      = '0;
      driver_busy[p]     = 1'b0;
      driver_position[p] = 0;
      queue_head[p]      = 0;
      queue_tail[p]      = 0;
      port_hold[p]       = 1'b0;
    end
    rx_epoch_start = 0.0;

    fork
      run_core_clock();
      run_rx_clock(start_draw(0) * RX_PERIOD / 1000.0);
      run_hclk(start_draw(1) * HCLK_PERIOD / 1000.0);
    join_none

    // Every reset at least its minimum length with all clocks running (the
    // slowest starts within one hclk period); reset_min releases right then
    if (test_name == "reset_min") begin
      #(HCLK_PERIOD + RESET_MIN_NS);
      rx_fall_edge[0] = 0;
      rx_reset_count  = 1;
      release_rx_reset();
      core_rst_n = 1'b1;
      bus_edge();
      hresetn = 1'b1;
    end else begin
      #(HCLK_PERIOD + RESET_MIN_NS + start_draw(2) / 100.0);
      bus_edge();
      hresetn = 1'b1;
      #(start_draw(3) / 100.0);
      rx_fall_edge[0] = 0;
      rx_reset_count  = 1;
      release_rx_reset();
      #(start_draw(4) / 100.0);
      core_rst_n = 1'b1;
    end
    $display("start draws %h", start_taken);
    $asserton;
    tx_zero_check = 1'b1;
    bus_checks_on = 1'b1;
    core_cycles(60);
    checks_on = 1'b1;
    flush_ports();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  `include "okavango_mb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    core_period = 0.909;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    core_high = $rtoi(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    order_distance_ns = ORDER_DISTANCE * core_period;
    start_taken = '0;
    start_fixed = $value$plusargs("start_draws=%h", start_given);
    if (test_name == "order")
      load_replay("order_seed4");
    start_up();

    // The runs after registers are not sign-off runs: each runs one part of
    // a run above alone, or a case of its own
    case (test_name)
      "workload":        test_workload();
      "order":           test_order();
      "drops":           test_drops();
      "back_to_back":    test_back_to_back();
      "bursts":          test_bursts();
      "reset_rx":        test_reset_rx();
      "reset_core":      test_reset_core();
      "reset_ahb":       test_reset_ahb();
      "reset_min":       test_reset_min();
      "long_stall":      test_long_stall();
      "late_commit":     test_late_commit();
      "registers":       test_registers();
      "steady_64b":      test_steady_64b();
      "steady_one_port": test_steady_one_port();
      "long_burst":      test_long_burst();
      "live_stall":      test_live_stall();
      "oldest_long":     test_oldest_long();
      "reset_rx_live":   test_reset_rx_live();
      "reset_core_live": test_reset_core_live();
      "reset_ahb_live":  test_reset_ahb_live();
      "takeover_wrap":   test_takeover_wrap();
      "live_stall_mid":  test_live_stall_mid();
      "capture_runs":    test_capture_runs();
      "falling_timestamps": test_falling_timestamps();
      "stall_drain":     test_stall_drain();
      "drain_rate":      test_drain_rate();
      "drain_stalls":    test_drain_stalls();
      "live_stall_load": test_live_stall_load();
      "chain_drain":     test_chain_drain();
      "placement_yield": test_placement_yield();
      "overload_64b":    test_overload_64b();
      "overload_windows": test_overload_windows();
      "drain_cycles":    test_drain_cycles();
      "start_64b":       test_start_64b();
      "one_port_windows": test_one_port_windows();
      "mixed_episodes":  test_mixed_episodes();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

endmodule
