// Shared types, knobs and message builders of the Lahr-ORB testbench

package orb_bench_pkg;

  // Channels
  localparam int POSTED = 0;
  localparam int NON_POSTED = 1;
  localparam int COMPLETION = 2;
  localparam int CACHE_REQUEST = 3;
  localparam int CACHE_RESPONSE = 4;
  localparam int CACHE_DATA = 5;
  localparam int CHANNELS = 6;

  // Mesh ports
  localparam int IO_PORT = 0;
  localparam int REQUEST_PORT = 1;
  localparam int RESPONSE_PORT = 2;
  localparam int DATA_PORT = 3;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] CREDITS_ADDRESS = 12'h010;
  localparam logic [11:0] SLOTS_ADDRESS = 12'h030;
  localparam logic [11:0] HOLDS_ADDRESS = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4C41_4852;

  localparam int SEGMENT_BITS = 22;

  // Ring sizes, for planning walks through every place. The bench measures the
  // table depth and checks nothing against this value.
  localparam int TABLE_ENTRIES = 48;
  localparam int POSTED_LINES = 64;
  localparam int CLASS_LINES = 32;

  // One message as a mesh stop offers it. Cache requests and responses use
  // the low bits of header.
  typedef struct {
    int serial;
    int channel;
    logic [127:0] header;
    logic [511:0] data;
  } mesh_message_t;

  // Offers, one queue per mesh port
  mesh_message_t io_offers[$];
  mesh_message_t request_offers[$];
  mesh_message_t response_offers[$];
  mesh_message_t data_offers[$];
  int next_serial = 1;

  // Mesh stop behaviour
  bit mesh_eager = 1'b0;
  int mesh_gap_percent[4] = '{0, 0, 0, 0};
  bit mesh_paused[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int io_withdrawals = 0;
  int io_replacements = 0;
  int io_passes = 0;

  // Link layer behaviour
  int link_allowance[CHANNELS] = '{32, 32, 32, 32, 32, 32};
  int link_pending[CHANNELS] = '{0, 0, 0, 0, 0, 0};
  bit link_hold[CHANNELS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit link_auto_return[CHANNELS] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
  int link_return_delay = 1;
  bit link_returns_during_init = 1'b0;

  // Tester clocks
  // In a capture the three clocks stop low, and each pulse asked for here
  // (bit 0 core, 1 APB, 2 TCK) is given at that clock's next rising edge.
  bit clocks_held = 1'b0;
  bit [2:0] capture_pulse = 3'b000;

  // Run state
  bit bench_armed = 1'b0;
  real core_period_ns = 0.941;
  int error_count = 0;
  localparam int ERROR_LIMIT = 12;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  function automatic void bench_check(bit condition, string message);
    if (!condition) begin
      bench_error(message);
    end
  endfunction

  // Random numbers
  // The bench keeps its own generator so that a run repeats whatever seeds the
  // simulator's $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [45:0] random_line();
    logic [63:0] value;
    value = {random32(), random32()};
    return value[45:0];
  endfunction

  // io header decode
  function automatic bit io_has_data(logic [127:0] header);
    return header[126];
  endfunction

  function automatic int io_class(logic [127:0] header);
    logic [4:0] kind;
    kind = header[124:120];
    if (kind == 5'b01010 || kind == 5'b01011) begin
      return COMPLETION;
    end
    if (kind[4:3] == 2'b10) begin
      return POSTED;
    end
    if (kind == 5'b00000 && header[126]) begin
      return POSTED;
    end
    return NON_POSTED;
  endfunction

  // Slot contents and sideband
  function automatic logic [31:0] sideband(int channel, bit data_slot, bit last, logic [11:0] tag);
    return {14'd0, tag, last, data_slot, 3'(channel), 1'b1};
  endfunction

  function automatic logic [11:0] message_tag(mesh_message_t message);
    case (message.channel)
      POSTED, NON_POSTED, COMPLETION: return message.header[119:108];
      CACHE_REQUEST: return message.header[63:52];
      CACHE_RESPONSE: return message.header[29:18];
      default: return 12'd0;
    endcase
  endfunction

  function automatic logic [511:0] first_slot_data(mesh_message_t message);
    case (message.channel)
      POSTED, NON_POSTED, COMPLETION: return {384'd0, message.header};
      CACHE_REQUEST: return {448'd0, message.header[63:0]};
      CACHE_RESPONSE: return {480'd0, message.header[31:0]};
      default: return message.data;
    endcase
  endfunction

  function automatic bit two_slots(mesh_message_t message);
    return message.channel <= COMPLETION && io_has_data(message.header);
  endfunction

  // Conflict table line, for posted requests and cache requests
  function automatic logic [45:0] message_line(mesh_message_t message);
    return message.header[51:6];
  endfunction

  // Message builders
  function automatic mesh_message_t new_message(int channel);
    mesh_message_t message;
    message.serial = next_serial;
    next_serial++;
    message.channel = channel;
    message.header = random128();
    message.data = random512();
    return message;
  endfunction

  function automatic void set_line(ref mesh_message_t message, logic [45:0] line);
    message.header[51:6] = line;
  endfunction

  // Fmt bits 127 and 125 are left random because the class decode names only bit 126.
  function automatic mesh_message_t posted_write(logic [45:0] line, bit with_data);
    mesh_message_t message;
    logic [31:0] routing;
    message = new_message(POSTED);
    routing = random32();
    if (with_data && random_percent(70)) begin
      message.header[124:120] = 5'b00000;
    end else begin
      message.header[124:120] = {2'b10, routing[2:0]};
    end
    message.header[126] = with_data;
    set_line(message, line);
    return message;
  endfunction

  function automatic mesh_message_t non_posted_request(bit with_data);
    mesh_message_t message;
    logic [4:0] kinds[9] = '{5'b00001, 5'b00010, 5'b00100, 5'b00101, 5'b01100,
                             5'b01101, 5'b01110, 5'b11011, 5'b00011};
    message = new_message(NON_POSTED);
    if (!with_data && random_percent(50)) begin
      message.header[124:120] = 5'b00000;
    end else begin
      message.header[124:120] = kinds[random_below(9)];
    end
    message.header[126] = with_data;
    return message;
  endfunction

  function automatic mesh_message_t completion(bit with_data);
    mesh_message_t message;
    message = new_message(COMPLETION);
    message.header[124:120] = random_percent(50) ? 5'b01010 : 5'b01011;
    message.header[126] = with_data;
    return message;
  endfunction

  function automatic mesh_message_t cache_request(logic [45:0] line);
    mesh_message_t message;
    message = new_message(CACHE_REQUEST);
    message.header[127:64] = 64'd0;
    set_line(message, line);
    return message;
  endfunction

  function automatic mesh_message_t cache_response();
    mesh_message_t message;
    message = new_message(CACHE_RESPONSE);
    message.header[127:32] = 96'd0;
    return message;
  endfunction

  function automatic mesh_message_t cache_data();
    mesh_message_t message;
    message = new_message(CACHE_DATA);
    message.header = 128'd0;
    return message;
  endfunction

  function automatic void offer(mesh_message_t message);
    case (message.channel)
      POSTED, NON_POSTED, COMPLETION: io_offers.push_back(message);
      CACHE_REQUEST: request_offers.push_back(message);
      CACHE_RESPONSE: response_offers.push_back(message);
      default: data_offers.push_back(message);
    endcase
  endfunction

  function automatic int offers_waiting();
    return io_offers.size() + request_offers.size() + response_offers.size() + data_offers.size();
  endfunction

  function automatic void clear_offers();
    io_offers.delete();
    request_offers.delete();
    response_offers.delete();
    data_offers.delete();
  endfunction

endpackage
