// Clock slew case: one clock buffer driving two registers

module slew_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_root;
  wire stage;

  BUFx2_ASAP7_75t_R u_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_root), .D(d), .QN(stage));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_root), .D(stage), .QN(q));
endmodule
