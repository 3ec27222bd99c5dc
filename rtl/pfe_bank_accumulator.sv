// Four accumulators sharing one adder

module pfe_bank_accumulator (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,
  input  logic        add,
  input  logic [1:0]  bank,
  input  logic [45:0] term,
  input  logic        carry_in,
  output logic [45:0] sum_0,
  output logic [45:0] sum_1,
  output logic [45:0] sum_2,
  output logic [45:0] sum_3
);

  logic [22:0] low  [4];
  logic [22:0] high [4];
  logic [22:0] high_term;
  logic        low_carry;
  logic        high_add;
  logic [1:0]  high_bank;

  wire [23:0] low_next = {1'b0, low[bank]} + {1'b0, term[22:0]} + 24'(carry_in);

  // Add the low half first and the high half one cycle later. A bank is
  // touched at most once every four cycles, so the halves never collide.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      high_term <= '0;
      low_carry <= 1'b0;
      high_add  <= 1'b0;
      high_bank <= '0;
      for (int i = 0; i < 4; i++) begin
        low[i]  <= '0;
        high[i] <= '0;
      end
    end else begin
      high_add <= add;
      if (add) begin
        low[bank] <= low_next[22:0];
        low_carry <= low_next[23];
        high_term <= term[45:23];
        high_bank <= bank;
      end
      if (high_add) begin
        high[high_bank] <= high[high_bank] + high_term + 23'(low_carry);
      end
    end
  end

  assign sum_0 = {high[0], low[0]};
  assign sum_1 = {high[1], low[1]};
  assign sum_2 = {high[2], low[2]};
  assign sum_3 = {high[3], low[3]};

endmodule
