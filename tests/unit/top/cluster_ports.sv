// Cluster ports for synthesis with the partition as a black box

module pfe_cluster #(
  parameter int NUM_MARCHERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         ctl_start,
  input  logic [2:0]   ctl_command,
  output logic         ctl_busy,
  output logic         ctl_done,
  input  logic         map_valid,
  input  logic [8:0]   map_addr,
  input  logic [127:0] map_data,
  input  logic         beam_valid,
  input  logic [5:0]   beam_index,
  input  logic [31:0]  beam_data,
  output logic         lw_valid,
  output logic [7:0]   lw_index,
  output logic [15:0]  lw_weight,
  input  logic         xrd_valid,
  input  logic [7:0]   xrd_index,
  output logic         xrd_rvalid,
  output logic [63:0]  xrd_data,
  input  logic         xwr_valid,
  input  logic [7:0]   xwr_index,
  input  logic [63:0]  xwr_data,
  input  logic [3:0]   stat_select,
  output logic [31:0]  stat_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
