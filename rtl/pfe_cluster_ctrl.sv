// Cluster registers and command control

module pfe_cluster_ctrl #(
  parameter int NUM_MARCHERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cfg_valid,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_data,

  input  logic                    ctl_start,
  input  logic [2:0]              ctl_command,
  output logic                    busy_next,
  output logic                    done_next,

  output logic [7:0]              last_slot,
  output logic [31:0]             seed,
  output logic [15:0]             sigma_xy,
  output logic [15:0]             sigma_h,
  output logic [19:0]             init_x,
  output logic [19:0]             init_y,
  output logic [15:0]             init_h,
  output logic [15:0]             init_sigma_xy,
  output logic [15:0]             init_sigma_h,
  output logic [15:0]             shift_x,
  output logic [15:0]             shift_y,
  output logic [15:0]             odometry_dx,
  output logic [15:0]             odometry_dy,
  output logic [15:0]             odometry_dh,
  output logic [15:0]             inverse_variance,
  output logic [15:0]             cost_clamp,

  output logic                    direction_write,
  output logic [7:0]              direction_write_entry,
  output logic [63:0]             direction_write_data,

  output logic                    motion_start,
  output logic [1:0]              motion_mode,
  input  logic                    motion_done,
  output logic                    score_start,
  input  logic                    score_finished,
  output logic                    swap,

  input  logic [NUM_MARCHERS-1:0] marcher_stall,
  input  logic [NUM_MARCHERS-1:0] marcher_conflict,
  input  logic [NUM_MARCHERS-1:0] beam_scored,
  input  logic [3:0]              stat_select,
  output logic [31:0]             stat_value
);

  localparam logic [2:0] COMMAND_INIT  = 3'd1;
  localparam logic [2:0] COMMAND_MOVE  = 3'd2;
  localparam logic [2:0] COMMAND_SHIFT = 3'd3;
  localparam logic [2:0] COMMAND_SCORE = 3'd4;
  localparam logic [2:0] COMMAND_SWAP  = 3'd5;

  // Write the settings
  logic [3:0] log2_n;
  logic [7:0] direction_index;
  logic [31:0] direction_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log2_n           <= 4'd8;
      seed             <= 32'h6C07_8965;
      sigma_xy         <= '0;
      sigma_h          <= '0;
      init_x           <= '0;
      init_y           <= '0;
      init_h           <= '0;
      init_sigma_xy    <= '0;
      init_sigma_h     <= '0;
      shift_x          <= '0;
      shift_y          <= '0;
      odometry_dx      <= '0;
      odometry_dy      <= '0;
      odometry_dh      <= '0;
      inverse_variance <= 16'h0100;
      cost_clamp       <= 16'h00FF;
      direction_index  <= '0;
      direction_low    <= '0;
    end else if (cfg_valid) begin
      case (cfg_addr)
        8'h00: log2_n           <= cfg_data[3:0];
        8'h01: seed             <= cfg_data;
        8'h02: sigma_xy         <= cfg_data[15:0];
        8'h03: sigma_h          <= cfg_data[15:0];
        8'h04: init_x           <= cfg_data[19:0];
        8'h05: init_y           <= cfg_data[19:0];
        8'h06: init_h           <= cfg_data[15:0];
        8'h07: init_sigma_xy    <= cfg_data[15:0];
        8'h08: init_sigma_h     <= cfg_data[15:0];
        8'h09: shift_x          <= cfg_data[15:0];
        8'h0A: shift_y          <= cfg_data[15:0];
        8'h0B: begin
          odometry_dx <= cfg_data[15:0];
          odometry_dy <= cfg_data[31:16];
        end
        8'h0C: odometry_dh      <= cfg_data[15:0];
        8'h0D: inverse_variance <= cfg_data[15:0];
        8'h0E: cost_clamp       <= cfg_data[15:0];
        8'h10: direction_index  <= cfg_data[7:0];
        8'h11: direction_low    <= cfg_data;
        8'h12: direction_index  <= direction_index + 8'd1;
        default: ;
      endcase
    end
  end

  // Store a direction entry on each DIR_HI write
  assign direction_write       = cfg_valid && cfg_addr == 8'h12;
  assign direction_write_entry = direction_index;
  assign direction_write_data  = {cfg_data, direction_low};

  // Treat LOG2_N above 8 as 8
  assign last_slot = log2_n >= 4'd8 ? 8'hFF : 8'((9'd1 << log2_n) - 9'd1);

  // Run one command at a time
  typedef enum logic [1:0] {
    IDLE,
    MOTION,
    SCORE,
    SCORE_END
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    state_next   = state;
    done_next    = 1'b0;
    motion_start = 1'b0;
    score_start  = 1'b0;
    swap         = 1'b0;
    case (state)
      IDLE: begin
        if (ctl_start) begin
          case (ctl_command)
            COMMAND_INIT, COMMAND_MOVE, COMMAND_SHIFT: begin
              motion_start = 1'b1;
              state_next   = MOTION;
            end
            COMMAND_SCORE: begin
              score_start = 1'b1;
              state_next  = SCORE;
            end
            COMMAND_SWAP: begin
              swap      = 1'b1;
              done_next = 1'b1;
            end
            default: done_next = 1'b1;
          endcase
        end
      end
      MOTION: begin
        if (motion_done) begin
          swap       = 1'b1;
          done_next  = 1'b1;
          state_next = IDLE;
        end
      end
      SCORE: begin
        if (score_finished)
          state_next = SCORE_END;
      end
      SCORE_END: begin
        done_next  = 1'b1;
        state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  assign busy_next   = state_next != IDLE;
  assign motion_mode = ctl_command[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // Count scoring cycles, stalls, conflicts and beams
  logic [2:0]  cycle_count;
  logic [2:0]  stall_count;
  logic [2:0]  conflict_count;
  logic [2:0]  scored_count;
  logic [31:0] score_cycles;
  logic [31:0] stall_sum;
  logic [31:0] conflict_sum;
  logic [31:0] beams_scored;

  always_comb begin
    stall_count    = '0;
    conflict_count = '0;
    scored_count   = '0;
    for (int marcher = 0; marcher < NUM_MARCHERS; marcher++) begin
      stall_count    = stall_count + 3'(marcher_stall[marcher]);
      conflict_count = conflict_count + 3'(marcher_conflict[marcher]);
      scored_count   = scored_count + 3'(beam_scored[marcher]);
    end
  end

  assign cycle_count = 3'(state == SCORE || state == SCORE_END);

  pfe_event_counter u_score_cycles (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (score_start),
    .increment (cycle_count),
    .count     (score_cycles)
  );

  pfe_event_counter u_stall_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (score_start),
    .increment (stall_count),
    .count     (stall_sum)
  );

  pfe_event_counter u_conflict_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (score_start),
    .increment (conflict_count),
    .count     (conflict_sum)
  );

  pfe_event_counter u_beams_scored (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (score_start),
    .increment (scored_count),
    .count     (beams_scored)
  );

  // Select a counter for readback
  always_comb begin
    case (stat_select)
      4'd0:    stat_value = score_cycles;
      4'd1:    stat_value = stall_sum;
      4'd2:    stat_value = conflict_sum;
      4'd3:    stat_value = beams_scored;
      default: stat_value = '0;
    endcase
  end

endmodule
