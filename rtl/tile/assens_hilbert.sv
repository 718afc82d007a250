// Hilbert pair

module assens_hilbert (
  input  logic              dsp_clk,
  input  logic signed [7:0] sample_0,
  input  logic signed [7:0] sample_2,
  input  logic signed [7:0] sample_4,
  input  logic signed [7:0] sample_5,
  input  logic signed [7:0] sample_6,
  input  logic signed [7:0] sample_8,
  input  logic signed [7:0] sample_10,
  output logic signed [7:0] centre,
  output logic signed [9:0] quadrature
);

  logic signed [8:0]  difference_inner_q;
  logic signed [8:0]  difference_middle_q;
  logic signed [8:0]  difference_outer_q;
  logic signed [7:0]  centre_q;
  logic signed [14:0] weighted_sum;
  logic signed [14:0] sum_q;
  logic signed [7:0]  centre_delay_q;
  logic signed [14:0] rounded_sum;
  logic signed [10:0] quotient;

  // form antisymmetric differences
  always_ff @(posedge dsp_clk) begin
    difference_inner_q <= 9'(sample_6) - 9'(sample_4);
    difference_middle_q <= 9'(sample_8) - 9'(sample_2);
    difference_outer_q <= 9'(sample_10) - 9'(sample_0);
    centre_q <= sample_5;
  end

  // weight by 40, 12 and 5
  assign weighted_sum = (15'(difference_inner_q) <<< 5)
                      + (15'(difference_inner_q) <<< 3)
                      + (15'(difference_middle_q) <<< 3)
                      + (15'(difference_middle_q) <<< 2)
                      + (15'(difference_outer_q) <<< 2)
                      + 15'(difference_outer_q);

  always_ff @(posedge dsp_clk) begin
    sum_q <= weighted_sum;
    centre_delay_q <= centre_q;
  end

  // round half away from zero
  assign rounded_sum = sum_q + 15'sd8 - 15'(sum_q < 0);
  assign quotient = 11'(rounded_sum >>> 4);

  // saturate
  always_ff @(posedge dsp_clk) begin
    if (quotient > 11'sd511) begin
      quadrature <= 10'sd511;
    end else if (quotient < -11'sd512) begin
      quadrature <= -10'sd512;
    end else begin
      quadrature <= quotient[9:0];
    end
    centre <= centre_delay_q;
  end

endmodule
