// Lahr-ORB top: wiring of the ingress units, conflict table, arbiter, registers, memory test and macros.
module lahr_orb #(
  parameter int CONFLICT_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mesh_io_valid,
  output logic [2:0]   mesh_io_ready,
  input  logic [127:0] mesh_io_header,
  input  logic [511:0] mesh_io_data,
  input  logic         mesh_cache_req_valid,
  output logic         mesh_cache_req_ready,
  input  logic [63:0]  mesh_cache_req,
  input  logic         mesh_cache_rsp_valid,
  output logic         mesh_cache_rsp_ready,
  input  logic [31:0]  mesh_cache_rsp,
  input  logic         mesh_cache_data_valid,
  output logic         mesh_cache_data_ready,
  input  logic [511:0] mesh_cache_data,

  output logic         link_slot_valid,
  output logic [511:0] link_slot_data,
  output logic [31:0]  link_slot_sideband,
  input  logic [5:0]   link_credit_return,
  output logic         link_credit_init,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         tdr_tck,
  input  logic         tdr_rst_n,
  input  logic         tdr_select,
  input  logic         tdr_capture,
  input  logic         tdr_shift,
  input  logic         tdr_update,
  input  logic         tdr_tdi,
  output logic         tdr_tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int IW = $clog2(CONFLICT_ENTRIES);

  // Scan chains are stitched in the layout, which also connects scan_in and the scan flops' scan_en. Here
  // scan_en is only the test enable of the register clock gates, so that every gated flop shifts.
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic core_reset_early;
  logic apb_reset;
  logic tdr_reset;

  orb_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .reset_early (core_reset_early)
  );

  orb_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .reset_n_in (apb_rst_n),
    .test_mode  (test_mode),
    .reset      (apb_reset),
    .reset_early ()
  );

  orb_reset_sync u_tdr_reset (
    .clk        (tdr_tck),
    .reset_n_in (tdr_rst_n),
    .test_mode  (test_mode),
    .reset      (tdr_reset),
    .reset_early ()
  );

  // Control and status
  logic        io_enable;
  logic        cache_enable;
  logic [47:0] credit_count;
  logic [31:0] slot_count;
  logic [31:0] hold_count;

  orb_apb_regs u_apb_regs (
    .apb_clk      (apb_clk),
    .reset        (apb_reset),
    .core_rst_n   (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .clk          (clk),
    .core_reset   (core_reset),
    .io_enable    (io_enable),
    .cache_enable (cache_enable),
    .credit_count (credit_count),
    .slot_count   (slot_count),
    .hold_count   (hold_count)
  );

  // Memory test
  logic         bist_start;
  logic         bist_done;
  logic [19:0]  bist_fail;
  logic         mem_test_select;
  logic         mem_settling;
  logic         bist_mode;
  logic [19:0]  test_write_enable;
  logic [19:0]  test_read_enable;
  logic [139:0] test_address;
  logic [19:0]  test_data;
  logic [511:0] io_payload_read_data;
  logic [511:0] cache_data_read_data;
  logic [127:0] io_header_read_data;
  logic [63:0]  cache_req_read_data;
  logic [45:0]  cache_rsp_read_data;

  orb_mbist u_mbist (
    .clk                  (clk),
    .reset                (core_reset),
    .bist_start           (bist_start),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail),
    .mem_test_select      (mem_test_select),
    .mem_settling         (mem_settling),
    .bist_mode            (bist_mode),
    .test_write_enable    (test_write_enable),
    .test_read_enable     (test_read_enable),
    .test_address         (test_address),
    .test_data            (test_data),
    .io_payload_read_data (io_payload_read_data),
    .cache_data_read_data (cache_data_read_data),
    .io_header_read_data  (io_header_read_data),
    .cache_req_read_data  (cache_req_read_data),
    .cache_rsp_read_data  (cache_rsp_read_data)
  );

  orb_tdr u_tdr (
    .tdr_tck     (tdr_tck),
    .reset       (tdr_reset),
    .tdr_select  (tdr_select),
    .tdr_capture (tdr_capture),
    .tdr_shift   (tdr_shift),
    .tdr_update  (tdr_update),
    .tdr_tdi     (tdr_tdi),
    .tdr_tdo     (tdr_tdo),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // Ingress
  logic          posted_valid;
  logic [45:0]   posted_line;
  logic          nonposted_eligible;
  logic          completion_eligible;
  logic [5:0]    posted_head;
  logic [4:0]    nonposted_head;
  logic [4:0]    completion_head;
  logic [2:0]    head_has_data;
  logic          io_header_write_enable;
  logic          io_payload_write_enable;
  logic [6:0]    io_write_address;
  logic [127:0]  io_header_write_data;
  logic [511:0]  io_payload_write_data;
  logic          request_valid;
  logic [45:0]   request_line;
  logic          request_go_wait;
  logic [4:0]    request_go_index;
  logic          response_chosen;
  logic          data_chosen;
  logic [4:0]    response_chosen_index;
  logic          response_eligible;
  logic          data_eligible;
  logic [4:0]    response_head;
  logic [5:0]    data_head;
  logic          cache_req_write_enable;
  logic [5:0]    cache_req_write_address;
  logic [63:0]   cache_req_write_data;
  logic          cache_rsp_write_enable;
  logic [4:0]    cache_rsp_write_address;
  logic [45:0]   cache_rsp_write_data;
  logic          cache_data_write_enable;
  logic [5:0]    cache_data_write_address;
  logic [511:0]  cache_data_write_data;
  logic [5:0]    grant;
  logic          free_posted;
  logic          free_request;
  logic          posted_eligible;
  logic          request_eligible;
  logic [IW-1:0] request_tail;
  logic [IW-1:0] request_head;

  orb_io_ingress #(
    .CONFLICT_ENTRIES (CONFLICT_ENTRIES)
  ) u_io_ingress (
    .clk                  (clk),
    .reset                (core_reset),
    .reset_early          (core_reset_early),
    .scan_en              (scan_en),
    .mesh_io_valid        (mesh_io_valid),
    .mesh_io_ready        (mesh_io_ready),
    .mesh_io_header       (mesh_io_header),
    .mesh_io_data         (mesh_io_data),
    .io_enable            (io_enable),
    .bist_mode            (bist_mode),
    .mem_settling         (mem_settling),
    .posted_valid         (posted_valid),
    .posted_line          (posted_line),
    .free_posted          (free_posted),
    .grant                (grant[2:0]),
    .nonposted_eligible   (nonposted_eligible),
    .completion_eligible  (completion_eligible),
    .posted_head          (posted_head),
    .nonposted_head       (nonposted_head),
    .completion_head      (completion_head),
    .head_has_data        (head_has_data),
    .header_write_enable  (io_header_write_enable),
    .payload_write_enable (io_payload_write_enable),
    .write_address        (io_write_address),
    .header_write_data    (io_header_write_data),
    .payload_write_data   (io_payload_write_data)
  );

  orb_cache_ingress #(
    .CONFLICT_ENTRIES (CONFLICT_ENTRIES)
  ) u_cache_ingress (
    .clk                    (clk),
    .reset                  (core_reset),
    .reset_early            (core_reset_early),
    .scan_en                (scan_en),
    .mesh_cache_req_valid   (mesh_cache_req_valid),
    .mesh_cache_req_ready   (mesh_cache_req_ready),
    .mesh_cache_req         (mesh_cache_req),
    .mesh_cache_rsp_valid   (mesh_cache_rsp_valid),
    .mesh_cache_rsp_ready   (mesh_cache_rsp_ready),
    .mesh_cache_rsp         (mesh_cache_rsp),
    .mesh_cache_data_valid  (mesh_cache_data_valid),
    .mesh_cache_data_ready  (mesh_cache_data_ready),
    .mesh_cache_data        (mesh_cache_data),
    .cache_enable           (cache_enable),
    .bist_mode              (bist_mode),
    .mem_settling           (mem_settling),
    .request_valid          (request_valid),
    .request_line           (request_line),
    .request_go_wait        (request_go_wait),
    .request_go_index       (request_go_index),
    .response_chosen_index  (response_chosen_index),
    .response_chosen        (response_chosen),
    .data_chosen            (data_chosen),
    .free_request           (free_request),
    .request_tail           (request_tail),
    .grant_response         (grant[4]),
    .grant_data             (grant[5]),
    .response_eligible      (response_eligible),
    .data_eligible          (data_eligible),
    .response_head          (response_head),
    .data_head              (data_head),
    .request_write_enable   (cache_req_write_enable),
    .request_write_address  (cache_req_write_address),
    .request_write_data     (cache_req_write_data),
    .response_write_enable  (cache_rsp_write_enable),
    .response_write_address (cache_rsp_write_address),
    .response_write_data    (cache_rsp_write_data),
    .data_write_enable      (cache_data_write_enable),
    .data_write_address     (cache_data_write_address),
    .data_write_data        (cache_data_write_data)
  );

  // Conflict table
  orb_conflict_table #(
    .CONFLICT_ENTRIES (CONFLICT_ENTRIES)
  ) u_conflict_table (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .posted_valid          (posted_valid),
    .posted_line           (posted_line),
    .request_valid         (request_valid),
    .request_line          (request_line),
    .request_go_wait       (request_go_wait),
    .request_go_index      (request_go_index),
    .response_chosen       (response_chosen),
    .response_chosen_index (response_chosen_index),
    .free_posted           (free_posted),
    .free_request          (free_request),
    .grant_posted          (grant[0]),
    .grant_request         (grant[3]),
    .posted_eligible       (posted_eligible),
    .request_eligible      (request_eligible),
    .request_tail          (request_tail),
    .request_head          (request_head),
    .hold_count            (hold_count)
  );

  // Arbiter and slot register
  logic [5:0] eligible;
  logic       io_header_read_enable;
  logic       io_payload_read_enable;
  logic       cache_data_read_enable;
  logic       cache_req_read_enable;
  logic       cache_rsp_read_enable;
  logic [6:0] read_address;

  assign eligible = {data_eligible, response_eligible, request_eligible,
                     completion_eligible, nonposted_eligible, posted_eligible};

  orb_arbiter #(
    .CONFLICT_ENTRIES (CONFLICT_ENTRIES)
  ) u_arbiter (
    .clk                    (clk),
    .reset                  (core_reset),
    .reset_early            (core_reset_early),
    .scan_en                (scan_en),
    .bist_mode              (bist_mode),
    .eligible               (eligible),
    .posted_head            (posted_head),
    .nonposted_head         (nonposted_head),
    .completion_head        (completion_head),
    .request_head           (request_head),
    .response_head          (response_head),
    .data_head              (data_head),
    .head_has_data          (head_has_data),
    .grant                  (grant),
    .free_posted            (free_posted),
    .free_request           (free_request),
    .response_chosen        (response_chosen),
    .data_chosen            (data_chosen),
    .io_header_read_enable  (io_header_read_enable),
    .io_payload_read_enable (io_payload_read_enable),
    .cache_data_read_enable (cache_data_read_enable),
    .cache_req_read_enable  (cache_req_read_enable),
    .cache_rsp_read_enable  (cache_rsp_read_enable),
    .read_address           (read_address),
    .io_payload_read_data   (io_payload_read_data),
    .cache_data_read_data   (cache_data_read_data),
    .io_header_read_data    (io_header_read_data),
    .cache_req_read_data    (cache_req_read_data),
    .cache_rsp_read_data    (cache_rsp_read_data[31:0]),
    .link_slot_valid        (link_slot_valid),
    .link_slot_data         (link_slot_data),
    .link_slot_sideband     (link_slot_sideband),
    .link_credit_return     (link_credit_return),
    .link_credit_init       (link_credit_init),
    .credit_count           (credit_count),
    .slot_count             (slot_count)
  );

  // Macros, west to east: io header pair, cache request and response pair, then lanes 0 to 7.
  // Index i of the memory test buses follows the segment's fail bit numbering.

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_header_0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_header_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_header_write_data[63:0]),
    .read_enable       (io_header_read_enable),
    .read_address      (read_address),
    .read_data         (io_header_read_data[63:0]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[16]),
    .test_read_enable  (test_read_enable[16]),
    .test_address      (test_address[118:112]),
    .test_data         (test_data[16])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_header_1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_header_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_header_write_data[127:64]),
    .read_enable       (io_header_read_enable),
    .read_address      (read_address),
    .read_data         (io_header_read_data[127:64]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[17]),
    .test_read_enable  (test_read_enable[17]),
    .test_address      (test_address[125:119]),
    .test_data         (test_data[17])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_req_store (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_req_write_enable),
    .write_address     (cache_req_write_address),
    .write_data        (cache_req_write_data),
    .read_enable       (cache_req_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_req_read_data),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[18]),
    .test_read_enable  (test_read_enable[18]),
    .test_address      (test_address[131:126]),
    .test_data         (test_data[18])
  );

  orb_sram_2p #(
    .DEPTH(32),
    .WIDTH(46)
  ) u_cache_rsp_store (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_rsp_write_enable),
    .write_address     (cache_rsp_write_address),
    .write_data        (cache_rsp_write_data),
    .read_enable       (cache_rsp_read_enable),
    .read_address      (read_address[4:0]),
    .read_data         (cache_rsp_read_data),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[19]),
    .test_read_enable  (test_read_enable[19]),
    .test_address      (test_address[137:133]),
    .test_data         (test_data[19])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[63:0]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[63:0]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[0]),
    .test_read_enable  (test_read_enable[0]),
    .test_address      (test_address[6:0]),
    .test_data         (test_data[0])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[63:0]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[63:0]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[8]),
    .test_read_enable  (test_read_enable[8]),
    .test_address      (test_address[61:56]),
    .test_data         (test_data[8])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[127:64]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[127:64]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[1]),
    .test_read_enable  (test_read_enable[1]),
    .test_address      (test_address[13:7]),
    .test_data         (test_data[1])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[127:64]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[127:64]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[9]),
    .test_read_enable  (test_read_enable[9]),
    .test_address      (test_address[68:63]),
    .test_data         (test_data[9])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_2 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[191:128]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[191:128]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[2]),
    .test_read_enable  (test_read_enable[2]),
    .test_address      (test_address[20:14]),
    .test_data         (test_data[2])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_2 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[191:128]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[191:128]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[10]),
    .test_read_enable  (test_read_enable[10]),
    .test_address      (test_address[75:70]),
    .test_data         (test_data[10])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_3 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[255:192]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[255:192]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[3]),
    .test_read_enable  (test_read_enable[3]),
    .test_address      (test_address[27:21]),
    .test_data         (test_data[3])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_3 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[255:192]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[255:192]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[11]),
    .test_read_enable  (test_read_enable[11]),
    .test_address      (test_address[82:77]),
    .test_data         (test_data[11])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_4 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[319:256]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[319:256]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[4]),
    .test_read_enable  (test_read_enable[4]),
    .test_address      (test_address[34:28]),
    .test_data         (test_data[4])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_4 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[319:256]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[319:256]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[12]),
    .test_read_enable  (test_read_enable[12]),
    .test_address      (test_address[89:84]),
    .test_data         (test_data[12])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_5 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[383:320]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[383:320]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[5]),
    .test_read_enable  (test_read_enable[5]),
    .test_address      (test_address[41:35]),
    .test_data         (test_data[5])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_5 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[383:320]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[383:320]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[13]),
    .test_read_enable  (test_read_enable[13]),
    .test_address      (test_address[96:91]),
    .test_data         (test_data[13])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_6 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[447:384]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[447:384]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[6]),
    .test_read_enable  (test_read_enable[6]),
    .test_address      (test_address[48:42]),
    .test_data         (test_data[6])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_6 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[447:384]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[447:384]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[14]),
    .test_read_enable  (test_read_enable[14]),
    .test_address      (test_address[103:98]),
    .test_data         (test_data[14])
  );

  orb_sram_2p #(
    .DEPTH(128),
    .WIDTH(64)
  ) u_io_payload_7 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (io_payload_write_enable),
    .write_address     (io_write_address),
    .write_data        (io_payload_write_data[511:448]),
    .read_enable       (io_payload_read_enable),
    .read_address      (read_address),
    .read_data         (io_payload_read_data[511:448]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[7]),
    .test_read_enable  (test_read_enable[7]),
    .test_address      (test_address[55:49]),
    .test_data         (test_data[7])
  );

  orb_sram_2p #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_cache_data_7 (
    .clk               (clk),
    .test_mode         (test_mode),
    .write_enable      (cache_data_write_enable),
    .write_address     (cache_data_write_address),
    .write_data        (cache_data_write_data[511:448]),
    .read_enable       (cache_data_read_enable),
    .read_address      (read_address[5:0]),
    .read_data         (cache_data_read_data[511:448]),
    .test_select       (mem_test_select),
    .test_write_enable (test_write_enable[15]),
    .test_read_enable  (test_read_enable[15]),
    .test_address      (test_address[110:105]),
    .test_data         (test_data[15])
  );

  // No functional store access while the memory test multiplexers settle
  logic functional_access;

  assign functional_access = io_header_write_enable | io_payload_write_enable | cache_req_write_enable
                           | cache_rsp_write_enable | cache_data_write_enable | io_header_read_enable
                           | io_payload_read_enable | cache_data_read_enable | cache_req_read_enable
                           | cache_rsp_read_enable;

  assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(mem_settling && functional_access));

endmodule
