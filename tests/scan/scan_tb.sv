// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LIMIT = `SCAN_LIMIT;
  localparam int MARGIN = 64;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic pclk;
  logic presetn;

  pfe_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pfe_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  logic [LIMIT-1:0] stream [CHAINS];
  logic [LIMIT-1:0] observed [CHAINS];
  logic [31:0] seed [CHAINS];
  int last_unknown [CHAINS];
  int delay [CHAINS];
  bit invert [CHAINS];
  int next_delay [CHAINS];
  int checked [CHAINS];
  int cycles;
  int flops;
  int found;
  int settled;
  int total;
  bit failed;

  function automatic string chain_name(int i);
`ifdef SCAN_TOP
    if (i >= 4)
      return $sformatf("chain %0d (u_cluster%0d chain %0d)", i, (i - 4) / 4, (i - 4) % 4);
`endif
    return $sformatf("chain %0d", i);
  endfunction

  // Compare scan_out with the delayed stream
  function automatic bit fits(int i, int d, bit polarity, int first, int last);
    for (int k = first; k < last; k++)
      if (observed[i][k] !== (stream[i][k - d] ^ polarity))
        return 0;
    return 1;
  endfunction

  // Flag a known output without a fit
  function automatic bit broken(int i);
    return delay[i] < 0 && cycles - last_unknown[i] > MARGIN;
  endfunction

  // Check the current fit, or search the next delays
  // A rejected delay stays rejected, because its window only grows. Windows
  // holding an X or Z sample are skipped, so an unknown output never fits.
  task automatic update(int i);
    if (delay[i] >= 0) begin
      if (fits(i, delay[i], invert[i], checked[i], cycles)) begin
        checked[i] = cycles;
        return;
      end
      $display("scan: %s lost its fit at length %0d by cycle %0d", chain_name(i), delay[i], cycles);
      next_delay[i] = delay[i] + 1;
      delay[i] = -1;
    end

    if (next_delay[i] <= last_unknown[i])
      next_delay[i] = last_unknown[i] + 1;
    while (cycles - next_delay[i] >= MARGIN) begin
      for (int polarity = 0; polarity < 2; polarity++)
        if (fits(i, next_delay[i], polarity[0], next_delay[i], cycles)) begin
          delay[i] = next_delay[i];
          invert[i] = polarity[0];
          checked[i] = cycles;
          if (invert[i])
            $display("scan: %s length %0d, inverting", chain_name(i), delay[i]);
          else
            $display("scan: %s length %0d, non-inverting", chain_name(i), delay[i]);
          return;
        end
      next_delay[i]++;
    end
  endtask

  initial begin
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "scan: FAIL, +flops=N is missing");

    // Hold the test mode with resets released
    clk = 0;
    rst_n = 1;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;
`ifdef SCAN_TOP
    pclk = 0;
    presetn = 1;
`endif
    for (int i = 0; i < CHAINS; i++) begin
      seed[i] = 32'h9e3779b9 * (i + 1);
      last_unknown[i] = -1;
      delay[i] = -1;
      next_delay[i] = 0;
      checked[i] = 0;
    end
    $display("scan: shifting %0d chains, at most %0d cycles", CHAINS, LIMIT);
    #5;

    // Shift until every chain repeats its stream
    // Bits change and are sampled in the low phase, so a chain of n flops
    // returns the bit driven n cycles earlier.
    cycles = 0;
    found = 0;
    settled = 0;
    while (cycles < LIMIT && settled < CHAINS) begin
      for (int i = 0; i < CHAINS; i++) begin
        seed[i] ^= seed[i] << 13;
        seed[i] ^= seed[i] >> 17;
        seed[i] ^= seed[i] << 5;
        stream[i][cycles] = seed[i][31];
        scan_in[i] = seed[i][31];
      end
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][cycles] = scan_out[i];
        if ($isunknown(scan_out[i]))
          last_unknown[i] = cycles;
      end
      #4;
      clk = 1;
`ifdef SCAN_TOP
      pclk = 1;
`endif
      #5;
      clk = 0;
`ifdef SCAN_TOP
      pclk = 0;
`endif
      cycles++;

      // Stop early on a broken chain
      // Every chain flop starts at X, so a good chain's output turns known
      // exactly at its length. An output that has been known for a margin
      // without a fit cannot fit later.
      if (cycles % MARGIN == 0 || cycles == LIMIT) begin
        found = 0;
        settled = 0;
        for (int i = 0; i < CHAINS; i++) begin
          update(i);
          if (delay[i] >= 0)
            found++;
          if (delay[i] >= 0 || broken(i))
            settled++;
        end
      end
      if (cycles % 1024 == 0)
        $display("scan: cycle %0d, %0d of %0d chains found", cycles, found, CHAINS);
    end

    // Sum the chains
    total = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (delay[i] >= 0) begin
        total += delay[i];
      end else begin
        failed = 1;
        if (broken(i))
          $display("scan: %s is known from cycle %0d on, but matches no length and polarity",
                   chain_name(i), last_unknown[i] + 1);
        else
          $display("scan: %s output is X or Z at cycle %0d", chain_name(i), last_unknown[i]);
      end
    end
    $display("scan: %0d cycles, %0d of %0d chains found, %0d flops in them, %0d SDFH cells in the netlist",
             cycles, found, CHAINS, total, flops);
    if (total != flops) begin
      failed = 1;
      $display("scan: chain lengths sum to %0d, not %0d", total, flops);
    end

    if (failed)
      $fatal(1, "scan: FAIL");
    $display("scan: PASS");
    $finish;
  end
endmodule
