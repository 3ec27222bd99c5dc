// Event counter

module pfe_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  // Carry into the upper half one cycle late to keep both adders short.
  // The count is exact from the cycle after the last event.
  assign low_sum = {1'b0, low} + 17'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else if (clear) begin
      low   <= '0;
      high  <= '0;
      carry <= 1'b0;
    end else begin
      low   <= low_sum[15:0];
      carry <= low_sum[16];
      high  <= high + 16'(carry);
    end
  end

  assign count = {high, low};

endmodule
