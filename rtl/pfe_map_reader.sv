// Map reader

module pfe_map_reader (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         start,
  input  logic [23:0]  map_base,
  output logic         done,
  output logic         failed,
  output logic         map_valid_status,

  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         map_valid,
  output logic [8:0]   map_addr,
  output logic [127:0] map_data
);

  logic [4:0] burst;
  logic [3:0] beat;
  logic       overrun;
  logic       error_seen;
  logic       waiting_data;

  assign m_axi_arlen   = 8'd15;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;

  // Register the read-data channel at the pins. rready stays high through
  // the cycle after the last beat, when no further burst is outstanding.
  logic         read_taken;
  logic [127:0] read_data;
  logic [1:0]   read_response;
  logic         read_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    read_data     <= m_axi_rdata;
    read_response <= m_axi_rresp;
    read_last     <= m_axi_rlast;
  end

  // Check each beat against the burst
  wire beat_taken  = read_taken;
  wire early_last  = read_last && (beat != 4'd15 || overrun);
  wire late_last   = !read_last && beat == 4'd15;
  wire beat_error  = read_response != 2'b00 || early_last || late_last;
  wire burst_end   = beat_taken && read_last;
  wire load_failed = error_seen || beat_error;

  // Issue the bursts in address order, one at a time
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axi_arvalid    <= 1'b0;
      m_axi_araddr     <= '0;
      m_axi_rready     <= 1'b0;
      burst            <= '0;
      beat             <= '0;
      overrun          <= 1'b0;
      error_seen       <= 1'b0;
      waiting_data     <= 1'b0;
      done             <= 1'b0;
      failed           <= 1'b0;
      map_valid_status <= 1'b0;
    end else begin
      done   <= 1'b0;
      failed <= 1'b0;

      if (start) begin
        m_axi_arvalid    <= 1'b1;
        m_axi_araddr     <= {map_base, 8'd0};
        m_axi_rready     <= 1'b1;
        burst            <= '0;
        error_seen       <= 1'b0;
        map_valid_status <= 1'b0;
      end

      if (m_axi_arvalid && m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
        waiting_data  <= 1'b1;
        beat          <= '0;
        overrun       <= 1'b0;
      end

      if (waiting_data && beat_taken) begin
        beat <= beat + 4'd1;
        if (late_last) begin
          overrun <= 1'b1;
        end
        if (beat_error) begin
          error_seen <= 1'b1;
        end
      end

      if (waiting_data && burst_end) begin
        waiting_data <= 1'b0;
        if (load_failed || burst == 5'd31) begin
          m_axi_rready     <= 1'b0;
          done             <= !load_failed;
          failed           <= load_failed;
          map_valid_status <= !load_failed;
        end else begin
          burst         <= burst + 5'd1;
          m_axi_arvalid <= 1'b1;
          m_axi_araddr  <= {map_base + 24'(burst) + 24'd1, 8'd0};
        end
      end
    end
  end

  // Broadcast every beat until the first error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      map_valid <= 1'b0;
      map_addr  <= '0;
      map_data  <= '0;
    end else begin
      map_valid <= waiting_data && beat_taken && !load_failed;
      if (waiting_data && beat_taken) begin
        map_addr <= {burst, beat};
        map_data <= read_data;
      end
    end
  end

endmodule
