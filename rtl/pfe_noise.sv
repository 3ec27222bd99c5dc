// Xorshift noise generator

module pfe_noise (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [31:0]        seed,
  input  logic               draw,
  output logic signed [10:0] sample
);

  logic [31:0] state;
  logic [31:0] shifted_13;
  logic [31:0] shifted_17;
  logic [31:0] next_state;

  // Advance by one xorshift step
  assign shifted_13 = state ^ (state << 13);
  assign shifted_17 = shifted_13 ^ (shifted_13 >> 17);
  assign next_state = shifted_17 ^ (shifted_17 << 5);

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= 32'h6C07_8965;
    else if (load)
      state <= seed;
    else if (draw)
      state <= next_state;
  end

  // Sum the four bytes of the last draw, centred on zero
  logic [8:0] low_pair;
  logic [8:0] high_pair;

  assign low_pair  = {1'b0, state[7:0]} + {1'b0, state[15:8]};
  assign high_pair = {1'b0, state[23:16]} + {1'b0, state[31:24]};
  assign sample    = $signed({2'b0, low_pair} + {2'b0, high_pair}) - 11'sd510;

endmodule
