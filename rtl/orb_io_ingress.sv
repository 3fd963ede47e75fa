// io ingress of Lahr-ORB.
// The port register takes a request when the ready bit of its class is high, and in the next cycle writes its
// header and payload into that class's ring of the io stores (posted lines 0 to 63, non-posted 64 to 95,
// completions 96 to 127). A non-posted request or completion records the line of the youngest posted write
// still waiting to be chosen, and is not offered to the arbiter until that write's choice pulse clears the wait.
// The port registers stay on the clock, and the ring fields and tails loaded from them are gated.
module orb_io_ingress #(
  parameter int CONFLICT_ENTRIES = 48
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          scan_en,

  input  logic          mesh_io_valid,
  output logic [2:0]    mesh_io_ready,
  input  logic [127:0]  mesh_io_header,
  input  logic [511:0]  mesh_io_data,

  input  logic          io_enable,
  input  logic          bist_mode,
  input  logic          mem_settling,

  output logic          posted_valid,
  output logic [45:0]   posted_line,
  input  logic          free_posted,

  input  logic [2:0]    grant,
  output logic          nonposted_eligible,
  output logic          completion_eligible,
  output logic [5:0]    posted_head,
  output logic [4:0]    nonposted_head,
  output logic [4:0]    completion_head,
  output logic [2:0]    head_has_data,

  output logic          header_write_enable,
  output logic          payload_write_enable,
  output logic [6:0]    write_address,
  output logic [127:0]  header_write_data,
  output logic [511:0]  payload_write_data
);

  localparam int POSTED_PLACES = CONFLICT_ENTRIES;
  localparam int CLASS_LINES = 32;

  // The head's wait is selected by a one-hot pointer and then cleared by this cycle's pulse, which keeps the pulse
  // fan-out and the pointer decode off this path.
  function automatic logic [31:0] rotate(input logic [31:0] onehot);
    rotate = {onehot[30:0], onehot[31]};
  endfunction

  function automatic logic head_free(input logic [31:0] waits, input logic [5:0] wait_lines [CLASS_LINES],
                                     input logic [31:0] select, input logic pulse, input logic [5:0] pulse_line);
    logic       selected_wait;
    logic [5:0] selected_line;
    selected_wait = |(waits & select);
    selected_line = '0;
    for (int i = 0; i < CLASS_LINES; i++) begin
      selected_line = selected_line | (wait_lines[i] & {6{select[i]}});
    end
    head_free = !selected_wait || (pulse && selected_line == pulse_line);
  endfunction

  // Class decode at the port
  logic [4:0] port_type;
  logic       port_with_data;
  logic       decode_posted;
  logic       decode_completion;
  logic       decode_nonposted;

  assign port_type = mesh_io_header[124:120];
  assign port_with_data = mesh_io_header[126];
  assign decode_completion = (port_type[4:1] == 4'b0101);
  assign decode_posted = (port_type[4:3] == 2'b10) || (port_type == 5'b00000 && port_with_data);
  assign decode_nonposted = !decode_posted && !decode_completion;

  // Port register
  logic [2:0]   port_valid;
  logic [2:0]   taken;
  logic [127:0] port_header;
  logic [511:0] port_data;

  assign taken[0] = mesh_io_valid && mesh_io_ready[0] && decode_posted;
  assign taken[1] = mesh_io_valid && mesh_io_ready[1] && decode_nonposted;
  assign taken[2] = mesh_io_valid && mesh_io_ready[2] && decode_completion;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
    end else begin
      port_valid <= taken;
    end
  end

  // The class is held a second time for the store address, away from the valid bits and their fan-out.
  logic [1:0] port_class;

  always_ff @(posedge clk) begin
    if (mesh_io_valid) begin
      port_header <= mesh_io_header;
      port_data <= mesh_io_data;
      port_class <= {decode_nonposted, decode_posted};
    end
  end

  assign posted_valid = port_valid[0];
  assign posted_line = port_header[51:6];

  // Store write
  logic [5:0] posted_tail;
  logic [4:0] nonposted_tail;
  logic [4:0] completion_tail;
  logic       memory_hold;

  assign memory_hold = bist_mode || mem_settling;

  always_comb begin
    if (port_class[0]) begin
      write_address = {1'b0, posted_tail};
    end else if (port_class[1]) begin
      write_address = {2'b10, nonposted_tail};
    end else begin
      write_address = {2'b11, completion_tail};
    end
  end

  assign header_write_enable = (|port_valid) && !memory_hold;
  assign payload_write_enable = (|port_valid) && port_header[126] && !memory_hold;
  assign header_write_data = port_header;
  assign payload_write_data = port_data;

  // Choice pulses, one cycle after the grant
  logic       posted_pulse;
  logic [5:0] posted_pulse_line;
  logic       nonposted_pulse;
  logic       completion_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_pulse <= 1'b0;
      nonposted_pulse <= 1'b0;
      completion_pulse <= 1'b0;
    end else begin
      posted_pulse <= grant[0];
      nonposted_pulse <= grant[1];
      completion_pulse <= grant[2];
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0]) begin
      posted_pulse_line <= posted_head;
    end
  end

  // Youngest posted write not yet chosen
  logic [5:0] last_posted_line;
  logic       last_posted_pending;
  logic       last_posted_chosen;
  logic       order_wait;

  assign last_posted_chosen = posted_pulse && (posted_pulse_line == last_posted_line);
  assign order_wait = last_posted_pending && !last_posted_chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_posted_pending <= 1'b0;
    end else if (port_valid[0]) begin
      last_posted_pending <= 1'b1;
    end else if (last_posted_chosen) begin
      last_posted_pending <= 1'b0;
    end
  end

  logic last_posted_line_clock;

  orb_clock_gate u_last_posted_line_gate (
    .clk         (clk),
    .enable      (port_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (last_posted_line_clock)
  );

  always_ff @(posedge last_posted_line_clock) begin
    last_posted_line <= posted_tail;
  end

  // Posted ring. It needs no count of its own, because every posted write also holds one of at most 48
  // write-side table entries, so the 64 lines never run out.
  logic [63:0] posted_has_data;
  logic        posted_tail_clock;

  orb_clock_gate u_posted_tail_gate (
    .clk         (clk),
    .enable      (reset || port_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (posted_tail_clock)
  );

  always_ff @(posedge posted_tail_clock) begin
    if (reset) begin
      posted_tail <= '0;
    end else begin
      posted_tail <= posted_tail + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_head <= '0;
    end else if (grant[0]) begin
      posted_head <= posted_head + 1'b1;
    end
  end

  // One bit a line is too few for a gate of its own
  always_ff @(posedge clk) begin
    if (port_valid[0]) begin
      posted_has_data[posted_tail] <= port_header[126];
    end
  end

  // Non-posted and completion rings
  logic [31:0] nonposted_has_data;
  logic [31:0] nonposted_wait;
  logic [5:0]  nonposted_wait_line [CLASS_LINES];
  logic [31:0] nonposted_wait_kept;
  logic [5:0]  nonposted_used;
  logic [5:0]  nonposted_unchosen;
  logic [31:0] completion_has_data;
  logic [31:0] completion_wait;
  logic [5:0]  completion_wait_line [CLASS_LINES];
  logic [31:0] completion_wait_kept;
  logic [5:0]  completion_used;
  logic [5:0]  completion_unchosen;
  logic [5:0]  nonposted_used_next;
  logic [5:0]  completion_used_next;

  assign nonposted_used_next = nonposted_used + 6'(port_valid[1]) - 6'(nonposted_pulse);
  assign completion_used_next = completion_used + 6'(port_valid[2]) - 6'(completion_pulse);

  always_comb begin
    for (int i = 0; i < CLASS_LINES; i++) begin
      nonposted_wait_kept[i] = nonposted_wait[i] && !(posted_pulse && nonposted_wait_line[i] == posted_pulse_line);
      completion_wait_kept[i] = completion_wait[i] && !(posted_pulse && completion_wait_line[i] == posted_pulse_line);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nonposted_wait <= '0;
      completion_wait <= '0;
    end else begin
      nonposted_wait <= nonposted_wait_kept;
      completion_wait <= completion_wait_kept;
      if (port_valid[1]) begin
        nonposted_wait[nonposted_tail] <= order_wait;
      end
      if (port_valid[2]) begin
        completion_wait[completion_tail] <= order_wait;
      end
    end
  end

  // Line fields, gated by line: the data flag and the wait line are written together
  for (genvar i = 0; i < CLASS_LINES; i++) begin : g_nonposted_line
    logic wait_line_clock;

    orb_clock_gate u_wait_line_gate (
      .clk         (clk),
      .enable      (port_valid[1] && nonposted_tail == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (wait_line_clock)
    );

    always_ff @(posedge wait_line_clock) begin
      nonposted_has_data[i] <= port_header[126];
      nonposted_wait_line[i] <= last_posted_line;
    end
  end

  for (genvar i = 0; i < CLASS_LINES; i++) begin : g_completion_line
    logic wait_line_clock;

    orb_clock_gate u_wait_line_gate (
      .clk         (clk),
      .enable      (port_valid[2] && completion_tail == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (wait_line_clock)
    );

    always_ff @(posedge wait_line_clock) begin
      completion_has_data[i] <= port_header[126];
      completion_wait_line[i] <= last_posted_line;
    end
  end

  // Tails, gated
  logic nonposted_tail_clock;
  logic completion_tail_clock;

  orb_clock_gate u_nonposted_tail_gate (
    .clk         (clk),
    .enable      (reset || port_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (nonposted_tail_clock)
  );

  orb_clock_gate u_completion_tail_gate (
    .clk         (clk),
    .enable      (reset || port_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (completion_tail_clock)
  );

  always_ff @(posedge nonposted_tail_clock) begin
    if (reset) begin
      nonposted_tail <= '0;
    end else begin
      nonposted_tail <= nonposted_tail + 1'b1;
    end
  end

  always_ff @(posedge completion_tail_clock) begin
    if (reset) begin
      completion_tail <= '0;
    end else begin
      completion_tail <= completion_tail + 1'b1;
    end
  end

  // Heads and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      nonposted_head <= '0;
      nonposted_used <= '0;
      nonposted_unchosen <= '0;
      completion_head <= '0;
      completion_used <= '0;
      completion_unchosen <= '0;
    end else begin
      if (grant[1]) begin
        nonposted_head <= nonposted_head + 1'b1;
      end
      nonposted_used <= nonposted_used_next;
      nonposted_unchosen <= nonposted_unchosen + 6'(port_valid[1]) - 6'(grant[1]);

      if (grant[2]) begin
        completion_head <= completion_head + 1'b1;
      end
      completion_used <= completion_used_next;
      completion_unchosen <= completion_unchosen + 6'(port_valid[2]) - 6'(grant[2]);
    end
  end

  assign head_has_data[0] = posted_has_data[posted_head];
  assign head_has_data[1] = nonposted_has_data[nonposted_head];
  assign head_has_data[2] = completion_has_data[completion_head];

  // Head eligibility for the next cycle
  logic nonposted_eligible_next;
  logic completion_eligible_next;
  logic nonposted_new_free;
  logic completion_new_free;

  assign nonposted_new_free = port_valid[1] && !order_wait;
  assign completion_new_free = port_valid[2] && !order_wait;

  logic [31:0] nonposted_select;
  logic [31:0] completion_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      nonposted_select <= 32'd1;
      completion_select <= 32'd1;
    end else begin
      if (grant[1]) begin
        nonposted_select <= rotate(nonposted_select);
      end
      if (grant[2]) begin
        completion_select <= rotate(completion_select);
      end
    end
  end

  logic nonposted_head_free;
  logic nonposted_second_free;
  logic completion_head_free;
  logic completion_second_free;

  assign nonposted_head_free = head_free(nonposted_wait, nonposted_wait_line, nonposted_select,
                                         posted_pulse, posted_pulse_line);
  assign nonposted_second_free = head_free(nonposted_wait, nonposted_wait_line, rotate(nonposted_select),
                                           posted_pulse, posted_pulse_line);
  assign completion_head_free = head_free(completion_wait, completion_wait_line, completion_select,
                                          posted_pulse, posted_pulse_line);
  assign completion_second_free = head_free(completion_wait, completion_wait_line, rotate(completion_select),
                                            posted_pulse, posted_pulse_line);

  always_comb begin
    if (grant[1]) begin
      nonposted_eligible_next = (nonposted_unchosen > 6'd1) ? nonposted_second_free : nonposted_new_free;
    end else begin
      nonposted_eligible_next = (nonposted_unchosen != '0) ? nonposted_head_free : nonposted_new_free;
    end
    if (grant[2]) begin
      completion_eligible_next = (completion_unchosen > 6'd1) ? completion_second_free : completion_new_free;
    end else begin
      completion_eligible_next = (completion_unchosen != '0) ? completion_head_free : completion_new_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nonposted_eligible <= 1'b0;
      completion_eligible <= 1'b0;
    end else begin
      nonposted_eligible <= nonposted_eligible_next;
      completion_eligible <= completion_eligible_next;
    end
  end

  // Ready: room for one more after what is taken in this cycle. Both outcomes are prepared from registers, and
  // the transfer itself only selects between them.
  logic [6:0] posted_outstanding;
  logic [6:0] posted_outstanding_next;
  logic [2:0] room_if_taken;
  logic [2:0] room_if_not;
  logic [2:0] ready_register;

  assign posted_outstanding_next = posted_outstanding + 7'(port_valid[0]) - 7'(free_posted);

  assign room_if_taken[0] = posted_outstanding_next < 7'(POSTED_PLACES - 1);
  assign room_if_taken[1] = nonposted_used_next < 6'(CLASS_LINES - 1);
  assign room_if_taken[2] = completion_used_next < 6'(CLASS_LINES - 1);
  assign room_if_not[0] = posted_outstanding_next < 7'(POSTED_PLACES);
  assign room_if_not[1] = nonposted_used_next < 6'(CLASS_LINES);
  assign room_if_not[2] = completion_used_next < 6'(CLASS_LINES);

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_outstanding <= '0;
    end else begin
      posted_outstanding <= posted_outstanding_next;
    end
  end

  // The early reset stage clears ready at the edge at which the rest of the
  // unit enters reset, so no transfer is taken in the first reset cycle.
  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      ready_register <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        ready_register[k] <= io_enable && (taken[k] ? room_if_taken[k] : room_if_not[k]);
      end
    end
  end

  // The gate drops ready in the first cycle of a memory test run
  assign mesh_io_ready = ready_register & {3{!(bist_mode || mem_settling)}};

endmodule
