// Memory test result read through the segment just as the core enters reset

module bist_reset_tb;
  import orb_bench_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int READY_LIMIT = 200;
  localparam int POLL_LIMIT = 8;

  // The core clears done from the third clk edge after rst_n falls, and a
  // capture reads done as it was two tdr_tck edges back. Leads of about 2 to
  // 41 ns thus reach the first and the second capture edge after the clear;
  // 9 and 29 ns are 1 ns after a falling tdr_tck edge.
  localparam real RESET_LEADS_NS[8] = '{2.5, 9.0, 15.0, 19.0, 23.0, 29.0, 35.0, 41.0};

  // The stuck bit is planted on macro 3 by the run's plusargs. We expect its
  // fail bit whatever they say, so a run without them fails.
  localparam int STUCK_MACRO = 3;
  localparam logic [19:0] EXPECTED_FAIL = 20'd1 << STUCK_MACRO;

  // Clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tdr_tck = 1'b0;

  initial begin
    real period;
    period = 0.833;
    void'($value$plusargs("period_ns=%f", period));
    core_period_ns = period;
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      #(period - period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tdr_tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tdr_tck = 1'b0;
    end
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         mesh_io_valid;
  logic [2:0]   mesh_io_ready;
  logic [127:0] mesh_io_header;
  logic [511:0] mesh_io_data;
  logic         mesh_cache_req_valid;
  logic         mesh_cache_req_ready;
  logic [63:0]  mesh_cache_req;
  logic         mesh_cache_rsp_valid;
  logic         mesh_cache_rsp_ready;
  logic [31:0]  mesh_cache_rsp;
  logic         mesh_cache_data_valid;
  logic         mesh_cache_data_ready;
  logic [511:0] mesh_cache_data;
  logic         link_slot_valid;
  logic [511:0] link_slot_data;
  logic [31:0]  link_slot_sideband;
  logic [5:0]   link_credit_return;
  logic         link_credit_init;
  logic         apb_rst_n = 1'b0;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         tdr_rst_n;
  logic         tdr_select;
  logic         tdr_capture;
  logic         tdr_shift;
  logic         tdr_update;
  logic         tdr_tdi;
  logic         tdr_tdo;
  logic [19:0]  scan_out;

  lahr_orb dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .mesh_io_valid         (mesh_io_valid),
    .mesh_io_ready         (mesh_io_ready),
    .mesh_io_header        (mesh_io_header),
    .mesh_io_data          (mesh_io_data),
    .mesh_cache_req_valid  (mesh_cache_req_valid),
    .mesh_cache_req_ready  (mesh_cache_req_ready),
    .mesh_cache_req        (mesh_cache_req),
    .mesh_cache_rsp_valid  (mesh_cache_rsp_valid),
    .mesh_cache_rsp_ready  (mesh_cache_rsp_ready),
    .mesh_cache_rsp        (mesh_cache_rsp),
    .mesh_cache_data_valid (mesh_cache_data_valid),
    .mesh_cache_data_ready (mesh_cache_data_ready),
    .mesh_cache_data       (mesh_cache_data),
    .link_slot_valid       (link_slot_valid),
    .link_slot_data        (link_slot_data),
    .link_slot_sideband    (link_slot_sideband),
    .link_credit_return    (link_credit_return),
    .link_credit_init      (link_credit_init),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .apb_sel               (apb_sel),
    .apb_enable            (apb_enable),
    .apb_write             (apb_write),
    .apb_addr              (apb_addr),
    .apb_wdata             (apb_wdata),
    .apb_strb              (apb_strb),
    .apb_rdata             (apb_rdata),
    .apb_ready             (apb_ready),
    .apb_slverr            (apb_slverr),
    .tdr_tck               (tdr_tck),
    .tdr_rst_n             (tdr_rst_n),
    .tdr_select            (tdr_select),
    .tdr_capture           (tdr_capture),
    .tdr_shift             (tdr_shift),
    .tdr_update            (tdr_update),
    .tdr_tdi               (tdr_tdi),
    .tdr_tdo               (tdr_tdo),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               (20'd0),
    .scan_out              (scan_out)
  );

  // Models around the block
  orb_mesh_stop u_mesh_stop (
    .clk                   (clk),
    .mesh_io_valid         (mesh_io_valid),
    .mesh_io_ready         (mesh_io_ready),
    .mesh_io_header        (mesh_io_header),
    .mesh_io_data          (mesh_io_data),
    .mesh_cache_req_valid  (mesh_cache_req_valid),
    .mesh_cache_req_ready  (mesh_cache_req_ready),
    .mesh_cache_req        (mesh_cache_req),
    .mesh_cache_rsp_valid  (mesh_cache_rsp_valid),
    .mesh_cache_rsp_ready  (mesh_cache_rsp_ready),
    .mesh_cache_rsp        (mesh_cache_rsp),
    .mesh_cache_data_valid (mesh_cache_data_valid),
    .mesh_cache_data_ready (mesh_cache_data_ready),
    .mesh_cache_data       (mesh_cache_data)
  );

  orb_link_layer u_link (
    .clk                (clk),
    .link_slot_valid    (link_slot_valid),
    .link_slot_sideband (link_slot_sideband),
    .link_credit_init   (link_credit_init),
    .link_credit_return (link_credit_return)
  );

  orb_apb_master #(.PERIOD_NS(APB_PERIOD_NS)) u_apb (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  orb_tap_model #(.PERIOD_NS(TCK_PERIOD_NS)) u_tap (
    .tdr_tck     (tdr_tck),
    .tdr_rst_n   (tdr_rst_n),
    .tdr_select  (tdr_select),
    .tdr_capture (tdr_capture),
    .tdr_shift   (tdr_shift),
    .tdr_update  (tdr_update),
    .tdr_tdi     (tdr_tdi),
    .tdr_tdo     (tdr_tdo)
  );

  orb_reference_model u_reference (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .mesh_io_valid         (mesh_io_valid),
    .mesh_io_ready         (mesh_io_ready),
    .mesh_io_header        (mesh_io_header),
    .mesh_io_data          (mesh_io_data),
    .mesh_cache_req_valid  (mesh_cache_req_valid),
    .mesh_cache_req_ready  (mesh_cache_req_ready),
    .mesh_cache_req        (mesh_cache_req),
    .mesh_cache_rsp_valid  (mesh_cache_rsp_valid),
    .mesh_cache_rsp_ready  (mesh_cache_rsp_ready),
    .mesh_cache_rsp        (mesh_cache_rsp),
    .mesh_cache_data_valid (mesh_cache_data_valid),
    .mesh_cache_data_ready (mesh_cache_data_ready),
    .mesh_cache_data       (mesh_cache_data),
    .link_slot_valid       (link_slot_valid),
    .link_slot_data        (link_slot_data),
    .link_slot_sideband    (link_slot_sideband),
    .link_credit_return    (link_credit_return),
    .link_credit_init      (link_credit_init),
    .scan_en               (1'b0),
    .test_mode             (1'b0)
  );

  // Steps
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(string where);
    int waited;
    waited = 0;
    while (!(mesh_io_ready === 3'b111 && mesh_cache_req_ready === 1'b1) && waited <= READY_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    bench_check(waited <= READY_LIMIT,
                $sformatf("%s: posted and cache request ready not high after %0d cycles", where, READY_LIMIT));
  endtask

  task automatic power_on();
    core_cycles(12);
    bench_armed = 1'b1;
    core_cycles(20);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    u_tap.go_reset();
    u_tap.go_idle(2);
    release_core_reset();
    wait_ready("power-on");
  endtask

  // Every scan ends in Run-Test/Idle just after a rising tdr_tck edge, so the
  // next one captures at the third rising edge from there.
  task automatic segment_scan(input bit start, output logic [SEGMENT_BITS-1:0] captured);
    u_tap.write_start(start, 1'b0, captured);
  endtask

  function automatic string segment_text(logic [SEGMENT_BITS-1:0] captured);
    return $sformatf("done %b fail %05h", captured[1], captured[21:2]);
  endfunction

  // Start to 0, then to 1, and poll until done
  task automatic memory_test_run(input string where, output bit found);
    logic [SEGMENT_BITS-1:0] captured;
    int polls;

    segment_scan(1'b0, captured);
    u_tap.go_idle(2);
    segment_scan(1'b1, captured);
    u_reference.memory_test_started();

    polls = 0;
    do begin
      segment_scan(1'b1, captured);
      polls++;
      if (captured[1] === 1'b0) begin
        bench_check(captured[21:2] === '0,
                    $sformatf("%s: fail %05h captured with done 0", where, captured[21:2]));
      end
    end while (captured[1] !== 1'b1 && polls < POLL_LIMIT);

    $display("%s: capture %0d after the start, at %0.3f ns: %s", where, polls, u_tap.last_capture_time,
             segment_text(captured));
    found = captured[1] === 1'b1 && captured[21:2] === EXPECTED_FAIL;
    if (captured[1] !== 1'b1) begin
      bench_error($sformatf("%s: done not captured as 1 in %0d captures (%s)", where, polls, segment_text(captured)));
    end else begin
      bench_check(found, $sformatf("%s: done 1 captured with fail %05h, expected %05h", where, captured[21:2],
                                   EXPECTED_FAIL));
    end
  endtask

  // rst_n falls lead_ns ahead of the next capture edge, and stays low for the
  // rest of that scan
  task automatic reset_before_capture(input string where, input real lead_ns, output bit done);
    logic [SEGMENT_BITS-1:0] captured;
    realtime capture_at;

    capture_at = $realtime + 3 * TCK_PERIOD_NS;
    fork
      segment_scan(1'b1, captured);
      begin
        #(3 * TCK_PERIOD_NS - lead_ns);
        rst_n = 1'b0;
      end
    join

    // A drift of the capture edge would leave the window untested.
    bench_check(u_tap.last_capture_time > capture_at - 0.01 && u_tap.last_capture_time < capture_at + 0.01,
                $sformatf("%s: capture at %0.3f ns, planned for %0.3f ns", where, u_tap.last_capture_time,
                          capture_at));

    $display("%s: rst_n fell %0.1f ns before the capture at %0.3f ns: %s", where, lead_ns, capture_at,
             segment_text(captured));
    done = captured[1] === 1'b1;
    if (captured[1] === 1'b1) begin
      bench_check(captured[21:2] === EXPECTED_FAIL,
                  $sformatf("capture at %0.3f ns, %0.1f ns after rst_n fell, read done 1 with fail %05h, expected %05h",
                            capture_at, lead_ns, captured[21:2], EXPECTED_FAIL));
    end else begin
      bench_check(captured[1] === 1'b0 && captured[21:2] === '0,
                  $sformatf("capture at %0.3f ns, %0.1f ns after rst_n fell, read %s", capture_at, lead_ns,
                            segment_text(captured)));
    end

    core_cycles(4);
    release_core_reset();
    wait_ready(where);
  endtask

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", error_count);
    end
  endtask

  // Run
  initial begin
    #(WATCHDOG_NS);
    bench_error($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    finish_bench();
  end

  initial begin
    string where;
    bit found;
    bit done;
    int tries;
    int done_reads;

    power_on();
    u_tap.select_segment();

    tries = 0;
    done_reads = 0;
    foreach (RESET_LEADS_NS[i]) begin
      where = $sformatf("bist_reset, try %0d", i + 1);
      memory_test_run(where, found);

      // A run that misses the fault leaves nothing to test in the window, so we stop.
      if (!found) begin
        break;
      end
      reset_before_capture(where, RESET_LEADS_NS[i], done);
      tries++;
      if (done) begin
        done_reads++;
      end
    end

    core_cycles(10);
    $display("bist_reset: %0d of %0d captures after a core reset read done 1", done_reads, tries);
    finish_bench();
  end

endmodule
