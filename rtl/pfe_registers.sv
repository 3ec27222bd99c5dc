// Core register file

module pfe_registers #(
  parameter int NUM_MARCHERS = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear_n,

  input  logic         request,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic         core_alive,
  output logic [31:0]  response_data,
  output logic         response_error,

  input  logic         busy,
  input  logic         receiving,
  input  logic         initialized,
  input  logic         map_valid,
  input  logic [31:0]  update_count,
  input  logic [31:0]  score_cycles,
  input  logic [4:0]   irq_events,
  input  logic [127:0] stat_data,

  output logic         enable,
  output logic [23:0]  map_base,
  output logic [3:0]   log2_n,
  output logic [31:0]  seed,
  output logic         command_access,
  output logic         command_start,
  output logic [1:0]   command_code,
  output logic         forward_valid,
  output logic [7:0]   forward_address,
  output logic [31:0]  forward_data,
  output logic [3:0]   stat_select,
  output logic         irq
);

  localparam logic [31:0] IDENTIFICATION = 32'h5046_0001;
  localparam logic [31:0] CAPABILITIES   = {20'd0, 4'd4, 4'd0, 4'(NUM_MARCHERS)};

  // Word offsets of the register map
  localparam logic [9:0] ID            = 10'h00;
  localparam logic [9:0] CAPS          = 10'h01;
  localparam logic [9:0] CONTROL       = 10'h02;
  localparam logic [9:0] COMMAND       = 10'h03;
  localparam logic [9:0] STATUS        = 10'h04;
  localparam logic [9:0] IRQ_STATUS    = 10'h05;
  localparam logic [9:0] IRQ_ENABLE    = 10'h06;
  localparam logic [9:0] MAP_BASE      = 10'h07;
  localparam logic [9:0] LOG2_N        = 10'h08;
  localparam logic [9:0] SEED          = 10'h09;
  localparam logic [9:0] SIGMA_XY      = 10'h0A;
  localparam logic [9:0] SIGMA_H       = 10'h0B;
  localparam logic [9:0] INIT_X        = 10'h0C;
  localparam logic [9:0] INIT_Y        = 10'h0D;
  localparam logic [9:0] INIT_H        = 10'h0E;
  localparam logic [9:0] INIT_SIGMA_XY = 10'h0F;
  localparam logic [9:0] INIT_SIGMA_H  = 10'h10;
  localparam logic [9:0] SHIFT_X       = 10'h11;
  localparam logic [9:0] SHIFT_Y       = 10'h12;
  localparam logic [9:0] INV_VAR       = 10'h13;
  localparam logic [9:0] COST_CLAMP    = 10'h14;
  localparam logic [9:0] DIR_INDEX     = 10'h15;
  localparam logic [9:0] DIR_LO        = 10'h16;
  localparam logic [9:0] DIR_HI        = 10'h17;
  localparam logic [9:0] UPDATE_COUNT  = 10'h18;
  localparam logic [9:0] SCORE_CYCLES  = 10'h19;
  localparam logic [9:0] STAT_SELECT   = 10'h1A;
  localparam logic [9:0] STAT_DATA     = 10'h1B;

  // Cluster register addresses
  localparam logic [7:0] CLUSTER_DIR_INDEX = 8'h10;
  localparam logic [7:0] CLUSTER_DIR_LO    = 8'h11;
  localparam logic [7:0] CLUSTER_DIR_HI    = 8'h12;

  logic        request_synced;
  logic        armed;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [19:0] init_x;
  logic [19:0] init_y;
  logic [15:0] sigma_xy;
  logic [15:0] sigma_h;
  logic [15:0] init_h;
  logic [15:0] init_sigma_xy;
  logic [15:0] init_sigma_h;
  logic [15:0] shift_x;
  logic [15:0] shift_y;
  logic [15:0] inv_var;
  logic [15:0] cost_clamp;
  logic [7:0]  dir_index;
  logic [31:0] dir_lo;
  logic [31:0] dir_hi;
  logic [5:0]  stat_choice;
  logic [31:0] stat_selected;
  logic [1:0]  forward_count;

  // Take a request only after it has been seen low since reset
  pfe_sync u_request_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (request),
    .q       (request_synced)
  );

  wire access_start = armed && request_synced && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_alive     <= 1'b0;
      armed          <= 1'b0;
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      core_alive   <= 1'b1;
      access_valid <= access_start;
      if (!request_synced) begin
        armed <= 1'b1;
      end
      if (access_start) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
      end
    end
  end

  // Decode the access
  wire [9:0] word = access_address[11:2];
  wire aligned    = access_address[1:0] == 2'b00;
  wire in_map     = aligned && word <= STAT_DATA;

  logic read_only;
  logic refused_when_busy;

  always_comb begin
    read_only = 1'b0;
    refused_when_busy = 1'b1;
    case (word)
      ID, CAPS, STATUS, UPDATE_COUNT, SCORE_CYCLES, STAT_DATA: begin
        read_only = 1'b1;
      end
      IRQ_STATUS, IRQ_ENABLE, STAT_SELECT: begin
        refused_when_busy = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // Hold the beam stream off while a COMMAND write is carried out, so that a
  // command and a packet's first word never start in the same cycle.
  assign command_access = access_valid && word == COMMAND;

  wire engine_busy     = busy;
  wire bad_value       = (word == LOG2_N && access_data[3:0] > 4'd8)
                      || (word == COMMAND && (access_data[31:2] != '0 || access_data[1:0] == 2'd0));
  wire write_error     = !in_map || read_only || (refused_when_busy && engine_busy) || bad_value;
  wire access_error    = access_write ? write_error : !in_map;
  wire write_accepted  = access_valid && access_write && !write_error;

  // Read the register map
  logic [31:0] read_value;

  always_comb begin
    case (word)
      ID:            read_value = IDENTIFICATION;
      CAPS:          read_value = CAPABILITIES;
      CONTROL:       read_value = {31'd0, enable};
      STATUS:        read_value = {28'd0, receiving, map_valid, initialized, busy};
      IRQ_STATUS:    read_value = {27'd0, irq_status};
      IRQ_ENABLE:    read_value = {27'd0, irq_enable};
      MAP_BASE:      read_value = {map_base, 8'd0};
      LOG2_N:        read_value = {28'd0, log2_n};
      SEED:          read_value = seed;
      SIGMA_XY:      read_value = {16'd0, sigma_xy};
      SIGMA_H:       read_value = {16'd0, sigma_h};
      INIT_X:        read_value = {12'd0, init_x};
      INIT_Y:        read_value = {12'd0, init_y};
      INIT_H:        read_value = {16'd0, init_h};
      INIT_SIGMA_XY: read_value = {16'd0, init_sigma_xy};
      INIT_SIGMA_H:  read_value = {16'd0, init_sigma_h};
      SHIFT_X:       read_value = {16'd0, shift_x};
      SHIFT_Y:       read_value = {16'd0, shift_y};
      INV_VAR:       read_value = {16'd0, inv_var};
      COST_CLAMP:    read_value = {16'd0, cost_clamp};
      DIR_INDEX:     read_value = {24'd0, dir_index};
      DIR_LO:        read_value = dir_lo;
      DIR_HI:        read_value = dir_hi;
      UPDATE_COUNT:  read_value = update_count;
      SCORE_CYCLES:  read_value = score_cycles;
      STAT_SELECT:   read_value = {26'd0, stat_choice};
      STAT_DATA:     read_value = stat_selected;
      default:       read_value = '0;
    endcase
  end

  // Answer the access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end
  end

  // Hold the response until the next access
  // The APB side can take an answer up to three pclk edges after the core
  // enters reset, so the response has no reset and keeps its value.
  always_ff @(posedge clk) begin
    if (reset_n && access_valid) begin
      response_error <= access_error;
      response_data  <= (access_write || access_error) ? 32'd0 : read_value;
    end
  end

  // Write the settings
  wire [31:0] value = access_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable        <= 1'b0;
      map_base      <= '0;
      log2_n        <= 4'd8;
      seed          <= 32'd1;
      sigma_xy      <= '0;
      sigma_h       <= '0;
      init_x        <= '0;
      init_y        <= '0;
      init_h        <= '0;
      init_sigma_xy <= '0;
      init_sigma_h  <= '0;
      shift_x       <= '0;
      shift_y       <= '0;
      inv_var       <= 16'h0100;
      cost_clamp    <= 16'h00FF;
      dir_index     <= '0;
      dir_lo        <= '0;
      dir_hi        <= '0;
      irq_enable    <= '0;
      stat_choice   <= '0;
    end else if (write_accepted) begin
      case (word)
        CONTROL:       enable        <= value[0];
        MAP_BASE:      map_base      <= value[31:8];
        LOG2_N:        log2_n        <= value[3:0];
        SEED:          seed          <= value;
        SIGMA_XY:      sigma_xy      <= value[15:0];
        SIGMA_H:       sigma_h       <= value[15:0];
        INIT_X:        init_x        <= value[19:0];
        INIT_Y:        init_y        <= value[19:0];
        INIT_H:        init_h        <= value[15:0];
        INIT_SIGMA_XY: init_sigma_xy <= value[15:0];
        INIT_SIGMA_H:  init_sigma_h  <= value[15:0];
        SHIFT_X:       shift_x       <= value[15:0];
        SHIFT_Y:       shift_y       <= value[15:0];
        INV_VAR:       inv_var       <= value[15:0];
        COST_CLAMP:    cost_clamp    <= value[15:0];
        DIR_INDEX:     dir_index     <= value[7:0];
        DIR_LO:        dir_lo        <= value;
        DIR_HI: begin
          dir_hi    <= value;
          dir_index <= dir_index + 8'd1;
        end
        IRQ_ENABLE:    irq_enable    <= value[4:0];
        STAT_SELECT:   stat_choice   <= value[5:0];
        default: begin
        end
      endcase
    end
  end

  // Start a command
  assign command_start = write_accepted && word == COMMAND;
  assign command_code  = value[1:0];

  // Forward cluster settings. A DIR_HI write sends the index, the low half
  // and the high half in turn, so every cluster stores the same entry.
  logic       forward_single;
  logic [7:0] forward_target;

  always_comb begin
    forward_single = 1'b1;
    forward_target = 8'h00;
    case (word)
      LOG2_N:        forward_target = 8'h00;
      SIGMA_XY:      forward_target = 8'h02;
      SIGMA_H:       forward_target = 8'h03;
      INIT_X:        forward_target = 8'h04;
      INIT_Y:        forward_target = 8'h05;
      INIT_H:        forward_target = 8'h06;
      INIT_SIGMA_XY: forward_target = 8'h07;
      INIT_SIGMA_H:  forward_target = 8'h08;
      SHIFT_X:       forward_target = 8'h09;
      SHIFT_Y:       forward_target = 8'h0A;
      INV_VAR:       forward_target = 8'h0D;
      COST_CLAMP:    forward_target = 8'h0E;
      default:       forward_single = 1'b0;
    endcase
  end

  wire [31:0] forward_field = (word == INIT_X || word == INIT_Y) ? {12'd0, value[19:0]}
                            : (word == LOG2_N)                  ? {28'd0, value[3:0]}
                            :                                     {16'd0, value[15:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_count   <= '0;
      forward_address <= '0;
      forward_data    <= '0;
    end else if (write_accepted && word == DIR_HI) begin
      forward_count   <= 2'd3;
      forward_address <= CLUSTER_DIR_INDEX;
      forward_data    <= {24'd0, dir_index};
    end else if (write_accepted && forward_single) begin
      forward_count   <= 2'd1;
      forward_address <= forward_target;
      forward_data    <= forward_field;
    end else if (forward_count != 2'd0) begin
      forward_count <= forward_count - 2'd1;
      if (forward_address == CLUSTER_DIR_INDEX) begin
        forward_address <= CLUSTER_DIR_LO;
        forward_data    <= dir_lo;
      end else begin
        forward_address <= CLUSTER_DIR_HI;
        forward_data    <= dir_hi;
      end
    end
  end

  assign forward_valid = forward_count != 2'd0;

  // Interrupt status and line
  wire [4:0] irq_clear = (write_accepted && word == IRQ_STATUS) ? value[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // Select the cluster counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_selected <= '0;
    end else begin
      stat_selected <= stat_data[32 * stat_choice[5:4] +: 32];
    end
  end

  assign stat_select = stat_choice[3:0];

endmodule
