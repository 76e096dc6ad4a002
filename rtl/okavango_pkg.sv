// =============================================================================
// okavango_pkg.sv : shared sizes of the merge buffer
// =============================================================================

package okavango_pkg;

  // Ports and beats
  localparam int NUM_PORTS      = 4;
  localparam int BEAT_BITS      = 128;
  localparam int EGRESS_BITS    = 256;
  localparam int TS_BITS        = 64;
  localparam int BYTES_BITS     = 11;
  localparam int PORT_BITS      = 2;

  // Packet limits
  localparam int MIN_BYTES      = 64;
  localparam int MAX_BYTES      = 1536;
  localparam int MAX_BEATS      = 96;

  // Port FIFO
  localparam int FIFO_BEATS     = 128;
  localparam int FIFO_ADDR_BITS = 7;
  localparam int DESC_ENTRIES   = 32;
  localparam int DESC_ADDR_BITS = 5;
  localparam int DROP_BITS      = 4;

  // Spill buffer
  localparam int SPILL_BANKS    = 4;
  localparam int BANK_ROWS      = 256;
  localparam int SPILL_ADDR_BITS = 10;
  localparam int PAGE_BEATS     = 16;
  localparam int NUM_PAGES      = 64;
  localparam int PAGE_BITS      = 6;
  localparam int PAGE_RESERVE   = 8;
  localparam int RUN_PAGES      = 48;
  localparam int STORE_PAGE     = 48;

  // Prefetch
  localparam int PREFETCH_DEPTH = 4;

  // Shedding in continuing overload
  // 128 pressed cycles in a row mark the overload as continuing rather than a burst
  localparam int SHED_CYCLES    = 128;
  // 8 cycles in a row without pressure show that the egress has caught up
  localparam int SHED_QUIET     = 8;
  // An accepted beat counts as pressure only while a port holds more than this
  localparam int SHED_MARK      = 64;
  // Ingress beats offered beyond the egress before a cycle can count as pressed
  localparam int OFFER_MARK     = 64;
  // Largest step of a port's crossed offer count that is taken as arrivals
  localparam int OFFER_STEP     = 16;
  // Cycles after its last arriving beat in which a port counts as receiving
  localparam int RECEIVE_CYCLES = 31;
  // Refused cycles in a row that let a shedding first merge place heads again
  localparam int SHED_HOLD      = 2;

  // Placement yield: beats that leave ahead of a head within which it is never
  // placed, and FIFO room that a yielded head must leave by its win
  localparam int YIELD_NEXT     = 16;
  localparam int YIELD_ROOM     = 16;
  // FIFO room below which a receiving port's waiting copy goes first at the banks and
  // holds the stream when the stream's pair stands in its way, and below which it
  // holds the stream in every second cycle
  localparam int COPY_ROOM      = 16;
  localparam int COPY_LATE      = 8;

  // Core descriptor {sequence, fifo_start, first_page, port, bytes, ts} and run index.
  // The sequence numbers a port's placements. Each placed packet holds at least one
  // of the 39 unreserved pages until it wins, so 6 bits never reach an unwon one.
  localparam int SEQ_BITS       = 6;
  localparam int DESC_BYTES     = TS_BITS;
  localparam int DESC_PORT      = DESC_BYTES + BYTES_BITS;
  localparam int DESC_PAGE      = DESC_PORT + PORT_BITS;
  localparam int DESC_START     = DESC_PAGE + PAGE_BITS;
  localparam int DESC_SEQ       = DESC_START + FIFO_ADDR_BITS;
  localparam int DESC_BITS      = DESC_SEQ + SEQ_BITS;
  localparam int RUN_BITS       = 4;

  // Answers of a copy engine to the streamer
  localparam logic [1:0] ANSWER_TAKEOVER = 2'd0;
  localparam logic [1:0] ANSWER_CONVERT  = 2'd1;
  localparam logic [1:0] ANSWER_REFUSED  = 2'd2;

  // Registers
  localparam logic [31:0] ID_VALUE = 32'h4F4B_4D42;

endpackage
