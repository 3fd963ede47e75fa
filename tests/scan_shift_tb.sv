// Shift through every scan chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int most = 0;
    foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > most) most = CHAIN_LENGTH[k];
    return most;
  endfunction

  // Enough cycles for the longest chain to show a whole chain's worth of pattern
  localparam int CYCLES = 2 * longest() + 16;

  logic              shift_clock = 1'b0;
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
    .scan_en               (1'b1),
    .test_mode             (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Pattern of each chain, one bit per cycle from a 16-bit LFSR with its own seed
  logic [CYCLES-1:0] pattern [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'h1F35 * (k + 1));
      for (int t = 0; t < CYCLES; t++) begin
        pattern[k][t] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // Every flop starts unknown, so the first known bit at scan_out marks the length
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  initial begin
    foreach (first_known[k]) first_known[k] = -1;
    foreach (mismatches[k]) mismatches[k] = 0;

    // Drive at the falling edge, read just before the next one
    for (int t = 0; t <= CYCLES; t++) begin
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = t;
        if (t >= CHAIN_LENGTH[k]) begin
          expected = pattern[k][t - CHAIN_LENGTH[k]] ^ CHAIN_INVERTS[k];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", k, t, scan_out[k], expected);
            mismatches[k]++;
          end
        end
      end
      if (t < CYCLES) for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (first_known[k] != CHAIN_LENGTH[k] || mismatches[k] != 0) begin
        $error("chain %0d: FAIL, first known bit after %0d cycles, %0d listed, %0d of %0d bits wrong",
               k, first_known[k], CHAIN_LENGTH[k], mismatches[k], CYCLES - CHAIN_LENGTH[k] + 1);
        errors++;
      end else begin
        $display("chain %0d: pass, %0d flops, %0d bits %s", k, CHAIN_LENGTH[k],
                 CYCLES - CHAIN_LENGTH[k] + 1, CHAIN_INVERTS[k] ? "inverted" : "as shifted in");
      end
    end
    $display("SCAN SHIFT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #((CYCLES + 10) * PERIOD);
    $error("time-out");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
