diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 02:22:06.730725574 +0000
+++ b/design.json	2026-12-21 02:23:03.861032177 +0000
@@ -51,7 +51,8 @@
       "+test=reset_tdr",
       "+test=apb",
       "+test=bist",
-      "+test=bist_faults +stuck_macro=5 +stuck_line=17 +stuck_bit=3 +stuck_value=0 +coupling_macro=18 +coupling_line=40 +coupling_bit=9 +fault_from_ns=5000"
+      "+test=bist_faults +stuck_macro=5 +stuck_line=17 +stuck_bit=3 +stuck_value=0 +coupling_macro=18 +coupling_line=40 +coupling_bit=9 +fault_from_ns=5000",
+      "+test=scan_idle"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst	2026-12-21 04:34:53.824153153 +0000
+++ b/doc/integration.rst	2026-12-21 04:34:54.110023837 +0000
@@ -172,7 +172,8 @@
 shifts. A poll with a 0 there would drop ``start`` and clear ``done``.
 
 A memory test run is driven by test software through the chip's TAP as
-below. Each data-register scan is the usual Capture-DR, 22 shifts of Shift-DR
+below, with ``test_mode`` and ``scan_en`` at 0 throughout. Each
+data-register scan is the usual Capture-DR, 22 shifts of Shift-DR
 and Update-DR with the segment's instruction in the instruction register, so
 that ``tdr_select`` is high. A scan takes about 27 TCK cycles.
 
@@ -235,10 +236,10 @@
    * - port
      - use
    * - ``scan_en``
-     - shift enable, and the test enable of every clock gate
+     - shift enable of the scan flops
    * - ``test_mode``
      - bypasses the reset synchronizer stages, so each reset port drives its
-       domain's reset directly
+       domain's reset directly, and holds the 20 macros idle
    * - ``scan_in[19:0]``, ``scan_out[19:0]``
      - 20 chains of at most 600 flops
 
@@ -248,6 +249,15 @@
 one domain's clock at a time, because the domains are timed as
 asynchronous. The macros and the synchronizer flops are not on the chains.
 
+While ``test_mode`` is 1 no macro sees a clock edge and no macro enable is
+high, in shift and in capture alike, so the macros keep their contents and
+draw no clock power. Patterns should treat the macro outputs as unknown.
+The tester must keep ``test_mode`` at 0 for the memory test, which would
+otherwise find every macro idle. Release 1.0 clocked all 20 macros in every
+shift cycle and let a capture pulse write any macro whose enable was 1, and
+release 1.1 changed this after the RTL freeze. After scan test, apply all
+three resets as at power-up before any traffic or memory test run.
+
 The chain file beside the scan-inserted netlist gives, for each chain, its
 ``scan_in`` and ``scan_out`` ports, its clock, its length and its flops in order
 from ``scan_in``, with the polarity of each flop at load and unload (the scan
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-21 02:22:06.733416101 +0000
+++ b/doc/specification.rst	2026-12-21 03:28:21.053404030 +0000
@@ -627,8 +627,26 @@
 
 There are 20 chains of at most 600 flops, and no chain mixes clock domains, so
 no lockup latch is needed. The apb_clk and tdr_tck domains get one chain each
-and the core domain the other 18 (see Flop and chain estimates). Each clock
-gate's test enable is ``scan_en``, so every gated flop is clocked during shift.
+and the core domain the other 18 (see Flop and chain estimates).
+
+The macros are held idle whenever ``test_mode`` is 1, in shift and in capture
+alike. Each wrapper forces its write and read enables low, both into its two
+clock gates and into the macro's ``wen_in`` and ``ren_in``, and the clock
+gates' test enable is tied low, so no macro sees a clock edge. Otherwise the
+enables, addresses and data would come from scan flops, all 20 macros would
+be clocked in every shift cycle, and a capture pulse would write whatever was
+shifted in to every macro whose enable happened to be 1. ``test_mode`` is
+used rather than ``scan_en`` because it covers capture as well as shift and
+is static, so every signed-off mode holds it by case analysis. The memory
+test runs with ``test_mode`` at 0, as does functional use, and neither is
+affected.
+
+This is the change of release 1.1, made after the RTL freeze. In release 1.0
+the clock gates took ``scan_en`` as their test enable, so every macro was
+clocked throughout shift. The bench's scan test run raises ``test_mode`` in
+mid-traffic, first for at-speed capture cycles alone and then for shift and
+capture rounds, and fails if any slot shows that a store was written or read
+while ``test_mode`` was high.
 
 Modes and constraints
 ---------------------
@@ -657,8 +675,8 @@
 
 The flow's own constraints (synthesis, placement, clock tree and routing)
 hold none of these. They leave ``scan_en`` and ``test_mode`` free, because with
-``scan_en`` held at 1 the timer passes no edge through the clock gates and the
-shift paths behind them would go unrepaired. They also leave
+``test_mode`` held at 1 the timer passes no edge through the clock gates and the
+paths into the macros would go unrepaired. They also leave
 ``mem_test_select`` free and time its paths with the 8-cycle multicycle of
 the settle counter, with that reason written beside the exception.
 
diff -ruN a/rtl/lahr_orb.sv b/rtl/lahr_orb.sv
--- a/rtl/lahr_orb.sv	2026-12-21 02:22:06.729367720 +0000
+++ b/rtl/lahr_orb.sv	2026-12-21 02:22:15.430538613 +0000
@@ -54,7 +54,7 @@
 
   localparam int IW = $clog2(CONFLICT_ENTRIES);
 
-  // Scan chains are stitched in the layout, which also connects scan_in.
+  // Scan chains are stitched in the layout, which also connects scan_in and scan_en.
   assign scan_out = '0;
 
   // Resets
@@ -369,7 +369,7 @@
     .WIDTH(64)
   ) u_io_header_0 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_header_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_header_write_data[63:0]),
@@ -388,7 +388,7 @@
     .WIDTH(64)
   ) u_io_header_1 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_header_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_header_write_data[127:64]),
@@ -407,7 +407,7 @@
     .WIDTH(64)
   ) u_cache_req_store (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_req_write_enable),
     .write_address     (cache_req_write_address),
     .write_data        (cache_req_write_data),
@@ -426,7 +426,7 @@
     .WIDTH(46)
   ) u_cache_rsp_store (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_rsp_write_enable),
     .write_address     (cache_rsp_write_address),
     .write_data        (cache_rsp_write_data),
@@ -445,7 +445,7 @@
     .WIDTH(64)
   ) u_io_payload_0 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[63:0]),
@@ -464,7 +464,7 @@
     .WIDTH(64)
   ) u_cache_data_0 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[63:0]),
@@ -483,7 +483,7 @@
     .WIDTH(64)
   ) u_io_payload_1 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[127:64]),
@@ -502,7 +502,7 @@
     .WIDTH(64)
   ) u_cache_data_1 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[127:64]),
@@ -521,7 +521,7 @@
     .WIDTH(64)
   ) u_io_payload_2 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[191:128]),
@@ -540,7 +540,7 @@
     .WIDTH(64)
   ) u_cache_data_2 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[191:128]),
@@ -559,7 +559,7 @@
     .WIDTH(64)
   ) u_io_payload_3 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[255:192]),
@@ -578,7 +578,7 @@
     .WIDTH(64)
   ) u_cache_data_3 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[255:192]),
@@ -597,7 +597,7 @@
     .WIDTH(64)
   ) u_io_payload_4 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[319:256]),
@@ -616,7 +616,7 @@
     .WIDTH(64)
   ) u_cache_data_4 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[319:256]),
@@ -635,7 +635,7 @@
     .WIDTH(64)
   ) u_io_payload_5 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[383:320]),
@@ -654,7 +654,7 @@
     .WIDTH(64)
   ) u_cache_data_5 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[383:320]),
@@ -673,7 +673,7 @@
     .WIDTH(64)
   ) u_io_payload_6 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[447:384]),
@@ -692,7 +692,7 @@
     .WIDTH(64)
   ) u_cache_data_6 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[447:384]),
@@ -711,7 +711,7 @@
     .WIDTH(64)
   ) u_io_payload_7 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (io_payload_write_enable),
     .write_address     (io_write_address),
     .write_data        (io_payload_write_data[511:448]),
@@ -730,7 +730,7 @@
     .WIDTH(64)
   ) u_cache_data_7 (
     .clk               (clk),
-    .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .write_enable      (cache_data_write_enable),
     .write_address     (cache_data_write_address),
     .write_data        (cache_data_write_data[511:448]),
diff -ruN a/rtl/orb_sram_2p.sv b/rtl/orb_sram_2p.sv
--- a/rtl/orb_sram_2p.sv	2026-12-21 02:22:06.729923620 +0000
+++ b/rtl/orb_sram_2p.sv	2026-12-21 02:22:18.654194712 +0000
@@ -9,7 +9,7 @@
   localparam int AW    = $clog2(DEPTH)
 ) (
   input  logic             clk,
-  input  logic             scan_en,
+  input  logic             test_mode,
 
   input  logic             write_enable,
   input  logic [AW-1:0]    write_address,
@@ -26,18 +26,29 @@
 );
 
   // Test multiplexer
-  logic             macro_write_enable;
+  logic             selected_write_enable;
   logic [AW-1:0]    macro_write_address;
   logic [WIDTH-1:0] macro_write_data;
-  logic             macro_read_enable;
+  logic             selected_read_enable;
   logic [AW-1:0]    macro_read_address;
 
-  assign macro_write_enable = test_select ? test_write_enable : write_enable;
+  assign selected_write_enable = test_select ? test_write_enable : write_enable;
   assign macro_write_address = test_select ? test_address : write_address;
   assign macro_write_data = test_select ? {WIDTH{test_data}} : write_data;
-  assign macro_read_enable = test_select ? test_read_enable : read_enable;
+  assign selected_read_enable = test_select ? test_read_enable : read_enable;
   assign macro_read_address = test_select ? test_address : read_address;
 
+  // Idle in scan test
+  // In shift and capture the enables come from scan flops, and a macro would
+  // be clocked and written with whatever was shifted in. test_mode holds both
+  // enables low at the clock gates and at the macro, and the gates take no
+  // test enable, so no macro sees an edge while test_mode is high.
+  logic macro_write_enable;
+  logic macro_read_enable;
+
+  assign macro_write_enable = selected_write_enable & ~test_mode;
+  assign macro_read_enable = selected_read_enable & ~test_mode;
+
   // Clock gates
   logic write_clock;
   logic read_clock;
@@ -45,14 +56,14 @@
   orb_clock_gate u_write_clock_gate (
     .clk         (clk),
     .enable      (macro_write_enable),
-    .test_enable (scan_en),
+    .test_enable (1'b0),
     .gated_clk   (write_clock)
   );
 
   orb_clock_gate u_read_clock_gate (
     .clk         (clk),
     .enable      (macro_read_enable),
-    .test_enable (scan_en),
+    .test_enable (1'b0),
     .gated_clk   (read_clock)
   );
 
diff -ruN a/tb/lahr_orb_tb.sv b/tb/lahr_orb_tb.sv
--- a/tb/lahr_orb_tb.sv	2026-12-21 02:22:06.730138426 +0000
+++ b/tb/lahr_orb_tb.sv	2026-12-21 03:27:28.652626904 +0000
@@ -8,7 +8,8 @@
 
   // Clocks
   // The three clocks are asynchronous. The slow ones start off the core
-  // clock's edges, and +period_ns sets the core period.
+  // clock's edges, and +period_ns sets the core period. A held clock skips
+  // its rising edges unless a capture pulse is asked for.
   logic clk = 1'b0;
   logic apb_clk = 1'b0;
   logic tdr_tck = 1'b0;
@@ -20,7 +21,10 @@
     core_period_ns = period;
     forever begin
       #(period / 2.0);
-      clk = 1'b1;
+      if (!clocks_held || capture_pulse[0]) begin
+        capture_pulse[0] = 1'b0;
+        clk = 1'b1;
+      end
       #(period - period / 2.0);
       clk = 1'b0;
     end
@@ -30,7 +34,12 @@
     #1.3;
     forever begin
       #(APB_PERIOD_NS / 2.0);
-      apb_clk = ~apb_clk;
+      if (!clocks_held || capture_pulse[1]) begin
+        capture_pulse[1] = 1'b0;
+        apb_clk = 1'b1;
+      end
+      #(APB_PERIOD_NS / 2.0);
+      apb_clk = 1'b0;
     end
   end
 
@@ -38,7 +47,12 @@
     #3.7;
     forever begin
       #(TCK_PERIOD_NS / 2.0);
-      tdr_tck = ~tdr_tck;
+      if (!clocks_held || capture_pulse[2]) begin
+        capture_pulse[2] = 1'b0;
+        tdr_tck = 1'b1;
+      end
+      #(TCK_PERIOD_NS / 2.0);
+      tdr_tck = 1'b0;
     end
   end
 
@@ -79,6 +93,8 @@
   logic         tdr_update;
   logic         tdr_tdi;
   logic         tdr_tdo;
+  logic         scan_en;
+  logic         test_mode;
   logic [19:0]  scan_out;
 
   lahr_orb dut (
@@ -121,8 +137,8 @@
     .tdr_update            (tdr_update),
     .tdr_tdi               (tdr_tdi),
     .tdr_tdo               (tdr_tdo),
-    .scan_en               (1'b0),
-    .test_mode             (1'b0),
+    .scan_en               (scan_en),
+    .test_mode             (test_mode),
     .scan_in               (20'd0),
     .scan_out              (scan_out)
   );
@@ -198,7 +214,9 @@
     .link_slot_data        (link_slot_data),
     .link_slot_sideband    (link_slot_sideband),
     .link_credit_return    (link_credit_return),
-    .link_credit_init      (link_credit_init)
+    .link_credit_init      (link_credit_init),
+    .scan_en               (scan_en),
+    .test_mode             (test_mode)
   );
 
   orb_run_sequences u_sequences (
@@ -206,7 +224,9 @@
     .apb_clk   (apb_clk),
     .tdr_tck   (tdr_tck),
     .rst_n     (rst_n),
-    .apb_rst_n (apb_rst_n)
+    .apb_rst_n (apb_rst_n),
+    .scan_en   (scan_en),
+    .test_mode (test_mode)
   );
 
 endmodule
diff -ruN a/tb/orb_bench_pkg.sv b/tb/orb_bench_pkg.sv
--- a/tb/orb_bench_pkg.sv	2026-12-21 02:22:06.730295168 +0000
+++ b/tb/orb_bench_pkg.sv	2026-12-21 02:22:48.371811791 +0000
@@ -66,6 +66,12 @@
   int link_return_delay = 1;
   bit link_returns_during_init = 1'b0;
 
+  // Tester clocks
+  // In a capture the three clocks stop low, and each pulse asked for here
+  // (bit 0 core, 1 APB, 2 TCK) is given at that clock's next rising edge.
+  bit clocks_held = 1'b0;
+  bit [2:0] capture_pulse = 3'b000;
+
   // Run state
   bit bench_armed = 1'b0;
   real core_period_ns = 0.941;
diff -ruN a/tb/orb_reference_model.sv b/tb/orb_reference_model.sv
--- a/tb/orb_reference_model.sv	2026-12-21 02:22:06.730465835 +0000
+++ b/tb/orb_reference_model.sv	2026-12-21 03:28:26.417507418 +0000
@@ -24,7 +24,10 @@
   input logic [511:0] link_slot_data,
   input logic [31:0]  link_slot_sideband,
   input logic [5:0]   link_credit_return,
-  input logic         link_credit_init
+  input logic         link_credit_init,
+
+  input logic         scan_en,
+  input logic         test_mode
 );
 
   // Latency limits, in core cycles from the transfer
@@ -86,6 +89,20 @@
   bit memory_test = 1'b0;
   longint memory_test_quiet_from = 0;
 
+  // Test mode
+  // No store is written or read while test_mode is high, so the data of a
+  // message written or sent then is not checked. Where the write or the read
+  // surely fell in test mode, the right data in its slot counts as an event.
+  // Once scan_en has risen in test mode the block's state is the tester's,
+  // and nothing else is checked until the next core reset.
+  localparam int TEST_MODE_MARGIN = 4;
+  longint test_mode_from[$];
+  longint test_mode_to[$];
+  bit test_mode_before = 1'b0;
+  bit scan_test = 1'b0;
+  int scan_test_slots = 0;
+  int macro_test_mode_events = 0;
+
   // An io request with data leaves its header and its data in consecutive
   // cycles, so awaiting_data names the channel whose data slot is due.
   int awaiting_data = -1;
@@ -184,6 +201,42 @@
     memory_test_quiet_from = cycle + MEMORY_TEST_SETTLE;
   endfunction
 
+  function automatic bit near_test_mode(longint at);
+    foreach (test_mode_from[i]) begin
+      if (at >= test_mode_from[i] - TEST_MODE_MARGIN && (test_mode_to[i] < 0 || at <= test_mode_to[i] + TEST_MODE_MARGIN)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit inside_test_mode(longint at);
+    foreach (test_mode_from[i]) begin
+      if (at >= test_mode_from[i] + TEST_MODE_MARGIN && (test_mode_to[i] < 0 || at <= test_mode_to[i] - TEST_MODE_MARGIN)) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Whether the slot differs from the wanted one, where that is an error. The
+  // data and the tag come from the stores, so of a message that met test mode
+  // only the other sideband bits are checked.
+  function automatic bit slot_differs(expected_t entry, logic [511:0] data, logic [31:0] band);
+    bit same;
+    same = link_slot_data === data && link_slot_sideband[17:6] === band[17:6];
+    if (near_test_mode(entry.transfer_cycle) || near_test_mode(cycle)) begin
+      if (same && (inside_test_mode(entry.transfer_cycle) || inside_test_mode(cycle))) begin
+        macro_test_mode_events++;
+        if (trace) begin
+          $display("trace %0d: %s carries its data through test mode", cycle, describe(entry));
+        end
+      end
+      return {link_slot_sideband[31:18], link_slot_sideband[5:0]} !== {band[31:18], band[5:0]};
+    end
+    return !same || link_slot_sideband !== band;
+  endfunction
+
   function automatic string describe(expected_t entry);
     return $sformatf("message %0d (channel %0d, transferred in cycle %0d)", entry.serial, entry.channel,
                      entry.transfer_cycle);
@@ -560,7 +613,7 @@
       check_release(index, 1'b1);
     end
     if (awaiting_data == channel) begin
-      if (link_slot_data !== entry.second_data || link_slot_sideband !== entry.second_sideband) begin
+      if (slot_differs(entry, entry.second_data, entry.second_sideband)) begin
         bench_error($sformatf("cycle %0d: data slot of %s differs: sideband 0x%08h, expected 0x%08h%s",
                               cycle, describe(entry), link_slot_sideband, entry.second_sideband,
                               link_slot_data !== entry.second_data ? ", data differs" : ""));
@@ -570,7 +623,7 @@
       return;
     end
 
-    if (link_slot_data !== entry.first_data || link_slot_sideband !== entry.first_sideband) begin
+    if (slot_differs(entry, entry.first_data, entry.first_sideband)) begin
       bench_error($sformatf("cycle %0d: slot of %s differs: sideband 0x%08h, expected 0x%08h%s",
                             cycle, describe(entry), link_slot_sideband, entry.first_sideband,
                             link_slot_data !== entry.first_data ? ", data differs" : ""));
@@ -633,6 +686,47 @@
     end
   endfunction
 
+  // Slots in scan test follow the channel and the data slot bit of their
+  // sideband, and only their data is looked at.
+  function automatic void take_scan_slot();
+    int channel;
+    int index;
+    expected_t entry;
+    channel = int'(link_slot_sideband[3:1]);
+    if (channel >= CHANNELS) return;
+    index = head_index(channel);
+    if (index < 0) return;
+    entry = expected[index];
+    if (entry.first_sent) begin
+      void'(slot_differs(entry, entry.second_data, entry.second_sideband));
+      channel_count[channel]--;
+      expected.delete(index);
+    end else begin
+      void'(slot_differs(entry, entry.first_data, entry.first_sideband));
+      if (entry.two_slots) begin
+        expected[index].first_sent = 1'b1;
+      end else begin
+        channel_count[channel]--;
+        expected.delete(index);
+      end
+    end
+  endfunction
+
+  task automatic scan_test_cycle();
+    take_transfers(cycle - 1);
+    if (link_slot_valid === 1'b1) begin
+      scan_test_slots++;
+      take_scan_slot();
+    end
+
+    // The test ends with a core reset, applied before test_mode falls.
+    if (test_mode === 1'b0 && link_credit_init === 1'b1) begin
+      scan_test = 1'b0;
+      reset_fall_cycle = -1;
+      awaiting_data = -1;
+    end
+  endtask
+
   // Per cycle
   // Inputs seen at the falling edge are those sampled at the edge that closed
   // the previous cycle, because the drivers change them only after this point.
@@ -642,7 +736,22 @@
     io_ready_now = mesh_io_ready;
     cache_ready_now = {mesh_cache_data_ready, mesh_cache_rsp_ready, mesh_cache_req_ready};
 
-    if (bench_armed) begin
+    // Test mode windows
+    if (bench_armed && test_mode === 1'b1 && !test_mode_before) begin
+      test_mode_from.push_back(cycle - 1);
+      test_mode_to.push_back(-1);
+    end
+    if (bench_armed && test_mode !== 1'b1 && test_mode_before) begin
+      test_mode_to[test_mode_to.size() - 1] = cycle - 2;
+    end
+    test_mode_before = bench_armed && test_mode === 1'b1;
+    if (bench_armed && test_mode === 1'b1 && scan_en === 1'b1) begin
+      scan_test = 1'b1;
+    end
+
+    if (scan_test) begin
+      scan_test_cycle();
+    end else if (bench_armed) begin
       take_transfers(cycle - 1);
       take_returns(cycle - 1);
 
diff -ruN a/tb/orb_run_sequences.sv b/tb/orb_run_sequences.sv
--- a/tb/orb_run_sequences.sv	2026-12-21 02:22:06.730529003 +0000
+++ b/tb/orb_run_sequences.sv	2026-12-21 03:28:31.026617791 +0000
@@ -7,7 +7,9 @@
   input  logic apb_clk,
   input  logic tdr_tck,
   output logic rst_n,
-  output logic apb_rst_n
+  output logic apb_rst_n,
+  output logic scan_en,
+  output logic test_mode
 );
 
   localparam real WATCHDOG_NS = 60000.0;
@@ -23,6 +25,8 @@
   initial begin
     rst_n = 1'b0;
     apb_rst_n = 1'b0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
   end
 
   // Time and cycles
@@ -1351,6 +1355,96 @@
   endtask
 
   // ------------------------------------------------------------------
+  // scan_idle: scan test in mid-traffic, then a reset and traffic again
+  // A capture as the tester gives it: the clocks stop low, scan_en falls,
+  // each clock gives one pulse in turn, and shift resumes.
+  task automatic capture();
+    @(negedge clk);
+    clocks_held = 1'b1;
+    #1.0;
+    wait (clk === 1'b0 && apb_clk === 1'b0 && tdr_tck === 1'b0);
+    #1.0;
+    scan_en = 1'b0;
+    #1.0;
+    capture_pulse[0] = 1'b1;
+    @(negedge clk);
+    capture_pulse[1] = 1'b1;
+    @(negedge apb_clk);
+    capture_pulse[2] = 1'b1;
+    @(negedge tdr_tck);
+    #1.0;
+    scan_en = 1'b1;
+    #1.0;
+    clocks_held = 1'b0;
+  endtask
+
+  task automatic run_scan_idle();
+    int in_flight;
+    int capture_events;
+
+    // Every store written and read
+    start_feeding(0);
+    core_cycles(300);
+    in_flight = lahr_orb_tb.u_reference.outstanding();
+    bench_check(in_flight > 0, "scan_idle: no message in the block as test_mode rises");
+
+    // At-speed capture cycles in mid-traffic. Without a shift the state stays
+    // the block's own, so the messages taken meanwhile show afterwards whether
+    // the stores were written. The test inputs move a third of a cycle after
+    // the falling edge, as rst_n does.
+    @(negedge clk);
+    #(core_period_ns * 0.3);
+    test_mode = 1'b1;
+    core_cycles(100);
+    #(core_period_ns * 0.3);
+    test_mode = 1'b0;
+    core_cycles(300);
+    capture_events = lahr_orb_tb.u_reference.macro_test_mode_events;
+
+    // Shift and capture rounds, with the mesh still offering
+    #(core_period_ns * 0.3);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    for (int round = 0; round < 3; round++) begin
+      core_cycles(300 + random_below(100));
+      capture();
+    end
+    core_cycles(50);
+    stop_feeding();
+
+    // Out of test mode through a reset of every domain, as after power-on
+    #(core_period_ns * 0.3);
+    scan_en = 1'b0;
+    core_cycles(2);
+    #(core_period_ns * 0.3);
+    rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    core_cycles(8);
+    #(core_period_ns * 0.3);
+    test_mode = 1'b0;
+    clear_offers();
+    $display("scan_idle: %0d messages in the block as test_mode rose, %0d slots in shift and capture",
+             in_flight, lahr_orb_tb.u_reference.scan_test_slots);
+    $display("scan_idle: %0d events around the at-speed capture, %0d in shift and capture", capture_events,
+             lahr_orb_tb.u_reference.macro_test_mode_events - capture_events);
+    $display("FIGURE macro_test_mode_events %0d", lahr_orb_tb.u_reference.macro_test_mode_events);
+    bench_check(lahr_orb_tb.u_reference.macro_test_mode_events == 0,
+                $sformatf("scan_idle: %0d slots carried data that a store took or gave while test_mode was high",
+                          lahr_orb_tb.u_reference.macro_test_mode_events));
+    power_on();
+
+    // Traffic again
+    start_feeding(0);
+    core_cycles(300);
+    stop_feeding();
+    drain("scan_idle, after the scan test");
+    expect_slots("scan_idle");
+    expect_credits("scan_idle");
+    bench_check(lahr_orb_tb.u_reference.resets_seen == 2,
+                $sformatf("scan_idle: %0d resets seen", lahr_orb_tb.u_reference.resets_seen));
+  endtask
+
+  // ------------------------------------------------------------------
   initial begin
     #(WATCHDOG_NS);
     bench_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, WATCHDOG_NS));
@@ -1399,6 +1493,7 @@
       "apb": run_apb();
       "bist": run_bist();
       "bist_faults": run_bist_faults();
+      "scan_idle": run_scan_idle();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
 
