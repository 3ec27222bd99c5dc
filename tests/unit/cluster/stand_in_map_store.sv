// Behavioural stand-in for the map store

module pfe_map_store #(
  parameter int NUM_MARCHERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          map_valid,
  input  logic [8:0]                    map_addr,
  input  logic [127:0]                  map_data,
  input  logic [NUM_MARCHERS-1:0]       tile_request,
  input  logic [NUM_MARCHERS-1:0][4:0]  tile_x,
  input  logic [NUM_MARCHERS-1:0][4:0]  tile_y,
  output logic [NUM_MARCHERS-1:0]       tile_grant,
  output logic [NUM_MARCHERS-1:0]       tile_valid,
  output logic [NUM_MARCHERS-1:0][63:0] tile_data
);

  logic [63:0] tiles [1024];

  // Store both tiles of a beat
  always_ff @(posedge clk) begin
    if (map_valid) begin
      tiles[{map_addr[8:4], map_addr[3:0], 1'b0}] <= map_data[63:0];
      tiles[{map_addr[8:4], map_addr[3:0], 1'b1}] <= map_data[127:64];
    end
  end

  // Answer every request at once
  always_comb begin
    for (int marcher = 0; marcher < NUM_MARCHERS; marcher++) begin
      tile_grant[marcher] = tile_request[marcher];
      tile_valid[marcher] = tile_request[marcher];
      tile_data[marcher]  = tiles[{tile_y[marcher], tile_x[marcher]}];
    end
  end

endmodule
