// Transaction-level reference model and scoreboard of the mesh and link ports

module orb_reference_model
  import orb_bench_pkg::*;
(
  input logic         clk,
  input logic         rst_n,

  input logic         mesh_io_valid,
  input logic [2:0]   mesh_io_ready,
  input logic [127:0] mesh_io_header,
  input logic [511:0] mesh_io_data,
  input logic         mesh_cache_req_valid,
  input logic         mesh_cache_req_ready,
  input logic [63:0]  mesh_cache_req,
  input logic         mesh_cache_rsp_valid,
  input logic         mesh_cache_rsp_ready,
  input logic [31:0]  mesh_cache_rsp,
  input logic         mesh_cache_data_valid,
  input logic         mesh_cache_data_ready,
  input logic [511:0] mesh_cache_data,

  input logic         link_slot_valid,
  input logic [511:0] link_slot_data,
  input logic [31:0]  link_slot_sideband,
  input logic [5:0]   link_credit_return,
  input logic         link_credit_init,

  input logic         scan_en,
  input logic         test_mode
);

  // Latency limits, in core cycles from the transfer
  localparam int IDLE_LATENCY = 5;
  localparam int LATENCY_LIMIT = 8;
  localparam int READY_LOW_AFTER_RESET = 7;
  localparam int ORDER_RELEASE = 1;
  localparam int CONFLICT_RELEASE = 3;
  localparam int CREDIT_LEAD = 6;
  localparam int MEMORY_TEST_SETTLE = 8;

  typedef struct {
    int serial;
    int channel;
    longint transfer_cycle;
    logic [511:0] first_data;
    logic [31:0] first_sideband;
    logic [511:0] second_data;
    logic [31:0] second_sideband;
    bit two_slots;
    bit first_sent;
    logic [45:0] line;
    int credit_number;
    longint exact_cycle;
    bit late_reported;
    longint release_from;
    longint release_due;
    int release_rule;
  } expected_t;

  // Messages in the block, in transfer order. One flat queue, because the
  // simulator mishandles writes into an array of queues.
  expected_t expected[$];
  int channel_count[CHANNELS];

  // Cycle count. During a cycle, cycle holds its index; inputs applied in it
  // are sampled at its closing edge.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Saved outputs of the previous cycle
  logic [2:0] io_ready_before = '0;
  logic [2:0] cache_ready_before = '0;
  logic credit_init_before = 1'b1;

  // Credits, since the last core reset. The cycle of each counted return is
  // kept in a ring per channel, deep enough for every message in flight.
  localparam int RETURN_RING = 1024;
  int transferred[CHANNELS];
  int sent[CHANNELS];
  int returns[CHANNELS];
  longint return_ring[CHANNELS][RETURN_RING];

  // Reset and memory test state
  bit in_reset = 1'b0;
  longint reset_fall_cycle = -1;
  longint reset_rise_cycle = -1;
  longint ready_low_until = -1;
  bit memory_test = 1'b0;
  longint memory_test_quiet_from = 0;

  // Test mode
  // No store is written or read while test_mode is high, so the data of a
  // message written or sent then is not checked. Where the write or the read
  // surely fell in test mode, the right data in its slot counts as an event.
  // Once scan_en has risen in test mode the block's state is the tester's,
  // and nothing else is checked until the next core reset.
  localparam int TEST_MODE_MARGIN = 4;
  longint test_mode_from[$];
  longint test_mode_to[$];
  bit test_mode_before = 1'b0;
  bit scan_test = 1'b0;
  int scan_test_slots = 0;
  int macro_test_mode_events = 0;

  // An io request with data leaves its header and its data in consecutive
  // cycles, so awaiting_data names the channel whose data slot is due.
  int awaiting_data = -1;

  // Results read by the run sequences
  int serial_count = 0;
  longint slots_since_reset = 0;
  longint valid_slots = 0;
  longint last_departure[CHANNELS];
  int transfers_total = 0;
  int idle_latency_checks = 0;
  int same_cycle_line_pairs = 0;
  int same_cycle_go_pairs = 0;
  int release_checks = 0;
  int conflict_release_checks = 0;
  int resets_seen = 0;
  bit valid_ready_at_reset = 1'b0;

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    for (int c = 0; c < CHANNELS; c++) begin
      transferred[c] = 0;
      sent[c] = 0;
      returns[c] = 0;
      channel_count[c] = 0;
      last_departure[c] = 0;
    end
  end

  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic int channel_outstanding(int channel);
    return channel_count[channel];
  endfunction

  function automatic int head_index(int channel);
    foreach (expected[i]) begin
      if (expected[i].channel == channel) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void remove(int index, longint departure);
    expected_t departed;
    departed = expected[index];
    channel_count[departed.channel]--;
    last_departure[departed.channel] = departure;
    expected.delete(index);
    note_releases(departed, departure);
  endfunction

  // Cycle of the k-th counted return of a channel, or -1 before it
  function automatic longint return_cycle(int channel, int number);
    if (number < 1 || number > returns[channel] || returns[channel] - number >= RETURN_RING) begin
      return -1;
    end
    return return_ring[channel][(number - 1) % RETURN_RING];
  endfunction

  // Line of the message of a channel that the given ring place holds, if any
  function automatic bit line_at(int channel, int place, int places, output logic [45:0] line);
    foreach (expected[i]) begin
      if (expected[i].channel == channel && (expected[i].credit_number - 1) % places == place) begin
        line = expected[i].line;
        return 1'b1;
      end
    end
    line = '0;
    return 1'b0;
  endfunction

  function automatic int transferred_since_reset(int channel);
    return transferred[channel];
  endfunction

  function automatic int sent_since_reset(int channel);
    return sent[channel];
  endfunction

  function automatic int credits_held(int channel);
    return returns[channel] - sent[channel];
  endfunction

  function automatic longint last_return_cycle(int channel);
    return return_cycle(channel, returns[channel]);
  endfunction

  function automatic void memory_test_started();
    memory_test = 1'b1;
    memory_test_quiet_from = cycle + MEMORY_TEST_SETTLE;
  endfunction

  function automatic bit near_test_mode(longint at);
    foreach (test_mode_from[i]) begin
      if (at >= test_mode_from[i] - TEST_MODE_MARGIN && (test_mode_to[i] < 0 || at <= test_mode_to[i] + TEST_MODE_MARGIN)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit inside_test_mode(longint at);
    foreach (test_mode_from[i]) begin
      if (at >= test_mode_from[i] + TEST_MODE_MARGIN && (test_mode_to[i] < 0 || at <= test_mode_to[i] - TEST_MODE_MARGIN)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Whether the slot differs from the wanted one, where that is an error. The
  // data and the tag come from the stores, so of a message that met test mode
  // only the other sideband bits are checked.
  function automatic bit slot_differs(expected_t entry, logic [511:0] data, logic [31:0] band);
    bit same;
    same = link_slot_data === data && link_slot_sideband[17:6] === band[17:6];
    if (near_test_mode(entry.transfer_cycle) || near_test_mode(cycle)) begin
      if (same && (inside_test_mode(entry.transfer_cycle) || inside_test_mode(cycle))) begin
        macro_test_mode_events++;
        if (trace) begin
          $display("trace %0d: %s carries its data through test mode", cycle, describe(entry));
        end
      end
      return {link_slot_sideband[31:18], link_slot_sideband[5:0]} !== {band[31:18], band[5:0]};
    end
    return !same || link_slot_sideband !== band;
  endfunction

  function automatic string describe(expected_t entry);
    return $sformatf("message %0d (channel %0d, transferred in cycle %0d)", entry.serial, entry.channel,
                     entry.transfer_cycle);
  endfunction

  // Core reset edges, for the reset timing checks
  always @(negedge rst_n) begin
    if (bench_armed) begin
      reset_fall_cycle = cycle;
      valid_ready_at_reset = (mesh_io_valid === 1'b1 && mesh_io_ready !== 3'b000)
                             || (mesh_cache_req_valid === 1'b1 && mesh_cache_req_ready === 1'b1)
                             || (mesh_cache_rsp_valid === 1'b1 && mesh_cache_rsp_ready === 1'b1)
                             || (mesh_cache_data_valid === 1'b1 && mesh_cache_data_ready === 1'b1);
    end
  end

  always @(posedge rst_n) begin
    if (bench_armed) begin
      reset_rise_cycle = cycle;
    end
  end

  // Order rules
  // Which rule, if any, makes entry wait for older while older is in the
  // block: 1 for rule 1 or 3, 2 for the conflict rule. In one cycle a posted
  // request is older than a cache request, and a cache response older than a
  // cache request.
  localparam int NO_RULE = 0;
  localparam int ORDER_RULE = 1;
  localparam int CONFLICT_RULE = 2;

  function automatic int holding_rule(int older_channel, longint older_cycle, logic [45:0] older_line,
                                      int channel, longint transfer_cycle, logic [45:0] line);
    case (channel)
      NON_POSTED, COMPLETION: begin
        if (older_channel == POSTED && older_cycle < transfer_cycle) return ORDER_RULE;
      end
      CACHE_REQUEST: begin
        if (older_channel == CACHE_RESPONSE && older_cycle <= transfer_cycle) return ORDER_RULE;
        if (older_channel == POSTED && older_cycle <= transfer_cycle && older_line == line) return CONFLICT_RULE;
      end
      POSTED: begin
        if (older_channel == CACHE_REQUEST && older_cycle < transfer_cycle && older_line == line) return CONFLICT_RULE;
      end
      default: ;
    endcase
    return NO_RULE;
  endfunction

  // Index of an older message that the message at index must not leave
  // before, while it is still in the block, or -1. Only older messages can
  // hold it, and the queue is in transfer order.
  function automatic int holder(int index);
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].transfer_cycle > expected[index].transfer_cycle) break;
      if (i != index && holding_rule(expected[i].channel, expected[i].transfer_cycle, expected[i].line,
                                     expected[index].channel, expected[index].transfer_cycle,
                                     expected[index].line) != NO_RULE) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit held_by_rule(int index, output string reason);
    int older;
    older = holder(index);
    reason = "";
    if (older < 0) return 1'b0;
    if (expected[older].channel == POSTED && expected[index].channel != CACHE_REQUEST) begin
      reason = $sformatf("older posted %s", describe(expected[older]));
    end else if (expected[older].channel == CACHE_RESPONSE) begin
      reason = $sformatf("older cache response %s", describe(expected[older]));
    end else begin
      reason = $sformatf("older %s on the same line", describe(expected[older]));
    end
    return 1'b1;
  endfunction

  // Release of held messages
  // When the last message that held another leaves, the held one is due one
  // cycle (rules 1 and 3) or three cycles (conflict rule) after that slot,
  // and never before its own idle latency. Another slot in that cycle is
  // competition and drops the check, as do a late credit and an older
  // message of its channel still waiting then.
  function automatic void note_releases(expected_t departed, longint departure);
    int rule;
    longint due;
    if (in_reset || memory_test) return;
    foreach (expected[i]) begin
      if (expected[i].first_sent || expected[i].release_due >= 0) continue;
      rule = holding_rule(departed.channel, departed.transfer_cycle, departed.line,
                          expected[i].channel, expected[i].transfer_cycle, expected[i].line);
      if (rule == NO_RULE || holder(i) >= 0) continue;
      due = departure + (rule == CONFLICT_RULE ? CONFLICT_RELEASE : (departed.two_slots ? ORDER_RELEASE : ORDER_RELEASE + 1));
      if (due < expected[i].transfer_cycle + IDLE_LATENCY) begin
        due = expected[i].transfer_cycle + IDLE_LATENCY;
      end
      expected[i].release_from = departure;
      expected[i].release_due = due;
      expected[i].release_rule = rule;
      if (trace) begin
        $display("trace %0d: %s due in cycle %0d", departure, describe(expected[i]), due);
      end
    end
  endfunction

  function automatic bit release_credit_ready(expected_t entry);
    longint credit;
    credit = return_cycle(entry.channel, entry.credit_number);
    return credit >= 0 && credit <= entry.release_due - CREDIT_LEAD;
  endfunction

  function automatic void release_competition(int serial);
    foreach (expected[i]) begin
      if (expected[i].serial != serial && expected[i].release_due == cycle) begin
        expected[i].release_due = -1;
      end
    end
  endfunction

  function automatic void check_release(int index, bit leaving);
    expected_t entry;
    entry = expected[index];
    if (entry.release_due < 0) return;
    expected[index].release_due = -1;
    if (!release_credit_ready(entry)) return;
    if (!leaving && head_index(entry.channel) != index) return;
    release_checks++;
    if (entry.release_rule == CONFLICT_RULE) begin
      conflict_release_checks++;
    end
    if (!leaving || cycle != entry.release_due) begin
      bench_error($sformatf("cycle %0d: %s %s; the last slot that held it left in cycle %0d, so it is due in cycle %0d",
                            cycle, describe(entry), leaving ? "leaves" : "has not left", entry.release_from,
                            entry.release_due));
    end
  endfunction

  function automatic void release_overdue();
    foreach (expected[i]) begin
      if (expected[i].release_due >= 0 && cycle >= expected[i].release_due && !expected[i].first_sent) begin
        check_release(i, 1'b0);
      end
    end
  endfunction

  function automatic longint related_departure(int channel);
    longint latest;
    latest = last_departure[channel];
    case (channel)
      POSTED: latest = (last_departure[CACHE_REQUEST] > latest) ? last_departure[CACHE_REQUEST] : latest;
      NON_POSTED, COMPLETION: latest = (last_departure[POSTED] > latest) ? last_departure[POSTED] : latest;
      CACHE_REQUEST: begin
        latest = (last_departure[POSTED] > latest) ? last_departure[POSTED] : latest;
        latest = (last_departure[CACHE_RESPONSE] > latest) ? last_departure[CACHE_RESPONSE] : latest;
      end
      default: ;
    endcase
    return latest;
  endfunction

  // Transfers at the mesh ports
  function automatic void accept(mesh_message_t message, longint transfer_cycle, bit idle);
    expected_t entry;
    serial_count++;
    transfers_total++;
    entry.serial = serial_count;
    entry.channel = message.channel;
    entry.transfer_cycle = transfer_cycle;
    entry.first_data = first_slot_data(message);
    entry.two_slots = two_slots(message);
    entry.first_sideband = sideband(message.channel, 1'b0, !entry.two_slots, message_tag(message));
    entry.second_data = message.data;
    entry.second_sideband = sideband(message.channel, 1'b1, 1'b1, message_tag(message));
    entry.first_sent = 1'b0;
    entry.line = message_line(message);
    transferred[message.channel]++;
    entry.credit_number = transferred[message.channel];
    entry.exact_cycle = -1;
    entry.late_reported = 1'b0;
    entry.release_from = -1;
    entry.release_due = -1;
    entry.release_rule = NO_RULE;

    // An idle block with a credit in hand must answer in exactly five cycles.
    // A return in cycle t - 1 is usable by the choice in cycle t + 2.
    if (idle && !memory_test && return_cycle(message.channel, entry.credit_number) >= 0
        && return_cycle(message.channel, entry.credit_number) <= transfer_cycle - 1) begin
      entry.exact_cycle = transfer_cycle + IDLE_LATENCY;
      idle_latency_checks++;
    end
    expected.push_back(entry);
    channel_count[message.channel]++;
    if (trace) begin
      $display("trace %0d: in  %s credit %0d%s", transfer_cycle, describe(entry), entry.credit_number,
               entry.exact_cycle >= 0 ? " idle" : "");
    end
  endfunction

  task automatic take_transfers(longint transfer_cycle);
    mesh_message_t messages[$];
    mesh_message_t message;
    bit idle;
    int kind;
    bit posted_here;
    bit request_here;
    bit response_here;

    if (mesh_io_valid === 1'b1) begin
      kind = io_class(mesh_io_header);
      if (io_ready_before[kind] === 1'b1) begin
        message.serial = 0;
        message.channel = kind;
        message.header = mesh_io_header;
        message.data = mesh_io_data;
        messages.push_back(message);
      end
    end
    if (mesh_cache_req_valid === 1'b1 && cache_ready_before[0] === 1'b1) begin
      message.serial = 0;
      message.channel = CACHE_REQUEST;
      message.header = {64'd0, mesh_cache_req};
      message.data = '0;
      messages.push_back(message);
    end
    if (mesh_cache_rsp_valid === 1'b1 && cache_ready_before[1] === 1'b1) begin
      message.serial = 0;
      message.channel = CACHE_RESPONSE;
      message.header = {96'd0, mesh_cache_rsp};
      message.data = '0;
      messages.push_back(message);
    end
    if (mesh_cache_data_valid === 1'b1 && cache_ready_before[2] === 1'b1) begin
      message.serial = 0;
      message.channel = CACHE_DATA;
      message.header = '0;
      message.data = mesh_cache_data;
      messages.push_back(message);
    end
    if (messages.size() == 0) begin
      return;
    end
    if (in_reset) begin
      bench_error($sformatf("transfer accepted in cycle %0d while the core is in reset", transfer_cycle));
    end

    // Same-cycle pairs that the order rules decide
    posted_here = 1'b0;
    request_here = 1'b0;
    response_here = 1'b0;
    foreach (messages[i]) begin
      posted_here |= messages[i].channel == POSTED;
      request_here |= messages[i].channel == CACHE_REQUEST;
      response_here |= messages[i].channel == CACHE_RESPONSE;
    end
    if (posted_here && request_here && message_line(messages[0]) == mesh_cache_req[51:6]) begin
      same_cycle_line_pairs++;
    end
    if (request_here && response_here) begin
      same_cycle_go_pairs++;
    end

    idle = outstanding() == 0 && messages.size() == 1;
    foreach (messages[i]) begin
      accept(messages[i], transfer_cycle, idle);
    end
  endtask

  // Credit returns
  task automatic take_returns(longint this_cycle);
    if (credit_init_before !== 1'b0 || in_reset) begin
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (link_credit_return[c] === 1'b1) begin
        return_ring[c][returns[c] % RETURN_RING] = this_cycle;
        returns[c]++;
      end
    end
  endtask

  // Core reset: everything in the block is lost
  function automatic void enter_reset();
    longint earliest;
    longint latest;
    in_reset = 1'b1;
    resets_seen++;
    if (reset_fall_cycle >= 0) begin
      earliest = reset_fall_cycle + 2;
      latest = reset_fall_cycle + 3;
      bench_check(cycle >= earliest && cycle <= latest,
                  $sformatf("link_credit_init rises in cycle %0d; rst_n fell in cycle %0d, so reset begins in cycle %0d or %0d",
                            cycle, reset_fall_cycle, earliest, latest));
    end
    reset_fall_cycle = -1;
    bench_check(rst_n === 1'b0, "link_credit_init rises with rst_n high");
    expected.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_count[c] = 0;
      returns[c] = 0;
      transferred[c] = 0;
      sent[c] = 0;
    end
    slots_since_reset = 0;
    memory_test = 1'b0;
    awaiting_data = -1;
  endfunction

  function automatic void leave_reset();
    longint earliest;
    longint latest;
    in_reset = 1'b0;
    if (reset_rise_cycle >= 0) begin
      earliest = reset_rise_cycle + 4;
      latest = reset_rise_cycle + 6;
      bench_check(cycle >= earliest && cycle <= latest,
                  $sformatf("link_credit_init falls in cycle %0d; rst_n rose in cycle %0d, so it falls in cycle %0d to %0d",
                            cycle, reset_rise_cycle, earliest, latest));
    end
    reset_rise_cycle = -1;
    ready_low_until = cycle + READY_LOW_AFTER_RESET - 1;
  endfunction

  // Slots

  function automatic void drop_awaited_data();
    int index;
    if (awaiting_data < 0) begin
      return;
    end
    index = head_index(awaiting_data);
    if (!memory_test && !in_reset) begin
      bench_error($sformatf("cycle %0d: the data slot of %s does not follow its header",
                            cycle, describe(expected[index])));
    end
    remove(index, cycle);
    awaiting_data = -1;
  endfunction

  function automatic void take_slot();
    int channel;
    int index;
    string reason;
    expected_t entry;

    channel = int'(link_slot_sideband[3:1]);
    valid_slots++;
    slots_since_reset++;

    if (link_slot_sideband[0] !== 1'b1) begin
      bench_error($sformatf("cycle %0d: sideband bit 0 is %b with link_slot_valid high", cycle, link_slot_sideband[0]));
    end
    if (awaiting_data >= 0 && awaiting_data != channel) begin
      drop_awaited_data();
    end
    if (channel >= CHANNELS) begin
      bench_error($sformatf("cycle %0d: slot on channel %0d", cycle, channel));
      return;
    end
    index = head_index(channel);
    if (index < 0) begin
      bench_error($sformatf("cycle %0d: slot on channel %0d that no message explains (sideband 0x%08h)",
                            cycle, channel, link_slot_sideband));
      return;
    end

    entry = expected[index];
    if (trace) begin
      $display("trace %0d: out %s%s", cycle, describe(entry), awaiting_data == channel ? " data" : "");
    end
    release_competition(entry.serial);
    if (awaiting_data != channel) begin
      check_release(index, 1'b1);
    end
    if (awaiting_data == channel) begin
      if (slot_differs(entry, entry.second_data, entry.second_sideband)) begin
        bench_error($sformatf("cycle %0d: data slot of %s differs: sideband 0x%08h, expected 0x%08h%s",
                              cycle, describe(entry), link_slot_sideband, entry.second_sideband,
                              link_slot_data !== entry.second_data ? ", data differs" : ""));
      end
      remove(index, cycle);
      awaiting_data = -1;
      return;
    end

    if (slot_differs(entry, entry.first_data, entry.first_sideband)) begin
      bench_error($sformatf("cycle %0d: slot of %s differs: sideband 0x%08h, expected 0x%08h%s",
                            cycle, describe(entry), link_slot_sideband, entry.first_sideband,
                            link_slot_data !== entry.first_data ? ", data differs" : ""));
    end

    if (held_by_rule(index, reason)) begin
      bench_error($sformatf("cycle %0d: %s leaves before %s", cycle, describe(entry), reason));
    end

    sent[channel]++;
    if (sent[channel] > returns[channel]) begin
      bench_error($sformatf("cycle %0d: channel %0d sends message %0d with only %0d credits returned",
                            cycle, channel, sent[channel], returns[channel]));
    end

    if (entry.exact_cycle >= 0 && cycle != entry.exact_cycle) begin
      bench_error($sformatf("cycle %0d: %s reached an idle block; its first slot is due in cycle %0d",
                            cycle, describe(entry), entry.exact_cycle));
    end

    if (entry.two_slots) begin
      expected[index].first_sent = 1'b1;
      awaiting_data = channel;
    end else begin
      remove(index, cycle);
    end
  endfunction

  // Waiting messages with the link idle
  // A message with its credit and no older message holding it leaves within
  // eight cycles of the latest of its transfer, its credit return and the last
  // departure that could have held it, unless other slots fill the link.
  function automatic void check_idle_link();
    expected_t entry;
    longint base;
    longint credit;
    int index;
    for (int c = 0; c < CHANNELS; c++) begin
      index = head_index(c);
      if (index < 0) continue;
      entry = expected[index];
      if (entry.first_sent || entry.late_reported) continue;
      if (entry.exact_cycle >= 0 && cycle >= entry.exact_cycle) begin
        bench_error($sformatf("cycle %0d: %s reached an idle block and missed cycle %0d",
                              cycle, describe(entry), entry.exact_cycle));
        expected[index].late_reported = 1'b1;
        continue;
      end
      if (holder(index) >= 0) continue;
      credit = return_cycle(c, entry.credit_number);
      if (credit < 0) continue;
      base = entry.transfer_cycle;
      if (credit > base) base = credit;
      if (related_departure(c) > base) base = related_departure(c);
      if (cycle >= base + LATENCY_LIMIT) begin
        bench_error($sformatf("cycle %0d: link idle while %s waits, free to leave since cycle %0d",
                              cycle, describe(entry), base));
        expected[index].late_reported = 1'b1;
      end
    end
  endfunction

  // Slots in scan test follow the channel and the data slot bit of their
  // sideband, and only their data is looked at.
  function automatic void take_scan_slot();
    int channel;
    int index;
    expected_t entry;
    channel = int'(link_slot_sideband[3:1]);
    if (channel >= CHANNELS) return;
    index = head_index(channel);
    if (index < 0) return;
    entry = expected[index];
    if (entry.first_sent) begin
      void'(slot_differs(entry, entry.second_data, entry.second_sideband));
      channel_count[channel]--;
      expected.delete(index);
    end else begin
      void'(slot_differs(entry, entry.first_data, entry.first_sideband));
      if (entry.two_slots) begin
        expected[index].first_sent = 1'b1;
      end else begin
        channel_count[channel]--;
        expected.delete(index);
      end
    end
  endfunction

  task automatic scan_test_cycle();
    take_transfers(cycle - 1);
    if (link_slot_valid === 1'b1) begin
      scan_test_slots++;
      take_scan_slot();
    end

    // The test ends with a core reset, applied before test_mode falls.
    if (test_mode === 1'b0 && link_credit_init === 1'b1) begin
      scan_test = 1'b0;
      reset_fall_cycle = -1;
      awaiting_data = -1;
    end
  endtask

  // Per cycle
  // Inputs seen at the falling edge are those sampled at the edge that closed
  // the previous cycle, because the drivers change them only after this point.
  always @(negedge clk) begin
    logic [2:0] io_ready_now;
    logic [2:0] cache_ready_now;
    io_ready_now = mesh_io_ready;
    cache_ready_now = {mesh_cache_data_ready, mesh_cache_rsp_ready, mesh_cache_req_ready};

    // Test mode windows
    if (bench_armed && test_mode === 1'b1 && !test_mode_before) begin
      test_mode_from.push_back(cycle - 1);
      test_mode_to.push_back(-1);
    end
    if (bench_armed && test_mode !== 1'b1 && test_mode_before) begin
      test_mode_to[test_mode_to.size() - 1] = cycle - 2;
    end
    test_mode_before = bench_armed && test_mode === 1'b1;
    if (bench_armed && test_mode === 1'b1 && scan_en === 1'b1) begin
      scan_test = 1'b1;
    end

    if (scan_test) begin
      scan_test_cycle();
    end else if (bench_armed) begin
      take_transfers(cycle - 1);
      take_returns(cycle - 1);

      // Reset
      if ($isunknown(link_credit_init)) begin
        bench_error($sformatf("cycle %0d: link_credit_init is unknown", cycle));
      end else if (link_credit_init) begin
        if (!in_reset) begin
          enter_reset();
        end
        bench_check(io_ready_now === 3'b000 && cache_ready_now === 3'b000,
                    $sformatf("cycle %0d: mesh ready high while link_credit_init is high", cycle));
        bench_check(link_slot_valid === 1'b0, $sformatf("cycle %0d: slot valid while link_credit_init is high", cycle));
      end else if (in_reset) begin
        leave_reset();
      end

      if (!in_reset && cycle <= ready_low_until) begin
        bench_check(io_ready_now === 3'b000 && cache_ready_now === 3'b000,
                    $sformatf("cycle %0d: mesh ready high within eight cycles of the end of the core reset", cycle));
      end

      if (memory_test && cycle >= memory_test_quiet_from) begin
        bench_check(io_ready_now === 3'b000 && cache_ready_now === 3'b000,
                    $sformatf("cycle %0d: mesh ready high during a memory test run", cycle));
        bench_check(link_slot_valid === 1'b0, $sformatf("cycle %0d: slot valid during a memory test run", cycle));
      end

      bench_check(!$isunknown({io_ready_now, cache_ready_now}), $sformatf("cycle %0d: mesh ready unknown", cycle));

      // Slot
      if (link_slot_valid === 1'b1) begin
        take_slot();
      end else if (link_slot_valid === 1'b0) begin
        if (link_slot_data !== '0 || link_slot_sideband !== '0) begin
          bench_error($sformatf("cycle %0d: slot data or sideband not zero without link_slot_valid", cycle));
        end
        drop_awaited_data();
        if (!in_reset && !memory_test) begin
          check_idle_link();
        end
      end else begin
        bench_error($sformatf("cycle %0d: link_slot_valid is unknown", cycle));
      end
      if (!in_reset && !memory_test) begin
        release_overdue();
      end
    end

    io_ready_before = io_ready_now;
    cache_ready_before = cache_ready_now;
    credit_init_before = link_credit_init;
  end

endmodule
