// Simulation model of the fakeregfile_32x46 macro with the LEF's pins and plusarg fault injection

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  localparam int DEPTH = 32;
  localparam int WIDTH = 46;

  logic [WIDTH-1:0] memory [DEPTH];

  // Fault settings
  int macro_number = -1;
  int stuck_macro = -1;
  int stuck_line = 0;
  int stuck_bit = 0;
  int stuck_value = 0;
  int coupling_macro = -1;
  int coupling_line = 0;
  int coupling_bit = 0;
  int fault_from_ns = 0;
  realtime fault_from_time = 0.0;

  // Same-edge collision bookkeeping
  realtime write_time;
  realtime read_time;
  logic [4:0] write_line;
  logic [4:0] read_line;
  logic [WIDTH-1:0] read_register;
  logic collision;

  function automatic bit name_contains(string name, string token);
    for (int i = 0; i + token.len() <= name.len(); i++) begin
      if (name.substr(i, i + token.len() - 1) == token) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The macro number follows the fail bit order of the register segment
  initial begin
    string name;
    name = $sformatf("%m");
    for (int k = 0; k < 8; k++) begin
      if (name_contains(name, $sformatf("io_payload_%0d", k))) begin
        macro_number = k;
      end
      if (name_contains(name, $sformatf("cache_data_%0d", k))) begin
        macro_number = 8 + k;
      end
    end
    if (name_contains(name, "io_header_0")) begin
      macro_number = 16;
    end
    if (name_contains(name, "io_header_1")) begin
      macro_number = 17;
    end
    if (name_contains(name, "cache_req_store")) begin
      macro_number = 18;
    end
    if (name_contains(name, "cache_rsp_store")) begin
      macro_number = 19;
    end

    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    void'($value$plusargs("stuck_line=%d", stuck_line));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    void'($value$plusargs("coupling_macro=%d", coupling_macro));
    void'($value$plusargs("coupling_line=%d", coupling_line));
    void'($value$plusargs("coupling_bit=%d", coupling_bit));
    void'($value$plusargs("fault_from_ns=%d", fault_from_ns));
    fault_from_time = fault_from_ns * 1ns;
    write_time = -1.0;
    read_time = -2.0;
  end

  function automatic bit faults_active();
    return $realtime >= fault_from_time;
  endfunction

  function automatic logic [WIDTH-1:0] bit_mask(int position);
    return {{(WIDTH-1){1'b0}}, 1'b1} << position;
  endfunction

  // Write port
  always @(posedge wclk) begin
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] written;
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      previous = memory[waddr_in];
      written = (previous & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written;
      write_time <= $realtime;
      write_line <= waddr_in;

      // A rise of the aggressor bit sets the same bit one line up
      if (faults_active() && macro_number == coupling_macro && int'(waddr_in) == coupling_line
          && coupling_line + 1 < DEPTH && (previous & bit_mask(coupling_bit)) == '0
          && (written & bit_mask(coupling_bit)) != '0) begin
        memory[coupling_line + 1] <= memory[coupling_line + 1] | bit_mask(coupling_bit);
      end
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    logic [WIDTH-1:0] value;
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_time <= $realtime;
      read_line <= raddr_in;
      value = memory[raddr_in];
      if (faults_active() && macro_number == stuck_macro && int'(raddr_in) == stuck_line) begin
        value = (stuck_value != 0) ? value | bit_mask(stuck_bit) : value & ~bit_mask(stuck_bit);
      end
      read_register <= value;
    end else if (ren_in !== 1'b0) begin
      read_register <= 'x;
    end
  end

  // A line read at the edge that writes it returns X until the next read
  assign collision = write_time == read_time && write_line == read_line;
  assign rdata_out = collision ? 'x : read_register;

  // Before the first reset the enables come from flops at random, so a
  // collision is only reported after both enables have stayed low for 5 ns,
  // as they do for the 8 settle cycles after every reset.
  logic armed = 1'b0;
  logic quiet = 1'b0;
  realtime last_change = 0.0;

  always @(wen_in, ren_in) begin
    if (quiet && $realtime - last_change >= 5ns) begin
      armed = 1'b1;
    end
    quiet = wen_in === 1'b0 && ren_in === 1'b0;
    last_change = $realtime;
  end

  always @(posedge collision) begin
    if (armed) begin
      $error("%m: line %0d read and written at the same edge", read_line);
    end
  end

endmodule
