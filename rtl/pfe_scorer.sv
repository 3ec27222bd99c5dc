// Beam scorer

module pfe_scorer #(
  parameter int WINDOW_BITS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [15:0]            inverse_variance,
  input  logic [15:0]            cost_clamp,

  input  logic                   result_valid,
  input  logic                   result_hit,
  input  logic [15:0]            result_distance,
  input  logic [15:0]            result_range,
  input  logic [WINDOW_BITS-1:0] result_tag,

  output logic                   cost_valid,
  output logic [WINDOW_BITS-1:0] cost_tag,
  output logic [15:0]            cost,
  input  logic                   cost_taken
);

  // Form the range error, zero when a free ray ends beyond the range
  logic [16:0] range_minus_distance;
  logic [16:0] distance_minus_range;
  logic [15:0] error_magnitude;

  assign range_minus_distance = {1'b0, result_range} - {1'b0, result_distance};
  assign distance_minus_range = {1'b0, result_distance} - {1'b0, result_range};
  assign error_magnitude = range_minus_distance[16] ? distance_minus_range[15:0]
                         : result_hit ? range_minus_distance[15:0]
                         : 16'd0;

  // Hold one result while the previous one is scored
  typedef enum logic [2:0] {
    IDLE,
    SQUARE,
    TRANSFER,
    SCALE,
    CLAMP,
    OFFER
  } state_t;

  state_t                 state;
  logic                   waiting_valid;
  logic [11:0]            waiting_error;
  logic [WINDOW_BITS-1:0] waiting_tag;
  logic                   begin_scoring;

  assign begin_scoring = state == IDLE && waiting_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting_valid <= 1'b0;
    else if (result_valid)
      waiting_valid <= 1'b1;
    else if (begin_scoring)
      waiting_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      waiting_error <= error_magnitude[15:4];
      waiting_tag   <= result_tag;
    end
  end

  // Multiply by shift and add, the square first and then the scale.
  // The product accumulates in {high, low}, and the multiplier is shifted
  // out of the bottom of low as the product bits enter at the top.
  logic [23:0] multiplicand;
  logic [23:0] high;
  logic [15:0] low;
  logic [3:0]  count;
  logic [24:0] partial;

  assign partial = {1'b0, high} + (low[0] ? {1'b0, multiplicand} : 25'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      cost_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (waiting_valid)
            state <= SQUARE;
        end
        SQUARE: begin
          if (count == 4'd11)
            state <= TRANSFER;
        end
        TRANSFER: state <= SCALE;
        SCALE: begin
          if (count == 4'd15)
            state <= CLAMP;
        end
        CLAMP: begin
          state      <= OFFER;
          cost_valid <= 1'b1;
        end
        OFFER: begin
          if (cost_taken) begin
            state      <= IDLE;
            cost_valid <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        multiplicand <= {12'd0, waiting_error};
        high         <= '0;
        low          <= {4'd0, waiting_error};
        count        <= '0;
        cost_tag     <= waiting_tag;
      end
      SQUARE, SCALE: begin
        high  <= partial[24:1];
        low   <= {partial[0], low[15:1]};
        count <= count + 4'd1;
      end
      TRANSFER: begin
        multiplicand <= {high[11:0], low[15:4]};
        high         <= '0;
        low          <= inverse_variance;
        count        <= '0;
      end
      CLAMP: begin
        cost <= high > 24'(cost_clamp) ? cost_clamp : high[15:0];
      end
      default: ;
    endcase
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // The top's reset registers power up with any value, so the first clock
  // edges can find rst_n high here before any reset has arrived.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The cluster dispatches no beam whose result could find this register full
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !result_valid || !waiting_valid || begin_scoring);
`endif

endmodule
