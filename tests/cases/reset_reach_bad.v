// Bad case for the reset reach check: the synchronizer's asynchronously
// cleared stage drives a ready output directly, as the plan first had it.
module lahr_orb (clk, rst_n, apb_rst_n, tdr_rst_n, ready_in, mesh_cache_req_ready);
  input clk;
  input rst_n;
  input apb_rst_n;
  input tdr_rst_n;
  input ready_in;
  output mesh_cache_req_ready;
  wire stage2_n;
  wire one;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sync_stage2 (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(stage2_n));
  NOR2x1_ASAP7_75t_R u_ready_gate (.A(stage2_n), .B(ready_in), .Y(mesh_cache_req_ready));
endmodule
