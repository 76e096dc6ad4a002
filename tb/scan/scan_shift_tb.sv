// =============================================================================
// scan_shift_tb.sv : shift test through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the netlist: CHAIN_COUNT, CHAIN_CLOCK, CHAIN_LENGTH,
  // CHAIN_SHIFTS and CHAIN_INVERTS
  `include "scan_chain_table.svh"

  localparam realtime PERIOD    = 10ns;
  localparam int      MARGIN      = 8;
  localparam int      GAP         = 16;
  localparam int      RANDOM_BITS = 256;
  localparam int      CLOCKS      = 3;
  localparam string   CLOCK_NAME [CLOCKS] = '{"core_clk", "rx_clk", "hclk"};

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        rx_clk   = 1'b0;
  logic        hclk     = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  // Functional inputs stay at 0 and every reset stays released, so that only
  // test_mode holds the clock gates open.
  okavango_mb dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (1'b1),
    .rx0_tvalid    (1'b0),
    .rx0_tdata     ('0),
    .rx0_tkeep     ('0),
    .rx0_tlast     (1'b0),
    .rx0_tuser     ('0),
    .rx1_tvalid    (1'b0),
    .rx1_tdata     ('0),
    .rx1_tkeep     ('0),
    .rx1_tlast     (1'b0),
    .rx1_tuser     ('0),
    .rx2_tvalid    (1'b0),
    .rx2_tdata     ('0),
    .rx2_tkeep     ('0),
    .rx2_tlast     (1'b0),
    .rx2_tuser     ('0),
    .rx3_tvalid    (1'b0),
    .rx3_tdata     ('0),
    .rx3_tkeep     ('0),
    .rx3_tlast     (1'b0),
    .rx3_tuser     ('0),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .tx_tvalid     (),
    .tx_tready     (1'b0),
    .tx_tdata      (),
    .tx_tkeep      (),
    .tx_tlast      (),
    .tx_tuser      (),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int unsigned seed = 1;

  // After the flush, a single 1 marks the chain length, and a pseudo-random
  // stream follows a gap of zeros.
  function automatic logic stream_bit(int chain, int cycle, int flush);
    logic [31:0] hash;
    if (cycle <= flush + GAP) begin
      return cycle == flush;
    end
    if (cycle > flush + GAP + RANDOM_BITS) begin
      return 1'b0;
    end
    hash = (32'h9E37_79B9 * (cycle + 1)) ^ (32'h85EB_CA6B * (chain + 1)) ^ seed;
    hash ^= hash << 13;
    hash ^= hash >> 17;
    hash ^= hash << 5;
    return hash[16];
  endfunction

  task automatic set_clock(int clock, logic level);
    case (clock)
      0: core_clk = level;
      1: rx_clk   = level;
      default: hclk = level;
    endcase
  endtask

  function automatic int clock_index(string name);
    for (int k = 0; k < CLOCKS; k++) begin
      if (CLOCK_NAME[k] == name) begin
        return k;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift, one clock domain at a time
  // ---------------------------------------------------------------------------

  // The other clocks stay low while a domain shifts, so that a flop on
  // another clock breaks the chain that holds it.
  int   mismatches   [CHAIN_COUNT];
  int   unknowns     [CHAIN_COUNT];
  int   first_error  [CHAIN_COUNT];
  int   first_x      [CHAIN_COUNT];
  int   marker       [CHAIN_COUNT];
  logic level        [CHAIN_COUNT];
  int   failed_chains;

  task automatic shift_domain(int clock);
    int   longest;
    int   flush;
    int   cycles;
    logic expected;
    logic observed;

    longest = -1;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (clock_index(CHAIN_CLOCK[c]) == clock && CHAIN_SHIFTS[c] > longest) begin
        longest = CHAIN_SHIFTS[c];
      end
    end
    if (longest < 0) begin
      return;
    end
    flush  = longest + MARGIN;
    cycles = flush + 1 + GAP + RANDOM_BITS + longest + MARGIN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      set_clock(clock, 1'b1);
      #(PERIOD / 4);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (clock_index(CHAIN_CLOCK[c]) == clock) begin
          scan_in[c] = stream_bit(c, cycle, flush);
        end
      end
      #(PERIOD / 4);
      set_clock(clock, 1'b0);
      #(PERIOD / 4);

      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (clock_index(CHAIN_CLOCK[c]) != clock) begin
          continue;
        end
        observed = scan_out[c];

        // Measured length and inversion
        if (cycle == flush - 1) begin
          level[c] = observed;
        end
        if (cycle >= flush && marker[c] < 0 && observed !== level[c]) begin
          marker[c] = cycle - flush;
        end

        // Bit for bit against the table
        if (cycle >= CHAIN_SHIFTS[c]) begin
          expected = stream_bit(c, cycle - CHAIN_SHIFTS[c], flush) ^ CHAIN_INVERTS[c];
          if ($isunknown(observed)) begin
            if (unknowns[c] == 0) begin
              first_x[c] = cycle;
            end
            unknowns[c]++;
          end
          if (observed !== expected) begin
            if (mismatches[c] == 0) begin
              first_error[c] = cycle;
            end
            mismatches[c]++;
          end
        end
      end
      #(PERIOD / 4);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  initial begin
    string result;
    string clock_name;

    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      mismatches[c]  = 0;
      unknowns[c]    = 0;
      first_error[c] = -1;
      first_x[c]     = -1;
      marker[c]      = -1;
      level[c]       = 1'bx;
    end
    failed_chains = 0;

    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_domain(clock);
    end

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      result = "PASS";
      if (clock_index(CHAIN_CLOCK[c]) < 0) begin
        result = "FAIL (unknown clock)";
      end else if (unknowns[c] != 0) begin
        result = $sformatf("FAIL (%0d unknown bits from cycle %0d)", unknowns[c], first_x[c]);
      end else if (marker[c] != CHAIN_SHIFTS[c] || level[c] !== CHAIN_INVERTS[c]) begin
        result = "FAIL (length or inversion)";
      end else if (mismatches[c] != 0) begin
        result = $sformatf("FAIL (%0d bits differ from cycle %0d)", mismatches[c], first_error[c]);
      end
      if (result != "PASS") begin
        failed_chains++;
      end
      clock_name = CHAIN_CLOCK[c];
      while (clock_name.len() < 8) begin
        clock_name = {clock_name, " "};
      end
      $display("chain %2d  %s  length %5d  shifts %5d measured %5d  inverts %0b measured %0b  mismatches %0d  %s",
               c, clock_name, CHAIN_LENGTH[c], CHAIN_SHIFTS[c], marker[c], CHAIN_INVERTS[c], level[c],
               mismatches[c], result);
    end

    if (failed_chains != 0) begin
      $error("%0d of %0d scan chains failed", failed_chains, CHAIN_COUNT);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
