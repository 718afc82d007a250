// Reset synchroniser

module assens_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  logic reset_n_sync;

  assens_sync u_sync (
    .clk(clk),
    .data_in(reset_n_in),
    .data_out(reset_n_sync)
  );

  // Drive the domain's reset tree from a flop of its own, so the second stage has one load.
  always_ff @(posedge clk) begin
    reset_n <= reset_n_sync;
  end

endmodule
