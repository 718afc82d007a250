// Unknown states after reset at the top

`timescale 1ns / 1ps

module xprop_top_tb;

  localparam real RESET_NS = 80.0;
  localparam real APB_PERIOD = 10.0;
  localparam int CHECK_APB_CYCLES = 40;
  localparam int LATENCY = 29;
  localparam int DAC_FLUSH = LATENCY + 10;
  localparam logic [31:0] ID_VALUE = 32'h4153_5458;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;

  logic          dsp_clk = 0;
  logic          apb_clk = 0;
  logic          dsp_rst_n = 0;
  logic          apb_rst_n = 0;
  logic [127:0]  stream_upper = 'x;
  logic [127:0]  stream_lower = 'x;
  logic [63:0]   err_data = 'x;
  logic          err_valid = 'x;
  logic          apb_psel = 'x;
  logic          apb_penable = 'x;
  logic          apb_pwrite = 'x;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic [17:0]   scan_in = '0;
  logic          scan_en = 0;
  logic [127:0]  dac_i;
  logic [127:0]  dac_q;
  logic          err_ready;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [17:0]   scan_out;

  assens_tx dut (.*);

  real dsp_period = 1.0;
  int check_cycles = 0;

  int failures = 0;
  int checked_cycles = 0;
  int checked_dac_cycles = 0;
  int reads = 0;
  bit released = 0;

  // Count unknown port values and print the first ten
  task automatic unknown(input string port, input string value, input int cycle);
    failures++;
    if (failures <= 10) begin
      $display("xprop: unknown %s = %s at dsp cycle %0d after reset (%0.1f ns)", port, value, cycle, $realtime);
    end
  endtask

  // Check the control ports at every dsp_clk cycle once the resets are released
  always @(negedge dsp_clk) begin
    if (released && checked_cycles < check_cycles) begin
      if ($isunknown(err_ready)) unknown("err_ready", $sformatf("%h", err_ready), checked_cycles);
      if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%h", apb_pready), checked_cycles);
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%h", apb_pslverr), checked_cycles);
      if ($isunknown(apb_prdata)) unknown("apb_prdata", $sformatf("%h", apb_prdata), checked_cycles);
      if (checked_cycles >= DAC_FLUSH) begin
        if ($isunknown(dac_i)) unknown("dac_i", $sformatf("%h", dac_i), checked_cycles);
        if ($isunknown(dac_q)) unknown("dac_q", $sformatf("%h", dac_q), checked_cycles);
        checked_dac_cycles++;
      end
      checked_cycles++;
    end
  end

  // Stream known samples from the release on
  always @(posedge dsp_clk) begin
    if (released) begin
      stream_upper <= {$urandom, $urandom, $urandom, $urandom};
      stream_lower <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Read one register over APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = 'x;
    reads++;
  endtask

  // Read a constant register and require its value with no error
  task automatic expect_read(input logic [11:0] address, input string name, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    $display("xprop: %s read %h, error %b", name, data, error);
    if (data !== expected || error !== 1'b0) begin
      $display("xprop: wrong %s read %h with error %b, expected %h", name, data, error, expected);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    // Take the dsp_clk period before the clocks start. The check window is a
    // number of apb_clk cycles, so its length in dsp_clk cycles follows the ratio.
    void'($value$plusargs("period_ns=%f", dsp_period));
    check_cycles = int'($ceil(real'(CHECK_APB_CYCLES) * APB_PERIOD / dsp_period));
    fork
      forever #(dsp_period / 2.0) dsp_clk = ~dsp_clk;
      forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
    join_none
    $display("xprop: dsp_clk %0.3f ns, apb_clk %0.1f ns, both resets asserted for %0.1f ns from an unknown state",
             dsp_period, APB_PERIOD, RESET_NS);
    #(RESET_NS);
    dsp_rst_n = 1;
    apb_rst_n = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    err_valid = 0;
    $display("xprop: resets released at %0.1f ns, checking %0d dsp_clk cycles, DAC ports after %0d", $realtime,
             check_cycles, DAC_FLUSH);

    // Start the checks at the next falling edge, clear of the release
    #(dsp_period / 4.0);
    released = 1;

    // Read ID, REVISION, STATUS and an unmapped address once the synchronisers have settled
    repeat (6) @(posedge apb_clk);
    expect_read(12'h000, "ID", ID_VALUE);
    expect_read(12'h02C, "REVISION", REVISION_VALUE);
    apb_read(12'h010, data, error);
    $display("xprop: STATUS read %h, error %b", data, error);
    apb_read(12'hFFC, data, error);
    $display("xprop: unmapped read %h, error %b", data, error);
    if (error !== 1'b1) begin
      $display("xprop: unmapped read gave error %b, expected 1", error);
      failures++;
    end

    wait (checked_cycles == check_cycles);
    $display("XPROP RESULT cycles=%0d dac_cycles=%0d reads=%0d failures=%0d", checked_cycles, checked_dac_cycles,
             reads, failures);
    if (failures > 0) $error("unknown or wrong values after reset");
    $finish;
  end

  // Stop a run that outlasts ten check windows
  initial begin
    #(RESET_NS + 10.0 * real'(CHECK_APB_CYCLES) * APB_PERIOD);
    $error("watchdog: the check did not end");
    $finish;
  end

endmodule
