// Widely linear precompensator

module assens_precomp
  import assens_pkg::*;
(
  input  logic                              dsp_clk,
  input  logic [COEF_WIDTH-1:0]             coefficients,
  input  logic [20*(PRECOMP_TAPS+1)-1:0]    samples,
  output logic [15:0]                       dac_i,
  output logic [15:0]                       dac_q
);

  localparam int SUM_BITS = 20 + PRECOMP_TAPS;
  localparam int QUOTIENT_BITS = SUM_BITS - 10;
  localparam logic signed [QUOTIENT_BITS-1:0] UPPER_LIMIT = QUOTIENT_BITS'(127);
  localparam logic signed [QUOTIENT_BITS-1:0] LOWER_LIMIT = -QUOTIENT_BITS'(128);

  for (genvar position = 0; position < 2; position++) begin : gen_position
    for (genvar row = 0; row < 2; row++) begin : gen_row
      logic signed [20:0]          tap_value [PRECOMP_TAPS];
      logic signed [SUM_BITS-1:0]  total;
      logic signed [SUM_BITS-1:0]  total_q;
      logic signed [SUM_BITS-1:0]  rounded;
      logic signed [QUOTIENT_BITS-1:0] quotient;
      logic signed [7:0]           output_q;

      // multiply each tap by its coefficient pair
      for (genvar tap = 0; tap < PRECOMP_TAPS; tap++) begin : gen_tap
        localparam int SAMPLE = PRECOMP_TAPS - 1 + position - tap;
        localparam int COLUMN = 4 * tap + 2 * row;

        logic signed [9:0]  sample_in_phase;
        logic signed [9:0]  sample_quadrature;
        logic signed [9:0]  weight_in_phase;
        logic signed [9:0]  weight_quadrature;
        logic signed [20:0] product_q;

        assign sample_in_phase = samples[20*SAMPLE +: 10];
        assign sample_quadrature = samples[20*SAMPLE+10 +: 10];
        assign weight_in_phase = coefficients[10*COLUMN +: 10];
        assign weight_quadrature = coefficients[10*(COLUMN+1) +: 10];

        always_ff @(posedge dsp_clk) begin
          product_q <= 21'(weight_in_phase) * 21'(sample_in_phase) + 21'(weight_quadrature) * 21'(sample_quadrature);
        end

        assign tap_value[tap] = product_q;
      end

      // add the taps
      always_comb begin
        total = '0;
        for (int tap = 0; tap < PRECOMP_TAPS; tap++) begin
          total = total + SUM_BITS'(tap_value[tap]);
        end
      end

      always_ff @(posedge dsp_clk) begin
        total_q <= total;
      end

      // round half away from zero
      assign rounded = total_q + SUM_BITS'(512) - SUM_BITS'(total_q < 0);
      assign quotient = QUOTIENT_BITS'(rounded >>> 10);

      // saturate into the tile output register
      always_ff @(posedge dsp_clk) begin
        if (quotient > UPPER_LIMIT) begin
          output_q <= 8'sd127;
        end else if (quotient < LOWER_LIMIT) begin
          output_q <= -8'sd128;
        end else begin
          output_q <= quotient[7:0];
        end
      end

      if (row == 0) begin : gen_in_phase
        assign dac_i[8*position +: 8] = output_q;
      end else begin : gen_quadrature
        assign dac_q[8*position +: 8] = output_q;
      end
    end
  end

endmodule
