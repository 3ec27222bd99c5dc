// Systematic resampler

module pfe_resampler (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   log2_n,

  input  logic         generator_load,
  input  logic [31:0]  generator_seed,

  input  logic         start,
  input  logic [31:0]  total_weight,
  output logic         done,

  output logic         prefix_read_enable,
  output logic [7:0]   prefix_read_address,
  input  logic [127:0] prefix_read_data,

  output logic         copy_request,
  output logic [1:0]   copy_source_cluster,
  output logic [7:0]   copy_source_index,
  output logic [1:0]   copy_target_cluster,
  output logic [7:0]   copy_target_index
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    WALK
  } state_t;

  state_t      state;
  logic [31:0] generator;
  logic [25:0] step;
  logic [15:0] draw_bits;
  logic [3:0]  multiply_count;
  logic [25:0] point;

  wire [7:0] last_slot = 8'((9'd1 << log2_n) - 9'd1);
  wire [5:0] last_word = log2_n >= 4'd2 ? last_slot[7:2] : 6'd0;
  wire [3:0] lane_mask = log2_n >= 4'd2 ? 4'b1111 : log2_n == 4'd1 ? 4'b0011 : 4'b0001;

  // Draw from the top generator
  logic [31:0] drawn;

  always_comb begin
    drawn = generator;
    drawn = drawn ^ (drawn << 13);
    drawn = drawn ^ (drawn >> 17);
    drawn = drawn ^ (drawn << 5);
  end

  // Prefix words waiting for the walk: head first, then tail. The total
  // weight stays below 2^26, so only the low 26 bits of each sum are kept.
  logic         head_valid;
  logic [103:0] head_word;
  logic [7:0]   head_tag;
  logic         tail_valid;
  logic [103:0] tail_word;
  logic [7:0]   tail_tag;
  logic [103:0] fetched_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fetched_word[26 * i +: 26] = prefix_read_data[32 * i +: 26];
    end
  end

  // Fetch the prefix words in particle order
  logic         fetch_pending;
  logic [7:0]   fetch_tag;
  logic [1:0]   fetch_cluster;
  logic [5:0]   fetch_word;
  logic         fetch_more;

  // Compare the point against the head word
  logic [3:0] above;
  logic       found;
  logic [1:0] found_lane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      above[i] = lane_mask[i] && point < head_word[26 * i +: 26];
    end
    found      = state == WALK && head_valid && above != 4'b0000;
    found_lane = above[0] ? 2'd0 : above[1] ? 2'd1 : above[2] ? 2'd2 : 2'd3;
  end

  wire advance     = state == WALK && head_valid && above == 4'b0000;
  wire last_sample = copy_target_cluster == 2'd3 && copy_target_index == last_slot;

  // Keep at most two words fetched or in flight
  wire [1:0] held       = 2'(head_valid) + 2'(tail_valid) + 2'(fetch_pending) - 2'(advance);
  assign prefix_read_enable  = state == WALK && fetch_more && held < 2'd2;
  assign prefix_read_address = {fetch_cluster, fetch_word};

  assign copy_request        = found;
  assign copy_source_cluster = head_tag[7:6];
  assign copy_source_index   = {head_tag[5:0], found_lane};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state               <= IDLE;
      generator           <= '0;
      step                <= '0;
      draw_bits           <= '0;
      multiply_count      <= '0;
      point               <= '0;
      copy_target_cluster <= '0;
      copy_target_index   <= '0;
      fetch_pending       <= 1'b0;
      fetch_tag           <= '0;
      fetch_cluster       <= '0;
      fetch_word          <= '0;
      fetch_more          <= 1'b0;
      head_valid          <= 1'b0;
      head_word           <= '0;
      head_tag            <= '0;
      tail_valid          <= 1'b0;
      tail_word           <= '0;
      tail_tag            <= '0;
      done                <= 1'b0;
    end else begin
      done <= 1'b0;

      if (generator_load) begin
        generator <= generator_seed;
      end

      case (state)
        // Take one draw and the step W / N
        IDLE: begin
          if (start) begin
            state               <= MULTIPLY;
            generator           <= drawn;
            draw_bits           <= drawn[15:0];
            step                <= 26'(total_weight >> (log2_n + 4'd2));
            multiply_count      <= '0;
            point               <= '0;
            copy_target_cluster <= '0;
            copy_target_index   <= '0;
            fetch_cluster       <= '0;
            fetch_word          <= '0;
            fetch_more          <= 1'b1;
            head_valid          <= 1'b0;
            tail_valid          <= 1'b0;
          end
        end

        // Form (r * step) >> 16 one bit of r a cycle, low bit first
        MULTIPLY: begin
          point          <= 26'(({1'b0, point} + (draw_bits[0] ? {1'b0, step} : 27'd0)) >> 1);
          draw_bits      <= draw_bits >> 1;
          multiply_count <= multiply_count + 4'd1;
          if (multiply_count == 4'd15) begin
            state <= WALK;
          end
        end

        WALK: begin
          // Fetch the prefix words in particle order
          fetch_pending <= prefix_read_enable;
          if (prefix_read_enable) begin
            fetch_tag <= {fetch_cluster, fetch_word};
            if (fetch_word == last_word) begin
              fetch_word    <= '0;
              fetch_cluster <= fetch_cluster + 2'd1;
              fetch_more    <= fetch_cluster != 2'd3;
            end else begin
              fetch_word <= fetch_word + 6'd1;
            end
          end

          // Drop the head when no sample falls in it, then append the read
          if (advance) begin
            head_valid <= tail_valid;
            head_word  <= tail_word;
            head_tag   <= tail_tag;
            tail_valid <= 1'b0;
          end
          if (fetch_pending) begin
            if (!head_valid || (advance && !tail_valid)) begin
              head_valid <= 1'b1;
              head_word  <= fetched_word;
              head_tag   <= fetch_tag;
            end else begin
              tail_valid <= 1'b1;
              tail_word  <= fetched_word;
              tail_tag   <= fetch_tag;
            end
          end

          // Take a sample from the head word
          if (found) begin
            point <= point + step;
            if (copy_target_index == last_slot) begin
              copy_target_index   <= '0;
              copy_target_cluster <= copy_target_cluster + 2'd1;
            end else begin
              copy_target_index <= copy_target_index + 8'd1;
            end
            if (last_sample) begin
              state         <= IDLE;
              done          <= 1'b1;
              fetch_pending <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
