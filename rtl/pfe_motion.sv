// Particle motion, Init and Shift

module pfe_motion (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [7:0]  last_slot,
  output logic        done,

  input  logic [31:0] seed,
  input  logic [15:0] sigma_xy,
  input  logic [15:0] sigma_h,
  input  logic [19:0] init_x,
  input  logic [19:0] init_y,
  input  logic [15:0] init_h,
  input  logic [15:0] init_sigma_xy,
  input  logic [15:0] init_sigma_h,
  input  logic [15:0] shift_x,
  input  logic [15:0] shift_y,
  input  logic [15:0] odometry_dx,
  input  logic [15:0] odometry_dy,
  input  logic [15:0] odometry_dh,

  output logic        particle_read,
  output logic [7:0]  particle_read_slot,
  input  logic [63:0] particle_read_data,
  output logic        particle_write,
  output logic [7:0]  particle_write_slot,
  output logic [63:0] particle_write_data,

  output logic        direction_read,
  output logic [7:0]  direction_read_entry,
  input  logic [63:0] direction_read_data
);

  localparam logic [1:0] MODE_INIT  = 2'd1;
  localparam logic [1:0] MODE_MOVE  = 2'd2;
  localparam logic [1:0] MODE_SHIFT = 2'd3;
  localparam logic [4:0] LAST_STEP  = 5'd22;

  logic       running;
  logic [1:0] active_mode;
  logic [7:0] slot;
  logic [4:0] step;
  logic       last_write;

  // Sequence the slots, 23 steps each
  assign last_write = running && step == LAST_STEP && slot == last_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      active_mode <= '0;
      slot        <= '0;
      step        <= '0;
      done        <= 1'b0;
    end else begin
      done <= last_write;
      if (start) begin
        running     <= 1'b1;
        active_mode <= mode;
        slot        <= '0;
        step        <= '0;
      end else if (last_write) begin
        running <= 1'b0;
      end else if (running) begin
        if (step == LAST_STEP) begin
          step <= '0;
          slot <= slot + 8'd1;
        end else begin
          step <= step + 5'd1;
        end
      end
    end
  end

  // Decode the mode
  logic is_init;
  logic is_move;
  logic is_shift;

  assign is_init  = active_mode == MODE_INIT;
  assign is_move  = active_mode == MODE_MOVE;
  assign is_shift = active_mode == MODE_SHIFT;

  // Select the operands of the current mode
  logic [15:0] noise_scale_xy;
  logic [15:0] noise_scale_h;
  logic [15:0] move_dx;
  logic [15:0] move_dy;
  logic [15:0] move_dh;
  logic signed [29:0] offset_x;
  logic signed [29:0] offset_y;

  assign noise_scale_xy = is_init ? init_sigma_xy : (is_move ? sigma_xy : 16'd0);
  assign noise_scale_h  = is_init ? init_sigma_h  : (is_move ? sigma_h  : 16'd0);
  assign move_dx        = is_move ? odometry_dx : 16'd0;
  assign move_dy        = is_move ? odometry_dy : 16'd0;
  assign move_dh        = is_move ? odometry_dh : 16'd0;
  assign offset_x       = is_shift ? 30'($signed({shift_x, 12'd0})) : 30'sd0;
  assign offset_y       = is_shift ? 30'($signed({shift_y, 12'd0})) : 30'sd0;

  // Draw x, y and heading noise in steps 0 to 2
  logic               noise_draw;
  logic signed [10:0] noise_sample;

  assign noise_draw = running && !is_shift && step <= 5'd2;

  pfe_noise u_noise (
    .clk    (clk),
    .rst_n  (rst_n),
    .load   (start && mode == MODE_INIT),
    .seed   (seed),
    .draw   (noise_draw),
    .sample (noise_sample)
  );

  // Read the particle and its direction entry
  logic [19:0] base_x;
  logic [19:0] base_y;
  logic [15:0] base_h;

  assign particle_read        = running && step == 5'd0 && !is_init;
  assign particle_read_slot   = slot;
  assign direction_read       = running && step == 5'd2;
  assign direction_read_entry = base_h[15:8];

  logic signed [10:0] noise_x;
  logic signed [10:0] noise_y;
  logic signed [10:0] noise_h;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_ff @(posedge clk) begin
    if (running && step == 5'd1) begin
      base_x  <= is_init ? init_x : particle_read_data[19:0];
      base_y  <= is_init ? init_y : particle_read_data[39:20];
      base_h  <= is_init ? init_h : particle_read_data[55:40];
      noise_x <= noise_sample;
    end
    if (running && step == 5'd2)
      noise_y <= noise_sample;
    if (running && step == 5'd3) begin
      noise_h <= noise_sample;
      cosine  <= $signed(direction_read_data[15:0]);
      sine    <= $signed(direction_read_data[31:16]);
    end
  end

  // Select the operands, one product every two steps from step 3. The
  // product with the sine of dy takes -dy, so that rotation only adds.
  logic signed [16:0] multiplier_a;
  logic signed [16:0] multiplier_b;

  always_comb begin
    case (step)
      5'd3, 5'd4:   begin multiplier_a = $signed({1'b0, noise_scale_xy}); multiplier_b = 17'(noise_x); end
      5'd5, 5'd6:   begin multiplier_a = $signed({1'b0, noise_scale_xy}); multiplier_b = 17'(noise_y); end
      5'd7, 5'd8:   begin multiplier_a = $signed({1'b0, noise_scale_h});  multiplier_b = 17'(noise_h); end
      5'd9, 5'd10:  begin multiplier_a = 17'($signed(move_dx));           multiplier_b = 17'(cosine);  end
      5'd11, 5'd12: begin multiplier_a = -17'($signed(move_dy));          multiplier_b = 17'(sine);    end
      5'd13, 5'd14: begin multiplier_a = 17'($signed(move_dx));           multiplier_b = 17'(sine);    end
      default:      begin multiplier_a = 17'($signed(move_dy));           multiplier_b = 17'(cosine);  end
    endcase
  end

  // Register the low byte of b in odd steps and the signed high part in
  // even steps. Each part is multiplied as two narrower products, which are
  // joined in the next stage, and the two parts are joined in the stage after.
  logic signed [16:0] operand_a;
  logic signed [8:0]  operand_part;
  logic signed [21:0] product_low_nibble;
  logic signed [21:0] product_high_bits;
  logic signed [25:0] partial;
  logic signed [25:0] partial_low;
  logic signed [33:0] product;

  always_ff @(posedge clk) begin
    operand_a          <= multiplier_a;
    operand_part       <= step[0] ? $signed({1'b0, multiplier_b[7:0]}) : $signed(multiplier_b[16:8]);
    product_low_nibble <= operand_a * $signed({1'b0, operand_part[3:0]});
    product_high_bits  <= operand_a * $signed(operand_part[8:4]);
    partial            <= 26'(product_low_nibble) + (26'(product_high_bits) <<< 4);
    partial_low        <= partial;
    product            <= 34'(partial_low) + (34'(partial) <<< 8);
  end

  // Decode the accumulating steps one cycle early, to keep the step decode
  // off the adder paths
  logic load_base;
  logic add_noise_x;
  logic add_noise_y;
  logic add_noise_h;
  logic load_rotation;
  logic reload_rotation;
  logic add_rotation;
  logic add_rotation_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_base         <= 1'b0;
      add_noise_x       <= 1'b0;
      add_noise_y       <= 1'b0;
      add_noise_h       <= 1'b0;
      load_rotation     <= 1'b0;
      reload_rotation   <= 1'b0;
      add_rotation      <= 1'b0;
      add_rotation_y    <= 1'b0;
    end else begin
      load_base         <= running && step == 5'd1;
      add_noise_x       <= running && step == 5'd7;
      add_noise_y       <= running && step == 5'd9;
      add_noise_h       <= running && step == 5'd11;
      load_rotation     <= running && step == 5'd13;
      reload_rotation   <= running && step == 5'd17;
      add_rotation      <= running && (step == 5'd15 || step == 5'd19);
      add_rotation_y    <= running && step == 5'd20;
    end
  end

  // Accumulate position, heading and rotation
  logic signed [29:0] sum_x;
  logic signed [29:0] sum_y;
  logic [15:0]        heading;
  logic signed [31:0] rotation;
  logic signed [33:0] scaled_noise;

  assign scaled_noise = product >>> 8;

  always_ff @(posedge clk) begin
    if (load_base) begin
      sum_x   <= 30'($signed({1'b0, base_x})) + offset_x;
      sum_y   <= 30'($signed({1'b0, base_y})) + offset_y;
      heading <= base_h + move_dh;
    end else begin
      if (add_noise_x)
        sum_x <= sum_x + 30'(scaled_noise);
      else if (reload_rotation)
        sum_x <= sum_x + 30'(rotation >>> 10);
      if (add_noise_y)
        sum_y <= sum_y + 30'(scaled_noise);
      else if (add_rotation_y)
        sum_y <= sum_y + 30'(rotation >>> 10);
      if (add_noise_h)
        heading <= heading + scaled_noise[15:0];
    end
    if (load_rotation || reload_rotation)
      rotation <= 32'(product);
    else if (add_rotation)
      rotation <= rotation + 32'(product);
  end

  // Clamp and write the new particle to the other bank
  logic [19:0] new_x;
  logic [19:0] new_y;

  assign new_x = sum_x < 0 ? 20'd0 : (sum_x > 30'sh000F_FFFF ? 20'hF_FFFF : sum_x[19:0]);
  assign new_y = sum_y < 0 ? 20'd0 : (sum_y > 30'sh000F_FFFF ? 20'hF_FFFF : sum_y[19:0]);

  assign particle_write      = running && step == LAST_STEP;
  assign particle_write_slot = slot;
  assign particle_write_data = {8'd0, heading, new_y, new_x};

endmodule
