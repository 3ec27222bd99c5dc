// Two-stage synchronizer

module pfe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Clear asynchronously; these are the only flip-flops kept out of scan
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
