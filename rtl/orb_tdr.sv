// Memory test segment of the test access port, on tdr_tck. Capture loads start,
// the synchronized done and the fail bits, shift moves the segment towards
// tdr_tdo, and update sets start from bit 0. Fail bits from the core are taken
// only while the synchronized done is high, because only then are they steady.

module orb_tdr (
  input  logic        tdr_tck,
  input  logic        reset,
  input  logic        tdr_select,
  input  logic        tdr_capture,
  input  logic        tdr_shift,
  input  logic        tdr_update,
  input  logic        tdr_tdi,
  output logic        tdr_tdo,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [19:0] bist_fail
);

  // Done from the core
  logic done_sync;

  orb_sync u_done_sync (
    .clk (tdr_tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  logic [19:0] fail_qualified;

  assign fail_qualified = bist_fail & {20{done_sync}};

  // Segment and start bit
  logic [21:0] segment;
  logic        start;

  always_ff @(posedge tdr_tck) begin
    if (reset) begin
      segment <= '0;
      start <= 1'b0;
    end else begin
      if (tdr_select && tdr_capture) begin
        segment <= {fail_qualified, done_sync, start};
      end else if (tdr_select && tdr_shift) begin
        segment <= {tdr_tdi, segment[21:1]};
      end
      if (tdr_select && tdr_update) begin
        start <= segment[0];
      end
    end
  end

  assign tdr_tdo = segment[0];
  assign bist_start = start;

endmodule
