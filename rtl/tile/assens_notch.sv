// Guard-band notch

module assens_notch (
  input  logic              dsp_clk,
  input  logic signed [9:0] sample_0,
  input  logic signed [9:0] sample_1,
  input  logic signed [9:0] sample_2,
  input  logic signed [9:0] sample_3,
  input  logic signed [9:0] sample_4,
  output logic signed [9:0] filtered
);

  logic signed [13:0] weighted_sum;
  logic signed [13:0] sum_q;
  logic signed [13:0] rounded_sum;
  logic signed [10:0] quotient;

  // weight by half the taps, which are all even
  assign weighted_sum = (14'(sample_2) <<< 2)
                      + (14'(sample_2) <<< 1)
                      - (14'(sample_1) <<< 1)
                      - (14'(sample_3) <<< 1)
                      - 14'(sample_0)
                      - 14'(sample_4);

  always_ff @(posedge dsp_clk) begin
    sum_q <= weighted_sum;
  end

  // round half away from zero at 2^3, as 2^4 on the full sum
  assign rounded_sum = sum_q + 14'sd4 - 14'(sum_q < 0);
  assign quotient = 11'(rounded_sum >>> 3);

  // saturate
  always_ff @(posedge dsp_clk) begin
    if (quotient > 11'sd511) begin
      filtered <= 10'sd511;
    end else if (quotient < -11'sd512) begin
      filtered <= -10'sd512;
    end else begin
      filtered <= quotient[9:0];
    end
  end

endmodule
