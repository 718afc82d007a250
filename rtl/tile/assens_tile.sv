// Assens-TX tile

module assens_tile
  import assens_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  dsp_rst_n,
  input  logic [15:0]           stream_upper,
  input  logic [15:0]           stream_lower,
  input  logic [15:0]           cfg_cos,
  input  logic [15:0]           cfg_sin,
  input  logic [COEF_WIDTH-1:0] coef_data,
  input  logic                  coef_load,
  output logic [39:0]           cap_data,
  input  logic [CTX_WIDTH-1:0]  ctx_in,
  output logic [CTX_WIDTH-1:0]  ctx_out,
  output logic [15:0]           dac_i,
  output logic [15:0]           dac_q,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  logic [15:0]           stream_upper_q;
  logic [15:0]           stream_lower_q;
  logic [15:0]           cosine_q;
  logic [15:0]           sine_q;
  logic [COEF_WIDTH-1:0] coef_data_q;
  logic [COEF_WIDTH-1:0] coefficient_q;
  logic                  coefficient_clock;
  logic [5:0][31:0]      raw_window;
  logic [2:0][39:0]      mix_window;
  logic [20*(PRECOMP_TAPS+1)-1:0] notch_window;
  logic [7:0]            upper_window [12];
  logic [7:0]            lower_window [12];
  logic [9:0]            mix_in_phase_window [6];
  logic [9:0]            mix_quadrature_window [6];
  logic [7:0]            upper_centre [2];
  logic [9:0]            upper_quadrature [2];
  logic [7:0]            lower_centre [2];
  logic [9:0]            lower_quadrature [2];
  logic [39:0]           mix_own;
  logic [39:0]           notch_own;
  logic                  unused_scan;
  logic                  reset_q;

  // register the inputs
  // The reset is registered too, so that its wire across the row does not
  // share a cycle with the clock gate's enable.
  always_ff @(posedge dsp_clk) begin
    reset_q <= ~dsp_rst_n;
  end

  always_ff @(posedge dsp_clk) begin
    stream_upper_q <= stream_upper;
    stream_lower_q <= stream_lower;
    coef_data_q <= coef_data;
  end

  always_ff @(posedge dsp_clk) begin
    if (reset_q) begin
      cosine_q <= '0;
      sine_q <= '0;
    end else begin
      cosine_q <= cfg_cos;
      sine_q <= cfg_sin;
    end
  end

  // load coefficients on adopt, or the identity set in reset
  assens_clock_gate u_coefficient_gate (
    .clock       (dsp_clk),
    .enable      (coef_load | reset_q),
    .test_enable (1'b0),
    .gated_clock (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    if (reset_q) begin
      coefficient_q <= COEF_IDENTITY;
    end else begin
      coefficient_q <= coef_data_q;
    end
  end

  // relay and align history
  assens_relay u_relay (
    .dsp_clk      (dsp_clk),
    .raw_own      ({stream_lower_q, stream_upper_q}),
    .mix_own      (mix_own),
    .notch_own    (notch_own),
    .ctx_in       (ctx_in),
    .ctx_out      (ctx_out),
    .raw_window   (raw_window),
    .mix_window   (mix_window),
    .notch_window (notch_window)
  );

  // order raw samples from position 2j-10 up
  for (genvar source = 0; source < 6; source++) begin : gen_raw_window
    assign upper_window[10-2*source] = raw_window[source][7:0];
    assign upper_window[11-2*source] = raw_window[source][15:8];
    assign lower_window[10-2*source] = raw_window[source][23:16];
    assign lower_window[11-2*source] = raw_window[source][31:24];
  end

  // order mixer outputs from position 2j-4 up
  for (genvar source = 0; source < 3; source++) begin : gen_mix_window
    assign mix_in_phase_window[4-2*source] = mix_window[source][9:0];
    assign mix_quadrature_window[4-2*source] = mix_window[source][19:10];
    assign mix_in_phase_window[5-2*source] = mix_window[source][29:20];
    assign mix_quadrature_window[5-2*source] = mix_window[source][39:30];
  end

  for (genvar position = 0; position < 2; position++) begin : gen_position

    // split each stream into a Hilbert pair
    assens_hilbert u_hilbert_upper (
      .dsp_clk    (dsp_clk),
      .sample_0   (upper_window[10+position]),
      .sample_2   (upper_window[8+position]),
      .sample_4   (upper_window[6+position]),
      .sample_5   (upper_window[5+position]),
      .sample_6   (upper_window[4+position]),
      .sample_8   (upper_window[2+position]),
      .sample_10  (upper_window[position]),
      .centre     (upper_centre[position]),
      .quadrature (upper_quadrature[position])
    );

    assens_hilbert u_hilbert_lower (
      .dsp_clk    (dsp_clk),
      .sample_0   (lower_window[10+position]),
      .sample_2   (lower_window[8+position]),
      .sample_4   (lower_window[6+position]),
      .sample_5   (lower_window[5+position]),
      .sample_6   (lower_window[4+position]),
      .sample_8   (lower_window[2+position]),
      .sample_10  (lower_window[position]),
      .centre     (lower_centre[position]),
      .quadrature (lower_quadrature[position])
    );

    // mix the sidebands
    assens_mixer u_mixer (
      .dsp_clk          (dsp_clk),
      .upper_centre     (upper_centre[position]),
      .upper_quadrature (upper_quadrature[position]),
      .lower_centre     (lower_centre[position]),
      .lower_quadrature (lower_quadrature[position]),
      .cosine           (cosine_q[8*position +: 8]),
      .sine             (sine_q[8*position +: 8]),
      .in_phase         (mix_own[20*position +: 10]),
      .quadrature       (mix_own[20*position+10 +: 10])
    );

    // notch each component
    assens_notch u_notch_in_phase (
      .dsp_clk  (dsp_clk),
      .sample_0 (mix_in_phase_window[4+position]),
      .sample_1 (mix_in_phase_window[3+position]),
      .sample_2 (mix_in_phase_window[2+position]),
      .sample_3 (mix_in_phase_window[1+position]),
      .sample_4 (mix_in_phase_window[position]),
      .filtered (notch_own[20*position +: 10])
    );

    assens_notch u_notch_quadrature (
      .dsp_clk  (dsp_clk),
      .sample_0 (mix_quadrature_window[4+position]),
      .sample_1 (mix_quadrature_window[3+position]),
      .sample_2 (mix_quadrature_window[2+position]),
      .sample_3 (mix_quadrature_window[1+position]),
      .sample_4 (mix_quadrature_window[position]),
      .filtered (notch_own[20*position+10 +: 10])
    );
  end

  // precompensate into the DAC registers
  assens_precomp u_precomp (
    .dsp_clk      (dsp_clk),
    .coefficients (coefficient_q),
    .samples      (notch_window),
    .dac_i        (dac_i),
    .dac_q        (dac_q)
  );

  // capture the precompensator input of both positions
  assign cap_data = notch_window[20*(PRECOMP_TAPS-1) +: 40];

  // leave scan to layout
  assign scan_out = 2'b00;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
