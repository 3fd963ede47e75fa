// Control outputs known through and after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real APB_PERIOD = 10.0;
  localparam real TDR_PERIOD = 20.0;

  // The logic behind a reset sees it from the second or third rising edge
  // after the port falls, so outputs are checked from the third on.
  localparam int SEEN_AT_EDGE = 3;
  localparam real FALL_AT = 0.1;
  localparam real RISE_AT = 10 * TDR_PERIOD + 1.0;
  localparam real END_AT = RISE_AT + 16 * TDR_PERIOD;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tdr_tck = 1'b0;
  logic reset_n = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  always #(TDR_PERIOD / 2) tdr_tck = ~tdr_tck;

  logic [2:0]   mesh_io_ready;
  logic         mesh_cache_req_ready;
  logic         mesh_cache_rsp_ready;
  logic         mesh_cache_data_ready;
  logic         link_slot_valid;
  logic [511:0] link_slot_data;
  logic [31:0]  link_slot_sideband;
  logic         link_credit_init;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         tdr_tdo;
  logic [19:0]  scan_out;

  lahr_orb dut (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .mesh_io_valid         (1'b0),
    .mesh_io_ready         (mesh_io_ready),
    .mesh_io_header        ('0),
    .mesh_io_data          ('0),
    .mesh_cache_req_valid  (1'b0),
    .mesh_cache_req_ready  (mesh_cache_req_ready),
    .mesh_cache_req        ('0),
    .mesh_cache_rsp_valid  (1'b0),
    .mesh_cache_rsp_ready  (mesh_cache_rsp_ready),
    .mesh_cache_rsp        ('0),
    .mesh_cache_data_valid (1'b0),
    .mesh_cache_data_ready (mesh_cache_data_ready),
    .mesh_cache_data       ('0),
    .link_slot_valid       (link_slot_valid),
    .link_slot_data        (link_slot_data),
    .link_slot_sideband    (link_slot_sideband),
    .link_credit_return    ('0),
    .link_credit_init      (link_credit_init),
    .apb_clk               (apb_clk),
    .apb_rst_n             (reset_n),
    .apb_sel               (1'b0),
    .apb_enable            (1'b0),
    .apb_write             (1'b0),
    .apb_addr              ('0),
    .apb_wdata             ('0),
    .apb_strb              ('0),
    .apb_rdata             (apb_rdata),
    .apb_ready             (apb_ready),
    .apb_slverr            (apb_slverr),
    .tdr_tck               (tdr_tck),
    .tdr_rst_n             (reset_n),
    .tdr_select            (1'b0),
    .tdr_capture           (1'b0),
    .tdr_shift             (1'b0),
    .tdr_update            (1'b0),
    .tdr_tdi               (1'b0),
    .tdr_tdo               (tdr_tdo),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // All three resets fall before the first clock edge, so no register runs
  // before its reset
  initial begin
    #(FALL_AT) reset_n = 1'b0;
    #(RISE_AT - FALL_AT) reset_n = 1'b1;
  end

  int errors = 0;
  int checks = 0;
  int reported [string];

  task automatic expect_known(string name, logic [511:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (!reported.exists(name)) begin
        reported[name] = 1;
        $error("%s is unknown at %0.3f ns (%s reset): %0h", name, $realtime,
               reset_n ? "after" : "in", value);
      end
    end
  endtask

  task automatic expect_value(string name, logic [511:0] value, logic [511:0] expected);
    checks++;
    if (!$isunknown(value) && value !== expected) begin
      errors++;
      if (!reported.exists({name, " value"})) begin
        reported[{name, " value"}] = 1;
        $error("%s is %0h in reset at %0.3f ns, %0h expected", name, value, $realtime, expected);
      end
    end
  endtask

  // Core domain
  initial begin
    wait (reset_n === 1'b0);
    repeat (SEEN_AT_EDGE) @(posedge clk);
    while ($realtime < END_AT) begin
      @(negedge clk);
      expect_known("mesh_io_ready", mesh_io_ready);
      expect_known("mesh_cache_req_ready", mesh_cache_req_ready);
      expect_known("mesh_cache_rsp_ready", mesh_cache_rsp_ready);
      expect_known("mesh_cache_data_ready", mesh_cache_data_ready);
      expect_known("link_slot_valid", link_slot_valid);
      expect_known("link_slot_sideband", link_slot_sideband);
      expect_known("link_slot_data", link_slot_data);
      expect_known("link_credit_init", link_credit_init);
      if (link_slot_valid === 1'b0) begin
        expect_value("link_slot_sideband (slot not valid)", link_slot_sideband, '0);
        expect_value("link_slot_data (slot not valid)", link_slot_data, '0);
      end
      if (reset_n === 1'b0) begin
        expect_value("mesh_io_ready", mesh_io_ready, '0);
        expect_value("mesh_cache_req_ready", mesh_cache_req_ready, '0);
        expect_value("mesh_cache_rsp_ready", mesh_cache_rsp_ready, '0);
        expect_value("mesh_cache_data_ready", mesh_cache_data_ready, '0);
        expect_value("link_slot_valid", link_slot_valid, '0);
        expect_value("link_credit_init", link_credit_init, 1);
      end
    end
  end

  // APB domain
  initial begin
    wait (reset_n === 1'b0);
    repeat (SEEN_AT_EDGE) @(posedge apb_clk);
    while ($realtime < END_AT) begin
      @(negedge apb_clk);
      expect_known("apb_ready", apb_ready);
      expect_known("apb_slverr", apb_slverr);
      if (reset_n === 1'b0) expect_value("apb_ready", apb_ready, '0);
    end
  end

  // Register segment
  initial begin
    wait (reset_n === 1'b0);
    repeat (SEEN_AT_EDGE) @(posedge tdr_tck);
    while ($realtime < END_AT) begin
      @(negedge tdr_tck);
      expect_known("tdr_tdo", tdr_tdo);
      if (reset_n === 1'b0) expect_value("tdr_tdo", tdr_tdo, '0);
    end
  end

  // Outputs with no rule at idle are only reported
  initial begin
    #(END_AT - 1.0);
    if ($isunknown(apb_rdata)) $display("note: apb_rdata is unknown at idle: %h", apb_rdata);
    if ($isunknown(scan_out)) $display("note: scan_out is unknown: %h", scan_out);
  end

  initial begin
    #(END_AT + TDR_PERIOD);
    $display("%0d checks, %0d failed", checks, errors);
    $display("RESET X %s", errors == 0 && checks > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
