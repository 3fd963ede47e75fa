// Output arbiter of Lahr-ORB.
// Each cycle it grants one of the six channels round robin among those whose head is eligible and that hold a
// credit, and registers the read address and store enables beside the macros. An io request with data gets its
// data slot in the next cycle without arbitration. One cycle later the lane selects are registered, and the macro
// data is multiplexed into the slot register, which is the link port register.
module orb_arbiter #(
  parameter int CONFLICT_ENTRIES = 48,
  localparam int IW = $clog2(CONFLICT_ENTRIES)
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          scan_en,
  input  logic          bist_mode,

  input  logic [5:0]    eligible,
  input  logic [5:0]    posted_head,
  input  logic [4:0]    nonposted_head,
  input  logic [4:0]    completion_head,
  input  logic [IW-1:0] request_head,
  input  logic [4:0]    response_head,
  input  logic [5:0]    data_head,
  input  logic [2:0]    head_has_data,
  output logic [5:0]    grant,
  output logic          free_posted,
  output logic          free_request,
  output logic          response_chosen,
  output logic          data_chosen,

  output logic          io_header_read_enable,
  output logic          io_payload_read_enable,
  output logic          cache_data_read_enable,
  output logic          cache_req_read_enable,
  output logic          cache_rsp_read_enable,
  output logic [6:0]    read_address,
  input  logic [511:0]  io_payload_read_data,
  input  logic [511:0]  cache_data_read_data,
  input  logic [127:0]  io_header_read_data,
  input  logic [63:0]   cache_req_read_data,
  input  logic [31:0]   cache_rsp_read_data,

  output logic          link_slot_valid,
  output logic [511:0]  link_slot_data,
  output logic [31:0]   link_slot_sideband,
  input  logic [5:0]    link_credit_return,
  output logic          link_credit_init,

  output logic [47:0]   credit_count,
  output logic [31:0]   slot_count
);

  // Credit port register and init. The early reset stage raises init in the
  // first reset cycle, and it falls one cycle after the reset ends.
  logic       credit_init;
  logic [5:0] credit_return;

  always_ff @(posedge clk) begin
    credit_init <= reset || reset_early;
  end

  assign link_credit_init = credit_init;

  // Returns seen while link_credit_init is high are dropped here.
  always_ff @(posedge clk) begin
    if (credit_init) begin
      credit_return <= '0;
    end else begin
      credit_return <= link_credit_return;
    end
  end

  // Credit counters
  logic [7:0] credits [6];
  logic [5:0] credit_ok;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (reset) begin
        credits[c] <= '0;
        credit_ok[c] <= 1'b0;
      end else begin
        if (grant[c] && !credit_return[c]) begin
          credits[c] <= credits[c] - 8'd1;
        end else if (credit_return[c] && !grant[c]) begin
          credits[c] <= credits[c] + 8'd1;
        end
        if (grant[c]) begin
          credit_ok[c] <= !(credits[c] == 8'd1 && !credit_return[c]);
        end else begin
          credit_ok[c] <= (credits[c] != 8'd0) || credit_return[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      credit_count[8*c +: 8] = credits[c];
    end
  end

  // Round robin choice
  logic       data_pending;
  logic       choose_enable;
  logic [5:0] requests;
  logic [5:0] after_last;
  logic [5:0] masked;
  logic [5:0] masked_first;
  logic [5:0] first;

  // Settling after a reset needs no term here, because the ready bits keep the queues empty then.
  assign choose_enable = !data_pending && !bist_mode;
  assign requests = eligible & credit_ok & {6{choose_enable}};
  assign masked = requests & after_last;

  always_comb begin
    masked_first = masked & ~(masked - 6'd1);
    first = requests & ~(requests - 6'd1);
    grant = (|masked) ? masked_first : first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (|grant) begin
      after_last <= ~((grant - 6'd1) | grant);
    end
  end

  // Address stage: read address and store enables beside the macros
  logic       io_granted;
  logic       granted_has_data;
  logic       address_valid;
  logic [2:0] address_channel;
  logic       address_kind;
  logic       address_last;
  logic       header_select;
  logic       payload_select;
  logic       data_select;
  logic       request_select;
  logic       response_select;
  logic [2:0] grant_channel;
  logic [6:0] grant_address;

  assign io_granted = |grant[2:0];
  assign granted_has_data = |(grant[2:0] & head_has_data);

  always_comb begin
    grant_channel = 3'd0;
    for (int c = 0; c < 6; c++) begin
      if (grant[c]) begin
        grant_channel = grant_channel | 3'(c);
      end
    end
  end

  always_comb begin
    grant_address = ({7{grant[0]}} & {1'b0, posted_head})
                  | ({7{grant[1]}} & {2'b10, nonposted_head})
                  | ({7{grant[2]}} & {2'b11, completion_head})
                  | ({7{grant[3]}} & 7'(request_head))
                  | ({7{grant[4]}} & 7'(response_head))
                  | ({7{grant[5]}} & 7'(data_head));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_pending <= 1'b0;
      address_valid <= 1'b0;
      header_select <= 1'b0;
      payload_select <= 1'b0;
      data_select <= 1'b0;
      request_select <= 1'b0;
      response_select <= 1'b0;
    end else begin
      data_pending <= io_granted && granted_has_data;
      address_valid <= data_pending || (|grant);
      header_select <= io_granted;
      payload_select <= data_pending;
      data_select <= grant[5];
      request_select <= grant[3];
      response_select <= grant[4];
    end
  end

  // The data slot reads the header's line again from a copy, which keeps the loaded address net out of a hold loop.
  logic [6:0] pending_address;

  always_ff @(posedge clk) begin
    read_address <= data_pending ? pending_address : grant_address;
    if (|grant) begin
      pending_address <= grant_address;
      address_channel <= grant_channel;
    end
    address_kind <= data_pending;
    address_last <= data_pending || !(io_granted && granted_has_data);
  end

  // Reads already chosen when a memory test starts still run, because the
  // test select follows bist_mode by four cycles.
  assign response_chosen = response_select;
  assign data_chosen = data_select;
  assign io_header_read_enable = header_select;
  assign io_payload_read_enable = payload_select;
  assign cache_data_read_enable = data_select;
  assign cache_req_read_enable = request_select;
  assign cache_rsp_read_enable = response_select;

  // Read stage: lane selects and free pulses
  logic       slot_valid_next;
  logic [2:0] slot_channel;
  logic       slot_kind;
  logic       slot_last;
  logic       lane_header;
  logic       lane_payload;
  logic       lane_data;
  logic       lane_request;
  logic       lane_response;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid_next <= 1'b0;
      lane_header <= 1'b0;
      lane_payload <= 1'b0;
      lane_data <= 1'b0;
      lane_request <= 1'b0;
      lane_response <= 1'b0;
      free_posted <= 1'b0;
    end else begin
      slot_valid_next <= address_valid;
      lane_header <= header_select;
      lane_payload <= payload_select;
      lane_data <= data_select;
      lane_request <= request_select;
      lane_response <= response_select;
      free_posted <= address_valid && address_last && (address_channel == 3'd0);
    end
  end

  assign free_request = lane_request;

  always_ff @(posedge clk) begin
    slot_channel <= address_channel;
    slot_kind <= address_kind;
    slot_last <= address_last;
  end

  // Lane multiplexer into the slot register
  logic         slot_valid;
  logic [511:0] slot_data;
  logic [31:0]  slot_sideband;
  logic         slot_enable;
  logic         take_header;
  logic         take_payload;
  logic         take_data;
  logic         take_request;
  logic         take_response;
  logic [511:0] slot_data_next;
  logic [11:0]  slot_tag_next;
  logic [31:0]  slot_sideband_next;

  // The early reset stage empties the slot register at the edge at which the
  // reset reaches the rest of the block.
  assign slot_enable = slot_valid_next && !reset_early;
  assign take_header = lane_header && !reset_early;
  assign take_payload = lane_payload && !reset_early;
  assign take_data = lane_data && !reset_early;
  assign take_request = lane_request && !reset_early;
  assign take_response = lane_response && !reset_early;

  always_comb begin
    slot_data_next = ({512{take_payload}} & io_payload_read_data) | ({512{take_data}} & cache_data_read_data);
    slot_data_next[127:0] = slot_data_next[127:0] | ({128{take_header}} & io_header_read_data);
    slot_data_next[63:0] = slot_data_next[63:0] | ({64{take_request}} & cache_req_read_data);
    slot_data_next[31:0] = slot_data_next[31:0] | ({32{take_response}} & cache_rsp_read_data);
  end

  // The data slot follows its header slot directly, so it repeats the tag now in the slot register.
  always_comb begin
    slot_tag_next = ({12{take_header}} & io_header_read_data[119:108])
                  | ({12{take_payload}} & slot_sideband[17:6])
                  | ({12{take_request}} & cache_req_read_data[63:52])
                  | ({12{take_response}} & cache_rsp_read_data[29:18]);
    slot_sideband_next = '0;
    if (slot_enable) begin
      slot_sideband_next = {14'd0, slot_tag_next, slot_last, slot_kind, slot_channel, 1'b1};
    end
  end

  // Slot register, the link port register
  always_ff @(posedge clk) begin
    slot_valid <= slot_enable;
    slot_data <= slot_data_next;
    slot_sideband <= slot_sideband_next;
  end

  assign link_slot_valid = slot_valid;
  assign link_slot_data = slot_data;
  assign link_slot_sideband = slot_sideband;

  // Slot count, gated on the slots it counts
  logic slot_count_clock;

  orb_clock_gate u_slot_count_gate (
    .clk         (clk),
    .enable      (reset || slot_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_count_clock)
  );

  always_ff @(posedge slot_count_clock) begin
    if (reset) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 32'd1;
    end
  end

endmodule
