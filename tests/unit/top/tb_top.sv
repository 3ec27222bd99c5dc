// Top testbench

`timescale 1ps/1ps

module tb_top;

  localparam time CLK_PERIOD  = 1250;
  localparam time PCLK_PERIOD = 10000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic [31:0]  beam_tdata = '0;
  logic         beam_tvalid = 1'b0;
  logic         beam_tlast = 1'b0;
  logic         beam_tready;

  logic [63:0]  pose_tdata;
  logic         pose_tvalid;
  logic         pose_tlast;
  logic         pose_tready = 1'b0;

  logic         irq;
  logic [19:0]  scan_out;

  pfe_top u_top (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .s_apb_psel         (psel),
    .s_apb_penable      (penable),
    .s_apb_pwrite       (pwrite),
    .s_apb_paddr        (paddr),
    .s_apb_pwdata       (pwdata),
    .s_apb_prdata       (prdata),
    .s_apb_pready       (pready),
    .s_apb_pslverr      (pslverr),
    .s_axis_beam_tdata  (beam_tdata),
    .s_axis_beam_tvalid (beam_tvalid),
    .s_axis_beam_tlast  (beam_tlast),
    .s_axis_beam_tready (beam_tready),
    .m_axis_pose_tdata  (pose_tdata),
    .m_axis_pose_tvalid (pose_tvalid),
    .m_axis_pose_tlast  (pose_tlast),
    .m_axis_pose_tready (pose_tready),
    .irq                (irq),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (20'd0),
    .scan_out           (scan_out)
  );

  // Register offsets
  localparam logic [11:0] ID = 12'h000, CAPS = 12'h004, CONTROL = 12'h008, COMMAND = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010, IRQ_STATUS = 12'h014, IRQ_ENABLE = 12'h018;
  localparam logic [11:0] MAP_BASE = 12'h01C, LOG2_N = 12'h020, SEED = 12'h024;
  localparam logic [11:0] SIGMA_XY = 12'h028, SIGMA_H = 12'h02C, INIT_X = 12'h030, INIT_Y = 12'h034;
  localparam logic [11:0] INIT_H = 12'h038, INIT_SIGMA_XY = 12'h03C, INIT_SIGMA_H = 12'h040;
  localparam logic [11:0] SHIFT_X = 12'h044, SHIFT_Y = 12'h048, INV_VAR = 12'h04C, COST_CLAMP = 12'h050;
  localparam logic [11:0] DIR_INDEX = 12'h054, DIR_LO = 12'h058, DIR_HI = 12'h05C;
  localparam logic [11:0] UPDATE_COUNT = 12'h060, SCORE_CYCLES = 12'h064;
  localparam logic [11:0] STAT_SELECT = 12'h068, STAT_DATA = 12'h06C;
  localparam logic [11:0] FACTOR0 = 12'h080, RANGE_CONTROL = 12'h0C0, SHORT_MARGIN = 12'h0C4;
  localparam logic [11:0] SHORT_SUM = 12'h0C8, SHORT_MAX = 12'h0CC;

  int  failures = 0;
  int  caps_revision = -1;
  logic [15:0] factor_expected [16];
  int  checks = 0;
  int  trace;
  int  pclk_offset = 3300;
  int  log2_n = 2;
  int  spread = 300;
  int  updates = 3;
  int  init_heading = 16'hFF00;
  string test_name = "main";

  // Clocks, pclk at an odd phase
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    void'($value$plusargs("PCLK_OFFSET=%d", pclk_offset));
    #(pclk_offset);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit error, input int limit = 200);
    int waited;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (!pready && waited < limit) begin
      @(negedge pclk);
      waited++;
    end
    read_value = prdata;
    error = pslverr;
    if (!pready) begin
      error = 1'b1;
      read_value = 32'hXXXX_XXXX;
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
`ifdef STAND_IN
    if (!error && address >= FACTOR0 && address < RANGE_CONTROL) factor_expected[address[5:2]] = data[15:0];
`endif
    check(error == expect_error, $sformatf("write 0x%03h = 0x%08h: pslverr %0d, expected %0d",
                                           address, data, error, expect_error));
    check(unused == 32'd0, $sformatf("write 0x%03h returned prdata 0x%08h", address, unused));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'd0, value, error);
    check(error == expect_error, $sformatf("read 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    apb_read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // AXI4 read slave with error injection

  int axi_error_burst = -1;
  int axi_error_beat = 0;
  int axi_error_kind = 0;
  int axi_bursts = 0;
  int axi_load_base = 0;
  int axi_gap = 1;
  logic [31:0] axi_addresses [$];

  function automatic logic [127:0] memory_word(input logic [31:0] address);
    logic [127:0] word;
    for (int i = 0; i < 4; i++) begin
      word[32 * i +: 32] = (address + 32'(i)) * 32'h9E37_79B1 ^ 32'h5A5A_0000 ^ (address >> 3);
    end
    return word;
  endfunction

  initial begin
    forever begin
      logic [31:0] address;
      int length;
      int burst;
      @(negedge clk);
      if (!rst_n) continue;
      m_axi_arready = 1'b1;
      while (!m_axi_arvalid) @(negedge clk);
      address = m_axi_araddr;
      axi_addresses.push_back(address);
      if ($test$plusargs("DEBUG")) $display("%0t AR 0x%08h", $time, address);
      burst = axi_bursts - axi_load_base;
      axi_bursts++;
      check(m_axi_arlen == 8'd15 && m_axi_arsize == 3'd4 && m_axi_arburst == 2'd1, "AR attributes");
      length = 16;
      if (burst == axi_error_burst && axi_error_kind == 2) length = axi_error_beat + 1;
      if (burst == axi_error_burst && axi_error_kind == 3) length = 18;
      for (int beat = 0; beat < length; beat++) begin
        @(negedge clk);
        m_axi_arready = 1'b0;
        m_axi_rvalid  = 1'b0;
        repeat ((beat * 5 + burst) % (axi_gap + 1)) @(negedge clk);
        m_axi_rvalid = 1'b1;
        m_axi_rdata  = memory_word(address + 32'(16 * beat));
        m_axi_rresp  = (burst == axi_error_burst && axi_error_kind == 1 && beat == axi_error_beat) ? 2'b10 : 2'b00;
        m_axi_rlast  = beat == length - 1;
        while (!m_axi_rready) @(negedge clk);
      end
      @(negedge clk);
      m_axi_rvalid = 1'b0;
      m_axi_rlast  = 1'b0;
    end
  end

  // Beam stream master and pose sink

  task automatic send_packet(input int length, input logic [31:0] odometry_xy, input logic [15:0] odometry_h);
    for (int word = 0; word < length; word++) begin
      @(negedge clk);
      if (word % 7 == 4) begin
        beam_tvalid = 1'b0;
        @(negedge clk);
      end
      beam_tvalid = 1'b1;
      beam_tdata  = word == 0 ? odometry_xy : word == 1 ? {16'hABCD, odometry_h}
                  : {4'hF, 12'(word * 97), 16'(word * 311)};
      beam_tlast  = word == length - 1;
      while (!beam_tready) @(negedge clk);
    end
    @(negedge clk);
    beam_tvalid = 1'b0;
    beam_tlast  = 1'b0;
  endtask

  int poses = 0;
  logic [63:0] last_pose;
  int stall_pose = 0;

  always @(negedge clk) begin
    pose_tready = stall_pose == 0 ? 1'b1 : ($urandom % 4 == 0);
    if (pose_tvalid && pose_tready) begin
      poses++;
      last_pose = pose_tdata;
      check(pose_tlast, "pose tlast");
      $fdisplay(trace, "POSE %016h", pose_tdata);
    end
  end

  // Hold a pose beat stable until it is taken
  logic [63:0] held_pose;
  logic        held_valid = 1'b0;

  always @(negedge clk) begin
    if (held_valid && rst_n) begin
      check(pose_tvalid && pose_tdata == held_pose, "pose beat changed before it was taken");
    end
    held_valid <= pose_tvalid && !pose_tready;
    held_pose  <= pose_tdata;
  end

  // Trace for the reference model

  int cycle = 0;
  always @(posedge clk) cycle++;

`ifdef STAND_IN
  logic [63:0] bank_word [4][256];
  logic [15:0] lw_word   [4][256];
  logic        bank_select [4];

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      bank_word[0][s] = u_top.u_cluster0.bank[u_top.u_cluster0.current][s];
      bank_word[1][s] = u_top.u_cluster1.bank[u_top.u_cluster1.current][s];
      bank_word[2][s] = u_top.u_cluster2.bank[u_top.u_cluster2.current][s];
      bank_word[3][s] = u_top.u_cluster3.bank[u_top.u_cluster3.current][s];
      lw_word[0][s] = u_top.u_cluster0.lw_of[s];
      lw_word[1][s] = u_top.u_cluster1.lw_of[s];
      lw_word[2][s] = u_top.u_cluster2.lw_of[s];
      lw_word[3][s] = u_top.u_cluster3.lw_of[s];
    end
  end

  // Check the beam ports of clusters 0 and 3
  // In revision 1 the pair index runs on by one in every cycle, beam words included, and every
  // cycle without a beam word carries the factor pair. While an APB access is in flight the
  // expected factors may lag the top's registers, so the data is not compared then.
  bit          pair_known [2];
  logic [2:0]  pair_next [2];
  bit          scoring [2];

  task automatic check_beam_port(input int side, input logic valid, input logic [5:0] index,
                                 input logic [31:0] data, input logic start, input logic [2:0] command,
                                 input logic done);
    if (valid && scoring[side])
      check(0, $sformatf("beam word %0d sent to cluster %0d during score", index, 3 * side));
    if (start && command == 3'd4)
      scoring[side] = 1'b1;
    if (done)
      scoring[side] = 1'b0;
    if (caps_revision != 1)
      return;
    if (!valid) begin
      if (index[5:3] != 3'd0 || (pair_known[side] && index[2:0] != pair_next[side]))
        check(0, $sformatf("cluster %0d beam port: pair index %0d, expected %0d", 3 * side, index,
                           pair_next[side]));
      if (!psel && data != {factor_expected[{index[2:0], 1'b1}], factor_expected[{index[2:0], 1'b0}]})
        check(0, $sformatf("cluster %0d beam port: pair %0d carries 0x%08h", 3 * side, index[2:0], data));
      pair_known[side] = 1'b1;
      pair_next[side] = index[2:0] + 3'd1;
    end else begin
      pair_next[side] = pair_next[side] + 3'd1;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) factor_expected[k] = 16'h0100;
      pair_known = '{1'b0, 1'b0};
      scoring = '{1'b0, 1'b0};
    end else begin
      check_beam_port(0, u_top.u_cluster0.beam_valid, u_top.u_cluster0.beam_index, u_top.u_cluster0.beam_data,
                      u_top.u_cluster0.ctl_start, u_top.u_cluster0.ctl_command, u_top.u_cluster0.ctl_done);
      check_beam_port(1, u_top.u_cluster3.beam_valid, u_top.u_cluster3.beam_index, u_top.u_cluster3.beam_data,
                      u_top.u_cluster3.ctl_start, u_top.u_cluster3.ctl_command, u_top.u_cluster3.ctl_done);
    end
  end

  // Keep the revision's settings as cluster 1 receives them
  logic [31:0] range_forwarded = 32'hX;
  logic [31:0] margin_forwarded = 32'hX;

  always @(posedge clk) begin
    if (u_top.u_cluster1.cfg_valid && u_top.u_cluster1.cfg_addr == 8'h30) range_forwarded <= u_top.u_cluster1.cfg_data;
    if (u_top.u_cluster1.cfg_valid && u_top.u_cluster1.cfg_addr == 8'h31) margin_forwarded <= u_top.u_cluster1.cfg_data;
  end

  int copy_cycles;
  int copy_start;

  always @(negedge clk) begin
    if (u_top.normalize_start) begin
      int n;
      n = 1 << u_top.log2_n;
      $fdisplay(trace, "UPDATE %0d %08h", u_top.log2_n, u_top.u_resampler.generator);
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < n; s++) begin
          $fdisplay(trace, "PARTICLE %0d %0d %016h %04h", c, s, bank_word[c][s], lw_word[c][s]);
        end
      end
    end
    if (u_top.resample_start) copy_start = cycle;
    if (u_top.resample_done) begin
      copy_cycles = cycle - copy_start;
      $fdisplay(trace, "COPY_CYCLES %0d", copy_cycles);
    end
    if (u_top.pose_send) begin
      int n;
      n = 1 << u_top.log2_n;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < n; s++) begin
          $fdisplay(trace, "RESAMPLED %0d %0d %016h", c, s, bank_word[c][s]);
        end
      end
    end
  end

`endif

  // Helpers

  task automatic wait_irq(input int limit = 400000);
    int waited = 0;
    while (!irq && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(irq, "irq did not rise");
  endtask

  task automatic expect_irq(input logic [4:0] bits);
    logic [31:0] value;
    wait_irq();
    apb_read(IRQ_STATUS, value);
    check(value[4:0] == bits, $sformatf("IRQ_STATUS 0x%02h, expected 0x%02h", value[4:0], bits));
    apb_write(IRQ_STATUS, 32'h1F);
    repeat (3) @(posedge clk);
    check(!irq, "irq stays high after clearing");
  endtask

  task automatic reset_both(input int core_cycles = 40, input int apb_cycles = 6);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);
  endtask

  // Map check against the memory model
  task automatic check_map(input logic [31:0] base);
    int bad = 0;
`ifdef STAND_IN
    for (int b = 0; b < 512; b++) begin
      logic [127:0] expected;
      expected = memory_word(base + 32'(16 * b));
      if (u_top.u_cluster0.map_store[b] !== expected || u_top.u_cluster3.map_store[b] !== expected) bad++;
    end
`endif
    check(bad == 0, $sformatf("%0d map beats differ", bad));
  endtask

  `include "tb_tests.svh"

  initial begin
    void'($value$plusargs("TEST=%s", test_name));
    void'($value$plusargs("LOG2N=%d", log2_n));
    void'($value$plusargs("SPREAD=%d", spread));
    void'($value$plusargs("UPDATES=%d", updates));
    void'($value$plusargs("INIT_H=%h", init_heading));
    trace = $fopen({"trace_", test_name, ".txt"}, "w");
`ifdef STAND_IN
    u_top.u_cluster0.identity = 0;
    u_top.u_cluster1.identity = 1;
    u_top.u_cluster2.identity = 2;
    u_top.u_cluster3.identity = 3;
`endif
    $display("test %s: log2_n %0d, spread %0d, pclk offset %0d ps", test_name, log2_n, spread, pclk_offset);
    case (test_name)
      "main":  test_main();
      "reset": test_reset();
      "integration": test_integration();
      default: check(0, "unknown test");
    endcase
    $fclose(trace);
    $display("%s: %0d checks, %0d failures", failures == 0 ? "PASS" : "FAIL", checks, failures);
    $finish;
  end

  initial begin
    #(2000000000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
