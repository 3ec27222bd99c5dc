--- a/rtl/pfe_beam_in.sv
+++ b/rtl/pfe_beam_in.sv
@@ -19,6 +19,9 @@
   output logic [31:0] odometry_xy,
   output logic [15:0] odometry_h,
 
+  input  logic [2:0]  factor_index,
+  input  logic [31:0] factor_pair,
+
   output logic        beam_valid,
   output logic [5:0]  beam_index,
   output logic [31:0] beam_data
@@ -64,7 +67,7 @@
     end
   end
 
-  // Broadcast words 2 to 65 as beams 0 to 63
+  // Broadcast words 2 to 65 as beams 0 to 63, and the factor pairs between them
   wire is_beam = word_count >= 7'd2 && word_count <= LAST_WORD;
 
   always_ff @(posedge clk) begin
@@ -77,6 +80,9 @@
       if (word_taken && is_beam) begin
         beam_index <= 6'(word_count - 7'd2);
         beam_data  <= s_axis_beam_tdata;
+      end else begin
+        beam_index <= {3'd0, factor_index};
+        beam_data  <= factor_pair;
       end
     end
   end
--- a/rtl/pfe_beam_setup.sv
+++ b/rtl/pfe_beam_setup.sv
@@ -9,7 +9,7 @@
 
   input  logic                     beam_write,
   input  logic [5:0]               beam_write_index,
-  input  logic [27:0]              beam_write_data,
+  input  logic [31:0]              beam_write_data,
 
   input  logic                     direction_write,
   input  logic [7:0]               direction_write_entry,
@@ -19,6 +19,7 @@
   output logic [63:0]              direction_read_data,
 
   input  logic                     start,
+  input  logic                     hold,
   input  logic [7:0]               last_slot,
   input  logic [8:0]               window_base,
 
@@ -37,7 +38,8 @@
   output logic [17:0]              dispatch_cross_y,
   output logic [15:0]              dispatch_step_x,
   output logic [15:0]              dispatch_step_y,
-  output logic [WINDOW_BITS+15:0]  dispatch_info
+  output logic [WINDOW_BITS+15:0]  dispatch_info,
+  output logic [NUM_MARCHERS-1:0][3:0] factor_select
 );
 
   localparam int MARCHER_BITS = $clog2(NUM_MARCHERS);
@@ -54,9 +56,10 @@
   logic       output_taken;
 
   // Issue one beam at a time while its particle fits the window
+  // A hold gives the current particle bank to the count write for its three cycles.
   assign window_open = {1'b0, slot} < window_base + 9'(2 ** WINDOW_BITS);
   assign output_free = !output_valid || output_taken;
-  assign issue       = running && step == 3'd0 && window_open;
+  assign issue       = running && step == 3'd0 && window_open && !hold;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -100,7 +103,7 @@
     .enable     (beam_write || issue),
     .write      (beam_write),
     .address    (beam_write ? beam_write_index : beam),
-    .write_data (beam_write_data),
+    .write_data (beam_write_data[27:0]),
     .read_data  (beam_word)
   );
 
@@ -211,11 +214,29 @@
     end
   end
 
+  // Keep the factor selects in a ring in the order of the beams
+  // The top writes a packet's beams in index order and they leave in the
+  // same order, so a write shifts a select in and a dispatch turns the ring
+  // by one. Each particle turns it a whole round.
+  logic [63:0][3:0] beam_select;
+
+  always_ff @(posedge clk) begin
+    if (beam_write)
+      beam_select <= {beam_write_data[31:28], beam_select[63:1]};
+    else if (output_taken)
+      beam_select <= {beam_select[0], beam_select[63:1]};
+  end
+
   // Keep at most two beams a marcher between dispatch and scored cost, so
   // that a result never finds its scorer's holding register full
   logic [NUM_MARCHERS-1:0][1:0] outstanding;
   logic [NUM_MARCHERS-1:0]      eligible;
 
+  // Queue the factor selects of each marcher's beams in the same order
+  // The head is the beam that the marcher's scorer works on.
+  logic [NUM_MARCHERS-1:0][1:0][3:0] queued_select;
+  logic [NUM_MARCHERS-1:0]           queue_head;
+
   for (genvar marcher = 0; marcher < NUM_MARCHERS; marcher++) begin : g_outstanding
     assign eligible[marcher] = dispatch_ready[marcher] && outstanding[marcher] != 2'd2;
 
@@ -227,6 +248,20 @@
       else if (!dispatch_valid[marcher] && beam_retired[marcher])
         outstanding[marcher] <= outstanding[marcher] - 2'd1;
     end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n)
+        queue_head[marcher] <= 1'b0;
+      else if (beam_retired[marcher])
+        queue_head[marcher] <= !queue_head[marcher];
+    end
+
+    always_ff @(posedge clk) begin
+      if (dispatch_valid[marcher])
+        queued_select[marcher][queue_head[marcher] ^ outstanding[marcher][0]] <= beam_select[0];
+    end
+
+    assign factor_select[marcher] = queued_select[marcher][queue_head[marcher]];
   end
 
   // Grant the beam to the next eligible marcher in round-robin order
--- a/rtl/pfe_cluster.sv
+++ b/rtl/pfe_cluster.sv
@@ -67,7 +67,7 @@
   logic [127:0] map_data_q;
   logic         beam_valid_q;
   logic [5:0]   beam_index_q;
-  logic [27:0]  beam_data_q;
+  logic [31:0]  beam_data_q;
   logic         xrd_valid_q;
   logic [7:0]   xrd_index_q;
   logic         xwr_valid_q;
@@ -102,7 +102,7 @@
     map_addr_q    <= map_addr;
     map_data_q    <= map_data;
     beam_index_q  <= beam_index;
-    beam_data_q   <= beam_data[27:0];
+    beam_data_q   <= beam_data;
     xrd_index_q   <= xrd_index;
     xwr_index_q   <= xwr_index;
     xwr_data_q    <= xwr_data;
@@ -127,6 +127,9 @@
   logic [15:0] odometry_dh;
   logic [15:0] inverse_variance;
   logic [15:0] cost_clamp;
+  logic        range_enable;
+  logic [15:0] short_margin;
+  logic [NUM_MARCHERS-1:0][3:0] factor_select;
   logic        direction_write;
   logic [7:0]  direction_write_entry;
   logic [63:0] direction_write_data;
@@ -136,6 +139,7 @@
   logic        score_start;
   logic        score_finished;
   logic        swap;
+  logic        count_busy;
   logic [31:0] stat_value;
 
   logic [NUM_MARCHERS-1:0] marcher_stall;
@@ -171,6 +175,8 @@
     .odometry_dh           (odometry_dh),
     .inverse_variance      (inverse_variance),
     .cost_clamp            (cost_clamp),
+    .range_enable          (range_enable),
+    .short_margin          (short_margin),
     .direction_write       (direction_write),
     .direction_write_entry (direction_write_entry),
     .direction_write_data  (direction_write_data),
@@ -179,6 +185,7 @@
     .motion_done           (motion_done),
     .score_start           (score_start),
     .score_finished        (score_finished),
+    .count_busy            (count_busy),
     .swap                  (swap),
     .marcher_stall         (marcher_stall),
     .marcher_conflict      (marcher_conflict),
@@ -187,7 +194,12 @@
     .stat_value            (stat_value)
   );
 
-  // Particle banks
+  // Particle banks, with the count of each scored slot written back
+  logic        weight_valid;
+  logic [7:0]  weight_index;
+  logic [15:0] weight;
+  logic [7:0]  weight_count;
+  logic        count_valid;
   logic        motion_read;
   logic [7:0]  motion_read_slot;
   logic        motion_write;
@@ -197,6 +209,8 @@
   logic [7:0]  setup_read_slot;
   logic [63:0] particle_read_data;
 
+  assign count_valid = weight_valid && range_enable;
+
   pfe_particle_store u_particle_store (
     .clk                 (clk),
     .rst_n               (reset_n),
@@ -213,7 +227,11 @@
     .motion_write_data   (motion_write_data),
     .exchange_write      (xwr_valid_q),
     .exchange_write_slot (xwr_index_q),
-    .exchange_write_data (xwr_data_q)
+    .exchange_write_data (xwr_data_q),
+    .count_valid         (count_valid),
+    .count_slot          (weight_index),
+    .count_value         (weight_count),
+    .count_busy          (count_busy)
   );
 
   // Init, motion and Shift
@@ -282,6 +300,7 @@
     .motion_direction_entry (motion_direction_entry),
     .direction_read_data    (direction_read_data),
     .start                  (score_start),
+    .hold                   (count_busy),
     .last_slot              (last_slot),
     .window_base            (window_base),
     .particle_read          (setup_read),
@@ -298,7 +317,8 @@
     .dispatch_cross_y       (dispatch_cross_y),
     .dispatch_step_x        (dispatch_step_x),
     .dispatch_step_y        (dispatch_step_y),
-    .dispatch_info          (dispatch_info)
+    .dispatch_info          (dispatch_info),
+    .factor_select          (factor_select)
   );
 
   // Marchers, map store and scorers
@@ -310,6 +330,7 @@
   logic [NUM_MARCHERS-1:0][63:0]            tile_data;
   logic [NUM_MARCHERS-1:0][WINDOW_BITS-1:0] cost_tag;
   logic [NUM_MARCHERS-1:0][15:0]            cost;
+  logic [NUM_MARCHERS-1:0]                  cost_short;
 
   pfe_map_store #(
     .NUM_MARCHERS (NUM_MARCHERS)
@@ -372,6 +393,11 @@
       .rst_n            (reset_n),
       .inverse_variance (inverse_variance),
       .cost_clamp       (cost_clamp),
+      .range_enable     (range_enable),
+      .short_margin     (short_margin),
+      .factor_index     (beam_index_q[2:0]),
+      .factor_pair      (beam_data_q),
+      .factor_select    (factor_select[marcher]),
       .result_valid     (result_valid),
       .result_hit       (result_hit),
       .result_distance  (result_distance),
@@ -380,15 +406,12 @@
       .cost_valid       (cost_valid[marcher]),
       .cost_tag         (cost_tag[marcher]),
       .cost             (cost[marcher]),
+      .cost_short       (cost_short[marcher]),
       .cost_taken       (cost_taken[marcher])
     );
   end
 
   // Collect the log-weights in slot order
-  logic        weight_valid;
-  logic [7:0]  weight_index;
-  logic [15:0] weight;
-
   pfe_weight_collector #(
     .NUM_MARCHERS (NUM_MARCHERS),
     .WINDOW_BITS  (WINDOW_BITS)
@@ -402,10 +425,13 @@
     .cost_valid     (cost_valid),
     .cost_tag       (cost_tag),
     .cost           (cost),
+    .cost_short     (cost_short),
     .cost_taken     (cost_taken),
+    .count_busy     (count_busy),
     .weight_valid   (weight_valid),
     .weight_index   (weight_index),
-    .weight         (weight)
+    .weight         (weight),
+    .weight_count   (weight_count)
   );
 
   // Register the outputs at the pins
--- a/rtl/pfe_cluster_ctrl.sv
+++ b/rtl/pfe_cluster_ctrl.sv
@@ -31,6 +31,8 @@
   output logic [15:0]             odometry_dh,
   output logic [15:0]             inverse_variance,
   output logic [15:0]             cost_clamp,
+  output logic                    range_enable,
+  output logic [15:0]             short_margin,
 
   output logic                    direction_write,
   output logic [7:0]              direction_write_entry,
@@ -41,6 +43,7 @@
   input  logic                    motion_done,
   output logic                    score_start,
   input  logic                    score_finished,
+  input  logic                    count_busy,
   output logic                    swap,
 
   input  logic [NUM_MARCHERS-1:0] marcher_stall,
@@ -79,6 +82,8 @@
       odometry_dh      <= '0;
       inverse_variance <= 16'h0100;
       cost_clamp       <= 16'h00FF;
+      range_enable     <= 1'b0;
+      short_margin     <= 16'hFFFF;
       direction_index  <= '0;
       direction_low    <= '0;
     end else if (cfg_valid) begin
@@ -104,6 +109,8 @@
         8'h10: direction_index  <= cfg_data[7:0];
         8'h11: direction_low    <= cfg_data;
         8'h12: direction_index  <= direction_index + 8'd1;
+        8'h30: range_enable     <= cfg_data[0];
+        8'h31: short_margin     <= cfg_data[15:0];
         default: ;
       endcase
     end
@@ -165,9 +172,12 @@
         if (score_finished)
           state_next = SCORE_END;
       end
+      // Finish once the last count is in the particle bank
       SCORE_END: begin
-        done_next  = 1'b1;
-        state_next = IDLE;
+        if (!count_busy) begin
+          done_next  = 1'b1;
+          state_next = IDLE;
+        end
       end
       default: state_next = IDLE;
     endcase
--- a/rtl/pfe_normalizer.sv
+++ b/rtl/pfe_normalizer.sv
@@ -29,7 +29,10 @@
   output logic [45:0]  sum_x,
   output logic [45:0]  sum_y,
   output logic [45:0]  sum_cos,
-  output logic [45:0]  sum_sin
+  output logic [45:0]  sum_sin,
+
+  output logic [16:0]  short_sum,
+  output logic [7:0]   short_max
 );
 
   wire [7:0] last_slot = 8'((9'd1 << log2_n) - 9'd1);
@@ -357,6 +360,24 @@
       end
     end
   end
+
+  // Sum the particles' short-reading counts and keep the largest
+  wire [7:0] particle_count = read_data[63:56];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      short_sum <= '0;
+      short_max <= '0;
+    end else if (state == COMBINE) begin
+      short_sum <= '0;
+      short_max <= '0;
+    end else if (stage_valid[4]) begin
+      short_sum <= short_sum + 17'(particle_count);
+      if (particle_count > short_max) begin
+        short_max <= particle_count;
+      end
+    end
+  end
 
   // Select x, y, cosine and sine in turn. The quarter-wave table gives the
   // magnitude, mirrored in the odd quadrants, and the quadrant gives the sign.
--- a/rtl/pfe_particle_store.sv
+++ b/rtl/pfe_particle_store.sv
@@ -19,7 +19,12 @@
   input  logic [63:0] motion_write_data,
   input  logic        exchange_write,
   input  logic [7:0]  exchange_write_slot,
-  input  logic [63:0] exchange_write_data
+  input  logic [63:0] exchange_write_data,
+
+  input  logic        count_valid,
+  input  logic [7:0]  count_slot,
+  input  logic [7:0]  count_value,
+  output logic        count_busy
 );
 
   // Track the current bank
@@ -32,6 +37,25 @@
       current_bank <= !current_bank;
   end
 
+  // Write a scored slot's count into the current bank
+  // The bank has no write mask, so the word is read in the cycle before the
+  // write and written back whole from the bank's output. The slot and the
+  // count stay put until the write is done.
+  logic count_read;
+  logic count_write;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_read  <= 1'b0;
+      count_write <= 1'b0;
+    end else begin
+      count_read  <= count_valid;
+      count_write <= count_read;
+    end
+  end
+
+  assign count_busy = count_valid || count_read || count_write;
+
   // Merge the readers of the current bank and the writers of the other
   logic        read_enable;
   logic [7:0]  read_slot;
@@ -39,14 +63,17 @@
   logic [7:0]  write_slot;
   logic [63:0] write_data;
 
-  assign read_enable = motion_read || setup_read || exchange_read;
+  assign read_enable = motion_read || setup_read || count_read || exchange_read;
   assign read_slot   = motion_read ? motion_read_slot
                      : setup_read  ? setup_read_slot
+                     : count_read || count_write ? count_slot
                      : exchange_read_slot;
 
   assign write_enable = motion_write || exchange_write;
   assign write_slot   = motion_write ? motion_write_slot : exchange_write_slot;
-  assign write_data   = motion_write ? motion_write_data : exchange_write_data;
+  assign write_data   = motion_write ? motion_write_data
+                      : count_write  ? {count_value, read_data[55:0]}
+                      : exchange_write_data;
 
   // Place the two banks
   logic [1:0]       bank_enable;
@@ -58,8 +85,8 @@
     logic is_current;
 
     assign is_current          = current_bank == 1'(bank);
-    assign bank_enable[bank]   = is_current ? read_enable : write_enable;
-    assign bank_write[bank]    = !is_current && write_enable;
+    assign bank_enable[bank]   = is_current ? read_enable || count_write : write_enable;
+    assign bank_write[bank]    = is_current ? count_write : write_enable;
     assign bank_address[bank]  = is_current ? read_slot : write_slot;
 
     pfe_sram_256x64 u_bank (
@@ -82,4 +109,19 @@
 
   assign read_data = bank_read_data[read_bank];
 
+`ifndef SYNTHESIS
+  // Arm the checks at the first reset
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // The count write has the banks to itself
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    !(count_read || count_write) || !(motion_read || setup_read || exchange_read || write_enable || swap));
+`endif
+
 endmodule
--- a/rtl/pfe_registers.sv
+++ b/rtl/pfe_registers.sv
@@ -24,6 +24,9 @@
   input  logic [31:0]  score_cycles,
   input  logic [4:0]   irq_events,
   input  logic [127:0] stat_data,
+  input  logic         update_finished,
+  input  logic [16:0]  short_sum,
+  input  logic [7:0]   short_max,
 
   output logic         enable,
   output logic [23:0]  map_base,
@@ -36,11 +39,13 @@
   output logic [7:0]   forward_address,
   output logic [31:0]  forward_data,
   output logic [3:0]   stat_select,
+  output logic [2:0]   factor_index,
+  output logic [31:0]  factor_pair,
   output logic         irq
 );
 
   localparam logic [31:0] IDENTIFICATION = 32'h5046_0001;
-  localparam logic [31:0] CAPABILITIES   = {20'd0, 4'd4, 4'd0, 4'(NUM_MARCHERS)};
+  localparam logic [31:0] CAPABILITIES   = {20'd0, 4'd4, 4'd1, 4'(NUM_MARCHERS)};
 
   // Word offsets of the register map
   localparam logic [9:0] ID            = 10'h00;
@@ -71,6 +76,11 @@
   localparam logic [9:0] SCORE_CYCLES  = 10'h19;
   localparam logic [9:0] STAT_SELECT   = 10'h1A;
   localparam logic [9:0] STAT_DATA     = 10'h1B;
+  localparam logic [9:0] FACTOR0       = 10'h20;
+  localparam logic [9:0] RANGE_CONTROL = 10'h30;
+  localparam logic [9:0] SHORT_MARGIN  = 10'h31;
+  localparam logic [9:0] SHORT_SUM     = 10'h32;
+  localparam logic [9:0] SHORT_MAX     = 10'h33;
 
   // Cluster register addresses
   localparam logic [7:0] CLUSTER_DIR_INDEX = 8'h10;
@@ -103,6 +113,11 @@
   logic [5:0]  stat_choice;
   logic [31:0] stat_selected;
   logic [1:0]  forward_count;
+  logic        range_enable;
+  logic [15:0] short_margin;
+  logic [15:0][15:0] factors;
+  logic [16:0] short_sum_last;
+  logic [7:0]  short_max_last;
 
   // Take a request only after it has been seen low since reset
   pfe_sync u_request_sync (
@@ -139,7 +154,8 @@
   // Decode the access
   wire [9:0] word = access_address[11:2];
   wire aligned    = access_address[1:0] == 2'b00;
-  wire in_map     = aligned && word <= STAT_DATA;
+  wire is_factor  = word[9:4] == FACTOR0[9:4];
+  wire in_map     = aligned && (word <= STAT_DATA || (word >= FACTOR0 && word <= SHORT_MAX));
 
   logic read_only;
   logic refused_when_busy;
@@ -148,7 +164,7 @@
     read_only = 1'b0;
     refused_when_busy = 1'b1;
     case (word)
-      ID, CAPS, STATUS, UPDATE_COUNT, SCORE_CYCLES, STAT_DATA: begin
+      ID, CAPS, STATUS, UPDATE_COUNT, SCORE_CYCLES, STAT_DATA, SHORT_SUM, SHORT_MAX: begin
         read_only = 1'b1;
       end
       IRQ_STATUS, IRQ_ENABLE, STAT_SELECT: begin
@@ -202,7 +218,11 @@
       SCORE_CYCLES:  read_value = score_cycles;
       STAT_SELECT:   read_value = {26'd0, stat_choice};
       STAT_DATA:     read_value = stat_selected;
-      default:       read_value = '0;
+      RANGE_CONTROL: read_value = {31'd0, range_enable};
+      SHORT_MARGIN:  read_value = {16'd0, short_margin};
+      SHORT_SUM:     read_value = {15'd0, short_sum_last};
+      SHORT_MAX:     read_value = {24'd0, short_max_last};
+      default:       read_value = is_factor ? {16'd0, factors[word[3:0]]} : 32'd0;
     endcase
   end
 
@@ -252,6 +272,8 @@
       dir_hi        <= '0;
       irq_enable    <= '0;
       stat_choice   <= '0;
+      range_enable  <= 1'b0;
+      short_margin  <= 16'hFFFF;
     end else if (write_accepted) begin
       case (word)
         CONTROL:       enable        <= value[0];
@@ -277,12 +299,35 @@
         end
         IRQ_ENABLE:    irq_enable    <= value[4:0];
         STAT_SELECT:   stat_choice   <= value[5:0];
+        RANGE_CONTROL: range_enable  <= value[0];
+        SHORT_MARGIN:  short_margin  <= value[15:0];
         default: begin
         end
       endcase
     end
   end
 
+  // Write the inverse-variance factors
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      factors <= {16{16'h0100}};
+    end else if (write_accepted && is_factor) begin
+      factors[word[3:0]] <= value[15:0];
+    end
+  end
+
+  // Offer the factors to the clusters, a pair a cycle
+  // A cluster takes a beam's factor from the pair while it scores, so the
+  // clusters keep no copy of the table.
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      factor_index <= '0;
+    else
+      factor_index <= factor_index + 3'd1;
+  end
+
+  assign factor_pair = {factors[{factor_index, 1'b1}], factors[{factor_index, 1'b0}]};
+
   // Start a command
   assign command_start = write_accepted && word == COMMAND;
   assign command_code  = value[1:0];
@@ -308,12 +353,15 @@
       SHIFT_Y:       forward_target = 8'h0A;
       INV_VAR:       forward_target = 8'h0D;
       COST_CLAMP:    forward_target = 8'h0E;
+      RANGE_CONTROL: forward_target = 8'h30;
+      SHORT_MARGIN:  forward_target = 8'h31;
       default:       forward_single = 1'b0;
     endcase
   end
 
   wire [31:0] forward_field = (word == INIT_X || word == INIT_Y) ? {12'd0, value[19:0]}
                             : (word == LOG2_N)                  ? {28'd0, value[3:0]}
+                            : (word == RANGE_CONTROL)           ? {31'd0, value[0]}
                             :                                     {16'd0, value[15:0]};
 
   always_ff @(posedge clk) begin
@@ -367,4 +415,15 @@
 
   assign stat_select = stat_choice[3:0];
 
+  // Publish the short-reading figures as each update ends
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      short_sum_last <= '0;
+      short_max_last <= '0;
+    end else if (update_finished) begin
+      short_sum_last <= short_sum;
+      short_max_last <= short_max;
+    end
+  end
+
 endmodule
--- a/rtl/pfe_scorer.sv
+++ b/rtl/pfe_scorer.sv
@@ -8,6 +8,11 @@
 
   input  logic [15:0]            inverse_variance,
   input  logic [15:0]            cost_clamp,
+  input  logic                   range_enable,
+  input  logic [15:0]            short_margin,
+  input  logic [2:0]             factor_index,
+  input  logic [31:0]            factor_pair,
+  input  logic [3:0]             factor_select,
 
   input  logic                   result_valid,
   input  logic                   result_hit,
@@ -18,17 +23,25 @@
   output logic                   cost_valid,
   output logic [WINDOW_BITS-1:0] cost_tag,
   output logic [15:0]            cost,
+  output logic                   cost_short,
   input  logic                   cost_taken
 );
 
   // Form the range error, zero when a free ray ends beyond the range
   logic [16:0] range_minus_distance;
   logic [16:0] distance_minus_range;
+  logic        short_beyond;
   logic [15:0] error_magnitude;
 
   assign range_minus_distance = {1'b0, result_range} - {1'b0, result_distance};
   assign distance_minus_range = {1'b0, result_distance} - {1'b0, result_range};
-  assign error_magnitude = range_minus_distance[16] ? distance_minus_range[15:0]
+
+  // Clamp a reading that falls short of the ray by more than the margin
+  assign short_beyond = range_enable && range_minus_distance[16]
+                     && distance_minus_range[15:0] > short_margin;
+
+  assign error_magnitude = short_beyond ? short_margin
+                         : range_minus_distance[16] ? distance_minus_range[15:0]
                          : result_hit ? range_minus_distance[15:0]
                          : 16'd0;
 
@@ -45,6 +58,7 @@
   state_t                 state;
   logic                   waiting_valid;
   logic [11:0]            waiting_error;
+  logic                   waiting_short;
   logic [WINDOW_BITS-1:0] waiting_tag;
   logic                   begin_scoring;
 
@@ -62,13 +76,18 @@
   always_ff @(posedge clk) begin
     if (result_valid) begin
       waiting_error <= error_magnitude[15:4];
+      waiting_short <= short_beyond;
       waiting_tag   <= result_tag;
     end
   end
 
   // Multiply by shift and add, the square first and then the scale.
   // The product accumulates in {high, low}, and the multiplier is shifted
-  // out of the bottom of low as the product bits enter at the top.
+  // out of the bottom of low as the product bits enter at the top. The cost
+  // register is free from the take of one cost to the clamp of the next, so
+  // it holds the beam's factor, taken from the pair on the beam port while
+  // the scorer squares. The pairs come round every 8 cycles, and the square
+  // takes 12.
   logic [23:0] multiplicand;
   logic [23:0] high;
   logic [15:0] low;
@@ -119,16 +138,19 @@
         low          <= {4'd0, waiting_error};
         count        <= '0;
         cost_tag     <= waiting_tag;
+        cost_short   <= waiting_short;
       end
       SQUARE, SCALE: begin
         high  <= partial[24:1];
         low   <= {partial[0], low[15:1]};
         count <= count + 4'd1;
+        if (state == SQUARE && factor_index == factor_select[3:1])
+          cost <= factor_select[0] ? factor_pair[31:16] : factor_pair[15:0];
       end
       TRANSFER: begin
         multiplicand <= {high[11:0], low[15:4]};
         high         <= '0;
-        low          <= inverse_variance;
+        low          <= range_enable ? cost : inverse_variance;
         count        <= '0;
       end
       CLAMP: begin
--- a/rtl/pfe_top.sv
+++ b/rtl/pfe_top.sv
@@ -123,6 +123,10 @@
   logic [31:0]  forward_data;
   logic [3:0]   stat_select;
   logic [127:0] stat_data;
+  logic [16:0]  short_sum;
+  logic [7:0]   short_max;
+  logic [2:0]   factor_index;
+  logic [31:0]  factor_pair;
 
   pfe_registers #(
     .NUM_MARCHERS (NUM_MARCHERS)
@@ -146,6 +150,9 @@
     .score_cycles    (score_cycles),
     .irq_events      ({command_finished, packet_error, map_failed, map_done, update_finished}),
     .stat_data       (stat_data),
+    .update_finished (update_finished),
+    .short_sum       (short_sum),
+    .short_max       (short_max),
     .enable          (enable),
     .map_base        (map_base),
     .log2_n          (log2_n),
@@ -157,6 +164,8 @@
     .forward_address (forward_address),
     .forward_data    (forward_data),
     .stat_select     (stat_select),
+    .factor_index    (factor_index),
+    .factor_pair     (factor_pair),
     .irq             (irq)
   );
 
@@ -212,6 +221,8 @@
     .packet_error       (packet_error),
     .odometry_xy        (odometry_xy),
     .odometry_h         (odometry_h),
+    .factor_index       (factor_index),
+    .factor_pair        (factor_pair),
     .beam_valid         (beam_valid),
     .beam_index         (beam_index),
     .beam_data          (beam_data)
@@ -319,7 +330,9 @@
     .sum_x               (sum_x),
     .sum_y               (sum_y),
     .sum_cos             (sum_cos),
-    .sum_sin             (sum_sin)
+    .sum_sin             (sum_sin),
+    .short_sum           (short_sum),
+    .short_max           (short_max)
   );
 
   // Resampler
--- a/rtl/pfe_weight_collector.sv
+++ b/rtl/pfe_weight_collector.sv
@@ -15,11 +15,14 @@
   input  logic [NUM_MARCHERS-1:0]                  cost_valid,
   input  logic [NUM_MARCHERS-1:0][WINDOW_BITS-1:0] cost_tag,
   input  logic [NUM_MARCHERS-1:0][15:0]            cost,
+  input  logic [NUM_MARCHERS-1:0]                  cost_short,
   output logic [NUM_MARCHERS-1:0]                  cost_taken,
+  input  logic                                     count_busy,
 
   output logic                                     weight_valid,
   output logic [7:0]                               weight_index,
-  output logic [15:0]                              weight
+  output logic [15:0]                              weight,
+  output logic [7:0]                               weight_count
 );
 
   localparam int WINDOW = 2 ** WINDOW_BITS;
@@ -28,19 +31,22 @@
   logic                   take;
   logic [WINDOW_BITS-1:0] take_tag;
   logic [15:0]            take_cost;
+  logic                   take_short;
 
   always_comb begin
     cost_taken = '0;
     take       = 1'b0;
     take_tag   = '0;
     take_cost  = '0;
+    take_short = 1'b0;
     for (int marcher = NUM_MARCHERS - 1; marcher >= 0; marcher--) begin
       if (cost_valid[marcher]) begin
         cost_taken = '0;
         cost_taken[marcher] = 1'b1;
-        take      = 1'b1;
-        take_tag  = cost_tag[marcher];
-        take_cost = cost[marcher];
+        take       = 1'b1;
+        take_tag   = cost_tag[marcher];
+        take_cost  = cost[marcher];
+        take_short = cost_short[marcher];
       end
     end
   end
@@ -49,6 +55,7 @@
   logic                   taken_valid;
   logic [WINDOW_BITS-1:0] taken_tag;
   logic [15:0]            taken_cost;
+  logic                   taken_short;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -58,14 +65,17 @@
   end
 
   always_ff @(posedge clk) begin
-    taken_tag  <= take_tag;
-    taken_cost <= take_cost;
+    taken_tag   <= take_tag;
+    taken_cost  <= take_cost;
+    taken_short <= take_short;
   end
 
-  // Add it to the window entry of its particle, saturating
+  // Add it to the window entry of its particle, saturating, and count the
+  // short readings. A slot retires only once the previous count is written.
   logic                    running;
   logic [WINDOW-1:0][16:0] sum;
   logic [WINDOW-1:0][6:0]  beam_count;
+  logic [WINDOW-1:0][6:0]  short_count;
   logic [17:0]             added;
   logic [16:0]             oldest_sum;
   logic [WINDOW_BITS-1:0]  oldest;
@@ -76,20 +86,23 @@
   assign oldest          = window_base[WINDOW_BITS-1:0];
   assign oldest_sum      = sum[oldest];
   assign oldest_complete = beam_count[oldest] == 7'd64;
-  assign retire          = running && oldest_complete;
+  assign retire          = running && oldest_complete && !count_busy;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      sum        <= '0;
-      beam_count <= '0;
+      sum         <= '0;
+      beam_count  <= '0;
+      short_count <= '0;
     end else begin
       for (int entry = 0; entry < WINDOW; entry++) begin
         if (retire && oldest == WINDOW_BITS'(entry)) begin
-          sum[entry]        <= '0;
-          beam_count[entry] <= '0;
+          sum[entry]         <= '0;
+          beam_count[entry]  <= '0;
+          short_count[entry] <= '0;
         end else if (taken_valid && taken_tag == WINDOW_BITS'(entry)) begin
-          sum[entry]        <= added[17] ? 17'h1_FFFF : added[16:0];
-          beam_count[entry] <= beam_count[entry] + 7'd1;
+          sum[entry]         <= added[17] ? 17'h1_FFFF : added[16:0];
+          beam_count[entry]  <= beam_count[entry] + 7'd1;
+          short_count[entry] <= short_count[entry] + 7'(taken_short);
         end
       end
     end
@@ -103,6 +116,7 @@
       weight_valid <= 1'b0;
       weight_index <= '0;
       weight       <= '0;
+      weight_count <= '0;
       finished     <= 1'b0;
     end else begin
       weight_valid <= retire;
@@ -113,6 +127,7 @@
       end else if (retire) begin
         weight_index <= window_base[7:0];
         weight       <= ~(oldest_sum[16] ? 16'hFFFF : oldest_sum[15:0]);
+        weight_count <= {1'b0, short_count[oldest]};
         window_base  <= window_base + 9'd1;
         if (window_base[7:0] == last_slot)
           running <= 1'b0;
