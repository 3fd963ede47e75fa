// Scan pattern of a stitched netlist: load, capture and unload of every chain, with the macros held idle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int MACROS = 20;
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int most = 0;
    foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > most) most = CHAIN_LENGTH[k];
    return most;
  endfunction

  // Enough cycles for the longest chain to show a whole chain's worth of pattern
  localparam int CYCLES = 2 * longest() + 16;
  localparam int LOAD = 0;
  localparam int UNLOAD = 1;
  localparam int SHOWN = 5;

  logic              shift_clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  lahr_orb dut (
    .clk                   (shift_clock),
    .rst_n                 (1'b1),
    .mesh_io_valid         (1'b0),
    .mesh_io_ready         (),
    .mesh_io_header        ('0),
    .mesh_io_data          ('0),
    .mesh_cache_req_valid  (1'b0),
    .mesh_cache_req_ready  (),
    .mesh_cache_req        ('0),
    .mesh_cache_rsp_valid  (1'b0),
    .mesh_cache_rsp_ready  (),
    .mesh_cache_rsp        ('0),
    .mesh_cache_data_valid (1'b0),
    .mesh_cache_data_ready (),
    .mesh_cache_data       ('0),
    .link_slot_valid       (),
    .link_slot_data        (),
    .link_slot_sideband    (),
    .link_credit_return    ('0),
    .link_credit_init      (),
    .apb_clk               (shift_clock),
    .apb_rst_n             (1'b1),
    .apb_sel               (1'b0),
    .apb_enable            (1'b0),
    .apb_write             (1'b0),
    .apb_addr              ('0),
    .apb_wdata             ('0),
    .apb_strb              ('0),
    .apb_rdata             (),
    .apb_ready             (),
    .apb_slverr            (),
    .tdr_tck               (shift_clock),
    .tdr_rst_n             (1'b1),
    .tdr_select            (1'b0),
    .tdr_capture           (1'b0),
    .tdr_shift             (1'b0),
    .tdr_update            (1'b0),
    .tdr_tdi               (1'b0),
    .tdr_tdo               (),
    .scan_en               (scan_en),
    .test_mode             (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  `include "macro_pins.svh"

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Activity of the DUT for power. The timer takes activity by pin, not by
  // net, so the dump goes one level down to the ports of every cell.
  initial begin
    string vcd;
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(2, dut);
    end
  end

  // Pattern of each chain and pass, one bit per cycle from a 16-bit LFSR with its own seed
  logic [CYCLES-1:0] pattern [2][CHAINS];

  initial begin
    for (int pass = LOAD; pass <= UNLOAD; pass++) begin
      for (int k = 0; k < CHAINS; k++) begin
        logic [15:0] state;
        state = 16'hACE1 ^ (16'h1F35 * (k + 1 + pass * CHAINS));
        for (int t = 0; t < CYCLES; t++) begin
          pattern[pass][k][t] = state[0];
          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
      end
    end
  end

  // Macro pins. The clock pins must not move and the enables must stay low
  // from before the first edge to the end of the unload.
  logic                        watching = 1'b0;
  logic [MACRO_CLOCK_PINS-1:0] clock_before;
  int clock_edges = 0;
  int enable_cycles = 0;
  int enable_unknown = 0;

  initial begin
    #(PERIOD / 4);
    clock_before = macro_clock;
    watching = 1'b1;
    for (int i = 0; i < MACRO_CLOCK_PINS; i++) begin
      assert (!$isunknown(macro_clock[i])) else begin
        clock_edges++;
        if (clock_edges <= SHOWN) $error("macro pin %s: unknown with test_mode high", MACRO_CLOCK_NAME[i]);
      end
    end
  end

  always @(macro_clock) begin
    if (watching) begin
      for (int i = 0; i < MACRO_CLOCK_PINS; i++) begin
        assert (macro_clock[i] === clock_before[i]) else begin
          clock_edges++;
          if (clock_edges <= SHOWN)
            $error("macro pin %s: edge %b to %b with test_mode high", MACRO_CLOCK_NAME[i], clock_before[i], macro_clock[i]);
        end
      end
    end
    clock_before = macro_clock;
  end

  // The enables are sampled a quarter period after each rising edge, once
  // the flops and the logic behind them have settled.
  always @(posedge shift_clock) begin
    #(PERIOD / 4);
    if (watching) begin
      for (int i = 0; i < MACRO_ENABLE_PINS; i++) begin
        assert (macro_enable[i] === 1'b0) else begin
          enable_cycles++;
          if ($isunknown(macro_enable[i])) enable_unknown++;
          if (enable_cycles <= SHOWN)
            $error("macro pin %s: %b with test_mode high", MACRO_ENABLE_NAME[i], macro_enable[i]);
        end
      end
    end
  end

  // Every flop starts unknown, so the first known bit at scan_out marks the length
  int first_known [CHAINS];
  int mismatches [2][CHAINS];
  int captured = 0;
  int captured_changed = 0;
  int captured_unknown = 0;
  int errors = 0;

  // One pass of the pattern. Drive at the falling edge and read just before
  // the next one. In the unload, the first bits of a chain are those of the
  // capture, compared with what a plain shift would have left there.
  task automatic shift(int pass);
    for (int t = 0; t <= CYCLES; t++) begin
      @(negedge shift_clock);
      scan_en = 1'b1;
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (pass == LOAD && first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = t;
        if (t >= CHAIN_LENGTH[k]) begin
          expected = pattern[pass][k][t - CHAIN_LENGTH[k]] ^ CHAIN_INVERTS[k];
          if (scan_out[k] !== expected) begin
            if (mismatches[pass][k] < 3)
              $display("chain %0d: %s cycle %0d, scan_out %b, expected %b", k,
                       pass == LOAD ? "load" : "unload", t, scan_out[k], expected);
            mismatches[pass][k]++;
          end
        end else if (pass == UNLOAD) begin
          int shifted = CYCLES - CHAIN_LENGTH[k] + 1 + t;
          expected = pattern[LOAD][k][shifted < CYCLES ? shifted : CYCLES - 1] ^ CHAIN_INVERTS[k];
          captured++;
          if ($isunknown(scan_out[k])) captured_unknown++;
          else if (scan_out[k] !== expected) captured_changed++;
        end
      end
      if (t < CYCLES) for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[pass][k][t];
    end
  endtask

  initial begin
    foreach (first_known[k]) first_known[k] = -1;
    foreach (mismatches[pass, k]) mismatches[pass][k] = 0;
    $display("watching %0d macro clock pins and %0d enable pins", MACRO_CLOCK_PINS, MACRO_ENABLE_PINS);

    // Load, one capture pulse with scan_en low, unload
    shift(LOAD);
    scan_en = 1'b0;
    shift(UNLOAD);
    watching = 1'b0;

    for (int k = 0; k < CHAINS; k++) begin
      automatic int bits = CYCLES - CHAIN_LENGTH[k] + 1;
      if (first_known[k] != CHAIN_LENGTH[k] || mismatches[LOAD][k] != 0 || mismatches[UNLOAD][k] != 0) begin
        $error("chain %0d: FAIL, first known bit after %0d cycles, %0d listed, %0d of %0d bits wrong in the load, %0d in the unload",
               k, first_known[k], CHAIN_LENGTH[k], mismatches[LOAD][k], bits, mismatches[UNLOAD][k]);
        errors++;
      end else begin
        $display("chain %0d: pass, %0d flops, %0d bits loaded and %0d unloaded %s", k, CHAIN_LENGTH[k],
                 bits, bits, CHAIN_INVERTS[k] ? "inverted" : "as shifted in");
      end
    end

    $display("capture: %0d bits unloaded, %0d changed by the capture, %0d unknown",
             captured, captured_changed, captured_unknown);
    if (captured_changed == 0) begin
      $error("the capture pulse changed no known bit of any chain");
      errors++;
    end
    if (MACRO_CLOCK_PINS != 2 * MACROS || MACRO_ENABLE_PINS != 2 * MACROS) begin
      $error("watching %0d clock and %0d enable pins of the %0d macros, %0d of each planned",
             MACRO_CLOCK_PINS, MACRO_ENABLE_PINS, MACROS, 2 * MACROS);
      errors++;
    end

    $display("macro clock edges %0d, enable cycles %0d (%0d of them unknown) during one pattern",
             clock_edges, enable_cycles, enable_unknown);
    if (clock_edges != 0 || enable_cycles != 0)
      $error("macros not idle in test mode: %0d clock edges, %0d enable cycles", clock_edges, enable_cycles);
    $display("MACROS IDLE %s", clock_edges == 0 && enable_cycles == 0 ? "PASS" : "FAIL");
    $display("SCAN SHIFT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #((2 * CYCLES + 12) * PERIOD);
    $error("time-out");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
