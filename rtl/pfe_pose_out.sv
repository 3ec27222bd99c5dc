// Mean pose and pose stream

module pfe_pose_out
  import pfe_tables_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start,
  input  logic        send,
  input  logic [31:0] total_weight,
  input  logic [45:0] sum_x,
  input  logic [45:0] sum_y,
  input  logic [45:0] sum_cos,
  input  logic [45:0] sum_sin,
  input  logic [31:0] update_count,

  output logic [63:0] m_axis_pose_tdata,
  output logic        m_axis_pose_tvalid,
  output logic        m_axis_pose_tlast,
  input  logic        m_axis_pose_tready,
  output logic        taken
);

  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_X,
    DIVIDE_Y,
    DIVIDE_DONE
  } divide_state_t;

  typedef enum logic [2:0] {
    ANGLE_IDLE,
    ANGLE_SCALE,
    ANGLE_FOLD,
    ANGLE_ROTATE,
    ANGLE_DONE
  } angle_state_t;

  divide_state_t divide_state;
  angle_state_t  angle_state;
  logic          send_pending;

  // Restoring division, one quotient bit a cycle

  logic [25:0] remainder;
  logic [19:0] shifter;
  logic [4:0]  divide_count;
  logic [19:0] pose_x;

  wire [26:0] trial          = {remainder, shifter[19]};
  wire [26:0] reduced        = trial - {1'b0, total_weight[25:0]};
  wire        fits           = trial >= {1'b0, total_weight[25:0]};
  wire [25:0] remainder_next = fits ? reduced[25:0] : trial[25:0];
  wire [19:0] shifter_next   = {shifter[18:0], fits};

  // The weighted mean never exceeds 0xFFFFF, so Sx >> 20 is below W and
  // twenty quotient bits are enough. The quotient bits replace the dividend
  // bits in the shifter as they are used, and y stays there at the end.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      divide_state <= DIVIDE_IDLE;
      remainder    <= '0;
      shifter      <= '0;
      divide_count <= '0;
      pose_x       <= '0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (start) begin
            divide_state <= DIVIDE_X;
            remainder    <= sum_x[45:20];
            shifter      <= sum_x[19:0];
            divide_count <= '0;
          end
        end

        DIVIDE_X, DIVIDE_Y: begin
          remainder    <= remainder_next;
          shifter      <= shifter_next;
          divide_count <= divide_count + 5'd1;
          if (divide_count == 5'd19) begin
            divide_count <= '0;
            if (divide_state == DIVIDE_X) begin
              divide_state <= DIVIDE_Y;
              pose_x       <= shifter_next;
              remainder    <= sum_y[45:20];
              shifter      <= sum_y[19:0];
            end else begin
              divide_state <= DIVIDE_DONE;
            end
          end
        end

        DIVIDE_DONE: begin
          if (taken) begin
            divide_state <= DIVIDE_IDLE;
          end
        end

        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  // Heading by CORDIC vectoring

  logic [45:0] scaled_cos;
  logic [45:0] scaled_sin;
  logic [15:0] angle;
  logic [3:0]  iteration;
  logic        rotate_apply;
  logic [25:0] x_step;
  logic [25:0] y_step;
  logic [15:0] angle_step;
  logic        step_negative;

  // A value lies in -2^22 to 2^22 - 1 when bits 45:22 all agree
  function automatic logic in_range(input logic [45:0] value);
    return value[45:22] == '0 || value[45:22] == '1;
  endfunction

  // After scaling, the rotation runs in the low 26 bits of the same registers
  wire [25:0] vector_x   = scaled_cos[25:0];
  wire [25:0] vector_y   = scaled_sin[25:0];
  wire [25:0] x_shifted  = $signed(vector_x) >>> iteration;
  wire [25:0] y_shifted  = $signed(vector_y) >>> iteration;
  wire        y_negative = vector_y[25];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      angle_state <= ANGLE_IDLE;
      scaled_cos  <= '0;
      scaled_sin  <= '0;
      angle         <= '0;
      iteration     <= '0;
      rotate_apply  <= 1'b0;
      x_step        <= '0;
      y_step        <= '0;
      angle_step    <= '0;
      step_negative <= 1'b0;
    end else begin
      case (angle_state)
        ANGLE_IDLE: begin
          if (start) begin
            angle_state <= ANGLE_SCALE;
            scaled_cos  <= sum_cos;
            scaled_sin  <= sum_sin;
          end
        end

        // Shift both sums right until they fit in 23 bits
        ANGLE_SCALE: begin
          if (in_range(scaled_cos) && in_range(scaled_sin)) begin
            angle_state <= ANGLE_FOLD;
          end else begin
            scaled_cos <= $signed(scaled_cos) >>> 1;
            scaled_sin <= $signed(scaled_sin) >>> 1;
          end
        end

        // Move the vector into the right half plane
        ANGLE_FOLD: begin
          angle_state  <= ANGLE_ROTATE;
          iteration    <= '0;
          rotate_apply <= 1'b0;
          if (vector_x[25]) begin
            scaled_cos[25:0] <= 26'd0 - vector_x;
            scaled_sin[25:0] <= 26'd0 - vector_y;
            angle            <= 16'd32768;
          end else begin
            angle <= 16'd0;
          end
        end

        // Take two cycles an iteration: shift, then add
        ANGLE_ROTATE: begin
          rotate_apply <= !rotate_apply;
          if (!rotate_apply) begin
            x_step        <= x_shifted;
            y_step        <= y_shifted;
            angle_step    <= cordic_angle(iteration);
            step_negative <= y_negative;
          end else begin
            iteration <= iteration + 4'd1;
            if (step_negative) begin
              scaled_cos[25:0] <= vector_x - y_step;
              scaled_sin[25:0] <= vector_y + x_step;
              angle            <= angle - angle_step;
            end else begin
              scaled_cos[25:0] <= vector_x + y_step;
              scaled_sin[25:0] <= vector_y - x_step;
              angle            <= angle + angle_step;
            end
            if (iteration == 4'd15) begin
              angle_state <= ANGLE_DONE;
            end
          end
        end

        ANGLE_DONE: begin
          if (taken) begin
            angle_state <= ANGLE_IDLE;
          end
        end

        default: begin
          angle_state <= ANGLE_IDLE;
        end
      endcase
    end
  end

  // Pose beat, held until taken

  assign taken = m_axis_pose_tvalid && m_axis_pose_tready;
  assign m_axis_pose_tlast = 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_pending       <= 1'b0;
      m_axis_pose_tvalid <= 1'b0;
      m_axis_pose_tdata  <= '0;
    end else begin
      if (send) begin
        send_pending <= 1'b1;
      end
      if (send_pending && !m_axis_pose_tvalid
          && divide_state == DIVIDE_DONE && angle_state == ANGLE_DONE) begin
        send_pending       <= 1'b0;
        m_axis_pose_tvalid <= 1'b1;
        m_axis_pose_tdata  <= {update_count[7:0] + 8'd1, angle, shifter, pose_x};
      end else if (taken) begin
        m_axis_pose_tvalid <= 1'b0;
      end
    end
  end

endmodule
