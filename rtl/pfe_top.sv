// Tarboro-PFE top level

module pfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         s_apb_psel,
  input  logic         s_apb_penable,
  input  logic         s_apb_pwrite,
  input  logic [11:0]  s_apb_paddr,
  input  logic [31:0]  s_apb_pwdata,
  output logic [31:0]  s_apb_prdata,
  output logic         s_apb_pready,
  output logic         s_apb_pslverr,

  input  logic [31:0]  s_axis_beam_tdata,
  input  logic         s_axis_beam_tvalid,
  input  logic         s_axis_beam_tlast,
  output logic         s_axis_beam_tready,

  output logic [63:0]  m_axis_pose_tdata,
  output logic         m_axis_pose_tvalid,
  output logic         m_axis_pose_tlast,
  input  logic         m_axis_pose_tready,

  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Marchers per cluster, as built into pfe_cluster
  localparam int NUM_MARCHERS = 4;

  // Resets
  logic       core_clear_n;
  logic       core_reset_n;
  logic [3:0] cluster_reset_n;
  logic       apb_reset_n;

  pfe_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .core_clear_n    (core_clear_n),
    .core_reset_n    (core_reset_n),
    .cluster_reset_n (cluster_reset_n),
    .apb_reset_n     (apb_reset_n)
  );

  // APB side and handshake
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        core_alive;
  logic [31:0] response_data;
  logic        response_error;

  pfe_apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .psel            (s_apb_psel),
    .penable         (s_apb_penable),
    .pwrite          (s_apb_pwrite),
    .paddr           (s_apb_paddr),
    .pwdata          (s_apb_pwdata),
    .prdata          (s_apb_prdata),
    .pready          (s_apb_pready),
    .pslverr         (s_apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .core_alive      (core_alive),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // Register file
  logic         busy;
  logic         engine_active;
  logic         receiving;
  logic         initialized;
  logic         map_valid_status;
  logic         command_access;
  logic         packet_done;
  logic         packet_error;
  logic [31:0]  update_count;
  logic [31:0]  score_cycles;
  logic         update_finished;
  logic         command_finished;
  logic         map_done;
  logic         map_failed;
  logic         enable;
  logic [23:0]  map_base;
  logic [3:0]   log2_n;
  logic [31:0]  seed;
  logic         command_start;
  logic [1:0]   command_code;
  logic         forward_valid;
  logic [7:0]   forward_address;
  logic [31:0]  forward_data;
  logic [3:0]   stat_select;
  logic [127:0] stat_data;

  pfe_registers #(
    .NUM_MARCHERS (NUM_MARCHERS)
  ) u_registers (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .clear_n         (core_clear_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .core_alive      (core_alive),
    .response_data   (response_data),
    .response_error  (response_error),
    .busy            (busy),
    .receiving       (receiving),
    .initialized     (initialized),
    .map_valid       (map_valid_status),
    .update_count    (update_count),
    .score_cycles    (score_cycles),
    .irq_events      ({command_finished, packet_error, map_failed, map_done, update_finished}),
    .stat_data       (stat_data),
    .enable          (enable),
    .map_base        (map_base),
    .log2_n          (log2_n),
    .seed            (seed),
    .command_access  (command_access),
    .command_start   (command_start),
    .command_code    (command_code),
    .forward_valid   (forward_valid),
    .forward_address (forward_address),
    .forward_data    (forward_data),
    .stat_select     (stat_select),
    .irq             (irq)
  );

  // Map reader
  logic         map_start;
  logic         map_valid;
  logic [8:0]   map_addr;
  logic [127:0] map_data;

  pfe_map_reader u_map_reader (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .start            (map_start),
    .map_base         (map_base),
    .done             (map_done),
    .failed           (map_failed),
    .map_valid_status (map_valid_status),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .map_valid        (map_valid),
    .map_addr         (map_addr),
    .map_data         (map_data)
  );

  // Beam input
  logic [31:0] odometry_xy;
  logic [15:0] odometry_h;
  logic        beam_valid;
  logic [5:0]  beam_index;
  logic [31:0] beam_data;

  pfe_beam_in u_beam_in (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .enable             (enable),
    .engine_active      (engine_active || command_access),
    .initialized        (initialized),
    .s_axis_beam_tdata  (s_axis_beam_tdata),
    .s_axis_beam_tvalid (s_axis_beam_tvalid),
    .s_axis_beam_tlast  (s_axis_beam_tlast),
    .s_axis_beam_tready (s_axis_beam_tready),
    .receiving          (receiving),
    .packet_done        (packet_done),
    .packet_error       (packet_error),
    .odometry_xy        (odometry_xy),
    .odometry_h         (odometry_h),
    .beam_valid         (beam_valid),
    .beam_index         (beam_index),
    .beam_data          (beam_data)
  );

  // Sequencer
  logic [3:0]  cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        ctl_start;
  logic [2:0]  ctl_command;
  logic [3:0]  ctl_done;
  logic        score_start;
  logic        score_collected;
  logic        normalize_start;
  logic        normalize_done;
  logic        resample_start;
  logic        resample_done;
  logic        exchange_idle;
  logic        generator_load;
  logic [31:0] generator_seed;
  logic        pose_start;
  logic        pose_send;
  logic        pose_taken;

  pfe_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .command_start    (command_start),
    .command_code     (command_code),
    .packet_done      (packet_done),
    .receiving        (receiving),
    .odometry_xy      (odometry_xy),
    .odometry_h       (odometry_h),
    .seed             (seed),
    .forward_valid    (forward_valid),
    .forward_address  (forward_address),
    .forward_data     (forward_data),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .ctl_start        (ctl_start),
    .ctl_command      (ctl_command),
    .ctl_done         (ctl_done),
    .map_start        (map_start),
    .map_done         (map_done),
    .map_failed       (map_failed),
    .score_start      (score_start),
    .score_collected  (score_collected),
    .normalize_start  (normalize_start),
    .normalize_done   (normalize_done),
    .resample_start   (resample_start),
    .resample_done    (resample_done),
    .exchange_idle    (exchange_idle),
    .generator_load   (generator_load),
    .generator_seed   (generator_seed),
    .pose_start       (pose_start),
    .pose_send        (pose_send),
    .pose_taken       (pose_taken),
    .engine_active    (engine_active),
    .busy             (busy),
    .initialized      (initialized),
    .update_count     (update_count),
    .score_cycles     (score_cycles),
    .update_finished  (update_finished),
    .command_finished (command_finished)
  );

  // Normalizer
  logic [3:0]   lw_valid;
  logic [31:0]  lw_index;
  logic [63:0]  lw_weight;
  logic         read_request;
  logic [1:0]   read_cluster;
  logic [7:0]   read_index;
  logic [63:0]  read_data;
  logic         prefix_read_enable;
  logic [7:0]   prefix_read_address;
  logic [127:0] prefix_read_data;
  logic [31:0]  total_weight;
  logic [45:0]  sum_x;
  logic [45:0]  sum_y;
  logic [45:0]  sum_cos;
  logic [45:0]  sum_sin;

  pfe_normalizer u_normalizer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .log2_n              (log2_n),
    .score_start         (score_start),
    .lw_valid            (lw_valid),
    .lw_index            (lw_index),
    .lw_weight           (lw_weight),
    .score_collected     (score_collected),
    .normalize_start     (normalize_start),
    .normalize_done      (normalize_done),
    .read_request        (read_request),
    .read_cluster        (read_cluster),
    .read_index          (read_index),
    .read_data           (read_data),
    .prefix_read_enable  (prefix_read_enable),
    .prefix_read_address (prefix_read_address),
    .prefix_read_data    (prefix_read_data),
    .total_weight        (total_weight),
    .sum_x               (sum_x),
    .sum_y               (sum_y),
    .sum_cos             (sum_cos),
    .sum_sin             (sum_sin)
  );

  // Resampler
  logic       copy_request;
  logic [1:0] copy_source_cluster;
  logic [7:0] copy_source_index;
  logic [1:0] copy_target_cluster;
  logic [7:0] copy_target_index;

  pfe_resampler u_resampler (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .log2_n              (log2_n),
    .generator_load      (generator_load),
    .generator_seed      (generator_seed),
    .start               (resample_start),
    .total_weight        (total_weight),
    .done                (resample_done),
    .prefix_read_enable  (prefix_read_enable),
    .prefix_read_address (prefix_read_address),
    .prefix_read_data    (prefix_read_data),
    .copy_request        (copy_request),
    .copy_source_cluster (copy_source_cluster),
    .copy_source_index   (copy_source_index),
    .copy_target_cluster (copy_target_cluster),
    .copy_target_index   (copy_target_index)
  );

  // Exchange
  logic [3:0]   xrd_valid;
  logic [31:0]  xrd_index;
  logic [3:0]   xrd_rvalid;
  logic [255:0] xrd_data;
  logic [3:0]   xwr_valid;
  logic [31:0]  xwr_index;
  logic [255:0] xwr_data;

  pfe_exchange u_exchange (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .read_request        (read_request),
    .read_cluster        (read_cluster),
    .read_index          (read_index),
    .read_data           (read_data),
    .copy_request        (copy_request),
    .copy_source_cluster (copy_source_cluster),
    .copy_source_index   (copy_source_index),
    .copy_target_cluster (copy_target_cluster),
    .copy_target_index   (copy_target_index),
    .idle                (exchange_idle),
    .xrd_valid           (xrd_valid),
    .xrd_index           (xrd_index),
    .xrd_rvalid          (xrd_rvalid),
    .xrd_data            (xrd_data),
    .xwr_valid           (xwr_valid),
    .xwr_index           (xwr_index),
    .xwr_data            (xwr_data)
  );

  // Pose output
  pfe_pose_out u_pose_out (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .start              (pose_start),
    .send               (pose_send),
    .total_weight       (total_weight),
    .sum_x              (sum_x),
    .sum_y              (sum_y),
    .sum_cos            (sum_cos),
    .sum_sin            (sum_sin),
    .update_count       (update_count),
    .m_axis_pose_tdata  (m_axis_pose_tdata),
    .m_axis_pose_tvalid (m_axis_pose_tvalid),
    .m_axis_pose_tlast  (m_axis_pose_tlast),
    .m_axis_pose_tready (m_axis_pose_tready),
    .taken              (pose_taken)
  );

  // Clusters
  pfe_cluster u_cluster0 (
    .clk         (clk),
    .rst_n       (cluster_reset_n[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .ctl_start   (ctl_start),
    .ctl_command (ctl_command),
    .ctl_busy    (),
    .ctl_done    (ctl_done[0]),
    .map_valid   (map_valid),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_data   (beam_data),
    .lw_valid    (lw_valid[0]),
    .lw_index    (lw_index[7:0]),
    .lw_weight   (lw_weight[15:0]),
    .xrd_valid   (xrd_valid[0]),
    .xrd_index   (xrd_index[7:0]),
    .xrd_rvalid  (xrd_rvalid[0]),
    .xrd_data    (xrd_data[63:0]),
    .xwr_valid   (xwr_valid[0]),
    .xwr_index   (xwr_index[7:0]),
    .xwr_data    (xwr_data[63:0]),
    .stat_select (stat_select),
    .stat_data   (stat_data[31:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  pfe_cluster u_cluster1 (
    .clk         (clk),
    .rst_n       (cluster_reset_n[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .ctl_start   (ctl_start),
    .ctl_command (ctl_command),
    .ctl_busy    (),
    .ctl_done    (ctl_done[1]),
    .map_valid   (map_valid),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_data   (beam_data),
    .lw_valid    (lw_valid[1]),
    .lw_index    (lw_index[15:8]),
    .lw_weight   (lw_weight[31:16]),
    .xrd_valid   (xrd_valid[1]),
    .xrd_index   (xrd_index[15:8]),
    .xrd_rvalid  (xrd_rvalid[1]),
    .xrd_data    (xrd_data[127:64]),
    .xwr_valid   (xwr_valid[1]),
    .xwr_index   (xwr_index[15:8]),
    .xwr_data    (xwr_data[127:64]),
    .stat_select (stat_select),
    .stat_data   (stat_data[63:32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pfe_cluster u_cluster2 (
    .clk         (clk),
    .rst_n       (cluster_reset_n[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .ctl_start   (ctl_start),
    .ctl_command (ctl_command),
    .ctl_busy    (),
    .ctl_done    (ctl_done[2]),
    .map_valid   (map_valid),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_data   (beam_data),
    .lw_valid    (lw_valid[2]),
    .lw_index    (lw_index[23:16]),
    .lw_weight   (lw_weight[47:32]),
    .xrd_valid   (xrd_valid[2]),
    .xrd_index   (xrd_index[23:16]),
    .xrd_rvalid  (xrd_rvalid[2]),
    .xrd_data    (xrd_data[191:128]),
    .xwr_valid   (xwr_valid[2]),
    .xwr_index   (xwr_index[23:16]),
    .xwr_data    (xwr_data[191:128]),
    .stat_select (stat_select),
    .stat_data   (stat_data[95:64]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  pfe_cluster u_cluster3 (
    .clk         (clk),
    .rst_n       (cluster_reset_n[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .ctl_start   (ctl_start),
    .ctl_command (ctl_command),
    .ctl_busy    (),
    .ctl_done    (ctl_done[3]),
    .map_valid   (map_valid),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_data   (beam_data),
    .lw_valid    (lw_valid[3]),
    .lw_index    (lw_index[31:24]),
    .lw_weight   (lw_weight[63:48]),
    .xrd_valid   (xrd_valid[3]),
    .xrd_index   (xrd_index[31:24]),
    .xrd_rvalid  (xrd_rvalid[3]),
    .xrd_data    (xrd_data[255:192]),
    .xwr_valid   (xwr_valid[3]),
    .xwr_index   (xwr_index[31:24]),
    .xwr_data    (xwr_data[255:192]),
    .stat_select (stat_select),
    .stat_data   (stat_data[127:96]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  // Top chains are stitched at scan insertion
  assign scan_out[3:0] = 4'b0000;

endmodule
