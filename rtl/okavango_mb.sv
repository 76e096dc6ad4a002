// =============================================================================
// okavango_mb.sv : two-level timestamp merge buffer, top level
// =============================================================================

module okavango_mb
  import okavango_pkg::*;
#(
  parameter int NUM_RUNS = 6
) (
  // Ingress, rx_clk
  input  logic           rx_clk,
  input  logic           rx_rst_n,
  input  logic           rx0_tvalid,
  input  logic [127:0]   rx0_tdata,
  input  logic [15:0]    rx0_tkeep,
  input  logic           rx0_tlast,
  input  logic [63:0]    rx0_tuser,
  input  logic           rx1_tvalid,
  input  logic [127:0]   rx1_tdata,
  input  logic [15:0]    rx1_tkeep,
  input  logic           rx1_tlast,
  input  logic [63:0]    rx1_tuser,
  input  logic           rx2_tvalid,
  input  logic [127:0]   rx2_tdata,
  input  logic [15:0]    rx2_tkeep,
  input  logic           rx2_tlast,
  input  logic [63:0]    rx2_tuser,
  input  logic           rx3_tvalid,
  input  logic [127:0]   rx3_tdata,
  input  logic [15:0]    rx3_tkeep,
  input  logic           rx3_tlast,
  input  logic [63:0]    rx3_tuser,

  // Egress, core_clk
  input  logic           core_clk,
  input  logic           core_rst_n,
  output logic           tx_tvalid,
  input  logic           tx_tready,
  output logic [255:0]   tx_tdata,
  output logic [31:0]    tx_tkeep,
  output logic           tx_tlast,
  output logic [65:0]    tx_tuser,

  // AHB-Lite slave, hclk
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  // Test
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic rx_rst;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_out   (core_rst)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_out   (rx_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress ports and port FIFOs
  // ---------------------------------------------------------------------------

  logic [NUM_PORTS-1:0]              rx_tvalid;
  logic [NUM_PORTS*BEAT_BITS-1:0]    rx_tdata;
  logic [NUM_PORTS*16-1:0]           rx_tkeep;
  logic [NUM_PORTS-1:0]              rx_tlast;
  logic [NUM_PORTS*TS_BITS-1:0]      rx_tuser;

  assign rx_tvalid = {rx3_tvalid, rx2_tvalid, rx1_tvalid, rx0_tvalid};
  assign rx_tdata  = {rx3_tdata,  rx2_tdata,  rx1_tdata,  rx0_tdata};
  assign rx_tkeep  = {rx3_tkeep,  rx2_tkeep,  rx1_tkeep,  rx0_tkeep};
  assign rx_tlast  = {rx3_tlast,  rx2_tlast,  rx1_tlast,  rx0_tlast};
  assign rx_tuser  = {rx3_tuser,  rx2_tuser,  rx1_tuser,  rx0_tuser};

  // rx side of each FIFO
  logic [NUM_PORTS-1:0]              fifo_beat_write;
  logic [NUM_PORTS-1:0]              fifo_beat_offered;
  logic [NUM_PORTS*BEAT_BITS-1:0]    fifo_beat_data;
  logic [NUM_PORTS-1:0]              fifo_commit;
  logic [NUM_PORTS*TS_BITS-1:0]      fifo_commit_ts;
  logic [NUM_PORTS*BYTES_BITS-1:0]   fifo_commit_bytes;
  logic [NUM_PORTS-1:0]              fifo_rollback;
  logic [NUM_PORTS*8-1:0]            fifo_free_beats;
  logic [NUM_PORTS-1:0]              fifo_desc_full;
  logic [NUM_PORTS-1:0]              fifo_flush;

  // Counters, rx_clk
  logic [NUM_PORTS*32-1:0]           count_packets;
  logic [NUM_PORTS*32-1:0]           count_drops;
  logic [NUM_PORTS*32-1:0]           count_runts;

  // core side of each FIFO
  logic [NUM_PORTS-1:0]                  head_valid;
  logic [NUM_PORTS*TS_BITS-1:0]          head_ts;
  logic [NUM_PORTS*BYTES_BITS-1:0]       head_bytes;
  logic [NUM_PORTS*FIFO_ADDR_BITS-1:0]   head_start;
  logic [NUM_PORTS-1:0]                  next_valid;
  logic [NUM_PORTS*TS_BITS-1:0]          next_ts;
  logic [NUM_PORTS*BYTES_BITS-1:0]       next_bytes;
  logic [NUM_PORTS*FIFO_ADDR_BITS-1:0]   next_start;
  logic [NUM_PORTS-1:0]                  head_pop;
  logic [NUM_PORTS-1:0]                  more_visible;
  logic [NUM_PORTS*(DESC_ADDR_BITS+1)-1:0] walk_index;
  logic [NUM_PORTS-1:0]                  walk_valid;
  logic [NUM_PORTS*BYTES_BITS-1:0]       walk_bytes;
  logic [NUM_PORTS*FIFO_ADDR_BITS-1:0]   walk_start;
  logic [NUM_PORTS*DROP_BITS-1:0]        walk_epoch;
  logic [NUM_PORTS-1:0]                  read_enable;
  logic [NUM_PORTS*FIFO_ADDR_BITS-1:0]   read_address;
  logic [NUM_PORTS*BEAT_BITS-1:0]        beat_data;
  logic [NUM_PORTS*(FIFO_ADDR_BITS+1)-1:0] release_pointer;
  logic [NUM_PORTS*8-1:0]                fifo_level;
  logic [NUM_PORTS*(FIFO_ADDR_BITS+1)-1:0] written_pointer;
  logic [NUM_PORTS*DROP_BITS-1:0]        written_drops;
  logic [NUM_PORTS*8-1:0]                written_offered;

  ingress_port u_ingress [NUM_PORTS-1:0] (
    .clk           (rx_clk),
    .rst           (rx_rst),
    .test_mode     (test_mode),
    .s_tvalid      (rx_tvalid),
    .s_tdata       (rx_tdata),
    .s_tkeep       (rx_tkeep),
    .s_tlast       (rx_tlast),
    .s_tuser       (rx_tuser),
    .flush         (fifo_flush),
    .beat_write    (fifo_beat_write),
    .beat_offered  (fifo_beat_offered),
    .beat_data     (fifo_beat_data),
    .commit        (fifo_commit),
    .commit_ts     (fifo_commit_ts),
    .commit_bytes  (fifo_commit_bytes),
    .rollback      (fifo_rollback),
    .free_beats    (fifo_free_beats),
    .desc_full     (fifo_desc_full),
    .count_packets (count_packets),
    .count_drops   (count_drops),
    .count_runts   (count_runts)
  );

  port_fifo u_port_fifo [NUM_PORTS-1:0] (
    .rx_clk        (rx_clk),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .beat_write    (fifo_beat_write),
    .beat_offered  (fifo_beat_offered),
    .beat_wdata    (fifo_beat_data),
    .commit        (fifo_commit),
    .commit_ts     (fifo_commit_ts),
    .commit_bytes  (fifo_commit_bytes),
    .rollback      (fifo_rollback),
    .free_beats    (fifo_free_beats),
    .desc_full     (fifo_desc_full),
    .flush         (fifo_flush),
    .head_valid    (head_valid),
    .head_ts       (head_ts),
    .head_bytes    (head_bytes),
    .head_start    (head_start),
    .next_valid    (next_valid),
    .next_ts       (next_ts),
    .next_bytes    (next_bytes),
    .next_start    (next_start),
    .head_pop      (head_pop),
    .more_visible  (more_visible),
    .walk_index    (walk_index),
    .walk_valid    (walk_valid),
    .walk_bytes    (walk_bytes),
    .walk_start    (walk_start),
    .walk_epoch    (walk_epoch),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .beat_rdata    (beat_data),
    .release_pointer (release_pointer),
    .level         (fifo_level),
    .written_pointer (written_pointer),
    .written_drops (written_drops),
    .written_offered (written_offered)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  // Configuration, hclk and its copy in core_clk
  logic [7:0]   cfg_watermark;
  logic [15:0]  cfg_stall_cycles;
  logic         cfg_send;
  logic [23:0]  core_cfg;

  // Core status and counters, captured in core_clk
  logic [31:0]  core_egress_packets;
  logic [27:0]  core_status;
  logic         snap_request;
  logic         snap_core_done;
  logic         core_captured;
  logic         snap_rx_done;
  logic [59:0]  snap_core_data;
  logic [383:0] snap_rx_data;

  ahb_registers u_registers (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hburst         (ahb_hburst),
    .hprot          (ahb_hprot),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .cfg_watermark  (cfg_watermark),
    .cfg_stall_cycles (cfg_stall_cycles),
    .cfg_send       (cfg_send),
    .snap_request   (snap_request),
    .snap_core_done (snap_core_done),
    .snap_core_data (snap_core_data),
    .snap_rx_done   (snap_rx_done),
    .snap_rx_data   (snap_rx_data)
  );

  config_crossing #(
    .WIDTH (24)
  ) u_config_core (
    .src_clk    (hclk),
    .src_rst    (~hresetn),
    .src_data   ({cfg_stall_cycles, cfg_watermark}),
    .src_send   (cfg_send),
    .dst_clk    (core_clk),
    .dst_rst    (core_rst),
    .dst_data   (core_cfg),
    .test_mode  (test_mode)
  );

  snapshot_crossing #(
    .WIDTH (60)
  ) u_snapshot_core (
    .req_clk    (hclk),
    .req_rst    (~hresetn),
    .request    (snap_request),
    .done       (snap_core_done),
    .cap_clk    (core_clk),
    .cap_rst    (core_rst),
    .cap_data   ({core_status, core_egress_packets}),
    .held_data  (snap_core_data),
    .captured   (core_captured),
    .test_mode  (test_mode)
  );

  snapshot_crossing #(
    .WIDTH (384)
  ) u_snapshot_rx (
    .req_clk    (hclk),
    .req_rst    (~hresetn),
    .request    (snap_request),
    .done       (snap_rx_done),
    .cap_clk    (rx_clk),
    .cap_rst    (rx_rst),
    .cap_data   ({count_runts, count_drops, count_packets}),
    .held_data  (snap_rx_data),
    .captured   (),
    .test_mode  (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Core: merges, spill buffer and egress
  // ---------------------------------------------------------------------------

  // First merge and spill mode
  logic                                  spill_mode;
  logic [NUM_PORTS-1:0]                  head_taken;
  logic                                  place_valid;
  logic [RUN_BITS-1:0]                   place_run;
  logic [NUM_RUNS-1:0]                   place_select;
  logic                                  place_direct;
  logic [PORT_BITS-1:0]                  place_port;
  logic [2:0]                            place_pages;
  logic [DESC_BITS-1:0]                  place_desc;
  logic [NUM_RUNS-1:0]                   place_tail_lt;
  logic [NUM_RUNS-1:0]                   place_tail_le;
  logic                                  insert_valid;
  logic [NUM_RUNS-1:0]                   insert_select;
  logic [DESC_BITS-1:0]                  insert_desc;
  logic [NUM_PORTS-1:0]                  order_valid;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0]    place_sequence;
  logic [NUM_PORTS-1:0]                  port_waiting;
  logic [6:0]                            order_beats;
  logic [FIFO_ADDR_BITS-1:0]             order_start;
  logic                                  stalled;
  logic                                  shedding;

  // Run manager
  logic [NUM_RUNS-1:0]                   run_open;
  logic [NUM_RUNS*TS_BITS-1:0]           run_tail;
  logic [NUM_RUNS*NUM_RUNS-1:0]          run_newer;
  logic [NUM_RUNS-1:0]                   chain_empty;
  logic [NUM_RUNS-1:0]                   chain_needs_page;
  logic [NUM_RUNS-1:0]                   chain_ready;
  logic [NUM_RUNS-1:0]                   chain_more;
  logic [PAGE_BITS-1:0]                  chain_next_page;
  logic [NUM_RUNS*PAGE_BITS-1:0]         chain_rd_page;
  logic [NUM_RUNS*4-1:0]                 chain_rd_index;
  logic [6:0]                            free_pages;
  logic [NUM_PORTS-1:0]                  first_page_valid;
  logic [NUM_PORTS*PAGE_BITS-1:0]        first_page;
  logic [NUM_PORTS-1:0]                  next_page_valid;
  logic [NUM_PORTS*PAGE_BITS-1:0]        next_page;
  logic                                  desc_page_valid;
  logic                                  desc_write_room;
  logic [3:0]                            open_runs;
  logic [3:0]                            max_open_runs;

  // Copy engines
  logic [NUM_PORTS-1:0]                  order_room;
  logic [NUM_PORTS-1:0]                  placing;
  logic [NUM_PORTS-1:0]                  copy_waiting;
  logic [NUM_PORTS-1:0]                  copy_urgent;
  logic                                  copy_first;
  logic [NUM_PORTS-1:0]                  live_order;
  logic [NUM_PORTS*(FIFO_ADDR_BITS+1)-1:0] half_done;
  logic [NUM_PORTS-1:0]                  ans_valid;
  logic [NUM_PORTS*2-1:0]                ans_kind;
  logic [NUM_PORTS*FIFO_ADDR_BITS-1:0]   ans_tag;
  logic [NUM_PORTS*7-1:0]                ans_beat;
  logic [NUM_PORTS*PAGE_BITS-1:0]        ans_page;
  logic [NUM_PORTS*3-1:0]                ans_pages;
  logic [NUM_PORTS-1:0]                  conv_take;
  logic [NUM_PORTS*3-1:0]                conv_pages;
  logic [NUM_PORTS*4-1:0]                copy_offset;
  logic [NUM_PORTS*SPILL_BANKS-1:0]           copy_req;
  logic [NUM_PORTS*SPILL_BANKS*8-1:0]         copy_row;
  logic [NUM_PORTS*SPILL_BANKS*BEAT_BITS-1:0] copy_data;
  logic [NUM_PORTS*SPILL_BANKS-1:0]           copy_grant;
  logic [NUM_PORTS-1:0]                       copy_blocked;
  logic [NUM_PORTS-1:0]                  copy_write;
  logic [NUM_PORTS*PAGE_BITS-1:0]        copy_page;
  logic [NUM_PORTS-1:0]                  copy_cross;

  // Spill buffer
  logic                                  desc_req;
  logic [1:0]                            desc_bank;
  logic [7:0]                            desc_row;
  logic [BEAT_BITS-1:0]                  desc_data;
  logic                                  desc_grant;
  logic                                  fetch_req;
  logic [1:0]                            fetch_bank;
  logic [7:0]                            fetch_row;
  logic                                  fetch_grant;
  logic                                  stream_req;
  logic                                  stream_pair;
  logic                                  stream_busy;
  logic                                  stream_single;
  logic [7:0]                            stream_row;
  logic                                  store_req;
  logic [1:0]                            store_bank;
  logic [7:0]                            store_row;
  logic [SPILL_BANKS*BEAT_BITS-1:0]      bank_rdata;

  // Prefetcher
  logic                                  read_issue;
  logic [RUN_BITS-1:0]                   read_run;
  logic [NUM_RUNS-1:0]                   slots_full;
  logic [NUM_RUNS-1:0]                   slots_three;
  logic [NUM_RUNS-1:0]                   insert_head;
  logic [NUM_RUNS-1:0]                   fetch_busy;
  logic [NUM_RUNS-1:0]                   run_show_valid;
  logic [NUM_RUNS*DESC_BITS-1:0]         run_show_desc;
  logic [3:0]                            max_refill;

  // Second merge
  logic [NUM_RUNS-1:0]                   cand_run_valid;
  logic                                  winner_take;
  logic                                  winner_wanted;
  logic [NUM_PORTS-1:0][10:0]            fifo_lead;
  logic [6:0]                            stream_left;
  logic [NUM_PORTS-1:0]                  stream_port;
  logic                                  winner_valid;
  logic                                  winner_fifo;
  logic [RUN_BITS-1:0]                   winner_index;
  logic [DESC_BITS-1:0]                  winner_desc;
  logic                                  pop_valid;
  logic [RUN_BITS-1:0]                   pop_run;
  logic                                  live_valid;
  logic [PORT_BITS-1:0]                  live_port;
  logic [6:0]                            live_beats;
  logic [FIFO_ADDR_BITS-1:0]             live_start;
  logic [NUM_PORTS-1:0]                  fifo_win_pop;

  // Streamer
  logic [PAGE_BITS-1:0]                  stream_page;
  logic [PAGE_BITS-1:0]                  stream_link;
  logic [4:0]                            stream_fill;
  logic [PAGE_BITS-1:0]                  link_page;
  logic [4:0]                            link_fill;
  logic [PAGE_BITS-1:0]                  start_page;
  logic                                  start_ready;
  logic                                  stream_free;
  logic [PAGE_BITS-1:0]                  stream_free_page;
  logic [3:0]                            page_return;
  logic [NUM_PORTS-1:0]                  live_read;
  logic [NUM_PORTS-1:0]                  takeover_req;
  logic [FIFO_ADDR_BITS-1:0]             takeover_tag;
  logic [NUM_PORTS-1:0]                  convert_req;

  first_merge #(
    .NUM_RUNS (NUM_RUNS)
  ) u_merge1 (
    .clk              (core_clk),
    .rst              (core_rst),
    .head_valid       (head_valid),
    .head_ts          (head_ts),
    .head_bytes       (head_bytes),
    .head_start       (head_start),
    .half_done        (half_done),
    .fifo_level       (fifo_level),
    .written_offered  (written_offered),
    .head_pop         (head_pop),
    .head_taken       (head_taken),
    .cfg_watermark    (core_cfg[7:0]),
    .cfg_stall_cycles (core_cfg[23:8]),
    .tx_tready        (tx_tready),
    .tx_tvalid        (tx_tvalid),
    .spill_mode       (spill_mode),
    .stalled          (stalled),
    .shedding         (shedding),
    .placing          (placing),
    .copy_urgent      (copy_urgent),
    .copy_first       (copy_first),
    .fifo_win_pop     (fifo_win_pop),
    .fifo_lead        (fifo_lead),
    .run_open         (run_open),
    .run_tail         (run_tail),
    .run_newer        (run_newer),
    .chain_empty      (chain_empty),
    .chain_needs_page (chain_needs_page),
    .free_pages       (free_pages),
    .first_page_valid (first_page_valid),
    .first_page       (first_page),
    .desc_page_valid  (desc_page_valid),
    .desc_write_room  (desc_write_room),
    .place_valid      (place_valid),
    .place_run        (place_run),
    .place_select     (place_select),
    .place_direct     (place_direct),
    .place_port       (place_port),
    .place_pages      (place_pages),
    .place_desc       (place_desc),
    .place_tail_lt    (place_tail_lt),
    .place_tail_le    (place_tail_le),
    .place_sequence   (place_sequence),
    .port_waiting     (port_waiting),
    .slots_full       (slots_full),
    .slots_three      (slots_three),
    .fetch_busy       (fetch_busy),
    .insert_valid     (insert_valid),
    .insert_select    (insert_select),
    .insert_desc      (insert_desc),
    .order_room       (order_room),
    .copy_waiting     (copy_waiting),
    .copy_blocked     (copy_blocked),
    .order_valid      (order_valid),
    .order_beats      (order_beats),
    .order_start      (order_start)
  );

  assign live_order = live_valid ? NUM_PORTS'(1) << live_port : '0;

  // Port numbers of the engine array
  logic [NUM_PORTS*PORT_BITS-1:0] port_ids;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_id
    assign port_ids[p*PORT_BITS +: PORT_BITS] = PORT_BITS'(p);
  end

  copy_engine u_copy [NUM_PORTS-1:0] (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .port_id          (port_ids),
    .stalled          (stalled),
    .placing          (placing),
    .place_order      (order_valid),
    .place_beats      (order_beats),
    .place_start      (order_start),
    .live_order       (live_order),
    .live_beats       (live_beats),
    .live_start       (live_start),
    .first_page_valid (first_page_valid),
    .first_page       (first_page),
    .order_room       (order_room),
    .copy_waiting     (copy_waiting),
    .copy_blocked     (copy_blocked),
    .stream_busy      (stream_busy),
    .stream_pair      (stream_pair),
    .live_read        (live_read),
    .takeover_req     (takeover_req),
    .takeover_tag     (takeover_tag),
    .convert_req      (convert_req),
    .ans_valid        (ans_valid),
    .ans_kind         (ans_kind),
    .ans_tag          (ans_tag),
    .ans_beat         (ans_beat),
    .ans_page         (ans_page),
    .ans_pages        (ans_pages),
    .half_done        (half_done),
    .walk_index       (walk_index),
    .walk_valid       (walk_valid),
    .walk_bytes       (walk_bytes),
    .walk_start       (walk_start),
    .walk_epoch       (walk_epoch),
    .written_pointer  (written_pointer),
    .written_drops    (written_drops),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .beat_rdata       (beat_data),
    .release_pointer  (release_pointer),
    .write_req        (copy_req),
    .write_row        (copy_row),
    .write_data       (copy_data),
    .write_grant      (copy_grant),
    .free_pages       (free_pages),
    .next_page_valid  (next_page_valid),
    .next_page        (next_page),
    .conv_take        (conv_take),
    .conv_pages       (conv_pages),
    .write_done       (copy_write),
    .write_page       (copy_page),
    .write_offset     (copy_offset),
    .page_cross       (copy_cross)
  );

  run_manager #(
    .NUM_RUNS (NUM_RUNS)
  ) u_run_manager (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .place_valid      (place_valid),
    .place_run        (place_run),
    .place_select     (place_select),
    .place_direct     (place_direct),
    .place_port       (place_port),
    .place_pages      (place_pages),
    .place_desc       (place_desc),
    .place_tail_lt    (place_tail_lt),
    .place_tail_le    (place_tail_le),
    .pop_valid        (pop_valid),
    .pop_run          (pop_run),
    .run_open         (run_open),
    .run_tail         (run_tail),
    .run_newer        (run_newer),
    .chain_empty      (chain_empty),
    .chain_needs_page (chain_needs_page),
    .chain_ready      (chain_ready),
    .chain_more       (chain_more),
    .chain_next_page  (chain_next_page),
    .chain_rd_page    (chain_rd_page),
    .chain_rd_index   (chain_rd_index),
    .read_issue       (read_issue),
    .read_run         (read_run),
    .free_pages       (free_pages),
    .first_page_valid (first_page_valid),
    .first_page       (first_page),
    .next_page_valid  (next_page_valid),
    .next_page        (next_page),
    .desc_page_valid  (desc_page_valid),
    .copy_write       (copy_write),
    .copy_page        (copy_page),
    .copy_offset      (copy_offset),
    .copy_cross       (copy_cross),
    .conv_take        (conv_take),
    .conv_pages       (conv_pages),
    .page_return      (page_return),
    .stream_free      (stream_free),
    .stream_free_page (stream_free_page),
    .stream_page      (stream_page),
    .stream_link      (stream_link),
    .stream_fill      (stream_fill),
    .link_page        (link_page),
    .link_fill        (link_fill),
    .start_page       (start_page),
    .start_ready      (start_ready),
    .desc_write_room  (desc_write_room),
    .desc_req         (desc_req),
    .desc_bank        (desc_bank),
    .desc_row         (desc_row),
    .desc_data        (desc_data),
    .desc_grant       (desc_grant),
    .captured         (core_captured),
    .open_runs        (open_runs),
    .max_open_runs    (max_open_runs)
  );

  spill_buffer u_spill (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .stream_req    (stream_req),
    .stream_pair   (stream_pair),
    .stream_single (stream_single),
    .stream_row    (stream_row),
    .store_req     (store_req),
    .store_bank    (store_bank),
    .store_row     (store_row),
    .fetch_req     (fetch_req),
    .fetch_bank    (fetch_bank),
    .fetch_row     (fetch_row),
    .fetch_grant   (fetch_grant),
    .desc_req      (desc_req),
    .desc_bank     (desc_bank),
    .desc_row      (desc_row),
    .desc_data     (desc_data),
    .desc_grant    (desc_grant),
    .copy_req      (copy_req),
    .stream_port   (stream_port),
    .copy_urgent   (copy_urgent),
    .copy_row      (copy_row),
    .copy_data     (copy_data),
    .copy_grant    (copy_grant),
    .bank_rdata    (bank_rdata)
  );

  prefetcher #(
    .NUM_RUNS (NUM_RUNS)
  ) u_prefetch (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .chain_ready    (chain_ready),
    .chain_more     (chain_more),
    .chain_next_page (chain_next_page),
    .chain_empty    (chain_empty),
    .chain_rd_page  (chain_rd_page),
    .chain_rd_index (chain_rd_index),
    .read_issue     (read_issue),
    .read_run       (read_run),
    .read_req       (fetch_req),
    .read_bank      (fetch_bank),
    .read_row       (fetch_row),
    .read_grant     (fetch_grant),
    .bank_rdata     (bank_rdata),
    .insert_valid   (insert_valid),
    .insert_select  (insert_select),
    .insert_desc    (insert_desc),
    .slots_full     (slots_full),
    .slots_three    (slots_three),
    .insert_head    (insert_head),
    .fetch_busy     (fetch_busy),
    .pop_valid      (pop_valid),
    .pop_run        (pop_run),
    .cand_run_valid (cand_run_valid),
    .show_valid     (run_show_valid),
    .show_desc      (run_show_desc),
    .captured       (core_captured),
    .max_refill     (max_refill)
  );

  second_merge #(
    .NUM_RUNS (NUM_RUNS)
  ) u_merge2 (
    .clk              (core_clk),
    .rst              (core_rst),
    .show_valid       (run_show_valid),
    .show_desc        (run_show_desc),
    .run_open         (run_open),
    .insert_head      (insert_head),
    .cand_run_valid   (cand_run_valid),
    .fifo_valid       (head_valid),
    .fifo_ts          (head_ts),
    .fifo_bytes       (head_bytes),
    .fifo_start       (head_start),
    .fifo_next_valid  (next_valid),
    .fifo_next_ts     (next_ts),
    .fifo_next_bytes  (next_bytes),
    .fifo_next_start  (next_start),
    .fifo_pop         (head_pop),
    .fifo_taken       (head_taken),
    .order_room       (order_room),
    .place_sequence   (place_sequence),
    .port_waiting     (port_waiting),
    .tx_tready        (tx_tready),
    .stalled          (stalled),
    .place_order      (order_valid),
    .winner_wanted    (winner_wanted),
    .winner_take      (winner_take),
    .winner_valid     (winner_valid),
    .winner_fifo      (winner_fifo),
    .winner_index     (winner_index),
    .winner_desc      (winner_desc),
    .pop_valid        (pop_valid),
    .pop_run          (pop_run),
    .live_valid       (live_valid),
    .live_port        (live_port),
    .live_beats       (live_beats),
    .live_start       (live_start),
    .fifo_win_pop     (fifo_win_pop),
    .stream_left      (stream_left),
    .fifo_lead        (fifo_lead)
  );

  egress_streamer u_streamer (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .winner_valid    (winner_valid),
    .winner_fifo     (winner_fifo),
    .winner_desc     (winner_desc),
    .winner_take     (winner_take),
    .winner_wanted   (winner_wanted),
    .live_read       (live_read),
    .takeover_req    (takeover_req),
    .takeover_tag    (takeover_tag),
    .convert_req     (convert_req),
    .stalled         (stalled),
    .copy_first      (copy_first),
    .shedding        (shedding),
    .fifo_level      (fifo_level),
    .ans_valid       (ans_valid),
    .ans_kind        (ans_kind),
    .ans_tag         (ans_tag),
    .ans_beat        (ans_beat),
    .ans_page        (ans_page),
    .ans_pages       (ans_pages),
    .half_done       (half_done),
    .release_pointer (release_pointer),
    .fifo_rdata      (beat_data),
    .stream_req      (stream_req),
    .stream_pair     (stream_pair),
    .stream_busy     (stream_busy),
    .stream_left     (stream_left),
    .stream_port     (stream_port),
    .stream_single   (stream_single),
    .stream_row      (stream_row),
    .store_req       (store_req),
    .store_bank      (store_bank),
    .store_row       (store_row),
    .bank_rdata      (bank_rdata),
    .stream_page     (stream_page),
    .stream_link     (stream_link),
    .stream_fill     (stream_fill),
    .link_page       (link_page),
    .link_fill       (link_fill),
    .start_page      (start_page),
    .start_ready     (start_ready),
    .page_free       (stream_free),
    .free_page       (stream_free_page),
    .page_return     (page_return),
    .tx_tvalid       (tx_tvalid),
    .tx_tready       (tx_tready),
    .tx_tdata        (tx_tdata),
    .tx_tkeep        (tx_tkeep),
    .tx_tlast        (tx_tlast),
    .tx_tuser        (tx_tuser),
    .egress_packets  (core_egress_packets)
  );

  // Status word as the STATUS register lays it out
  assign core_status = {max_refill, 4'b0, max_open_runs, 1'b0, free_pages, open_runs, 2'b0, shedding, spill_mode};

endmodule
