// Reset synchronizer: asserted and released on the clock, active-high output

module orb_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset,
  output logic reset_early
);

  // Synchronizer stages, cleared asynchronously by the raw reset
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // Scan test takes the raw reset around the asynchronous stages
  logic released;

  assign released = test_mode ? reset_n_in : sync_stage2;

  // Two scan flops make the assertion synchronous as well
  logic reset_delay;
  logic reset_out;

  always_ff @(posedge clk) begin
    reset_delay <= ~released;
    reset_out <= reset_delay;
  end

  assign reset = reset_out;
  assign reset_early = reset_delay;

endmodule
