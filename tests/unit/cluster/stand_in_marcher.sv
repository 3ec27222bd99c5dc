// Behavioural stand-in for the ray marcher

module pfe_marcher #(
  parameter int INFO_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  beam_valid,
  output logic                  beam_ready,
  input  logic [7:0]            beam_cell_x,
  input  logic [7:0]            beam_cell_y,
  input  logic                  beam_negative_x,
  input  logic                  beam_negative_y,
  input  logic [17:0]           beam_cross_x,
  input  logic [17:0]           beam_cross_y,
  input  logic [15:0]           beam_step_x,
  input  logic [15:0]           beam_step_y,
  input  logic [INFO_WIDTH-1:0] beam_info,
  output logic                  tile_request,
  output logic [4:0]            tile_x,
  output logic [4:0]            tile_y,
  input  logic                  tile_grant,
  input  logic                  tile_valid,
  input  logic [63:0]           tile_data,
  output logic                  result_valid,
  output logic                  result_hit,
  output logic [15:0]           result_distance,
  output logic [INFO_WIDTH-1:0] result_info,
  output logic                  busy,
  output logic                  stall,
  output logic                  conflict
);

  typedef struct packed {
    logic [7:0]            cell_x;
    logic [7:0]            cell_y;
    logic                  negative_x;
    logic                  negative_y;
    logic [17:0]           cross_x;
    logic [17:0]           cross_y;
    logic [15:0]           step_x;
    logic [15:0]           step_y;
    logic [INFO_WIDTH-1:0] info;
  } beam_t;

  beam_t      next_beam;
  logic       next_valid;
  beam_t      beam;
  logic       active;
  logic [6:0] moves;
  logic [17:0] distance;

  assign beam_ready   = !next_valid;
  assign busy         = active || next_valid;
  assign stall        = 1'b0;
  assign conflict     = 1'b0;
  assign tile_request = active;
  assign tile_x       = beam.cell_x[7:3];
  assign tile_y       = beam.cell_y[7:3];

  // Step one cell a cycle, reading the tile of the current cell
  logic        occupied;
  logic        step_in_x;
  logic        finish;
  logic        finish_hit;
  logic [17:0] finish_distance;
  beam_t       stepped;
  logic [17:0] stepped_distance;
  logic        leaves;

  assign occupied  = tile_valid && tile_data[{beam.cell_y[2:0], beam.cell_x[2:0]}];
  assign step_in_x = beam.cross_x <= beam.cross_y;

  always_comb begin
    stepped          = beam;
    stepped_distance = step_in_x ? beam.cross_x : beam.cross_y;
    leaves           = 1'b0;
    if (step_in_x) begin
      stepped.cell_x  = beam.negative_x ? beam.cell_x - 8'd1 : beam.cell_x + 8'd1;
      stepped.cross_x = beam.cross_x + 18'(beam.step_x);
      leaves          = beam.negative_x ? beam.cell_x == 8'd0 : beam.cell_x == 8'd255;
    end else begin
      stepped.cell_y  = beam.negative_y ? beam.cell_y - 8'd1 : beam.cell_y + 8'd1;
      stepped.cross_y = beam.cross_y + 18'(beam.step_y);
      leaves          = beam.negative_y ? beam.cell_y == 8'd0 : beam.cell_y == 8'd255;
    end
    finish          = 1'b1;
    finish_hit      = 1'b0;
    finish_distance = stepped_distance;
    if (occupied) begin
      finish_hit      = 1'b1;
      finish_distance = distance;
    end else if (moves == 7'd120) begin
      finish_distance = step_in_x ? beam.cross_x : beam.cross_y;
    end else if (!leaves) begin
      finish = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      active       <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= active && finish;
      if (active && finish) begin
        result_hit      <= finish_hit;
        result_distance <= finish_distance > 18'd65535 ? 16'hFFFF : finish_distance[15:0];
        result_info     <= beam.info;
      end

      if (beam_valid && beam_ready) begin
        next_beam  <= {beam_cell_x, beam_cell_y, beam_negative_x, beam_negative_y,
                       beam_cross_x, beam_cross_y, beam_step_x, beam_step_y, beam_info};
        next_valid <= 1'b1;
      end

      if ((!active || finish) && next_valid) begin
        beam       <= next_beam;
        active     <= 1'b1;
        moves      <= '0;
        distance   <= '0;
        next_valid <= beam_valid && beam_ready;
      end else if (active && finish) begin
        active <= 1'b0;
      end else if (active) begin
        beam     <= stepped;
        distance <= stepped_distance;
        moves    <= moves + 7'd1;
      end
    end
  end

endmodule
