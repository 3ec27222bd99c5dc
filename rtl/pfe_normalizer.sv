// Log-weight normalizer and pose sums

module pfe_normalizer
  import pfe_tables_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   log2_n,

  input  logic         score_start,
  input  logic [3:0]   lw_valid,
  input  logic [31:0]  lw_index,
  input  logic [63:0]  lw_weight,
  output logic         score_collected,

  input  logic         normalize_start,
  output logic         normalize_done,

  output logic         read_request,
  output logic [1:0]   read_cluster,
  output logic [7:0]   read_index,
  input  logic [63:0]  read_data,

  input  logic         prefix_read_enable,
  input  logic [7:0]   prefix_read_address,
  output logic [127:0] prefix_read_data,

  output logic [31:0]  total_weight,
  output logic [45:0]  sum_x,
  output logic [45:0]  sum_y,
  output logic [45:0]  sum_cos,
  output logic [45:0]  sum_sin
);

  wire [7:0] last_slot = 8'((9'd1 << log2_n) - 9'd1);

  // Collection during scoring

  logic [3:0]  arrived;
  logic [7:0]  arrived_index  [4];
  logic [15:0] arrived_weight [4];
  logic [15:0] maximum        [4];
  logic [3:0]  last_seen;
  logic [47:0] partial_word   [4];
  logic [3:0]  pending;
  logic [63:0] pending_word   [4];
  logic [5:0]  pending_address [4];
  logic [1:0]  sweep;

  // Register the log-weights at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
      for (int k = 0; k < 4; k++) begin
        arrived_index[k]  <= '0;
        arrived_weight[k] <= '0;
      end
    end else begin
      arrived <= lw_valid;
      for (int k = 0; k < 4; k++) begin
        if (lw_valid[k]) begin
          arrived_index[k]  <= lw_index[8 * k +: 8];
          arrived_weight[k] <= lw_weight[16 * k +: 16];
        end
      end
    end
  end

  // Keep each cluster's maximum and pack four weights a word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_seen <= '0;
      pending   <= '0;
      sweep     <= '0;
      for (int k = 0; k < 4; k++) begin
        maximum[k]         <= '0;
        partial_word[k]    <= '0;
        pending_word[k]    <= '0;
        pending_address[k] <= '0;
      end
    end else begin
      sweep <= sweep + 2'd1;
      if (score_start) begin
        last_seen <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        if (score_start) begin
          maximum[k] <= '0;
        end else if (arrived[k]) begin
          if (arrived_weight[k] > maximum[k]) begin
            maximum[k] <= arrived_weight[k];
          end
          if (arrived_index[k] == last_slot) begin
            last_seen[k] <= 1'b1;
          end
          case (arrived_index[k][1:0])
            2'd0: partial_word[k][15:0]  <= arrived_weight[k];
            2'd1: partial_word[k][31:16] <= arrived_weight[k];
            2'd2: partial_word[k][47:32] <= arrived_weight[k];
            default: begin
            end
          endcase
        end

        // Each cluster owns one slot of the sweep, so a full word waits at
        // most three cycles, less than the four weights that fill the next.
        if (sweep == 2'(k)) begin
          pending[k] <= 1'b0;
        end
        if (arrived[k] && (arrived_index[k][1:0] == 2'd3 || arrived_index[k] == last_slot)) begin
          pending[k]         <= 1'b1;
          pending_address[k] <= arrived_index[k][7:2];
          case (arrived_index[k][1:0])
            2'd0:    pending_word[k] <= {48'd0, arrived_weight[k]};
            2'd1:    pending_word[k] <= {32'd0, arrived_weight[k], partial_word[k][15:0]};
            2'd2:    pending_word[k] <= {16'd0, arrived_weight[k], partial_word[k][31:0]};
            default: pending_word[k] <= {arrived_weight[k], partial_word[k]};
          endcase
        end
      end
    end
  end

  assign score_collected = last_seen != 4'hF
                        && (last_seen | (arrived & {arrived_index[3] == last_slot,
                                                    arrived_index[2] == last_slot,
                                                    arrived_index[1] == last_slot,
                                                    arrived_index[0] == last_slot})) == 4'hF;

  // Normalization pass

  typedef enum logic [1:0] {
    IDLE,
    COMBINE,
    WALK,
    DRAIN
  } state_t;

  state_t      state;
  logic        combine_step;
  logic [15:0] pair_maximum [2];
  logic [15:0] overall_maximum;
  logic [1:0]  walk_cluster;
  logic [7:0]  walk_slot;

  // One particle every four cycles, so a single multiplier forms its four products
  logic [1:0]  walk_phase;

  wire walk_active  = state == WALK && walk_phase == 2'd0;
  wire walk_reads   = walk_active && walk_slot[1:0] == 2'd0;
  wire walk_closes  = walk_slot[1:0] == 2'd3 || walk_slot == last_slot;
  wire walk_finish  = walk_active && walk_slot == last_slot && walk_cluster == 2'd3;

  logic [13:0] stage_valid;
  logic [1:0]  lane      [5];
  logic [4:0]  closes;
  logic [7:0]  word_address [5];
  logic [63:0] lw_word;
  logic [15:0] difference;
  logic [15:0] weight;
  logic [15:0] weight_aligned;
  logic [31:0] prefix;
  logic [127:0] prefix_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= IDLE;
      combine_step    <= 1'b0;
      pair_maximum[0] <= '0;
      pair_maximum[1] <= '0;
      overall_maximum <= '0;
      walk_cluster    <= '0;
      walk_slot       <= '0;
      walk_phase      <= '0;
      normalize_done  <= 1'b0;
    end else begin
      normalize_done <= 1'b0;
      case (state)
        IDLE: begin
          if (normalize_start) begin
            state        <= COMBINE;
            combine_step <= 1'b0;
          end
        end

        // Reduce the four maxima once the last packed words are written
        COMBINE: begin
          pair_maximum[0] <= maximum[0] > maximum[1] ? maximum[0] : maximum[1];
          pair_maximum[1] <= maximum[2] > maximum[3] ? maximum[2] : maximum[3];
          overall_maximum <= pair_maximum[0] > pair_maximum[1] ? pair_maximum[0] : pair_maximum[1];
          combine_step    <= 1'b1;
          if (combine_step && pending == 4'h0) begin
            state        <= WALK;
            walk_cluster <= '0;
            walk_slot    <= '0;
            walk_phase   <= '0;
          end
        end

        WALK: begin
          walk_phase <= walk_phase + 2'd1;
          if (walk_active) begin
            if (walk_slot == last_slot) begin
              walk_slot    <= '0;
              walk_cluster <= walk_cluster + 2'd1;
            end else begin
              walk_slot <= walk_slot + 8'd1;
            end
          end
          if (walk_finish) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (stage_valid == '0) begin
            state          <= IDLE;
            normalize_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_request = walk_active;
  assign read_cluster = walk_cluster;
  assign read_index   = walk_slot;

  // Log-weight store, written by the sweep and read by the walk
  logic        lw_enable;
  logic        lw_write;
  logic [7:0]  lw_address;
  logic [63:0] lw_write_data;
  logic [63:0] lw_read_data;

  always_comb begin
    lw_enable     = pending[sweep];
    lw_write      = 1'b1;
    lw_address    = {sweep, pending_address[sweep]};
    lw_write_data = pending_word[sweep];
    if (state == WALK) begin
      lw_enable  = walk_reads;
      lw_write   = 1'b0;
      lw_address = {walk_cluster, walk_slot[7:2]};
    end
  end

  pfe_sram_256x64 u_lw_store (
    .clk        (clk),
    .enable     (lw_enable),
    .write      (lw_write),
    .address    (lw_address),
    .write_data (lw_write_data),
    .read_data  (lw_read_data)
  );

  // Weight pipeline: read word, select lane, subtract, exponent, prefix
  logic lw_word_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid     <= '0;
      closes          <= '0;
      lw_word_fresh   <= 1'b0;
      lw_word         <= '0;
      difference      <= '0;
      weight          <= '0;
      weight_aligned  <= '0;
      prefix          <= '0;
      prefix_word     <= '0;
      for (int i = 0; i < 5; i++) begin
        lane[i]         <= '0;
        word_address[i] <= '0;
      end
    end else begin
      stage_valid     <= {stage_valid[12:0], walk_active};
      lane[0]         <= walk_slot[1:0];
      closes[0]       <= walk_closes;
      word_address[0] <= {walk_cluster, walk_slot[7:2]};
      for (int i = 1; i < 5; i++) begin
        lane[i]         <= lane[i - 1];
        closes[i]       <= closes[i - 1];
        word_address[i] <= word_address[i - 1];
      end

      lw_word_fresh <= walk_reads;
      if (lw_word_fresh) begin
        lw_word <= lw_read_data;
      end

      difference <= overall_maximum - lw_word[16 * lane[1] +: 16];

      if (difference[15:8] != 8'd0) begin
        weight <= '0;
      end else begin
        weight <= exponent(difference[3:0]) >> difference[7:4];
      end

      weight_aligned <= weight;

      if (state == COMBINE) begin
        prefix <= '0;
      end else if (stage_valid[3]) begin
        prefix <= prefix + 32'(weight);

        // Write the lane through constant slices. A variable slice on the
        // left becomes a shift by a negative amount in the Yosys netlist,
        // and Verilator reads that netlist as writing zeros to lanes 1 to 3.
        for (int i = 0; i < 4; i++) begin
          if (lane[3] == 2'(i)) begin
            prefix_word[32 * i +: 32] <= prefix + 32'(weight);
          end
        end
      end
    end
  end

  assign total_weight = prefix;

  // Prefix-sum store, written by the walk and read by the resampler
  wire prefix_write = stage_valid[4] && closes[4];

  pfe_sram_256x128 u_prefix_store (
    .clk        (clk),
    .enable     (prefix_write || prefix_read_enable),
    .write      (prefix_write),
    .address    (prefix_write ? word_address[4] : prefix_read_address),
    .write_data (prefix_word),
    .read_data  (prefix_read_data)
  );

  // Hold each particle for its four products
  logic [15:0] particle_weight;
  logic [19:0] particle_x;
  logic [19:0] particle_y;
  logic [7:0]  particle_bin;
  logic [3:0]  operand_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      particle_weight  <= '0;
      particle_x       <= '0;
      particle_y       <= '0;
      particle_bin     <= '0;
      operand_step     <= '0;
    end else begin
      operand_step <= {operand_step[2:0], stage_valid[4]};
      if (stage_valid[4]) begin
        particle_weight  <= weight_aligned;
        particle_x       <= read_data[19:0];
        particle_y       <= read_data[39:20];
        particle_bin     <= read_data[55:48];
      end
    end
  end

  // Select x, y, cosine and sine in turn. The quarter-wave table gives the
  // magnitude, mirrored in the odd quadrants, and the quadrant gives the sign.
  wire [1:0] quadrant = particle_bin[7:6];
  wire [5:0] bin      = particle_bin[5:0];
  wire [13:0] magnitude = quarter_cosine((quadrant[0] ^ operand_step[3]) ? ~bin : bin);

  logic        operand_valid;
  logic [19:0] operand;
  logic [15:0] operand_weight;
  logic [1:0]  operand_sum;
  logic        operand_negative;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid    <= 1'b0;
      operand          <= '0;
      operand_weight   <= '0;
      operand_sum      <= '0;
      operand_negative <= 1'b0;
    end else begin
      operand_valid    <= operand_step != 4'd0;
      operand_weight   <= particle_weight;
      operand          <= particle_x;
      operand_sum      <= 2'd0;
      operand_negative <= 1'b0;
      if (operand_step[1]) begin
        operand     <= particle_y;
        operand_sum <= 2'd1;
      end else if (operand_step[2]) begin
        operand          <= {6'd0, magnitude};
        operand_sum      <= 2'd2;
        operand_negative <= quadrant[0] ^ quadrant[1];
      end else if (operand_step[3]) begin
        operand          <= {6'd0, magnitude};
        operand_sum      <= 2'd3;
        operand_negative <= quadrant[1];
      end
    end
  end

  // Multiply in two halves, then join them
  logic        partial_valid;
  logic [1:0]  partial_sum;
  logic        partial_negative;
  logic [25:0] low_product;
  logic [25:0] high_product;
  logic        term_valid;
  logic [1:0]  term_sum;
  logic [45:0] term;
  logic        term_carry;

  wire [35:0] product = 36'(low_product) + {high_product, 10'd0};

  // Negative terms enter as the complement plus a carry into the low half
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid    <= 1'b0;
      partial_sum      <= '0;
      partial_negative <= 1'b0;
      low_product      <= '0;
      high_product     <= '0;
      term_valid       <= 1'b0;
      term_sum         <= '0;
      term             <= '0;
      term_carry       <= 1'b0;
    end else begin
      partial_valid    <= operand_valid;
      partial_sum      <= operand_sum;
      partial_negative <= operand_negative;
      low_product      <= operand_weight * operand[9:0];
      high_product     <= operand_weight * operand[19:10];
      term_valid       <= partial_valid;
      term_sum         <= partial_sum;
      term             <= partial_negative ? ~46'(product) : 46'(product);
      term_carry       <= partial_negative;
    end
  end

  // Accumulate the four sums
  logic [45:0] sums [4];

  pfe_bank_accumulator u_sums (
    .clk      (clk),
    .reset_n  (reset_n),
    .clear    (state == COMBINE),
    .add      (term_valid),
    .bank     (term_sum),
    .term     (term),
    .carry_in (term_carry),
    .sum_0    (sums[0]),
    .sum_1    (sums[1]),
    .sum_2    (sums[2]),
    .sum_3    (sums[3])
  );

  assign sum_x   = sums[0];
  assign sum_y   = sums[1];
  assign sum_cos = sums[2];
  assign sum_sin = sums[3];

endmodule
