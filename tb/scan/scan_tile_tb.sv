// Scan shift of the tile

module scan_tile_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = 2;

  logic         dsp_clk = 0;
  logic         scan_en = 1;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic [15:0]  dac_i;
  logic [15:0]  dac_q;
  logic [39:0]  cap_data;
  logic [259:0] ctx_out;

  assens_tile dut (
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (1'b0),
    .stream_upper (16'h0),
    .stream_lower (16'h0),
    .cfg_cos      (16'h0),
    .cfg_sin      (16'h0),
    .coef_data    (80'h0),
    .coef_load    (1'b0),
    .cap_data     (cap_data),
    .ctx_in       (260'h0),
    .ctx_out      (ctx_out),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int expected [CHAINS];
  int failures = 0;
  int cycles;
  real dsp_period = 1.0;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    int longest;

    // Read the chain lengths of the layout's report
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k])) begin
        $error("no +length%0d", k);
        $finish;
      end
      if (expected[k] > longest) longest = expected[k];
    end
    void'($value$plusargs("period_ns=%f", dsp_period));
    cycles = longest + 2 * MIN_COMPARED + 28;
    $display("scan: tile, %0d chains, dsp_clk %0.3f ns, shifting %0d bits into each", CHAINS, dsp_period, cycles);

    // Shift at the dsp_clk period, inputs driven and outputs sampled while it is low
    for (int t = 0; t < cycles; t++) begin
      #(0.1 * dsp_period);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k].push_back(scan_out[k]);
        sent[k].push_back(pattern_bit(0, k, t));
        scan_in[k] = sent[k][t];
      end
      #(0.4 * dsp_period) dsp_clk = 1;
      #(0.5 * dsp_period) dsp_clk = 0;
      if (t % 500 == 499) $display("scan: %0d cycles shifted", t + 1);
    end

    // Compare each output stream with its input
    for (int k = 0; k < CHAINS; k++) begin
      bit inverted;
      int delay;
      string polarity;
      delay = find_delay(sent[k], seen[k], inverted);
      polarity = inverted ? "inverted" : "true";
      if (delay < 0) begin
        $display("SCAN CHAIN %0d FAIL: the output never repeats the input (expected %0d flops)", k, expected[k]);
        $display("  %s", mismatch_text(sent[k], seen[k], expected[k]));
        failures++;
      end else if (delay != expected[k] || inverted != bit'(expected[k] % 2)) begin
        $display("SCAN CHAIN %0d FAIL: %0d flops %s, expected %0d %s", k, delay, polarity, expected[k],
                 expected[k] % 2 ? "inverted" : "true");
        failures++;
      end else begin
        $display("SCAN CHAIN %0d PASS: %0d flops, output %s, %0d bits shifted, %0d compared", k, delay, polarity,
                 cycles, cycles - delay);
      end
    end
    $display("SCAN RESULT checked=%0d failures=%0d cycles=%0d bits=%0d", CHAINS, failures, cycles, CHAINS * cycles);
    if (failures > 0) $error("scan shift failed on %0d chains", failures);
    $finish;
  end

endmodule
