// Reset synchronizers and tree

module pfe_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       test_mode,
  output logic       core_clear_n,
  output logic       core_reset_n,
  output logic [3:0] cluster_reset_n,
  output logic       apb_reset_n
);

  logic core_synced;
  logic apb_synced;

  // Synchronize each reset to its own clock
  pfe_sync u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_synced)
  );

  pfe_sync u_apb_sync (
    .clk     (pclk),
    .clear_n (presetn),
    .d       (1'b1),
    .q       (apb_synced)
  );

  // Let the pins act directly in test mode
  assign core_clear_n = test_mode ? rst_n : core_synced;
  assign apb_reset_n  = test_mode ? presetn : apb_synced;

  // Distribute the core reset, one register for the top logic and one per
  // cluster. Each register sits in its own keep block, because synthesis
  // would otherwise merge the copies, which are placed apart.
  logic       top_stage;
  logic       top_second_stage;
  logic [3:0] cluster_stage;

  (* keep *)
  always_ff @(posedge clk) begin
    top_stage <= core_clear_n;
  end

  // Match the register at each cluster's reset pin, so that the top logic
  // and the four clusters leave reset in the same cycle
  (* keep *)
  always_ff @(posedge clk) begin
    top_second_stage <= top_stage;
  end

  for (genvar k = 0; k < 4; k++) begin : g_cluster
    (* keep *)
    always_ff @(posedge clk) begin
      cluster_stage[k] <= core_clear_n;
    end
  end

  assign core_reset_n    = top_second_stage;
  assign cluster_reset_n = cluster_stage;

endmodule
