// March C- memory test of all 20 macros at once, started by a rise of the
// segment's start level. A sequencer at the west end issues one command stream
// that is registered again at every macro pair, and a collar per macro compares
// its read data in the next cycle and keeps a sticky fail bit. The memory test
// select is set at a run start and cleared by the core reset, and either is
// followed by eight cycles in which no macro enable is asserted.

module orb_mbist (
  input  logic              clk,
  input  logic              reset,

  input  logic              bist_start,
  output logic              bist_done,
  output logic [19:0]       bist_fail,

  output logic              mem_test_select,
  output logic              mem_settling,
  output logic              bist_mode,

  output logic [19:0]       test_write_enable,
  output logic [19:0]       test_read_enable,
  output logic [19*7+6:0]   test_address,
  output logic [19:0]       test_data,

  input  logic [8*64-1:0]   io_payload_read_data,
  input  logic [8*64-1:0]   cache_data_read_data,
  input  logic [2*64-1:0]   io_header_read_data,
  input  logic [63:0]       cache_req_read_data,
  input  logic [45:0]       cache_rsp_read_data
);

  localparam int PAIRS = 10;
  localparam int MACROS = 20;
  localparam int SETTLE_CYCLES = 8;

  // The last read reaches the east pair nine cycles after the west one and is
  // compared a cycle later, so the drain covers ten cycles plus one spare.
  localparam int DRAIN_CYCLES = 11;

  // Macro placement in the row, in fail bit order
  function automatic int macro_pair(int macro);
    if (macro < 8) begin
      return 2 + macro;
    end else if (macro < 16) begin
      return macro - 6;
    end else if (macro < 18) begin
      return 0;
    end else begin
      return 1;
    end
  endfunction

  function automatic int macro_depth(int macro);
    if (macro < 8 || macro == 16 || macro == 17) begin
      return 128;
    end else if (macro == 19) begin
      return 32;
    end else begin
      return 64;
    end
  endfunction

  function automatic int macro_width(int macro);
    if (macro == 19) begin
      return 46;
    end else begin
      return 64;
    end
  endfunction

  // Start level from the segment
  logic start_sync;

  orb_sync u_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (start_sync)
  );

  // A reset takes start as already high, so only a later rise counts. A rise
  // during a run restarts it, and the restart's clear follows the old commands
  // down the stream, so their compares never reach the new fail bits.
  logic start_previous;
  logic start_rise;
  logic [3:0] begin_delay;
  logic run_begin;
  logic running;
  logic run_finish;

  assign start_rise = start_sync & ~start_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_previous <= 1'b1;
      begin_delay <= '0;
    end else begin
      start_previous <= start_sync;
      begin_delay <= {begin_delay[2:0], start_rise};
    end
  end

  assign run_begin = begin_delay[3];

  // Traffic stops at the rise. The test select follows four cycles later, so
  // slots already chosen, and the data slot behind a chosen io header, still
  // read their stores through the functional side of the multiplexers.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_mode <= 1'b0;
    end else if (start_rise) begin
      bist_mode <= 1'b1;
    end
  end

  // Memory test select and settling. The select drives every wrapper's
  // multiplexer and is timed as an 8-cycle path, so the controller decides
  // from its own copy, which is timed in one cycle.
  logic [3:0] settle_count;
  logic       select_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_test_select <= 1'b0;
      select_copy <= 1'b0;
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (run_begin && !select_copy) begin
      mem_test_select <= 1'b1;
      select_copy <= 1'b1;
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign mem_settling = settle_count != 4'd0;

  // Sequencer state
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0, 6 drain.
  logic [2:0] element;
  logic [6:0] address;
  logic       write_phase;
  logic       element_gap;

  logic step;
  logic read_write_element;
  logic down;
  logic read_value;
  logic last_address;
  logic address_done;
  logic next_down;

  assign step = running & ~mem_settling;
  assign read_write_element = element >= 3'd1 && element <= 3'd4;
  assign down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign last_address = down ? address == 7'd0 : address == 7'd127;
  assign address_done = read_write_element ? write_phase : 1'b1;
  assign next_down = element == 3'd2 || element == 3'd3;
  assign run_finish = step && element == 3'd6 && address == 7'(DRAIN_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      write_phase <= 1'b0;
      element_gap <= 1'b0;
    end else if (run_begin) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      write_phase <= 1'b0;
      element_gap <= 1'b0;
    end else if (step) begin
      if (element_gap) begin
        element_gap <= 1'b0;
        element <= element + 3'd1;
        address <= next_down ? 7'd127 : 7'd0;
        write_phase <= 1'b0;
      end else if (element == 3'd6) begin
        address <= address + 7'd1;
        if (run_finish) begin
          running <= 1'b0;
        end
      end else begin
        if (read_write_element) begin
          write_phase <= ~write_phase;
        end
        if (address_done && last_address) begin
          element_gap <= 1'b1;
        end else if (address_done) begin
          address <= down ? address - 7'd1 : address + 7'd1;
        end
      end
    end
  end

  // Done follows the start level, so a fall clears it
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
    end else if (!start_sync) begin
      bist_done <= 1'b0;
    end else if (run_finish && !start_rise && begin_delay == 4'd0) begin
      bist_done <= 1'b1;
    end
  end

  // Command for the west pair
  logic command_write;
  logic command_read;
  logic command_data;
  logic issue;

  assign issue = step && !element_gap && element != 3'd6;
  assign command_write = issue && (element == 3'd0 || (read_write_element && write_phase));
  assign command_read = issue && (element == 3'd5 || (read_write_element && !write_phase));
  assign command_data = read_write_element && (write_phase ? !read_value : read_value);

  // Command stream, one register stage per pair from west to east
  logic [PAIRS-1:0]      stage_write;
  logic [PAIRS-1:0]      stage_read;
  logic [PAIRS-1:0]      stage_data;
  logic [PAIRS-1:0]      stage_clear;
  logic [PAIRS-1:0][6:0] stage_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_data <= '0;
      stage_clear <= '0;
      stage_address <= '0;
    end else begin
      stage_write <= {stage_write[PAIRS-2:0], command_write};
      stage_read <= {stage_read[PAIRS-2:0], command_read};
      stage_data <= {stage_data[PAIRS-2:0], command_data};
      stage_clear <= {stage_clear[PAIRS-2:0], run_begin};
      stage_address <= {stage_address[PAIRS-2:0], address};
    end
  end

  // Read data in fail bit order
  logic [MACROS-1:0][63:0] macro_read_data;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign macro_read_data[k] = io_payload_read_data[64*k +: 64];
    assign macro_read_data[8+k] = cache_data_read_data[64*k +: 64];
  end

  assign macro_read_data[16] = io_header_read_data[63:0];
  assign macro_read_data[17] = io_header_read_data[127:64];
  assign macro_read_data[18] = cache_req_read_data;
  assign macro_read_data[19] = {18'd0, cache_rsp_read_data};

  // Collars
  for (genvar i = 0; i < MACROS; i++) begin : g_collar
    localparam int PAIR = macro_pair(i);
    localparam int DEPTH = macro_depth(i);
    localparam logic [63:0] WIDTH_MASK = {64{1'b1}} >> (64 - macro_width(i));

    logic in_range;
    logic check;
    logic expected;
    logic mismatch;
    logic fail;

    assign in_range = {1'b0, stage_address[PAIR]} < 8'(DEPTH);
    assign mismatch = expected ? !(&(macro_read_data[i] | ~WIDTH_MASK)) : |(macro_read_data[i] & WIDTH_MASK);

    always_ff @(posedge clk) begin
      if (reset) begin
        check <= 1'b0;
        expected <= 1'b0;
        fail <= 1'b0;
      end else begin
        check <= stage_read[PAIR] & in_range;
        expected <= stage_data[PAIR];
        if (stage_clear[PAIR]) begin
          fail <= 1'b0;
        end else if (check && mismatch) begin
          fail <= 1'b1;
        end
      end
    end

    assign test_write_enable[i] = stage_write[PAIR] & in_range;
    assign test_read_enable[i] = stage_read[PAIR] & in_range;
    assign test_address[7*i +: 7] = stage_address[PAIR];
    assign test_data[i] = stage_data[PAIR];
    assign bist_fail[i] = fail;
  end

  // No macro sees an enable until the test multiplexers have settled
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !mem_settling || (test_write_enable == '0 && test_read_enable == '0));

endmodule
