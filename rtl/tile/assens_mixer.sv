// SSB mixer

module assens_mixer (
  input  logic              dsp_clk,
  input  logic signed [7:0] upper_centre,
  input  logic signed [9:0] upper_quadrature,
  input  logic signed [7:0] lower_centre,
  input  logic signed [9:0] lower_quadrature,
  input  logic signed [7:0] cosine,
  input  logic signed [7:0] sine,
  output logic signed [9:0] in_phase,
  output logic signed [9:0] quadrature
);

  logic signed [8:0]  sum_centre_q;
  logic signed [10:0] sum_quadrature_q;
  logic [7:0]         difference_centre_high_q;
  logic [9:0]         difference_quadrature_high_q;
  logic signed [8:0]  difference_centre;
  logic signed [10:0] difference_quadrature;
  logic signed [16:0] centre_cosine;
  logic signed [16:0] centre_sine;
  logic signed [18:0] in_phase_cosine;
  logic signed [18:0] quadrature_sine;
  logic signed [18:0] in_phase_sine;
  logic signed [18:0] quadrature_cosine;
  logic signed [18:0] rotated_in_phase_q;
  logic signed [18:0] rotated_quadrature_q;
  logic signed [18:0] rounded_in_phase;
  logic signed [18:0] rounded_quadrature;
  logic signed [11:0] quotient_in_phase;
  logic signed [11:0] quotient_quadrature;

  // combine the sidebands
  always_ff @(posedge dsp_clk) begin
    sum_centre_q <= 9'(upper_centre) + 9'(lower_centre);
    sum_quadrature_q <= 11'(upper_quadrature) + 11'(lower_quadrature);
    difference_centre_high_q <= 8'((9'(upper_centre) - 9'(lower_centre)) >>> 1);
    difference_quadrature_high_q <= 10'((11'(upper_quadrature) - 11'(lower_quadrature)) >>> 1);
  end

  // Take each difference's LSB from the matching sum, which has the same LSB, so that no register
  // duplicates another.
  assign difference_centre = {difference_centre_high_q, sum_centre_q[0]};
  assign difference_quadrature = {difference_quadrature_high_q, sum_quadrature_q[0]};

  // rotate, in-phase parts being four times the centre tap
  assign centre_cosine = 17'(sum_centre_q) * 17'(cosine);
  assign centre_sine = 17'(difference_centre) * 17'(sine);
  assign in_phase_cosine = {centre_cosine, 2'b00};
  assign quadrature_sine = 19'(sum_quadrature_q) * 19'(sine);
  assign in_phase_sine = {centre_sine, 2'b00};
  assign quadrature_cosine = 19'(difference_quadrature) * 19'(cosine);

  always_ff @(posedge dsp_clk) begin
    rotated_in_phase_q <= in_phase_cosine - quadrature_sine;
    rotated_quadrature_q <= in_phase_sine + quadrature_cosine;
  end

  // round half away from zero
  assign rounded_in_phase = rotated_in_phase_q + 19'sd64 - 19'(rotated_in_phase_q < 0);
  assign rounded_quadrature = rotated_quadrature_q + 19'sd64 - 19'(rotated_quadrature_q < 0);
  assign quotient_in_phase = 12'(rounded_in_phase >>> 7);
  assign quotient_quadrature = 12'(rounded_quadrature >>> 7);

  // saturate
  always_ff @(posedge dsp_clk) begin
    if (quotient_in_phase > 12'sd511) begin
      in_phase <= 10'sd511;
    end else if (quotient_in_phase < -12'sd512) begin
      in_phase <= -10'sd512;
    end else begin
      in_phase <= quotient_in_phase[9:0];
    end
    if (quotient_quadrature > 12'sd511) begin
      quadrature <= 10'sd511;
    end else if (quotient_quadrature < -12'sd512) begin
      quadrature <= -10'sd512;
    end else begin
      quadrature <= quotient_quadrature[9:0];
    end
  end

endmodule
