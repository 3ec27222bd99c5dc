// APB3 slave and handshake

module pfe_apb_regs (
  input  logic        pclk,
  input  logic        apb_reset_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        core_alive,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       acknowledge_synced;
  logic       alive_synced;

  // Bring the core handshake into pclk
  pfe_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk     (pclk),
    .clear_n (apb_reset_n),
    .d       ({acknowledge, core_alive}),
    .q       ({acknowledge_synced, alive_synced})
  );

  wire access_begin = state == IDLE && psel && !acknowledge_synced && alive_synced;

  // Hold the access word until the next access
  // The core can still start an access from a request that an APB reset
  // withdrew, so the word has no reset and keeps its value.
  always_ff @(posedge pclk) begin
    if (apb_reset_n && access_begin) begin
      request_write   <= pwrite;
      request_address <= paddr;
      request_data    <= pwdata;
    end
  end

  // Sequence one access at a time. After a reset the synchronizer outputs
  // read zero for two cycles, so the handshake is trusted to be at rest only
  // after three clean samples of the acknowledge.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      state        <= SETTLE;
      settle_count <= '0;
      request      <= 1'b0;
      prdata       <= '0;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (acknowledge_synced) begin
            settle_count <= '0;
          end else if (settle_count == 2'd2) begin
            state <= IDLE;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end

        IDLE: begin
          if (psel && !acknowledge_synced) begin
            if (!alive_synced) begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else begin
              state   <= WAIT_ACK;
              request <= 1'b1;
            end
          end
        end

        WAIT_ACK: begin
          if (!alive_synced) begin
            state   <= RESPOND;
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else if (acknowledge_synced) begin
            state   <= RESPOND;
            request <= 1'b0;
            prdata  <= response_data;
            pready  <= 1'b1;
            pslverr <= response_error;
          end
        end

        RESPOND: begin
          if (penable) begin
            state   <= IDLE;
            prdata  <= '0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

endmodule
