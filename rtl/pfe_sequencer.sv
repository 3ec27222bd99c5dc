// Update and command sequencer

module pfe_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        command_start,
  input  logic [1:0]  command_code,
  input  logic        packet_done,
  input  logic        receiving,
  input  logic [31:0] odometry_xy,
  input  logic [15:0] odometry_h,
  input  logic [31:0] seed,

  input  logic        forward_valid,
  input  logic [7:0]  forward_address,
  input  logic [31:0] forward_data,

  output logic [3:0]  cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        ctl_start,
  output logic [2:0]  ctl_command,
  input  logic [3:0]  ctl_done,

  output logic        map_start,
  input  logic        map_done,
  input  logic        map_failed,
  output logic        score_start,
  input  logic        score_collected,
  output logic        normalize_start,
  input  logic        normalize_done,
  output logic        resample_start,
  input  logic        resample_done,
  input  logic        exchange_idle,
  output logic        generator_load,
  output logic [31:0] generator_seed,
  output logic        pose_start,
  output logic        pose_send,
  input  logic        pose_taken,

  output logic        engine_active,
  output logic        busy,
  output logic        initialized,
  output logic [31:0] update_count,
  output logic [31:0] score_cycles,
  output logic        update_finished,
  output logic        command_finished
);

  localparam logic [31:0] SEED_FOR_ZERO = 32'h6C07_8965;
  // Cluster command codes
  localparam logic [2:0] CLUSTER_INIT   = 3'd1;
  localparam logic [2:0] CLUSTER_MOTION = 3'd2;
  localparam logic [2:0] CLUSTER_SHIFT  = 3'd3;
  localparam logic [2:0] CLUSTER_SCORE  = 3'd4;
  localparam logic [2:0] CLUSTER_SWAP   = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    LOAD_MAP,
    SEED_WRITE,
    INIT_RUN,
    SHIFT_RUN,
    ODOMETRY_WRITE,
    MOTION_RUN,
    SCORE_RUN,
    NORMALIZE,
    RESAMPLE,
    SWAP_RUN,
    POSE
  } state_t;

  typedef enum logic [1:0] {
    JOB_UPDATE,
    JOB_LOAD_MAP,
    JOB_INIT,
    JOB_SHIFT
  } job_t;

  state_t     state;
  job_t       job;
  logic       launched;
  logic [1:0] write_step;
  logic [3:0] done_mask;
  logic [3:0] done_registered;
  logic       counting;
  logic [31:0] score_counter;

  // Mix the seed for generator k, clusters 0 to 3 and then the top
  function automatic logic [31:0] mixed_seed(input logic [31:0] base, input logic [2:0] index);
    logic [31:0] candidate;
    case (index)
      3'd1:    candidate = base ^ 32'h9E37_79B9;
      3'd2:    candidate = base ^ 32'h3C6E_F372;
      3'd3:    candidate = base ^ 32'hDAA6_6D2B;
      3'd4:    candidate = base ^ 32'h78DD_E6E4;
      default: candidate = base;
    endcase
    return candidate == 32'd0 ? SEED_FOR_ZERO : candidate;
  endfunction

  assign busy = engine_active || receiving;

  wire all_done = (done_mask | done_registered) == 4'hF;

  // Report completions in the cycle that ends the work
  assign update_finished  = state == POSE && pose_taken;
  assign command_finished = launched && all_done && (state == INIT_RUN || state == SHIFT_RUN);

  // Register the cluster completions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_registered <= '0;
    end else begin
      done_registered <= ctl_done;
    end
  end

  // Step through the phases
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= IDLE;
      job              <= JOB_UPDATE;
      engine_active    <= 1'b0;
      launched         <= 1'b0;
      write_step       <= '0;
      done_mask        <= '0;
      cfg_valid        <= '0;
      cfg_addr         <= '0;
      cfg_data         <= '0;
      ctl_start        <= 1'b0;
      ctl_command      <= '0;
      map_start        <= 1'b0;
      score_start      <= 1'b0;
      normalize_start  <= 1'b0;
      resample_start   <= 1'b0;
      generator_load   <= 1'b0;
      generator_seed   <= '0;
      pose_start       <= 1'b0;
      pose_send        <= 1'b0;
      initialized      <= 1'b0;
      update_count     <= '0;
    end else begin
      cfg_valid        <= '0;
      ctl_start        <= 1'b0;
      map_start        <= 1'b0;
      score_start      <= 1'b0;
      normalize_start  <= 1'b0;
      resample_start   <= 1'b0;
      generator_load   <= 1'b0;
      pose_start       <= 1'b0;
      pose_send        <= 1'b0;

      // Pass setting writes through while idle
      if (forward_valid) begin
        cfg_valid <= 4'hF;
        cfg_addr  <= forward_address;
        cfg_data  <= forward_data;
      end

      // Collect cluster completions
      if (launched) begin
        done_mask <= done_mask | done_registered;
      end

      case (state)
        IDLE: begin
          if (command_start) begin
            state         <= PREPARE;
            engine_active <= 1'b1;
            case (command_code)
              2'd1:    job <= JOB_LOAD_MAP;
              2'd2:    job <= JOB_INIT;
              default: job <= JOB_SHIFT;
            endcase
          end else if (packet_done) begin
            state         <= PREPARE;
            engine_active <= 1'b1;
            job           <= JOB_UPDATE;
          end
        end

        // Let a setting written at the start reach the clusters first
        PREPARE: begin
          write_step <= '0;
          if (!forward_valid) begin
            case (job)
              JOB_LOAD_MAP: begin
                state     <= LOAD_MAP;
                map_start <= 1'b1;
              end
              JOB_INIT:  state <= SEED_WRITE;
              JOB_SHIFT: state <= SHIFT_RUN;
              default:   state <= ODOMETRY_WRITE;
            endcase
          end
        end

        LOAD_MAP: begin
          if (map_done || map_failed) begin
            state         <= IDLE;
            engine_active <= 1'b0;
          end
        end

        SEED_WRITE: begin
          write_step <= write_step + 2'd1;
          cfg_valid  <= 4'b0001 << write_step;
          cfg_addr   <= 8'h01;
          cfg_data   <= mixed_seed(seed, {1'b0, write_step});
          if (write_step == 2'd3) begin
            state          <= INIT_RUN;
            generator_load <= 1'b1;
            generator_seed <= mixed_seed(seed, 3'd4);
          end
        end

        ODOMETRY_WRITE: begin
          write_step <= write_step + 2'd1;
          cfg_valid  <= 4'hF;
          cfg_addr   <= write_step[0] ? 8'h0C : 8'h0B;
          cfg_data   <= write_step[0] ? {16'd0, odometry_h} : odometry_xy;
          if (write_step[0]) begin
            state <= MOTION_RUN;
          end
        end

        INIT_RUN, SHIFT_RUN, MOTION_RUN, SCORE_RUN, SWAP_RUN: begin
          if (!launched) begin
            if (state != SWAP_RUN || exchange_idle) begin
              launched    <= 1'b1;
              done_mask   <= '0;
              ctl_start   <= 1'b1;
              score_start <= state == SCORE_RUN;
              case (state)
                INIT_RUN:   ctl_command <= CLUSTER_INIT;
                SHIFT_RUN:  ctl_command <= CLUSTER_SHIFT;
                MOTION_RUN: ctl_command <= CLUSTER_MOTION;
                SCORE_RUN:  ctl_command <= CLUSTER_SCORE;
                default:    ctl_command <= CLUSTER_SWAP;
              endcase
            end
          end else if (all_done) begin
            launched <= 1'b0;
            case (state)
              INIT_RUN: begin
                state            <= IDLE;
                engine_active    <= 1'b0;
                initialized      <= 1'b1;
              end
              SHIFT_RUN: begin
                state            <= IDLE;
                engine_active    <= 1'b0;
              end
              MOTION_RUN: begin
                state <= SCORE_RUN;
              end
              SCORE_RUN: begin
                state           <= NORMALIZE;
                normalize_start <= 1'b1;
              end
              default: begin
                state     <= POSE;
                pose_send <= 1'b1;
              end
            endcase
          end
        end

        NORMALIZE: begin
          if (normalize_done) begin
            state          <= RESAMPLE;
            resample_start <= 1'b1;
            pose_start     <= 1'b1;
          end
        end

        RESAMPLE: begin
          if (resample_done) begin
            state <= SWAP_RUN;
          end
        end

        POSE: begin
          if (pose_taken) begin
            state           <= IDLE;
            engine_active   <= 1'b0;
            update_count    <= update_count + 32'd1;
          end
        end

        default: begin
          state         <= IDLE;
          engine_active <= 1'b0;
        end
      endcase
    end
  end

  // Measure the scoring phase from the command to the last log-weight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counting      <= 1'b0;
      score_counter <= '0;
      score_cycles  <= '0;
    end else begin
      if (score_start) begin
        counting      <= 1'b1;
        score_counter <= 32'd1;
      end else if (counting) begin
        score_counter <= score_counter + 32'd1;
      end
      if (counting && score_collected) begin
        counting     <= 1'b0;
        score_cycles <= score_counter;
      end
    end
  end

endmodule
