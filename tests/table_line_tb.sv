// Lone conflicts through every conflict table entry, on both sides

module table_line_tb;
  import orb_bench_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int HOLD_CYCLES = 12;
  localparam int EMPTY_LIMIT = 60;
  localparam int SERVE_READS = 8;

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

  // rst_n moves a third of a cycle after the falling edge, away from both
  // clock edges, as in the locked bench.
  task automatic power_on();
    int waited;
    core_cycles(12);
    bench_armed = 1'b1;
    core_cycles(20);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    u_tap.go_reset();
    u_tap.go_idle(2);
    @(negedge clk);
    #(core_period_ns * 0.3);
    rst_n = 1'b1;
    waited = 0;
    while (!(mesh_io_ready === 3'b111 && mesh_cache_req_ready === 1'b1) && waited <= 200) begin
      core_cycles(1);
      waited++;
    end
    bench_check(waited <= 200, "power-on: posted and cache request ready not high after 200 cycles");
  endtask

  task automatic grant(int channel, int count);
    link_pending[channel] += count;
  endtask

  task automatic wait_empty(string where);
    int waited;
    waited = 0;
    while ((offers_waiting() > 0 || u_reference.outstanding() > 0) && waited < EMPTY_LIMIT) begin
      core_cycles(1);
      waited++;
    end
    bench_check(waited < EMPTY_LIMIT, $sformatf("%s: not empty after %0d cycles", where, EMPTY_LIMIT));
  endtask

  // One round. The older message has no credit, so it stays in its table
  // entry alone. The younger one, on its line and with its credit in hand,
  // arrives a few cycles later and must wait until the older has left; the
  // reference model times its release. Each round moves both rings by one
  // place, and the io port register holds the last round's line when the
  // posted write arrives.
  task automatic lone_conflict(int side, int round);
    logic [45:0] line;
    int older;
    int younger;
    string where;
    older = side == 0 ? POSTED : CACHE_REQUEST;
    younger = side == 0 ? CACHE_REQUEST : POSTED;
    if (side == 0) begin
      where = $sformatf("write side, round %0d", round);
    end else begin
      where = $sformatf("request side, round %0d", round);
    end
    line = random_line();

    grant(younger, 1);
    offer(side == 0 ? posted_write(line, round % 2 == 0) : cache_request(line));
    core_cycles(2 + round % 4);
    offer(side == 0 ? cache_request(line) : posted_write(line, round % 2 == 0));
    core_cycles(HOLD_CYCLES);
    bench_check(u_reference.channel_outstanding(older) == 1 && u_reference.channel_outstanding(younger) == 1,
                $sformatf("%s: the younger request did not wait for the lone older one on line 0x%012h", where, line));

    grant(older, 1);
    wait_empty(where);
    core_cycles(2);
  endtask

  task automatic expect_holds(int holds);
    logic [31:0] rdata;
    bit slverr;
    int reads;
    reads = 0;
    do begin
      u_apb.read(STATUS_ADDRESS, rdata, slverr);
      reads++;
    end while (rdata[0] !== 1'b0 && reads < SERVE_READS);
    bench_check(rdata[0] === 1'b0 && !slverr, "STATUS: the core side does not serve");
    u_apb.expect_read(HOLDS_ADDRESS, 32'(holds), "HOLDS after the walk");
  endtask

  // Run
  initial begin
    #(WATCHDOG_NS);
    bench_error($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(longint'(seed));

    // Posted writes and cache requests get credits only by grant.
    link_allowance = '{0, 32, 32, 0, 32, 32};
    link_auto_return = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
    power_on();

    for (int side = 0; side < 2; side++) begin
      for (int round = 0; round < TABLE_ENTRIES; round++) begin
        lone_conflict(side, round);
      end
    end

    bench_check(u_reference.conflict_release_checks == 2 * TABLE_ENTRIES,
                $sformatf("%0d conflict releases timed, expected %0d", u_reference.conflict_release_checks,
                          2 * TABLE_ENTRIES));
    expect_holds(2 * TABLE_ENTRIES);

    core_cycles(10);
    $display("table_line: %0d messages, %0d slots, %0d core cycles, %0d conflict releases timed",
             u_reference.transfers_total, u_reference.valid_slots, u_reference.cycle,
             u_reference.conflict_release_checks);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
