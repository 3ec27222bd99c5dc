// Map banks and tile crossbar

module pfe_map_store #(
  parameter int NUM_MARCHERS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           map_valid,
  input  logic [8:0]                     map_addr,
  input  logic [127:0]                   map_data,
  input  logic [NUM_MARCHERS-1:0]        tile_request,
  input  logic [NUM_MARCHERS-1:0][4:0]   tile_x,
  input  logic [NUM_MARCHERS-1:0][4:0]   tile_y,
  output logic [NUM_MARCHERS-1:0]        tile_grant,
  output logic [NUM_MARCHERS-1:0]        tile_valid,
  output logic [NUM_MARCHERS-1:0][63:0]  tile_data
);

  localparam int NUM_BANKS = 4;

  logic [NUM_MARCHERS-1:0] grant;
  logic [1:0]              request_bank [NUM_MARCHERS];
  logic [7:0]              request_address [NUM_MARCHERS];
  logic [NUM_MARCHERS-1:0] open_request;

  // Write a tile pair
  logic [NUM_BANKS-1:0] write_enable;
  logic [7:0]           write_address;

  assign write_address = {map_addr[8:5], map_addr[3:0]};

  // Arbitrate and read each bank
  logic [NUM_MARCHERS-1:0] bank_grant [NUM_BANKS];
  logic [NUM_BANKS-1:0]    read_enable;
  logic [7:0]              read_address [NUM_BANKS];
  logic [NUM_BANKS-1:0]    read_done;
  logic [63:0]             bank_output [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_MARCHERS-1:0] bank_request;
    logic [NUM_MARCHERS-1:0] priority_mask;
    logic [NUM_MARCHERS-1:0] candidates;
    logic [NUM_MARCHERS-1:0] winner;
    logic [NUM_MARCHERS-1:0] mask_after_winner;
    logic [NUM_MARCHERS-1:0] merged;
    logic [7:0]              winner_address;
    logic [63:0]             read_data;

    assign write_enable[b] = map_valid && map_addr[4] == b[1];

    for (genvar m = 0; m < NUM_MARCHERS; m++) begin : g_request
      assign bank_request[m] = open_request[m] && request_bank[m] == 2'(b);
    end

    // Round robin from the requester after the last winner
    always_comb begin
      candidates = ((bank_request & priority_mask) != '0) ? (bank_request & priority_mask) : bank_request;
      winner = '0;
      for (int m = NUM_MARCHERS - 1; m >= 0; m--) begin
        if (candidates[m]) begin
          winner = '0;
          winner[m] = 1'b1;
        end
      end
      mask_after_winner = '0;
      for (int m = 1; m < NUM_MARCHERS; m++) begin
        mask_after_winner[m] = mask_after_winner[m - 1] || winner[m - 1];
      end
    end

    // Merge requests for the same word
    always_comb begin
      winner_address = '0;
      for (int m = 0; m < NUM_MARCHERS; m++) begin
        winner_address = winner_address | (winner[m] ? request_address[m] : 8'd0);
      end
      for (int m = 0; m < NUM_MARCHERS; m++) begin
        merged[m] = bank_request[m] && request_address[m] == winner_address;
      end
    end

    assign bank_grant[b] = merged;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (bank_request != '0) begin
        priority_mask <= mask_after_winner;
      end
    end

    // Register the read address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[b] <= 1'b0;
      end else begin
        read_enable[b] <= bank_request != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_request != '0) begin
        read_address[b] <= winner_address;
      end
    end

    pfe_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (write_enable[b] || read_enable[b]),
      .write      (write_enable[b]),
      .address    (write_enable[b] ? write_address : read_address[b]),
      .write_data (b[0] ? map_data[127:64] : map_data[63:0]),
      .read_data  (read_data)
    );

    // Register the read word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done[b] <= 1'b0;
      end else begin
        read_done[b] <= read_enable[b] && !write_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_done[b]) begin
        bank_output[b] <= read_data;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset
  // The top's reset registers power up with any value, so the first clock
  // edges can find rst_n high here before any reset has arrived.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Map loads and tile reads never share a cycle
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_enable[b] && read_enable[b]));
  end
`endif

  // Return each tile to its marcher
  // A marcher holds its request through the cycle in which it sees the
  // grant, so that cycle is masked here to avoid a second read.
  logic [NUM_MARCHERS-1:0] read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_grant <= '0;
      read_valid <= '0;
      tile_valid <= '0;
    end else begin
      tile_grant <= grant;
      read_valid <= tile_grant;
      tile_valid <= read_valid;
    end
  end

  for (genvar m = 0; m < NUM_MARCHERS; m++) begin : g_marcher
    logic [1:0] granted_bank;
    logic [1:0] read_bank;
    logic [1:0] return_bank;

    assign open_request[m] = tile_request[m] && !tile_grant[m];
    assign request_bank[m] = {tile_y[m][0], tile_x[m][0]};
    assign request_address[m] = {tile_y[m][4:1], tile_x[m][4:1]};
    assign grant[m] = bank_grant[0][m] || bank_grant[1][m] || bank_grant[2][m] || bank_grant[3][m];

    always_ff @(posedge clk) begin
      if (grant[m]) begin
        granted_bank <= request_bank[m];
      end
    end

    always_ff @(posedge clk) begin
      if (tile_grant[m]) begin
        read_bank <= granted_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid[m]) begin
        return_bank <= read_bank;
      end
    end

    assign tile_data[m] = bank_output[return_bank];

    // Check the fetch latency
    // A request made in cycle c is seen here in c + 1 and, granted then, is
    // read by its bank in c + 2, registered in c + 3 and returned in c + 4,
    // so the tile is in the queue in c + 5. These checks hold the return
    // path in step with the read of the bank.
`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !tile_grant[m] || (tile_request[m] && read_enable[granted_bank]
                         && read_address[granted_bank] == request_address[m]));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !read_valid[m] || read_done[read_bank]);
`endif
  end

endmodule
