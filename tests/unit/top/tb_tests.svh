// Test programs of the top testbench

task automatic test_registers();
  logic [31:0] value;
  logic [3:0]  revision;
  $display("registers: map, defaults and refusals");
  apb_expect(ID, 32'h5046_0001);
  apb_read(CAPS, value);
  revision = value[7:4];
  caps_revision = int'(revision);
  $display("registers: CAPS 0x%08h, revision %0d", value, revision);
  check(revision <= 4'd1, $sformatf("CAPS revision %0d", revision));
  apb_expect(CAPS, {20'h0_0004, revision, 4'h4});
  apb_expect(LOG2_N, 32'd8);
  apb_expect(SEED, 32'd1);
  apb_expect(INV_VAR, 32'h100);
  apb_expect(COST_CLAMP, 32'hFF);
  apb_expect(STATUS, 32'd0);
  apb_read(12'h002, value, 1'b1);
  apb_read(12'h070, value, 1'b1);
  apb_read(12'h080, value, revision == 4'd0);
  apb_read(12'hFFC, value, 1'b1);
  check(value == 32'd0, "refused read returns zero");
  if (revision == 4'd1) test_revision_registers();
  apb_write(ID, 32'h1234, 1'b1);
  apb_write(STATUS, 32'h1, 1'b1);
  apb_write(UPDATE_COUNT, 32'h1, 1'b1);
  apb_write(LOG2_N, 32'd9, 1'b1);
  apb_write(LOG2_N, 32'hFFFF_FFF0);
  apb_expect(LOG2_N, 32'd0);
  apb_write(COMMAND, 32'd0, 1'b1);
  apb_write(COMMAND, 32'd4, 1'b1);
  apb_write(MAP_BASE, 32'hFFFF_FFFF);
  apb_expect(MAP_BASE, 32'hFFFF_FF00);
  apb_write(INIT_X, 32'hFFFF_FFFF);
  apb_expect(INIT_X, 32'h000F_FFFF);
  apb_write(CONTROL, 32'hFFFF_FFFE);
  apb_expect(CONTROL, 32'd0);
  apb_write(DIR_INDEX, 32'd255);
  apb_write(DIR_LO, 32'h1111_2222);
  apb_write(DIR_HI, 32'h3333_4444);
  apb_expect(DIR_INDEX, 32'd0);
  apb_expect(DIR_HI, 32'h3333_4444);
`ifdef STAND_IN
  check(u_top.u_cluster2.register_file[8'h11] == 32'h1111_2222
        && u_top.u_cluster2.register_file[8'h12] == 32'h3333_4444
        && u_top.u_cluster2.register_file[8'h10] == 32'd0, "direction entry forwarded");
  check(u_top.u_cluster1.register_file[8'h04] == 32'h000F_FFFF, "INIT_X forwarded");
  apb_write(STAT_SELECT, 32'h20);
  apb_expect(STAT_DATA, 32'h0200_1234);
  apb_write(STAT_SELECT, 32'h0);
  apb_expect(STAT_DATA, 32'h0000_1234);
`endif
endtask

// Registers of the range-noise revision
task automatic test_revision_registers();
  logic [31:0] value;
  $display("registers: range-noise revision");
  for (int k = 0; k < 16; k++) apb_expect(FACTOR0 + 12'(4 * k), 32'h100);
  apb_expect(RANGE_CONTROL, 32'd0);
  apb_expect(SHORT_MARGIN, 32'hFFFF);
  apb_expect(SHORT_SUM, 32'd0);
  apb_expect(SHORT_MAX, 32'd0);
  for (int k = 0; k < 16; k++) apb_write(FACTOR0 + 12'(4 * k), 32'hA5A5_0000 | 32'(k * 4099));
  for (int k = 0; k < 16; k++) apb_expect(FACTOR0 + 12'(4 * k), {16'h0, 16'(k * 4099)});
  apb_write(RANGE_CONTROL, 32'hFFFF_FFFF);
  apb_expect(RANGE_CONTROL, 32'd1);
`ifdef STAND_IN
  check(range_forwarded == 32'd1, "RANGE_CONTROL forwarded at cfg_addr 0x30");
`endif
  apb_write(RANGE_CONTROL, 32'hFFFF_FFFE);
  apb_expect(RANGE_CONTROL, 32'd0);
  apb_write(SHORT_MARGIN, 32'h1234_5678);
  apb_expect(SHORT_MARGIN, 32'h5678);
  apb_write(SHORT_SUM, 32'h1, 1'b1);
  apb_write(SHORT_MAX, 32'h1, 1'b1);
  apb_read(12'h0D0, value, 1'b1);
  apb_read(12'h0FC, value, 1'b1);
  apb_write(12'h0D0, 32'h1, 1'b1);
  apb_read(12'h0C2, value, 1'b1);
`ifdef STAND_IN
  check(range_forwarded == 32'd0 && margin_forwarded == 32'h5678, "RANGE_CONTROL and SHORT_MARGIN forwarded");
`endif
  for (int k = 0; k < 16; k++) apb_write(FACTOR0 + 12'(4 * k), 32'h100);
  apb_write(SHORT_MARGIN, 32'hFFFF);
endtask

task automatic load_map(input logic [31:0] base, input int error_burst, input int error_kind, input int error_beat);
  logic [31:0] value;
  int first_burst;
  int first_write;
  int expected_writes;
  axi_error_burst = error_burst;
  axi_error_kind  = error_kind;
  axi_error_beat  = error_beat;
  first_burst = axi_bursts;
  axi_load_base = axi_bursts;
`ifdef STAND_IN
  first_write = u_top.u_cluster0.map_writes;
`endif
  axi_addresses.delete();
  apb_write(MAP_BASE, base);
  apb_write(IRQ_ENABLE, 32'h1F);
  apb_write(COMMAND, 32'd1);
  if (error_kind == 0) begin
    apb_read(STATUS, value);
    check(value[0] == 1'b1, "BUSY during a map load");
    apb_write(LOG2_N, 32'd3, 1'b1);
    apb_write(IRQ_ENABLE, 32'h1F);
    apb_write(COMMAND, 32'd1, 1'b1);
  end
  expect_irq(error_kind == 0 ? 5'b00010 : 5'b00100);
  apb_read(STATUS, value);
  check(value[2] == (error_kind == 0), $sformatf("MAP_VALID %0d after load", value[2]));
  check(value[0] == 1'b0, "BUSY cleared after the load");
  check(axi_bursts - first_burst == (error_kind == 0 ? 32 : error_burst + 1),
        $sformatf("%0d bursts issued", axi_bursts - first_burst));
  expected_writes = error_kind == 0 ? 512 : error_kind == 3 ? 16 * error_burst + 15 : 16 * error_burst + error_beat;
`ifdef STAND_IN
  check(u_top.u_cluster0.map_writes - first_write == expected_writes,
        $sformatf("%0d beats broadcast, expected %0d", u_top.u_cluster0.map_writes - first_write, expected_writes));
`endif
  for (int i = 0; i < axi_addresses.size(); i++) begin
    check(axi_addresses[i] == base + 32'(256 * i), $sformatf("burst %0d address 0x%08h", i, axi_addresses[i]));
  end
endtask

task automatic test_map();
  $display("map: clean load");
  load_map(32'h1234_5600, -1, 0, 0);
  check_map(32'h1234_5600);
  $display("map: error response");
  load_map(32'h0008_0000, 3, 1, 5);
  $display("map: early rlast");
  load_map(32'h0008_0000, 0, 2, 7);
  $display("map: late rlast");
  load_map(32'h0008_0000, 31, 3, 0);
  $display("map: clean load after errors");
  axi_gap = 3;
  load_map(32'h0000_4000, -1, 0, 0);
  check_map(32'h0000_4000);
  axi_gap = 1;
endtask

task automatic run_update(input logic [31:0] odometry_xy, input logic [15:0] odometry_h);
  int poses_before;
  logic [31:0] value;
  poses_before = poses;
  send_packet(66, odometry_xy, odometry_h);
  wait_irq();
  apb_read(IRQ_STATUS, value);
  check(value[0] == 1'b1, "update done bit");
  check(poses == poses_before + 1, "one pose beat per update");
  apb_write(IRQ_STATUS, 32'h1F);
  apb_read(UPDATE_COUNT, value);
  check(last_pose[63:56] == value[7:0], "pose carries the update count");
endtask

task automatic test_main();
  logic [31:0] value;
  reset_both();
  check(!beam_tready && !m_axi_arvalid && !m_axi_rready && !pose_tvalid && !irq, "outputs idle after reset");
  test_registers();
  apb_write(LOG2_N, 32'd8);
  test_map();

  $display("packets: before Init");
  apb_write(CONTROL, 32'd1);
  send_packet(66, 32'h0100_0200, 16'h0300);
  expect_irq(5'b01000);
  check(poses == 0, "no update without Init");

  $display("init: log2_n %0d", log2_n);
  apb_write(LOG2_N, 32'(log2_n));
  apb_write(SEED, 32'hC0FF_EE11);
  apb_write(INIT_X, 32'h8_0000);
  apb_write(INIT_Y, 32'h7_8000);
  apb_write(INIT_H, 32'(init_heading));
  apb_write(INIT_SIGMA_XY, 32'd2000);
  apb_write(INIT_SIGMA_H, 32'd4000);
  apb_write(SIGMA_XY, 32'd300);
  apb_write(SIGMA_H, 32'd500);
  apb_write(INV_VAR, 32'(spread));
  if (caps_revision == 1)
    for (int k = 0; k < 16; k++) apb_write(FACTOR0 + 12'(4 * k), 32'h0100 + 32'(k * 32'h0111));
  apb_write(COMMAND, 32'd2);
  expect_irq(5'b10000);
  apb_expect(STATUS, 32'h6, 32'h7);
`ifdef STAND_IN
  check(u_top.u_cluster3.register_file[1] == (32'hC0FF_EE11 ^ 32'hDAA6_6D2B), "cluster 3 seed");
`endif
  check(u_top.u_resampler.generator == (32'hC0FF_EE11 ^ 32'h78DD_E6E4), "top generator seed");

  $display("packets: short and long");
  send_packet(10, 32'h0, 16'h0);
  expect_irq(5'b01000);
  send_packet(70, 32'h0, 16'h0);
  expect_irq(5'b01000);
  send_packet(65, 32'h0, 16'h0);
  expect_irq(5'b01000);
  check(poses == 0, "no update from a bad packet");

  for (int u = 0; u < updates; u++) begin
    $display("update %0d", u);
    stall_pose = u % 2;
    run_update({16'(u * 300 - 200), 16'(700 - u * 90)}, 16'(u * 1234));
  end
  apb_read(SCORE_CYCLES, value);
  $display("SCORE_CYCLES %0d", value);
  check(value > 0, "SCORE_CYCLES counted");

  $display("shift");
  apb_write(SHIFT_X, 32'hFFFF_FFF6);
  apb_write(SHIFT_Y, 32'd3);
  apb_write(COMMAND, 32'd3);
  expect_irq(5'b10000);
  run_update(32'h0, 16'h0);
  apb_expect(UPDATE_COUNT, 32'(updates + 1));
endtask

// Resets of either side during APB accesses

task automatic access_with_core_reset(input int offset, input int length);
  logic [31:0] value;
  bit error;
  int reset_time;
  int response_time;
  fork
    begin
      apb_access(1'b1, SEED, 32'hABCD_0000 + 32'(offset), value, error);
      response_time = cycle;
    end
    begin
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      reset_time = cycle;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    end
  join
  check(response_time - reset_time <= 80 || !error,
        $sformatf("offset %0d: response %0d clk cycles after the reset", offset, response_time - reset_time));
  repeat (20) @(negedge pclk);
  apb_read(SEED, value);
  check(value == 32'd1, $sformatf("offset %0d: SEED 0x%08h after core reset", offset, value));
  apb_write(SEED, 32'h5555_0000 + 32'(offset));
  apb_expect(SEED, 32'h5555_0000 + 32'(offset));
endtask

task automatic access_with_apb_reset(input int offset);
  logic [31:0] value;
  bit error;
  fork
    begin
      apb_access(1'b1, SEED, 32'h7777_0000 + 32'(offset), value, error, 30);
    end
    begin
      repeat (offset) @(negedge clk);
      presetn = 1'b0;
      repeat (4) @(negedge pclk);
      check(!pready, "pready low during APB reset");
      presetn = 1'b1;
    end
  join
  psel = 1'b0;
  penable = 1'b0;
  apb_read(SEED, value);
  check(value == 32'd1 || value == 32'h7777_0000 + 32'(offset),
        $sformatf("offset %0d: SEED 0x%08h after APB reset", offset, value));
  apb_write(SEED, 32'd1);
endtask

task automatic test_reset();
  logic [31:0] value;
  bit error;
  int high_irq;
  reset_both(28, 4);

  $display("reset: core reset of 28 cycles across an access");
  for (int offset = 0; offset < 90; offset += 3) begin
    access_with_core_reset(offset, 28);
  end

  $display("reset: accesses during a long core reset");
  fork
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (800) @(negedge clk);
      rst_n = 1'b1;
    end
    begin
      repeat (60) @(negedge clk);
      apb_access(1'b0, ID, 32'd0, value, error, 12);
      check(error && value == 32'd0, "read during core reset ends with pslverr");
      apb_access(1'b1, SEED, 32'd9, value, error, 12);
      check(error, "write during core reset ends with pslverr");
    end
  join
  apb_access(1'b0, ID, 32'd0, value, error);
  $display("reset: first access right after core reset, pslverr %0d", error);
  repeat (10) @(negedge pclk);
  apb_expect(ID, 32'h5046_0001);

  $display("reset: APB reset of 4 cycles across an access");
  for (int offset = 0; offset < 90; offset += 3) begin
    access_with_apb_reset(offset);
  end
  presetn = 1'b0;
  repeat (4) @(negedge pclk);
  presetn = 1'b1;
  apb_access(1'b0, ID, 32'd0, value, error);
  check(!error && value == 32'h5046_0001, "first access right after APB reset");

  $display("reset: APB reset during a map load");
  apb_write(IRQ_ENABLE, 32'h1F);
  apb_write(COMMAND, 32'd1);
  presetn = 1'b0;
  repeat (4) @(negedge pclk);
  presetn = 1'b1;
  wait_irq();
  apb_expect(IRQ_STATUS, 32'h2);
  apb_write(IRQ_STATUS, 32'h1F);

  $display("reset: both resets together at minimum length");
  for (int offset = 0; offset < 16; offset++) begin
    apb_write(CONTROL, 32'd1);
    apb_write(IRQ_STATUS, 32'h1F);
    fork
      begin
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (28) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (offset % 3) @(negedge pclk);
        presetn = 1'b0;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (offset + 4) @(negedge clk);
        for (int i = 0; i < 28 + 2; i++) begin
          @(negedge clk);
          check(!beam_tready && !m_axi_arvalid && !m_axi_rready && !pose_tvalid && !irq,
                "outputs low during core reset");
        end
      end
    join
    repeat (12) @(negedge pclk);
    apb_expect(CONTROL, 32'd0);
    apb_expect(STATUS, 32'd0);
  end
endtask

// Smoke run with the cluster RTL

task automatic test_integration();
  logic [31:0] value;
  real angle;
  reset_both();
  apb_write(IRQ_ENABLE, 32'h1F);

  $display("integration: direction table");
  apb_write(DIR_INDEX, 32'd0);
  for (int i = 0; i < 256; i++) begin
    int cosine;
    int sine;
    int step_x;
    int step_y;
    angle  = (i + 0.5) * 2.0 * 3.14159265358979 / 256.0;
    cosine = int'($floor(16384.0 * $cos(angle) + 0.5));
    sine   = int'($floor(16384.0 * $sin(angle) + 0.5));
    step_x = int'($floor(256.0 / ($cos(angle) < 0 ? -$cos(angle) : $cos(angle)) + 0.5));
    step_y = int'($floor(256.0 / ($sin(angle) < 0 ? -$sin(angle) : $sin(angle)) + 0.5));
    if (step_x > 65535) step_x = 65535;
    if (step_y > 65535) step_y = 65535;
    apb_write(DIR_LO, {16'(sine), 16'(cosine)});
    apb_write(DIR_HI, {16'(step_y), 16'(step_x)});
  end

  $display("integration: map load");
  load_map(32'h0002_0000, -1, 0, 0);

  $display("integration: Init with log2_n %0d", log2_n);
  apb_write(LOG2_N, 32'(log2_n));
  apb_write(SEED, 32'h1234_5678);
  apb_write(INIT_X, 32'h8_0000);
  apb_write(INIT_Y, 32'h8_0000);
  apb_write(INIT_SIGMA_XY, 32'd1000);
  apb_write(INIT_SIGMA_H, 32'd2000);
  apb_write(COMMAND, 32'd2);
  expect_irq(5'b10000);
  apb_write(CONTROL, 32'd1);

  for (int u = 0; u < 2; u++) begin
    $display("integration: update %0d", u);
    run_update({16'd256, 16'd512}, 16'd100);
    $display("integration: pose x 0x%05h y 0x%05h heading 0x%04h count %0d",
             last_pose[19:0], last_pose[39:20], last_pose[55:40], last_pose[63:56]);
    check(last_pose[19:0] > 20'h7_0000 && last_pose[19:0] < 20'h9_0000, "pose x near the start");
  end
  apb_read(SCORE_CYCLES, value);
  $display("integration: SCORE_CYCLES %0d", value);
  check(value > 0, "SCORE_CYCLES counted");
  for (int c = 0; c < 4; c++) begin
    apb_write(STAT_SELECT, 32'(16 * c + 3));
    apb_read(STAT_DATA, value);
    $display("integration: cluster %0d scored %0d beams", c, value);
    check(value == 64 * (1 << log2_n), "beams scored in the last update");
  end
endtask
