// Beam setup and dispatch

module pfe_beam_setup #(
  parameter int NUM_MARCHERS = 4,
  parameter int WINDOW_BITS  = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beam_write,
  input  logic [5:0]               beam_write_index,
  input  logic [27:0]              beam_write_data,

  input  logic                     direction_write,
  input  logic [7:0]               direction_write_entry,
  input  logic [63:0]              direction_write_data,
  input  logic                     motion_direction_read,
  input  logic [7:0]               motion_direction_entry,
  output logic [63:0]              direction_read_data,

  input  logic                     start,
  input  logic [7:0]               last_slot,
  input  logic [8:0]               window_base,

  output logic                     particle_read,
  output logic [7:0]               particle_read_slot,
  input  logic [63:0]              particle_read_data,

  output logic [NUM_MARCHERS-1:0]  dispatch_valid,
  input  logic [NUM_MARCHERS-1:0]  dispatch_ready,
  input  logic [NUM_MARCHERS-1:0]  beam_retired,
  output logic [7:0]               dispatch_cell_x,
  output logic [7:0]               dispatch_cell_y,
  output logic                     dispatch_negative_x,
  output logic                     dispatch_negative_y,
  output logic [17:0]              dispatch_cross_x,
  output logic [17:0]              dispatch_cross_y,
  output logic [15:0]              dispatch_step_x,
  output logic [15:0]              dispatch_step_y,
  output logic [WINDOW_BITS+15:0]  dispatch_info
);

  localparam int MARCHER_BITS = $clog2(NUM_MARCHERS);

  logic       running;
  logic [7:0] slot;
  logic [5:0] beam;
  logic [2:0] step;
  logic [3:0] iteration;
  logic       issue;
  logic       window_open;
  logic       output_free;
  logic       output_valid;
  logic       output_taken;

  // Issue one beam at a time while its particle fits the window
  assign window_open = {1'b0, slot} < window_base + 9'(2 ** WINDOW_BITS);
  assign output_free = !output_valid || output_taken;
  assign issue       = running && step == 3'd0 && window_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= '0;
      beam    <= '0;
      step    <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        slot    <= '0;
        beam    <= '0;
      end else if (issue) begin
        beam <= beam + 6'd1;
        if (beam == 6'd63) begin
          slot <= slot + 8'd1;
          if (slot == last_slot)
            running <= 1'b0;
        end
      end

      if (issue)
        step <= 3'd1;
      else if (step == 3'd5 && output_free)
        step <= 3'd0;
      else if (step == 3'd4 && iteration == 4'd8)
        step <= 3'd5;
      else if (step != 3'd0 && step != 3'd4 && step != 3'd5)
        step <= step + 3'd1;
    end
  end

  // Read the particle word and the beam word together
  logic [27:0] beam_word;

  assign particle_read      = issue;
  assign particle_read_slot = slot;

  pfe_sram_64x28 u_beam_buffer (
    .clk        (clk),
    .enable     (beam_write || issue),
    .write      (beam_write),
    .address    (beam_write ? beam_write_index : beam),
    .write_data (beam_write_data),
    .read_data  (beam_word)
  );

  logic [WINDOW_BITS-1:0] issue_tag;

  always_ff @(posedge clk) begin
    if (issue)
      issue_tag <= slot[WINDOW_BITS-1:0];
  end

  // Form the direction entry from heading and bearing
  logic [11:0]            bearing_sum;
  logic [7:0]             entry;
  logic [7:0]             cell_x;
  logic [7:0]             cell_y;
  logic [7:0]             fraction_x;
  logic [7:0]             fraction_y;
  logic [15:0]            beam_range;

  assign bearing_sum = particle_read_data[55:44] + beam_word[27:16];

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      entry      <= bearing_sum[11:4];
      cell_x     <= particle_read_data[19:12];
      fraction_x <= particle_read_data[11:4];
      cell_y     <= particle_read_data[39:32];
      fraction_y <= particle_read_data[31:24];
      beam_range <= beam_word[15:0];
    end
  end

  // Share the direction table with motion
  logic        direction_read;
  logic [7:0]  direction_address;

  assign direction_read    = motion_direction_read || step == 3'd2;
  assign direction_address = direction_write ? direction_write_entry
                           : motion_direction_read ? motion_direction_entry
                           : entry;

  pfe_sram_256x64 u_direction_table (
    .clk        (clk),
    .enable     (direction_write || direction_read),
    .write      (direction_write),
    .address    (direction_address),
    .write_data (direction_write_data),
    .read_data  (direction_read_data)
  );

  // Pick the distance to the first crossing on each axis
  logic        negative_x;
  logic        negative_y;
  logic [15:0] step_x;
  logic [15:0] step_y;
  logic [15:0] high_x;
  logic [15:0] high_y;
  logic [8:0]  low_x;
  logic [8:0]  low_y;
  logic [16:0] partial_x;
  logic [16:0] partial_y;

  // Multiply gap by step with shift and add over the nine gap bits
  assign partial_x = {1'b0, high_x} + (low_x[0] ? {1'b0, step_x} : 17'd0);
  assign partial_y = {1'b0, high_y} + (low_y[0] ? {1'b0, step_y} : 17'd0);

  always_ff @(posedge clk) begin
    if (step == 3'd3) begin
      negative_x <= direction_read_data[15];
      negative_y <= direction_read_data[31];
      step_x     <= direction_read_data[47:32];
      step_y     <= direction_read_data[63:48];
      high_x     <= '0;
      high_y     <= '0;
      low_x      <= direction_read_data[15] ? {1'b0, fraction_x} : 9'd256 - {1'b0, fraction_x};
      low_y      <= direction_read_data[31] ? {1'b0, fraction_y} : 9'd256 - {1'b0, fraction_y};
      iteration  <= '0;
    end else if (step == 3'd4) begin
      high_x    <= partial_x[16:1];
      high_y    <= partial_y[16:1];
      low_x     <= {partial_x[0], low_x[8:1]};
      low_y     <= {partial_y[0], low_y[8:1]};
      iteration <= iteration + 4'd1;
    end
  end

  // Hold the finished beam until a marcher takes it
  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else if (step == 3'd5 && output_free)
      output_valid <= 1'b1;
    else if (output_taken)
      output_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (step == 3'd5 && output_free) begin
      dispatch_cell_x     <= cell_x;
      dispatch_cell_y     <= cell_y;
      dispatch_negative_x <= negative_x;
      dispatch_negative_y <= negative_y;
      dispatch_cross_x    <= {1'b0, high_x, low_x[8]};
      dispatch_cross_y    <= {1'b0, high_y, low_y[8]};
      dispatch_step_x     <= step_x;
      dispatch_step_y     <= step_y;
      dispatch_info       <= {issue_tag, beam_range};
    end
  end

  // Keep at most two beams a marcher between dispatch and scored cost, so
  // that a result never finds its scorer's holding register full
  logic [NUM_MARCHERS-1:0][1:0] outstanding;
  logic [NUM_MARCHERS-1:0]      eligible;

  for (genvar marcher = 0; marcher < NUM_MARCHERS; marcher++) begin : g_outstanding
    assign eligible[marcher] = dispatch_ready[marcher] && outstanding[marcher] != 2'd2;

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[marcher] <= '0;
      else if (dispatch_valid[marcher] && !beam_retired[marcher])
        outstanding[marcher] <= outstanding[marcher] + 2'd1;
      else if (!dispatch_valid[marcher] && beam_retired[marcher])
        outstanding[marcher] <= outstanding[marcher] - 2'd1;
    end
  end

  // Grant the beam to the next eligible marcher in round-robin order
  logic [MARCHER_BITS-1:0] pointer;
  logic [MARCHER_BITS-1:0] chosen;
  logic                    any_ready;

  always_comb begin
    chosen    = pointer;
    any_ready = 1'b0;
    for (int offset = NUM_MARCHERS - 1; offset >= 0; offset--) begin
      int candidate;
      candidate = int'(pointer) + offset;
      if (candidate >= NUM_MARCHERS)
        candidate = candidate - NUM_MARCHERS;
      if (eligible[candidate]) begin
        chosen    = MARCHER_BITS'(candidate);
        any_ready = 1'b1;
      end
    end
  end

  assign output_taken = output_valid && any_ready;

  for (genvar marcher = 0; marcher < NUM_MARCHERS; marcher++) begin : g_dispatch
    assign dispatch_valid[marcher] = output_valid && any_ready && chosen == MARCHER_BITS'(marcher);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= '0;
    else if (output_taken)
      pointer <= chosen == MARCHER_BITS'(NUM_MARCHERS - 1) ? '0 : chosen + 1'b1;
  end

endmodule
