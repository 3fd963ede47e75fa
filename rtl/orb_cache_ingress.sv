// Cache ingress of Lahr-ORB.
// Three port registers take cache requests, responses and data, and in the next cycle write them into their
// rings. A request goes to the line of its conflict table entry, responses use 32 lines and data 64 lines.
// Each request also records the youngest response not yet chosen, counting one in the response port register,
// and the table keeps that as the request's GO wait until the response's choice pulse. The port registers stay
// on the clock, and the tails and the last response index loaded from them are gated.
module orb_cache_ingress #(
  parameter int CONFLICT_ENTRIES = 48,
  localparam int IW = $clog2(CONFLICT_ENTRIES)
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          scan_en,

  input  logic          mesh_cache_req_valid,
  output logic          mesh_cache_req_ready,
  input  logic [63:0]   mesh_cache_req,
  input  logic          mesh_cache_rsp_valid,
  output logic          mesh_cache_rsp_ready,
  input  logic [31:0]   mesh_cache_rsp,
  input  logic          mesh_cache_data_valid,
  output logic          mesh_cache_data_ready,
  input  logic [511:0]  mesh_cache_data,

  input  logic          cache_enable,
  input  logic          bist_mode,
  input  logic          mem_settling,

  output logic          request_valid,
  output logic [45:0]   request_line,
  output logic          request_go_wait,
  output logic [4:0]    request_go_index,
  output logic [4:0]    response_chosen_index,
  input  logic          response_chosen,
  input  logic          data_chosen,
  input  logic          free_request,
  input  logic [IW-1:0] request_tail,

  input  logic          grant_response,
  input  logic          grant_data,
  output logic          response_eligible,
  output logic          data_eligible,
  output logic [4:0]    response_head,
  output logic [5:0]    data_head,

  output logic          request_write_enable,
  output logic [5:0]    request_write_address,
  output logic [63:0]   request_write_data,
  output logic          response_write_enable,
  output logic [4:0]    response_write_address,
  output logic [45:0]   response_write_data,
  output logic          data_write_enable,
  output logic [5:0]    data_write_address,
  output logic [511:0]  data_write_data
);

  localparam int RESPONSE_LINES = 32;
  localparam int DATA_LINES = 64;

  // Port registers
  logic         request_taken;
  logic         response_taken;
  logic         data_taken;
  logic         request_port_valid;
  logic [63:0]  request_port;
  logic         response_port_valid;
  logic [31:0]  response_port;
  logic         data_port_valid;
  logic [511:0] data_port;

  assign request_taken = mesh_cache_req_valid && mesh_cache_req_ready;
  assign response_taken = mesh_cache_rsp_valid && mesh_cache_rsp_ready;
  assign data_taken = mesh_cache_data_valid && mesh_cache_data_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_port_valid <= 1'b0;
      response_port_valid <= 1'b0;
      data_port_valid <= 1'b0;
    end else begin
      request_port_valid <= request_taken;
      response_port_valid <= response_taken;
      data_port_valid <= data_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_cache_req_valid) begin
      request_port <= mesh_cache_req;
    end
    if (mesh_cache_rsp_valid) begin
      response_port <= mesh_cache_rsp;
    end
    if (mesh_cache_data_valid) begin
      data_port <= mesh_cache_data;
    end
  end

  assign request_valid = request_port_valid;
  assign request_line = request_port[51:6];

  // Response and data rings
  logic [4:0] response_tail;
  logic [5:0] response_used;
  logic [5:0] response_used_next;
  logic [5:0] response_unchosen;
  logic [5:0] data_tail;
  logic [6:0] data_used;
  logic [6:0] data_used_next;
  logic [6:0] data_unchosen;

  assign response_used_next = response_used + 6'(response_port_valid) - 6'(response_chosen);
  assign data_used_next = data_used + 7'(data_port_valid) - 7'(data_chosen);

  // Tails, gated
  logic response_tail_clock;
  logic data_tail_clock;

  orb_clock_gate u_response_tail_gate (
    .clk         (clk),
    .enable      (reset || response_port_valid),
    .test_enable (scan_en),
    .gated_clk   (response_tail_clock)
  );

  orb_clock_gate u_data_tail_gate (
    .clk         (clk),
    .enable      (reset || data_port_valid),
    .test_enable (scan_en),
    .gated_clk   (data_tail_clock)
  );

  always_ff @(posedge response_tail_clock) begin
    if (reset) begin
      response_tail <= '0;
    end else begin
      response_tail <= response_tail + 1'b1;
    end
  end

  always_ff @(posedge data_tail_clock) begin
    if (reset) begin
      data_tail <= '0;
    end else begin
      data_tail <= data_tail + 1'b1;
    end
  end

  // Heads and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      response_head <= '0;
      response_used <= '0;
      response_unchosen <= '0;
      data_head <= '0;
      data_used <= '0;
      data_unchosen <= '0;
    end else begin
      if (grant_response) begin
        response_head <= response_head + 1'b1;
      end
      response_used <= response_used_next;
      response_unchosen <= response_unchosen + 6'(response_port_valid) - 6'(grant_response);

      if (grant_data) begin
        data_head <= data_head + 1'b1;
      end
      data_used <= data_used_next;
      data_unchosen <= data_unchosen + 7'(data_port_valid) - 7'(grant_data);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_response) begin
      response_chosen_index <= response_head;
    end
  end

  // GO wait of the request in the port register
  logic [4:0] last_response_index;
  logic       last_response_pending;
  logic       last_response_chosen;

  assign last_response_chosen = response_chosen && (response_chosen_index == last_response_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_response_pending <= 1'b0;
    end else if (response_port_valid) begin
      last_response_pending <= 1'b1;
    end else if (last_response_chosen) begin
      last_response_pending <= 1'b0;
    end
  end

  logic last_response_index_clock;

  orb_clock_gate u_last_response_index_gate (
    .clk         (clk),
    .enable      (response_port_valid),
    .test_enable (scan_en),
    .gated_clk   (last_response_index_clock)
  );

  always_ff @(posedge last_response_index_clock) begin
    last_response_index <= response_tail;
  end

  assign request_go_wait = response_port_valid || (last_response_pending && !last_response_chosen);
  assign request_go_index = response_port_valid ? response_tail : last_response_index;

  // Store writes
  logic memory_hold;

  assign memory_hold = bist_mode || mem_settling;

  assign request_write_enable = request_port_valid && !memory_hold;
  assign request_write_address = 6'(request_tail);
  assign request_write_data = request_port;
  assign response_write_enable = response_port_valid && !memory_hold;
  assign response_write_address = response_tail;
  assign response_write_data = {14'd0, response_port};
  assign data_write_enable = data_port_valid && !memory_hold;
  assign data_write_address = data_tail;
  assign data_write_data = data_port;

  // Eligibility for the next cycle
  logic response_eligible_next;
  logic data_eligible_next;

  always_comb begin
    if (grant_response) begin
      response_eligible_next = (response_unchosen > 6'd1) || response_port_valid;
    end else begin
      response_eligible_next = (response_unchosen != '0) || response_port_valid;
    end
    if (grant_data) begin
      data_eligible_next = (data_unchosen > 7'd1) || data_port_valid;
    end else begin
      data_eligible_next = (data_unchosen != '0) || data_port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_eligible <= 1'b0;
      data_eligible <= 1'b0;
    end else begin
      response_eligible <= response_eligible_next;
      data_eligible <= data_eligible_next;
    end
  end

  // Ready: room for one more after what is taken in this cycle. Both outcomes are prepared from registers, and
  // the transfer itself only selects between them.
  logic [6:0] request_outstanding;
  logic [6:0] request_outstanding_next;
  logic       request_room;
  logic       response_room;
  logic       data_room;
  logic       request_ready;
  logic       response_ready;
  logic       data_ready;
  logic       port_block;

  assign request_outstanding_next = request_outstanding + 7'(request_port_valid) - 7'(free_request);

  always_comb begin
    if (request_taken) begin
      request_room = request_outstanding_next < 7'(CONFLICT_ENTRIES - 1);
    end else begin
      request_room = request_outstanding_next < 7'(CONFLICT_ENTRIES);
    end
    if (response_taken) begin
      response_room = response_used_next < 6'(RESPONSE_LINES - 1);
    end else begin
      response_room = response_used_next < 6'(RESPONSE_LINES);
    end
    if (data_taken) begin
      data_room = data_used_next < 7'(DATA_LINES - 1);
    end else begin
      data_room = data_used_next < 7'(DATA_LINES);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_outstanding <= '0;
    end else begin
      request_outstanding <= request_outstanding_next;
    end
  end

  // The early reset stage clears ready at the edge at which the rest of the
  // unit enters reset, so no transfer is taken in the first reset cycle.
  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      request_ready <= 1'b0;
      response_ready <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      request_ready <= request_room && cache_enable;
      response_ready <= response_room && cache_enable;
      data_ready <= data_room && cache_enable;
    end
  end

  // The gate drops ready in the first cycle of a memory test run
  assign port_block = bist_mode || mem_settling;
  assign mesh_cache_req_ready = request_ready && !port_block;
  assign mesh_cache_rsp_ready = response_ready && !port_block;
  assign mesh_cache_data_ready = data_ready && !port_block;

endmodule
