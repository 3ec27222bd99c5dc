// Ray marcher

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

  localparam int QUEUE_DEPTH = 6;
  localparam logic [2:0] QUEUE_LAST = 3'(QUEUE_DEPTH - 1);
  localparam logic [6:0] CELL_LIMIT = 7'd120;

  logic stepper_active;
  logic stepper_tag;
  logic stepper_load;
  logic ending;

  // Hold the next beam
  logic                  next_valid;
  logic                  next_walked;
  logic [7:0]            next_cell_x;
  logic [7:0]            next_cell_y;
  logic                  next_negative_x;
  logic                  next_negative_y;
  logic [17:0]           next_cross_x;
  logic [17:0]           next_cross_y;
  logic [15:0]           next_step_x;
  logic [15:0]           next_step_y;
  logic [INFO_WIDTH-1:0] next_info;
  logic                  beam_take;

  assign beam_ready = !next_valid;
  assign beam_take = beam_valid && beam_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (beam_take) begin
      next_valid <= 1'b1;
    end else if (stepper_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_take) begin
      next_cell_x <= beam_cell_x;
      next_cell_y <= beam_cell_y;
      next_negative_x <= beam_negative_x;
      next_negative_y <= beam_negative_y;
      next_cross_x <= beam_cross_x;
      next_cross_y <= beam_cross_y;
      next_step_x <= beam_step_x;
      next_step_y <= beam_step_y;
      next_info <= beam_info;
    end
  end

  // Walk the tiles ahead of the stepper
  logic walker_start;
  logic walker_abort;
  logic walker_idle;
  logic walker_tag;
  logic request_issue;
  logic request_tag;
  logic credit_available;

  assign walker_start = next_valid && !next_walked && walker_idle;
  assign walker_abort = ending && walker_tag == stepper_tag;
  assign request_tag = walker_start ? !stepper_tag : walker_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_walked <= 1'b0;
    end else if (beam_take) begin
      next_walked <= 1'b0;
    end else if (walker_start) begin
      next_walked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_tag <= 1'b0;
    end else if (walker_start) begin
      walker_tag <= !stepper_tag;
    end
  end

  pfe_tile_walker u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (walker_start),
    .start_cell_x     (next_cell_x),
    .start_cell_y     (next_cell_y),
    .start_negative_x (next_negative_x),
    .start_negative_y (next_negative_y),
    .start_cross_x    (next_cross_x),
    .start_cross_y    (next_cross_y),
    .start_step_x     (next_step_x),
    .start_step_y     (next_step_y),
    .abort            (walker_abort),
    .credit_available (credit_available),
    .idle             (walker_idle),
    .request_issue    (request_issue),
    .tile_request     (tile_request),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .tile_grant       (tile_grant)
  );

  // Queue the fetched tiles
  // A slot is reserved when its request is made, so the tag is written then
  // and the tile fills the slots in the same order, because returns keep the
  // order of the requests.
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_tag;
  logic [2:0]                   reserve_pointer;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic [2:0]                   reserved_count;
  logic [2:0]                   present_count;
  logic                         head_available;
  logic                         head_tag;
  logic [63:0]                  head_data;
  logic                         queue_pop;

  assign credit_available = reserved_count != 3'(QUEUE_DEPTH);
  assign head_available = present_count != 3'd0;
  assign head_tag = queue_tag[read_pointer];
  assign head_data = queue_data[read_pointer];

  always_ff @(posedge clk) begin
    if (request_issue) begin
      queue_tag[reserve_pointer] <= request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      queue_data[write_pointer] <= tile_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pointer <= 3'd0;
    end else if (request_issue) begin
      reserve_pointer <= (reserve_pointer == QUEUE_LAST) ? 3'd0 : reserve_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
    end else if (tile_valid) begin
      write_pointer <= (write_pointer == QUEUE_LAST) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
    end else if (queue_pop) begin
      read_pointer <= (read_pointer == QUEUE_LAST) ? 3'd0 : read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_count <= 3'd0;
    end else if (request_issue != queue_pop) begin
      reserved_count <= request_issue ? reserved_count + 3'd1 : reserved_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_count <= 3'd0;
    end else if (tile_valid != queue_pop) begin
      present_count <= tile_valid ? present_count + 3'd1 : present_count - 3'd1;
    end
  end

  // Keep the stepper state
  logic                  tile_loaded;
  logic                  first_tile_taken;
  logic [63:0]           tile;
  logic [7:0]            cell_x;
  logic [7:0]            cell_y;
  logic                  negative_x;
  logic                  negative_y;
  logic                  outside;
  logic [17:0]           cross_x;
  logic [17:0]           cross_y;
  logic [15:0]           step_x;
  logic [15:0]           step_y;
  logic [15:0]           distance;
  logic [6:0]            entered;
  logic [INFO_WIDTH-1:0] info;

  // Form both candidate steps
  logic        step_in_x;
  logic [17:0] advanced_x;
  logic [17:0] advanced_y;
  logic [7:0]  moved_x;
  logic [7:0]  moved_y;
  logic [15:0] cross_x_saturated;
  logic [15:0] cross_y_saturated;
  logic [15:0] crossing_distance;
  logic        leaves_x;
  logic        leaves_y;
  logic        needs_tile_x;
  logic        needs_tile_y;
  logic        leaves;
  logic        needs_tile;
  logic        last_cell;
  logic        step;

  assign step_in_x = cross_x <= cross_y;
  assign advanced_x = cross_x + 18'(step_x);
  assign advanced_y = cross_y + 18'(step_y);
  assign moved_x = negative_x ? cell_x - 8'd1 : cell_x + 8'd1;
  assign moved_y = negative_y ? cell_y - 8'd1 : cell_y + 8'd1;
  assign cross_x_saturated = (cross_x[17:16] != 2'b00) ? 16'hFFFF : cross_x[15:0];
  assign cross_y_saturated = (cross_y[17:16] != 2'b00) ? 16'hFFFF : cross_y[15:0];
  assign leaves_x = negative_x ? (cell_x == 8'd0) : (cell_x == 8'd255);
  assign leaves_y = negative_y ? (cell_y == 8'd0) : (cell_y == 8'd255);
  assign needs_tile_x = !leaves_x && (negative_x ? (cell_x[2:0] == 3'd0) : (cell_x[2:0] == 3'd7));
  assign needs_tile_y = !leaves_y && (negative_y ? (cell_y[2:0] == 3'd0) : (cell_y[2:0] == 3'd7));

  // Select by the compare
  assign crossing_distance = step_in_x ? cross_x_saturated : cross_y_saturated;
  assign leaves = step_in_x ? leaves_x : leaves_y;
  assign needs_tile = step_in_x ? needs_tile_x : needs_tile_y;
  assign last_cell = entered == CELL_LIMIT;
  assign step = stepper_active && !ending && tile_loaded && !outside && !last_cell;

  // Take the next beam
  assign stepper_load = next_valid && next_walked && (!stepper_active || ending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepper_active <= 1'b0;
    end else if (stepper_load) begin
      stepper_active <= 1'b1;
    end else if (ending) begin
      stepper_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepper_tag <= 1'b0;
    end else if (stepper_load) begin
      stepper_tag <= !stepper_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (stepper_load) begin
      cell_x <= next_cell_x;
      cell_y <= next_cell_y;
      negative_x <= next_negative_x;
      negative_y <= next_negative_y;
      cross_x <= next_cross_x;
      cross_y <= next_cross_y;
      step_x <= next_step_x;
      step_y <= next_step_y;
      info <= next_info;
      distance <= 16'd0;
      entered <= 7'd0;
      outside <= 1'b0;
    end else if (step) begin
      if (step_in_x) begin
        cell_x <= moved_x;
        cross_x <= advanced_x;
      end else begin
        cell_y <= moved_y;
        cross_y <= advanced_y;
      end
      distance <= crossing_distance;
      entered <= entered + 7'd1;
      outside <= leaves;
    end
  end

  // Load the tile register from the queue head
  // Entries left over from a finished beam are dropped at the head, one a
  // cycle. A new beam skips the other tag until its own first tile arrives,
  // because every entry of the previous beam precedes it.
  logic take_with_beam;
  logic take_waiting;
  logic take_on_step;
  logic take_tile;
  logic discard;

  assign take_with_beam = stepper_load && head_available && head_tag != stepper_tag;
  assign take_waiting = stepper_active && !ending && !tile_loaded && head_available
                     && head_tag == stepper_tag;
  assign take_on_step = step && needs_tile && head_available;
  assign take_tile = take_with_beam || take_waiting || take_on_step;
  assign discard = head_available
                && ((stepper_active && !ending) ? (!first_tile_taken && head_tag != stepper_tag)
                                                : head_tag == stepper_tag);
  assign queue_pop = take_tile || discard;

  always_ff @(posedge clk) begin
    if (take_tile) begin
      tile <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_loaded <= 1'b0;
    end else if (stepper_load) begin
      tile_loaded <= take_with_beam;
    end else if (ending) begin
      tile_loaded <= 1'b0;
    end else if (step && needs_tile) begin
      tile_loaded <= head_available;
    end else if (take_waiting) begin
      tile_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_tile_taken <= 1'b0;
    end else if (stepper_load) begin
      first_tile_taken <= take_with_beam;
    end else if (take_waiting) begin
      first_tile_taken <= 1'b1;
    end
  end

  // Look up the cell one cycle behind the step
  logic        probe;
  logic        occupied;
  logic        probe_hit;
  logic        probe_exit;
  logic        probe_limit;
  logic [15:0] probe_distance;

  assign occupied = tile[{cell_y[2:0], cell_x[2:0]}];
  assign probe = stepper_active && !ending && (outside || tile_loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
      probe_exit <= 1'b0;
      probe_limit <= 1'b0;
    end else begin
      probe_hit <= probe && !outside && occupied;
      probe_exit <= probe && outside;
      probe_limit <= probe && !outside && !occupied && last_cell;
    end
  end

  always_ff @(posedge clk) begin
    probe_distance <= distance;
  end

  // End the beam
  // The stepper has moved one cell past a hit by now, but it stands still
  // at the last cell, so its crossing distance is min(t_x, t_y) there.
  assign ending = probe_hit || probe_exit || probe_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= ending;
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      result_hit <= probe_hit;
      result_distance <= probe_limit ? crossing_distance : probe_distance;
      result_info <= info;
    end
  end

  // Flag counter events
  logic request_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
    end else begin
      request_waiting <= tile_request && !tile_grant;
    end
  end

  assign stall = stepper_active && !ending && !tile_loaded;
  assign conflict = tile_request && request_waiting && !tile_grant;
  assign busy = next_valid || stepper_active || tile_request || reserved_count != 3'd0;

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

  // Check the queue
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    reserved_count <= 3'(QUEUE_DEPTH) && present_count <= reserved_count);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !take_on_step || head_tag == stepper_tag);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(stepper_active && first_tile_taken && !tile_loaded && !ending && head_available)
    || head_tag == stepper_tag);
`endif

endmodule
