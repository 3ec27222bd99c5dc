// Cluster testbench

`timescale 1ns / 1ps

module tb_cluster;

  parameter int NUM_MARCHERS = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;
  logic         ctl_start = 1'b0;
  logic [2:0]   ctl_command = '0;
  logic         ctl_busy;
  logic         ctl_done;
  logic         map_valid = 1'b0;
  logic [8:0]   map_addr = '0;
  logic [127:0] map_data = '0;
  logic         beam_valid = 1'b0;
  logic [5:0]   beam_index = '0;
  logic [31:0]  beam_data = '0;
  logic         lw_valid;
  logic [7:0]   lw_index;
  logic [15:0]  lw_weight;
  logic         xrd_valid = 1'b0;
  logic [7:0]   xrd_index = '0;
  logic         xrd_rvalid;
  logic [63:0]  xrd_data;
  logic         xwr_valid = 1'b0;
  logic [7:0]   xwr_index = '0;
  logic [63:0]  xwr_data = '0;
  logic [3:0]   stat_select = '0;
  logic [31:0]  stat_data;
  logic [3:0]   scan_out;

  always #0.625 clk = !clk;

  pfe_cluster #(
    .NUM_MARCHERS (NUM_MARCHERS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .ctl_start   (ctl_start),
    .ctl_command (ctl_command),
    .ctl_busy    (ctl_busy),
    .ctl_done    (ctl_done),
    .map_valid   (map_valid),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .beam_valid  (beam_valid),
    .beam_index  (beam_index),
    .beam_data   (beam_data),
    .lw_valid    (lw_valid),
    .lw_index    (lw_index),
    .lw_weight   (lw_weight),
    .xrd_valid   (xrd_valid),
    .xrd_index   (xrd_index),
    .xrd_rvalid  (xrd_rvalid),
    .xrd_data    (xrd_data),
    .xwr_valid   (xwr_valid),
    .xwr_index   (xwr_index),
    .xwr_data    (xwr_data),
    .stat_select (stat_select),
    .stat_data   (stat_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  logic [31:0] beams [64];
  integer log_file;
  integer errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Log every log-weight and check the slot order
  integer expected_index = 0;

  always @(posedge clk) begin
    if (rst_n && lw_valid) begin
      $fdisplay(log_file, "lw %0d %04x", lw_index, lw_weight);
      if (int'(lw_index) != expected_index) begin
        $display("ERROR: lw_index %0d, expected %0d", lw_index, expected_index);
        errors = errors + 1;
      end
      expected_index = expected_index + 1;
    end
  end

  // Check that each exchange read returns three cycles later
  logic [2:0]      read_history;
  logic [2:0][7:0] read_slot_history;
  integer          read_count = 0;

  always @(posedge clk) begin
    read_history      <= {read_history[1:0], xrd_valid};
    read_slot_history <= {read_slot_history[1:0], xrd_index};
    if (!rst_n) begin
      read_history <= '0;
    end else begin
      if (xrd_rvalid !== read_history[2]) begin
        $display("ERROR: xrd_rvalid %b at cycle %0d, expected %b", xrd_rvalid, cycle, read_history[2]);
        errors = errors + 1;
      end
      if (xrd_rvalid === 1'b1) begin
        $fdisplay(log_file, "xrd %0d %016x", read_slot_history[2], xrd_data);
        read_count = read_count + 1;
      end
    end
  end

  // Check that the pin outputs are never unknown after reset
  always @(posedge clk) begin
    if (rst_n && ^{ctl_busy, ctl_done, lw_valid, xrd_rvalid, scan_out} === 1'bx) begin
      $display("ERROR: unknown control output at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Check busy from two cycles after ctl_start until done
  logic [1:0] start_history;
  logic       command_active;
  integer     done_count = 0;
  integer     done_length = 0;

  always @(posedge clk) begin
    start_history <= {start_history[0], ctl_start};
    if (!rst_n) begin
      start_history  <= '0;
      command_active <= 1'b0;
    end else begin
      if (start_history[1] && !ctl_busy && !ctl_done) begin
        $display("ERROR: not busy two cycles after ctl_start at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (start_history[1] && ctl_busy)
        command_active <= 1'b1;
      if (command_active && !ctl_busy && !ctl_done) begin
        $display("ERROR: busy dropped before done at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (ctl_done) begin
        command_active <= 1'b0;
        done_count  = done_count + 1;
        done_length = done_length + 1;
        if (done_length > 1) begin
          $display("ERROR: ctl_done longer than one cycle at cycle %0d", cycle);
          errors = errors + 1;
        end
      end else begin
        done_length = 0;
      end
    end
  end

  // Drive the beam port
  // Cycles without a beam word carry factor pairs, as the top sends them, and
  // the pair index runs on through the beam words. A cluster of the base
  // revision ignores these cycles.
  logic [15:0] factors [16];
  logic [2:0]  pair_index = 3'd0;
  integer      beam_words_left = 0;

  initial
    for (int k = 0; k < 16; k++)
      factors[k] = 16'h0100;

  always @(negedge clk) begin
    if (beam_words_left > 0) begin
      beam_valid = 1'b1;
      beam_index = 6'(64 - beam_words_left);
      beam_data  = beams[64 - beam_words_left];
      beam_words_left = beam_words_left - 1;
    end else begin
      beam_valid = 1'b0;
      beam_index = {3'd0, pair_index};
      beam_data  = {factors[2 * pair_index + 1], factors[2 * pair_index]};
    end
    pair_index = pair_index + 3'd1;
  end

  task automatic run_command(input logic [2:0] code);
    longint started;
    integer done_before;
    done_before = done_count;
    @(negedge clk);
    ctl_start   = 1'b1;
    ctl_command = code;
    started     = cycle;
    expected_index = 0;
    @(negedge clk);
    ctl_start = 1'b0;
    while (done_count == done_before)
      @(negedge clk);
    $display("  command %0d done after %0d cycles", code, cycle - started);
    $fdisplay(log_file, "done %0d", code);
    @(negedge clk);
  endtask

  string case_dir;
  string operation;
  integer script;
  integer scanned;
  logic [63:0] direction [256];
  logic [127:0] map_beats [512];
  logic [63:0] argument_a;
  logic [63:0] argument_b;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = ".";
    log_file = $fopen({case_dir, "/bench.log"}, "w");
    script   = $fopen({case_dir, "/script.txt"}, "r");
    $readmemh({case_dir, "/direction.hex"}, direction);
    $readmemh({case_dir, "/map.hex"}, map_beats);
    $readmemh({case_dir, "/beams.hex"}, beams);

    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(script)) begin
      scanned = $fscanf(script, "%s %h %h\n", operation, argument_a, argument_b);
      if (scanned < 1)
        break;
      if (operation == "cfg") begin
        write_register(argument_a[7:0], argument_b[31:0]);
      end else if (operation == "direction") begin
        $display("  writing the direction table");
        write_register(8'h10, 32'd0);
        for (int entry = 0; entry < 256; entry++) begin
          write_register(8'h11, direction[entry][31:0]);
          write_register(8'h12, direction[entry][63:32]);
        end
      end else if (operation == "map") begin
        $display("  writing the map");
        for (int beat = 0; beat < 512; beat++) begin
          @(negedge clk);
          map_valid = 1'b1;
          map_addr  = 9'(beat);
          map_data  = map_beats[beat];
        end
        @(negedge clk);
        map_valid = 1'b0;
      end else if (operation == "beams") begin
        $display("  writing the beam buffer");
        @(negedge clk);
        beam_words_left = 64;
        wait (beam_words_left == 0);
        @(negedge clk);
      end else if (operation == "factor") begin
        factors[argument_a[3:0]] = argument_b[15:0];
      end else if (operation == "command") begin
        $display("  running command %0d", argument_a);
        run_command(argument_a[2:0]);
      end else if (operation == "read") begin
        $display("  reading %0d particles", argument_a);
        for (int slot = 0; slot < int'(argument_a); slot++) begin
          @(negedge clk);
          xrd_valid = 1'b1;
          xrd_index = 8'(slot);
        end
        @(negedge clk);
        xrd_valid = 1'b0;
        repeat (4) @(negedge clk);
      end else if (operation == "write") begin
        @(negedge clk);
        xwr_valid = 1'b1;
        xwr_index = argument_a[7:0];
        xwr_data  = argument_b;
        @(negedge clk);
        xwr_valid = 1'b0;
      end else if (operation == "stat") begin
        @(negedge clk);
        stat_select = argument_a[3:0];
        repeat (3) @(negedge clk);
        $display("  counter %0d reads %0d", argument_a, stat_data);
        $fdisplay(log_file, "stat %0d %0d", argument_a, stat_data);
      end else begin
        $display("ERROR: unknown operation %s", operation);
        errors = errors + 1;
      end
    end

    repeat (10) @(negedge clk);
    $fdisplay(log_file, "errors %0d", errors);
    $fclose(log_file);
    if (errors != 0)
      $display("FAIL: %0d errors", errors);
    else
      $display("bench finished without errors");
    $finish;
  end

endmodule
