// Adopt strobe

module assens_adopt (
  input  logic dsp_clk,
  input  logic dsp_reset,
  input  logic apb_reset_seen,
  input  logic adopt_req,
  output logic adopt_ack,
  output logic coef_load
);

  logic adopt_seen;
  logic adopt_previous;
  logic adopt_mask;

  // Synchronise the request (placed at mid-row)
  assens_sync u_adopt_sync (
    .clk(dsp_clk),
    .data_in(adopt_req),
    .data_out(adopt_seen)
  );

  // Follow the synchroniser and the resets without a reset of their own. A reset-cleared
  // previous flop would turn a request that is still high into a second strobe.
  always_ff @(posedge dsp_clk) begin
    adopt_previous <= adopt_seen;
    adopt_mask <= dsp_reset | apb_reset_seen;
  end

  // Strobe the tiles on the rising edge only
  assign coef_load = adopt_seen & ~adopt_previous & ~adopt_mask;

  // Return the request
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset || apb_reset_seen) begin
      adopt_ack <= 1'b0;
    end else begin
      adopt_ack <= adopt_seen;
    end
  end

endmodule
