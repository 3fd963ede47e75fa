// Conflict table of Lahr-ORB.
// The write side holds the line of every posted write in the block and the request side the line of every
// cache request, each a ring in arrival order. A new entry is compared in the cycle after its port register
// captures it, against the other side's valid entries and port register, and waits on the youngest older match.
// Waits are cleared by the free pulse of the named entry, which fires as that message's last slot is loaded
// into the slot register, so a reused index never holds a stale wait. Each entry's line and indexes sit behind
// clock gates of their own, which open only in the cycle that writes them.
module orb_conflict_table #(
  parameter int CONFLICT_ENTRIES = 48,
  localparam int IW = $clog2(CONFLICT_ENTRIES)
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          posted_valid,
  input  logic [45:0]   posted_line,

  input  logic          request_valid,
  input  logic [45:0]   request_line,
  input  logic          request_go_wait,
  input  logic [4:0]    request_go_index,

  input  logic          response_chosen,
  input  logic [4:0]    response_chosen_index,

  input  logic          free_posted,
  input  logic          free_request,
  input  logic          grant_posted,
  input  logic          grant_request,

  output logic          posted_eligible,
  output logic          request_eligible,
  output logic [IW-1:0] request_tail,
  output logic [IW-1:0] request_head,
  output logic [31:0]   hold_count
);

  localparam int N = CONFLICT_ENTRIES;
  localparam logic [IW-1:0] LAST_INDEX = IW'(N - 1);
  localparam int GROUPS = (N + 7) / 8;

  function automatic logic [IW-1:0] next_index(input logic [IW-1:0] index);
    next_index = (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [N-1:0] rotate(input logic [N-1:0] onehot);
    rotate = {onehot[N-2:0], onehot[N-1]};
  endfunction

  // Index of the highest set bit: the highest group of eight and, in parallel, the highest bit of each group.
  function automatic logic [2:0] highest_of_eight(input logic [7:0] hits);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (hits[i]) begin
        index = 3'(i);
      end
    end
    highest_of_eight = index;
  endfunction

  function automatic logic [IW-1:0] highest(input logic [N-1:0] hits);
    logic [8*GROUPS-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0]   group_above;
    logic [IW-1:0]       index;
    padded = (8*GROUPS)'(hits);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8*g +: 8];
    end
    group_above[GROUPS-1] = 1'b0;
    for (int g = GROUPS - 2; g >= 0; g--) begin
      group_above[g] = group_above[g+1] | group_any[g+1];
    end
    index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g] && !group_above[g]) begin
        index = index | IW'(8 * g) | IW'(highest_of_eight(padded[8*g +: 8]));
      end
    end
    highest = index;
  endfunction

  // Youngest hit of a ring whose next free place is tail: entries below tail are younger than those above.
  function automatic logic [IW-1:0] youngest(input logic [N-1:0] hits, input logic [N-1:0] below_tail);
    logic [N-1:0] wrapped;
    wrapped = hits & below_tail;
    youngest = (|wrapped) ? highest(wrapped) : highest(hits);
  endfunction

  // Wait of one entry, picked by a one-hot select, after this cycle's pulse. The entry is picked before the
  // pulse is compared, which keeps the pulse fan-out off the eligibility path. A new entry whose index is not
  // stored yet takes its wait from the staged hit vector instead.
  function automatic logic held(input logic [N-1:0] waits, input logic [IW-1:0] indexes [N], input logic [N-1:0] select,
                                input logic [N-1:0] staged_select, input logic staged_wait,
                                input logic pulse, input logic [IW-1:0] pulse_index);
    logic [N-1:0]  plain_select;
    logic [IW-1:0] plain_index;
    plain_select = select & ~staged_select;
    plain_index = '0;
    for (int i = 0; i < N; i++) begin
      plain_index = plain_index | (indexes[i] & {IW{plain_select[i]}});
    end
    held = ((|(waits & plain_select)) && !(pulse && plain_index == pulse_index))
        || ((|(staged_select & select)) && staged_wait);
  endfunction

  // Entries whose line equals a given line
  function automatic logic [N-1:0] line_matches(input logic [45:0] lines [N], input logic [45:0] line);
    logic [N-1:0] found;
    for (int i = 0; i < N; i++) begin
      found[i] = lines[i] == line;
    end
    line_matches = found;
  endfunction

  function automatic logic go_held(input logic [N-1:0] waits, input logic [4:0] indexes [N], input logic [N-1:0] select,
                                   input logic pulse, input logic [4:0] pulse_index);
    logic [4:0] selected_index;
    selected_index = '0;
    for (int i = 0; i < N; i++) begin
      selected_index = selected_index | (indexes[i] & {5{select[i]}});
    end
    go_held = (|(waits & select)) && !(pulse && selected_index == pulse_index);
  endfunction

  // Write side state
  logic [N-1:0]  write_valid;
  logic [45:0]   write_line [N];
  logic [N-1:0]  write_wait;
  logic [IW-1:0] write_wait_index [N];
  logic [IW-1:0] write_oldest;
  logic [N-1:0]  write_choice;
  logic [IW:0]   write_unchosen;
  logic [N-1:0]  write_tail_select;
  logic [N-1:0]  write_below_tail;
  logic [N-1:0]  write_oldest_select;

  // Request side state
  logic [N-1:0]  request_entry_valid;
  logic [45:0]   request_entry_line [N];
  logic [N-1:0]  request_wait;
  logic [IW-1:0] request_wait_index [N];
  logic [N-1:0]  go_wait;
  logic [4:0]    go_wait_index [N];
  logic [IW-1:0] request_oldest;
  logic [N-1:0]  request_choice;
  logic [IW:0]   request_unchosen;
  logic [N-1:0]  request_tail_select;
  logic [N-1:0]  request_below_tail;
  logic [N-1:0]  request_oldest_select;

  // Entries leaving in this cycle
  logic [N-1:0] write_freed;
  logic [N-1:0] request_freed;

  assign write_freed = write_oldest_select & {N{free_posted}};
  assign request_freed = request_oldest_select & {N{free_request}};

  // Compare against the other side
  logic [N-1:0] posted_hits;
  logic [N-1:0] request_hits;
  logic         port_hit;
  logic         posted_wait;
  logic         request_new_wait;

  logic [N-1:0] posted_matches;
  logic [N-1:0] request_matches;

  // A posted write in its port register in the same cycle is the older, so it counts at the place it takes now.
  assign port_hit = posted_valid && (posted_line == request_line);
  assign posted_matches = line_matches(request_entry_line, posted_line);
  assign request_matches = line_matches(write_line, request_line);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      posted_hits[i] = request_entry_valid[i] && !request_freed[i] && posted_matches[i];
      request_hits[i] = (write_valid[i] && !write_freed[i] && request_matches[i]) || (port_hit && write_tail_select[i]);
    end
  end

  assign posted_wait = |posted_hits;
  assign request_new_wait = |request_hits;

  // The decision is made in the compare cycle, but the youngest hit is encoded in the next one from the
  // registered hit vector. Hits that leave in that cycle are dropped from it, and since each side leaves in
  // order the wait ends exactly when the youngest hit has left.
  logic [N-1:0]  write_staged_hits;
  logic [N-1:0]  write_staged_select;
  logic [N-1:0]  request_staged_hits;
  logic [N-1:0]  request_staged_select;
  logic          write_staged_wait;
  logic [IW-1:0] write_staged_index;
  logic          request_staged_wait;
  logic [IW-1:0] request_staged_index;

  always_ff @(posedge clk) begin
    write_staged_hits <= posted_hits;
    request_staged_hits <= request_hits;
    if (reset) begin
      write_staged_select <= '0;
      request_staged_select <= '0;
    end else begin
      write_staged_select <= write_tail_select & {N{posted_valid}};
      request_staged_select <= request_tail_select & {N{request_valid}};
    end
  end

  assign write_staged_wait = |(write_staged_hits & ~request_freed);
  assign write_staged_index = youngest(write_staged_hits, request_below_tail);
  assign request_staged_wait = |(request_staged_hits & ~write_freed);
  assign request_staged_index = youngest(request_staged_hits, write_below_tail);

  // Waits after this cycle's free and response pulses
  logic [N-1:0] write_wait_next;
  logic [N-1:0] request_wait_next;
  logic [N-1:0] go_wait_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (write_staged_select[i]) begin
        write_wait_next[i] = write_staged_wait;
      end else begin
        write_wait_next[i] = write_wait[i] && !(free_request && write_wait_index[i] == request_oldest);
      end
      if (request_staged_select[i]) begin
        request_wait_next[i] = request_staged_wait;
      end else begin
        request_wait_next[i] = request_wait[i] && !(free_posted && request_wait_index[i] == write_oldest);
      end
      go_wait_next[i] = go_wait[i] && !(response_chosen && go_wait_index[i] == response_chosen_index);
    end
  end

  // Write side entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset) begin
        write_valid[i] <= 1'b0;
        write_wait[i] <= 1'b0;
      end else if (posted_valid && write_tail_select[i]) begin
        write_valid[i] <= 1'b1;
        write_wait[i] <= posted_wait;
      end else begin
        write_valid[i] <= write_valid[i] && !write_freed[i];
        write_wait[i] <= write_wait_next[i];
      end
    end
  end

  // Write side lines and wait indexes, gated by entry
  for (genvar i = 0; i < N; i++) begin : g_write_entry
    logic line_clock;
    logic wait_index_clock;

    orb_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (posted_valid && write_tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    orb_clock_gate u_wait_index_gate (
      .clk         (clk),
      .enable      (write_staged_select[i]),
      .test_enable (scan_en),
      .gated_clk   (wait_index_clock)
    );

    always_ff @(posedge line_clock) begin
      write_line[i] <= posted_line;
    end

    always_ff @(posedge wait_index_clock) begin
      write_wait_index[i] <= write_staged_index;
    end
  end

  // Request side entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset) begin
        request_entry_valid[i] <= 1'b0;
        request_wait[i] <= 1'b0;
        go_wait[i] <= 1'b0;
      end else if (request_valid && request_tail_select[i]) begin
        request_entry_valid[i] <= 1'b1;
        request_wait[i] <= request_new_wait;
        go_wait[i] <= request_go_wait;
      end else begin
        request_entry_valid[i] <= request_entry_valid[i] && !request_freed[i];
        request_wait[i] <= request_wait_next[i];
        go_wait[i] <= go_wait_next[i];
      end
    end
  end

  // Request side lines, GO indexes and wait indexes, gated by entry. The line and the GO index are written
  // together and share a gate.
  for (genvar i = 0; i < N; i++) begin : g_request_entry
    logic line_clock;
    logic wait_index_clock;

    orb_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (request_valid && request_tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    orb_clock_gate u_wait_index_gate (
      .clk         (clk),
      .enable      (request_staged_select[i]),
      .test_enable (scan_en),
      .gated_clk   (wait_index_clock)
    );

    always_ff @(posedge line_clock) begin
      request_entry_line[i] <= request_line;
      go_wait_index[i] <= request_go_index;
    end

    always_ff @(posedge wait_index_clock) begin
      request_wait_index[i] <= request_staged_index;
    end
  end

  // Ring pointers, also kept one-hot and as a below-tail mask so that no decoder sits on the compare. Each
  // pointer and its copies share a gate, which opens on the reset or on the pulse that moves the pointer.
  logic write_tail_clock;
  logic write_oldest_clock;
  logic request_tail_clock;
  logic request_oldest_clock;

  orb_clock_gate u_write_tail_gate (
    .clk         (clk),
    .enable      (reset || posted_valid),
    .test_enable (scan_en),
    .gated_clk   (write_tail_clock)
  );

  orb_clock_gate u_write_oldest_gate (
    .clk         (clk),
    .enable      (reset || free_posted),
    .test_enable (scan_en),
    .gated_clk   (write_oldest_clock)
  );

  orb_clock_gate u_request_tail_gate (
    .clk         (clk),
    .enable      (reset || request_valid),
    .test_enable (scan_en),
    .gated_clk   (request_tail_clock)
  );

  orb_clock_gate u_request_oldest_gate (
    .clk         (clk),
    .enable      (reset || free_request),
    .test_enable (scan_en),
    .gated_clk   (request_oldest_clock)
  );

  always_ff @(posedge write_tail_clock) begin
    if (reset) begin
      write_tail_select <= N'(1);
      write_below_tail <= '0;
    end else begin
      write_tail_select <= rotate(write_tail_select);
      write_below_tail <= write_tail_select[N-1] ? '0 : (write_below_tail | write_tail_select);
    end
  end

  always_ff @(posedge write_oldest_clock) begin
    if (reset) begin
      write_oldest <= '0;
      write_oldest_select <= N'(1);
    end else begin
      write_oldest <= next_index(write_oldest);
      write_oldest_select <= rotate(write_oldest_select);
    end
  end

  always_ff @(posedge request_tail_clock) begin
    if (reset) begin
      request_tail <= '0;
      request_tail_select <= N'(1);
      request_below_tail <= '0;
    end else begin
      request_tail <= next_index(request_tail);
      request_tail_select <= rotate(request_tail_select);
      request_below_tail <= request_tail_select[N-1] ? '0 : (request_below_tail | request_tail_select);
    end
  end

  always_ff @(posedge request_oldest_clock) begin
    if (reset) begin
      request_oldest <= '0;
      request_oldest_select <= N'(1);
    end else begin
      request_oldest <= next_index(request_oldest);
      request_oldest_select <= rotate(request_oldest_select);
    end
  end

  // Choice pointers and counts, on the ungated clock because the grant comes late in the cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      write_choice <= N'(1);
      write_unchosen <= '0;
      request_head <= '0;
      request_choice <= N'(1);
      request_unchosen <= '0;
    end else begin
      if (grant_posted) begin
        write_choice <= rotate(write_choice);
      end
      write_unchosen <= write_unchosen + (IW+1)'(posted_valid) - (IW+1)'(grant_posted);

      if (grant_request) begin
        request_head <= next_index(request_head);
        request_choice <= rotate(request_choice);
      end
      request_unchosen <= request_unchosen + (IW+1)'(request_valid) - (IW+1)'(grant_request);
    end
  end

  // Head eligibility for the next cycle
  logic posted_head_free;
  logic posted_second_free;
  logic posted_new_free;
  logic posted_eligible_next;
  logic request_head_free;
  logic request_second_free;
  logic request_new_free;
  logic request_eligible_next;

  assign posted_head_free = !held(write_wait, write_wait_index, write_choice, write_staged_select, write_staged_wait,
                                 free_request, request_oldest);
  assign posted_second_free = !held(write_wait, write_wait_index, rotate(write_choice), write_staged_select,
                                   write_staged_wait, free_request, request_oldest);
  assign posted_new_free = posted_valid && !posted_wait;

  assign request_head_free = !held(request_wait, request_wait_index, request_choice, request_staged_select,
                                  request_staged_wait, free_posted, write_oldest)
                          && !go_held(go_wait, go_wait_index, request_choice, response_chosen, response_chosen_index);
  assign request_second_free = !held(request_wait, request_wait_index, rotate(request_choice), request_staged_select,
                                    request_staged_wait, free_posted, write_oldest)
                            && !go_held(go_wait, go_wait_index, rotate(request_choice), response_chosen,
                                        response_chosen_index);
  assign request_new_free = request_valid && !request_new_wait && !request_go_wait;

  always_comb begin
    if (grant_posted) begin
      posted_eligible_next = (write_unchosen > (IW+1)'(1)) ? posted_second_free : posted_new_free;
    end else begin
      posted_eligible_next = (write_unchosen != '0) ? posted_head_free : posted_new_free;
    end
    if (grant_request) begin
      request_eligible_next = (request_unchosen > (IW+1)'(1)) ? request_second_free : request_new_free;
    end else begin
      request_eligible_next = (request_unchosen != '0) ? request_head_free : request_new_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_eligible <= 1'b0;
      request_eligible <= 1'b0;
    end else begin
      posted_eligible <= posted_eligible_next;
      request_eligible <= request_eligible_next;
    end
  end

  // Held requests, counted a cycle late to keep the adder off the compare
  logic posted_held;
  logic request_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_held <= 1'b0;
      request_held <= 1'b0;
    end else begin
      posted_held <= posted_valid && posted_wait;
      request_held <= request_valid && request_new_wait;
    end
  end

  logic hold_count_clock;

  orb_clock_gate u_hold_count_gate (
    .clk         (clk),
    .enable      (reset || posted_held || request_held),
    .test_enable (scan_en),
    .gated_clk   (hold_count_clock)
  );

  always_ff @(posedge hold_count_clock) begin
    if (reset) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + {30'd0, posted_held && request_held, posted_held != request_held};
    end
  end

endmodule
