// APB registers. ID and STATUS answer from the APB domain, and the core-side
// registers are reached through a four-phase request and acknowledge handshake
// whose address and write data are held steady while the request is high.
// A synchronized core-in-reset flag ends a pending core access, or one made
// during a core reset, with apb_slverr. After its reset the core serves nothing
// until it has seen that flag come and go with the request low, so an access
// never takes effect twice, nor after a reset that ended it. The held request
// fields and both read data registers sit behind clock gates.

module orb_apb_regs (
  input  logic        apb_clk,
  input  logic        reset,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        clk,
  input  logic        core_reset,
  output logic        io_enable,
  output logic        cache_enable,
  input  logic [47:0] credit_count,
  input  logic [31:0] slot_count,
  input  logic [31:0] hold_count
);

  localparam logic [31:0] ID_VALUE = 32'h4C41_4852;

  // Word indices
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_CREDITS_FIRST = 10'h004;
  localparam logic [9:0] WORD_CREDITS_LAST = 10'h009;
  localparam logic [9:0] WORD_SLOTS = 10'h00C;
  localparam logic [9:0] WORD_HOLDS = 10'h00D;

  // APB side

  // Core-in-reset flag
  logic core_in_reset;

  orb_reset_sync u_core_reset_flag (
    .clk        (apb_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_in_reset),
    .reset_early ()
  );

  // Address decode
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_control;
  logic       is_core;
  logic       setup_phase;

  assign word = apb_addr[11:2];
  assign is_id = word == WORD_ID;
  assign is_status = word == WORD_STATUS;
  assign is_control = word == WORD_CONTROL;
  assign is_core = is_control
                   || (word >= WORD_CREDITS_FIRST && word <= WORD_CREDITS_LAST)
                   || word == WORD_SLOTS
                   || word == WORD_HOLDS;
  assign setup_phase = apb_sel && !apb_enable;

  // Acknowledge from the core
  logic acknowledge;
  logic acknowledge_sync;

  orb_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Request and its held fields, which change only while the request is low
  logic       request;
  logic       busy;
  logic [3:0] request_word;
  logic       request_write;
  logic       request_control_write;
  logic [1:0] request_control_value;
  logic       issue;
  logic       core_answer;
  logic       core_abort;
  logic [31:0] core_read_data;

  assign issue = busy && !request && !acknowledge_sync && !core_in_reset;
  assign core_answer = request && acknowledge_sync;
  assign core_abort = busy && core_in_reset;

  logic request_fields_clock;

  orb_clock_gate u_request_fields_gate (
    .clk         (apb_clk),
    .enable      (setup_phase && is_core && !busy),
    .test_enable (scan_en),
    .gated_clk   (request_fields_clock)
  );

  always_ff @(posedge request_fields_clock) begin
    request_word <= word[3:0];
    request_write <= apb_write;
    request_control_write <= apb_write && is_control && apb_strb[0];
    request_control_value <= apb_wdata[1:0];
  end

  // Access state and response
  logic ready;
  logic slverr;
  logic [31:0] rdata;
  logic local_answer;

  assign local_answer = setup_phase && !issue && !ready && !(is_core && !core_in_reset);

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      busy <= 1'b0;
      request <= 1'b0;
      ready <= 1'b0;
      slverr <= 1'b0;
    end else if (core_abort) begin
      busy <= 1'b0;
      request <= 1'b0;
      ready <= 1'b1;
      slverr <= 1'b1;
    end else if (core_answer) begin
      busy <= 1'b0;
      request <= 1'b0;
      ready <= 1'b1;
      slverr <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (ready) begin
      ready <= 1'b0;
      slverr <= 1'b0;
    end else if (setup_phase && is_core && !core_in_reset) begin
      busy <= 1'b1;
    end else if (setup_phase) begin
      ready <= 1'b1;
      slverr <= is_core || !(is_id || is_status);
    end
  end

  // Read data, loaded by the same branches as the response above
  logic rdata_clock;

  orb_clock_gate u_rdata_gate (
    .clk         (apb_clk),
    .enable      (reset || core_abort || core_answer || local_answer),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset || core_abort) begin
      rdata <= '0;
    end else if (core_answer) begin
      rdata <= request_write ? '0 : core_read_data;
    end else if (!apb_write && is_id) begin
      rdata <= ID_VALUE;
    end else if (!apb_write && is_status) begin
      rdata <= {31'd0, core_in_reset};
    end else begin
      rdata <= '0;
    end
  end

  // Nothing completes at an edge of the APB side's own reset
  assign apb_ready = ready & ~reset;
  assign apb_slverr = slverr;
  assign apb_rdata = rdata;

  // Core side

  logic request_sync;

  orb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The APB side may issue a request after a short core reset has already
  // ended, before its flag shows that reset. So after a core reset nothing is
  // served until the flag has been seen high and then low with no request.
  logic flag_sync;

  orb_sync u_flag_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (flag_sync)
  );

  logic flag_seen;
  logic armed;
  logic serve;

  assign serve = armed && request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flag_seen <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (flag_sync) begin
        flag_seen <= 1'b1;
      end
      if (flag_seen && !flag_sync && !request_sync) begin
        armed <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      io_enable <= 1'b1;
      cache_enable <= 1'b1;
    end else if (serve && request_control_write) begin
      io_enable <= request_control_value[0];
      cache_enable <= request_control_value[1];
    end
  end

  // Read data, held until the next request
  logic [31:0] read_value;

  always_comb begin
    case (request_word)
      4'h2: read_value = {30'd0, cache_enable, io_enable};
      4'h4: read_value = {24'd0, credit_count[7:0]};
      4'h5: read_value = {24'd0, credit_count[15:8]};
      4'h6: read_value = {24'd0, credit_count[23:16]};
      4'h7: read_value = {24'd0, credit_count[31:24]};
      4'h8: read_value = {24'd0, credit_count[39:32]};
      4'h9: read_value = {24'd0, credit_count[47:40]};
      4'hC: read_value = slot_count;
      4'hD: read_value = hold_count;
      default: read_value = '0;
    endcase
  end

  logic core_read_data_clock;

  orb_clock_gate u_core_read_data_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (core_read_data_clock)
  );

  always_ff @(posedge core_read_data_clock) begin
    core_read_data <= read_value;
  end

endmodule
