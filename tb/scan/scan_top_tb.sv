// Scan shift of the top

module scan_top_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = 18;
  localparam int APB_CHAIN = 17;
  localparam real APB_PERIOD = 10.0;

  logic          dsp_clk = 0;
  logic          apb_clk = 0;
  logic          scan_en = 1;
  logic [17:0]   scan_in = '0;
  logic [17:0]   scan_out;
  logic [127:0]  dac_i;
  logic [127:0]  dac_q;
  logic          err_ready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  assens_tx dut (
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (1'b1),
    .apb_clk      (apb_clk),
    .apb_rst_n    (1'b1),
    .stream_upper (128'h0),
    .stream_lower (128'h0),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .err_data     (64'h0),
    .err_valid    (1'b0),
    .err_ready    (err_ready),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h0),
    .apb_pwdata   (32'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int expected [CHAINS];
  int failures = 0;
  int checked = 0;
  int total_cycles = 0;
  int total_bits = 0;
  real dsp_period = 1.0;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Shift the chains of one clock at its own period, driving the inputs and
  // sampling the outputs while that clock is low
  task automatic shift_chains(input int phase, input bit apb, input real period, input int cycles);
    for (int t = 0; t < cycles; t++) begin
      #(0.1 * period);
      for (int k = 0; k < CHAINS; k++) begin
        if ((k == APB_CHAIN) != apb) continue;
        seen[k].push_back(scan_out[k]);
        sent[k].push_back(pattern_bit(phase, k, t));
        scan_in[k] = sent[k][t];
      end
      #(0.4 * period);
      if (apb) apb_clk = 1;
      else dsp_clk = 1;
      #(0.5 * period);
      if (apb) apb_clk = 0;
      else dsp_clk = 0;
      if (t % 1000 == 999) $display("scan: %s, %0d cycles shifted", apb ? "apb_clk" : "dsp_clk", t + 1);
    end
  endtask

  // Shift every chain on the clocks given and check those that both reach.
  // A chain that holds a flop of the stopped clock cannot repeat its input.
  task automatic shift_phase(input int phase, input bit dsp_on, input bit apb_on);
    int dsp_longest;
    int apb_longest;
    int dsp_cycles;
    int apb_cycles;
    string clocks;
    clocks = dsp_on && apb_on ? "dsp_clk and apb_clk" : dsp_on ? "dsp_clk only" : "apb_clk only";
    dsp_longest = 0;
    apb_longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k].delete();
      seen[k].delete();
      if (k == APB_CHAIN && expected[k] > apb_longest) apb_longest = expected[k];
      if (k != APB_CHAIN && expected[k] > dsp_longest) dsp_longest = expected[k];
    end
    dsp_cycles = dsp_on ? dsp_longest + 2 * MIN_COMPARED + 28 : 0;
    apb_cycles = apb_on ? apb_longest + 2 * MIN_COMPARED + 28 : 0;
    $display("scan: phase %0d, %s, %0d dsp_clk cycles at %0.3f ns, %0d apb_clk cycles at %0.1f ns",
             phase, clocks, dsp_cycles, dsp_period, apb_cycles, APB_PERIOD);

    // Run both clocks side by side
    fork
      shift_chains(phase, 0, dsp_period, dsp_cycles);
      shift_chains(phase, 1, APB_PERIOD, apb_cycles);
    join
    total_cycles += dsp_cycles + apb_cycles;

    // Compare the chains of the running clocks
    for (int k = 0; k < CHAINS; k++) begin
      bit inverted;
      int delay;
      int cycles;
      string polarity;
      if (!((k == APB_CHAIN) ? apb_on : dsp_on)) continue;
      cycles = (k == APB_CHAIN) ? apb_cycles : dsp_cycles;
      delay = find_delay(sent[k], seen[k], inverted);
      polarity = inverted ? "inverted" : "true";
      checked++;
      total_bits += cycles;
      if (delay < 0) begin
        $display("SCAN CHAIN %0d FAIL: phase %0d, the output never repeats the input (expected %0d flops)",
                 k, phase, expected[k]);
        $display("  %s", mismatch_text(sent[k], seen[k], expected[k]));
        failures++;
      end else if (delay != expected[k] || inverted != bit'(expected[k] % 2)) begin
        $display("SCAN CHAIN %0d FAIL: phase %0d, %0d flops %s, expected %0d %s", k, phase, delay, polarity,
                 expected[k], expected[k] % 2 ? "inverted" : "true");
        failures++;
      end else begin
        $display("SCAN CHAIN %0d PASS: phase %0d, %0d flops, output %s, %0d bits shifted, %0d compared",
                 k, phase, delay, polarity, cycles, cycles - delay);
      end
    end
  endtask

  initial begin
    // Read the chain lengths of the layout's reports
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected[k])) begin
        $error("no +length%0d", k);
        $finish;
      end
    end
    void'($value$plusargs("period_ns=%f", dsp_period));
    $display("scan: top, %0d chains, chain %0d on apb_clk, the others on dsp_clk", CHAINS, APB_CHAIN);

    shift_phase(0, 1, 1);
    shift_phase(1, 1, 0);
    shift_phase(2, 0, 1);

    $display("SCAN RESULT checked=%0d failures=%0d cycles=%0d bits=%0d", checked, failures, total_cycles, total_bits);
    if (failures > 0) $error("scan shift failed on %0d chains", failures);
    $finish;
  end

endmodule
