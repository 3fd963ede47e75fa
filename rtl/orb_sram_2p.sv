// Two-port register file wrapper with the memory test multiplexer.
// The functional or test port is chosen by test_select, and the chosen
// enables gate the macro's write and read clocks, so an idle macro sees no
// clock edge. The macro is picked from DEPTH and WIDTH.

module orb_sram_2p #(
  parameter  int DEPTH = 128,
  parameter  int WIDTH = 64,
  localparam int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             test_mode,

  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data,

  input  logic             test_select,
  input  logic             test_write_enable,
  input  logic             test_read_enable,
  input  logic [AW-1:0]    test_address,
  input  logic             test_data
);

  // Test multiplexer
  logic             selected_write_enable;
  logic [AW-1:0]    macro_write_address;
  logic [WIDTH-1:0] macro_write_data;
  logic             selected_read_enable;
  logic [AW-1:0]    macro_read_address;

  assign selected_write_enable = test_select ? test_write_enable : write_enable;
  assign macro_write_address = test_select ? test_address : write_address;
  assign macro_write_data = test_select ? {WIDTH{test_data}} : write_data;
  assign selected_read_enable = test_select ? test_read_enable : read_enable;
  assign macro_read_address = test_select ? test_address : read_address;

  // Idle in scan test
  // In shift and capture the enables come from scan flops, and a macro would
  // be clocked and written with whatever was shifted in. test_mode holds both
  // enables low at the clock gates and at the macro, and the gates take no
  // test enable, so no macro sees an edge while test_mode is high.
  logic macro_write_enable;
  logic macro_read_enable;

  assign macro_write_enable = selected_write_enable & ~test_mode;
  assign macro_read_enable = selected_read_enable & ~test_mode;

  // Clock gates
  logic write_clock;
  logic read_clock;

  orb_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clock)
  );

  orb_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clock)
  );

  // Macro
  if (DEPTH == 128 && WIDTH == 64) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rdata_out (read_data),
      .wdata_in  (macro_write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .waddr_in  (macro_write_address),
      .raddr_in  (macro_read_address),
      .wen_in    (macro_write_enable),
      .ren_in    (macro_read_enable),
      .wclk      (write_clock),
      .rclk      (read_clock)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rdata_out (read_data),
      .wdata_in  (macro_write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .waddr_in  (macro_write_address),
      .raddr_in  (macro_read_address),
      .wen_in    (macro_write_enable),
      .ren_in    (macro_read_enable),
      .wclk      (write_clock),
      .rclk      (read_clock)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_macro
    fakeregfile_32x46 u_macro (
      .rdata_out (read_data),
      .wdata_in  (macro_write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .waddr_in  (macro_write_address),
      .raddr_in  (macro_read_address),
      .wen_in    (macro_write_enable),
      .ren_in    (macro_read_enable),
      .wclk      (write_clock),
      .rclk      (read_clock)
    );
  end

endmodule
