--- a/rtl/lahr_orb.sv
+++ b/rtl/lahr_orb.sv
@@ -91,6 +91,7 @@
   // Control and status
   logic        io_enable;
   logic        cache_enable;
+  logic        pause;
   logic [47:0] credit_count;
   logic [31:0] slot_count;
   logic [31:0] hold_count;
@@ -114,6 +115,7 @@
     .core_reset   (core_reset),
     .io_enable    (io_enable),
     .cache_enable (cache_enable),
+    .pause        (pause),
     .credit_count (credit_count),
     .slot_count   (slot_count),
     .hold_count   (hold_count)
@@ -334,6 +336,7 @@
     .reset_early            (core_reset_early),
     .scan_en                (scan_en),
     .bist_mode              (bist_mode),
+    .pause                  (pause),
     .eligible               (eligible),
     .posted_head            (posted_head),
     .nonposted_head         (nonposted_head),
--- a/rtl/orb_apb_regs.sv
+++ b/rtl/orb_apb_regs.sv
@@ -28,6 +28,7 @@
   input  logic        core_reset,
   output logic        io_enable,
   output logic        cache_enable,
+  output logic        pause,
   input  logic [47:0] credit_count,
   input  logic [31:0] slot_count,
   input  logic [31:0] hold_count
@@ -91,7 +92,7 @@
   logic [3:0] request_word;
   logic       request_write;
   logic       request_control_write;
-  logic [1:0] request_control_value;
+  logic [2:0] request_control_value;
   logic       issue;
   logic       core_answer;
   logic       core_abort;
@@ -114,7 +115,7 @@
     request_word <= word[3:0];
     request_write <= apb_write;
     request_control_write <= apb_write && is_control && apb_strb[0];
-    request_control_value <= apb_wdata[1:0];
+    request_control_value <= apb_wdata[2:0];
   end
 
   // Access state and response
@@ -241,12 +242,22 @@
     end
   end
 
+  // Link pause, on the ungated clock like the enables above: it loads at the
+  // edge of the acknowledge of a CONTROL write and clears in a core reset.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      pause <= 1'b0;
+    end else if (serve && request_control_write) begin
+      pause <= request_control_value[2];
+    end
+  end
+
   // Read data, held until the next request
   logic [31:0] read_value;
 
   always_comb begin
     case (request_word)
-      4'h2: read_value = {30'd0, cache_enable, io_enable};
+      4'h2: read_value = {29'd0, pause, cache_enable, io_enable};
       4'h4: read_value = {24'd0, credit_count[7:0]};
       4'h5: read_value = {24'd0, credit_count[15:8]};
       4'h6: read_value = {24'd0, credit_count[23:16]};
--- a/rtl/orb_arbiter.sv
+++ b/rtl/orb_arbiter.sv
@@ -12,6 +12,7 @@
   input  logic          reset_early,
   input  logic          scan_en,
   input  logic          bist_mode,
+  input  logic          pause,
 
   input  logic [5:0]    eligible,
   input  logic [5:0]    posted_head,
@@ -109,7 +110,8 @@
   logic [5:0] first;
 
   // Settling after a reset needs no term here, because the ready bits keep the queues empty then.
-  assign choose_enable = !data_pending && !bist_mode;
+  // A link pause grants nothing; a data slot already pending still follows its header.
+  assign choose_enable = !data_pending && !bist_mode && !pause;
   assign requests = eligible & credit_ok & {6{choose_enable}};
   assign masked = requests & after_last;
 
--- a/tb/lahr_orb_tb.sv
+++ b/tb/lahr_orb_tb.sv
@@ -215,6 +215,16 @@
     .link_slot_sideband    (link_slot_sideband),
     .link_credit_return    (link_credit_return),
     .link_credit_init      (link_credit_init),
+    .apb_clk               (apb_clk),
+    .apb_rst_n             (apb_rst_n),
+    .apb_sel               (apb_sel),
+    .apb_enable            (apb_enable),
+    .apb_write             (apb_write),
+    .apb_addr              (apb_addr),
+    .apb_wdata             (apb_wdata),
+    .apb_strb              (apb_strb),
+    .apb_ready             (apb_ready),
+    .apb_slverr            (apb_slverr),
     .scan_en               (scan_en),
     .test_mode             (test_mode)
   );
--- a/tb/orb_reference_model.sv
+++ b/tb/orb_reference_model.sv
@@ -26,6 +26,17 @@
   input logic [5:0]   link_credit_return,
   input logic         link_credit_init,
 
+  input logic         apb_clk,
+  input logic         apb_rst_n,
+  input logic         apb_sel,
+  input logic         apb_enable,
+  input logic         apb_write,
+  input logic [11:0]  apb_addr,
+  input logic [31:0]  apb_wdata,
+  input logic [3:0]   apb_strb,
+  input logic         apb_ready,
+  input logic         apb_slverr,
+
   input logic         scan_en,
   input logic         test_mode
 );
@@ -38,6 +49,7 @@
   localparam int CONFLICT_RELEASE = 3;
   localparam int CREDIT_LEAD = 6;
   localparam int MEMORY_TEST_SETTLE = 8;
+  localparam int GRANT_TO_LINK = 3;
 
   typedef struct {
     int serial;
@@ -107,6 +119,39 @@
   // cycles, so awaiting_data names the channel whose data slot is due.
   int awaiting_data = -1;
 
+  // Link pause
+  // The model learns CONTROL bit 2 from the APB port. The core acknowledges a
+  // write at the third clk edge after the APB edge that raises the request,
+  // and apb_ready rises at the third APB edge after that, so the first cycle
+  // of the acknowledge is known only once the write is answered. From the
+  // setup phase of a CONTROL write to its answer the pause is changing: the
+  // timing checks wait, and first slots are kept for a check at the answer.
+  localparam int APB_EDGE_RING = 8;
+  longint apb_edge_cycle[APB_EDGE_RING];
+  int apb_edges = 0;
+  bit link_paused = 1'b0;
+  bit pause_changing = 1'b0;
+  bit pause_uncertain = 1'b0;
+  bit pause_write_value = 1'b0;
+  int pause_write_resets = 0;
+  longint paused_from[$];
+  longint paused_to[$];
+  longint unchecked_slots[$];
+  int last_first_channel = -1;
+  bit resume_pending = 1'b0;
+
+  // Results of the latest pause and resume, for the runs
+  longint pause_cycle = -1;
+  longint resume_cycle = -1;
+  longint last_slot_before_pause = -1;
+  longint first_slot_after_pause = -1;
+  int first_channel_after_pause = -1;
+  int expected_channel_after_pause = -1;
+  int pause_writes = 0;
+  int paused_slot_checks = 0;
+  int round_robin_checks = 0;
+  longint last_slot_cycle = -1;
+
   // Results read by the run sequences
   int serial_count = 0;
   longint slots_since_reset = 0;
@@ -242,6 +287,115 @@
                      entry.transfer_cycle);
   endfunction
 
+  // Pause intervals are in grant cycles, from the first cycle of the
+  // acknowledge of pause = 1 to the last cycle before that of pause = 0.
+  function automatic bit grant_paused(longint at);
+    foreach (paused_from[i]) begin
+      if (at >= paused_from[i] && (paused_to[i] < 0 || at < paused_to[i])) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic longint paused_cycles(longint from, longint to);
+    longint first;
+    longint last;
+    longint count;
+    count = 0;
+    foreach (paused_from[i]) begin
+      first = paused_from[i] > from ? paused_from[i] : from;
+      last = (paused_to[i] < 0 || paused_to[i] > to) ? to : paused_to[i];
+      if (last > first) count += last - first;
+    end
+    return count;
+  endfunction
+
+  // Whether the pause may bear on a wait from one cycle to another
+  function automatic bit pause_near(longint from, longint to);
+    if (link_paused || pause_changing || pause_uncertain) return 1'b1;
+    foreach (paused_from[i]) begin
+      if (paused_from[i] <= to && paused_to[i] + GRANT_TO_LINK + 1 >= from) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void check_paused_slot(longint at);
+    paused_slot_checks++;
+    if (grant_paused(at - GRANT_TO_LINK)) begin
+      bench_error($sformatf("cycle %0d: a first slot leaves, so it was granted in cycle %0d, while pause is 1",
+                            at, at - GRANT_TO_LINK));
+    end
+  endfunction
+
+  // The first channel that round robin grants after a pause: the next one
+  // after the last granted, among those whose head was there, held by no
+  // rule and had its credit when granting resumed
+  function automatic int round_robin_next(longint grant_cycle);
+    int channel;
+    int index;
+    longint credit;
+    for (int step = 1; step <= CHANNELS; step++) begin
+      channel = (last_first_channel + step) % CHANNELS;
+      if (last_first_channel < 0) channel = step - 1;
+      index = head_index(channel);
+      if (index < 0) continue;
+      if (expected[index].transfer_cycle > grant_cycle - 2 || holder(index) >= 0) continue;
+      credit = return_cycle(channel, expected[index].credit_number);
+
+      // A return two cycles ahead may or may not be usable yet, so it leaves the choice open.
+      if (credit == grant_cycle - 2) return -2;
+      if (credit < 0 || credit > grant_cycle - 3) continue;
+      return channel;
+    end
+    return -1;
+  endfunction
+
+  function automatic void pause_answered(bit value, longint acknowledged);
+    pause_writes++;
+    if (value && !link_paused) begin
+      paused_from.push_back(acknowledged);
+      paused_to.push_back(-1);
+      pause_cycle = acknowledged;
+      last_slot_before_pause = last_slot_cycle;
+      resume_pending = 1'b1;
+    end else if (!value && link_paused) begin
+      paused_to[paused_to.size() - 1] = acknowledged;
+      resume_cycle = acknowledged;
+    end
+    link_paused = value;
+    if (trace) begin
+      $display("trace %0d: pause %0d from cycle %0d", cycle, value, acknowledged);
+    end
+  endfunction
+
+  // APB port
+  always @(posedge apb_clk) begin
+    apb_edges++;
+    apb_edge_cycle[apb_edges % APB_EDGE_RING] = cycle;
+    if (apb_rst_n !== 1'b1) begin
+      if (pause_changing && pause_write_value != link_paused) begin
+        pause_uncertain = 1'b1;
+      end
+      pause_changing = 1'b0;
+    end else if (bench_armed && apb_sel === 1'b1 && apb_enable === 1'b0 && apb_write === 1'b1
+                 && apb_addr[11:2] == CONTROL_ADDRESS[11:2] && apb_strb[0] === 1'b1) begin
+      pause_changing = 1'b1;
+      pause_write_value = apb_wdata[2];
+      pause_write_resets = resets_seen;
+    end else if (pause_changing && apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1) begin
+      pause_changing = 1'b0;
+      if (apb_slverr !== 1'b1 && resets_seen == pause_write_resets && !in_reset) begin
+        pause_uncertain = 1'b0;
+        pause_answered(pause_write_value, apb_edge_cycle[(apb_edges - 4) % APB_EDGE_RING] + 3);
+      end
+      foreach (unchecked_slots[i]) begin
+        check_paused_slot(unchecked_slots[i]);
+      end
+      unchecked_slots.delete();
+    end
+  end
+
   // Core reset edges, for the reset timing checks
   always @(negedge rst_n) begin
     if (bench_armed) begin
@@ -325,7 +479,7 @@
   function automatic void note_releases(expected_t departed, longint departure);
     int rule;
     longint due;
-    if (in_reset || memory_test) return;
+    if (in_reset || memory_test || pause_near(departure, departure)) return;
     foreach (expected[i]) begin
       if (expected[i].first_sent || expected[i].release_due >= 0) continue;
       rule = holding_rule(departed.channel, departed.transfer_cycle, departed.line,
@@ -363,7 +517,7 @@
     entry = expected[index];
     if (entry.release_due < 0) return;
     expected[index].release_due = -1;
-    if (!release_credit_ready(entry)) return;
+    if (!release_credit_ready(entry) || pause_near(entry.release_from, entry.release_due)) return;
     if (!leaving && head_index(entry.channel) != index) return;
     release_checks++;
     if (entry.release_rule == CONFLICT_RULE) begin
@@ -424,7 +578,7 @@
 
     // An idle block with a credit in hand must answer in exactly five cycles.
     // A return in cycle t - 1 is usable by the choice in cycle t + 2.
-    if (idle && !memory_test && return_cycle(message.channel, entry.credit_number) >= 0
+    if (idle && !memory_test && !pause_near(transfer_cycle, transfer_cycle + IDLE_LATENCY) && return_cycle(message.channel, entry.credit_number) >= 0
         && return_cycle(message.channel, entry.credit_number) <= transfer_cycle - 1) begin
       entry.exact_cycle = transfer_cycle + IDLE_LATENCY;
       idle_latency_checks++;
@@ -544,6 +698,16 @@
     slots_since_reset = 0;
     memory_test = 1'b0;
     awaiting_data = -1;
+
+    // A core reset clears pause, and a write in flight lands before it or not at all.
+    if (link_paused) begin
+      paused_to[paused_to.size() - 1] = cycle;
+    end
+    link_paused = 1'b0;
+    pause_uncertain = 1'b0;
+    resume_pending = 1'b0;
+    last_first_channel = -1;
+    unchecked_slots.delete();
   endfunction
 
   function automatic void leave_reset();
@@ -586,6 +750,7 @@
     channel = int'(link_slot_sideband[3:1]);
     valid_slots++;
     slots_since_reset++;
+    last_slot_cycle = cycle;
 
     if (link_slot_sideband[0] !== 1'b1) begin
       bench_error($sformatf("cycle %0d: sideband bit 0 is %b with link_slot_valid high", cycle, link_slot_sideband[0]));
@@ -633,6 +798,25 @@
       bench_error($sformatf("cycle %0d: %s leaves before %s", cycle, describe(entry), reason));
     end
 
+    // Pause: no grant while it is 1, and round robin goes on where it stopped
+    if (pause_changing || pause_uncertain) begin
+      unchecked_slots.push_back(cycle);
+    end else begin
+      check_paused_slot(cycle);
+    end
+    if (resume_pending && cycle - GRANT_TO_LINK >= pause_cycle && !pause_uncertain) begin
+      resume_pending = 1'b0;
+      first_slot_after_pause = cycle;
+      first_channel_after_pause = channel;
+      expected_channel_after_pause = round_robin_next(cycle - GRANT_TO_LINK);
+      round_robin_checks++;
+      if (expected_channel_after_pause >= 0 && channel != expected_channel_after_pause) begin
+        bench_error($sformatf("cycle %0d: the first grant after the pause is channel %0d; round robin after channel %0d gives %0d",
+                              cycle, channel, last_first_channel, expected_channel_after_pause));
+      end
+    end
+    last_first_channel = channel;
+
     sent[channel]++;
     if (sent[channel] > returns[channel]) begin
       bench_error($sformatf("cycle %0d: channel %0d sends message %0d with only %0d credits returned",
@@ -666,6 +850,7 @@
       if (index < 0) continue;
       entry = expected[index];
       if (entry.first_sent || entry.late_reported) continue;
+      if (pause_changing || pause_uncertain || grant_paused(cycle - GRANT_TO_LINK)) continue;
       if (entry.exact_cycle >= 0 && cycle >= entry.exact_cycle) begin
         bench_error($sformatf("cycle %0d: %s reached an idle block and missed cycle %0d",
                               cycle, describe(entry), entry.exact_cycle));
@@ -678,7 +863,7 @@
       base = entry.transfer_cycle;
       if (credit > base) base = credit;
       if (related_departure(c) > base) base = related_departure(c);
-      if (cycle >= base + LATENCY_LIMIT) begin
+      if (cycle >= base + LATENCY_LIMIT + paused_cycles(base, cycle)) begin
         bench_error($sformatf("cycle %0d: link idle while %s waits, free to leave since cycle %0d",
                               cycle, describe(entry), base));
         expected[index].late_reported = 1'b1;
--- a/tb/orb_run_sequences.sv
+++ b/tb/orb_run_sequences.sv
@@ -286,6 +286,48 @@
     expect_register(SLOTS_ADDRESS, 32'(lahr_orb_tb.u_reference.slots_since_reset), $sformatf("%s: SLOTS", where));
   endtask
 
+  // Link pause
+  // CONTROL is written with both ingress enables on. The reference model
+  // learns the acknowledge cycle from the write's answer.
+  task automatic write_pause(bit value, string where);
+    lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, {29'd0, value, 2'b11}, 4'b1111, $sformatf("%s: CONTROL", where));
+    bench_check(lahr_orb_tb.u_reference.link_paused == value && !lahr_orb_tb.u_reference.pause_changing,
+                $sformatf("%s: the reference model did not take pause = %0d", where, value));
+  endtask
+
+  // With the link full as pause lands, the last slot is the one granted in
+  // the cycle before the acknowledge, or its data slot.
+  task automatic check_pause_stop(string where);
+    longint paused_at;
+    longint last_slot;
+    paused_at = lahr_orb_tb.u_reference.pause_cycle;
+    last_slot = lahr_orb_tb.u_reference.last_slot_before_pause;
+    $display("%s: pause from cycle %0d, last slot in cycle %0d", where, paused_at, last_slot);
+    bench_check(last_slot == paused_at + 2 || last_slot == paused_at + 3,
+                $sformatf("%s: pause acknowledged in cycle %0d with the link full, last slot in cycle %0d",
+                          where, paused_at, last_slot));
+  endtask
+
+  // With messages waiting and their credits in hand, granting resumes in the
+  // first cycle of the acknowledge, with round robin where the pause left it.
+  task automatic resume(string where);
+    write_pause(1'b0, where);
+    core_cycles(4);
+    $display("%s: resume from cycle %0d, first slot in cycle %0d on channel %0d (round robin gives %0d)", where,
+             lahr_orb_tb.u_reference.resume_cycle, lahr_orb_tb.u_reference.first_slot_after_pause,
+             lahr_orb_tb.u_reference.first_channel_after_pause, lahr_orb_tb.u_reference.expected_channel_after_pause);
+    bench_check(lahr_orb_tb.u_reference.first_slot_after_pause == lahr_orb_tb.u_reference.resume_cycle + 3,
+                $sformatf("%s: pause = 0 acknowledged in cycle %0d, first slot in cycle %0d", where,
+                          lahr_orb_tb.u_reference.resume_cycle, lahr_orb_tb.u_reference.first_slot_after_pause));
+    bench_check(lahr_orb_tb.u_reference.expected_channel_after_pause >= 0,
+                $sformatf("%s: no channel could resume, so round robin was not checked", where));
+  endtask
+
+  function automatic bit mesh_ready_low();
+    return lahr_orb_tb.mesh_io_ready === 3'b000 && lahr_orb_tb.mesh_cache_req_ready === 1'b0
+           && lahr_orb_tb.mesh_cache_rsp_ready === 1'b0 && lahr_orb_tb.mesh_cache_data_ready === 1'b0;
+  endfunction
+
   // Register segment
   task automatic segment_scan(input bit start, input bit chain, output logic [SEGMENT_BITS-1:0] captured);
     lahr_orb_tb.u_tap.write_start(start, chain, captured);
@@ -999,6 +1041,51 @@
     grant(CACHE_DATA, 80);
     drain("credits, cache data queue");
 
+    // Link pause in mid-traffic, with 32 more credits a channel so that the
+    // link is full as pause lands
+    for (int c = 0; c < CHANNELS; c++) grant(c, 32);
+    start_feeding(0);
+    core_cycles(200);
+    write_pause(1'b1, "credits, pause");
+    check_pause_stop("credits, pause");
+
+    // Returns while paused are counted.
+    for (int c = 0; c < CHANNELS; c++) grant(c, 3);
+    core_cycles(30);
+    expect_credits("credits, paused");
+
+    // Every queue and table side fills, and then every ready is low.
+    stop_feeding();
+    for (int i = 0; i < 40; i++) begin
+      offer(non_posted_request(random_percent(30)));
+      offer(completion(random_percent(50)));
+      offer(cache_response());
+    end
+    for (int i = 0; i < 60; i++) begin
+      offer(posted_write(random_line(), random_percent(60)));
+      offer(cache_request(random_line()));
+    end
+    for (int i = 0; i < 70; i++) begin
+      offer(cache_data());
+    end
+    core_cycles(400);
+    bench_check(mesh_ready_low(), "credits: a mesh ready is high with every queue full in a pause");
+    bench_check(lahr_orb_tb.u_reference.channel_outstanding(NON_POSTED) == CLASS_LINES
+                && lahr_orb_tb.u_reference.channel_outstanding(COMPLETION) == CLASS_LINES
+                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_RESPONSE) == 32
+                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_DATA) == 64
+                && lahr_orb_tb.u_reference.channel_outstanding(POSTED)
+                   == lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST)
+                && lahr_orb_tb.u_reference.channel_outstanding(POSTED) >= 16,
+                {"credits: the queues in a pause are not full, ", channel_counts()});
+    bench_check(offers_waiting() > 0, "credits: the mesh stop had nothing left to offer in the pause");
+    expect_credits("credits, paused with full queues");
+
+    // No slot has moved for hundreds of cycles as pause returns to 0 (K3).
+    resume("credits, resume");
+    drain("credits, after the pause");
+    expect_credits("credits, after the pause");
+
     // R2: core reset in mid-traffic with a new allowance, the largest on cache
     // data; the link returns it all after link_credit_init falls.
     start_feeding(0);
@@ -1067,6 +1154,24 @@
       $display("reset_core: %0.3f slots per cycle after reset %0d", rate, round);
       bench_check(rate > 0.9, $sformatf("reset_core: %0.3f slots per cycle after the reset", rate));
     end
+
+    // Core reset during a pause (K3): CONTROL reads 3 afterwards, and traffic
+    // goes at full rate again.
+    wait_core_serves("reset_core, before the pause");
+    write_pause(1'b1, "reset_core");
+    core_cycles(200);
+    core_reset(20);
+    lahr_orb_tb.u_apb.read(CONTROL_ADDRESS, rdata, slverr);
+    bench_check((slverr && rdata === '0) || (!slverr && rdata === 32'd3),
+                $sformatf("reset_core: CONTROL just after a core reset in a pause reads 0x%08h with apb_slverr %b",
+                          rdata, slverr));
+    wait_ready("reset_core, after a core reset in a pause");
+    measure_rate(300, rate);
+    $display("reset_core: %0.3f slots per cycle after a core reset in a pause", rate);
+    bench_check(rate > 0.9, $sformatf("reset_core: %0.3f slots per cycle after a core reset in a pause", rate));
+    wait_core_serves("reset_core, after a core reset in a pause");
+    expect_register(CONTROL_ADDRESS, 32'd3, "reset_core: CONTROL after a core reset in a pause");
+
     stop_feeding();
     mesh_eager = 1'b0;
     drain("reset_core");
@@ -1112,7 +1217,7 @@
     end
     drain("reset_core, after a reset with the table in use");
 
-    bench_check(lahr_orb_tb.u_reference.resets_seen == 5,
+    bench_check(lahr_orb_tb.u_reference.resets_seen == 6,
                 $sformatf("reset_core: %0d resets seen", lahr_orb_tb.u_reference.resets_seen));
     expect_register(STATUS_ADDRESS, 32'd0, "reset_core: STATUS after the reset");
     wait_core_serves("reset_core");
@@ -1153,6 +1258,29 @@
       core_cycles(200);
       expect_register(CONTROL_ADDRESS, 32'd3, "reset_apb: CONTROL some time after the reset");
     end
+
+    // APB reset during a pause, with a read of CONTROL pending: the core
+    // keeps pause, and nothing leaves until it is written to 0.
+    write_pause(1'b1, "reset_apb");
+    core_cycles(100);
+    lahr_orb_tb.u_apb.launch(1'b0, CONTROL_ADDRESS, 32'd0, 4'b0000);
+    @(posedge lahr_orb_tb.apb_sel);
+    repeat (2) @(posedge apb_clk);
+    #3.0;
+    apb_rst_n = 1'b0;
+    lahr_orb_tb.u_apb.wait_launched(rdata, slverr, waits, aborted);
+    bench_check(aborted, "reset_apb: the access in the pause ended before apb_rst_n fell");
+    repeat (6) @(posedge apb_clk);
+    #4.0;
+    apb_rst_n = 1'b1;
+    repeat (5) @(posedge apb_clk);
+    lahr_orb_tb.u_apb.access(1'b0, CONTROL_ADDRESS, '0, 4'b0000, rdata, slverr, waits, aborted);
+    bench_check(!aborted && !slverr && rdata === 32'd7,
+                $sformatf("reset_apb: CONTROL reads 0x%08h with apb_slverr %b just after an APB reset in a pause",
+                          rdata, slverr));
+    core_cycles(100);
+    resume("reset_apb, resume");
+
     stop_feeding();
     drain("reset_apb");
     expect_slots("reset_apb");
@@ -1212,7 +1340,7 @@
     bit slverr;
     int waits;
     bit aborted;
-    lahr_orb_tb.u_apb.launch(write, write ? CONTROL_ADDRESS : SLOTS_ADDRESS, 32'd0, 4'b1111);
+    lahr_orb_tb.u_apb.launch(write, write ? CONTROL_ADDRESS : SLOTS_ADDRESS, 32'd4, 4'b1111);
     @(posedge lahr_orb_tb.apb_enable);
     @(posedge apb_clk);
     core_reset(4);
@@ -1244,8 +1372,9 @@
     expect_register(HOLDS_ADDRESS, 32'd0, "apb: HOLDS");
     expect_credits("apb");
 
-    // Ingress enables
-    for (int value = 0; value < 4; value++) begin
+    // Ingress enables and pause. Messages offered in a pause wait in the
+    // queues and leave once pause is 0 again.
+    for (int value = 0; value < 8; value++) begin
       lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'(value), 4'b1111, "apb: CONTROL");
       core_cycles(4);
       bench_check(lahr_orb_tb.mesh_io_ready === (value[0] ? 3'b111 : 3'b000)
@@ -1257,7 +1386,15 @@
       offer(cache_request(random_line()));
       core_cycles(20);
     end
-    drain("apb, ingress enables");
+    bench_check(lahr_orb_tb.u_reference.outstanding() >= 2, "apb: nothing waits in the pause");
+    resume("apb, CONTROL");
+    drain("apb, ingress enables and pause");
+
+    // A write without byte 0 leaves pause alone.
+    write_pause(1'b1, "apb, pause");
+    lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'h0, 4'b1110, "apb: CONTROL without byte 0");
+    expect_register(CONTROL_ADDRESS, 32'd7, "apb: CONTROL in a pause after a write without byte 0");
+    write_pause(1'b0, "apb, pause");
 
     // Strobes: only byte 0 holds fields.
     lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'h0, 4'b1110, "apb: CONTROL without byte 0");
@@ -1284,7 +1421,8 @@
     expect_register(HOLDS_ADDRESS, 32'd0, "apb: HOLDS without a conflict");
 
     // R7: short core reset during a core-side write and during a read. The
-    // write of 0 must never land after the reset has restored 3.
+    // write of 4, pause with both ingress enables off, must never land after
+    // the reset has restored 3.
     core_side_access_across_reset(1'b1);
     wait_ready("apb, after the short reset");
     repeat (20) @(negedge apb_clk);
@@ -1301,8 +1439,8 @@
     bench_check(rdata === 32'd1 && !slverr, $sformatf("apb: STATUS reads 0x%08h in a core reset", rdata));
     lahr_orb_tb.u_apb.read(CREDITS_ADDRESS, rdata, slverr);
     bench_check(slverr && rdata === '0, $sformatf("apb: CREDITS0 in a core reset reads 0x%08h, apb_slverr %b", rdata, slverr));
-    lahr_orb_tb.u_apb.write(CONTROL_ADDRESS, 32'd0, 4'b1111, slverr);
-    bench_check(slverr, "apb: CONTROL write in a core reset without apb_slverr");
+    lahr_orb_tb.u_apb.write(CONTROL_ADDRESS, 32'd7, 4'b1111, slverr);
+    bench_check(slverr, "apb: CONTROL write of pause in a core reset without apb_slverr");
     release_core_reset();
     wait_ready("apb, after the held reset");
     repeat (6) @(negedge apb_clk);
