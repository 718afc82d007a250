// Unknown states after reset in the tile

`timescale 1ns / 1ps

module xprop_tile_tb;

  localparam real RESET_NS = 80.0;
  // DAC outputs may stay unknown for LATENCY + 10 cycles after the top's reset
  localparam int FLUSH_CYCLES = 39;
  localparam int CHECK_CYCLES = 200;
  localparam int SCAN_MARGIN = 50;

  logic         dsp_clk = 0;
  logic         dsp_rst_n = 0;
  logic [15:0]  stream_upper = 'x;
  logic [15:0]  stream_lower = 'x;
  logic [15:0]  cfg_cos = 'x;
  logic [15:0]  cfg_sin = 'x;
  logic [79:0]  coef_data = 'x;
  logic         coef_load = 'x;
  logic [259:0] ctx_in = 'x;
  logic         scan_en = 0;
  logic [1:0]   scan_in = '0;
  logic [39:0]  cap_data;
  logic [259:0] ctx_out;
  logic [15:0]  dac_i;
  logic [15:0]  dac_q;
  logic [1:0]   scan_out;

  assens_tile dut (.*);

  int failures = 0;
  int checked_cycles = 0;
  int scan_cycles = 0;
  int chain_length;
  real dsp_period = 1.0;

  // Count unknown port values and print the first ten
  task automatic unknown(input string port, input string value, input int cycle);
    failures++;
    if (failures <= 10) begin
      $display("xprop: unknown %s = %s at cycle %0d (%0.1f ns)", port, value, cycle, $realtime);
    end
  endtask

  // Drive known samples, history and cos/sin while the coefficient port stays unknown
  task automatic drive_known();
    stream_upper <= 16'($urandom);
    stream_lower <= 16'($urandom);
    cfg_cos <= 16'($urandom);
    cfg_sin <= 16'($urandom);
    ctx_in <= 260'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
  endtask

  initial begin
    if (!$value$plusargs("chain_length=%d", chain_length)) chain_length = 0;
    void'($value$plusargs("period_ns=%f", dsp_period));
    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
    join_none

    // Hold the reset from an unknown state, coefficients unknown at the port
    $display("xprop: dsp_clk %0.3f ns, tile reset asserted for %0.1f ns from an unknown state, coef_data unknown throughout",
             dsp_period, RESET_NS);
    #(RESET_NS);
    dsp_rst_n = 1;
    coef_load = 0;
    $display("xprop: reset released at %0.1f ns, DAC checked after %0d cycles for %0d cycles", $realtime,
             FLUSH_CYCLES, CHECK_CYCLES);

    // Flush the pipeline with known inputs, then check the DAC outputs
    for (int cycle = 0; cycle < FLUSH_CYCLES + CHECK_CYCLES; cycle++) begin
      @(posedge dsp_clk);
      drive_known();
      @(negedge dsp_clk);
      if (cycle >= FLUSH_CYCLES) begin
        if ($isunknown(dac_i)) unknown("dac_i", $sformatf("%h", dac_i), cycle);
        if ($isunknown(dac_q)) unknown("dac_q", $sformatf("%h", dac_q), cycle);
        checked_cycles++;
      end
    end

    // Shift known bits through both chains and check scan_out behind them
    $display("xprop: scan flush of %0d cycles", chain_length + SCAN_MARGIN);
    scan_en = 1;
    for (int cycle = 0; cycle < chain_length + SCAN_MARGIN; cycle++) begin
      @(posedge dsp_clk);
      scan_in <= 2'($urandom);
      @(negedge dsp_clk);
      if (cycle >= chain_length) begin
        if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out), cycle);
        scan_cycles++;
      end
    end

    $display("XPROP RESULT cycles=%0d scan_cycles=%0d failures=%0d", checked_cycles, scan_cycles, failures);
    if (failures > 0) $error("unknown values after reset");
    $finish;
  end

  // Stop a run that outlasts its cycles ten times over. Wait out the reset
  // first, so that the bound uses the period and chain length of the plusargs.
  initial begin
    #(RESET_NS);
    #(10.0 * real'(FLUSH_CYCLES + CHECK_CYCLES + chain_length + SCAN_MARGIN) * dsp_period);
    $error("watchdog: the check did not end");
    $finish;
  end

endmodule
