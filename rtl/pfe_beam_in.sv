// Beam stream input

module pfe_beam_in (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        enable,
  input  logic        engine_active,
  input  logic        initialized,

  input  logic [31:0] s_axis_beam_tdata,
  input  logic        s_axis_beam_tvalid,
  input  logic        s_axis_beam_tlast,
  output logic        s_axis_beam_tready,

  output logic        receiving,
  output logic        packet_done,
  output logic        packet_error,
  output logic [31:0] odometry_xy,
  output logic [15:0] odometry_h,

  output logic        beam_valid,
  output logic [5:0]  beam_index,
  output logic [31:0] beam_data
);

  localparam logic [6:0] LAST_WORD = 7'd65;
  localparam logic [6:0] TOO_LONG  = 7'd66;

  logic [6:0] word_count;

  assign s_axis_beam_tready = receiving || (enable && !engine_active);

  wire word_taken = s_axis_beam_tvalid && s_axis_beam_tready;
  wire packet_end = word_taken && s_axis_beam_tlast;
  wire complete   = word_count == LAST_WORD;

  assign packet_done  = packet_end && complete && initialized;

  // Frame packets by tlast alone
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receiving    <= 1'b0;
      word_count   <= '0;
      packet_error <= 1'b0;
      odometry_xy  <= '0;
      odometry_h   <= '0;
    end else begin
      packet_error <= packet_end && !(complete && initialized);
      if (word_taken) begin
        receiving <= !s_axis_beam_tlast;
        if (s_axis_beam_tlast) begin
          word_count <= '0;
        end else if (word_count != TOO_LONG) begin
          word_count <= word_count + 7'd1;
        end
        if (word_count == 7'd0) begin
          odometry_xy <= s_axis_beam_tdata;
        end
        if (word_count == 7'd1) begin
          odometry_h <= s_axis_beam_tdata[15:0];
        end
      end
    end
  end

  // Broadcast words 2 to 65 as beams 0 to 63
  wire is_beam = word_count >= 7'd2 && word_count <= LAST_WORD;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beam_valid <= 1'b0;
      beam_index <= '0;
      beam_data  <= '0;
    end else begin
      beam_valid <= word_taken && is_beam;
      if (word_taken && is_beam) begin
        beam_index <= 6'(word_count - 7'd2);
        beam_data  <= s_axis_beam_tdata;
      end
    end
  end

endmodule
