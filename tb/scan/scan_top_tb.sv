// Scan shift of the top

module scan_top_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = 18;
  localparam int APB_CHAIN = 17;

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
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Shift every chain on the clocks given and check those that both reach.
  // A chain that holds a flop of the stopped clock cannot repeat its input.
  task automatic shift_phase(input int phase, input bit dsp_on, input bit apb_on);
    int longest;
    int cycles;
    string clocks;
    clocks = dsp_on && apb_on ? "dsp_clk and apb_clk" : dsp_on ? "dsp_clk only" : "apb_clk only";
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k].delete();
      seen[k].delete();
      if (((k == APB_CHAIN) ? apb_on : dsp_on) && expected[k] > longest) longest = expected[k];
    end
    cycles = longest + 2 * MIN_COMPARED + 28;
    $display("scan: phase %0d, %s at 10 ns, %0d cycles", phase, clocks, cycles);

    // Drive inputs and sample outputs with the clocks low
    for (int t = 0; t < cycles; t++) begin
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        seen[k].push_back(scan_out[k]);
        sent[k].push_back(pattern_bit(phase, k, t));
        scan_in[k] = sent[k][t];
      end
      #4;
      dsp_clk = dsp_on;
      apb_clk = apb_on;
      #5;
      dsp_clk = 0;
      apb_clk = 0;
      if (t % 1000 == 999) $display("scan: %0d cycles shifted", t + 1);
    end
    total_cycles += cycles;

    // Compare the chains of the running clocks
    for (int k = 0; k < CHAINS; k++) begin
      bit inverted;
      int delay;
      string polarity;
      if (!((k == APB_CHAIN) ? apb_on : dsp_on)) continue;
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
    $display("scan: top, %0d chains, chain %0d on apb_clk, the others on dsp_clk", CHAINS, APB_CHAIN);

    shift_phase(0, 1, 1);
    shift_phase(1, 1, 0);
    shift_phase(2, 0, 1);

    $display("SCAN RESULT checked=%0d failures=%0d cycles=%0d bits=%0d", checked, failures, total_cycles, total_bits);
    if (failures > 0) $error("scan shift failed on %0d chains", failures);
    $finish;
  end

endmodule
