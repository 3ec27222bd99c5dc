// Cluster partition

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

  // Register the reset at its pin like every other input
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end


  localparam int WINDOW_BITS = 2;
  localparam int INFO_WIDTH  = WINDOW_BITS + 16;

  // Register the inputs at the pins
  logic         cfg_valid_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_data_q;
  logic         ctl_start_q;
  logic [2:0]   ctl_command_q;
  logic         map_valid_q;
  logic [8:0]   map_addr_q;
  logic [127:0] map_data_q;
  logic         beam_valid_q;
  logic [5:0]   beam_index_q;
  logic [27:0]  beam_data_q;
  logic         xrd_valid_q;
  logic [7:0]   xrd_index_q;
  logic         xwr_valid_q;
  logic [7:0]   xwr_index_q;
  logic [63:0]  xwr_data_q;
  logic [3:0]   stat_select_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q   <= 1'b0;
      ctl_start_q   <= 1'b0;
      map_valid_q   <= 1'b0;
      beam_valid_q  <= 1'b0;
      xrd_valid_q   <= 1'b0;
      xwr_valid_q   <= 1'b0;
      stat_select_q <= '0;
    end else begin
      cfg_valid_q   <= cfg_valid;
      ctl_start_q   <= ctl_start;
      map_valid_q   <= map_valid;
      beam_valid_q  <= beam_valid;
      xrd_valid_q   <= xrd_valid;
      xwr_valid_q   <= xwr_valid;
      stat_select_q <= stat_select;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q    <= cfg_addr;
    cfg_data_q    <= cfg_data;
    ctl_command_q <= ctl_command;
    map_addr_q    <= map_addr;
    map_data_q    <= map_data;
    beam_index_q  <= beam_index;
    beam_data_q   <= beam_data[27:0];
    xrd_index_q   <= xrd_index;
    xwr_index_q   <= xwr_index;
    xwr_data_q    <= xwr_data;
  end

  // Settings and command control
  logic        busy_next;
  logic        done_next;
  logic [7:0]  last_slot;
  logic [31:0] seed;
  logic [15:0] sigma_xy;
  logic [15:0] sigma_h;
  logic [19:0] init_x;
  logic [19:0] init_y;
  logic [15:0] init_h;
  logic [15:0] init_sigma_xy;
  logic [15:0] init_sigma_h;
  logic [15:0] shift_x;
  logic [15:0] shift_y;
  logic [15:0] odometry_dx;
  logic [15:0] odometry_dy;
  logic [15:0] odometry_dh;
  logic [15:0] inverse_variance;
  logic [15:0] cost_clamp;
  logic        direction_write;
  logic [7:0]  direction_write_entry;
  logic [63:0] direction_write_data;
  logic        motion_start;
  logic [1:0]  motion_mode;
  logic        motion_done;
  logic        score_start;
  logic        score_finished;
  logic        swap;
  logic [31:0] stat_value;

  logic [NUM_MARCHERS-1:0] marcher_stall;
  logic [NUM_MARCHERS-1:0] marcher_conflict;
  logic [NUM_MARCHERS-1:0] cost_valid;
  logic [NUM_MARCHERS-1:0] cost_taken;

  pfe_cluster_ctrl #(
    .NUM_MARCHERS (NUM_MARCHERS)
  ) u_ctrl (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .cfg_valid             (cfg_valid_q),
    .cfg_addr              (cfg_addr_q),
    .cfg_data              (cfg_data_q),
    .ctl_start             (ctl_start_q),
    .ctl_command           (ctl_command_q),
    .busy_next             (busy_next),
    .done_next             (done_next),
    .last_slot             (last_slot),
    .seed                  (seed),
    .sigma_xy              (sigma_xy),
    .sigma_h               (sigma_h),
    .init_x                (init_x),
    .init_y                (init_y),
    .init_h                (init_h),
    .init_sigma_xy         (init_sigma_xy),
    .init_sigma_h          (init_sigma_h),
    .shift_x               (shift_x),
    .shift_y               (shift_y),
    .odometry_dx           (odometry_dx),
    .odometry_dy           (odometry_dy),
    .odometry_dh           (odometry_dh),
    .inverse_variance      (inverse_variance),
    .cost_clamp            (cost_clamp),
    .direction_write       (direction_write),
    .direction_write_entry (direction_write_entry),
    .direction_write_data  (direction_write_data),
    .motion_start          (motion_start),
    .motion_mode           (motion_mode),
    .motion_done           (motion_done),
    .score_start           (score_start),
    .score_finished        (score_finished),
    .swap                  (swap),
    .marcher_stall         (marcher_stall),
    .marcher_conflict      (marcher_conflict),
    .beam_scored           (cost_taken),
    .stat_select           (stat_select_q),
    .stat_value            (stat_value)
  );

  // Particle banks
  logic        motion_read;
  logic [7:0]  motion_read_slot;
  logic        motion_write;
  logic [7:0]  motion_write_slot;
  logic [63:0] motion_write_data;
  logic        setup_read;
  logic [7:0]  setup_read_slot;
  logic [63:0] particle_read_data;

  pfe_particle_store u_particle_store (
    .clk                 (clk),
    .rst_n               (reset_n),
    .swap                (swap),
    .motion_read         (motion_read),
    .motion_read_slot    (motion_read_slot),
    .setup_read          (setup_read),
    .setup_read_slot     (setup_read_slot),
    .exchange_read       (xrd_valid_q),
    .exchange_read_slot  (xrd_index_q),
    .read_data           (particle_read_data),
    .motion_write        (motion_write),
    .motion_write_slot   (motion_write_slot),
    .motion_write_data   (motion_write_data),
    .exchange_write      (xwr_valid_q),
    .exchange_write_slot (xwr_index_q),
    .exchange_write_data (xwr_data_q)
  );

  // Init, motion and Shift
  logic        motion_direction_read;
  logic [7:0]  motion_direction_entry;
  logic [63:0] direction_read_data;

  pfe_motion u_motion (
    .clk                  (clk),
    .rst_n                (reset_n),
    .start                (motion_start),
    .mode                 (motion_mode),
    .last_slot            (last_slot),
    .done                 (motion_done),
    .seed                 (seed),
    .sigma_xy             (sigma_xy),
    .sigma_h              (sigma_h),
    .init_x               (init_x),
    .init_y               (init_y),
    .init_h               (init_h),
    .init_sigma_xy        (init_sigma_xy),
    .init_sigma_h         (init_sigma_h),
    .shift_x              (shift_x),
    .shift_y              (shift_y),
    .odometry_dx          (odometry_dx),
    .odometry_dy          (odometry_dy),
    .odometry_dh          (odometry_dh),
    .particle_read        (motion_read),
    .particle_read_slot   (motion_read_slot),
    .particle_read_data   (particle_read_data),
    .particle_write       (motion_write),
    .particle_write_slot  (motion_write_slot),
    .particle_write_data  (motion_write_data),
    .direction_read       (motion_direction_read),
    .direction_read_entry (motion_direction_entry),
    .direction_read_data  (direction_read_data)
  );

  // Beam setup and dispatch
  logic [8:0]              window_base;
  logic [NUM_MARCHERS-1:0] dispatch_valid;
  logic [NUM_MARCHERS-1:0] dispatch_ready;
  logic [7:0]              dispatch_cell_x;
  logic [7:0]              dispatch_cell_y;
  logic                    dispatch_negative_x;
  logic                    dispatch_negative_y;
  logic [17:0]             dispatch_cross_x;
  logic [17:0]             dispatch_cross_y;
  logic [15:0]             dispatch_step_x;
  logic [15:0]             dispatch_step_y;
  logic [INFO_WIDTH-1:0]   dispatch_info;

  pfe_beam_setup #(
    .NUM_MARCHERS (NUM_MARCHERS),
    .WINDOW_BITS  (WINDOW_BITS)
  ) u_beam_setup (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .beam_write             (beam_valid_q),
    .beam_write_index       (beam_index_q),
    .beam_write_data        (beam_data_q),
    .direction_write        (direction_write),
    .direction_write_entry  (direction_write_entry),
    .direction_write_data   (direction_write_data),
    .motion_direction_read  (motion_direction_read),
    .motion_direction_entry (motion_direction_entry),
    .direction_read_data    (direction_read_data),
    .start                  (score_start),
    .last_slot              (last_slot),
    .window_base            (window_base),
    .particle_read          (setup_read),
    .particle_read_slot     (setup_read_slot),
    .particle_read_data     (particle_read_data),
    .dispatch_valid         (dispatch_valid),
    .dispatch_ready         (dispatch_ready),
    .beam_retired           (cost_taken),
    .dispatch_cell_x        (dispatch_cell_x),
    .dispatch_cell_y        (dispatch_cell_y),
    .dispatch_negative_x    (dispatch_negative_x),
    .dispatch_negative_y    (dispatch_negative_y),
    .dispatch_cross_x       (dispatch_cross_x),
    .dispatch_cross_y       (dispatch_cross_y),
    .dispatch_step_x        (dispatch_step_x),
    .dispatch_step_y        (dispatch_step_y),
    .dispatch_info          (dispatch_info)
  );

  // Marchers, map store and scorers
  logic [NUM_MARCHERS-1:0]                  tile_request;
  logic [NUM_MARCHERS-1:0][4:0]             tile_x;
  logic [NUM_MARCHERS-1:0][4:0]             tile_y;
  logic [NUM_MARCHERS-1:0]                  tile_grant;
  logic [NUM_MARCHERS-1:0]                  tile_valid;
  logic [NUM_MARCHERS-1:0][63:0]            tile_data;
  logic [NUM_MARCHERS-1:0][WINDOW_BITS-1:0] cost_tag;
  logic [NUM_MARCHERS-1:0][15:0]            cost;

  pfe_map_store #(
    .NUM_MARCHERS (NUM_MARCHERS)
  ) u_map_store (
    .clk          (clk),
    .rst_n        (reset_n),
    .map_valid    (map_valid_q),
    .map_addr     (map_addr_q),
    .map_data     (map_data_q),
    .tile_request (tile_request),
    .tile_x       (tile_x),
    .tile_y       (tile_y),
    .tile_grant   (tile_grant),
    .tile_valid   (tile_valid),
    .tile_data    (tile_data)
  );

  for (genvar marcher = 0; marcher < NUM_MARCHERS; marcher++) begin : g_marcher
    logic                  result_valid;
    logic                  result_hit;
    logic [15:0]           result_distance;
    logic [INFO_WIDTH-1:0] result_info;
    logic                  busy;

    pfe_marcher #(
      .INFO_WIDTH (INFO_WIDTH)
    ) u_marcher (
      .clk             (clk),
      .rst_n           (reset_n),
      .beam_valid      (dispatch_valid[marcher]),
      .beam_ready      (dispatch_ready[marcher]),
      .beam_cell_x     (dispatch_cell_x),
      .beam_cell_y     (dispatch_cell_y),
      .beam_negative_x (dispatch_negative_x),
      .beam_negative_y (dispatch_negative_y),
      .beam_cross_x    (dispatch_cross_x),
      .beam_cross_y    (dispatch_cross_y),
      .beam_step_x     (dispatch_step_x),
      .beam_step_y     (dispatch_step_y),
      .beam_info       (dispatch_info),
      .tile_request    (tile_request[marcher]),
      .tile_x          (tile_x[marcher]),
      .tile_y          (tile_y[marcher]),
      .tile_grant      (tile_grant[marcher]),
      .tile_valid      (tile_valid[marcher]),
      .tile_data       (tile_data[marcher]),
      .result_valid    (result_valid),
      .result_hit      (result_hit),
      .result_distance (result_distance),
      .result_info     (result_info),
      .busy            (busy),
      .stall           (marcher_stall[marcher]),
      .conflict        (marcher_conflict[marcher])
    );

    pfe_scorer #(
      .WINDOW_BITS (WINDOW_BITS)
    ) u_scorer (
      .clk              (clk),
      .rst_n            (reset_n),
      .inverse_variance (inverse_variance),
      .cost_clamp       (cost_clamp),
      .result_valid     (result_valid),
      .result_hit       (result_hit),
      .result_distance  (result_distance),
      .result_range     (result_info[15:0]),
      .result_tag       (result_info[INFO_WIDTH-1:16]),
      .cost_valid       (cost_valid[marcher]),
      .cost_tag         (cost_tag[marcher]),
      .cost             (cost[marcher]),
      .cost_taken       (cost_taken[marcher])
    );
  end

  // Collect the log-weights in slot order
  logic        weight_valid;
  logic [7:0]  weight_index;
  logic [15:0] weight;

  pfe_weight_collector #(
    .NUM_MARCHERS (NUM_MARCHERS),
    .WINDOW_BITS  (WINDOW_BITS)
  ) u_weight_collector (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (score_start),
    .last_slot      (last_slot),
    .finished       (score_finished),
    .window_base    (window_base),
    .cost_valid     (cost_valid),
    .cost_tag       (cost_tag),
    .cost           (cost),
    .cost_taken     (cost_taken),
    .weight_valid   (weight_valid),
    .weight_index   (weight_index),
    .weight         (weight)
  );

  // Register the outputs at the pins
  logic xrd_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_busy    <= 1'b0;
      ctl_done    <= 1'b0;
      lw_valid    <= 1'b0;
      lw_index    <= '0;
      lw_weight   <= '0;
      xrd_pending <= 1'b0;
      xrd_rvalid  <= 1'b0;
      xrd_data    <= '0;
      stat_data   <= '0;
    end else begin
      ctl_busy    <= busy_next;
      ctl_done    <= done_next;
      lw_valid    <= weight_valid;
      xrd_pending <= xrd_valid_q;
      xrd_rvalid  <= xrd_pending;
      stat_data   <= stat_value;
      if (weight_valid) begin
        lw_index  <= weight_index;
        lw_weight <= weight;
      end
      if (xrd_pending)
        xrd_data <= particle_read_data;
    end
  end

  // Leave the scan chains open until scan insertion
  assign scan_out = '0;

endmodule
