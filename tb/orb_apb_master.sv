// APB master with the checks on apb_ready through an APB reset

module orb_apb_master
  import orb_bench_pkg::*;
#(
  parameter real PERIOD_NS = 10.0
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  output logic [3:0]  apb_strb,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  localparam int ACCESS_LIMIT = 64;

  initial begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
  end

  // Reset window
  // The APB logic is in reset from the third edge after apb_rst_n falls and may
  // stay there until the fifth edge after it rises, so apb_ready is checked low
  // between the third edge after the fall and the fourth after the rise.
  int edges_since_fall = 0;
  int edges_since_rise = 100;
  bit reset_seen = 1'b0;

  always @(negedge apb_rst_n) begin
    edges_since_fall = 0;
    reset_seen = 1'b1;
  end

  always @(posedge apb_rst_n) begin
    edges_since_rise = 0;
  end

  always @(posedge apb_clk) begin
    if (edges_since_fall < 1000) edges_since_fall++;
    if (edges_since_rise < 1000) edges_since_rise++;
  end

  function automatic bit surely_in_reset();
    if (!reset_seen) begin
      return 1'b0;
    end
    if (apb_rst_n === 1'b0) begin
      return edges_since_fall >= 3;
    end
    return edges_since_rise < 4 && edges_since_rise < edges_since_fall;
  endfunction

  // Sample just ahead of the rising edge, where ready, read data and error of
  // an access phase have settled.
  always @(negedge apb_clk) begin
    #(PERIOD_NS / 2.0 - 0.5);
    if (bench_armed && surely_in_reset()) begin
      bench_check(apb_ready === 1'b0, "apb_ready is high while the APB side is in reset");
    end
  end

  // One access. aborted is set when apb_rst_n falls before the access ends.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobes, output logic [31:0] rdata, output bit slverr,
                        output int waits, output bit aborted);
    bit done;
    rdata = '0;
    slverr = 1'b0;
    waits = 0;
    aborted = 1'b0;
    done = 1'b0;

    @(negedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= write ? wdata : random32();
    apb_strb <= write ? strobes : 4'b0000;

    @(negedge apb_clk);
    if (apb_rst_n !== 1'b1) begin
      aborted = 1'b1;
    end
    apb_enable <= 1'b1;

    while (!done && !aborted) begin
      #(PERIOD_NS / 2.0 - 0.5);
      if (apb_rst_n !== 1'b1) begin
        aborted = 1'b1;
      end else if (apb_ready === 1'b1) begin
        done = 1'b1;
        rdata = apb_rdata;
        slverr = apb_slverr;
      end else begin
        bench_check(apb_ready === 1'b0, $sformatf("apb_ready is %b", apb_ready));
        waits++;
        if (waits > ACCESS_LIMIT) begin
          bench_error($sformatf("APB access to 0x%03h not answered in %0d cycles", address, ACCESS_LIMIT));
          aborted = 1'b1;
        end
      end
      @(negedge apb_clk);
    end

    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    apb_addr <= 12'(random32());
    apb_wdata <= random32();
    apb_strb <= 4'b0000;
  endtask

  // Access in the background, so that the caller can act during it
  bit launched = 1'b0;
  bit launch_write = 1'b0;
  logic [11:0] launch_address = '0;
  logic [31:0] launch_wdata = '0;
  logic [3:0] launch_strobes = '0;
  logic [31:0] launch_rdata = '0;
  bit launch_slverr = 1'b0;
  int launch_waits = 0;
  bit launch_aborted = 1'b0;

  function automatic void launch(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobes);
    launch_write = write;
    launch_address = address;
    launch_wdata = wdata;
    launch_strobes = strobes;
    launched = 1'b1;
  endfunction

  initial begin
    forever begin
      wait (launched);
      access(launch_write, launch_address, launch_wdata, launch_strobes, launch_rdata, launch_slverr,
             launch_waits, launch_aborted);
      launched = 1'b0;
    end
  end

  task automatic wait_launched(output logic [31:0] rdata, output bit slverr, output int waits, output bit aborted);
    wait (!launched);
    rdata = launch_rdata;
    slverr = launch_slverr;
    waits = launch_waits;
    aborted = launch_aborted;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    int waits;
    bit aborted;
    access(1'b0, address, '0, 4'b0000, rdata, slverr, waits, aborted);
    bench_check(!aborted, $sformatf("APB read of 0x%03h aborted", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobes,
                       output bit slverr);
    logic [31:0] rdata;
    int waits;
    bit aborted;
    access(1'b1, address, wdata, strobes, rdata, slverr, waits, aborted);
    bench_check(!aborted, $sformatf("APB write of 0x%03h aborted", address));
  endtask

  // Read and compare, with the error flag that a mapped register must not raise
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit slverr;
    read(address, rdata, slverr);
    bench_check(!slverr, $sformatf("%s read ends with apb_slverr", name));
    bench_check(rdata === expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, rdata, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobes,
                              input string name);
    bit slverr;
    write(address, wdata, strobes, slverr);
    bench_check(!slverr, $sformatf("%s write ends with apb_slverr", name));
  endtask

endmodule
