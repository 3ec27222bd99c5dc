// Ping-pong particle banks

module pfe_particle_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        swap,

  input  logic        motion_read,
  input  logic [7:0]  motion_read_slot,
  input  logic        setup_read,
  input  logic [7:0]  setup_read_slot,
  input  logic        exchange_read,
  input  logic [7:0]  exchange_read_slot,
  output logic [63:0] read_data,

  input  logic        motion_write,
  input  logic [7:0]  motion_write_slot,
  input  logic [63:0] motion_write_data,
  input  logic        exchange_write,
  input  logic [7:0]  exchange_write_slot,
  input  logic [63:0] exchange_write_data
);

  // Track the current bank
  logic current_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      current_bank <= 1'b0;
    else if (swap)
      current_bank <= !current_bank;
  end

  // Merge the readers of the current bank and the writers of the other
  logic        read_enable;
  logic [7:0]  read_slot;
  logic        write_enable;
  logic [7:0]  write_slot;
  logic [63:0] write_data;

  assign read_enable = motion_read || setup_read || exchange_read;
  assign read_slot   = motion_read ? motion_read_slot
                     : setup_read  ? setup_read_slot
                     : exchange_read_slot;

  assign write_enable = motion_write || exchange_write;
  assign write_slot   = motion_write ? motion_write_slot : exchange_write_slot;
  assign write_data   = motion_write ? motion_write_data : exchange_write_data;

  // Place the two banks
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic is_current;

    assign is_current          = current_bank == 1'(bank);
    assign bank_enable[bank]   = is_current ? read_enable : write_enable;
    assign bank_write[bank]    = !is_current && write_enable;
    assign bank_address[bank]  = is_current ? read_slot : write_slot;

    pfe_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // Return the word of the bank that was read
  logic read_bank;

  always_ff @(posedge clk) begin
    if (read_enable)
      read_bank <= current_bank;
  end

  assign read_data = bank_read_data[read_bank];

endmodule
