// LMS engine

module assens_lms
  import assens_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  dsp_reset_n,
  input  logic                  round_begin,
  input  logic                  round_active,
  input  logic [4:0]            round_mu,
  input  logic [COEF_WIDTH-1:0] shadow_set,
  input  logic [319:0]          row_data,
  input  logic                  row_valid,
  input  logic [19:0]           window_previous,
  input  logic [255:0]          error_data,
  input  logic                  error_valid,
  output logic                  fetch_enable,
  output logic [7:0]            fetch_address,
  output logic                  fetch_take,
  output logic                  round_update,
  output logic [COEF_WIDTH-1:0] update_set
);

  logic [8:0]   fetch_count;
  logic         computing;
  logic [3:0]   sample_index;
  logic         last_sample;
  logic [319:0] row_shift;
  logic [255:0] error_shift;
  logic [19:0]  sample_delay;
  logic         product_valid;
  logic         product_last;
  logic         rounding;
  logic [2:0]   round_index;
  logic         sum_valid;
  logic         sum_last;
  logic [4:0]   shift_amount;
  logic [4:0]   round_shift;
  logic [28:0]  round_mask;
  logic         round_carry;

  logic signed [17:0] product_q [COEF_COUNT];
  logic signed [29:0] accumulator [COEF_COUNT];
  logic signed [30:0] sum_q;
  logic signed [30:0] shifted;
  logic signed [10:0] step_q [COEF_COUNT];

  // fetch one address at a time
  assign fetch_enable = round_active && !fetch_count[8];
  assign fetch_address = fetch_count[7:0];
  assign last_sample = computing && sample_index == 4'd15;
  assign fetch_take = fetch_enable && row_valid && error_valid && (!computing || last_sample);

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      fetch_count <= '0;
      computing <= 1'b0;
      sample_index <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      rounding <= 1'b0;
      round_index <= '0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      round_update <= 1'b0;
    end else begin
      if (round_begin) begin
        fetch_count <= '0;
      end else if (fetch_take) begin
        fetch_count <= fetch_count + 9'd1;
      end

      if (fetch_take) begin
        computing <= 1'b1;
      end else if (last_sample || !round_active) begin
        computing <= 1'b0;
      end

      if (fetch_take) begin
        sample_index <= '0;
      end else if (computing) begin
        sample_index <= sample_index + 4'd1;
      end

      product_valid <= computing;
      product_last <= last_sample && fetch_count[8] && round_active;

      // round the eight sums one after another
      if (product_last && round_active) begin
        rounding <= 1'b1;
      end else if (round_index == 3'd7 || !round_active) begin
        rounding <= 1'b0;
      end

      if (rounding) begin
        round_index <= round_index + 3'd1;
      end

      sum_valid <= rounding;
      sum_last <= rounding && round_index == 3'd7;
      round_update <= sum_last && round_active;
    end
  end

  // Step through the 16 samples of an address. Zeros shift in from the top to leave the registers quiet between addresses.
  always_ff @(posedge dsp_clk) begin
    if (fetch_take) begin
      row_shift <= row_data;
      error_shift <= error_data;
    end else begin
      row_shift <= {20'd0, row_shift[319:20]};
      error_shift <= {16'd0, error_shift[255:16]};
    end
  end

  // Tap 1 takes the previous sample, which is the kept one before the first address.
  always_ff @(posedge dsp_clk) begin
    if (computing) begin
      sample_delay <= row_shift[19:0];
    end else if (fetch_count == '0) begin
      sample_delay <= window_previous;
    end
  end

  for (genvar index = 0; index < COEF_COUNT; index++) begin : gen_coefficient
    localparam int TAP = index / 4;
    localparam int ROW = (index / 2) % 2;
    localparam int COLUMN = index % 2;

    logic signed [9:0] sample;
    logic signed [7:0] error;

    // pick the tap sample and the error
    if (TAP == 0) begin : gen_now
      assign sample = row_shift[10*COLUMN +: 10];
    end else begin : gen_previous
      assign sample = sample_delay[10*COLUMN +: 10];
    end
    assign error = error_shift[8*ROW +: 8];

    // multiply
    always_ff @(posedge dsp_clk) begin
      product_q[index] <= 18'(error) * 18'(sample);
    end

    // accumulate, then rotate the sums into the rounding stage
    always_ff @(posedge dsp_clk) begin
      if (round_begin) begin
        accumulator[index] <= '0;
      end else if (rounding) begin
        accumulator[index] <= accumulator[(index + 1) % COEF_COUNT];
      end else if (product_valid) begin
        accumulator[index] <= accumulator[index] + 30'(product_q[index]);
      end
    end
  end

  // Limit the shift to 30 to keep the rounding sum in 31 bits. Any mu of 30 or more gives zero.
  assign shift_amount = round_mu == 5'd31 ? 5'd30 : round_mu;

  // decode mu
  always_ff @(posedge dsp_clk) begin
    round_shift <= shift_amount;
    round_mask <= 29'(((32'd1 << shift_amount) - 32'd1) >> 1);
    round_carry <= round_mu != 5'd0;
  end

  // Add half a step, less one for a negative sum, so the shift rounds ties away from zero.
  always_ff @(posedge dsp_clk) begin
    sum_q <= 31'(accumulator[0]) + 31'(round_mask) + 31'(round_carry && !accumulator[0][29]);
  end

  assign shifted = sum_q >>> round_shift;

  // clamp each step to 11 bits and shift it in from the top
  always_ff @(posedge dsp_clk) begin
    if (sum_valid) begin
      for (int index = 0; index < COEF_COUNT - 1; index++) begin
        step_q[index] <= step_q[index + 1];
      end
      if (shifted > 31'sd1023) begin
        step_q[COEF_COUNT-1] <= 11'sd1023;
      end else if (shifted < -31'sd1024) begin
        step_q[COEF_COUNT-1] <= 11'h400;
      end else begin
        step_q[COEF_COUNT-1] <= shifted[10:0];
      end
    end
  end

  // subtract from the shadow set and saturate
  for (genvar index = 0; index < COEF_COUNT; index++) begin : gen_update
    logic signed [9:0]  weight;
    logic signed [11:0] difference;
    logic signed [9:0]  updated;

    assign weight = shadow_set[10*index +: 10];
    assign difference = 12'(weight) - 12'(step_q[index]);

    always_comb begin
      if (difference > 12'sd511) begin
        updated = 10'sd511;
      end else if (difference < -12'sd512) begin
        updated = 10'h200;
      end else begin
        updated = difference[9:0];
      end
    end

    assign update_set[10*index +: 10] = updated;
  end

endmodule
