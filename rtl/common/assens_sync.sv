// Two-flop synchroniser

module assens_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;
  logic first_stage_next;

`ifdef ASSENS_SYNC_MISS
  // Simulation model of a first stage that settles to its old value. On each
  // edge that finds the input changed, a pseudo-random sequence decides whether
  // the first stage keeps its old value, never on two edges in a row, so that
  // the output follows on the second or the third edge. Synthesis never defines
  // the macro.
  logic [7:0] miss_pattern = 8'hB5;
  logic missed = 1'b0;
  logic pending;
  logic miss;

  assign pending = data_in != first_stage;
  assign miss = (pending === 1'b1) & miss_pattern[0] & ~missed;
  assign first_stage_next = miss ? first_stage : data_in;

  always_ff @(posedge clk) begin
    if (pending) begin
      miss_pattern <= {miss_pattern[6:0], miss_pattern[7] ^ miss_pattern[5] ^ miss_pattern[4] ^ miss_pattern[3]};
    end
    missed <= miss;
  end
`else
  assign first_stage_next = data_in;
`endif

  // Keep both stages free of reset, because a reset drives the input low and the stages follow it.
  always_ff @(posedge clk) begin
    first_stage <= first_stage_next;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
