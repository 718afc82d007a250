// Round status, DSP side

module assens_status (
  input  logic        dsp_clk,
  input  logic        dsp_reset,
  input  logic        apb_reset_seen,

  input  logic        round_start,
  input  logic        round_end,
  input  logic        round_timeout,
  input  logic [13:0] round_cycles,

  output logic        status_req,
  input  logic        status_ack,
  output logic [17:0] status_word
);

  logic        round_active;
  logic        round_sequence;
  logic        round_done_flag;
  logic        round_timeout_flag;
  logic [13:0] round_cycles_value;
  logic        status_ack_seen;
  logic        status_mask;

  // Follow the round
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      round_active <= 1'b0;
      round_sequence <= 1'b0;
      round_done_flag <= 1'b0;
      round_timeout_flag <= 1'b0;
      round_cycles_value <= '0;
    end else if (round_end) begin
      round_active <= 1'b0;
      round_sequence <= ~round_sequence;
      round_done_flag <= ~round_timeout;
      round_timeout_flag <= round_timeout;
      round_cycles_value <= round_cycles;
    end else if (round_start) begin
      round_active <= 1'b1;
      round_done_flag <= 1'b0;
      round_timeout_flag <= 1'b0;
    end
  end

  // Synchronise the acknowledge
  assens_sync u_status_ack_sync (
    .clk(dsp_clk),
    .data_in(status_ack),
    .data_out(status_ack_seen)
  );

  // Refresh the holding word each time the previous one has been taken
  assign status_mask = dsp_reset | apb_reset_seen;

  always_ff @(posedge dsp_clk) begin
    if (status_mask) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_seen) begin
      status_req <= 1'b1;
    end else if (status_req && status_ack_seen) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (!status_mask && !status_req && !status_ack_seen) begin
      status_word <= {round_cycles_value, round_timeout_flag, round_done_flag, round_sequence, round_active};
    end
  end

endmodule
