// History wrap

module assens_wrap
  import assens_pkg::*;
(
  input  logic                 dsp_clk,
  input  logic [CTX_WIDTH-1:0] ctx_in,
  output logic [CTX_WIDTH-1:0] ctx_out
);

  // delay the history one cycle
  always_ff @(posedge dsp_clk) begin
    ctx_out <= ctx_in;
  end

endmodule
