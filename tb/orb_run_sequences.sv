// Run sequences of the Lahr-ORB testbench, one task per +test value

module orb_run_sequences
  import orb_bench_pkg::*;
(
  input  logic clk,
  input  logic apb_clk,
  input  logic tdr_tck,
  output logic rst_n,
  output logic apb_rst_n,
  output logic scan_en,
  output logic test_mode
);

  localparam real WATCHDOG_NS = 60000.0;
  localparam int DRAIN_LIMIT = 3000;
  localparam int BIST_RUN_LIMIT = 1400;

  string test_name = "workload";
  bit feeding = 1'b0;
  int feed_mix = 0;
  int line_pool = 0;
  logic [45:0] line_base = 46'h0123_4567_8000;

  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // Time and cycles
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / core_period_ns);
  endfunction

  // Resets
  // rst_n moves a third of a cycle after the falling edge, away from both
  // clock edges, so the synchronizer decides the cycle in which it acts.
  task automatic assert_core_reset();
    @(negedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    core_cycles(cycles);
    release_core_reset();
  endtask

  task automatic wait_ready(string where);
    int waited;
    waited = 0;
    while (!(lahr_orb_tb.mesh_io_ready === 3'b111 && lahr_orb_tb.mesh_cache_req_ready === 1'b1
             && lahr_orb_tb.mesh_cache_rsp_ready === 1'b1 && lahr_orb_tb.mesh_cache_data_ready === 1'b1)) begin
      core_cycles(1);
      waited++;
      if (waited > 200) begin
        bench_error($sformatf("%s: mesh ready bits not all high after 200 cycles", where));
        return;
      end
    end
  endtask

  // Core side serving after a core reset
  // STATUS bit 0 rises only at the second apb_clk edge after rst_n falls, so
  // a read before it can show 0 while a short reset is still to come. The poll
  // starts after the third edge.
  localparam int SERVE_READS = 8;
  int apb_edges_since_core_reset = 1000;

  always @(negedge rst_n) apb_edges_since_core_reset = 0;

  always @(posedge apb_clk) begin
    if (apb_edges_since_core_reset < 1000) apb_edges_since_core_reset++;
  end

  task automatic wait_core_serves(string where);
    logic [31:0] rdata;
    bit slverr;
    int reads;
    while (apb_edges_since_core_reset < 3) @(posedge apb_clk);
    reads = 0;
    do begin
      lahr_orb_tb.u_apb.read(STATUS_ADDRESS, rdata, slverr);
      reads++;
      bench_check(!slverr, $sformatf("%s: STATUS read ends with apb_slverr", where));
    end while (rdata[0] !== 1'b0 && reads < SERVE_READS);
    if (rdata[0] !== 1'b0) begin
      bench_error($sformatf("%s: STATUS reads 0x%08h after %0d reads, the core side does not serve",
                            where, rdata, reads));
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_cycles(12);
    bench_armed = 1'b1;
    core_cycles(20);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    lahr_orb_tb.u_tap.go_reset();
    lahr_orb_tb.u_tap.go_idle(2);
    release_core_reset();
    wait_ready("power-on");
  endtask

  // Traffic
  function automatic logic [45:0] pick_line();
    if (line_pool > 0) begin
      return line_base + 46'(random_below(line_pool));
    end
    return random_line();
  endfunction

  // io mixes: 0 the sustained workload, 1 io only, 2 cache only, 3 conflict stress
  function automatic mesh_message_t io_message(int mix);
    int draw;
    draw = random_below(100);
    if (mix == 3) begin
      if (draw < 60) return posted_write(pick_line(), random_percent(60));
      if (draw < 80) return non_posted_request(random_percent(30));
      return completion(random_percent(50));
    end
    if (draw < 55) return posted_write(pick_line(), 1'b1);
    if (draw < 65) return posted_write(pick_line(), 1'b0);
    if (draw < 80) return non_posted_request(random_percent(40));
    return completion(random_percent(60));
  endfunction

  always @(negedge clk) begin
    if (feeding) begin
      if (feed_mix != 2 && io_offers.size() < 4) begin
        offer(io_message(feed_mix));
      end
      if (feed_mix != 1) begin
        if (request_offers.size() < 3) offer(cache_request(pick_line()));
        if (response_offers.size() < 3) offer(cache_response());
        if (feed_mix != 3 && data_offers.size() < 3) offer(cache_data());
      end
    end
  end

  task automatic start_feeding(int mix);
    feed_mix = mix;
    feeding = 1'b1;
  endtask

  task automatic stop_feeding();
    feeding = 1'b0;
    core_cycles(2);
  endtask

  task automatic drain(string where);
    int waited;
    waited = 0;
    while (offers_waiting() > 0 || lahr_orb_tb.u_reference.outstanding() > 0) begin
      core_cycles(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        bench_error($sformatf("%s: not drained after %0d cycles, %s", where, DRAIN_LIMIT, channel_counts()));
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_channel_empty(int channel, int limit);
    int waited;
    waited = 0;
    while (lahr_orb_tb.u_reference.channel_outstanding(channel) > 0 && waited < limit) begin
      core_cycles(1);
      waited++;
    end
  endtask

  function automatic string channel_counts();
    return $sformatf("in flight per channel %0d %0d %0d %0d %0d %0d, offers %0d",
                     lahr_orb_tb.u_reference.channel_outstanding(0), lahr_orb_tb.u_reference.channel_outstanding(1),
                     lahr_orb_tb.u_reference.channel_outstanding(2), lahr_orb_tb.u_reference.channel_outstanding(3),
                     lahr_orb_tb.u_reference.channel_outstanding(4), lahr_orb_tb.u_reference.channel_outstanding(5),
                     offers_waiting());
  endfunction

  function automatic real slot_rate(longint slots, int cycles);
    return real'(slots) / real'(cycles);
  endfunction

  task automatic measure_rate(int cycles, output real rate);
    longint slots_before;
    slots_before = lahr_orb_tb.u_reference.valid_slots;
    core_cycles(cycles);
    rate = slot_rate(lahr_orb_tb.u_reference.valid_slots - slots_before, cycles);
  endtask

  task automatic grant(int channel, int count);
    link_pending[channel] += count;
  endtask

  // A starved channel gets no returns. feed_until_starved then sends on it
  // until the block has spent the credits it holds.
  task automatic starve(int channel);
    link_hold[channel] = 1'b1;
    core_cycles(4);
  endtask

  task automatic feed_until_starved(int channel);
    int guard;
    guard = 0;
    while (lahr_orb_tb.u_reference.credits_held(channel) > 0 && guard < 600) begin
      case (channel)
        POSTED: offer(posted_write(random_line(), random_percent(50)));
        NON_POSTED: offer(non_posted_request(1'b0));
        COMPLETION: offer(completion(1'b0));
        CACHE_REQUEST: offer(cache_request(random_line()));
        CACHE_RESPONSE: offer(cache_response());
        default: offer(cache_data());
      endcase
      core_cycles(1);
      guard++;
    end
    drain_offers();
  endtask

  // From here on the channel gets credits only by grant, and it holds none.
  task automatic credits_by_grant(int channel);
    link_auto_return[channel] = 1'b0;
    starve(channel);
    feed_until_starved(channel);
    link_pending[channel] = 0;
    link_hold[channel] = 1'b0;
    grant(channel, lahr_orb_tb.u_reference.channel_outstanding(channel));
    wait_empty(300);
    core_cycles(10);
  endtask

  task automatic credits_by_return(int channel);
    link_auto_return[channel] = 1'b1;
    grant(channel, 32);
  endtask

  task automatic wait_empty(int limit);
    int waited;
    waited = 0;
    while ((offers_waiting() > 0 || lahr_orb_tb.u_reference.outstanding() > 0) && waited < limit) begin
      core_cycles(1);
      waited++;
    end
  endtask

  task automatic drain_offers();
    int guard;
    guard = 0;
    while (offers_waiting() > 0 && guard < 400) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(12);
  endtask

  // Registers
  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    lahr_orb_tb.u_apb.expect_read(address, value, name);
  endtask

  task automatic expect_credits(string where);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(CREDITS_ADDRESS + 12'(4 * c), 32'(lahr_orb_tb.u_reference.credits_held(c)),
                      $sformatf("%s: CREDITS%0d", where, c));
    end
  endtask

  task automatic expect_slots(string where);
    expect_register(SLOTS_ADDRESS, 32'(lahr_orb_tb.u_reference.slots_since_reset), $sformatf("%s: SLOTS", where));
  endtask

  // Register segment
  task automatic segment_scan(input bit start, input bit chain, output logic [SEGMENT_BITS-1:0] captured);
    lahr_orb_tb.u_tap.write_start(start, chain, captured);
  endtask

  // Starts a memory test run and polls until done. The first capture comes
  // 40 ns after the update of start and must not show done (R4). Polling
  // begins delay TCK cycles later, so two runs with different delays sample
  // the end of the run at different phases. Returns the core cycles from the
  // update edge to the first capture that shows done.
  task automatic memory_test_run(input string where, input logic [19:0] expected_fail, input int delay,
                                 output int run_cycles);
    logic [SEGMENT_BITS-1:0] captured;
    realtime started;
    realtime last_not_done;
    int polls;
    segment_scan(1'b1, 1'b1, captured);
    started = lahr_orb_tb.u_tap.last_update_time;
    lahr_orb_tb.u_reference.memory_test_started();
    bench_check(captured[1:0] === 2'b00, $sformatf("%s: start and done captured as %b before the run", where, captured[1:0]));
    segment_scan(1'b1, delay == 0, captured);
    bench_check(captured[1:0] === 2'b01 && captured[21:2] === '0,
                $sformatf("%s: segment captures 0x%06h 40 ns after start rose", where, captured));
    if (delay > 0) begin
      lahr_orb_tb.u_tap.go_idle(delay);
    end
    polls = 0;
    run_cycles = -1;
    last_not_done = started;
    while (run_cycles < 0 && polls < 12) begin
      segment_scan(1'b1, 1'b1, captured);
      polls++;
      bench_check(captured[0] === 1'b1, $sformatf("%s: start captured as %b during the run", where, captured[0]));
      if (captured[1] === 1'b1) begin
        run_cycles = cycles_between(started, lahr_orb_tb.u_tap.last_capture_time);
        bench_check(captured[21:2] === expected_fail,
                    $sformatf("%s: fail bits 0x%05h, expected 0x%05h", where, captured[21:2], expected_fail));
      end else begin
        bench_check(captured[1] === 1'b0, $sformatf("%s: done captured as %b", where, captured[1]));
        bench_check(captured[21:2] === '0, $sformatf("%s: fail bits 0x%05h captured without done", where, captured[21:2]));
        last_not_done = lahr_orb_tb.u_tap.last_capture_time;
      end
    end
    if (run_cycles < 0) begin
      bench_error($sformatf("%s: no done after %0d scans", where, polls));
    end
    // The done capture lags the run by the synchronizers, at most three TCK cycles.
    bench_check(cycles_between(started, last_not_done) < BIST_RUN_LIMIT + cycles_between(0, 60.0),
                $sformatf("%s: done still low %0d cycles after the start", where, cycles_between(started, last_not_done)));
  endtask

  // Start back to 0, with time for the core to see it, then a capture that
  // must show done cleared
  task automatic clear_start(string where);
    logic [SEGMENT_BITS-1:0] captured;
    segment_scan(1'b0, 1'b0, captured);
    lahr_orb_tb.u_tap.go_idle(4);
    segment_scan(1'b0, 1'b0, captured);
    bench_check(captured === '0, $sformatf("%s: segment captures 0x%06h after start fell", where, captured));
  endtask

  // ------------------------------------------------------------------
  // workload: sustained mixed traffic on all six channels
  task automatic run_workload();
    real rate;
    mesh_message_t message;

    // Idle latency of each kind of message
    for (int kind = 0; kind < 9; kind++) begin
      case (kind)
        0: message = posted_write(random_line(), 1'b1);
        1: message = posted_write(random_line(), 1'b0);
        2: message = non_posted_request(1'b0);
        3: message = non_posted_request(1'b1);
        4: message = completion(1'b0);
        5: message = completion(1'b1);
        6: message = cache_request(random_line());
        7: message = cache_response();
        default: message = cache_data();
      endcase
      offer(message);
      core_cycles(14);
    end
    bench_check(lahr_orb_tb.u_reference.idle_latency_checks >= 9,
                $sformatf("workload: only %0d idle latency checks", lahr_orb_tb.u_reference.idle_latency_checks));

    // Sustained window. The mesh offers over four slots per cycle, and each
    // channel gets its credit back one cycle after its slot.
    line_pool = 4096;
    start_feeding(0);
    core_cycles(300);
    measure_rate(2000, rate);
    $display("FIGURE slots_per_cycle %0.3f", rate);
    stop_feeding();
    drain("workload");
    core_cycles(40);
    wait_core_serves("workload");
    expect_slots("workload");
    expect_credits("workload");
  endtask

  // Messages that leave at once, until the next one of the channel takes
  // the given place of its ring. Their credits come by grant.
  task automatic pad_ring(int channel, int places, int place);
    int count;
    count = (place - lahr_orb_tb.u_reference.transferred_since_reset(channel) % places + places) % places;
    grant(channel, count);
    for (int i = 0; i < count; i++) begin
      case (channel)
        POSTED: offer(posted_write(random_line(), 1'b0));
        COMPLETION: offer(completion(1'b0));
        CACHE_RESPONSE: offer(cache_response());
        default: offer(cache_request(random_line()));
      endcase
    end
    wait_empty(200);
    core_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // ordering: PCIe order among posted, non-posted and completions
  task automatic run_ordering();
    int order_lines[2] = '{6'b010101, 6'b101010};
    int younger;
    // Non-posted and completion channels start without credits, and get
    // them only by grant until the random part.

    // R5: 200 posted writes pass a non-posted request and a completion that
    // have no credit.
    offer(non_posted_request(1'b0));
    offer(completion(1'b1));
    core_cycles(10);
    for (int i = 0; i < 200; i++) begin
      offer(posted_write(random_line(), random_percent(60)));
    end
    drain_offers();
    wait_channel_empty(POSTED, 400);
    core_cycles(20);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(POSTED) == 0,
                {"ordering: posted writes did not pass the stalled requests, ", channel_counts()});
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(NON_POSTED) == 1
                && lahr_orb_tb.u_reference.channel_outstanding(COMPLETION) == 1,
                "ordering: a request without credit has left");
    grant(NON_POSTED, 1);
    grant(COMPLETION, 1);
    drain("ordering, stalled requests");

    // Withdrawal: the non-posted queue fills, and the mesh stop replaces the
    // request that found its ready low by a posted write.
    // Both queues take exactly their 32 places.
    for (int i = 0; i < 40; i++) begin
      offer(non_posted_request(random_percent(30)));
    end
    for (int i = 0; i < 40; i++) begin
      offer(posted_write(random_line(), 1'b1));
      offer(completion(random_percent(50)));
    end
    core_cycles(250);
    bench_check(io_withdrawals + io_replacements > 0, "ordering: no non-posted request was withdrawn or replaced");
    bench_check(io_passes > 0, "ordering: no posted write passed a request at the port");
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(NON_POSTED) == 32
                && lahr_orb_tb.u_reference.channel_outstanding(COMPLETION) == 32,
                {"ordering: the non-posted and completion queues do not hold 32 each, ", channel_counts()});
    link_auto_return[NON_POSTED] = 1'b1;
    link_auto_return[COMPLETION] = 1'b1;
    grant(NON_POSTED, 32);
    grant(COMPLETION, 32);
    drain("ordering, withdrawal");

    // Each request waits on the youngest posted write older than it, wherever
    // that write sits in the posted ring, and two requests of one class can
    // wait on the same write. The writes are released one at a time, with the
    // link idle in between.
    credits_by_grant(POSTED);
    for (int i = 0; i < 34; i++) begin
      offer(posted_write(random_line(), random_percent(50)));
      for (int k = 0; k < 2; k++) begin
        offer(i % 2 == 0 ? completion(random_percent(50)) : non_posted_request(random_percent(30)));
      end
      offer(posted_write(random_line(), random_percent(50)));
      offer(i % 2 == 0 ? non_posted_request(random_percent(30)) : completion(random_percent(50)));
      core_cycles(10);
      bench_check(lahr_orb_tb.u_reference.outstanding() == 5,
                  {"ordering: a request did not wait for its posted write, ", channel_counts()});
      grant(POSTED, 1);
      core_cycles(16);
      bench_check(lahr_orb_tb.u_reference.outstanding() == 2,
                  {"ordering: the requests behind the first write did not leave, or the last one did, ", channel_counts()});
      grant(POSTED, 1);
      wait_empty(40);
    end
    // Every non-posted and completion line records one posted line, then its
    // complement, so each bit of each recorded line is seen at 0 and at 1.
    foreach (order_lines[k]) begin
      pad_ring(POSTED, POSTED_LINES, order_lines[k]);
      offer(posted_write(random_line(), k == 0));
      for (int i = 0; i < CLASS_LINES; i++) begin
        offer(completion(random_percent(50)));
        offer(non_posted_request(random_percent(30)));
      end
      drain_offers();
      bench_check(lahr_orb_tb.u_reference.channel_outstanding(NON_POSTED) == CLASS_LINES
                  && lahr_orb_tb.u_reference.channel_outstanding(COMPLETION) == CLASS_LINES,
                  {"ordering: the requests did not all wait for one posted write, ", channel_counts()});
      grant(POSTED, 1);
      wait_empty(300);
    end
    // A completion is chosen in the cycle of the choice pulse that frees the
    // next one, at every pair of completion lines. Posted credits come first
    // and the round robin last served cache data, so the posted write is
    // chosen, then the older completion, then the younger one. The posted
    // line is the younger completion's line plus 0, 21 or 42, which shows
    // each recorded bit at 0 and at 1.
    credits_by_grant(COMPLETION);
    for (int pass = 0; pass < 3; pass++) begin
      for (int round = 0; round < CLASS_LINES; round++) begin
        younger = (2 * round + round / (CLASS_LINES / 2) + 1) % CLASS_LINES;
        pad_ring(COMPLETION, CLASS_LINES, (younger + CLASS_LINES - 1) % CLASS_LINES);
        pad_ring(POSTED, POSTED_LINES, (younger + 21 * pass) % POSTED_LINES);
        offer(cache_data());
        offer(completion(1'b0));
        core_cycles(3);
        offer(posted_write(random_line(), 1'b0));
        core_cycles(3);
        offer(completion(random_percent(50)));
        core_cycles(8);
        bench_check(lahr_orb_tb.u_reference.outstanding() == 3,
                    {"ordering: the completions did not wait for their credits, ", channel_counts()});
        grant(POSTED, 1);
        grant(COMPLETION, 2);
        wait_empty(40);
      end
    end
    credits_by_return(COMPLETION);

    credits_by_return(POSTED);
    drain("ordering, waits on each posted line");

    // Random io traffic with credit stalls on each io channel in turn
    mesh_gap_percent[IO_PORT] = 20;
    start_feeding(1);
    for (int round = 0; round < 12; round++) begin
      link_hold[round % 3] = 1'b1;
      core_cycles(40 + random_below(30));
      link_hold[round % 3] = 1'b0;
      core_cycles(10 + random_below(20));
    end
    stop_feeding();
    mesh_gap_percent[IO_PORT] = 0;
    drain("ordering, random");
  endtask

  // Messages that leave at once and move a ring by count places. Channels
  // whose credits come by grant get them here.
  task automatic pad(int channel, int count, bit by_grant);
    if (count == 0) return;
    if (by_grant) grant(channel, count);
    for (int i = 0; i < count; i++) begin
      offer(channel == POSTED ? posted_write(random_line(), 1'b0) : cache_request(random_line()));
    end
  endtask

  // One round of the conflict walk. Side 0: two posted writes, then a cache
  // request with the second. Side 1: two cache requests, then a posted
  // write. The older side's credits come by grant.
  task automatic conflict_round(int side, int round);
    logic [45:0] line;
    int older_channel;
    int younger_channel;
    older_channel = side == 0 ? POSTED : CACHE_REQUEST;
    younger_channel = side == 0 ? CACHE_REQUEST : POSTED;

    pad(older_channel, 2, 1'b1);
    pad(younger_channel, 3, 1'b0);
    wait_empty(80);
    core_cycles(2);

    line = random_line();
    if (side == 0) begin
      offer(posted_write(line, random_percent(50)));
      core_cycles(1 + round % 3);
      offer(posted_write(line, round % 2 == 0));
      offer(cache_request(line));
    end else begin
      offer(cache_request(line));
      core_cycles(1 + round % 2);
      offer(cache_request(line));
      core_cycles(1 + round % 3);
      offer(posted_write(line, round % 2 == 0));
    end
    core_cycles(10);
    bench_check(lahr_orb_tb.u_reference.outstanding() == 3,
                {"conflict: a request did not wait for the older requests on its line, ", channel_counts()});
    grant(older_channel, 1);
    core_cycles(12);
    bench_check(lahr_orb_tb.u_reference.outstanding() == 2,
                {"conflict: a request left behind the older of two matches, ", channel_counts()});
    grant(older_channel, 1);
    wait_empty(40);
    core_cycles(2);

    // The freed entries of both sides hold nothing.
    grant(older_channel, 1);
    core_cycles(4);
    offer(side == 0 ? cache_request(line) : posted_write(line, 1'b1));
    wait_empty(20);
    offer(side == 0 ? posted_write(line, 1'b0) : cache_request(line));
    wait_empty(20);
  endtask

  // ------------------------------------------------------------------
  // conflict: the line rule between posted requests and cache requests
  task automatic run_conflict();
    logic [45:0] line;
    mesh_message_t older;
    mesh_message_t younger;
    int capacity;
    logic [45:0] stuck_lines[$];
    logic [45:0] deep_lines[TABLE_ENTRIES];

    // Posted starts without credits: a request waits for a stuck write, and one
    // on another line, ahead of it in the channel, leaves.
    line = random_line();
    offer(posted_write(line, 1'b1));
    core_cycles(3);
    offer(cache_request(line + 46'd1));
    offer(cache_request(line));
    core_cycles(40);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 1,
                "conflict: the request on the stuck write's line left, or the other did not");
    wait_core_serves("conflict");
    expect_register(HOLDS_ADDRESS, 32'd1, "conflict: HOLDS after one held request");
    grant(POSTED, 1);
    drain("conflict, request behind write");

    // Reverse: a write waits for a cache request that an older response holds
    // (responses start without credits).
    grant(POSTED, 2);
    offer(cache_response());
    core_cycles(2);
    line = random_line();
    offer(cache_request(line));
    core_cycles(3);
    offer(posted_write(line + 46'd1, 1'b1));
    offer(posted_write(line, 1'b0));
    core_cycles(40);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(POSTED) == 1,
                "conflict: the write on the held request's line left, or the other did not");
    expect_register(HOLDS_ADDRESS, 32'd2, "conflict: HOLDS after a held write");
    grant(CACHE_RESPONSE, 1);
    drain("conflict, write behind request");
    link_auto_return[POSTED] = 1'b1;
    link_auto_return[CACHE_RESPONSE] = 1'b1;
    grant(POSTED, 32);
    grant(CACHE_RESPONSE, 32);
    core_cycles(40);

    // Same-cycle arrival: the posted request is the older.
    for (int i = 0; i < 6; i++) begin
      line = random_line();
      offer(posted_write(line, i % 2 == 0));
      offer(cache_request(line));
      core_cycles(20);
    end
    drain("conflict, same cycle");
    bench_check(lahr_orb_tb.u_reference.same_cycle_line_pairs >= 6,
                $sformatf("conflict: %0d same-cycle pairs, expected 6", lahr_orb_tb.u_reference.same_cycle_line_pairs));

    // R1: the younger request is compared around the cycle its match leaves,
    // both ways, and with a same-cycle pair behind an older request.
    for (int direction = 0; direction < 4; direction++) begin
      for (int delay = 1; delay <= (direction == 1 ? 5 : 8); delay++) begin
        line = random_line();
        case (direction)
          0: older = posted_write(line, 1'b1);
          1: older = posted_write(line, 1'b0);
          default: older = cache_request(line);
        endcase
        younger = direction < 2 ? cache_request(line) : posted_write(line, delay % 2 == 0);
        offer(older);
        core_cycles(delay);
        offer(younger);
        if (direction == 3) begin
          offer(cache_request(line));
        end
        wait_empty(40);
        drain("conflict, freed in the compare cycle");
      end
    end

    // Every entry of each side holds a younger request on its line: two older
    // requests on one line, then one of the other side that must wait for the
    // younger of the two. With posted requests older, the younger write and
    // the cache request are transferred in the same cycle. After they leave,
    // the entries must hold nothing, so each side's request on that line
    // leaves an idle block in exactly five cycles. Padding makes every round
    // move each ring by five places, which is prime to the table depth, so in
    // TABLE_ENTRIES rounds every entry takes every role.
    credits_by_grant(POSTED);
    for (int side = 0; side < 2; side++) begin
      for (int round = 0; round < TABLE_ENTRIES; round++) begin
        conflict_round(side, round);
      end
      if (side == 0) begin
        credits_by_return(POSTED);
        credits_by_grant(CACHE_REQUEST);
      end
    end
    credits_by_return(CACHE_REQUEST);
    bench_check(lahr_orb_tb.u_reference.conflict_release_checks >= 2 * TABLE_ENTRIES,
                $sformatf("conflict: only %0d releases timed", lahr_orb_tb.u_reference.conflict_release_checks));

    // Stored lines are compared in every bit: a line and its complement, with
    // the older request stuck in the table when the younger one arrives.
    line = random_line();
    for (int side = 0; side < 2; side++) begin
      credits_by_grant(side == 0 ? POSTED : CACHE_REQUEST);
      for (int k = 0; k < 2; k++) begin
        line = ~line;
        offer(side == 0 ? posted_write(line, k == 0) : cache_request(line));
        core_cycles(4);
        offer(side == 0 ? cache_request(line) : posted_write(line, k == 0));
        core_cycles(12);
        bench_check(lahr_orb_tb.u_reference.outstanding() == 2,
                    {"conflict: a request did not wait for a stored match, ", channel_counts()});
        grant(side == 0 ? POSTED : CACHE_REQUEST, 1);
        wait_empty(40);
      end
      credits_by_return(side == 0 ? POSTED : CACHE_REQUEST);
    end

    // Deep request side: cache requests wait behind a response without
    // credit until they hold all but four entries. Eight are then let go,
    // and posted writes on the lines of all the others, the youngest first,
    // must wait for them.
    credits_by_grant(CACHE_REQUEST);
    starve(CACHE_RESPONSE);
    feed_until_starved(CACHE_RESPONSE);
    offer(cache_response());
    for (int i = 0; i < TABLE_ENTRIES - 4; i++) begin
      deep_lines[i] = random_line();
      offer(cache_request(deep_lines[i]));
    end
    drain_offers();
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == TABLE_ENTRIES - 4,
                {"conflict: the requests behind a response did not all wait, ", channel_counts()});
    link_hold[CACHE_RESPONSE] = 1'b0;
    grant(CACHE_REQUEST, 8);
    core_cycles(30);
    offer(posted_write(deep_lines[TABLE_ENTRIES - 5], random_percent(50)));
    for (int i = 8; i < TABLE_ENTRIES - 5; i++) begin
      offer(posted_write(deep_lines[i], random_percent(50)));
    end
    drain_offers();
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(POSTED) == TABLE_ENTRIES - 12,
                {"conflict: writes left ahead of the requests on their lines, ", channel_counts()});
    credits_by_return(CACHE_REQUEST);
    drain("conflict, deep request side");

    // Full write side: writes stuck without credits fill the table, cache
    // requests wait on the first and the last, and the entries are freed one
    // at a time while new writes and requests take them again.
    starve(POSTED);
    feed_until_starved(POSTED);
    for (int i = 0; i < 56; i++) begin
      line = random_line();
      stuck_lines.push_back(line);
      offer(posted_write(line, random_percent(50)));
    end
    core_cycles(120);
    capacity = lahr_orb_tb.u_reference.channel_outstanding(POSTED);
    $display("conflict: %0d posted requests held without credit", capacity);
    bench_check(capacity >= 16 && capacity <= 48, $sformatf("conflict: write side holds %0d", capacity));
    offer(cache_request(stuck_lines[0]));
    offer(cache_request(stuck_lines[capacity - 1]));
    offer(cache_request(stuck_lines[capacity]));
    offer(cache_request(random_line()));
    core_cycles(30);
    for (int i = 0; i < 24; i++) begin
      offer(cache_request(stuck_lines[capacity + (i % 8)]));
      offer(posted_write(stuck_lines[i], 1'b1));
      grant(POSTED, 1);
      core_cycles(3 + i % 5);
    end
    link_hold[POSTED] = 1'b0;
    drain("conflict, index reuse");

    // Random stress on four lines with credit stalls
    line_pool = 4;
    start_feeding(3);
    for (int round = 0; round < 5; round++) begin
      link_hold[random_percent(50) ? POSTED : CACHE_REQUEST] = 1'b1;
      if (random_percent(30)) link_hold[CACHE_RESPONSE] = 1'b1;
      core_cycles(30 + random_below(40));
      link_hold[POSTED] = 1'b0;
      link_hold[CACHE_REQUEST] = 1'b0;
      link_hold[CACHE_RESPONSE] = 1'b0;
      core_cycles(20 + random_below(20));
    end
    stop_feeding();
    drain("conflict, random");
    line_pool = 0;
  endtask

  // ------------------------------------------------------------------
  // go_order: a cache request never passes an older or same-cycle response
  task automatic run_go_order();
    int younger;
    // Responses start without credits.
    offer(cache_request(random_line()));
    core_cycles(12);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 0,
                "go_order: a request with no older response did not leave");

    offer(cache_response());
    core_cycles(2);
    offer(cache_request(random_line()));
    core_cycles(4);
    offer(cache_response());
    offer(cache_request(random_line()));
    core_cycles(40);
    bench_check(lahr_orb_tb.u_reference.same_cycle_go_pairs >= 1, "go_order: no same-cycle response and request");
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 2,
                "go_order: a request left ahead of a response without credit");
    grant(CACHE_RESPONSE, 1);
    core_cycles(30);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 1,
                "go_order: the request behind the first response did not leave, or the next one did");
    grant(CACHE_RESPONSE, 1);
    drain("go_order, two responses");

    // Every request entry takes a wait on a response in turn, two requests
    // wait on one response, and they leave right after it. Each round uses
    // five request entries, so in TABLE_ENTRIES rounds the held request has
    // been in every entry, with a different response line each time.
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      offer(cache_response());
      if (i % 3 != 0) core_cycles(i % 3);
      offer(cache_request(random_line()));
      offer(cache_request(random_line()));
      core_cycles(8);
      bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 2,
                  {"go_order: a request did not wait for its response, ", channel_counts()});
      grant(CACHE_RESPONSE, 1);
      wait_empty(40);
      for (int k = 0; k < 3; k++) begin
        offer(cache_request(random_line()));
        if (k != i % 3) wait_empty(20);
      end
      wait_empty(20);
    end
    drain("go_order, waits on each request entry");

    // More responses than the queue holds, each followed by a request, then
    // released one credit at a time.
    for (int i = 0; i < 40; i++) begin
      offer(cache_response());
      offer(cache_request(random_line()));
      if (i % 3 == 0) offer(cache_data());
    end
    core_cycles(150);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_RESPONSE) == 32,
                {"go_order: the response queue does not hold 32, ", channel_counts()});
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) >= 16
                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) <= 48,
                {"go_order: the request side holds fewer than 16 or more than 48, ", channel_counts()});
    for (int i = 0; i < 40; i++) begin
      grant(CACHE_RESPONSE, 1);
      core_cycles(4 + i % 7);
    end
    drain("go_order, full response queue");

    // A request is chosen in the cycle of the response's choice pulse that
    // frees the next one, at every pair of request entries, and with the
    // response line at both values of its top bit. The round robin last
    // served a cache request, so the response is chosen first.
    credits_by_grant(CACHE_REQUEST);
    for (int pass = 0; pass < 2; pass++) begin
      for (int round = 0; round < TABLE_ENTRIES; round++) begin
        younger = (2 * round + round / (TABLE_ENTRIES / 2) + 1) % TABLE_ENTRIES;
        pad_ring(CACHE_RESPONSE, CLASS_LINES, (younger + 16 * pass) % CLASS_LINES);
        pad_ring(CACHE_REQUEST, TABLE_ENTRIES, (younger + TABLE_ENTRIES - 1) % TABLE_ENTRIES);
        offer(cache_request(random_line()));
        core_cycles(3);
        offer(cache_response());
        core_cycles(3);
        offer(cache_request(random_line()));
        core_cycles(8);
        bench_check(lahr_orb_tb.u_reference.outstanding() == 3,
                    {"go_order: the requests did not wait for their credits, ", channel_counts()});
        grant(CACHE_RESPONSE, 1);
        grant(CACHE_REQUEST, 2);
        wait_empty(40);
      end
    end
    credits_by_return(CACHE_REQUEST);

    // Random cache traffic with response stalls
    link_auto_return[CACHE_RESPONSE] = 1'b1;
    grant(CACHE_RESPONSE, 32);
    start_feeding(2);
    for (int round = 0; round < 10; round++) begin
      link_hold[CACHE_RESPONSE] = 1'b1;
      core_cycles(20 + random_below(40));
      link_hold[CACHE_RESPONSE] = 1'b0;
      core_cycles(10 + random_below(30));
    end
    stop_feeding();
    drain("go_order, random");
  endtask

  // ------------------------------------------------------------------
  // credits: starvation, link_credit_init, re-initialization
  task automatic run_credits();
    int allowance[CHANNELS];
    int dry_order[CHANNELS] = '{NON_POSTED, COMPLETION, CACHE_REQUEST, POSTED, CACHE_RESPONSE, CACHE_DATA};
    int c;
    longint returned_at;
    longint left_at;
    logic [45:0] line;

    // Returns during link_credit_init are not counted: the link model returns
    // on every channel through the reset, and the block must hold only the
    // allowance.
    for (int c = 0; c < CHANNELS; c++) allowance[c] = link_allowance[c];
    core_cycles(20);
    wait_core_serves("credits, after power-on");
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(CREDITS_ADDRESS + 12'(4 * c), 32'(allowance[c]), $sformatf("credits: CREDITS%0d after reset", c));
    end

    // Every channel runs dry: exactly its allowance leaves. The channels that
    // the order rules could hold behind a dry one are offered first.
    link_auto_return = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    foreach (dry_order[k]) begin
      c = dry_order[k];
      if (k == 3) core_cycles(40);
      for (int i = 0; i < allowance[c] + 2; i++) begin
        case (c)
          POSTED: offer(posted_write(random_line(), 1'b1));
          NON_POSTED: offer(non_posted_request(1'b0));
          COMPLETION: offer(completion(1'b1));
          CACHE_REQUEST: offer(cache_request(random_line()));
          CACHE_RESPONSE: offer(cache_response());
          default: offer(cache_data());
        endcase
      end
    end
    core_cycles(120);
    for (int c = 0; c < CHANNELS; c++) begin
      bench_check(lahr_orb_tb.u_reference.sent_since_reset(c) == allowance[c],
                  $sformatf("credits: channel %0d sent %0d messages on an allowance of %0d",
                            c, lahr_orb_tb.u_reference.sent_since_reset(c), allowance[c]));
    end
    expect_credits("credits, all dry");

    // One credit at a time on the cache data channel, which is alone waiting:
    // the arbiter uses a return within three cycles.
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != CACHE_DATA) grant(c, 2);
    end
    core_cycles(40);
    for (int i = 0; i < 2; i++) begin
      grant(CACHE_DATA, 1);
      core_cycles(16);
      returned_at = lahr_orb_tb.u_reference.last_return_cycle(CACHE_DATA);
      left_at = lahr_orb_tb.u_reference.last_departure[CACHE_DATA];
      bench_check(left_at > returned_at && left_at <= returned_at + 6,
                  $sformatf("credits: return in cycle %0d, cache data slot in cycle %0d", returned_at, left_at));
    end

    // One channel starved while the others go on; behind a starved posted
    // channel, the non-posted request and the request on the same line wait.
    link_auto_return = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
    for (int c = 0; c < CHANNELS; c++) grant(c, 4);
    core_cycles(20);
    starve(POSTED);
    feed_until_starved(POSTED);
    line = random_line();
    offer(posted_write(line, 1'b1));
    core_cycles(2);
    offer(non_posted_request(1'b0));
    offer(cache_request(random_line()));
    offer(cache_request(line));
    offer(cache_response());
    offer(cache_data());
    offer(completion(1'b1));
    core_cycles(60);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(POSTED) >= 1
                && lahr_orb_tb.u_reference.channel_outstanding(NON_POSTED) == 1
                && lahr_orb_tb.u_reference.channel_outstanding(COMPLETION) == 1
                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 1
                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_RESPONSE) == 0
                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_DATA) == 0,
                {"credits: with posted starved, only the posted write and the three messages behind it may wait, ",
                 channel_counts()});
    link_hold[POSTED] = 1'b0;
    grant(POSTED, 16);
    drain("credits, posted starved");

    // Cache data without credits fills exactly its 64 places.
    starve(CACHE_DATA);
    feed_until_starved(CACHE_DATA);
    for (int i = 0; i < 70; i++) begin
      offer(cache_data());
    end
    core_cycles(150);
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_DATA) == 64,
                {"credits: the cache data queue does not hold 64, ", channel_counts()});
    link_hold[CACHE_DATA] = 1'b0;
    grant(CACHE_DATA, 80);
    drain("credits, cache data queue");

    // R2: core reset in mid-traffic with a new allowance, the largest on cache
    // data; the link returns it all after link_credit_init falls.
    start_feeding(0);
    core_cycles(200);
    link_allowance = '{8, 6, 5, 12, 7, 255};
    core_reset(20);
    wait_ready("credits, after the core reset");
    stop_feeding();
    drain("credits, after the core reset");
    core_cycles(300);
    wait_core_serves("credits, after the core reset");
    expect_credits("credits, after re-initialization");
    expect_register(CREDITS_ADDRESS + 12'd20, 32'd255, "credits: CREDITS5 at 255");
    for (int i = 0; i < 300; i++) begin
      offer(cache_data());
    end
    drain("credits, 255 on cache data");
    core_cycles(20);
    expect_credits("credits, at the end");
  endtask

  // ------------------------------------------------------------------
  // reset_core: rst_n alone, in mid-traffic
  task automatic run_reset_core();
    logic [31:0] rdata;
    bit slverr;
    real rate;
    real phases[3] = '{0.3, 0.55, 0.85};
    logic [45:0] pending_lines[CACHE_REQUEST+1][TABLE_ENTRIES];

    mesh_eager = 1'b1;
    start_feeding(0);
    for (int round = 0; round < 3; round++) begin
      core_cycles(150 + 37 * round);

      // R6: valid and ready high as rst_n falls
      @(negedge clk);
      #(core_period_ns * phases[round]);
      rst_n = 1'b0;
      #0.001;
      bench_check(lahr_orb_tb.u_reference.valid_ready_at_reset, "reset_core: no valid and ready high as rst_n fell");

      if (round == 0) begin
        core_cycles(30);
        lahr_orb_tb.u_apb.read(STATUS_ADDRESS, rdata, slverr);
        bench_check(rdata[0] === 1'b1 && !slverr, $sformatf("reset_core: STATUS reads 0x%08h during the core reset", rdata));
        lahr_orb_tb.u_apb.read(CONTROL_ADDRESS, rdata, slverr);
        bench_check(slverr && rdata === '0,
                    $sformatf("reset_core: CONTROL during the core reset reads 0x%08h with apb_slverr %b", rdata, slverr));
      end else begin
        core_cycles(10 * round);
      end

      // Access in the first cycle after the reset: the mesh stop keeps valid
      // high, the link returns from the first cycle of link_credit_init low.
      @(negedge clk);
      #(core_period_ns * phases[2 - round]);
      rst_n = 1'b1;
      if (round == 0) begin
        lahr_orb_tb.u_apb.read(CONTROL_ADDRESS, rdata, slverr);
        bench_check((slverr && rdata === '0) || (!slverr && rdata === 32'd3),
                    $sformatf("reset_core: CONTROL just after the core reset reads 0x%08h with apb_slverr %b", rdata, slverr));
      end
      wait_ready("reset_core");
      measure_rate(300, rate);
      $display("reset_core: %0.3f slots per cycle after reset %0d", rate, round);
      bench_check(rate > 0.9, $sformatf("reset_core: %0.3f slots per cycle after the reset", rate));
    end
    stop_feeding();
    mesh_eager = 1'b0;
    drain("reset_core");

    // Posted writes and cache requests filling both sides of the table as
    // rst_n falls are lost. Afterwards, messages on their lines are held by
    // nothing and leave an idle block in five cycles. Both rings start again
    // at entry 0, so round k reaches write entry k and request entry k + 1
    // before new messages overwrite them. The link holds its returns until
    // link_credit_init has risen, so nothing leaves before the reset.
    link_hold[POSTED] = 1'b1;
    link_hold[CACHE_REQUEST] = 1'b1;
    core_cycles(4);
    feed_until_starved(POSTED);
    feed_until_starved(CACHE_REQUEST);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      offer(posted_write(random_line(), random_percent(50)));
      offer(cache_request(random_line()));
    end
    drain_offers();
    clear_offers();
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      void'(lahr_orb_tb.u_reference.line_at(POSTED, k, TABLE_ENTRIES, pending_lines[POSTED][k]));
      void'(lahr_orb_tb.u_reference.line_at(CACHE_REQUEST, k, TABLE_ENTRIES, pending_lines[CACHE_REQUEST][k]));
    end
    bench_check(lahr_orb_tb.u_reference.channel_outstanding(POSTED) == TABLE_ENTRIES
                && lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == TABLE_ENTRIES,
                {"reset_core: the writes and requests do not fill the table, ", channel_counts()});
    assert_core_reset();
    core_cycles(8);
    link_hold[POSTED] = 1'b0;
    link_hold[CACHE_REQUEST] = 1'b0;
    release_core_reset();
    wait_ready("reset_core, table pending at the reset");
    core_cycles(40);
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      offer(cache_request(pending_lines[POSTED][k]));
      wait_empty(20);
      core_cycles(2);
      offer(posted_write(pending_lines[CACHE_REQUEST][(k + 1) % TABLE_ENTRIES], random_percent(50)));
      wait_empty(20);
      core_cycles(2);
    end
    drain("reset_core, after a reset with the table in use");

    bench_check(lahr_orb_tb.u_reference.resets_seen == 5,
                $sformatf("reset_core: %0d resets seen", lahr_orb_tb.u_reference.resets_seen));
    expect_register(STATUS_ADDRESS, 32'd0, "reset_core: STATUS after the reset");
    wait_core_serves("reset_core");
    expect_slots("reset_core");
  endtask

  // ------------------------------------------------------------------
  // reset_apb: apb_rst_n alone, in mid-traffic and mid-access
  task automatic run_reset_apb();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;

    start_feeding(0);
    core_cycles(100);
    wait_core_serves("reset_apb");
    for (int round = 0; round < 2; round++) begin
      // The pending access is a write that would stop cache ingress, or a read.
      lahr_orb_tb.u_apb.launch(round == 0, CONTROL_ADDRESS, 32'd1, 4'b1111);
      @(posedge lahr_orb_tb.apb_sel);
      repeat (2) @(posedge apb_clk);
      #3.0;
      apb_rst_n = 1'b0;
      lahr_orb_tb.u_apb.wait_launched(rdata, slverr, waits, aborted);
      bench_check(aborted, "reset_apb: the access ended before apb_rst_n fell");
      repeat (6) @(posedge apb_clk);
      #4.0;
      apb_rst_n = 1'b1;

      // First access: the setup phase at the edge after the fifth, which is the
      // first one that the logic surely sees out of reset
      repeat (5) @(posedge apb_clk);
      lahr_orb_tb.u_apb.access(1'b0, ID_ADDRESS, '0, 4'b0000, rdata, slverr, waits, aborted);
      bench_check(!aborted && !slverr && rdata === ID_VALUE && waits == 0,
                  $sformatf("reset_apb: ID reads 0x%08h with %0d waits just after the reset", rdata, waits));
      lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'd3, 4'b1111, "reset_apb: CONTROL");
      core_cycles(200);
      expect_register(CONTROL_ADDRESS, 32'd3, "reset_apb: CONTROL some time after the reset");
    end
    stop_feeding();
    drain("reset_apb");
    expect_slots("reset_apb");
    bench_check(lahr_orb_tb.u_reference.resets_seen == 1, "reset_apb: the core was reset");
  endtask

  // ------------------------------------------------------------------
  // reset_tdr: tdr_rst_n alone, in mid-traffic and after a run
  task automatic run_reset_tdr();
    logic [SEGMENT_BITS-1:0] captured;
    int run_cycles;

    start_feeding(0);
    lahr_orb_tb.u_tap.select_segment();
    segment_scan(1'b0, 1'b0, captured);
    bench_check(captured[1:0] === 2'b00 && captured[21:2] === '0,
                $sformatf("reset_tdr: segment captures 0x%06h after power-on", captured));

    // Segment reset in mid-traffic, then the first access the TAP can make
    lahr_orb_tb.u_tap.go_reset();
    lahr_orb_tb.u_tap.go_idle(1);
    lahr_orb_tb.u_tap.select_segment();
    segment_scan(1'b0, 1'b0, captured);
    bench_check(captured === '0, $sformatf("reset_tdr: segment captures 0x%06h after its reset", captured));

    // A data scan that does not select the segment starts nothing.
    lahr_orb_tb.u_tap.select_bypass();
    lahr_orb_tb.u_tap.scan('1, 1'b0, captured);
    core_cycles(100);
    stop_feeding();
    drain("reset_tdr, traffic through the segment reset");

    // A run, with start left at 1, and the core reset that must follow
    lahr_orb_tb.u_tap.select_segment();
    memory_test_run("reset_tdr run", '0, 0, run_cycles);
    core_reset(10);
    wait_ready("reset_tdr, after the run");

    // Segment reset with start at 1: start falls, done clears, no run starts.
    start_feeding(0);
    core_cycles(100);
    lahr_orb_tb.u_tap.go_reset();
    lahr_orb_tb.u_tap.go_idle(1);
    lahr_orb_tb.u_tap.select_segment();
    segment_scan(1'b0, 1'b0, captured);
    bench_check(captured === '0, $sformatf("reset_tdr: segment captures 0x%06h after its reset with start at 1", captured));
    core_cycles(300);
    stop_feeding();
    drain("reset_tdr, traffic after the segment reset");
    bench_check(lahr_orb_tb.u_reference.resets_seen == 2, "reset_tdr: unexpected core reset");
  endtask

  // ------------------------------------------------------------------
  // apb: register map, strobes, errors, short core reset during an access
  task automatic core_side_access_across_reset(bit write);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    lahr_orb_tb.u_apb.launch(write, write ? CONTROL_ADDRESS : SLOTS_ADDRESS, 32'd0, 4'b1111);
    @(posedge lahr_orb_tb.apb_enable);
    @(posedge apb_clk);
    core_reset(4);
    lahr_orb_tb.u_apb.wait_launched(rdata, slverr, waits, aborted);
    bench_check(!aborted && slverr && (write || rdata === '0),
                $sformatf("apb: %s across a short core reset ends with apb_slverr %b, data 0x%08h",
                          write ? "write" : "read", slverr, rdata));
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    logic [11:0] unmapped[6] = '{12'h00C, 12'h028, 12'h02C, 12'h038, 12'h400, 12'hFFC};

    // Registers of the APB domain answer without wait states.
    lahr_orb_tb.u_apb.access(1'b0, ID_ADDRESS, '0, 4'b0000, rdata, slverr, waits, aborted);
    bench_check(rdata === ID_VALUE && !slverr && waits == 0,
                $sformatf("apb: ID reads 0x%08h with %0d wait states", rdata, waits));
    lahr_orb_tb.u_apb.access(1'b0, STATUS_ADDRESS, '0, 4'b0000, rdata, slverr, waits, aborted);
    bench_check(rdata === 32'd0 && !slverr && waits == 0,
                $sformatf("apb: STATUS reads 0x%08h with %0d wait states", rdata, waits));
    expect_register(12'h003, ID_VALUE, "apb: ID with address bits 1:0 set");
    lahr_orb_tb.u_apb.expect_write(ID_ADDRESS, 32'h0, 4'b1111, "apb: ID");
    expect_register(ID_ADDRESS, ID_VALUE, "apb: ID after a write");
    expect_register(STATUS_ADDRESS, 32'd0, "apb: STATUS");
    expect_register(CONTROL_ADDRESS, 32'd3, "apb: CONTROL reset value");
    expect_register(HOLDS_ADDRESS, 32'd0, "apb: HOLDS");
    expect_credits("apb");

    // Ingress enables
    for (int value = 0; value < 4; value++) begin
      lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'(value), 4'b1111, "apb: CONTROL");
      core_cycles(4);
      bench_check(lahr_orb_tb.mesh_io_ready === (value[0] ? 3'b111 : 3'b000)
                  && {lahr_orb_tb.mesh_cache_req_ready, lahr_orb_tb.mesh_cache_rsp_ready, lahr_orb_tb.mesh_cache_data_ready}
                     === (value[1] ? 3'b111 : 3'b000),
                  $sformatf("apb: mesh ready does not follow CONTROL = %0d", value));
      expect_register(CONTROL_ADDRESS, 32'(value), "apb: CONTROL");
      offer(posted_write(random_line(), 1'b1));
      offer(cache_request(random_line()));
      core_cycles(20);
    end
    drain("apb, ingress enables");

    // Strobes: only byte 0 holds fields.
    lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'h0, 4'b1110, "apb: CONTROL without byte 0");
    expect_register(CONTROL_ADDRESS, 32'd3, "apb: CONTROL after a write without byte 0");
    lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'hFFFF_FF02, 4'b0001, "apb: CONTROL byte 0");
    expect_register(CONTROL_ADDRESS, 32'd2, "apb: CONTROL after a byte 0 write");
    lahr_orb_tb.u_apb.expect_write(CONTROL_ADDRESS, 32'd3, 4'b1111, "apb: CONTROL");
    drain("apb, strobes");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      lahr_orb_tb.u_apb.read(unmapped[i], rdata, slverr);
      bench_check(slverr && rdata === '0, $sformatf("apb: unmapped 0x%03h reads 0x%08h, apb_slverr %b", unmapped[i], rdata, slverr));
      lahr_orb_tb.u_apb.write(unmapped[i], 32'hFFFF_FFFF, 4'b1111, slverr);
      bench_check(slverr, $sformatf("apb: write to unmapped 0x%03h without apb_slverr", unmapped[i]));
    end

    // Counters after some traffic
    start_feeding(0);
    core_cycles(300);
    stop_feeding();
    drain("apb, counters");
    expect_slots("apb");
    expect_register(HOLDS_ADDRESS, 32'd0, "apb: HOLDS without a conflict");

    // R7: short core reset during a core-side write and during a read. The
    // write of 0 must never land after the reset has restored 3.
    core_side_access_across_reset(1'b1);
    wait_ready("apb, after the short reset");
    repeat (20) @(negedge apb_clk);
    expect_register(CONTROL_ADDRESS, 32'd3, "apb: CONTROL after a write across a core reset");
    bench_check(lahr_orb_tb.mesh_io_ready === 3'b111 && lahr_orb_tb.mesh_cache_req_ready === 1'b1,
                "apb: ingress stopped by a write across a core reset");
    core_side_access_across_reset(1'b0);
    wait_ready("apb, after the second short reset");

    // Access while the core is held in reset
    assert_core_reset();
    core_cycles(60);
    lahr_orb_tb.u_apb.read(STATUS_ADDRESS, rdata, slverr);
    bench_check(rdata === 32'd1 && !slverr, $sformatf("apb: STATUS reads 0x%08h in a core reset", rdata));
    lahr_orb_tb.u_apb.read(CREDITS_ADDRESS, rdata, slverr);
    bench_check(slverr && rdata === '0, $sformatf("apb: CREDITS0 in a core reset reads 0x%08h, apb_slverr %b", rdata, slverr));
    lahr_orb_tb.u_apb.write(CONTROL_ADDRESS, 32'd0, 4'b1111, slverr);
    bench_check(slverr, "apb: CONTROL write in a core reset without apb_slverr");
    release_core_reset();
    wait_ready("apb, after the held reset");
    repeat (6) @(negedge apb_clk);
    expect_register(STATUS_ADDRESS, 32'd0, "apb: STATUS after the core reset");
    expect_register(CONTROL_ADDRESS, 32'd3, "apb: CONTROL after a write in a core reset");
    start_feeding(0);
    core_cycles(200);
    stop_feeding();
    drain("apb, traffic after the resets");
    expect_slots("apb, after the resets");
  endtask

  // ------------------------------------------------------------------
  // bist: two runs in a row, then a core reset with start left at 1
  task automatic run_bist();
    logic [SEGMENT_BITS-1:0] captured;
    int first_cycles;
    int second_cycles;
    real rate;

    start_feeding(0);
    core_cycles(100);
    lahr_orb_tb.u_tap.select_segment();

    // A run started while traffic is in flight still runs, and all 20 macros
    // pass on good memory (R3).
    memory_test_run("bist, first run", '0, 0, first_cycles);
    stop_feeding();
    clear_offers();

    // Second run in a row (R4), polled half a scan later than the first
    clear_start("bist");
    memory_test_run("bist, second run", '0, (SEGMENT_BITS + 4) / 2, second_cycles);
    $display("FIGURE bist_cycles %0d", first_cycles < second_cycles ? first_cycles : second_cycles);

    // A core reset in the middle of a third run stops it, and with start left
    // at 1 no run follows (R13). Traffic then goes at full rate once the link
    // has returned its credits (R2).
    clear_start("bist");
    segment_scan(1'b1, 1'b0, captured);
    lahr_orb_tb.u_reference.memory_test_started();
    core_cycles(300);
    core_reset(10);
    wait_ready("bist, after the core reset");
    start_feeding(0);
    core_cycles(100);
    measure_rate(400, rate);
    $display("bist: %0.3f slots per cycle after the core reset", rate);
    bench_check(rate > 0.9, $sformatf("bist: %0.3f slots per cycle after the core reset", rate));
    segment_scan(1'b1, 1'b0, captured);
    bench_check(captured === 22'b01, $sformatf("bist: segment captures 0x%06h after the core reset", captured));
    stop_feeding();
    drain("bist, traffic after the core reset");
  endtask

  // ------------------------------------------------------------------
  // bist_faults: a clean run, then a stuck bit and a coupling fault
  task automatic run_bist_faults();
    logic [SEGMENT_BITS-1:0] captured;
    int run_cycles;
    int stuck_macro;
    int coupling_macro;
    int fault_from_ns;
    logic [19:0] faulty;

    stuck_macro = -1;
    coupling_macro = -1;
    fault_from_ns = 0;
    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    void'($value$plusargs("coupling_macro=%d", coupling_macro));
    void'($value$plusargs("fault_from_ns=%d", fault_from_ns));
    faulty = '0;
    if (stuck_macro >= 0) faulty[stuck_macro] = 1'b1;
    if (coupling_macro >= 0) faulty[coupling_macro] = 1'b1;
    bench_check(faulty != '0 && fault_from_ns > 0, "bist_faults: the fault plusargs are missing");

    lahr_orb_tb.u_tap.select_segment();
    memory_test_run("bist_faults, clean run", '0, 0, run_cycles);
    clear_start("bist_faults");
    bench_check($time < fault_from_ns, $sformatf("bist_faults: the clean run ended after %0d ns", fault_from_ns));
    while ($time < fault_from_ns) begin
      @(negedge tdr_tck);
    end
    memory_test_run("bist_faults, faulty run", faulty, 0, run_cycles);
    clear_start("bist_faults");
  endtask

  // ------------------------------------------------------------------
  // scan_idle: scan test in mid-traffic, then a reset and traffic again
  // A capture as the tester gives it: the clocks stop low, scan_en falls,
  // each clock gives one pulse in turn, and shift resumes.
  task automatic capture();
    @(negedge clk);
    clocks_held = 1'b1;
    #1.0;
    wait (clk === 1'b0 && apb_clk === 1'b0 && tdr_tck === 1'b0);
    #1.0;
    scan_en = 1'b0;
    #1.0;
    capture_pulse[0] = 1'b1;
    @(negedge clk);
    capture_pulse[1] = 1'b1;
    @(negedge apb_clk);
    capture_pulse[2] = 1'b1;
    @(negedge tdr_tck);
    #1.0;
    scan_en = 1'b1;
    #1.0;
    clocks_held = 1'b0;
  endtask

  task automatic run_scan_idle();
    int in_flight;
    int capture_events;

    // Every store written and read
    start_feeding(0);
    core_cycles(300);
    in_flight = lahr_orb_tb.u_reference.outstanding();
    bench_check(in_flight > 0, "scan_idle: no message in the block as test_mode rises");

    // At-speed capture cycles in mid-traffic. Without a shift the state stays
    // the block's own, so the messages taken meanwhile show afterwards whether
    // the stores were written. The test inputs move a third of a cycle after
    // the falling edge, as rst_n does.
    @(negedge clk);
    #(core_period_ns * 0.3);
    test_mode = 1'b1;
    core_cycles(100);
    #(core_period_ns * 0.3);
    test_mode = 1'b0;
    core_cycles(300);
    capture_events = lahr_orb_tb.u_reference.macro_test_mode_events;

    // Shift and capture rounds, with the mesh still offering
    #(core_period_ns * 0.3);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int round = 0; round < 3; round++) begin
      core_cycles(300 + random_below(100));
      capture();
    end
    core_cycles(50);
    stop_feeding();

    // Out of test mode through a reset of every domain, as after power-on
    #(core_period_ns * 0.3);
    scan_en = 1'b0;
    core_cycles(2);
    #(core_period_ns * 0.3);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_cycles(8);
    #(core_period_ns * 0.3);
    test_mode = 1'b0;
    clear_offers();
    $display("scan_idle: %0d messages in the block as test_mode rose, %0d slots in shift and capture",
             in_flight, lahr_orb_tb.u_reference.scan_test_slots);
    $display("scan_idle: %0d events around the at-speed capture, %0d in shift and capture", capture_events,
             lahr_orb_tb.u_reference.macro_test_mode_events - capture_events);
    $display("FIGURE macro_test_mode_events %0d", lahr_orb_tb.u_reference.macro_test_mode_events);
    bench_check(lahr_orb_tb.u_reference.macro_test_mode_events == 0,
                $sformatf("scan_idle: %0d slots carried data that a store took or gave while test_mode was high",
                          lahr_orb_tb.u_reference.macro_test_mode_events));
    power_on();

    // Traffic again
    start_feeding(0);
    core_cycles(300);
    stop_feeding();
    drain("scan_idle, after the scan test");
    wait_core_serves("scan_idle, after the scan test");
    expect_slots("scan_idle");
    expect_credits("scan_idle");
    bench_check(lahr_orb_tb.u_reference.resets_seen == 2,
                $sformatf("scan_idle: %0d resets seen", lahr_orb_tb.u_reference.resets_seen));
  endtask

  // ------------------------------------------------------------------
  initial begin
    #(WATCHDOG_NS);
    bench_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    $finish;
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(longint'(seed));

    // Initial allowances of the runs that start with a channel dry
    case (test_name)
      "ordering": begin
        link_allowance = '{32, 0, 0, 32, 32, 32};
        link_auto_return = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
      end
      "conflict": begin
        link_allowance = '{0, 32, 32, 32, 0, 32};
        link_auto_return = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
      end
      "go_order": begin
        link_allowance = '{32, 32, 32, 32, 0, 32};
        link_auto_return = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
      end
      "credits": begin
        link_allowance = '{3, 2, 4, 5, 1, 2};
        link_returns_during_init = 1'b1;
      end
      default: ;
    endcase

    power_on();

    case (test_name)
      "workload": run_workload();
      "ordering": run_ordering();
      "conflict": run_conflict();
      "go_order": run_go_order();
      "credits": run_credits();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_tdr": run_reset_tdr();
      "apb": run_apb();
      "bist": run_bist();
      "bist_faults": run_bist_faults();
      "scan_idle": run_scan_idle();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(10);
    $display("bench: %s, %0d messages, %0d slots, %0d core cycles, %0d release checks (%0d conflict)",
             test_name, lahr_orb_tb.u_reference.transfers_total, lahr_orb_tb.u_reference.valid_slots,
             lahr_orb_tb.u_reference.cycle, lahr_orb_tb.u_reference.release_checks,
             lahr_orb_tb.u_reference.conflict_release_checks);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
