// Four-state check of the marchers after reset

module four_state_bench;

  localparam int NUM_MARCHERS = 4;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 map_valid = 1'b0;
  logic [8:0]                           map_addr = '0;
  logic [127:0]                         map_data = '0;
  logic [NUM_MARCHERS-1:0]              beam_valid = '0;
  logic [NUM_MARCHERS-1:0]              beam_ready;
  logic [NUM_MARCHERS-1:0][7:0]         beam_cell_x = '0;
  logic [NUM_MARCHERS-1:0][7:0]         beam_cell_y = '0;
  logic [NUM_MARCHERS-1:0]              beam_negative_x = '0;
  logic [NUM_MARCHERS-1:0]              beam_negative_y = '0;
  logic [NUM_MARCHERS-1:0][17:0]        beam_cross_x = '0;
  logic [NUM_MARCHERS-1:0][17:0]        beam_cross_y = '0;
  logic [NUM_MARCHERS-1:0][15:0]        beam_step_x = '0;
  logic [NUM_MARCHERS-1:0][15:0]        beam_step_y = '0;
  logic [NUM_MARCHERS-1:0][23:0]        beam_info = '0;
  logic [NUM_MARCHERS-1:0]              result_valid;
  logic [NUM_MARCHERS-1:0]              result_hit;
  logic [NUM_MARCHERS-1:0][15:0]        result_distance;
  logic [NUM_MARCHERS-1:0][23:0]        result_info;
  logic [NUM_MARCHERS-1:0]              busy;
  logic [NUM_MARCHERS-1:0]              stall;
  logic [NUM_MARCHERS-1:0]              conflict;
  logic [NUM_MARCHERS-1:0]              tile_request;
  logic [NUM_MARCHERS-1:0]              tile_grant;
  logic [NUM_MARCHERS-1:0]              tile_valid;

  marcher_bench #(.NUM_MARCHERS(NUM_MARCHERS)) u_bench (.*);

  always #1 clk = !clk;

  int errors = 0;
  int results = 0;
  logic checking = 1'b0;

  // Flag any unknown control output once reset has been applied
  always @(posedge clk) begin
    if (checking && $isunknown({beam_ready, result_valid, busy, stall, conflict,
                                tile_request, tile_grant, tile_valid})) begin
      if (errors < 5) begin
        $display("  unknown control output at %0t", $time);
      end
      errors++;
    end
  end

  // Count the results and flag unknown fields
  for (genvar m = 0; m < NUM_MARCHERS; m++) begin : g_result
    always @(posedge clk) begin
      if (checking && result_valid[m]) begin
        results++;
        // Reduce by XOR, because Icarus misreads $isunknown on this concatenation
        if ((^{result_hit[m], result_distance[m], result_info[m]}) === 1'bx) begin
          $display("  unknown result from marcher %0d", m);
          errors++;
        end else if (result_info[m] < 10 ? (!result_hit[m] || result_distance[m] != 16'h0380)
                                         : (result_hit[m] || result_distance[m] != 16'h7880)) begin
          $display("  wrong result from marcher %0d", m);
          errors++;
        end
      end
    end
  end

  initial begin
    $display("== reset");
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Load a map with one wall at x = 140
    $display("== map load");
    for (int beat = 0; beat < 512; beat++) begin
      map_valid = 1'b1;
      map_addr = 9'(beat);
      map_data = '0;
      if (beat % 16 == 8) begin
        map_data[63:0] = 64'h1010_1010_1010_1010;
      end
      @(negedge clk);
    end
    map_valid = 1'b0;

    // March one beam east on every marcher, then one north
    $display("== beams");
    for (int round = 0; round < 2; round++) begin
      for (int m = 0; m < NUM_MARCHERS; m++) begin
        beam_cell_x[m] = 8'd128;
        beam_cell_y[m] = 8'(100 + 10 * m);
        beam_negative_x[m] = 1'b0;
        beam_negative_y[m] = 1'b0;
        beam_cross_x[m] = round == 0 ? 18'd128 : 18'd65535;
        beam_cross_y[m] = round == 0 ? 18'd65535 : 18'd128;
        beam_step_x[m] = round == 0 ? 16'd256 : 16'd65535;
        beam_step_y[m] = round == 0 ? 16'd65535 : 16'd256;
        beam_info[m] = 24'(10 * round + m);
      end
      beam_valid = '1;
      @(negedge clk);
      beam_valid = '0;
      repeat (300) @(negedge clk);
    end

    $display("%s: %0d results, %0d unknown values", (errors == 0 && results == 8) ? "PASS" : "FAIL",
             results, errors);
    $finish;
  end

endmodule
