// Lahr-ORB top-level testbench

module lahr_orb_tb;
  import orb_bench_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Clocks
  // The three clocks are asynchronous. The slow ones start off the core
  // clock's edges, and +period_ns sets the core period. A held clock skips
  // its rising edges unless a capture pulse is asked for.
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tdr_tck = 1'b0;

  initial begin
    real period;
    period = 0.941;
    void'($value$plusargs("period_ns=%f", period));
    core_period_ns = period;
    forever begin
      #(period / 2.0);
      if (!clocks_held || capture_pulse[0]) begin
        capture_pulse[0] = 1'b0;
        clk = 1'b1;
      end
      #(period - period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      if (!clocks_held || capture_pulse[1]) begin
        capture_pulse[1] = 1'b0;
        apb_clk = 1'b1;
      end
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (!clocks_held || capture_pulse[2]) begin
        capture_pulse[2] = 1'b0;
        tdr_tck = 1'b1;
      end
      #(TCK_PERIOD_NS / 2.0);
      tdr_tck = 1'b0;
    end
  end

  // Ports
  logic         rst_n;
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
  logic         apb_rst_n;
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
  logic         scan_en;
  logic         test_mode;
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
    .scan_en               (scan_en),
    .test_mode             (test_mode),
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
    .scan_en               (scan_en),
    .test_mode             (test_mode)
  );

  orb_run_sequences u_sequences (
    .clk       (clk),
    .apb_clk   (apb_clk),
    .tdr_tck   (tdr_tck),
    .rst_n     (rst_n),
    .apb_rst_n (apb_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

endmodule
