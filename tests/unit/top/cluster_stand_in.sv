// Behavioural cluster stand-in for the top testbench

module pfe_cluster #(
  parameter int NUM_MARCHERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         ctl_start,
  input  logic [2:0]   ctl_command,
  output logic         ctl_busy,
  output logic         ctl_done,
  input  logic         map_valid,
  input  logic [8:0]   map_addr,
  input  logic [127:0] map_data,
  input  logic         beam_valid,
  input  logic [5:0]   beam_index,
  input  logic [31:0]  beam_data,
  output logic         lw_valid,
  output logic [7:0]   lw_index,
  output logic [15:0]  lw_weight,
  input  logic         xrd_valid,
  input  logic [7:0]   xrd_index,
  output logic         xrd_rvalid,
  output logic [63:0]  xrd_data,
  input  logic         xwr_valid,
  input  logic [7:0]   xwr_index,
  input  logic [63:0]  xwr_data,
  input  logic [3:0]   stat_select,
  output logic [31:0]  stat_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Set by the testbench
  int identity = 0;

  logic [63:0]  bank [2][256];
  logic         current;
  logic [127:0] map_store [512];
  logic [31:0]  beams [64];
  logic [15:0]  lw_of [256];
  logic [31:0]  register_file [32];
  logic [31:0]  generator;
  int           map_writes;
  int           beam_writes;
  int           cfg_writes;
  int           lw_sent;

  // Pin registers
  logic         cfg_valid_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_data_q;
  logic         ctl_start_q;
  logic [2:0]   ctl_command_q;
  logic         xrd_valid_q;
  logic [7:0]   xrd_index_q;
  logic         xrd_valid_a;
  logic [63:0]  xrd_data_a;
  logic         xwr_valid_q;
  logic [7:0]   xwr_index_q;
  logic [63:0]  xwr_data_q;
  logic [3:0]   stat_select_q;
  logic [31:0]  stat_value;

  assign scan_out = 4'b0000;

  function automatic logic [31:0] next_draw(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    return v;
  endfunction

  function automatic logic signed [31:0] noise(input logic [31:0] draw, input logic [15:0] sigma);
    logic signed [31:0] g;
    g = 32'(draw[7:0]) + 32'(draw[15:8]) + 32'(draw[23:16]) + 32'(draw[31:24]) - 510;
    return (g * $signed({16'd0, sigma})) >>> 8;
  endfunction

  function automatic logic [19:0] clamp20(input logic signed [31:0] value);
    if (value < 0) return 20'd0;
    if (value > 32'sh000F_FFFF) return 20'hF_FFFF;
    return value[19:0];
  endfunction

  function automatic logic [15:0] weight_of(input logic [63:0] word, input int slot);
    int spread;
    int n;
    spread = int'(register_file[8'h0D][15:0]);
    n = 1 << register_file[0][3:0];
    if (spread == 0) return 16'd60000;
    if (spread == 16'hFFFF) return (identity == 3 && slot == n - 1) ? 16'hFFFF : 16'd0;
    return 16'(65535 - ((int'(word[19:0] ^ word[39:20]) * 7 + int'(word[55:40])) % spread));
  endfunction

  initial begin
    for (int i = 0; i < 32; i++) register_file[i] = '0;
  end

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q   <= 1'b0;
      ctl_start_q   <= 1'b0;
      xrd_valid_q   <= 1'b0;
      xrd_valid_a   <= 1'b0;
      xwr_valid_q   <= 1'b0;
      xrd_rvalid    <= 1'b0;
      stat_select_q <= '0;
      stat_data     <= '0;
    end else begin
      cfg_valid_q   <= cfg_valid;
      cfg_addr_q    <= cfg_addr;
      cfg_data_q    <= cfg_data;
      ctl_start_q   <= ctl_start;
      ctl_command_q <= ctl_command;
      xrd_valid_q   <= xrd_valid;
      xrd_index_q   <= xrd_index;
      xwr_valid_q   <= xwr_valid;
      xwr_index_q   <= xwr_index;
      xwr_data_q    <= xwr_data;
      stat_select_q <= stat_select;
      stat_data     <= stat_value;

      // Read the current bank, answer in the third cycle
      xrd_valid_a <= xrd_valid_q;
      xrd_data_a  <= bank[current][xrd_index_q];
      xrd_rvalid  <= xrd_valid_a;
      xrd_data    <= xrd_valid_a ? xrd_data_a : 64'hDEAD_BEEF_0BAD_F00D;

      if (xwr_valid_q) begin
        bank[!current][xwr_index_q] <= xwr_data_q;
      end
    end
  end

  always_comb begin
    case (stat_select_q)
      4'd0:    stat_value = 32'(identity) << 24 | 32'h0000_1234;
      4'd1:    stat_value = 32'(cfg_writes);
      4'd2:    stat_value = 32'(map_writes);
      4'd3:    stat_value = 32'(lw_sent);
      default: stat_value = 32'd0;
    endcase
  end

  // Settings and broadcasts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) register_file[i] <= '0;
      register_file[0]     <= 32'd8;
      register_file[1]     <= 32'h6C07_8965;
      register_file[8'h0D] <= 32'h0100;
      register_file[8'h0E] <= 32'h00FF;
      map_writes  <= 0;
      beam_writes <= 0;
      cfg_writes  <= 0;
    end else begin
      if (cfg_valid_q) begin
        cfg_writes <= cfg_writes + 1;
        if (cfg_addr_q < 8'h20) begin
          register_file[cfg_addr_q[4:0]] <= cfg_data_q;
        end
        if (cfg_addr_q == 8'h12) begin
          register_file[8'h10] <= {24'd0, register_file[8'h10][7:0] + 8'd1};
        end
      end
      if (map_valid) begin
        map_store[map_addr] <= map_data;
        map_writes <= map_writes + 1;
      end
      if (beam_valid) begin
        beams[beam_index] <= beam_data;
        beam_writes <= beam_writes + 1;
      end
    end
  end

  // Commands, each taking a few cycles
  int remaining;
  int scored;
  int gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_busy  <= 1'b0;
      ctl_done  <= 1'b0;
      lw_valid  <= 1'b0;
      current   <= 1'b0;
      remaining <= 0;
      scored    <= -1;
      lw_sent   <= 0;
      generator <= 32'h6C07_8965;
    end else begin
      ctl_done <= 1'b0;
      lw_valid <= 1'b0;
      if (ctl_start_q) begin
        int n;
        logic [31:0] v;
        n = 1 << register_file[0][3:0];
        ctl_busy <= 1'b1;
        v = ctl_command_q == 3'd1 ? register_file[1] : generator;
        for (int s = 0; s < n; s++) begin
          logic [63:0] old;
          logic signed [31:0] nx;
          logic signed [31:0] ny;
          logic signed [31:0] nh;
          old = bank[current][s];
          case (ctl_command_q)
            3'd1: begin
              v = next_draw(v); nx = noise(v, register_file[7][15:0]);
              v = next_draw(v); ny = noise(v, register_file[7][15:0]);
              v = next_draw(v); nh = noise(v, register_file[8][15:0]);
              bank[!current][s] <= {8'd0,
                16'(register_file[6][15:0] + nh[15:0]),
                clamp20($signed({12'd0, register_file[5][19:0]}) + ny),
                clamp20($signed({12'd0, register_file[4][19:0]}) + nx)};
            end
            3'd2: begin
              v = next_draw(v); nx = noise(v, register_file[2][15:0]);
              v = next_draw(v); ny = noise(v, register_file[2][15:0]);
              v = next_draw(v); nh = noise(v, register_file[3][15:0]);
              bank[!current][s] <= {8'd0,
                16'(old[55:40] + register_file[12][15:0] + nh[15:0]),
                clamp20($signed({12'd0, old[39:20]}) + 32'($signed(register_file[11][31:16])) + ny),
                clamp20($signed({12'd0, old[19:0]}) + 32'($signed(register_file[11][15:0])) + nx)};
            end
            3'd3: begin
              bank[!current][s] <= {old[63:40],
                clamp20($signed({12'd0, old[39:20]}) + 32'($signed(register_file[10][15:0])) * 4096),
                clamp20($signed({12'd0, old[19:0]}) + 32'($signed(register_file[9][15:0])) * 4096)};
            end
            default: begin
            end
          endcase
        end
        if (ctl_command_q == 3'd1 || ctl_command_q == 3'd2) begin
          generator <= v;
        end
        case (ctl_command_q)
          3'd1, 3'd2, 3'd3: remaining <= 8 + n + identity;
          3'd4: begin
            scored    <= 0;
            gap       <= 3 + 5 * identity;
            remaining <= 0;
          end
          3'd5: begin
            current   <= !current;
            remaining <= 1;
          end
          default: remaining <= 1;
        endcase
      end else if (scored >= 0) begin
        int n;
        n = 1 << register_file[0][3:0];
        if (gap > 0) begin
          gap <= gap - 1;
        end else begin
          lw_valid  <= 1'b1;
          lw_index  <= 8'(scored);
          lw_weight <= weight_of(bank[current][scored], scored);
          lw_of[scored] <= weight_of(bank[current][scored], scored);
          lw_sent   <= lw_sent + 1;
          // Vary the spacing, with runs of back-to-back weights
          gap <= ((scored * 7 + identity) % 5 == 0) ? 0 : (scored + identity) % 4;
          if (scored == n - 1) begin
            scored    <= -1;
            remaining <= 2;
          end else begin
            scored <= scored + 1;
          end
        end
      end else if (remaining > 0) begin
        remaining <= remaining - 1;
        if (remaining == 1) begin
          ctl_busy <= 1'b0;
          ctl_done <= 1'b1;
          if (ctl_command_q == 3'd1 || ctl_command_q == 3'd2 || ctl_command_q == 3'd3) begin
            current <= !current;
          end
        end
      end
    end
  end

endmodule
