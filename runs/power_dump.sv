// Activity dump of the block in the bench, for power

module power_dump;
  initial begin
    string file;
    if ($value$plusargs("power_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, lahr_orb_tb.dut);
    end
  end
endmodule

bind lahr_orb_tb power_dump u_power_dump();
