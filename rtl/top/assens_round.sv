// Capture and adaptation round

module assens_round
  import assens_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  dsp_reset_n,
  input  logic                  round_start,
  input  logic [12:0]           round_skip,
  input  logic [4:0]            round_mu,
  input  logic [COEF_WIDTH-1:0] shadow_set,
  output logic                  round_update,
  output logic [COEF_WIDTH-1:0] update_set,
  output logic                  round_end,
  output logic                  round_timeout,
  output logic [13:0]           round_cycles,
  input  logic [319:0]          cap_data,
  input  logic [63:0]           err_data,
  input  logic                  err_valid,
  output logic                  err_ready
);

  localparam int ROUND_TIMEOUT = 8160;

  logic         round_begin;
  logic         round_active;
  logic [13:0]  cycle_count;
  logic         deadline;
  logic         expire;
  logic         timeout_pulse;
  logic         fetch_enable;
  logic [7:0]   fetch_address;
  logic         fetch_take;
  logic [319:0] row_data;
  logic         row_valid;
  logic [19:0]  window_previous;
  logic [255:0] error_data;
  logic         error_valid;

  // A start during a round is ignored.
  assign round_begin = round_start && !round_active;

  // Count from edge R, which takes round_start. Before edge R + k the count is k.
  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      round_active <= 1'b0;
      cycle_count <= '0;
      round_timeout <= 1'b0;
      timeout_pulse <= 1'b0;
    end else begin
      if (round_begin) begin
        round_active <= 1'b1;
      end else if (expire || round_update) begin
        round_active <= 1'b0;
      end

      if (round_begin) begin
        cycle_count <= 14'd1;
      end else if (round_active && !expire) begin
        cycle_count <= cycle_count + 14'd1;
      end

      if (round_begin) begin
        round_timeout <= 1'b0;
      end else if (expire) begin
        round_timeout <= 1'b1;
      end

      timeout_pulse <= expire;
    end
  end

  assign deadline = round_active && cycle_count == 14'(ROUND_TIMEOUT);

  // report the end of the round
  assign round_end = round_update || timeout_pulse;
  assign round_cycles = cycle_count;

  // store the window
  assens_capture u_capture (
    .dsp_clk         (dsp_clk),
    .dsp_reset_n     (dsp_reset_n),
    .round_begin     (round_begin),
    .round_active    (round_active),
    .cycle_count     (cycle_count),
    .cap_data        (cap_data),
    .fetch_enable    (fetch_enable),
    .fetch_address   (fetch_address),
    .fetch_take      (fetch_take),
    .row_data        (row_data),
    .row_valid       (row_valid),
    .window_previous (window_previous)
  );

  // store the errors
  assens_error_capture u_error_capture (
    .dsp_clk       (dsp_clk),
    .dsp_reset_n   (dsp_reset_n),
    .round_begin   (round_begin),
    .round_skip    (round_skip),
    .deadline      (deadline),
    .err_data      (err_data),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .expire        (expire),
    .fetch_enable  (fetch_enable),
    .fetch_address (fetch_address),
    .fetch_take    (fetch_take),
    .error_data    (error_data),
    .error_valid   (error_valid)
  );

  // correlate and update
  assens_lms u_lms (
    .dsp_clk         (dsp_clk),
    .dsp_reset_n     (dsp_reset_n),
    .round_begin     (round_begin),
    .round_active    (round_active),
    .round_mu        (round_mu),
    .shadow_set      (shadow_set),
    .row_data        (row_data),
    .row_valid       (row_valid),
    .window_previous (window_previous),
    .error_data      (error_data),
    .error_valid     (error_valid),
    .fetch_enable    (fetch_enable),
    .fetch_address   (fetch_address),
    .fetch_take      (fetch_take),
    .round_update    (round_update),
    .update_set      (update_set)
  );

endmodule
