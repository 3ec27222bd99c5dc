// Marcher and map store bench top

module marcher_bench #(
  parameter int NUM_MARCHERS = 4,
  parameter int INFO_WIDTH = 24
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 map_valid,
  input  logic [8:0]                           map_addr,
  input  logic [127:0]                         map_data,
  input  logic [NUM_MARCHERS-1:0]              beam_valid,
  output logic [NUM_MARCHERS-1:0]              beam_ready,
  input  logic [NUM_MARCHERS-1:0][7:0]         beam_cell_x,
  input  logic [NUM_MARCHERS-1:0][7:0]         beam_cell_y,
  input  logic [NUM_MARCHERS-1:0]              beam_negative_x,
  input  logic [NUM_MARCHERS-1:0]              beam_negative_y,
  input  logic [NUM_MARCHERS-1:0][17:0]        beam_cross_x,
  input  logic [NUM_MARCHERS-1:0][17:0]        beam_cross_y,
  input  logic [NUM_MARCHERS-1:0][15:0]        beam_step_x,
  input  logic [NUM_MARCHERS-1:0][15:0]        beam_step_y,
  input  logic [NUM_MARCHERS-1:0][INFO_WIDTH-1:0] beam_info,
  output logic [NUM_MARCHERS-1:0]              result_valid,
  output logic [NUM_MARCHERS-1:0]              result_hit,
  output logic [NUM_MARCHERS-1:0][15:0]        result_distance,
  output logic [NUM_MARCHERS-1:0][INFO_WIDTH-1:0] result_info,
  output logic [NUM_MARCHERS-1:0]              busy,
  output logic [NUM_MARCHERS-1:0]              stall,
  output logic [NUM_MARCHERS-1:0]              conflict,
  output logic [NUM_MARCHERS-1:0]              tile_request,
  output logic [NUM_MARCHERS-1:0]              tile_grant,
  output logic [NUM_MARCHERS-1:0]              tile_valid
);

  logic [NUM_MARCHERS-1:0][4:0]  tile_x;
  logic [NUM_MARCHERS-1:0][4:0]  tile_y;
  logic [NUM_MARCHERS-1:0][63:0] tile_data;

  for (genvar m = 0; m < NUM_MARCHERS; m++) begin : g_marcher
    pfe_marcher #(.INFO_WIDTH(INFO_WIDTH)) u_marcher (
      .clk             (clk),
      .rst_n           (rst_n),
      .beam_valid      (beam_valid[m]),
      .beam_ready      (beam_ready[m]),
      .beam_cell_x     (beam_cell_x[m]),
      .beam_cell_y     (beam_cell_y[m]),
      .beam_negative_x (beam_negative_x[m]),
      .beam_negative_y (beam_negative_y[m]),
      .beam_cross_x    (beam_cross_x[m]),
      .beam_cross_y    (beam_cross_y[m]),
      .beam_step_x     (beam_step_x[m]),
      .beam_step_y     (beam_step_y[m]),
      .beam_info       (beam_info[m]),
      .tile_request    (tile_request[m]),
      .tile_x          (tile_x[m]),
      .tile_y          (tile_y[m]),
      .tile_grant      (tile_grant[m]),
      .tile_valid      (tile_valid[m]),
      .tile_data       (tile_data[m]),
      .result_valid    (result_valid[m]),
      .result_hit      (result_hit[m]),
      .result_distance (result_distance[m]),
      .result_info     (result_info[m]),
      .busy            (busy[m]),
      .stall           (stall[m]),
      .conflict        (conflict[m])
    );
  end

  pfe_map_store #(.NUM_MARCHERS(NUM_MARCHERS)) u_map_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .map_valid    (map_valid),
    .map_addr     (map_addr),
    .map_data     (map_data),
    .tile_request (tile_request),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .tile_grant   (tile_grant),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data)
  );

endmodule
