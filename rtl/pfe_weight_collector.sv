// Log-weight collector

module pfe_weight_collector #(
  parameter int NUM_MARCHERS = 4,
  parameter int WINDOW_BITS  = 2
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     start,
  input  logic [7:0]                               last_slot,
  output logic                                     finished,
  output logic [8:0]                               window_base,

  input  logic [NUM_MARCHERS-1:0]                  cost_valid,
  input  logic [NUM_MARCHERS-1:0][WINDOW_BITS-1:0] cost_tag,
  input  logic [NUM_MARCHERS-1:0][15:0]            cost,
  output logic [NUM_MARCHERS-1:0]                  cost_taken,

  output logic                                     weight_valid,
  output logic [7:0]                               weight_index,
  output logic [15:0]                              weight
);

  localparam int WINDOW = 2 ** WINDOW_BITS;

  // Take one cost a cycle, lowest marcher first
  logic                   take;
  logic [WINDOW_BITS-1:0] take_tag;
  logic [15:0]            take_cost;

  always_comb begin
    cost_taken = '0;
    take       = 1'b0;
    take_tag   = '0;
    take_cost  = '0;
    for (int marcher = NUM_MARCHERS - 1; marcher >= 0; marcher--) begin
      if (cost_valid[marcher]) begin
        cost_taken = '0;
        cost_taken[marcher] = 1'b1;
        take      = 1'b1;
        take_tag  = cost_tag[marcher];
        take_cost = cost[marcher];
      end
    end
  end

  // Register the taken cost before the add
  logic                   taken_valid;
  logic [WINDOW_BITS-1:0] taken_tag;
  logic [15:0]            taken_cost;

  always_ff @(posedge clk) begin
    if (!rst_n)
      taken_valid <= 1'b0;
    else
      taken_valid <= take;
  end

  always_ff @(posedge clk) begin
    taken_tag  <= take_tag;
    taken_cost <= take_cost;
  end

  // Add it to the window entry of its particle, saturating
  logic                    running;
  logic [WINDOW-1:0][16:0] sum;
  logic [WINDOW-1:0][6:0]  beam_count;
  logic [17:0]             added;
  logic [16:0]             oldest_sum;
  logic [WINDOW_BITS-1:0]  oldest;
  logic                    oldest_complete;
  logic                    retire;

  assign added           = 18'(sum[taken_tag]) + 18'(taken_cost);
  assign oldest          = window_base[WINDOW_BITS-1:0];
  assign oldest_sum      = sum[oldest];
  assign oldest_complete = beam_count[oldest] == 7'd64;
  assign retire          = running && oldest_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum        <= '0;
      beam_count <= '0;
    end else begin
      for (int entry = 0; entry < WINDOW; entry++) begin
        if (retire && oldest == WINDOW_BITS'(entry)) begin
          sum[entry]        <= '0;
          beam_count[entry] <= '0;
        end else if (taken_valid && taken_tag == WINDOW_BITS'(entry)) begin
          sum[entry]        <= added[17] ? 17'h1_FFFF : added[16:0];
          beam_count[entry] <= beam_count[entry] + 7'd1;
        end
      end
    end
  end

  // Emit the oldest slot once all 64 beams are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      window_base  <= '0;
      weight_valid <= 1'b0;
      weight_index <= '0;
      weight       <= '0;
      finished     <= 1'b0;
    end else begin
      weight_valid <= retire;
      finished     <= retire && window_base[7:0] == last_slot;
      if (start) begin
        running     <= 1'b1;
        window_base <= '0;
      end else if (retire) begin
        weight_index <= window_base[7:0];
        weight       <= ~(oldest_sum[16] ? 16'hFFFF : oldest_sum[15:0]);
        window_base  <= window_base + 9'd1;
        if (window_base[7:0] == last_slot)
          running <= 1'b0;
      end
    end
  end

endmodule
