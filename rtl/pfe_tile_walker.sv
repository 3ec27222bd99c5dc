// Tile walker

module pfe_tile_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  start_cell_x,
  input  logic [7:0]  start_cell_y,
  input  logic        start_negative_x,
  input  logic        start_negative_y,
  input  logic [17:0] start_cross_x,
  input  logic [17:0] start_cross_y,
  input  logic [15:0] start_step_x,
  input  logic [15:0] start_step_y,
  input  logic        abort,
  input  logic        credit_available,
  output logic        idle,
  output logic        request_issue,
  output logic        tile_request,
  output logic [4:0]  tile_x,
  output logic [4:0]  tile_y,
  input  logic        tile_grant
);

  localparam logic [6:0] CELL_LIMIT = 7'd120;
  localparam logic [17:0] DISTANCE_MAXIMUM = '1;

  logic        active;
  logic        preparing;
  logic        negative_x;
  logic        negative_y;
  logic [17:0] cross_x;
  logic [17:0] cross_y;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [6:0]  budget;
  logic [3:0]  cost_x;
  logic [3:0]  cost_y;
  logic [1:0]  remainder_x;
  logic [1:0]  remainder_y;

  // Count cells to the first tile boundary
  logic [2:0] offset_x;
  logic [2:0] offset_y;

  assign offset_x = start_negative_x ? start_cell_x[2:0] : ~start_cell_x[2:0];
  assign offset_y = start_negative_y ? start_cell_y[2:0] : ~start_cell_y[2:0];

  // Form the first tile crossings, t + offset * step
  // The product is added in two cycles, four steps at the start and the
  // rest in the next cycle, to keep it off the start path. The first
  // advance comes two cycles after the start at the earliest.
  logic [18:0] start_partial_x;
  logic [18:0] start_partial_y;
  logic [19:0] prepared_x;
  logic [19:0] prepared_y;

  assign start_partial_x = 19'(start_cross_x) + (offset_x[2] ? {1'b0, start_step_x, 2'b00} : 19'd0);
  assign start_partial_y = 19'(start_cross_y) + (offset_y[2] ? {1'b0, start_step_y, 2'b00} : 19'd0);
  assign prepared_x = 20'(cross_x) + (remainder_x[1] ? 20'({step_x, 1'b0}) : 20'd0)
                    + (remainder_x[0] ? 20'(step_x) : 20'd0);
  assign prepared_y = 20'(cross_y) + (remainder_y[1] ? 20'({step_y, 1'b0}) : 20'd0)
                    + (remainder_y[0] ? 20'(step_y) : 20'd0);

  // Advance a crossing by eight cells
  logic [19:0] advanced_x;
  logic [19:0] advanced_y;
  logic [17:0] advanced_x_saturated;
  logic [17:0] advanced_y_saturated;

  assign advanced_x = 20'(cross_x) + 20'({step_x, 3'b000});
  assign advanced_y = 20'(cross_y) + 20'({step_y, 3'b000});
  assign advanced_x_saturated = (advanced_x[19:18] != 2'b00) ? DISTANCE_MAXIMUM : advanced_x[17:0];
  assign advanced_y_saturated = (advanced_y[19:18] != 2'b00) ? DISTANCE_MAXIMUM : advanced_y[17:0];

  // Choose the next tile with the stepper's tie rule
  logic step_in_x;
  logic exits_x;
  logic exits_y;
  logic beyond_x;
  logic beyond_y;
  logic finished;

  assign step_in_x = cross_x <= cross_y;
  assign exits_x = negative_x ? (tile_x == 5'd0) : (tile_x == 5'd31);
  assign exits_y = negative_y ? (tile_y == 5'd0) : (tile_y == 5'd31);
  assign beyond_x = budget < 7'(cost_x);
  assign beyond_y = budget < 7'(cost_y);
  assign finished = step_in_x ? (exits_x || beyond_x) : (exits_y || beyond_y);

  // Present a request when a queue slot is free
  logic advance;

  assign advance = tile_request && tile_grant;
  assign request_issue = credit_available
                      && (start || (active && !abort && (advance ? !finished : !tile_request)));
  assign idle = !active && !tile_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_request <= 1'b0;
    end else if (request_issue) begin
      tile_request <= 1'b1;
    end else if (advance) begin
      tile_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preparing <= 1'b0;
    end else begin
      preparing <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (abort || (advance && finished)) begin
      active <= 1'b0;
    end
  end

  // Load the start tile or move to the next one
  always_ff @(posedge clk) begin
    if (start) begin
      tile_x <= start_cell_x[7:3];
      tile_y <= start_cell_y[7:3];
      negative_x <= start_negative_x;
      negative_y <= start_negative_y;
      cross_x <= start_partial_x[18] ? DISTANCE_MAXIMUM : start_partial_x[17:0];
      cross_y <= start_partial_y[18] ? DISTANCE_MAXIMUM : start_partial_y[17:0];
      step_x <= start_step_x;
      step_y <= start_step_y;
      remainder_x <= offset_x[1:0];
      remainder_y <= offset_y[1:0];
      budget <= CELL_LIMIT;
      cost_x <= 4'(offset_x) + 4'd1;
      cost_y <= 4'(offset_y) + 4'd1;
    end else if (preparing) begin
      cross_x <= (prepared_x[19:18] != 2'b00) ? DISTANCE_MAXIMUM : prepared_x[17:0];
      cross_y <= (prepared_y[19:18] != 2'b00) ? DISTANCE_MAXIMUM : prepared_y[17:0];
    end else if (advance) begin
      if (step_in_x) begin
        tile_x <= negative_x ? tile_x - 5'd1 : tile_x + 5'd1;
        cross_x <= advanced_x_saturated;
        budget <= budget - 7'(cost_x);
        cost_x <= 4'd8;
      end else begin
        tile_y <= negative_y ? tile_y - 5'd1 : tile_y + 5'd1;
        cross_y <= advanced_y_saturated;
        budget <= budget - 7'(cost_y);
        cost_y <= 4'd8;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // The top's reset registers power up with any value, so the first clock
  // edges can find rst_n high here before any reset has arrived.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the start
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !start || idle);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(preparing && advance));
`endif

endmodule
