// SRAM stubs for scan simulation

// The macros hold no scan flops, so they read back zero.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 64'd0;
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 128'd0;
endmodule

module fakeram7_64x28 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [27:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [27:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 28'd0;
endmodule
