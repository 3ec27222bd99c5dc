// Tarboro-PFE top-level testbench

`timescale 1ns/1ps

module pfe_tb;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CAPS          = 12'h004;
  localparam logic [11:0] REG_CONTROL       = 12'h008;
  localparam logic [11:0] REG_COMMAND       = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h018;
  localparam logic [11:0] REG_MAP_BASE      = 12'h01C;
  localparam logic [11:0] REG_LOG2_N        = 12'h020;
  localparam logic [11:0] REG_SEED          = 12'h024;
  localparam logic [11:0] REG_SIGMA_XY      = 12'h028;
  localparam logic [11:0] REG_SIGMA_H       = 12'h02C;
  localparam logic [11:0] REG_INIT_X        = 12'h030;
  localparam logic [11:0] REG_INIT_Y        = 12'h034;
  localparam logic [11:0] REG_INIT_H        = 12'h038;
  localparam logic [11:0] REG_INIT_SIGMA_XY = 12'h03C;
  localparam logic [11:0] REG_INIT_SIGMA_H  = 12'h040;
  localparam logic [11:0] REG_SHIFT_X       = 12'h044;
  localparam logic [11:0] REG_SHIFT_Y       = 12'h048;
  localparam logic [11:0] REG_INV_VAR       = 12'h04C;
  localparam logic [11:0] REG_COST_CLAMP    = 12'h050;
  localparam logic [11:0] REG_DIR_INDEX     = 12'h054;
  localparam logic [11:0] REG_DIR_LO        = 12'h058;
  localparam logic [11:0] REG_DIR_HI        = 12'h05C;
  localparam logic [11:0] REG_UPDATE_COUNT  = 12'h060;
  localparam logic [11:0] REG_SCORE_CYCLES  = 12'h064;
  localparam logic [11:0] REG_STAT_SELECT   = 12'h068;
  localparam logic [11:0] REG_STAT_DATA     = 12'h06C;
  localparam int          REGISTER_COUNT    = 28;

  // Range-noise revision
  localparam logic [11:0] REG_FACTOR0       = 12'h080;
  localparam logic [11:0] REG_RANGE_CONTROL = 12'h0C0;
  localparam logic [11:0] REG_SHORT_MARGIN  = 12'h0C4;
  localparam logic [11:0] REG_SHORT_SUM     = 12'h0C8;
  localparam logic [11:0] REG_SHORT_MAX     = 12'h0CC;
  localparam int          REVISION_COUNT    = 52;
  localparam int          REGISTER_SLOTS    = 64;

  // Status and interrupt bits
  localparam logic [31:0] STATUS_BUSY        = 32'h01;
  localparam logic [31:0] STATUS_INITIALIZED = 32'h02;
  localparam logic [31:0] STATUS_MAP_VALID   = 32'h04;
  localparam logic [31:0] STATUS_RECEIVING   = 32'h08;
  localparam logic [31:0] IRQ_UPDATE_DONE    = 32'h01;
  localparam logic [31:0] IRQ_MAP_DONE       = 32'h02;
  localparam logic [31:0] IRQ_MAP_ERROR      = 32'h04;
  localparam logic [31:0] IRQ_PACKET_ERROR   = 32'h08;
  localparam logic [31:0] IRQ_COMMAND_DONE   = 32'h10;
  localparam logic [31:0] IRQ_ALL            = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE           = 32'h5046_0001;

  // Register kinds
  localparam int KIND_NONE = 0;
  localparam int KIND_RO   = 1;
  localparam int KIND_RW   = 2;
  localparam int KIND_WO   = 3;
  localparam int KIND_W1C  = 4;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 28;
  localparam int APB_RESET_CYCLES  = 4;

  // Case files
  localparam int MAX_OPS      = 4096;
  localparam int MAX_PACKETS  = 128;
  localparam int PACKET_WORDS = 66;
  localparam int MAP_BEATS    = 512;
  localparam int OP_COMMENT   = 1;
  localparam int OP_WRITE     = 2;
  localparam int OP_READ      = 3;
  localparam int OP_COMMAND   = 4;
  localparam int OP_PACKET    = 5;
  localparam int OP_POSE      = 6;
  localparam int OP_CYCLES    = 7;

  // Run settings
  string test_name = "";
  int    seed = 1;
  real   clk_period_ns = 1.25;
  real   pclk_period_ns = 10.0;
  real   pclk_phase_ns = 3.37;
  real   watchdog_ns = 4.0e6;
  string bench_phase = "reset";
  string reset_case = "smoke";
  string case_root = "tests/cases";
  int    revision = -1;
  int    register_span = REGISTER_COUNT;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // APB
  logic        s_apb_psel = 1'b0;
  logic        s_apb_penable = 1'b0;
  logic        s_apb_pwrite = 1'b0;
  logic [11:0] s_apb_paddr = 12'h0;
  logic [31:0] s_apb_pwdata = 32'h0;
  wire  [31:0] s_apb_prdata;
  wire         s_apb_pready;
  wire         s_apb_pslverr;

  // AXI4 read channel
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = 128'h0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;

  // Streams and interrupt
  logic [31:0] s_axis_beam_tdata = 32'h0;
  logic        s_axis_beam_tvalid = 1'b0;
  logic        s_axis_beam_tlast = 1'b0;
  wire         s_axis_beam_tready;
  wire  [63:0] m_axis_pose_tdata;
  wire         m_axis_pose_tvalid;
  wire         m_axis_pose_tlast;
  logic        m_axis_pose_tready = 1'b0;
  wire         irq;

  // Scan, held off
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = 20'h0;
  wire  [19:0] scan_out;

  pfe_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .s_apb_psel         (s_apb_psel),
    .s_apb_penable      (s_apb_penable),
    .s_apb_pwrite       (s_apb_pwrite),
    .s_apb_paddr        (s_apb_paddr),
    .s_apb_pwdata       (s_apb_pwdata),
    .s_apb_prdata       (s_apb_prdata),
    .s_apb_pready       (s_apb_pready),
    .s_apb_pslverr      (s_apb_pslverr),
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
    .s_axis_beam_tdata  (s_axis_beam_tdata),
    .s_axis_beam_tvalid (s_axis_beam_tvalid),
    .s_axis_beam_tlast  (s_axis_beam_tlast),
    .s_axis_beam_tready (s_axis_beam_tready),
    .m_axis_pose_tdata  (m_axis_pose_tdata),
    .m_axis_pose_tvalid (m_axis_pose_tvalid),
    .m_axis_pose_tlast  (m_axis_pose_tlast),
    .m_axis_pose_tready (m_axis_pose_tready),
    .irq                (irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Generate the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Generate the APB clock
  // The sweep and random runs stretch pclk slightly so that its phase drifts against clk.
  initial begin
    string name;
    int found;
    if (!$value$plusargs("test=%s", name))
      name = "";
    if (name == "apb_sweep" || name == "apb_core_reset" || name == "random")
      pclk_period_ns = 10.013;
    found = $value$plusargs("pclk_period_ns=%f", pclk_period_ns);
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % $unsigned(limit));
  endfunction

  // Failure and progress
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns, during %s)", reason, $realtime, bench_phase);
    $fatal(1, "bench stopped");
  endtask

  task automatic progress(input string text);
    bench_phase = text;
    $display("%12.1f ns  %s", $realtime, text);
  endtask

  // Stop a hung run
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    end
  end

  // Register map
  int          register_kinds [0:REGISTER_SLOTS-1];
  logic [31:0] register_masks [0:REGISTER_SLOTS-1];
  logic [31:0] register_resets [0:REGISTER_SLOTS-1];
  string       register_names [0:REGISTER_SLOTS-1];

  task automatic describe_register(input logic [11:0] address, input string name, input int kind,
                                   input logic [31:0] mask, input logic [31:0] reset_value);
    register_names[address[7:2]] = name;
    register_kinds[address[7:2]] = kind;
    register_masks[address[7:2]] = mask;
    register_resets[address[7:2]] = reset_value;
  endtask

  // Add the registers of the range-noise revision to the map
  task automatic describe_revision_registers();
    int k;
    for (k = 0; k < 16; k++)
      describe_register(REG_FACTOR0 + 12'(4 * k), $sformatf("FACTOR%0d", k), KIND_RW, 32'h0000_FFFF, 32'h0100);
    describe_register(REG_RANGE_CONTROL, "RANGE_CONTROL", KIND_RW, 32'h0000_0001, 32'h0);
    describe_register(REG_SHORT_MARGIN,  "SHORT_MARGIN",  KIND_RW, 32'h0000_FFFF, 32'hFFFF);
    describe_register(REG_SHORT_SUM,     "SHORT_SUM",     KIND_RO, 32'h0000_0000, 32'h0);
    describe_register(REG_SHORT_MAX,     "SHORT_MAX",     KIND_RO, 32'h0000_0000, 32'h0);
    register_span = REVISION_COUNT;
    shadow_reset();
  endtask

  initial begin
    for (int index = 0; index < REGISTER_SLOTS; index++)
      register_kinds[index] = KIND_NONE;
    describe_register(REG_ID,            "ID",            KIND_RO,  32'h0000_0000, ID_VALUE);
    describe_register(REG_CAPS,          "CAPS",          KIND_RO,  32'h0000_0000, 32'h0);
    describe_register(REG_CONTROL,       "CONTROL",       KIND_RW,  32'h0000_0001, 32'h0);
    describe_register(REG_COMMAND,       "COMMAND",       KIND_WO,  32'h0000_0000, 32'h0);
    describe_register(REG_STATUS,        "STATUS",        KIND_RO,  32'h0000_0000, 32'h0);
    describe_register(REG_IRQ_STATUS,    "IRQ_STATUS",    KIND_W1C, 32'h0000_001F, 32'h0);
    describe_register(REG_IRQ_ENABLE,    "IRQ_ENABLE",    KIND_RW,  32'h0000_001F, 32'h0);
    describe_register(REG_MAP_BASE,      "MAP_BASE",      KIND_RW,  32'hFFFF_FF00, 32'h0);
    describe_register(REG_LOG2_N,        "LOG2_N",        KIND_RW,  32'h0000_000F, 32'd8);
    describe_register(REG_SEED,          "SEED",          KIND_RW,  32'hFFFF_FFFF, 32'd1);
    describe_register(REG_SIGMA_XY,      "SIGMA_XY",      KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_SIGMA_H,       "SIGMA_H",       KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_INIT_X,        "INIT_X",        KIND_RW,  32'h000F_FFFF, 32'h0);
    describe_register(REG_INIT_Y,        "INIT_Y",        KIND_RW,  32'h000F_FFFF, 32'h0);
    describe_register(REG_INIT_H,        "INIT_H",        KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_INIT_SIGMA_XY, "INIT_SIGMA_XY", KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_INIT_SIGMA_H,  "INIT_SIGMA_H",  KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_SHIFT_X,       "SHIFT_X",       KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_SHIFT_Y,       "SHIFT_Y",       KIND_RW,  32'h0000_FFFF, 32'h0);
    describe_register(REG_INV_VAR,       "INV_VAR",       KIND_RW,  32'h0000_FFFF, 32'h0100);
    describe_register(REG_COST_CLAMP,    "COST_CLAMP",    KIND_RW,  32'h0000_FFFF, 32'h00FF);
    describe_register(REG_DIR_INDEX,     "DIR_INDEX",     KIND_RW,  32'h0000_00FF, 32'h0);
    describe_register(REG_DIR_LO,        "DIR_LO",        KIND_RW,  32'hFFFF_FFFF, 32'h0);
    describe_register(REG_DIR_HI,        "DIR_HI",        KIND_RW,  32'hFFFF_FFFF, 32'h0);
    describe_register(REG_UPDATE_COUNT,  "UPDATE_COUNT",  KIND_RO,  32'h0000_0000, 32'h0);
    describe_register(REG_SCORE_CYCLES,  "SCORE_CYCLES",  KIND_RO,  32'h0000_0000, 32'h0);
    describe_register(REG_STAT_SELECT,   "STAT_SELECT",   KIND_RW,  32'h0000_003F, 32'h0);
    describe_register(REG_STAT_DATA,     "STAT_DATA",     KIND_RO,  32'h0000_0000, 32'h0);
    shadow_reset();
  end

  function automatic bit register_mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address < 12'(register_span * 4) && register_kinds[address[7:2]] != KIND_NONE;
  endfunction

  function automatic int register_kind(input logic [11:0] address);
    return register_mapped(address) ? register_kinds[address[7:2]] : KIND_NONE;
  endfunction

  function automatic bit register_refused_when_busy(input logic [11:0] address);
    return register_kind(address) == KIND_WO ||
           (register_kind(address) == KIND_RW && address != REG_IRQ_ENABLE && address != REG_STAT_SELECT);
  endfunction

  function automatic bit write_must_fail(input logic [11:0] address, input logic [31:0] data);
    if (register_kind(address) == KIND_NONE || register_kind(address) == KIND_RO)
      return 1'b1;
    if (address == REG_LOG2_N && data[3:0] > 4'd8)
      return 1'b1;
    if (address == REG_COMMAND && (data == 32'd0 || data > 32'd3))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    if (register_mapped(address))
      return register_names[address[7:2]];
    return $sformatf("offset 0x%03h", address);
  endfunction

  // Expected settings
  // A setting whose write was cut by an APB reset is marked unknown until it is read back.
  logic [31:0] shadow_value [0:REGISTER_SLOTS-1];
  bit          shadow_unknown [0:REGISTER_SLOTS-1];

  task automatic shadow_reset();
    int index;
    for (index = 0; index < REGISTER_SLOTS; index++) begin
      shadow_value[index] = register_resets[index];
      shadow_unknown[index] = 1'b0;
    end
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    int index;
    if (register_kind(address) != KIND_RW)
      return;
    index = int'(address[7:2]);
    shadow_value[index] = data & register_masks[index];
    if (address == REG_DIR_HI)
      shadow_value[REG_DIR_INDEX >> 2] = (shadow_value[REG_DIR_INDEX >> 2] + 32'd1) & 32'hFF;
  endtask

  task automatic shadow_lose(input logic [11:0] address);
    if (register_kind(address) != KIND_RW)
      return;
    shadow_unknown[address[7:2]] = 1'b1;
    if (address == REG_DIR_HI)
      shadow_unknown[REG_DIR_INDEX >> 2] = 1'b1;
  endtask

  // Bench state shared by the drivers and monitors
  longint clk_cycle = 0;
  int     core_low_run = 0;
  int     core_high_run = 0;
  int     core_last_low_run = 0;
  bit     core_quiet = 1'b0;
  bit     core_reset_seen = 1'b0;
  int     apb_low_run = 0;
  int     core_reset_count = 0;
  int     apb_reset_count = 0;
  bit     xcheck_on = 1'b0;

  bit          update_running = 1'b0;
  int          update_age = 0;
  int          poses_expected = 0;
  bit          pose_any_ok = 1'b0;
  bit          pose_pending = 1'b0;
  logic [63:0] pose_pending_data;
  logic [63:0] pose_queue [0:63];
  int          pose_write_index = 0;
  int          pose_read_index = 0;
  int          poses_taken = 0;
  int          beam_taken = 0;
  bit          beam_packet_good = 1'b0;
  int          beam_word_position = 0;
  longint      beam_first_word_cycle = 0;
  longint      beam_last_word_cycle = 0;
  longint      ready_fall_cycle = 0;
  logic        ready_before = 1'b0;
  int          irq_hold_cycles = 0;

  // AXI4 slave memory
  logic [127:0] map_memory [0:MAP_BEATS-1];
  logic [31:0]  axi_base = 32'h0;
  bit           axi_check_addresses = 1'b1;
  int           axi_gap_percent = 0;
  int           axi_arready_percent = 100;
  int           axi_fault_kind = 0;
  int           axi_fault_burst = 0;
  int           axi_fault_beat = 0;
  int           axi_random_faults = 0;
  int           axi_bursts = 0;
  int           axi_bursts_after_fault = 0;
  bit           axi_fault_done = 1'b0;
  bit           axi_active = 1'b0;
  bit           axi_faulty = 1'b0;
  logic [31:0]  axi_address;
  int           axi_beat = 0;
  int           axi_length = 16;
  int           axi_bad_beat = -1;
  bit           axi_ar_pending = 1'b0;
  logic [31:0]  axi_ar_pending_address;
  logic         axi_next_arready = 1'b0;
  logic         axi_next_rvalid = 1'b0;
  logic         axi_next_rlast = 1'b0;
  logic [1:0]   axi_next_rresp = 2'b00;
  logic [127:0] axi_next_rdata = 128'h0;

  // Check the core-domain ports
  always @(posedge clk) begin : core_monitor
    bit beam_take;
    bit pose_take;

    clk_cycle = clk_cycle + 1;

    // Track the core reset
    // Ports must be 0 from the fifth edge after rst_n falls until two edges after it rises.
    if (!rst_n) begin
      core_low_run = core_low_run + 1;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0)
        core_last_low_run = core_low_run;
      core_low_run = 0;
      if (core_high_run < 1000000)
        core_high_run = core_high_run + 1;
    end
    core_quiet = (!rst_n && core_low_run >= 5) || (rst_n && core_high_run <= 2 && core_last_low_run >= 5);

    // Check for unknown control outputs
    if (xcheck_on && (core_quiet || rst_n)) begin
      if ($isunknown(s_axis_beam_tready) || $isunknown(m_axi_arvalid) || $isunknown(m_axi_rready) ||
          $isunknown(m_axis_pose_tvalid) || $isunknown(m_axis_pose_tlast) || $isunknown(irq))
        fail($sformatf("unknown control output: beam tready %b arvalid %b rready %b pose tvalid %b tlast %b irq %b",
                       s_axis_beam_tready, m_axi_arvalid, m_axi_rready, m_axis_pose_tvalid,
                       m_axis_pose_tlast, irq));
    end

    // Check the ports held in reset
    if (core_quiet) begin
      if (s_axis_beam_tready !== 1'b0)
        fail("s_axis_beam_tready is not 0 while the core is in reset");
      if (m_axi_arvalid !== 1'b0)
        fail("m_axi_arvalid is not 0 while the core is in reset");
      if (m_axi_rready !== 1'b0)
        fail("m_axi_rready is not 0 while the core is in reset");
      if (m_axis_pose_tvalid !== 1'b0)
        fail("m_axis_pose_tvalid is not 0 while the core is in reset");
      if (irq !== 1'b0)
        fail("irq is not 0 while the core is in reset");
    end

    // Forget updates once the reset has acted
    // Nothing on the streams is judged before the first reset has acted, because a gate-level run
    // starts from random state.
    if (!rst_n && core_low_run == 5) begin
      core_reset_seen = 1'b1;
      update_running = 1'b0;
      poses_expected = 0;
      pose_read_index = pose_write_index;
      beam_packet_good = 1'b0;
      beam_word_position = 0;
    end

    // Check the beam stream against a running update
    beam_take = core_reset_seen && (s_axis_beam_tvalid === 1'b1) && (s_axis_beam_tready === 1'b1);
    pose_take = core_reset_seen && (m_axis_pose_tvalid === 1'b1) && (m_axis_pose_tready === 1'b1);
    if (update_running)
      update_age = update_age + 1;
    if (beam_take && update_running)
      fail("a beam word was taken while an update was running");
    if (update_running && update_age > 1 && s_axis_beam_tready === 1'b1)
      fail("s_axis_beam_tready is 1 while an update is running");
    if (axi_active && rst_n && core_reset_seen && s_axis_beam_tready === 1'b1)
      fail("s_axis_beam_tready is 1 during a map load");
    if (beam_take) begin
      beam_taken = beam_taken + 1;
      if (s_axis_beam_tlast === 1'b1 && beam_packet_good) begin
        update_running = 1'b1;
        update_age = 0;
        poses_expected = poses_expected + 1;
      end
    end

    // Time the first and last words of each packet and the fall of tready
    // A run arms the fall by setting ready_fall_cycle to -1.
    if (beam_take) begin
      if (beam_word_position == 0)
        beam_first_word_cycle = clk_cycle;
      beam_word_position = beam_word_position + 1;
      if (s_axis_beam_tlast === 1'b1) begin
        beam_last_word_cycle = clk_cycle;
        beam_word_position = 0;
      end
    end
    if (ready_fall_cycle < 0 && ready_before === 1'b1 && s_axis_beam_tready !== 1'b1)
      ready_fall_cycle = clk_cycle;
    ready_before = s_axis_beam_tready;

    // Check the pose stream
    if (pose_pending && rst_n && core_low_run == 0) begin
      if (m_axis_pose_tvalid !== 1'b1)
        fail("m_axis_pose_tvalid fell before the beat was taken");
      if (m_axis_pose_tdata !== pose_pending_data)
        fail($sformatf("pose beat changed from %016h to %016h before it was taken", pose_pending_data,
                       m_axis_pose_tdata));
    end
    pose_pending = core_reset_seen && rst_n && (m_axis_pose_tvalid === 1'b1) && (m_axis_pose_tready !== 1'b1);
    pose_pending_data = m_axis_pose_tdata;
    if (pose_take) begin
      if (m_axis_pose_tlast !== 1'b1)
        fail("pose beat taken without tlast");
      if (poses_expected == 0 && !pose_any_ok)
        fail($sformatf("pose beat %016h taken with no update running", m_axis_pose_tdata));
      if (poses_expected > 0)
        poses_expected = poses_expected - 1;
      update_running = 1'b0;
      poses_taken = poses_taken + 1;
      if (!pose_any_ok) begin
        pose_queue[pose_write_index % 64] = m_axis_pose_tdata;
        pose_write_index = pose_write_index + 1;
      end
    end

    // Keep irq at 0 while nothing is enabled
    if (irq_hold_cycles > 0)
      irq_hold_cycles = irq_hold_cycles - 1;
    if (rst_n && core_high_run > 4 && irq_hold_cycles == 0 && !shadow_unknown[REG_IRQ_ENABLE >> 2] &&
        shadow_value[REG_IRQ_ENABLE >> 2] == 32'h0 && irq === 1'b1)
      fail("irq is 1 while IRQ_ENABLE is 0");
  end

  // Check the APB port
  always @(posedge pclk) begin : apb_monitor
    if (!presetn)
      apb_low_run = apb_low_run + 1;
    else
      apb_low_run = 0;
    if (apb_low_run >= 5 && s_apb_pready !== 1'b0)
      fail("s_apb_pready is not 0 while the APB side is in reset");
    if (xcheck_on && (presetn || apb_low_run >= 5) &&
        ($isunknown(s_apb_pready) || $isunknown(s_apb_pslverr)))
      fail($sformatf("unknown APB output: pready %b pslverr %b", s_apb_pready, s_apb_pslverr));
  end

  function automatic logic [127:0] axi_beat_data(input logic [31:0] address, input int beat);
    longint offset;
    logic [31:0] hash;
    offset = longint'((address - axi_base) >> 4) + beat;
    if (offset >= 0 && offset < MAP_BEATS)
      return map_memory[offset];
    hash = (address + 32'(beat) * 32'h10) * 32'h9E37_79B9;
    return {hash, ~hash, hash ^ 32'h5A5A_5A5A, hash + 32'd1};
  endfunction

  task automatic axi_start_load();
    axi_base = shadow_value[REG_MAP_BASE >> 2];
    axi_bursts = 0;
    axi_bursts_after_fault = 0;
    axi_fault_done = 1'b0;
  endtask

  // Serve read bursts
  // The slave shares rst_n, as the interconnect port is reset together with the core.
  always @(posedge clk) begin : axi_slave
    if (!rst_n) begin
      axi_active = 1'b0;
      axi_ar_pending = 1'b0;
      axi_next_arready = 1'b0;
      axi_next_rvalid = 1'b0;
      axi_next_rlast = 1'b0;
      axi_next_rresp = 2'b00;
    end else begin

      // Keep rready up while a burst is owed
      if (axi_active && m_axi_rready !== 1'b1)
        fail("m_axi_rready is 0 while a burst is outstanding");

      // Check the address channel
      if (axi_ar_pending && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== axi_ar_pending_address))
        fail("m_axi_arvalid or m_axi_araddr changed before the burst was accepted");
      axi_ar_pending = (m_axi_arvalid === 1'b1) && (m_axi_arready !== 1'b1);
      axi_ar_pending_address = m_axi_araddr;

      // Accept a burst
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
        if (m_axi_arlen !== 8'd15 || m_axi_arsize !== 3'd4 || m_axi_arburst !== 2'd1)
          fail($sformatf("burst with arlen %0d arsize %0d arburst %0d, expected 15, 4 and 1 (INCR)",
                         m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (axi_check_addresses && m_axi_araddr !== axi_base + 32'(axi_bursts) * 32'd256)
          fail($sformatf("burst %0d of the load reads %08h, expected %08h", axi_bursts, m_axi_araddr,
                         axi_base + 32'(axi_bursts) * 32'd256));
        if (axi_fault_done)
          axi_bursts_after_fault = axi_bursts_after_fault + 1;
        axi_active = 1'b1;
        axi_address = m_axi_araddr;
        axi_beat = 0;
        axi_length = 16;
        axi_bad_beat = -1;
        axi_faulty = 1'b0;
        if (axi_fault_kind != 0 && axi_bursts == axi_fault_burst) begin
          axi_faulty = 1'b1;
          case (axi_fault_kind)
            1: axi_bad_beat = axi_fault_beat;
            2: axi_length = 15;
            default: axi_length = 17;
          endcase
        end else if (axi_random_faults > 0 && random_below(100) < axi_random_faults) begin
          case (random_below(3))
            0: axi_bad_beat = random_below(16);
            1: axi_length = 1 + random_below(15);
            default: axi_length = 17 + random_below(3);
          endcase
        end
        axi_bursts = axi_bursts + 1;
      end

      // Take a data beat
      if (m_axi_rvalid === 1'b1) begin
        if (m_axi_rready !== 1'b1)
          fail("m_axi_rready is 0 during a map load");
        axi_beat = axi_beat + 1;
        if (m_axi_rlast === 1'b1) begin
          axi_active = 1'b0;
          if (axi_faulty)
            axi_fault_done = 1'b1;
        end
      end

      // Choose the next outputs
      axi_next_arready = !axi_active && (axi_arready_percent >= 100 || random_below(100) < axi_arready_percent);
      axi_next_rvalid = 1'b0;
      axi_next_rlast = 1'b0;
      axi_next_rresp = 2'b00;
      if (axi_active && axi_beat < axi_length && (axi_gap_percent == 0 || random_below(100) >= axi_gap_percent)) begin
        axi_next_rvalid = 1'b1;
        axi_next_rdata = axi_beat_data(axi_address, axi_beat);
        axi_next_rlast = (axi_beat == axi_length - 1);
        axi_next_rresp = (axi_beat == axi_bad_beat) ? 2'b10 : 2'b00;
      end
    end
  end

  // Drive the slave outputs
  always @(negedge clk) begin
    m_axi_arready = axi_next_arready;
    m_axi_rvalid = axi_next_rvalid;
    m_axi_rlast = axi_next_rlast;
    m_axi_rresp = axi_next_rresp;
    m_axi_rdata = axi_next_rdata;
  end

  // Drive the pose stream ready
  int pose_ready_percent = 100;

  always @(negedge clk) begin
    if (pose_ready_percent >= 100)
      m_axis_pose_tready = 1'b1;
    else if (pose_ready_percent <= 0)
      m_axis_pose_tready = 1'b0;
    else
      m_axis_pose_tready = random_below(100) < pose_ready_percent;
  end

  // APB master
  int     apb_wait_limit = 64;
  int     apb_last_edges = 0;
  longint apb_start_cycle = 0;
  real    apb_last_start_ns = 0.0;
  real    apb_last_end_ns = 0.0;

  // Requests to the APB master
  // Every access, and its check, is made by the one master process, because Verilator copies a task
  // into each caller and the bench would otherwise grow past what the C++ compiler handles.
  localparam int APB_RAW           = 0;
  localparam int APB_WRITE         = 1;
  localparam int APB_WRITE_REFUSED = 2;
  localparam int APB_READ          = 3;
  localparam int APB_READ_REFUSED  = 4;
  localparam int APB_EXPECT        = 5;

  int          apb_request_kind = APB_RAW;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = 12'h0;
  logic [31:0] apb_request_data = 32'h0;
  logic [31:0] apb_request_expected = 32'h0;
  string       apb_request_text = "";
  logic [31:0] apb_response_data = 32'h0;
  bit          apb_response_slverr = 1'b0;
  bit          apb_response_completed = 1'b0;
  int          apb_requests = 0;
  int          apb_responses = 0;
  bit          apb_trace = 1'b0;

  task automatic apb_request(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input string text);
    apb_request_kind = kind;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_expected = expected;
    apb_request_text = text;
    apb_requests = apb_requests + 1;
    wait (apb_responses == apb_requests);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    apb_request(APB_RAW, write, address, wdata, 32'h0, "");
    rdata = apb_response_data;
    slverr = apb_response_slverr;
    completed = apb_response_completed;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_request(APB_WRITE, 1'b1, address, data, 32'h0, "");
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    apb_request(APB_WRITE_REFUSED, 1'b1, address, data, 32'h0, why);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_request(APB_READ, 1'b0, address, 32'h0, 32'h0, "");
    data = apb_response_data;
  endtask

  task automatic apb_read_refused(input logic [11:0] address, input string why);
    apb_request(APB_READ_REFUSED, 1'b0, address, 32'h0, 32'h0, why);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string where);
    apb_request(APB_EXPECT, 1'b0, address, 32'h0, expected, where);
  endtask

  // Carry out one APB transfer for the master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int edges;
    apb_response_data = 32'h0;
    apb_response_slverr = 1'b0;
    apb_response_completed = 1'b0;

    // Start the setup phase
    @(negedge pclk);
    if (!presetn)
      return;
    apb_start_cycle = clk_cycle;
    s_apb_psel = 1'b1;
    s_apb_penable = 1'b0;
    s_apb_pwrite = write;
    s_apb_paddr = address;
    s_apb_pwdata = write ? data : random_next();
    apb_last_start_ns = $realtime;
    if (write && address == REG_IRQ_ENABLE)
      irq_hold_cycles = 1000000;

    // Wait for pready in the access phase
    edges = 0;
    while (!apb_response_completed) begin
      @(posedge pclk);
      edges = edges + 1;
      if (!presetn)
        break;
      if (edges == 1) begin
        @(negedge pclk);
        if (!presetn)
          break;
        s_apb_penable = 1'b1;
      end else if (s_apb_pready === 1'b1) begin
        apb_response_completed = 1'b1;
        apb_response_data = s_apb_prdata;
        apb_response_slverr = s_apb_pslverr;
      end else if (edges > apb_wait_limit) begin
        fail($sformatf("APB %s of %s did not end within %0d pclk cycles", write ? "write" : "read",
                       register_name(address), apb_wait_limit));
      end
    end
    apb_last_edges = edges;
    apb_last_end_ns = $realtime;
    if (write && address == REG_IRQ_ENABLE)
      irq_hold_cycles = 16;

    // Check the read data of writes and refused accesses
    if (apb_response_completed && (write || apb_response_slverr) && s_apb_prdata !== 32'h0)
      fail($sformatf("s_apb_prdata is %08h on a %s of %s, expected 0", s_apb_prdata,
                     apb_response_slverr ? "refused access" : "write", register_name(address)));

    // Return to idle
    if (apb_response_completed)
      @(negedge pclk);
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
  endtask

  // Make APB accesses and check them
  initial begin : apb_master
    int resets;
    string access;
    string outcome;
    forever begin
      wait (apb_requests != apb_responses);
      resets = core_reset_count;
      apb_transfer(apb_request_write, apb_request_address, apb_request_data);
      access = $sformatf("read of %s", register_name(apb_request_address));
      if (apb_request_write)
        access = $sformatf("write of %08h to %s", apb_request_data, register_name(apb_request_address));
      if (apb_trace) begin
        outcome = apb_response_slverr ? "pslverr" : "done";
        if (!apb_response_completed)
          outcome = "cut";
        $display("%12.1f ns  apb %s: %s, data %08h", $realtime, access, outcome, apb_response_data);
      end
      if (apb_request_kind != APB_RAW && !apb_response_completed)
        fail({access, " was cut by an APB reset"});
      case (apb_request_kind)
        APB_WRITE: begin
          if (apb_response_slverr)
            fail({access, " ended with pslverr"});
          if (resets == core_reset_count)
            shadow_write(apb_request_address, apb_request_data);
        end
        APB_READ, APB_EXPECT: begin
          if (apb_response_slverr)
            fail({access, " ended with pslverr"});
          if (apb_request_kind == APB_EXPECT && apb_response_data !== apb_request_expected)
            fail($sformatf("%s reads %08h, expected %08h (%s)", register_name(apb_request_address),
                           apb_response_data, apb_request_expected, apb_request_text));
        end
        APB_WRITE_REFUSED, APB_READ_REFUSED: begin
          if (!apb_response_slverr)
            fail({access, " ended without pslverr (", apb_request_text, ")"});
        end
        default: ;
      endcase
      apb_responses = apb_requests;
    end
  end

  // Read, retrying accesses that an APB reset cut
  task automatic apb_read_retry(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit completed;
    int tries;
    for (tries = 0; tries < 20; tries++) begin
      apb_access(1'b0, address, 32'h0, data, slverr, completed);
      if (completed) begin
        if (slverr)
          fail($sformatf("read of %s ended with pslverr", register_name(address)));
        return;
      end
      wait (presetn === 1'b1);
    end
    fail($sformatf("read of %s was cut 20 times", register_name(address)));
  endtask

  // Wait until the core side answers again
  task automatic wait_core_ready();
    logic [31:0] data;
    bit slverr;
    bit completed;
    int tries;
    for (tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, REG_ID, 32'h0, data, slverr, completed);
      if (completed && !slverr) begin
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
        return;
      end
    end
    fail("APB accesses still end with pslverr 40 accesses after the core reset");
  endtask

  // Poll IRQ_STATUS
  logic [31:0] irq_status_seen = 32'h0;

  task automatic wait_irq(input logic [31:0] bits, input longint limit_cycles, output logic [31:0] status);
    longint start;
    start = clk_cycle;
    forever begin
      apb_read_retry(REG_IRQ_STATUS, status);
      irq_status_seen = irq_status_seen | status;
      if ((status & bits) != 32'h0)
        return;
      if (clk_cycle - start > limit_cycles)
        fail($sformatf("IRQ_STATUS stayed at %02h for %0d cycles, waiting for bits %02h", status,
                       limit_cycles, bits));
    end
  endtask

  // Compare every setting with the expected values
  task automatic check_settings(input string where);
    logic [31:0] data;
    logic [11:0] address;
    int index;
    for (index = 0; index < register_span; index++) begin
      address = 12'(index * 4);
      if (register_kind(address) != KIND_RW)
        continue;
      apb_read(address, data);
      if (shadow_unknown[index]) begin
        shadow_value[index] = data;
        shadow_unknown[index] = 1'b0;
      end else if (data !== shadow_value[index]) begin
        fail($sformatf("%s reads %08h, expected %08h (%s)", register_name(address), data,
                       shadow_value[index], where));
      end
    end
  endtask

  // Beam stream master
  logic [31:0] beam_words [0:255];
  int          beam_length = PACKET_WORDS;
  int          beam_last_index = PACKET_WORDS - 1;
  bit          beam_good = 1'b0;
  bit          beam_sending = 1'b0;
  bit          beam_abort_on_reset = 1'b1;
  bit          beam_abandon = 1'b0;
  int          beam_gap_percent = 0;
  int          beam_pause_at = -1;
  int          beam_offer_index = -1;
  longint      beam_offer_cycle = 0;
  longint      beam_wait_limit = 8000000;

  task automatic beam_send();
    int index;
    longint waited;
    bit taken;
    beam_sending = 1'b1;
    for (index = 0; index < beam_length; index++) begin

      // Insert gaps and pauses
      @(negedge clk);
      while (beam_pause_at == index || (beam_offer_index == index && clk_cycle + 1 < beam_offer_cycle) ||
             (beam_gap_percent > 0 && random_below(100) < beam_gap_percent)) begin
        s_axis_beam_tvalid = 1'b0;
        s_axis_beam_tlast = 1'b0;
        @(negedge clk);
      end

      // Offer the word
      s_axis_beam_tvalid = 1'b1;
      s_axis_beam_tdata = beam_words[index];
      s_axis_beam_tlast = (index == beam_last_index);
      if (index == 0)
        beam_packet_good = beam_good;

      // Wait for the handshake
      taken = 1'b0;
      waited = 0;
      while (!taken) begin
        @(posedge clk);
        if (s_axis_beam_tready === 1'b1) begin
          taken = 1'b1;
        end else if ((!rst_n && beam_abort_on_reset) || beam_abandon) begin
          @(negedge clk);
          s_axis_beam_tvalid = 1'b0;
          s_axis_beam_tlast = 1'b0;
          beam_sending = 1'b0;
          return;
        end else begin
          waited = waited + 1;
          if (waited > beam_wait_limit)
            fail($sformatf("beam word %0d was not taken within %0d cycles", index, beam_wait_limit));
        end
      end
    end

    // Release the stream
    @(negedge clk);
    s_axis_beam_tvalid = 1'b0;
    s_axis_beam_tlast = 1'b0;
    beam_sending = 1'b0;
  endtask

  task automatic beam_start();
    fork
      beam_send();
    join_none
  endtask

  task automatic beam_wait_idle(input longint limit_cycles);
    longint start;
    start = clk_cycle;
    while (beam_sending) begin
      @(posedge clk);
      if (clk_cycle - start > limit_cycles)
        fail($sformatf("the beam packet was not taken within %0d cycles", limit_cycles));
    end
  endtask

  task automatic load_junk_packet(input int length);
    int index;
    for (index = 0; index < length; index++)
      beam_words[index] = random_next();
    beam_length = length;
    beam_last_index = length - 1;
    beam_good = 1'b0;
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    core_reset_count = core_reset_count + 1;
    shadow_reset();
    #(cycles * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    presetn = 1'b0;
    apb_reset_count = apb_reset_count + 1;
    s_apb_psel = 1'b0;
    s_apb_penable = 1'b0;
    #(cycles * pclk_period_ns);
    presetn = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      apb_reset(APB_RESET_CYCLES);
    join
  endtask

  // Reset the core at a point away from the clock edges and wait for the APB side
  task automatic fresh_start();
    @(negedge clk);
    #(clk_period_ns * 0.2);
    core_reset(CORE_RESET_CYCLES + 4);
    wait_core_ready();
  endtask

  // Check the ports in the first cycle after a core reset
  // A packet left on the stream, or a junk one offered now, must wait for CONTROL.ENABLE and then
  // fail as a packet before Init.
  task automatic after_core_reset(input bit packet_waiting);
    logic [31:0] data;
    logic [31:0] status;
    bit slverr;
    bit completed;
    int taken_before;
    pose_ready_percent = 100;
    pose_any_ok = 1'b0;
    taken_before = beam_taken;
    if (!packet_waiting) begin
      load_junk_packet(PACKET_WORDS);
      beam_start();
    end

    // Read ID in the first cycle
    apb_access(1'b0, REG_ID, 32'h0, data, slverr, completed);
    if (!completed)
      fail("first APB access after the core reset was cut");
    if (!slverr && data !== ID_VALUE)
      fail($sformatf("first read of ID after the core reset returned %08h", data));
    wait_core_ready();

    // Check the state left by the reset
    check_settings("after a core reset");
    apb_expect(REG_STATUS, 32'h0, "after a core reset");
    apb_expect(REG_IRQ_STATUS, 32'h0, "after a core reset");
    apb_expect(REG_UPDATE_COUNT, 32'h0, "after a core reset");
    if (revision == 1) begin
      apb_expect(REG_SHORT_SUM, 32'h0, "after a core reset");
      apb_expect(REG_SHORT_MAX, 32'h0, "after a core reset");
    end
    if (beam_taken != taken_before)
      fail("a beam word was taken after the core reset while CONTROL.ENABLE was 0");

    // Drain the waiting packet
    apb_write(REG_CONTROL, 32'h1);
    beam_wait_idle(100000);
    wait_irq(IRQ_PACKET_ERROR | IRQ_UPDATE_DONE, 100000, status);
    if (status != IRQ_PACKET_ERROR)
      fail($sformatf("a packet before Init left IRQ_STATUS at %02h, expected only the packet error", status));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_write(REG_CONTROL, 32'h0);
    apb_expect(REG_STATUS, 32'h0, "after a packet before Init");
    apb_expect(REG_UPDATE_COUNT, 32'h0, "after a packet before Init");
  endtask

  // Test cases
  string       case_name = "";
  int          op_count = 0;
  int          op_kind [0:MAX_OPS-1];
  logic [31:0] op_address [0:MAX_OPS-1];
  logic [63:0] op_data [0:MAX_OPS-1];
  int          op_line [0:MAX_OPS-1];
  string       op_comment [0:MAX_OPS-1];
  logic [31:0] packet_memory [0:MAX_PACKETS*PACKET_WORDS-1];
  int          packet_count = 0;
  int          case_cycles_max = 0;
  int          case_poses = 0;
  logic [31:0] irq_fail_bits = IRQ_MAP_ERROR | IRQ_PACKET_ERROR;
  longint      command_limit = 400000;
  longint      pose_limit = 4000000;
  real         first_packet_ns = 0.0;
  real         last_pose_ns = 0.0;
  bit          statistics_each_update = 1'b0;
  bit          shift_after_init = 1'b0;

  task automatic read_case(input string name);
    string path;
    string line;
    string word;
    int fd;
    int fields;
    int line_number;
    int index;
    logic [127:0] beat;
    logic [31:0] address;
    logic [63:0] data;

    // Read the map
    case_name = name;
    path = {case_root, "/", name, "/map.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    index = 0;
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%h", beat) != 1)
        continue;
      if (index >= MAP_BEATS)
        fail($sformatf("%s has more than %0d beats", path, MAP_BEATS));
      map_memory[index] = beat;
      index = index + 1;
    end
    $fclose(fd);
    if (index != MAP_BEATS)
      fail($sformatf("%s has %0d beats, expected %0d", path, index, MAP_BEATS));

    // Read the operations
    path = {case_root, "/", name, "/ops.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    op_count = 0;
    packet_count = 0;
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number = line_number + 1;
      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (op_count >= MAX_OPS)
        fail($sformatf("%s has more than %0d operations", path, MAX_OPS));
      op_line[op_count] = line_number;
      op_address[op_count] = 32'h0;
      op_data[op_count] = 64'h0;
      if (word.substr(0, 0) == "#") begin
        op_kind[op_count] = OP_COMMENT;
        if (line.substr(line.len() - 1, line.len() - 1) == "\n")
          op_comment[op_count] = line.substr(0, line.len() - 2);
        else
          op_comment[op_count] = line;
      end else if (word == "write" || word == "read") begin
        op_kind[op_count] = (word == "write") ? OP_WRITE : OP_READ;
        fields = $sscanf(line, "%s %h %h", word, address, data);
        if (fields != 3)
          fail($sformatf("%s line %0d: cannot read the %s", path, line_number, word));
        op_address[op_count] = address;
        op_data[op_count] = data;
      end else if (word == "command" || word == "pose") begin
        op_kind[op_count] = (word == "command") ? OP_COMMAND : OP_POSE;
        fields = $sscanf(line, "%s %h", word, data);
        if (fields != 2)
          fail($sformatf("%s line %0d: cannot read the %s", path, line_number, word));
        op_data[op_count] = data;
      end else if (word == "cycles_max") begin
        op_kind[op_count] = OP_CYCLES;
        fields = $sscanf(line, "%s %d", word, data);
        if (fields != 2)
          fail($sformatf("%s line %0d: cannot read cycles_max", path, line_number));
        op_data[op_count] = data;
      end else if (word == "packet") begin
        if (packet_count >= MAX_PACKETS)
          fail($sformatf("%s has more than %0d packets", path, MAX_PACKETS));
        op_kind[op_count] = OP_PACKET;
        op_data[op_count] = packet_count;
        for (index = 0; index < PACKET_WORDS; index++) begin
          if ($fgets(line, fd) == 0 || $sscanf(line, "%h", address) != 1)
            fail($sformatf("%s line %0d: packet has fewer than %0d words", path, line_number, PACKET_WORDS));
          line_number = line_number + 1;
          packet_memory[packet_count * PACKET_WORDS + index] = address;
        end
        packet_count = packet_count + 1;
      end else begin
        fail($sformatf("%s line %0d: unknown operation %s", path, line_number, word));
      end
      op_count = op_count + 1;
    end
    $fclose(fd);
    case_poses = 0;
    case_cycles_max = 0;
    progress($sformatf("case %s: %0d operations, %0d packets", name, op_count, packet_count));
  endtask

  function automatic int find_op(input int kind, input int occurrence);
    int index;
    int seen;
    seen = 0;
    for (index = 0; index < op_count; index++) begin
      if (op_kind[index] == kind) begin
        if (seen == occurrence)
          return index;
        seen = seen + 1;
      end
    end
    return -1;
  endfunction

  function automatic string pose_text(input logic [63:0] pose);
    return $sformatf("%016h (x %05h y %05h heading %04h count %02h)", pose, pose[19:0], pose[39:20],
                     pose[55:40], pose[63:56]);
  endfunction

  // Run a command and wait for its completion bit
  task automatic run_command(input logic [1:0] code, input string where);
    logic [31:0] status;
    logic [31:0] done_bit;
    done_bit = (code == 2'd1) ? IRQ_MAP_DONE : IRQ_COMMAND_DONE;
    if (code == 2'd1)
      axi_start_load();
    apb_write(REG_COMMAND, {30'h0, code});
    wait_irq(done_bit | IRQ_MAP_ERROR | IRQ_PACKET_ERROR, command_limit, status);
    if ((status & IRQ_MAP_ERROR) != 32'h0)
      fail($sformatf("command %0d ended with the map error, IRQ_STATUS %02h (%s)", code, status, where));
    if ((status & irq_fail_bits) != 32'h0)
      fail($sformatf("command %0d ended with IRQ_STATUS %02h (%s)", code, status, where));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_read(REG_STATUS, status);
    if ((status & STATUS_BUSY) != 32'h0)
      fail($sformatf("STATUS.BUSY is still 1 after command %0d completed (%s)", code, where));
    if (code == 2'd1 && (status & STATUS_MAP_VALID) == 32'h0)
      fail($sformatf("STATUS.MAP_VALID is 0 after a clean load (%s)", where));
    if (code == 2'd2 && (status & STATUS_INITIALIZED) == 32'h0)
      fail($sformatf("STATUS.INITIALIZED is 0 after Init (%s)", where));
  endtask

  // Send one packet of the case
  task automatic send_case_packet(input int packet);
    int index;
    for (index = 0; index < PACKET_WORDS; index++)
      beam_words[index] = packet_memory[packet * PACKET_WORDS + index];
    beam_length = PACKET_WORDS;
    beam_last_index = PACKET_WORDS - 1;
    beam_good = 1'b1;
    if (first_packet_ns == 0.0)
      first_packet_ns = $realtime;
    beam_send();
  endtask

  // Take the next pose and compare it
  task automatic expect_pose(input logic [63:0] expected, input string where);
    logic [63:0] pose;
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    while (pose_read_index == pose_write_index) begin
      @(posedge clk);
      if (clk_cycle - start > pose_limit)
        fail($sformatf("no pose beat within %0d cycles (%s)", pose_limit, where));
    end
    pose = pose_queue[pose_read_index % 64];
    pose_read_index = pose_read_index + 1;
    case_poses = case_poses + 1;
    last_pose_ns = $realtime;
    if (pose !== expected)
      fail($sformatf("pose %0d is %s, expected %s (%s)", case_poses, pose_text(pose), pose_text(expected), where));
    wait_irq(IRQ_UPDATE_DONE | irq_fail_bits, command_limit, status);
    if ((status & irq_fail_bits) != 32'h0)
      fail($sformatf("IRQ_STATUS is %02h after an update (%s)", status, where));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // Shift every particle by zero cells
  // This moves no particle but makes the other bank current, so the case's poses still hold while
  // every later pass reads and writes the banks the other way round.
  task automatic shift_in_place(input string where);
    logic [31:0] shift_x;
    logic [31:0] shift_y;
    shift_x = shadow_value[REG_SHIFT_X >> 2];
    shift_y = shadow_value[REG_SHIFT_Y >> 2];
    $display("%12.1f ns  %s: Shift by zero cells after Init", $realtime, case_name);
    apb_write(REG_SHIFT_X, 32'h0);
    apb_write(REG_SHIFT_Y, 32'h0);
    run_command(2'd3, {where, ", Shift by zero cells"});
    apb_write(REG_SHIFT_X, shift_x);
    apb_write(REG_SHIFT_Y, shift_y);
  endtask

  task automatic execute_op(input int index);
    string where;
    where = $sformatf("case %s line %0d", case_name, op_line[index]);
    case (op_kind[index])
      OP_COMMENT: begin
        bench_phase = {"case ", case_name, ": ", op_comment[index]};
        $display("%12.1f ns  %s: %s", $realtime, case_name, op_comment[index]);
      end
      OP_WRITE:
        apb_write(op_address[index][11:0], op_data[index][31:0]);
      OP_READ:
        apb_expect(op_address[index][11:0], op_data[index][31:0], where);
      OP_COMMAND: begin
        run_command(op_data[index][1:0], where);
        if (op_data[index][1:0] == 2'd2 && shift_after_init)
          shift_in_place(where);
      end
      OP_PACKET:
        send_case_packet(int'(op_data[index]));
      OP_POSE: begin
        expect_pose(op_data[index], where);
        $display("%12.1f ns  %s: pose %0d matches %s", $realtime, case_name, case_poses, pose_text(op_data[index]));
        if (statistics_each_update)
          check_statistics();
      end
      OP_CYCLES:
        case_cycles_max = int'(op_data[index]);
      default:
        fail("unknown operation");
    endcase
  endtask

  // Requests to the case runner
  string case_request_name = "";
  int    case_request_first = 0;
  int    case_request_last = 0;
  int    case_requests = 0;
  int    case_responses = 0;

  task automatic load_case(input string name);
    case_request_name = name;
    case_requests = case_requests + 1;
    wait (case_responses == case_requests);
  endtask

  task automatic run_ops(input int first, input int last);
    case_request_name = "";
    case_request_first = first;
    case_request_last = last;
    case_requests = case_requests + 1;
    wait (case_responses == case_requests);
  endtask

  // Load cases and carry out their operations
  initial begin : case_runner
    int index;
    forever begin
      wait (case_requests != case_responses);
      if (case_request_name != "")
        read_case(case_request_name);
      else
        for (index = case_request_first; index < case_request_last && index < op_count; index++)
          execute_op(index);
      case_responses = case_requests;
    end
  end

  // Run a whole case from reset values
  task automatic run_case(input string name);
    load_case(name);
    run_ops(0, op_count);
    finish_case();
  endtask

  task automatic finish_case();
    logic [31:0] data;
    repeat (20) @(posedge clk);
    if (pose_read_index != pose_write_index)
      fail($sformatf("case %s left %0d pose beats unchecked", case_name, pose_write_index - pose_read_index));
    if (poses_expected != 0)
      fail($sformatf("case %s left %0d updates without a pose beat", case_name, poses_expected));
    apb_read(REG_UPDATE_COUNT, data);
    progress($sformatf("case %s passed: %0d poses, UPDATE_COUNT %0d", case_name, case_poses, data));
  endtask

  // Check the cluster counters of the last update
  // A marcher can wait for a tile or lose arbitration at most once a cycle, so counters 1 and 2 are
  // bounded by the marchers times the scoring cycles of counter 0.
  task automatic check_statistics();
    logic [31:0] score;
    logic [31:0] caps;
    logic [31:0] cycles;
    logic [31:0] waits;
    logic [31:0] losses;
    longint bound;
    int cluster;
    int counter;
    int particles;
    particles = 1 << shadow_value[REG_LOG2_N >> 2];
    apb_read(REG_SCORE_CYCLES, score);
    if (score == 32'h0)
      fail("SCORE_CYCLES is 0 after an update");
    apb_read(REG_CAPS, caps);
    for (cluster = 0; cluster < 4; cluster++) begin
      apb_write(REG_STAT_SELECT, 32'(cluster * 16 + 3));
      apb_expect(REG_STAT_DATA, 32'(64 * particles), $sformatf("beams scored in cluster %0d", cluster));
      apb_write(REG_STAT_SELECT, 32'(cluster * 16));
      apb_read(REG_STAT_DATA, cycles);
      if (cycles == 32'h0 || cycles > score + 32'd4)
        fail($sformatf("cluster %0d counts %0d scoring cycles against SCORE_CYCLES %0d", cluster, cycles, score));

      // Bound the stall and arbitration counters
      bound = longint'(caps[3:0]) * longint'(cycles);
      apb_write(REG_STAT_SELECT, 32'(cluster * 16 + 1));
      apb_read(REG_STAT_DATA, waits);
      if (longint'(waits) > bound)
        fail($sformatf("cluster %0d counts %0d cycles without a tile, above %0d marchers x %0d cycles", cluster,
                       waits, caps[3:0], cycles));
      apb_write(REG_STAT_SELECT, 32'(cluster * 16 + 2));
      apb_read(REG_STAT_DATA, losses);
      if (longint'(losses) > bound)
        fail($sformatf("cluster %0d counts %0d lost map requests, above %0d marchers x %0d cycles", cluster,
                       losses, caps[3:0], cycles));
      $display("%12.1f ns  cluster %0d: %0d scoring cycles, %0d cycles without a tile, %0d lost map requests, %0d beams",
               $realtime, cluster, cycles, waits, losses, 64 * particles);

      counter = 4 + random_below(12);
      apb_write(REG_STAT_SELECT, 32'(cluster * 16 + counter));
      apb_expect(REG_STAT_DATA, 32'h0, $sformatf("counter %0d of cluster %0d", counter, cluster));
    end
    apb_write(REG_STAT_SELECT, 32'h0);
  endtask

  // Read every register at its reset value
  task automatic check_reset_values(input string where);
    logic [31:0] caps;
    apb_expect(REG_ID, ID_VALUE, where);
    apb_read(REG_CAPS, caps);
    if (caps[31:12] != 20'h0 || caps[11:8] != 4'd4 || caps[7:4] > 4'd1 || caps[3:0] < 4'd3 || caps[3:0] > 4'd6)
      fail($sformatf("CAPS reads %08h: expected 4 clusters, revision 0 or 1 and 3 to 6 marchers", caps));
    if (revision >= 0 && caps[7:4] != 4'(revision))
      fail($sformatf("CAPS reads %08h: expected revision %0d", caps, revision));
    if (revision == 1) begin
      apb_expect(REG_SHORT_SUM, 32'h0, where);
      apb_expect(REG_SHORT_MAX, 32'h0, where);
    end
    apb_expect(REG_STATUS, 32'h0, where);
    apb_expect(REG_IRQ_STATUS, 32'h0, where);
    apb_expect(REG_UPDATE_COUNT, 32'h0, where);
    apb_expect(REG_SCORE_CYCLES, 32'h0, where);
    apb_expect(REG_STAT_DATA, 32'h0, where);
    check_settings(where);
  endtask

  // Random traffic
  bit random_on = 1'b0;
  bit random_apb_running = 1'b0;
  bit random_beam_running = 1'b0;

  task automatic random_apb_traffic();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit write;
    bit slverr;
    bit completed;
    int choice;
    int resets;
    while (random_on) begin
      choice = random_below(16);
      write = 1'b1;
      data = random_next();
      if (choice < 6) begin
        write = 1'b0;
        address = 12'(random_below(register_span) * 4);
      end else if (choice == 6) begin
        write = 1'b0;
        address = 12'(random_next());
      end else if (choice < 11) begin
        address = 12'(random_below(register_span) * 4);
        if (register_kind(address) != KIND_RW)
          address = REG_SEED;
        if (address == REG_LOG2_N)
          data = (random_below(4) == 0) ? 32'(9 + random_below(7)) : 32'(random_below(3));
      end else if (choice == 11) begin
        address = REG_COMMAND;
        data = (random_below(4) == 0) ? random_next() : 32'(random_below(4));
      end else if (choice == 12) begin
        address = REG_IRQ_STATUS;
        data = IRQ_ALL;
      end else if (choice == 13) begin
        address = REG_CONTROL;
        data = 32'h1;
      end else if (choice == 14) begin
        address = 12'(random_next());
        if (register_kind(address) != KIND_NONE)
          address = REG_UPDATE_COUNT;
      end else begin
        address = (random_below(2) == 0) ? REG_DIR_LO : REG_DIR_HI;
      end

      // Make the access and keep the expected settings
      resets = core_reset_count;
      apb_access(write, address, data, rdata, slverr, completed);
      if (write) begin
        if (!completed)
          shadow_lose(address);
        else if (!slverr && resets == core_reset_count)
          shadow_write(address, data);
      end
      if (completed && !slverr && (register_kind(address) == KIND_NONE || (write && write_must_fail(address, data))))
        fail($sformatf("%s of %08h to %s ended without pslverr", write ? "write" : "read", data,
                       register_name(address)));
      repeat (random_below(3))
        @(posedge pclk);
    end
    random_apb_running = 1'b0;
  endtask

  task automatic random_beam_traffic();
    while (random_on) begin
      load_junk_packet((random_below(3) == 0) ? PACKET_WORDS : 1 + random_below(80));
      beam_send();
      repeat (random_below(20))
        @(posedge clk);
    end
    random_beam_running = 1'b0;
  endtask

  task automatic start_random_traffic();
    random_on = 1'b1;
    random_apb_running = 1'b1;
    random_beam_running = 1'b1;
    pose_any_ok = 1'b1;
    pose_ready_percent = 50;
    beam_gap_percent = 20;
    axi_check_addresses = 1'b0;
    axi_gap_percent = 20;
    axi_arready_percent = 60;
    axi_random_faults = 5;
    fork
      random_apb_traffic();
      random_beam_traffic();
    join_none
  endtask

  task automatic stop_random_traffic();
    random_on = 1'b0;
    beam_abandon = 1'b1;
    wait (!random_apb_running && !random_beam_running);
    beam_abandon = 1'b0;
    beam_gap_percent = 0;
    axi_check_addresses = 1'b1;
    axi_gap_percent = 0;
    axi_arready_percent = 100;
    axi_random_faults = 0;
  endtask

  // Run: model comparison at 1, 8, 16 and 256 particles a cluster
  // R3 model comparison at n = 1, 16 and 256
  // A Shift by zero cells after Init in update_n16 swaps which bank each later pass reads
  task automatic test_updates();
    string names [0:3];
    int index;
    names[0] = "update_n1";
    names[1] = "update_n16";
    names[2] = "update_n256";
    names[3] = "sensitive";
    statistics_each_update = 1'b1;
    for (index = 0; index < 4; index++) begin
      fresh_start();
      shift_after_init = (names[index] == "update_n16");
      run_case(names[index]);
    end
    shift_after_init = 1'b0;
  endtask

  // Run: feature cases under back-pressure on every stream
  // R2 reload with Shift and saturation at the edge (shift_edge)
  // R3 equal weights keep every particle (equal_weights)
  // R6 rays along both axes (rays)
  // R10 pose heading near 0 and 180 degrees (rays, update cases)
  // R13 all weight on the last particle of cluster 3 (last_weight)
  // Direction-table steps of 128 cells and more (table)
  // Rays long enough that each marcher holds a waiting beam, from particles in different cells (long_rays)
  task automatic test_cases();
    string names [0:7];
    int index;
    names[0] = "smoke";
    names[1] = "rays";
    names[2] = "shift_edge";
    names[3] = "seeds";
    names[4] = "equal_weights";
    names[5] = "last_weight";
    names[6] = "table";
    names[7] = "long_rays";
    beam_gap_percent = 30;
    pose_ready_percent = 40;
    axi_gap_percent = 25;
    axi_arready_percent = 50;
    for (index = 0; index < 8; index++) begin
      fresh_start();
      run_case(names[index]);
    end
  endtask

  // Run: sustained workload for the throughput figure and power, then the pose-sensitive cases
  // R4 throughput at the chosen marcher count
  // Revision 1 runs final_workload, the same window, particles and rays with the range noise on.
  task automatic test_workload();
    logic [31:0] score;
    logic [31:0] log2_n;
    logic [31:0] caps;
    logic [31:0] short_sum;
    logic [31:0] short_max;
    int particles;
    int particle_cycles;
    statistics_each_update = 1'b1;
    fresh_start();
    if (revision == 1)
      run_case("final_workload");
    else
      run_case("workload");
    apb_read(REG_SCORE_CYCLES, score);
    apb_read(REG_LOG2_N, log2_n);
    apb_read(REG_CAPS, caps);
    particles = 1 << log2_n[3:0];
    if (particles != 16)
      $display("note: the workload runs %0d particles a cluster, not 16", particles);
    particle_cycles = (int'(score) + particles - 1) / particles;
    $display("FIGURE workload_start_ns %0d", int'(first_packet_ns));
    $display("FIGURE workload_end_ns %0d", int'(last_pose_ns));
    $display("FIGURE particle_cycles %0d", particle_cycles);
    $display("FIGURE marchers %0d", caps[3:0]);
    if (case_cycles_max > 0 && particle_cycles > case_cycles_max)
      $display("note: %0d scoring cycles a particle is above the case's cycles_max of %0d", particle_cycles,
               case_cycles_max);

    // Report the short readings, which the case has compared with the model
    if (revision == 1) begin
      apb_read(REG_SHORT_SUM, short_sum);
      apb_read(REG_SHORT_MAX, short_max);
      progress($sformatf("workload counted %0d short readings, at most %0d for one particle", short_sum,
                         short_max));
    end

    // Check the poses of the sensitive cases after the figures
    // The cluster's own sign-off runs only this entry, so a fault in one cluster must show here.
    progress("workload figures taken, now the cases whose poses follow every particle");
    fresh_start();
    run_case("sensitive");
    fresh_start();
    run_case("update_n256");
    fresh_start();
    run_case("table");
  endtask

  // Run: register map, reset values and accesses during a long core reset
  task automatic test_registers();
    logic [11:0] refused [0:14];
    logic [11:0] revision_refused [0:7] = '{12'h0D0, 12'h0D4, 12'h0E8, 12'h0FC, 12'h070, 12'h081, 12'h0C2, 12'h0CB};
    logic [11:0] read_only [0:5];
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] caps;
    logic [31:0] low_word;
    int index;
    int count;
    int first_edges;
    bit slverr;
    bit completed;

    // Check the reset values
    progress("register reset values");
    check_reset_values("after power-on reset");
    apb_read(REG_CAPS, caps);

    // Refuse unmapped and misaligned offsets
    progress("unmapped and misaligned offsets");
    refused[0] = 12'h070;
    refused[1] = 12'h074;
    refused[2] = 12'h07C;
    refused[3] = 12'h100;
    refused[4] = 12'h400;
    refused[5] = 12'hFFC;
    refused[6] = 12'h001;
    refused[7] = 12'h002;
    refused[8] = 12'h003;
    refused[9] = 12'h009;
    refused[10] = 12'h026;
    refused[11] = 12'h05F;
    refused[12] = 12'h080;
    refused[13] = 12'h0A0;
    refused[14] = 12'h0FC;
    count = (caps[7:4] == 4'd0) ? 15 : 12;
    for (index = 0; index < count; index++) begin
      apb_read_refused(refused[index], "not in the register map");
      apb_write_refused(refused[index], 32'hFFFF_FFFF, "not in the register map");
    end
    if (revision == 1)
      foreach (revision_refused[index]) begin
        apb_read_refused(revision_refused[index], "not in the revision's register map");
        apb_write_refused(revision_refused[index], 32'hFFFF_FFFF, "not in the revision's register map");
      end
    check_settings("after refused accesses");

    // Refuse writes to read-only registers
    progress("read-only registers");
    read_only[0] = REG_ID;
    read_only[1] = REG_CAPS;
    read_only[2] = REG_STATUS;
    read_only[3] = REG_UPDATE_COUNT;
    read_only[4] = REG_SCORE_CYCLES;
    read_only[5] = REG_STAT_DATA;
    for (index = 0; index < 6; index++)
      apb_write_refused(read_only[index], 32'hFFFF_FFFF, "read-only register");
    if (revision == 1) begin
      apb_write_refused(REG_SHORT_SUM, 32'hFFFF_FFFF, "read-only register");
      apb_write_refused(REG_SHORT_MAX, 32'hFFFF_FFFF, "read-only register");
      apb_expect(REG_SHORT_SUM, 32'h0, "after a write to a read-only register");
      apb_expect(REG_SHORT_MAX, 32'h0, "after a write to a read-only register");
    end
    apb_expect(REG_ID, ID_VALUE, "after a write to a read-only register");
    apb_expect(REG_CAPS, caps, "after a write to a read-only register");
    apb_expect(REG_STATUS, 32'h0, "after a write to a read-only register");
    apb_expect(REG_UPDATE_COUNT, 32'h0, "after a write to a read-only register");
    apb_expect(REG_SCORE_CYCLES, 32'h0, "after a write to a read-only register");

    // Refuse unsupported values
    progress("unsupported values");
    apb_write_refused(REG_LOG2_N, 32'd9, "LOG2_N above 8");
    apb_write_refused(REG_LOG2_N, 32'hF, "LOG2_N above 8");
    apb_write_refused(REG_LOG2_N, IRQ_ALL, "LOG2_N above 8");
    apb_write_refused(REG_COMMAND, 32'h0, "COMMAND 0");
    apb_write_refused(REG_COMMAND, 32'h4, "COMMAND 4");
    apb_write_refused(REG_COMMAND, 32'h101, "COMMAND 0x101");
    apb_write_refused(REG_COMMAND, IRQ_ALL, "COMMAND 0xFFFFFFFF");
    apb_expect(REG_STATUS, 32'h0, "after refused COMMAND values");
    apb_expect(REG_IRQ_STATUS, 32'h0, "after refused COMMAND values");
    check_settings("after unsupported values");

    // Keep only the defined bits
    progress("reserved bits");
    for (index = 0; index < register_span; index++) begin
      address = 12'(index * 4);
      if (register_kind(address) == KIND_RW && address != REG_LOG2_N)
        apb_write(address, IRQ_ALL);
    end
    apb_write(REG_LOG2_N, 32'hFFFF_FFF5);
    check_settings("after writes of all ones");
    apb_expect(REG_STAT_DATA, 32'h0, "counter 15 of cluster 3");
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_expect(REG_IRQ_STATUS, 32'h0, "after clearing an empty IRQ_STATUS");
    repeat (8) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq is 1 with every bit enabled and IRQ_STATUS 0");

    // Write a pattern to every setting
    progress("setting patterns");
    for (index = 0; index < register_span; index++) begin
      address = 12'(index * 4);
      data = random_next();
      if (address == REG_LOG2_N)
        data[3:0] = 4'(random_below(9));
      if (register_kind(address) == KIND_RW)
        apb_write(address, data);
    end
    check_settings("after a write pattern");

    // Wrap DIR_INDEX
    progress("direction-table index");
    apb_write(REG_DIR_INDEX, 32'hFE);
    low_word = random_next();
    apb_write(REG_DIR_LO, low_word);
    apb_write(REG_DIR_HI, random_next());
    apb_expect(REG_DIR_INDEX, 32'hFF, "after one DIR_HI write");
    apb_write(REG_DIR_HI, 32'h1234_5678);
    apb_expect(REG_DIR_INDEX, 32'h00, "after two DIR_HI writes");
    apb_expect(REG_DIR_LO, low_word, "after two DIR_HI writes");
    apb_expect(REG_DIR_HI, 32'h1234_5678, "after two DIR_HI writes");

    // Keep the settings through an APB reset
    progress("APB reset while idle");
    @(negedge pclk);
    #(pclk_period_ns * 0.3);
    apb_reset(APB_RESET_CYCLES);
    apb_expect(REG_ID, ID_VALUE, "first access after the APB reset");
    check_settings("after an APB reset alone");

    // Time the first access once the handshake is at rest
    // The reset is released within six pclk cycles and the handshake rests within six more, so an
    // access started after twelve must take exactly as long as the one after it.
    progress("first access after an APB reset, at rest");
    @(negedge pclk);
    apb_reset(APB_RESET_CYCLES);
    repeat (12) @(posedge pclk);
    apb_expect(REG_ID, ID_VALUE, "first access at rest after the APB reset");
    first_edges = apb_last_edges;
    apb_expect(REG_ID, ID_VALUE, "second access after the APB reset");
    if (first_edges != apb_last_edges)
      fail($sformatf("the first access at rest after an APB reset took %0d pclk cycles and the next %0d",
                     first_edges, apb_last_edges));

    // Clear the settings with a core reset of minimum length
    progress("core reset while idle");
    @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    check_reset_values("after a core reset");

    // Refuse accesses during a long core reset
    // R7 reads and writes during a long core reset
    progress("accesses during a long core reset");
    for (index = 0; index < register_span; index++) begin
      address = 12'(index * 4);
      if (register_kind(address) == KIND_RW && address != REG_LOG2_N)
        apb_write(address, random_next());
    end
    fork
      begin
        @(negedge clk);
        core_reset(2000);
      end
      begin
        #(clk_period_ns * 40);
        for (index = 0; index < 14; index++) begin
          address = 12'(index * 8);
          apb_access(index % 2 == 1, address, random_next(), data, slverr, completed);
          if (!completed || !slverr)
            fail($sformatf("access to %s during a core reset ended without pslverr", register_name(address)));
          if (apb_last_edges > 10)
            fail($sformatf("access to %s during a core reset took %0d pclk cycles, limit 10",
                           register_name(address), apb_last_edges));
        end
      end
    join
    wait_core_ready();
    check_reset_values("after writes during a core reset");

    // Reset both sides with the synchronizers bypassed
    progress("resets in test mode");
    apb_write(REG_SEED, random_next());
    apb_write(REG_IRQ_ENABLE, IRQ_ALL);
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    check_reset_values("after a core reset in test mode");
    apb_write(REG_SEED, random_next());
    @(negedge pclk);
    apb_reset(APB_RESET_CYCLES);
    apb_expect(REG_ID, ID_VALUE, "first access after an APB reset in test mode");
    check_settings("after an APB reset in test mode");
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    check_settings("after leaving test mode");
  endtask

  // Run: core reset of minimum length in every clk cycle of a COMMAND write
  // R7 core reset of exactly 28 cycles in each phase of the APB handshake
  task automatic test_apb_sweep();
    logic [31:0] data;
    logic [31:0] status;
    bit slverr;
    bit completed;
    int offset;
    int length;
    int check;
    int refused_writes;
    real fall_ns;
    real limit_ns;

    // Measure an undisturbed COMMAND write
    progress("undisturbed Init write");
    fresh_start();
    apb_write(REG_LOG2_N, 32'h0);
    apb_write(REG_COMMAND, 32'h2);
    length = int'((apb_last_end_ns - apb_last_start_ns) / clk_period_ns) + 2;
    wait_irq(IRQ_COMMAND_DONE, command_limit, status);
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    $display("COMMAND write takes %0d clk cycles", length);
    refused_writes = 0;

    for (offset = 0; offset <= length + 2; offset++) begin
      bench_phase = $sformatf("core reset %0d clk cycles into a COMMAND write", offset);
      fresh_start();
      apb_write(REG_LOG2_N, 32'h0);

      // Cut the write with a core reset
      fork
        apb_access(1'b1, REG_COMMAND, 32'h2, data, slverr, completed);
        begin
          wait (s_apb_psel === 1'b1);
          repeat (offset)
            @(negedge clk);
          fall_ns = $realtime;
          core_reset(CORE_RESET_CYCLES);
        end
      join

      // Check how the write ended
      // A write that the core carried out before its reset may still end without pslverr, because its
      // acknowledge was already on the way back to pclk.
      limit_ns = fall_ns + 5.0 * clk_period_ns + 11.0 * pclk_period_ns;
      if (!completed)
        fail("the COMMAND write did not end");
      if (apb_last_end_ns > limit_ns)
        fail("the COMMAND write did not end within ten pclk cycles of the core reset");
      if (slverr)
        refused_writes = refused_writes + 1;

      // Read in the first cycle after the reset
      apb_access(1'b0, REG_STATUS, 32'h0, data, slverr, completed);
      if (!completed)
        fail("first access after the core reset was cut");
      if (!slverr && data !== 32'h0)
        fail($sformatf("STATUS reads %08h right after the core reset", data));
      wait_core_ready();

      // Check that Init never runs after the reset
      for (check = 0; check < 3; check++) begin
        apb_expect(REG_STATUS, 32'h0, "a COMMAND write cut by the core reset must not run");
        apb_expect(REG_IRQ_STATUS, 32'h0, "a COMMAND write cut by the core reset must not run");
        repeat (400) @(posedge clk);
      end
    end
    progress($sformatf("swept %0d reset positions, %0d writes ended with pslverr", length + 3, refused_writes));
    if (refused_writes == 0)
      fail("no COMMAND write cut by a core reset ended with pslverr");
  endtask

  // Reset the core and set up one access of apb_core_reset
  task automatic prepare_core_reset_access(input int kind);
    fresh_start();
    if (kind == 2) begin
      apb_write(REG_LOG2_N, 32'h0);
      apb_write(REG_IRQ_ENABLE, 32'h1F);
    end
  endtask

  // Run: core reset of minimum length in every clk cycle of an ID read, a SEED write and a Shift
  task automatic test_apb_core_reset();
    logic [11:0] addresses [0:2] = '{REG_ID, REG_SEED, REG_COMMAND};
    logic [31:0] values [0:2] = '{32'h0, 32'h1234_5678, 32'h3};
    logic [11:0] after_addresses [0:2] = '{REG_ID, REG_SEED, REG_STATUS};
    logic [31:0] after_values [0:2] = '{ID_VALUE, 32'h1, 32'h0};
    logic [31:0] data;
    logic [31:0] status;
    string name;
    string outcome;
    bit write;
    bit slverr;
    bit completed;
    int kind;
    int offset;
    int length;
    int hold_cycles;
    int okay_before;
    int okay_after;
    int refused;
    longint start;
    real fall_ns;
    real enter_ns;
    real okay_limit_ns;
    real refused_limit_ns;

    for (kind = 0; kind < 3; kind++) begin
      write = (kind != 0);
      name = (kind == 0) ? "ID read" : (kind == 1) ? "SEED write" : "Shift write";

      // Measure the undisturbed access
      progress({"undisturbed ", name});
      prepare_core_reset_access(kind);
      apb_access(write, addresses[kind], values[kind], data, slverr, completed);
      if (!completed || slverr)
        fail({"the undisturbed ", name, " did not end normally"});
      if (kind == 0 && data !== ID_VALUE)
        fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
      length = int'((apb_last_end_ns - apb_last_start_ns) / clk_period_ns) + 2;
      hold_cycles = 3000;
      if (kind == 1)
        apb_expect(REG_SEED, values[1], "after an undisturbed write");
      if (kind == 2) begin
        start = clk_cycle;
        wait_irq(IRQ_COMMAND_DONE, command_limit, status);
        if (2 * (clk_cycle - start) > hold_cycles)
          hold_cycles = int'(2 * (clk_cycle - start));
        $display("the Shift completes within %0d clk cycles of its write", clk_cycle - start);
        apb_write(REG_IRQ_STATUS, IRQ_ALL);
      end
      $display("%s takes %0d clk cycles", name, length);

      okay_before = 0;
      okay_after = 0;
      refused = 0;
      for (offset = 0; offset <= length + 2; offset++) begin
        bench_phase = $sformatf("core reset %0d clk cycles into the %s", offset, name);
        prepare_core_reset_access(kind);

        // Start a reset of minimum length in the chosen clk cycle of the access
        fork
          apb_access(write, addresses[kind], values[kind], data, slverr, completed);
          begin
            wait (s_apb_psel === 1'b1);
            repeat (offset)
              @(negedge clk);
            fall_ns = $realtime;
            core_reset(CORE_RESET_CYCLES);
          end
        join

        // Check how the access ended
        // The core enters reset at most 4 clk cycles after rst_n falls. A normal end raises pready at
        // one of the next three pclk edges, so by 4 clk + 3 pclk (35 ns) after the fall, and the master
        // samples it one pclk edge later, by 4 clk + 4 pclk (45 ns). An end with pslverr comes within
        // ten pclk cycles of the core entering reset, so by 4 clk + 10 pclk (105 ns).
        enter_ns = fall_ns + 4.0 * clk_period_ns;
        okay_limit_ns = enter_ns + 4.0 * pclk_period_ns + 0.001;
        refused_limit_ns = enter_ns + 10.0 * pclk_period_ns + 0.001;
        if (!completed)
          fail({"the ", name, " did not end"});
        if (slverr) begin
          refused = refused + 1;
          outcome = "pslverr";
          if (data !== 32'h0)
            fail($sformatf("the %s ended with pslverr and prdata %08h, expected 0", name, data));
          if (apb_last_end_ns < fall_ns)
            fail({"the ", name, " ended with pslverr before rst_n fell"});
          if (apb_last_end_ns > refused_limit_ns)
            fail($sformatf("the %s ended with pslverr %0.3f ns after rst_n fell, limit %0.3f ns", name,
                           apb_last_end_ns - fall_ns, refused_limit_ns - fall_ns));
        end else begin
          outcome = "OKAY";
          if (apb_last_end_ns > okay_limit_ns)
            fail($sformatf("the %s ended normally %0.3f ns after rst_n fell, limit %0.3f ns", name,
                           apb_last_end_ns - fall_ns, okay_limit_ns - fall_ns));
          if (kind == 0 && data !== ID_VALUE)
            fail($sformatf("the ID read ended normally across a core reset and returned %08h, expected %08h",
                           data, ID_VALUE));
          if (apb_last_end_ns > enter_ns)
            okay_after = okay_after + 1;
          else
            okay_before = okay_before + 1;
        end
        $display("  rst_n fell %0d clk cycles into the %s: %s, ended %0.3f ns after the fall", offset, name,
                 outcome, apb_last_end_ns - fall_ns);

        // Read back right after the reset
        apb_access(1'b0, after_addresses[kind], 32'h0, data, slverr, completed);
        if (!completed)
          fail("the first access after the core reset was cut");
        if (!slverr && data !== after_values[kind])
          fail($sformatf("%s reads %08h right after the core reset, expected %08h",
                         register_name(after_addresses[kind]), data, after_values[kind]));
        wait_core_ready();

        // Check what the reset left
        if (kind == 1)
          apb_expect(REG_SEED, 32'h1, "a SEED write cut by a core reset is undone");
        if (kind == 2) begin
          start = clk_cycle;
          while (clk_cycle - start < hold_cycles) begin
            apb_expect(REG_STATUS, 32'h0, "a Shift cut by a core reset must not run");
            apb_expect(REG_IRQ_STATUS, 32'h0, "a Shift cut by a core reset must not run");
            repeat (500) @(posedge clk);
          end
        end
        apb_expect(REG_STATUS, 32'h0, "after a core reset during an access");
        apb_expect(REG_IRQ_STATUS, 32'h0, "after a core reset during an access");
      end

      // Require both outcomes
      progress($sformatf("%s: %0d reset positions, %0d ended OKAY after the reset acted, %0d before, %0d with pslverr",
                         name, length + 3, okay_after, okay_before, refused));
      if (okay_after == 0)
        fail({"no ", name, " ended OKAY after the core reset acted"});
      if (refused == 0)
        fail({"no ", name, " ended with pslverr"});
    end
  endtask

  // Run: core reset alone in mid-traffic
  task automatic test_core_resets();
    int load_index;
    int packet_index;
    int pose_index;
    int taken_before;
    int index;
    longint start;
    logic [31:0] data;
    int particles;

    load_case(reset_case);
    load_index = find_op(OP_COMMAND, 0);
    packet_index = find_op(OP_PACKET, 0);
    pose_index = find_op(OP_POSE, 0);
    if (load_index < 0 || op_data[load_index] != 64'd1 || packet_index < 0 || pose_index < 0)
      fail($sformatf("case %s must load the map first and send a packet", reset_case));

    // Reset during a map load, together with the slave
    // R8 core reset mid-load with the slave reset, then a clean load
    progress("core reset during a map load");
    fresh_start();
    run_ops(0, load_index);
    axi_start_load();
    apb_write(REG_COMMAND, 32'h1);
    start = clk_cycle;
    while (!(axi_bursts >= 9 && axi_active && axi_beat >= 6)) begin
      @(posedge clk);
      if (clk_cycle - start > 100000)
        fail("the map load did not reach burst 9");
    end
    @(negedge clk);
    core_reset(CORE_RESET_CYCLES + 2);
    after_core_reset(1'b0);
    run_case(reset_case);

    // Reset in the middle of a beam packet
    // The rest of the packet stays offered through the reset and fails as a short packet afterwards.
    progress("core reset during a beam packet");
    fresh_start();
    run_ops(0, packet_index);
    taken_before = beam_taken;
    for (index = 0; index < PACKET_WORDS; index++)
      beam_words[index] = packet_memory[index];
    beam_length = PACKET_WORDS;
    beam_last_index = PACKET_WORDS - 1;
    beam_good = 1'b1;
    beam_abort_on_reset = 1'b0;
    beam_start();
    wait (beam_taken >= taken_before + 30);
    @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    after_core_reset(1'b1);
    beam_abort_on_reset = 1'b1;
    run_case(reset_case);

    // Reset while the clusters score
    progress("core reset during scoring");
    fresh_start();
    run_ops(0, pose_index);
    particles = 1 << shadow_value[REG_LOG2_N >> 2];
    apb_write(REG_STAT_SELECT, 32'h3);
    start = clk_cycle;
    do begin
      apb_read(REG_STAT_DATA, data);
    end while ((data == 0 || data >= 32'(64 * particles)) && clk_cycle - start < 20000);
    $display("beams scored in cluster 0 at the reset: %0d of %0d", data, 64 * particles);
    @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    after_core_reset(1'b0);
    run_case(reset_case);

    // Reset with the pose stream stalled and the beat pending
    // R5 core reset with the pose stream stalled
    progress("core reset with the pose stream stalled");
    fresh_start();
    pose_ready_percent = 0;
    run_ops(0, pose_index);
    start = clk_cycle;
    while (m_axis_pose_tvalid !== 1'b1) begin
      @(posedge clk);
      if (clk_cycle - start > pose_limit)
        fail("no pose beat while the stream was stalled");
    end
    repeat (40) @(posedge clk);
    @(negedge clk);
    taken_before = poses_taken;
    core_reset(CORE_RESET_CYCLES);
    after_core_reset(1'b0);
    repeat (3000) @(posedge clk);
    if (poses_taken != taken_before)
      fail("the stale pose beat was taken after the core reset");
    run_case(reset_case);
  endtask

  // Run: APB reset alone mid-access, during a map load and during an update
  // R11 APB reset alone mid-update, then read back every setting
  task automatic test_apb_resets();
    logic [31:0] data;
    logic [31:0] case_seed;
    logic [31:0] old_seed;
    logic [31:0] new_seed;
    logic [31:0] status;
    bit slverr;
    bit completed;
    int load_index;
    int pose_index;
    int offset;
    int length;
    longint start;

    load_case(reset_case);
    load_index = find_op(OP_COMMAND, 0);
    pose_index = find_op(OP_POSE, 0);
    if (load_index < 0 || op_data[load_index] != 64'd1 || pose_index < 0)
      fail($sformatf("case %s must load the map first and send a packet", reset_case));
    fresh_start();
    run_ops(0, load_index);
    case_seed = shadow_value[REG_SEED >> 2];
    old_seed = case_seed;

    // Measure an undisturbed SEED write
    apb_write(REG_SEED, old_seed);
    length = apb_last_edges;

    // Cut a SEED write with an APB reset in each of its pclk cycles
    for (offset = 0; offset <= length + 1; offset++) begin
      progress($sformatf("APB reset %0d pclk cycles into a SEED write", offset));
      new_seed = random_next();
      fork
        apb_access(1'b1, REG_SEED, new_seed, data, slverr, completed);
        begin
          wait (s_apb_psel === 1'b1);
          repeat (offset)
            @(negedge pclk);
          #(pclk_period_ns * 0.3);
          apb_reset(APB_RESET_CYCLES);
        end
      join
      if (completed && slverr)
        fail("the SEED write ended with pslverr");
      if (completed)
        shadow_write(REG_SEED, new_seed);
      else
        shadow_lose(REG_SEED);

      // Read SEED in the first cycle after the reset
      apb_access(1'b0, REG_SEED, 32'h0, data, slverr, completed);
      if (!completed || slverr)
        fail("the first access after the APB reset was not accepted normally");
      if (data !== old_seed && data !== new_seed)
        fail($sformatf("SEED reads %08h after a cut write, expected %08h or %08h", data, old_seed, new_seed));
      check_settings("after an APB reset during a SEED write");
      old_seed = shadow_value[REG_SEED >> 2];
    end
    apb_write(REG_SEED, case_seed);

    // Reset the APB side during the map load
    progress("APB reset during a map load");
    axi_start_load();
    apb_write(REG_COMMAND, 32'h1);
    start = clk_cycle;
    while (axi_bursts < 12) begin
      @(posedge clk);
      if (clk_cycle - start > 100000)
        fail("the map load did not reach burst 12");
    end
    @(negedge pclk);
    apb_reset(APB_RESET_CYCLES);
    apb_expect(REG_ID, ID_VALUE, "first access after the APB reset");
    wait_irq(IRQ_MAP_DONE | IRQ_MAP_ERROR, command_limit, status);
    if (status != IRQ_MAP_DONE)
      fail($sformatf("the map load under an APB reset ended with IRQ_STATUS %02h", status));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    check_settings("after an APB reset during a map load");

    // Reset the APB side during the update
    progress("APB reset during an update");
    run_ops(load_index + 1, pose_index);
    repeat (150) @(posedge clk);
    @(negedge pclk);
    #(pclk_period_ns * 0.6);
    apb_reset(APB_RESET_CYCLES);
    apb_read(REG_STATUS, data);
    check_settings("after an APB reset during an update");
    run_ops(pose_index, op_count);
    finish_case();
  endtask

  // Run: map errors, bad packets, refused writes while busy and the interrupt
  task automatic map_load_with_fault(input int kind, input int burst, input int beat, input string what);
    logic [31:0] status;
    progress({"map load with ", what});
    axi_fault_kind = kind;
    axi_fault_burst = burst;
    axi_fault_beat = beat;
    axi_start_load();
    apb_write(REG_COMMAND, 32'h1);
    wait_irq(IRQ_MAP_DONE | IRQ_MAP_ERROR, command_limit, status);
    if ((status & (IRQ_MAP_DONE | IRQ_MAP_ERROR)) != IRQ_MAP_ERROR)
      fail($sformatf("a load with %s left IRQ_STATUS at %02h, expected the map error alone", what, status));
    repeat (4) @(posedge clk);
    if (irq !== 1'b1)
      fail("irq is 0 with the map error pending and enabled");
    repeat (200) @(posedge clk);
    if (axi_active)
      fail($sformatf("the reader did not take the faulty burst through its rlast (%s)", what));
    if (axi_bursts_after_fault != 0 || axi_bursts != burst + 1)
      fail($sformatf("the reader issued %0d bursts, %0d of them after the fault (%s)", axi_bursts,
                     axi_bursts_after_fault, what));
    apb_read(REG_STATUS, status);
    if ((status & (STATUS_MAP_VALID | STATUS_BUSY)) != 32'h0)
      fail($sformatf("STATUS reads %08h after a map error", status));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    repeat (4) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq stays 1 after IRQ_STATUS was cleared");
    axi_fault_kind = 0;
  endtask

  task automatic send_bad_packet(input int length, input string what);
    logic [31:0] status;
    int index;
    progress({"packet with ", what});
    for (index = 0; index < length; index++)
      beam_words[index] = packet_memory[index % PACKET_WORDS];
    beam_length = length;
    beam_last_index = length - 1;
    beam_good = 1'b0;
    beam_send();
    wait_irq(IRQ_PACKET_ERROR | IRQ_UPDATE_DONE, command_limit, status);
    if (status != IRQ_PACKET_ERROR)
      fail($sformatf("a packet with %s left IRQ_STATUS at %02h, expected the packet error alone", what, status));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] address;
    int load_index;
    int packet_index;
    int pose_index;
    int second_packet;
    int taken_before;
    int index;
    int offset;
    longint start;

    load_case(reset_case);
    load_index = find_op(OP_COMMAND, 0);
    packet_index = find_op(OP_PACKET, 0);
    pose_index = find_op(OP_POSE, 0);
    second_packet = find_op(OP_PACKET, 1);
    if (load_index < 0 || op_data[load_index] != 64'd1 || packet_index < 0 || pose_index < packet_index)
      fail($sformatf("case %s must load the map first and send a packet", reset_case));
    fresh_start();
    run_ops(0, load_index);

    // End loads with the map error
    // R8 early rlast and error response
    apb_write(REG_IRQ_ENABLE, IRQ_MAP_ERROR);
    map_load_with_fault(1, 5, 7, "rresp SLVERR on beat 7 of burst 5");
    map_load_with_fault(2, 0, 0, "an early rlast in burst 0");
    map_load_with_fault(3, 12, 0, "a late rlast in burst 12");
    map_load_with_fault(3, 31, 0, "a late rlast in burst 31");

    // Load cleanly with only the map error enabled
    progress("clean load after map errors");
    axi_start_load();
    apb_write(REG_COMMAND, 32'h1);
    wait_irq(IRQ_MAP_DONE | IRQ_MAP_ERROR, command_limit, status);
    if (status != IRQ_MAP_DONE)
      fail($sformatf("the clean load left IRQ_STATUS at %02h", status));
    repeat (8) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq is 1 although only the map error is enabled");
    apb_read(REG_STATUS, status);
    if ((status & STATUS_MAP_VALID) == 32'h0)
      fail("STATUS.MAP_VALID is 0 after the clean load");

    // Raise and drop irq through IRQ_ENABLE and IRQ_STATUS
    apb_write(REG_IRQ_ENABLE, IRQ_MAP_ERROR | IRQ_MAP_DONE);
    repeat (4) @(posedge clk);
    if (irq !== 1'b1)
      fail("irq is 0 after enabling the pending map-done bit");
    apb_write(REG_IRQ_STATUS, IRQ_MAP_DONE);
    repeat (4) @(posedge clk);
    if (irq !== 1'b0)
      fail("irq stays 1 after the map-done bit was cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Refuse an update before Init
    // R1 no first particle set
    apb_write(REG_CONTROL, 32'h1);
    send_bad_packet(PACKET_WORDS, "no Init before it");
    apb_expect(REG_UPDATE_COUNT, 32'h0, "after a packet before Init");

    // Run Init
    run_ops(load_index + 1, packet_index);
    apb_write(REG_CONTROL, 32'h1);

    // Discard packets with tlast early or late
    send_bad_packet(40, "tlast on word 39");
    send_bad_packet(PACKET_WORDS + 4, "tlast on word 69");
    send_bad_packet(PACKET_WORDS - 1, "tlast on word 64");
    apb_expect(REG_UPDATE_COUNT, 32'h0, "after bad packets");

    // Hold a packet half-way and refuse writes while receiving
    progress("writes while a packet is received");
    for (index = 0; index < PACKET_WORDS; index++)
      beam_words[index] = packet_memory[index];
    beam_length = PACKET_WORDS;
    beam_last_index = PACKET_WORDS - 1;
    beam_good = 1'b1;
    beam_pause_at = 10;
    taken_before = beam_taken;
    beam_start();
    wait (beam_taken == taken_before + 10);
    repeat (4) @(posedge clk);
    apb_read(REG_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_RECEIVING)) != (STATUS_BUSY | STATUS_RECEIVING))
      fail($sformatf("STATUS reads %08h in the middle of a packet, expected BUSY and RECEIVING", status));
    if (s_axis_beam_tready !== 1'b1)
      fail("s_axis_beam_tready is 0 in the middle of a packet");
    apb_write_refused(REG_SEED, ~shadow_value[REG_SEED >> 2], "engine busy receiving");
    apb_write_refused(REG_COMMAND, 32'h3, "engine busy receiving");
    pose_ready_percent = 0;
    beam_pause_at = -1;
    beam_wait_idle(100000);

    // Refuse writes during the update
    progress("writes during an update");
    start = clk_cycle;
    while (m_axis_pose_tvalid !== 1'b1) begin
      @(posedge clk);
      if (clk_cycle - start > pose_limit)
        fail("no pose beat for the first packet");
    end
    apb_write_refused(REG_COMMAND, 32'h3, "engine busy");
    apb_write_refused(REG_COMMAND, 32'h1, "engine busy");
    for (index = 0; index < register_span; index++) begin
      address = 12'(index * 4);
      if (register_kind(address) == KIND_RW && register_refused_when_busy(address)) begin
        data = ~shadow_value[index];
        if (address == REG_LOG2_N)
          data = (shadow_value[index] == 32'h0) ? 32'h1 : 32'h0;
        apb_write_refused(address, data, "engine busy");
      end
    end
    apb_write(REG_IRQ_ENABLE, IRQ_UPDATE_DONE);
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_write(REG_STAT_SELECT, 32'h13);
    apb_read(REG_STATUS, status);
    if ((status & STATUS_BUSY) == 32'h0)
      fail("STATUS.BUSY is 0 while the pose beat waits");
    check_settings("after writes refused during an update");
    apb_write(REG_STAT_SELECT, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Offer the next packet while the update waits on the pose stream
    progress("packet offered during an update");
    taken_before = beam_taken;
    if (second_packet >= 0) begin
      for (index = 0; index < PACKET_WORDS; index++)
        beam_words[index] = packet_memory[PACKET_WORDS + index];
      beam_good = 1'b1;
    end else begin
      load_junk_packet(20);
    end
    beam_start();
    repeat (300) @(posedge clk);
    if (beam_taken != taken_before)
      fail("a beam word was taken while the update waited on the pose stream");

    // Release the pose and finish the case
    irq_status_seen = 32'h0;
    if (second_packet < 0)
      irq_fail_bits = IRQ_MAP_ERROR;
    pose_ready_percent = 100;
    run_ops(pose_index, pose_index + 1);
    beam_wait_idle(pose_limit);
    if (second_packet >= 0) begin
      run_ops(pose_index + 1, second_packet);
      run_ops(second_packet + 1, op_count);
    end else begin
      wait_irq(IRQ_PACKET_ERROR, command_limit, status);
      irq_status_seen = irq_status_seen | status;
      if ((irq_status_seen & IRQ_PACKET_ERROR) == 32'h0)
        fail("the short packet held during the update did not set the packet error");
      apb_write(REG_IRQ_STATUS, IRQ_ALL);
      irq_fail_bits = IRQ_MAP_ERROR | IRQ_PACKET_ERROR;
      run_ops(pose_index + 1, op_count);
    end
    finish_case();

    // Order a command and settings against the first word of a packet, to the cycle
    measure_write_latency();
    command_against_first_word();
    setting_against_first_word(REG_SIGMA_XY, 32'h0000_0600);
    setting_against_first_word(REG_INV_VAR, 32'h0000_0400);

    // Order a setting against the tlast of packets that start no update
    progress("SEED written against the tlast of a 40-word packet");
    for (offset = -2; offset <= 1; offset++)
      setting_against_last_word(REG_SEED, ~shadow_value[REG_SEED >> 2], 40, offset);
    progress("SEED written against a one-word packet");
    for (offset = -2; offset <= 1; offset++)
      setting_against_last_word(REG_SEED, ~shadow_value[REG_SEED >> 2], 1, offset);
    check_settings("after timed writes against packets");
  endtask

  // Writes timed against single cycles of the beam stream
  // Only a COMMAND write shows at a port the cycle in which the core carries it out, as the fall of
  // s_axis_beam_tready. Every access crosses the same handshake, so the bench takes that latency for
  // every register. It holds only while pclk stays a whole number of clk periods.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  int write_latency = 0;

  task automatic measure_write_latency();
    logic [31:0] status;
    real ratio;
    progress("latency of a COMMAND write, from the fall of s_axis_beam_tready");
    ratio = pclk_period_ns / clk_period_ns;
    if (ratio != $floor(ratio))
      fail("timed writes need pclk at a whole number of clk periods");
    repeat (20) @(posedge clk);
    if (s_axis_beam_tready !== 1'b1)
      fail("s_axis_beam_tready is 0 while the engine is idle with CONTROL.ENABLE set");
    ready_fall_cycle = -1;
    apb_write(REG_COMMAND, 32'h3);
    if (ready_fall_cycle < 0)
      fail("s_axis_beam_tready stayed 1 through a COMMAND write");
    write_latency = int'(ready_fall_cycle - apb_start_cycle);
    wait_irq(IRQ_COMMAND_DONE, command_limit, status);
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    $display("%12.1f ns  the core carries out a write %0d clk cycles after psel rises", $realtime, write_latency);
  endtask

  // Write while the beam master holds back word beam_offer_index
  // The word is offered first offset cycles after the cycle in which the core carries out the write.
  task automatic write_against_word(input logic [11:0] address, input logic [31:0] data, input int offset,
                                    output bit slverr, output longint write_cycle);
    logic [31:0] rdata;
    bit completed;
    if (write_latency + offset < 2)
      fail($sformatf("a word cannot be offered %0d cycles from a write that takes %0d", offset, write_latency));
    fork
      apb_access(1'b1, address, data, rdata, slverr, completed);
      begin
        wait (s_apb_psel === 1'b1);
        beam_offer_cycle = apb_start_cycle + longint'(write_latency + offset);
      end
    join
    if (!completed)
      fail($sformatf("the timed write of %s was cut", register_name(address)));
    write_cycle = apb_start_cycle + longint'(write_latency);
  endtask

  function automatic string outcome_text(input bit slverr);
    if (slverr)
      return "refused";
    return "accepted";
  endfunction

  function automatic string when_text(input longint cycles_after, input string event_text);
    string cycles;
    if (cycles_after == 0)
      return {"in the cycle in which ", event_text};
    cycles = "cycles";
    if (cycles_after == 1 || cycles_after == -1)
      cycles = "cycle";
    if (cycles_after > 0)
      return $sformatf("%0d %s after %s", cycles_after, cycles, event_text);
    return $sformatf("%0d %s before %s", -cycles_after, cycles, event_text);
  endfunction

  task automatic load_case_packet(input int packet, input int length);
    int index;
    for (index = 0; index < length; index++)
      beam_words[index] = packet_memory[packet * PACKET_WORDS + index % PACKET_WORDS];
    beam_length = length;
    beam_last_index = length - 1;
    beam_good = (length == PACKET_WORDS);
  endtask

  task automatic take_pose(output logic [63:0] pose, input string where);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    while (pose_read_index == pose_write_index) begin
      @(posedge clk);
      if (clk_cycle - start > pose_limit)
        fail($sformatf("no pose beat within %0d cycles (%s)", pose_limit, where));
    end
    pose = pose_queue[pose_read_index % 64];
    pose_read_index = pose_read_index + 1;
    wait_irq(IRQ_UPDATE_DONE | irq_fail_bits, command_limit, status);
    if ((status & irq_fail_bits) != 32'h0)
      fail($sformatf("IRQ_STATUS is %02h after an update (%s)", status, where));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // Result of an update without the count byte of the pose beat
  // In revision 1 it carries SHORT_SUM and SHORT_MAX as well.
  function automatic string result_text(input logic [119:0] result);
    if (revision == 1)
      return $sformatf("pose %014h, SHORT_SUM %0d, SHORT_MAX %0d", result[55:0], result[119:88], result[87:56]);
    return $sformatf("pose %014h", result[55:0]);
  endfunction

  task automatic take_result(output logic [119:0] result, input string where);
    logic [63:0] pose;
    logic [31:0] short_sum;
    logic [31:0] short_max;
    take_pose(pose, where);
    short_sum = 32'h0;
    short_max = 32'h0;
    if (revision == 1) begin
      apb_read(REG_SHORT_SUM, short_sum);
      apb_read(REG_SHORT_MAX, short_max);
    end
    result = {short_sum, short_max, pose[55:0]};
  endtask

  task automatic update_after_init(input bit shift_first, output logic [119:0] result, input string where);
    run_command(2'd2, {where, ", Init"});
    if (shift_first)
      run_command(2'd3, {where, ", Shift"});
    load_case_packet(0, PACKET_WORDS);
    beam_send();
    take_result(result, where);
  endtask

  // Shift written against the first word of a packet
  // Either the packet starts first and the write is refused, or the Shift runs first and the packet
  // waits for it. The stream is not ready in the cycle in which the core carries out the write.
  task automatic command_against_first_word();
    logic [119:0] plain;
    logic [119:0] shifted;
    logic [119:0] result;
    logic [31:0] shift_x;
    logic [31:0] shift_y;
    longint write_cycle;
    longint taken;
    bit slverr;
    int offset;

    progress("Shift against a packet's first word: updates without and with the Shift");
    shift_x = shadow_value[REG_SHIFT_X >> 2];
    shift_y = shadow_value[REG_SHIFT_Y >> 2];
    apb_write(REG_SHIFT_X, 32'h3);
    apb_write(REG_SHIFT_Y, 32'hFFFE);
    update_after_init(1'b0, plain, "update without the Shift");
    update_after_init(1'b1, shifted, "update after the Shift");
    if (plain == shifted)
      fail("a Shift of (3, -2) cells leaves the update unchanged, so it cannot show which started first");

    for (offset = -3; offset <= 2; offset++) begin
      progress($sformatf("Shift written with the first word offered %0d cycles from the write", offset));
      run_command(2'd2, "Init before a timed Shift");
      load_case_packet(0, PACKET_WORDS);
      beam_offer_index = 0;
      beam_offer_cycle = NEVER;
      ready_fall_cycle = -1;
      beam_start();
      write_against_word(REG_COMMAND, 32'h3, offset, slverr, write_cycle);
      beam_wait_idle(pose_limit);
      beam_offer_index = -1;
      take_result(result, "timed Shift");
      taken = beam_first_word_cycle - write_cycle;
      $display("%12.1f ns  first word taken %0d cycles from the write, Shift %s, %s", $realtime, taken,
               outcome_text(slverr), result_text(result));

      if (offset < 0) begin
        if (taken != offset)
          fail({"the first word, offered while idle ", when_text(offset, "the COMMAND write was carried out"),
                ", was taken ", when_text(taken, "the write was carried out")});
        if (!slverr)
          fail({"a COMMAND write, carried out ", when_text(-offset, "a packet's first word was accepted"),
                ", ended without pslverr"});
        if (result != plain)
          fail($sformatf("%s after a refused Shift, expected %s", result_text(result), result_text(plain)));
      end else begin
        if (ready_fall_cycle != write_cycle)
          fail({"s_axis_beam_tready fell ",
                when_text(ready_fall_cycle - write_cycle, "the core carried out the COMMAND write")});
        if (taken <= 0)
          fail({"the first word of a packet was taken ", when_text(taken, "the core carried out a COMMAND write")});
        if (slverr)
          fail("the COMMAND write ended with pslverr although no packet had started");
        if (result != shifted)
          fail($sformatf("%s after a Shift that started first, expected %s", result_text(result),
                         result_text(shifted)));
      end
    end
    apb_write(REG_SHIFT_X, shift_x);
    apb_write(REG_SHIFT_Y, shift_y);
  endtask

  // Setting written against the first word of a packet
  // A write that the core carries out in the cycle in which the first word is accepted, or before,
  // applies to that update, and one in any later cycle is refused.
  task automatic setting_against_first_word(input logic [11:0] address, input logic [31:0] new_value);
    logic [119:0] old_result;
    logic [119:0] new_result;
    logic [119:0] result;
    logic [31:0] old_value;
    longint write_cycle;
    longint taken;
    bit slverr;
    int offset;
    string name;

    name = register_name(address);
    old_value = shadow_value[address >> 2];
    progress($sformatf("%s against a packet's first word: updates with %08h and with %08h", name, old_value,
                       new_value));
    update_after_init(1'b0, old_result, {"update with the old ", name});
    apb_write(address, new_value);
    update_after_init(1'b0, new_result, {"update with the new ", name});
    apb_write(address, old_value);
    if (old_result == new_result)
      fail($sformatf("%s at %08h and at %08h gives the same update, so it cannot show which one an update used",
                     name, old_value, new_value));

    for (offset = -1; offset <= 1; offset++) begin
      progress($sformatf("%s written with the first word offered %0d cycles from the write", name, offset));
      run_command(2'd2, {"Init before a timed write of ", name});
      load_case_packet(0, PACKET_WORDS);
      beam_offer_index = 0;
      beam_offer_cycle = NEVER;
      beam_start();
      write_against_word(address, new_value, offset, slverr, write_cycle);
      beam_wait_idle(pose_limit);
      beam_offer_index = -1;
      take_result(result, {"timed write of ", name});
      taken = beam_first_word_cycle - write_cycle;
      $display("%12.1f ns  first word taken %0d cycles from the write, write %s, %s", $realtime, taken,
               outcome_text(slverr), result_text(result));
      if (taken != offset)
        fail({"the first word, offered while idle ", when_text(offset, "the write was carried out"), ", was taken ",
              when_text(taken, "the write was carried out")});

      // The outcome of the write and the value that the update used must agree
      if (!slverr && result != new_result)
        fail($sformatf("the write of %s was accepted, but the update gave %s, expected %s with the new value", name,
                       result_text(result), result_text(new_result)));
      if (slverr && result != old_result)
        fail($sformatf("the write of %s was refused, but the update gave %s, expected %s with the old value", name,
                       result_text(result), result_text(old_result)));

      if (offset >= 0 && slverr)
        fail({"a write of ", name, ", carried out ", when_text(-offset, "a packet's first word was accepted"),
              ", ended with pslverr"});
      if (offset < 0 && !slverr)
        fail({"a write of ", name, ", carried out ", when_text(-offset, "a packet's first word was accepted"),
              ", ended without pslverr"});
      if (!slverr) begin
        shadow_write(address, new_value);
        apb_write(address, old_value);
      end
    end
    check_settings({"after timed writes of ", name});
  endtask

  // Setting written against the last word of a packet that starts no update
  // A packet of several words is busy from the cycle after its first word until the cycle after its
  // tlast. A packet of one word is never busy.
  task automatic setting_against_last_word(input logic [11:0] address, input logic [31:0] new_value, input int length,
                                           input int offset);
    logic [31:0] old_value;
    logic [31:0] status;
    longint write_cycle;
    longint taken;
    bit slverr;
    bit refused;
    int taken_before;
    string name;
    string packet;

    name = register_name(address);
    packet = $sformatf("a %0d-word packet", length);
    if (length == 1)
      packet = "a one-word packet";
    old_value = shadow_value[address >> 2];
    load_case_packet(0, length);
    beam_offer_index = length - 1;
    beam_offer_cycle = NEVER;
    taken_before = beam_taken;
    beam_start();
    wait (beam_taken == taken_before + length - 1);
    write_against_word(address, new_value, offset, slverr, write_cycle);
    beam_wait_idle(100000);
    beam_offer_index = -1;
    taken = beam_last_word_cycle - write_cycle;
    $display("%12.1f ns  %s: tlast taken %0d cycles from the write of %s, write %s", $realtime, packet, taken, name,
             outcome_text(slverr));
    if (taken != offset)
      fail({"the tlast of ", packet, ", offered ", when_text(offset, "the write was carried out"), ", was taken ",
            when_text(taken, "the write was carried out")});

    refused = length > 1 && offset >= 0;
    if (slverr != refused)
      fail({"a write of ", name, ", carried out ", when_text(-offset, {"the tlast of ", packet, " was accepted"}),
            ", was ", outcome_text(slverr)});

    wait_irq(IRQ_PACKET_ERROR | IRQ_UPDATE_DONE, command_limit, status);
    if (status != IRQ_PACKET_ERROR)
      fail($sformatf("%s left IRQ_STATUS at %02h, expected the packet error alone", packet, status));
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    if (!slverr) begin
      shadow_write(address, new_value);
      apb_expect(address, shadow_value[address >> 2], {"after a write accepted around ", packet});
      apb_write(address, old_value);
    end else begin
      apb_expect(address, old_value, {"after a write refused during ", packet});
    end
  endtask

  // Run: minimum-length resets from a random state
  task automatic random_round(input int kind);
    string names [0:2];
    int length;
    names[0] = "core reset";
    names[1] = "APB reset";
    names[2] = "core and APB resets";
    progress($sformatf("random traffic, then %s of minimum length", names[kind]));
    start_random_traffic();
    length = 2000 + random_below(12000);
    repeat (length) @(posedge clk);
    @(negedge clk);
    #(clk_period_ns * (0.05 + 0.004 * random_below(100)));
    random_on = 1'b0;
    case (kind)
      0: core_reset(CORE_RESET_CYCLES);
      1: apb_reset(APB_RESET_CYCLES);
      default: both_resets();
    endcase
    if (kind == 1) begin
      stop_random_traffic();
      apb_expect(REG_ID, ID_VALUE, "first access after the APB reset");
      check_settings("after an APB reset from random traffic");
      @(negedge clk);
      core_reset(CORE_RESET_CYCLES);
    end else begin
      pose_any_ok = 1'b0;
      stop_random_traffic();
    end
    after_core_reset(1'b0);
    run_case(reset_case);
  endtask

  task automatic test_random();
    random_round(0);
    random_round(1);
    random_round(2);
  endtask

  // Run: four-state check of the control outputs after reset and after Init
  // R1 no first particle set
  task automatic test_xcheck();
    logic [31:0] status;
    progress("unknown outputs after reset");
    repeat (2000) @(posedge clk);
    apb_write(REG_LOG2_N, 32'h0);
    apb_write(REG_INIT_X, 32'h80000);
    apb_write(REG_INIT_Y, 32'h80000);
    apb_write(REG_INIT_SIGMA_XY, 32'h100);
    apb_write(REG_COMMAND, 32'h2);
    wait_irq(IRQ_COMMAND_DONE, command_limit, status);
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    progress("unknown outputs after Init");
    repeat (2000) @(posedge clk);
  endtask

  // Run: range-noise cases against the model, writes refused during an enabled update, and the short figures
  task automatic expect_short_figures(input logic [31:0] short_sum, input logic [31:0] short_max, input string where);
    apb_expect(REG_SHORT_SUM, short_sum, where);
    apb_expect(REG_SHORT_MAX, short_max, where);
  endtask

  task automatic test_range_noise();
    logic [31:0] short_sum;
    logic [31:0] short_max;
    logic [11:0] address;
    logic [11:0] settings [0:2];
    logic [31:0] values [0:2];
    int packet_index;
    int taken_before;
    int index;
    int offset;
    longint start;
    if (revision != 1)
      fail("the range_noise run needs +revision=1");

    // Compare the cases with the model, the small one under back-pressure
    statistics_each_update = 1'b1;
    beam_gap_percent = 30;
    pose_ready_percent = 40;
    axi_gap_percent = 25;
    axi_arready_percent = 50;
    fresh_start();
    run_case("final_range_n2");
    beam_gap_percent = 0;
    axi_gap_percent = 0;
    axi_arready_percent = 100;
    fresh_start();
    run_case("final_range_n256");
    statistics_each_update = 1'b0;

    // Refuse the revision's settings while the first packet is received
    progress("writes of the revision's settings while a packet is received");
    load_case("final_range_n2");
    packet_index = find_op(OP_PACKET, 0);
    fresh_start();
    run_ops(0, packet_index);
    for (index = 0; index < PACKET_WORDS; index++)
      beam_words[index] = packet_memory[index];
    beam_length = PACKET_WORDS;
    beam_last_index = PACKET_WORDS - 1;
    beam_good = 1'b1;
    beam_pause_at = 10;
    taken_before = beam_taken;
    beam_start();
    wait (beam_taken == taken_before + 10);
    repeat (4) @(posedge clk);
    apb_write_refused(REG_RANGE_CONTROL, 32'h0, "engine busy receiving");
    apb_write_refused(REG_SHORT_MARGIN, 32'hFFFF, "engine busy receiving");
    apb_write_refused(REG_FACTOR0 + 12'(4 * random_below(16)), 32'h0, "engine busy receiving");
    pose_ready_percent = 0;
    beam_pause_at = -1;
    beam_wait_idle(100000);

    // Refuse every setting of the revision while the pose waits
    // FACTOR0 to FACTOR15, RANGE_CONTROL and SHORT_MARGIN lie at consecutive offsets.
    progress("writes of the revision's settings while the update waits on the pose stream");
    start = clk_cycle;
    while (m_axis_pose_tvalid !== 1'b1) begin
      @(posedge clk);
      if (clk_cycle - start > pose_limit)
        fail("no pose beat for the first packet");
    end
    for (index = 0; index < 18; index++) begin
      address = REG_FACTOR0 + 12'(4 * index);
      apb_write_refused(address, ~shadow_value[address >> 2], "engine busy");
    end
    expect_short_figures(32'h0, 32'h0, "before the first update ends");
    check_settings("after the revision's writes refused during an update");

    // Release the pose and finish the case against the model
    pose_ready_percent = 100;
    run_ops(packet_index + 1, op_count);
    finish_case();

    // Keep the figures through packets without an update, writes, a command and an APB reset
    progress("SHORT_SUM and SHORT_MAX until the next update");
    apb_read(REG_SHORT_SUM, short_sum);
    apb_read(REG_SHORT_MAX, short_max);
    if (short_sum == 32'h0 || short_max == 32'h0)
      fail("the case ends with SHORT_SUM or SHORT_MAX at 0, so it cannot show them kept");
    send_bad_packet(40, "tlast on word 39");
    expect_short_figures(short_sum, short_max, "after a packet that starts no update");
    apb_write(REG_RANGE_CONTROL, 32'h0);
    apb_write(REG_SHORT_MARGIN, 32'h1234);
    apb_write(REG_FACTOR0 + 12'h01C, 32'h5678);
    expect_short_figures(short_sum, short_max, "after writes of the revision's settings");
    run_command(2'd3, "Shift after the case");
    expect_short_figures(short_sum, short_max, "after a Shift");
    @(negedge pclk);
    apb_reset(APB_RESET_CYCLES);
    apb_expect(REG_ID, ID_VALUE, "first access after the APB reset");
    expect_short_figures(short_sum, short_max, "after an APB reset");
    check_settings("after an APB reset");

    // Clear them with a core reset
    progress("core reset clears SHORT_SUM and SHORT_MAX");
    @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    check_reset_values("after a core reset");

    // Order the revision's settings against the first word of a packet, to the cycle
    // The factor changed is the one that beam 0 selects.
    load_case("final_range_n2");
    packet_index = find_op(OP_PACKET, 0);
    fresh_start();
    run_ops(0, packet_index);
    measure_write_latency();
    settings[0] = REG_FACTOR0 + 12'(4 * packet_memory[2][31:28]);
    settings[1] = REG_RANGE_CONTROL;
    settings[2] = REG_SHORT_MARGIN;
    values[0] = shadow_value[settings[0] >> 2] + 32'h0300;
    values[1] = 32'h0;
    values[2] = 32'hFFFF;
    for (index = 0; index < 3; index++)
      setting_against_first_word(settings[index], values[index]);

    // Order them against the tlast of packets that start no update
    for (index = 0; index < 3; index++) begin
      progress($sformatf("%s written against the tlast of a 40-word packet and against a one-word packet",
                         register_name(settings[index])));
      for (offset = -1; offset <= 0; offset++) begin
        setting_against_last_word(settings[index], values[index], 40, offset);
        setting_against_last_word(settings[index], values[index], 1, offset);
      end
    end
    check_settings("after timed writes of the revision's settings");
  endtask

  // Main sequence
  initial begin
    int found;
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "updates";
    found = $value$plusargs("seed=%d", seed);
    found = $value$plusargs("case=%s", reset_case);
    found = $value$plusargs("case_root=%s", case_root);
    found = $value$plusargs("revision=%d", revision);
    apb_trace = $test$plusargs("apb_trace");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 32'h0)
      random_state = 32'h1;
    if (test_name == "updates" || test_name == "workload")
      watchdog_ns = 1.0e6;
    else if (test_name == "cases")
      watchdog_ns = 1.4e6;
    else if (test_name == "core_resets")
      watchdog_ns = 6.0e5;
    else if (test_name == "random")
      watchdog_ns = 5.0e5;
    else if (test_name == "apb_sweep")
      watchdog_ns = 2.5e5;
    else if (test_name == "apb_core_reset")
      watchdog_ns = 6.0e5;
    else if (test_name == "range_noise")
      watchdog_ns = 3.0e6;
    else
      watchdog_ns = 2.0e5;
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_ns = watchdog_us * 1000.0;
    $display("pfe_tb: test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period_ns,
             pclk_period_ns);
    if (revision >= 0)
      $display("pfe_tb: revision %0d expected in CAPS", revision);

    // Hold both resets past their minimum length
    progress("power-on reset");
    rst_n = 1'b0;
    presetn = 1'b0;
    if (test_name == "xcheck")
      fork
        begin
          repeat (8) @(posedge clk);
          xcheck_on = 1'b1;
        end
      join_none
    fork
      begin
        #(clk_period_ns * (CORE_RESET_CYCLES + 12) + 0.3);
        rst_n = 1'b1;
      end
      begin
        #(pclk_period_ns * (APB_RESET_CYCLES + 2) + 1.1);
        presetn = 1'b1;
      end
    join
    wait_core_ready();

    // Check the revision and add its registers
    // Without +revision the bench makes no access here, so the base runs keep their timing.
    if (revision >= 0) begin
      logic [31:0] caps;
      apb_read(REG_CAPS, caps);
      if (caps[7:4] != 4'(revision))
        fail($sformatf("CAPS reads %08h, revision %0d, expected revision %0d", caps, caps[7:4], revision));
      if (revision == 1)
        describe_revision_registers();
    end

    if (test_name == "updates")
      test_updates();
    else if (test_name == "cases")
      test_cases();
    else if (test_name == "workload")
      test_workload();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "apb_sweep")
      test_apb_sweep();
    else if (test_name == "apb_core_reset")
      test_apb_core_reset();
    else if (test_name == "core_resets")
      test_core_resets();
    else if (test_name == "apb_resets")
      test_apb_resets();
    else if (test_name == "errors")
      test_errors();
    else if (test_name == "random")
      test_random();
    else if (test_name == "xcheck")
      test_xcheck();
    else if (test_name == "range_noise")
      test_range_noise();
    else
      fail({"unknown test ", test_name});

    repeat (20) @(posedge clk);
    if (poses_expected != 0 || pose_read_index != pose_write_index)
      fail("pose beats left over at the end of the run");
    $display("BENCH PASS");
    $finish;
  end

endmodule
