// Particle exchange crossbar

module pfe_exchange (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         read_request,
  input  logic [1:0]   read_cluster,
  input  logic [7:0]   read_index,
  output logic [63:0]  read_data,

  input  logic         copy_request,
  input  logic [1:0]   copy_source_cluster,
  input  logic [7:0]   copy_source_index,
  input  logic [1:0]   copy_target_cluster,
  input  logic [7:0]   copy_target_index,
  output logic         idle,

  output logic [3:0]   xrd_valid,
  output logic [31:0]  xrd_index,
  input  logic [3:0]   xrd_rvalid,
  input  logic [255:0] xrd_data,
  output logic [3:0]   xwr_valid,
  output logic [31:0]  xwr_index,
  output logic [255:0] xwr_data
);

  localparam int TAG_STAGES = 4;

  logic [7:0]  source_index;
  logic [3:0]  target_valid [TAG_STAGES];
  logic [7:0]  target_index [TAG_STAGES];
  logic [7:0]  write_index;
  logic [63:0] selected;

  wire [1:0] source_cluster = copy_request ? copy_source_cluster : read_cluster;
  wire       any_request    = copy_request || read_request;

  // Send one read a cycle to the source cluster
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xrd_valid    <= '0;
      source_index <= '0;
    end else begin
      xrd_valid <= any_request ? 4'b0001 << source_cluster : 4'b0000;
      if (any_request) begin
        source_index <= copy_request ? copy_source_index : read_index;
      end
    end
  end

  // Carry the copy target alongside the cluster read latency
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        target_valid[i] <= '0;
        target_index[i] <= '0;
      end
    end else begin
      target_valid[0] <= copy_request ? 4'b0001 << copy_target_cluster : 4'b0000;
      target_index[0] <= copy_target_index;
      for (int i = 1; i < TAG_STAGES; i++) begin
        target_valid[i] <= target_valid[i - 1];
        target_index[i] <= target_index[i - 1];
      end
    end
  end

  wire [3:0] arriving = target_valid[TAG_STAGES - 1];

  // Select the answering cluster's word
  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      selected = selected | (xrd_data[64 * k +: 64] & {64{xrd_rvalid[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data   <= '0;
      xwr_valid   <= '0;
      write_index <= '0;
    end else begin
      read_data   <= selected;
      xwr_valid   <= arriving;
      write_index <= target_index[TAG_STAGES - 1];
    end
  end

  assign xrd_index = {4{source_index}};
  assign xwr_index = {4{write_index}};
  assign xwr_data  = {4{read_data}};

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // The top's reset registers power up with any value, so the first clock
  // edges can find reset_n high here before any reset has arrived.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Expect the source word when its copy reaches the last tag stage
  assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    arriving == 4'h0 || xrd_rvalid != 4'h0);
`endif

  always_comb begin
    idle = xrd_valid == 4'h0 && xwr_valid == 4'h0;
    for (int i = 0; i < TAG_STAGES; i++) begin
      idle = idle && target_valid[i] == 4'h0;
    end
  end

endmodule
