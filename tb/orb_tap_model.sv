// TAP-side model: an IEEE 1149.1 TAP controller that drives the register segment

module orb_tap_model
  import orb_bench_pkg::*;
#(
  parameter real PERIOD_NS = 20.0
) (
  input  logic tdr_tck,
  output logic tdr_rst_n,
  output logic tdr_select,
  output logic tdr_capture,
  output logic tdr_shift,
  output logic tdr_update,
  output logic tdr_tdi,
  input  logic tdr_tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // The instruction register is the chip's. The model needs only the code that
  // selects the segment and the one that Test-Logic-Reset loads.
  localparam int IR_BITS = 4;
  localparam logic [IR_BITS-1:0] IDCODE = 4'b0010;
  localparam logic [IR_BITS-1:0] BYPASS = 4'b1111;
  localparam logic [IR_BITS-1:0] SEGMENT = 4'b1010;

  tap_state_t state = TEST_LOGIC_RESET;
  logic [IR_BITS-1:0] instruction = IDCODE;
  logic [IR_BITS-1:0] instruction_shift = '0;
  realtime last_capture_time = 0.0;
  realtime last_update_time = 0.0;

  initial begin
    tdr_rst_n = 1'b0;
    tdr_select = 1'b0;
    tdr_capture = 1'b0;
    tdr_shift = 1'b0;
    tdr_update = 1'b0;
    tdr_tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, bit tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // One TCK cycle in the current state
  // The enables decoded from the state change at the falling edge and act at
  // the rising edge that leaves the state. tdo is sampled just ahead of it.
  task automatic step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tdr_tck);
    tdr_rst_n <= state != TEST_LOGIC_RESET;
    tdr_select <= instruction == SEGMENT;
    tdr_capture <= state == CAPTURE_DR;
    tdr_shift <= state == SHIFT_DR;
    tdr_update <= state == UPDATE_DR;
    tdr_tdi <= tdi;
    #(PERIOD_NS / 2.0 - 1.0);
    tdo = tdr_tdo;
    @(posedge tdr_tck);
    case (state)
      TEST_LOGIC_RESET: instruction = IDCODE;
      CAPTURE_IR: instruction_shift = {{(IR_BITS - 2){1'b0}}, 2'b01};
      SHIFT_IR: instruction_shift = {tdi, instruction_shift[IR_BITS-1:1]};
      UPDATE_IR: instruction = instruction_shift;
      CAPTURE_DR: last_capture_time = $realtime;
      UPDATE_DR: last_update_time = $realtime;
      default: ;
    endcase
    state = next_state(state, tms);
  endtask

  task automatic go_reset();
    bit tdo;
    repeat (5) step(1'b1, 1'b0, tdo);
  endtask

  task automatic go_idle(int cycles);
    bit tdo;
    repeat (cycles) step(1'b0, 1'b0, tdo);
  endtask

  // Instruction scan, from Run-Test/Idle or Select-DR back to Run-Test/Idle
  task automatic load_instruction(logic [IR_BITS-1:0] code);
    bit tdo;
    if (state == RUN_TEST_IDLE) begin
      step(1'b1, 1'b0, tdo);
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < IR_BITS; i++) begin
      step(i == IR_BITS - 1, code[i], tdo);
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task automatic select_segment();
    load_instruction(SEGMENT);
  endtask

  task automatic select_bypass();
    load_instruction(BYPASS);
  endtask

  // Data scan of the whole segment
  // shift_in[0] goes in first and lands in bit 0, so it is the start value
  // that the update loads. With chain set the scan ends in Select-DR, ready for
  // the next one two cycles after the update.
  task automatic scan(input logic [SEGMENT_BITS-1:0] shift_in, input bit chain,
                      output logic [SEGMENT_BITS-1:0] captured);
    bit tdo;
    if (state == RUN_TEST_IDLE) begin
      step(1'b1, 1'b0, tdo);
    end
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < SEGMENT_BITS; i++) begin
      step(i == SEGMENT_BITS - 1, shift_in[i], tdo);
      captured[i] = tdo;
    end
    step(1'b1, 1'b0, tdo);
    step(chain, 1'b0, tdo);
  endtask

  // Start bit update and capture in one scan, as test software does it
  task automatic write_start(input bit start, input bit chain, output logic [SEGMENT_BITS-1:0] captured);
    logic [SEGMENT_BITS-1:0] shift_in;
    shift_in = {SEGMENT_BITS{start}};
    scan(shift_in, chain, captured);
  endtask

endmodule
