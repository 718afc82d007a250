// Row history relay and alignment

module assens_relay
  import assens_pkg::*;
(
  input  logic                              dsp_clk,
  input  logic [31:0]                       raw_own,
  input  logic [39:0]                       mix_own,
  input  logic [39:0]                       notch_own,
  input  logic [CTX_WIDTH-1:0]              ctx_in,
  output logic [CTX_WIDTH-1:0]              ctx_out,
  output logic [5:0][31:0]                  raw_window,
  output logic [2:0][39:0]                  mix_window,
  output logic [20*(PRECOMP_TAPS+1)-1:0]    notch_window
);

  logic [CTX_WIDTH-1:0]     context_in_q;
  logic [CTX_RAW_WIDTH-1:0] raw_out_q;
  logic [CTX_MIX_WIDTH-1:0] mix_out_q;
  logic [39:0]              notch_delay_q [2];

  // register the west edge
  always_ff @(posedge dsp_clk) begin
    context_in_q <= ctx_in;
  end

  // pass history one tile east
  always_ff @(posedge dsp_clk) begin
    raw_out_q <= {context_in_q[CTX_RAW_WIDTH-33:0], raw_own};
    mix_out_q <= {context_in_q[CTX_RAW_WIDTH +: 40], mix_own};
    notch_delay_q[0] <= notch_own;
    notch_delay_q[1] <= notch_delay_q[0];
  end

  // delay raw samples by 10 - 2d after the relay register
  for (genvar source = 0; source < 5; source++) begin : gen_raw_delay
    localparam int DEPTH = 9 - 2 * source;

    logic [31:0] delay_q [DEPTH];

    always_ff @(posedge dsp_clk) begin
      delay_q[0] <= raw_out_q[32*source +: 32];
      for (int stage = 1; stage < DEPTH; stage++) begin
        delay_q[stage] <= delay_q[stage-1];
      end
    end

    assign raw_window[source] = delay_q[DEPTH-1];
  end

  assign raw_window[5] = context_in_q[CTX_RAW_WIDTH-32 +: 32];

  // delay mixer outputs by 4 - 2d after the relay register
  for (genvar source = 0; source < 2; source++) begin : gen_mix_delay
    localparam int DEPTH = 3 - 2 * source;

    logic [39:0] delay_q [DEPTH];

    always_ff @(posedge dsp_clk) begin
      delay_q[0] <= mix_out_q[40*source +: 40];
      for (int stage = 1; stage < DEPTH; stage++) begin
        delay_q[stage] <= delay_q[stage-1];
      end
    end

    assign mix_window[source] = delay_q[DEPTH-1];
  end

  assign mix_window[2] = context_in_q[CTX_RAW_WIDTH+40 +: 40];

  // send the latest notch outputs east and line up the precompensator taps
  if (PRECOMP_TAPS > 1) begin : gen_notch_relay
    assign ctx_out = {notch_delay_q[0][39 -: CTX_NOTCH_WIDTH], mix_out_q, raw_out_q};
    assign notch_window = {notch_delay_q[1], context_in_q[CTX_WIDTH-1 -: CTX_NOTCH_WIDTH]};
  end else begin : gen_notch_local
    assign ctx_out = {mix_out_q, raw_out_q};
    assign notch_window = notch_delay_q[1];
  end

endmodule
