// Idle harness for power: the core clock runs, no mesh traffic, APB and TAP idle

module power_idle_tb;
  import orb_bench_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Clocks, started as the bench starts them
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tdr_tck = 1'b0;
  real period = 0.941;

  initial begin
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
  logic         apb_rst_n = 1'b0;
  logic [2:0]   mesh_io_ready;
  logic         mesh_cache_req_ready;
  logic         mesh_cache_rsp_ready;
  logic         mesh_cache_data_ready;
  logic         link_slot_valid;
  logic [511:0] link_slot_data;
  logic [31:0]  link_slot_sideband;
  logic [5:0]   link_credit_return;
  logic         link_credit_init;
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
    .mesh_io_valid         (1'b0),
    .mesh_io_ready         (mesh_io_ready),
    .mesh_io_header        (128'd0),
    .mesh_io_data          (512'd0),
    .mesh_cache_req_valid  (1'b0),
    .mesh_cache_req_ready  (mesh_cache_req_ready),
    .mesh_cache_req        (64'd0),
    .mesh_cache_rsp_valid  (1'b0),
    .mesh_cache_rsp_ready  (mesh_cache_rsp_ready),
    .mesh_cache_rsp        (32'd0),
    .mesh_cache_data_valid (1'b0),
    .mesh_cache_data_ready (mesh_cache_data_ready),
    .mesh_cache_data       (512'd0),
    .link_slot_valid       (link_slot_valid),
    .link_slot_data        (link_slot_data),
    .link_slot_sideband    (link_slot_sideband),
    .link_credit_return    (link_credit_return),
    .link_credit_init      (link_credit_init),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .apb_sel               (1'b0),
    .apb_enable            (1'b0),
    .apb_write             (1'b0),
    .apb_addr              (12'd0),
    .apb_wdata             (32'd0),
    .apb_strb              (4'd0),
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

  // The bench's link layer returns its allowance after link_credit_init,
  // and its TAP model leaves Test-Logic-Reset as at power-on
  orb_link_layer u_link (
    .clk                (clk),
    .link_slot_valid    (link_slot_valid),
    .link_slot_sideband (link_slot_sideband),
    .link_credit_init   (link_credit_init),
    .link_credit_return (link_credit_return)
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

  // Core cycles of the run, counted from time 0 as in the workload's dump
  int core_cycles = 0;
  int limit = 0;

  always @(posedge clk) begin
    core_cycles++;
  end

  // Power-on as the bench's, then idle
  initial begin
    string file;
    if (!$value$plusargs("core_cycles=%d", limit) || limit <= 0) begin
      $fatal(1, "power_idle_tb: +core_cycles=N is needed");
    end
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, dut);
    end

    repeat (32) @(negedge clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    u_tap.go_reset();
    u_tap.go_idle(2);
    @(negedge clk);
    #(period * 0.3);
    rst_n = 1'b1;

    wait (core_cycles == limit);
    @(negedge clk);
    $display("idle: %0d core cycles, mesh ready %b %b %b %b, credit init %b", core_cycles, mesh_io_ready,
             mesh_cache_req_ready, mesh_cache_rsp_ready, mesh_cache_data_ready, link_credit_init);
    if (mesh_io_ready !== 3'b111 || link_credit_init !== 1'b0 || link_slot_valid !== 1'b0) begin
      $display("IDLE FAIL: the block is not out of reset and idle");
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule
