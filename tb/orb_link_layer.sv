// Link layer model: takes slots and returns credits per channel

module orb_link_layer
  import orb_bench_pkg::*;
(
  input  logic         clk,
  input  logic         link_slot_valid,
  input  logic [31:0]  link_slot_sideband,
  input  logic         link_credit_init,
  output logic [5:0]   link_credit_return
);

  typedef struct {
    longint due;
    int channel;
  } return_t;

  return_t returns_due[$];
  longint cycle = 0;

  initial begin
    link_credit_return = '0;
  end

  // While link_credit_init is high the record of credits held by the block is
  // dropped and the whole allowance is owed again. Returns go out one per
  // channel and cycle, from the first cycle in which link_credit_init is low.
  always @(negedge clk) begin
    logic [5:0] returning;
    int channel;
    cycle++;
    returning = '0;
    if (link_credit_init !== 1'b0) begin
      returns_due.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        link_pending[c] = link_allowance[c];
      end
      if (link_returns_during_init) begin
        returning = '1;
      end
    end else begin
      if (link_slot_valid === 1'b1 && link_slot_sideband[4] === 1'b0) begin
        return_t entry;
        entry.due = cycle + longint'(link_return_delay);
        entry.channel = int'(link_slot_sideband[3:1]);
        if (entry.channel < CHANNELS && link_auto_return[entry.channel]) begin
          returns_due.push_back(entry);
        end
      end
      while (returns_due.size() > 0 && returns_due[0].due <= cycle) begin
        channel = returns_due[0].channel;
        link_pending[channel]++;
        void'(returns_due.pop_front());
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (link_pending[c] > 0 && !link_hold[c]) begin
          returning[c] = 1'b1;
          link_pending[c]--;
        end
      end
    end
    link_credit_return <= returning;
  end

endmodule
