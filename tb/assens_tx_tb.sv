// Assens-TX top-level testbench

`timescale 1ns/1ps

module assens_tx_tb;

  import assens_tx_tb_pkg::*;

  // fixed figures
  localparam int LATENCY = 29;
  localparam int COEF_TO_DAC = 4;
  localparam int CAPTURE_OFFSET = 16;
  localparam int TIMEOUT = 8160;
  localparam int UPDATE_LIMIT = 8192;
  localparam int ADOPT_LIMIT = 3;
  localparam int FULL_RATE_CYCLES = 4379;
  localparam int QUARTER_RATE_CYCLES = 8127;
  localparam int STATUS_SETTLE_EDGES = 10;
  localparam int CMD_BUSY_EDGES = 6;
  localparam int SERVED_EDGE = 4;
  localparam int EARLY_DONE_EDGE = 5;

  // With the synchroniser model compiled in (ASSENS_SYNC_MISS), a synchroniser's
  // first stage may take one more edge, as in silicon. Each figure above that
  // counts apb_clk edges across synchronisers into apb_clk then stands as a range:
  // the nominal figure up to SYNC_SLIP more for each such crossing on its path.
  // Without the model every first stage captures on the first edge, and the bench
  // holds each figure exactly.
`ifdef ASSENS_SYNC_MISS
  localparam int SYNC_SLIP = 1;
`else
  localparam int SYNC_SLIP = 0;
`endif
  localparam int STATUS_SETTLE_LATE = STATUS_SETTLE_EDGES + 2 * SYNC_SLIP;
  localparam int CMD_BUSY_LATE = CMD_BUSY_EDGES + 2 * SYNC_SLIP;
  localparam int SERVED_LATE = SERVED_EDGE + SYNC_SLIP;
  localparam int EARLY_DONE_LATE = EARLY_DONE_EDGE + SYNC_SLIP;

  // The status handshake crosses three times into apb_clk and twice into
  // dsp_clk before a STATUS read shows round_busy 0 (Interface, Status).
  localparam int ROUND_BUSY_APB_CYCLES = 11 + 3 * SYNC_SLIP;
  localparam int ROUND_BUSY_DSP_CYCLES = 6 + 2 * SYNC_SLIP;
  localparam int KEPT_BEATS = 1024;
  localparam int WINDOW = 4096;
  localparam int BLOCKS = 2048;
  localparam int SATURATE_BLOCKS = 64;
  localparam logic [31:0] ID_VALUE = 32'h41535458;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_NS = 80.0;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_ADOPT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ROUND_CYCLES = 12'h014;
  localparam logic [11:0] REG_STORE_ADDR = 12'h018;
  localparam logic [11:0] REG_STORE_WDATA0 = 12'h01C;
  localparam logic [11:0] REG_STORE_WDATA1 = 12'h020;
  localparam logic [11:0] REG_STORE_RDATA0 = 12'h024;
  localparam logic [11:0] REG_STORE_RDATA1 = 12'h028;
  localparam logic [11:0] REG_REVISION = 12'h02C;
  localparam logic [11:0] REG_SHADOW = 12'h040;
  localparam logic [11:0] REG_COS = 12'h080;
  localparam logic [11:0] REG_SIN = 12'h0C0;

  // command codes
  localparam int CMD_APPLY = 1;
  localparam int CMD_CAPTURE = 2;
  localparam int CMD_SHADOW_WRITE = 3;
  localparam int CMD_SHADOW_READ = 4;
  localparam int CMD_STORE_LOAD = 5;
  localparam int CMD_STORE_SAVE = 6;
  localparam int CMD_STORE_WRITE = 7;
  localparam int CMD_STORE_READ = 8;

  // STATUS bits
  localparam int DSP_IN_RESET = 0;
  localparam int CMD_BUSY = 1;
  localparam int ADOPT_BUSY = 2;
  localparam int ROUND_BUSY = 3;
  localparam int ROUND_DONE = 4;
  localparam int ROUND_TIMEOUT = 5;
  localparam int PARITY_ERROR = 6;
  localparam int STATUS_VALID = 7;

  // configurations
  localparam int CONFIG_A = 0;
  localparam int CONFIG_B = 1;
  localparam int CONFIG_C = 2;
  localparam int CONFIG_SATURATE = 3;

  typedef enum logic [1:0] {
    EXPECT_ZERO,
    EXPECT_MIXER_A,
    EXPECT_MIXER_B,
    EXPECT_SATURATE
  } expect_kind_t;

  typedef struct packed {
    expect_kind_t kind;
    coef_set_t set;
  } expect_t;

  // ports
  logic dsp_clk;
  logic dsp_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic [127:0] stream_upper;
  logic [127:0] stream_lower;
  logic [127:0] dac_i;
  logic [127:0] dac_q;
  logic [63:0] err_data;
  logic err_valid;
  logic err_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  assens_tx dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .stream_upper(stream_upper),
    .stream_lower(stream_lower),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .err_data(err_data),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // model vectors
  logic [255:0] stream_vectors [BLOCKS];
  logic [255:0] dac_a [BLOCKS];
  logic [255:0] dac_b [BLOCKS];
  logic [255:0] dac_c [BLOCKS];
  logic [255:0] retune_switch [BLOCKS];
  logic [319:0] capture_a [BLOCKS];
  logic [15:0] config_lines [4][24];
  logic [15:0] config_file [24];
  logic [255:0] saturate_stream [SATURATE_BLOCKS];
  logic [255:0] saturate_dac [SATURATE_BLOCKS];
  logic [31:0] lms_check [8226];

  coef_set_t set_identity;
  coef_set_t set_wa;
  coef_set_t set_wb;
  coef_set_t set_saturate;

  string test_name;
  int seed;
  int fail_limit;
  int failures;
  int dac_failures;

  // --------------------------------------------------------------------
  // reporting

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= fail_limit)
      $display("[%0.1f ns] FAIL %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failures", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------
  // random numbers

  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // --------------------------------------------------------------------
  // clocks

  real dsp_period;
  real dsp_half;
  real apb_phase;
  int dsp_edges;
  int apb_edges;

  always @(posedge dsp_clk)
    dsp_edges <= dsp_edges + 1;

  always @(posedge apb_clk)
    apb_edges <= apb_edges + 1;

  // dsp_clk edges at or before a time, the first at dsp_half
  function automatic int dsp_edges_at(real time_ns);
    return int'($floor((time_ns - dsp_half) / dsp_period + 1.0e-6)) + 1;
  endfunction

  // Bound the dsp_clk cycles from a round's last edge to the setup edge of the first STATUS read that shows
  // round_busy 0, at the periods of this run. After a timeout the status changes one edge after the round's last edge.
  function automatic int round_busy_bound(bit timed_out);
    real bound_ns;
    bound_ns = ROUND_BUSY_APB_CYCLES * APB_PERIOD + (ROUND_BUSY_DSP_CYCLES + (timed_out ? 1 : 0)) * dsp_period;
    return int'($ceil(bound_ns / dsp_period - 1.0e-6));
  endfunction

  function automatic real apb_edge_time(int edge_number);
    return apb_phase + APB_PERIOD * (edge_number - 1);
  endfunction

  task automatic wait_dsp(int cycles);
    repeat (cycles)
      @(negedge dsp_clk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles)
      @(posedge apb_clk);
  endtask

  // --------------------------------------------------------------------
  // stream driver

  bit saturate_source;
  int stream_next;
  int block_ring [256];

  function automatic void drive_stream();
    int next_edge;
    logic [255:0] word;
    next_edge = dsp_edges + 1;
    word = saturate_source ? saturate_stream[stream_next] : stream_vectors[stream_next];
    stream_upper = word[127:0];
    stream_lower = word[255:128];
    block_ring[next_edge & 255] = stream_next;
    stream_next = (stream_next + 1) % (saturate_source ? SATURATE_BLOCKS : BLOCKS);
  endfunction

  // --------------------------------------------------------------------
  // DAC checker

  bit check_enabled;
  int check_from_edge;
  expect_t expect_now;
  expect_t expect_next [2];
  int next_count;
  bit next_via_switch;
  bit next_gap;
  bit in_transition;
  int switch_edge;
  int switch_choice;
  longint checked_samples;
  int checked_blocks;
  int unchecked_blocks;

  function automatic logic [255:0] expected_block(expect_t expectation, int block, int previous);
    case (expectation.kind)
      EXPECT_ZERO: return '0;
      EXPECT_MIXER_B: return dac_b[block];
      EXPECT_SATURATE: return saturate_dac[block];
      default: begin
        if (expectation.set == set_wa)
          return dac_a[block];
        if (expectation.set == set_wb)
          return dac_c[block];
        return precomp_block(capture_a[block], capture_a[previous], expectation.set);
      end
    endcase
  endfunction

  function automatic string expect_text(expect_t expectation);
    case (expectation.kind)
      EXPECT_ZERO: return "zero";
      EXPECT_MIXER_B: return "dac_B";
      EXPECT_SATURATE: return "saturate_dac";
      default: return $sformatf("mixer A with set {%s}", set_text(expectation.set));
    endcase
  endfunction

  function automatic expect_t mixer_a(coef_set_t set);
    expect_t expectation;
    expectation.kind = EXPECT_MIXER_A;
    expectation.set = set;
    return expectation;
  endfunction

  function automatic expect_t expect_of(expect_kind_t kind);
    expect_t expectation;
    expectation.kind = kind;
    expectation.set = set_wa;
    return expectation;
  endfunction

  function automatic void report_mismatch(int output_edge, int block, expect_t expectation, logic [255:0] expected,
                                        logic [255:0] seen);
    int position;
    string line;
    dac_failures++;
    if (dac_failures > 6)
      return;
    position = first_difference(expected, seen);
    fail($sformatf("DAC after edge %0d (block %0d, expecting %s): position %0d expected i=%0d q=%0d, seen i=%0d q=%0d",
                   output_edge, block, expect_text(expectation), position,
                   $signed(expected[8 * position +: 8]), $signed(expected[128 + 8 * position +: 8]),
                   $signed(seen[8 * position +: 8]), $signed(seen[128 + 8 * position +: 8])));
    if (next_count > 0)
      note($sformatf("  a switch to %s was armed", expect_text(expect_next[0])));
    if (dac_failures <= 2) begin
      line = "  seen i/q:";
      for (int p = 0; p < 16; p++)
        line = {line, $sformatf(" %0d/%0d", $signed(seen[8 * p +: 8]), $signed(seen[128 + 8 * p +: 8]))};
      note(line);
      line = "  expected:";
      for (int p = 0; p < 16; p++)
        line = {line, $sformatf(" %0d/%0d", $signed(expected[8 * p +: 8]), $signed(expected[128 + 8 * p +: 8]))};
      note(line);
    end
    if (dac_failures == 1)
      find_latency(output_edge, seen);
  endfunction

  // Search the stream history for the latency at which the output would match, to help diagnosis only.
  function automatic void find_latency(int output_edge, logic [255:0] seen);
    int block;
    int previous;
    for (int shift = 2; shift < 200; shift++) begin
      block = block_ring[(output_edge - shift) & 255];
      previous = block_ring[(output_edge - shift - 1) & 255];
      if (seen == expected_block(expect_now, block, previous) && seen != '0)
        note($sformatf("  note: the output matches %s at latency %0d", expect_text(expect_now), shift));
      for (int k = 0; k < next_count; k++)
        if (seen == expected_block(expect_next[k], block, previous) && seen != '0)
          note($sformatf("  note: the output matches %s at latency %0d", expect_text(expect_next[k]), shift));
      if (seen == dac_a[block])
        note($sformatf("  note: the output matches dac_A at latency %0d", shift));
      if (seen == precomp_block(capture_a[block], capture_a[previous], set_identity))
        note($sformatf("  note: the output matches mixer A with the identity set at latency %0d", shift));
    end
  endfunction

  function automatic void check_dac();
    int output_edge;
    int block;
    int previous;
    logic [255:0] seen;
    bit matched;
    output_edge = dsp_edges;
    if (!check_enabled || output_edge < check_from_edge)
      return;
    block = block_ring[(output_edge - LATENCY) & 255];
    previous = block_ring[(output_edge - LATENCY - 1) & 255];
    seen = {dac_q, dac_i};

    // finish a switch that went through a transition block
    if (in_transition) begin
      if (seen === expected_block(expect_next[switch_choice], block, previous)) begin
        expect_now = expect_next[switch_choice];
        next_count = 0;
        in_transition = 0;
        checked_blocks++;
        checked_samples += 16;
      end else begin
        report_mismatch(output_edge, block, expect_next[switch_choice], expected_block(expect_next[switch_choice], block, previous), seen);
      end
      return;
    end

    if (seen === expected_block(expect_now, block, previous)) begin
      checked_blocks++;
      checked_samples += 16;
      return;
    end

    // look for an armed switch
    matched = 0;
    for (int k = 0; k < next_count && !matched; k++) begin
      if (seen === expected_block(expect_next[k], block, previous)) begin
        matched = 1;
        switch_edge = output_edge;
        switch_choice = k;
        expect_now = expect_next[k];
        next_count = 0;
        checked_blocks++;
        checked_samples += 16;
      end
    end
    if (matched)
      return;
    if (next_count > 0 && next_via_switch && seen === retune_switch[block]) begin
      switch_edge = output_edge;
      switch_choice = 0;
      in_transition = 1;
      checked_blocks++;
      checked_samples += 16;
      return;
    end
    if (next_count > 0 && next_gap) begin
      switch_edge = output_edge;
      switch_choice = 0;
      in_transition = 1;
      unchecked_blocks++;
      return;
    end
    report_mismatch(output_edge, block, expect_now, expected_block(expect_now, block, previous), seen);
  endfunction

  function automatic void expect_state(expect_t expectation);
    expect_now = expectation;
    next_count = 0;
    in_transition = 0;
  endfunction

  function automatic void arm_switch(expect_t target, bit gap, bit via_switch);
    expect_next[0] = target;
    next_count = 1;
    next_gap = gap;
    next_via_switch = via_switch;
    switch_edge = -1;
  endfunction

  function automatic void arm_either(expect_t first, expect_t second);
    expect_next[0] = first;
    expect_next[1] = second;
    next_count = 2;
    next_gap = 0;
    next_via_switch = 0;
    switch_edge = -1;
  endfunction

  // Restart checking after the datapath has been flushed.
  function automatic void resume_checking(expect_t expectation, int from_edge);
    expect_state(expectation);
    check_from_edge = from_edge;
    check_enabled = 1;
  endfunction

  task automatic wait_switch(int max_cycles, string what);
    int deadline;
    deadline = dsp_edges + max_cycles;
    while ((next_count > 0 || in_transition) && dsp_edges < deadline)
      @(negedge dsp_clk);
    if (next_count > 0 || in_transition) begin
      fail($sformatf("%s: the DAC did not switch to %s within %0d cycles", what, expect_text(expect_next[0]), max_cycles));
      next_count = 0;
      in_transition = 0;
    end
  endtask

  // --------------------------------------------------------------------
  // error stream driver and round monitor

  int plan_skip;
  int plan_gap;
  int plan_start_delay;
  int plan_beats;
  int plan_range;
  bit errors_on;
  int errors_start_edge;
  bit presenting;
  int gap_left;
  bit pending_take;
  int offered;

  bit round_armed;
  bit round_running;
  bit round_abort_allowed;
  bit round_filled;
  bit round_timed_out;
  bit round_aborted;
  bit ready_before;
  bit monitor_on;
  int round_r;
  int round_end_edge;
  int beats_taken;
  int last_beat_edge;
  int first_beat_edge;
  int capture_rows [257];
  bit capture_ok;
  logic [63:0] kept_beats [KEPT_BEATS];
  coef_set_t lms_shadow;
  int lms_mu;
  bit lms_ready;
  coef_set_t lms_result;

  longint error_i [WINDOW];
  longint error_q [WINDOW];
  longint input_i [WINDOW + 1];
  longint input_q [WINDOW + 1];
  longint correlation [8];

  function automatic logic [63:0] make_beat(int index);
    logic [63:0] beat;
    logic [7:0] value;
    for (int j = 0; j < 8; j++) begin
      if (index < plan_skip) begin
        // Beats inside the skip carry rail values, so using one would move the update far.
        value = next_random() % 2 == 0 ? 8'h7F : 8'h80;
      end else begin
        value = 8'(random_range(-plan_range, plan_range));
      end
      beat[8 * j +: 8] = value;
    end
    return beat;
  endfunction

  // Sums over the window, with input index 0 holding x[-1]
  function automatic void correlate();
    for (int i = 0; i < 8; i++)
      correlation[i] = 0;
    for (int n = 0; n < WINDOW; n++) begin
      correlation[0] += error_i[n] * input_i[n + 1];
      correlation[1] += error_i[n] * input_q[n + 1];
      correlation[2] += error_q[n] * input_i[n + 1];
      correlation[3] += error_q[n] * input_q[n + 1];
      correlation[4] += error_i[n] * input_i[n];
      correlation[5] += error_i[n] * input_q[n];
      correlation[6] += error_q[n] * input_i[n];
      correlation[7] += error_q[n] * input_q[n];
    end
  endfunction

  function automatic void expect_update();
    logic [63:0] beat;
    logic [319:0] row;
    logic [7:0] error_byte;
    row = capture_a[capture_rows[0]];
    input_i[0] = row_i(row, 15);
    input_q[0] = row_q(row, 15);
    for (int n = 0; n < WINDOW; n++) begin
      row = capture_a[capture_rows[n / 16 + 1]];
      input_i[n + 1] = row_i(row, n % 16);
      input_q[n + 1] = row_q(row, n % 16);
      beat = kept_beats[n / 4];
      error_byte = beat[16 * (n % 4) +: 8];
      error_i[n] = longint'($signed(error_byte));
      error_byte = beat[16 * (n % 4) + 8 +: 8];
      error_q[n] = longint'($signed(error_byte));
    end
    correlate();
    lms_result = lms_update(lms_shadow, correlation, lms_mu);
    lms_ready = 1;
  endfunction

  function automatic void service_errors();
    int output_edge;
    bit ready;
    int row;
    output_edge = dsp_edges;
    ready = (err_ready === 1'b1);

    if (dsp_rst_n === 1'b1 && apb_rst_n === 1'b1 && $isunknown(err_ready) && output_edge > 200)
      fail("err_ready is unknown");

    // beat taken at the last edge
    if (pending_take) begin
      if (!round_running) begin
        fail($sformatf("a beat was taken at edge %0d outside a round", output_edge));
      end else if (beats_taken >= plan_skip + KEPT_BEATS) begin
        fail($sformatf("beat %0d taken at edge %0d, beyond the 1,024 kept beats", beats_taken, output_edge));
      end else if (beats_taken >= plan_skip) begin
        kept_beats[beats_taken - plan_skip] = err_data;
      end
      if (beats_taken == 0)
        first_beat_edge = output_edge;
      beats_taken++;
      last_beat_edge = output_edge;
      presenting = 0;
      gap_left = (plan_gap < 0) ? random_range(0, 3) : plan_gap;
      if (round_running && beats_taken == plan_skip + KEPT_BEATS && capture_ok)
        expect_update();
    end

    // Judge err_ready only once the power-on reset has acted, because the start state is random.
    if (!monitor_on)
      ready_before = ready;

    // round start and end
    if (ready && !ready_before) begin
      if (!round_armed) begin
        fail($sformatf("err_ready rose after edge %0d with no CAPTURE outstanding", output_edge));
      end else begin
        round_armed = 0;
        round_running = 1;
        round_r = output_edge;
        round_filled = 0;
        round_timed_out = 0;
        round_aborted = 0;
        beats_taken = 0;
        capture_ok = 1;
        lms_ready = 0;
        if (plan_start_delay >= 0)
          errors_start_edge = output_edge + 1 + plan_start_delay;
      end
    end
    if (!ready && ready_before && round_running) begin
      round_running = 0;
      round_end_edge = output_edge;
      if (beats_taken == plan_skip + KEPT_BEATS && last_beat_edge == output_edge) begin
        round_filled = 1;
      end else if (output_edge == round_r + TIMEOUT && beats_taken < plan_skip + KEPT_BEATS) begin
        round_timed_out = 1;
      end else if (round_abort_allowed) begin
        round_aborted = 1;
      end else begin
        fail($sformatf("err_ready fell after edge %0d (R %0d, %0d beats taken, last at %0d)",
                       output_edge, round_r, beats_taken, last_beat_edge));
      end
    end
    if (ready && round_running) begin
      if (output_edge >= round_r + TIMEOUT) begin
        fail($sformatf("err_ready still high after edge R + %0d", output_edge - round_r));
        round_running = 0;
      end else if (beats_taken >= plan_skip + KEPT_BEATS) begin
        fail($sformatf("err_ready still high after the 1,024th kept beat (edge %0d)", output_edge));
        round_running = 0;
      end
    end
    ready_before = ready;

    // capture window rows
    if (round_running) begin
      row = output_edge - round_r - CAPTURE_OFFSET;
      if (row >= -1 && row < 256) begin
        capture_rows[row + 1] = block_ring[(output_edge - LATENCY) & 255];
        if (!check_enabled || output_edge < check_from_edge || expect_now.kind != EXPECT_MIXER_A || in_transition)
          capture_ok = 0;
      end
    end

    // next beat
    if (!presenting) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (errors_on && output_edge + 1 >= errors_start_edge && (plan_beats < 0 || offered < plan_beats)) begin
        presenting = 1;
        err_data = make_beat(offered);
        offered++;
      end
    end
    err_valid = presenting;
    pending_take = presenting && ready;
  endfunction

  always @(negedge dsp_clk) begin
    check_dac();
    service_errors();
    drive_stream();
  end

  // --------------------------------------------------------------------
  // APB driver

  bit apb_active;
  int apb_launch_edge;
  int apb_done_edge;
  real apb_setup_ns;
  real apb_done_ns;
  int apb_accesses;
  int adopts_since_apb_reset;

  always @(negedge apb_clk)
    if (!apb_active) begin
      apb_psel = 0;
      apb_penable = 0;
    end

  // One process drives every access, and the tasks below hand it requests.
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  int apb_request_wait;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_completed;
  int apb_reply_waits;

  // Values are sampled 1 ns before the completing edge and driven at falling edges, away from both clocks.
  initial begin : apb_driver
    int waited;
    bit ready;
    apb_request = 0;
    forever begin
      wait (apb_request);
      apb_active = 1;
      @(negedge apb_clk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge apb_clk);
      apb_launch_edge = dsp_edges;
      apb_setup_ns = $realtime;
      @(negedge apb_clk);
      apb_penable = 1;
      #(APB_PERIOD / 2.0 - 1.0);
      waited = 0;
      apb_reply_completed = 0;
      forever begin
        ready = (apb_pready === 1'b1);
        apb_reply_data = apb_prdata;
        apb_reply_error = (apb_pslverr === 1'b1);
        @(posedge apb_clk);
        if (ready) begin
          apb_reply_completed = 1;
          apb_done_edge = dsp_edges;
          apb_done_ns = $realtime;
          break;
        end
        if (waited >= apb_request_wait)
          break;
        waited++;
        #(APB_PERIOD - 1.0);
      end
      apb_reply_waits = waited;
      apb_accesses++;
      apb_active = 0;
      apb_request = 0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed,
                            input int max_wait);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_wait = max_wait;
    apb_request = 1;
    wait (!apb_request);
    read_data = apb_reply_data;
    error = apb_reply_error;
    completed = apb_reply_completed;
    if (write && address == REG_ADOPT && data[0] && completed && !error)
      adopts_since_apb_reset++;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_access(1, address, data, read_data, error, completed, 0);
    if (!completed)
      fail($sformatf("write of 0x%03h: apb_pready low in the access phase", address));
    else if (error != expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_access(0, address, 0, data, error, completed, 0);
    if (!completed)
      fail($sformatf("read of 0x%03h: apb_pready low in the access phase", address));
    else if (error != expect_error)
      fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", address, error, expect_error));
    else if (!error && $isunknown(data))
      fail($sformatf("read of 0x%03h: apb_prdata unknown (%h)", address, data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, expected));
  endtask

  logic [31:0] last_status;

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
    check_status_rules(status);
  endtask

  // Check the rules that hold between the flags in every read of STATUS.
  function automatic void check_status_rules(logic [31:0] status);
    last_status = status;
    if (status[31:8] !== 0)
      fail($sformatf("STATUS reads 0x%08h, reserved bits set", status));
    if (status[ROUND_BUSY] === 1'b1 && (status[ROUND_DONE] !== 1'b0 || status[ROUND_TIMEOUT] !== 1'b0))
      fail($sformatf("STATUS 0x%02h: round_done or round_timeout set while round_busy", status[7:0]));
    if (status[DSP_IN_RESET] === 1'b0 && status[STATUS_VALID] === 1'b0 && status[ROUND_BUSY] !== 1'b1)
      fail($sformatf("STATUS 0x%02h: round_busy clear while status_valid is 0", status[7:0]));
  endfunction

  // Poll STATUS until a flag reaches a value, at most a number of polls apart by a wait.
  task automatic wait_flag(input int flag, input bit value, input int max_polls, input int spacing, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status[flag] === value)
        break;
      polls++;
      if (polls >= max_polls) begin
        fail($sformatf("%s: STATUS[%0d] still %0b after %0d polls (STATUS 0x%02h)", what, flag, status[flag], polls, status[7:0]));
        break;
      end
      if (spacing > 0)
        wait_dsp(spacing);
    end
  endtask

  // Count reset assertions, so that a handshake cut by a reset is not timed
  int reset_falls;
  always @(negedge dsp_rst_n or negedge apb_rst_n)
    reset_falls++;

  int commands_timed;

  // Write a command and poll STATUS until cmd_busy falls. A read that ends its
  // setup phase on one of the first CMD_BUSY_EDGES apb_clk edges after the
  // completing edge of the write must show cmd_busy, and one after edge
  // CMD_BUSY_LATE must show it clear. Every other command starts polling one cycle later, so that reads
  // fall on both even and odd edges.
  task automatic command(input int code, input string what);
    logic [31:0] status;
    real write_done_ns;
    int resets_before;
    int setup_edge;
    int polls;
    bit timed;
    resets_before = reset_falls;
    apb_write(REG_CMD, code);
    write_done_ns = apb_done_ns;
    if (commands_timed % 2 == 1)
      @(posedge apb_clk);
    polls = 0;
    forever begin
      read_status(status);
      setup_edge = apb_edges_to(apb_setup_ns) - apb_edges_to(write_done_ns);
      timed = (reset_falls == resets_before);
      if (timed && status[CMD_BUSY] !== 1'b1 && setup_edge <= CMD_BUSY_EDGES)
        fail($sformatf("%s: cmd_busy clear in the read set up on apb_clk edge %0d after the CMD write, expected 1 through edge %0d",
                       what, setup_edge, CMD_BUSY_EDGES));
      if (timed && status[CMD_BUSY] === 1'b1 && setup_edge > CMD_BUSY_LATE)
        fail($sformatf("%s: cmd_busy still 1 in the read set up on apb_clk edge %0d after the CMD write, expected 0 from edge %0d",
                       what, setup_edge, CMD_BUSY_LATE + 1));
      if (status[CMD_BUSY] !== 1'b1)
        break;
      polls++;
      if (polls >= 20) begin
        fail($sformatf("%s: cmd_busy still 1 after %0d polls (STATUS 0x%02h)", what, polls, status[7:0]));
        break;
      end
    end
    if (timed)
      commands_timed++;
  endtask

  function automatic logic [15:0] config_line(int config_index, int line);
    return config_lines[config_index][line];
  endfunction

  function automatic coef_set_t config_set(int config_index);
    coef_set_t set;
    for (int i = 0; i < 8; i++)
      set[10 * i +: 10] = config_lines[config_index][16 + i][9:0];
    return set;
  endfunction

  task automatic stage_trig(input int config_index);
    logic [15:0] line;
    for (int p = 0; p < 16; p++) begin
      line = config_line(config_index, p);
      apb_write(REG_COS + 12'(4 * p), {24'd0, line[7:0]});
      apb_write(REG_SIN + 12'(4 * p), {24'd0, line[15:8]});
    end
  endtask

  task automatic stage_shadow(input coef_set_t set);
    for (int i = 0; i < 8; i++)
      apb_write(REG_SHADOW + 12'(4 * i), {22'd0, set[10 * i +: 10]});
  endtask

  task automatic write_shadow(input coef_set_t set);
    stage_shadow(set);
    command(CMD_SHADOW_WRITE, "SHADOW_WRITE");
  endtask

  task automatic read_shadow(output coef_set_t set);
    logic [31:0] data;
    command(CMD_SHADOW_READ, "SHADOW_READ");
    for (int i = 0; i < 8; i++) begin
      apb_read(REG_SHADOW + 12'(4 * i), data);
      if (data[31:10] !== 0)
        fail($sformatf("SHADOW_%0d reads 0x%08h, reserved bits set", i, data));
      set[10 * i +: 10] = data[9:0];
    end
  endtask

  task automatic check_shadow(input coef_set_t expected, input string what);
    coef_set_t set;
    read_shadow(set);
    if (set !== expected)
      fail($sformatf("%s: shadow set {%s}, expected {%s}", what, set_text(set), set_text(expected)));
  endtask

  // APPLY staged cos/sin and follow the mixer switch at the DAC.
  task automatic apply(input expect_t target, input bit via_switch, input string what);
    arm_switch(target, !via_switch, via_switch);
    command(CMD_APPLY, what);
    wait_switch(LATENCY + 80, what);
  endtask

  int adopt_worst;

  // ADOPT the shadow set, see every tile switch on one block and time the load.
  task automatic adopt(input coef_set_t set, output int cycles, input string what);
    expect_t target;
    int launch;
    int done;
    int load_edge;
    target = expect_now;
    target.set = set;
    if (set == expect_now.set)
      fail($sformatf("%s: the bench adopts the set already in use, which the DAC cannot show", what));
    arm_switch(target, 0, 0);
    apb_write(REG_ADOPT, 1);
    launch = apb_launch_edge;
    done = apb_done_edge;
    wait_switch(LATENCY + 40, what);
    cycles = -1;
    if (switch_edge >= 0) begin
      load_edge = switch_edge - COEF_TO_DAC;
      cycles = (load_edge > done) ? load_edge - done : 0;
      note($sformatf("%s: launched after edge %0d, completed after edge %0d, tiles loaded at edge %0d, adopt_cycles %0d",
                     what, launch, done, load_edge, cycles));
      if (load_edge - launch < 3 || load_edge - launch > 4)
        fail($sformatf("%s: tiles loaded on edge %0d after the launching apb_clk edge, expected the 3rd or 4th",
                       what, load_edge - launch));
      if (cycles > ADOPT_LIMIT)
        fail($sformatf("%s: adopt_cycles %0d over %0d", what, cycles, ADOPT_LIMIT));
      if (cycles > adopt_worst)
        adopt_worst = cycles;
    end
    wait_flag(ADOPT_BUSY, 0, 20, 0, what);
  endtask

  // --------------------------------------------------------------------
  // capture rounds

  task automatic plan_errors(input int skip, input int gap, input int start_delay, input int beats, input int range);
    plan_skip = skip;
    plan_gap = gap;
    plan_start_delay = start_delay;
    plan_beats = beats;
    plan_range = range;
    offered = 0;
    presenting = 0;
    gap_left = 0;
    errors_start_edge = 32'h7fffffff;
    errors_on = 1;
  endtask

  int round_capture_edge;
  int round_busy_rounds;
  int round_busy_worst;
  int round_busy_worst_bound;
  int round_busy_margin;
  int round_busy_untimed;

  // Write CTRL, issue CAPTURE and return once err_ready has risen.
  task automatic start_round(input int skip, input int mu, input coef_set_t shadow, input string what);
    apb_write(REG_CTRL, {11'd0, 13'(skip), 3'd0, 5'(mu)});
    lms_shadow = shadow;
    lms_mu = mu;
    lms_ready = 0;
    round_armed = 1;
    apb_write(REG_CMD, CMD_CAPTURE);
    round_capture_edge = apb_done_edge;
    while (!round_running && dsp_edges < round_capture_edge + 40)
      @(negedge dsp_clk);
    if (!round_running) begin
      fail($sformatf("%s: err_ready did not rise after CAPTURE", what));
      round_armed = 0;
    end else begin
      note($sformatf("%s: CAPTURE completed after edge %0d, err_ready rose after edge R = %0d", what, round_capture_edge, round_r));
    end
  endtask

  // Wait for the round's end at the ports and at STATUS, then check its outcome.
  task automatic finish_round(input bit expect_update, input string what, output int update_cycles,
                             input int expected_cycles = -1);
    logic [31:0] status;
    logic [31:0] data;
    int round_cycles;
    int end_edge;
    int clear_edge;
    int busy_reads;
    int latency;
    int bound;
    coef_set_t set;
    update_cycles = -1;
    while (round_running && dsp_edges < round_r + TIMEOUT + 20)
      @(negedge dsp_clk);
    wait_dsp(16);
    errors_on = 0;

    // Poll back to back to place the fall of round_busy within one access.
    clear_edge = -1;
    busy_reads = 0;
    for (int poll = 0; poll < 600 && clear_edge < 0; poll++) begin
      read_status(status);
      if (status[ROUND_BUSY] !== 1'b1)
        clear_edge = apb_launch_edge;
      else
        busy_reads++;
    end
    if (clear_edge < 0)
      fail($sformatf("%s: round_busy still set 600 reads after err_ready fell", what));
    if (expect_update) begin
      if (!round_filled)
        fail($sformatf("%s: the error window did not fill", what));
      if (status[ROUND_DONE] !== 1'b1 || status[ROUND_TIMEOUT] !== 1'b0)
        fail($sformatf("%s: STATUS 0x%02h, expected round_done 1 and round_timeout 0", what, status[7:0]));
    end else begin
      if (!round_timed_out)
        fail($sformatf("%s: the round did not end by its timeout", what));
      if (status[ROUND_DONE] !== 1'b0 || status[ROUND_TIMEOUT] !== 1'b1)
        fail($sformatf("%s: STATUS 0x%02h, expected round_done 0 and round_timeout 1", what, status[7:0]));
    end
    apb_read(REG_ROUND_CYCLES, data);
    round_cycles = int'(data[13:0]);
    if (data[31:14] !== 0)
      fail($sformatf("%s: ROUND_CYCLES reserved bits set (0x%08h)", what, data));
    update_cycles = round_r - round_capture_edge + round_cycles;
    note($sformatf("%s: %0d beats, last after edge %0d (R + %0d), ROUND_CYCLES %0d, update_cycles %0d",
                   what, beats_taken, last_beat_edge, last_beat_edge - round_r, round_cycles, update_cycles));
    if (expected_cycles >= 0 && round_cycles != expected_cycles)
      fail($sformatf("%s: ROUND_CYCLES %0d, expected %0d for this monitor", what, round_cycles, expected_cycles));

    // Check round_busy against the round's last edge. The first read showing 0 ended its setup phase after
    // edge clear_edge and no later than edge clear_edge + 1, so latency is the time from the round's last edge to
    // that setup edge in dsp_clk cycles, rounded up as the bound is. The figure holds only when a read showing 1
    // came just before it. A round whose first poll already reads 0 was polled too late to be timed.
    end_edge = round_r + round_cycles;
    if (clear_edge >= 0 && clear_edge <= end_edge)
      fail($sformatf("%s: round_busy read 0 at edge %0d, before the round ended at edge %0d", what, clear_edge, end_edge));
    if (clear_edge >= 0 && busy_reads == 0) begin
      note($sformatf("%s: round_busy already 0 at the first poll, %0d dsp_clk cycles after the round's last edge %0d, not timed",
                     what, clear_edge + 1 - end_edge, end_edge));
      round_busy_untimed++;
    end
    if (clear_edge >= 0 && busy_reads > 0) begin
      latency = clear_edge + 1 - end_edge;
      bound = round_busy_bound(!expect_update);
      note($sformatf("%s: round_busy first read 0 %0d dsp_clk cycles after the round's last edge %0d (bound %0d)",
                     what, latency, end_edge, bound));
      if (latency > bound)
        fail($sformatf("%s: round_busy first read 0 %0d dsp_clk cycles after the round's last edge %0d, over the bound of %0d",
                       what, latency, end_edge, bound));
      if (bound - latency < round_busy_margin) begin
        round_busy_margin = bound - latency;
        round_busy_worst = latency;
        round_busy_worst_bound = bound;
      end
      round_busy_rounds++;
    end
    if (expect_update) begin
      if (round_cycles <= last_beat_edge - round_r)
        fail($sformatf("%s: ROUND_CYCLES %0d ends before the last beat (R + %0d)", what, round_cycles, last_beat_edge - round_r));
      if (!lms_ready) begin
        fail($sformatf("%s: the capture window was not under mixer A, the update cannot be checked", what));
      end else begin
        read_shadow(set);
        if (set !== lms_result)
          fail($sformatf("%s: updated shadow set {%s}, expected {%s}", what, set_text(set), set_text(lms_result)));
        else
          note($sformatf("%s: updated set {%s} matches", what, set_text(set)));
      end
    end else begin
      if (round_cycles != TIMEOUT)
        fail($sformatf("%s: ROUND_CYCLES %0d after a timeout, expected %0d", what, round_cycles, TIMEOUT));
      check_shadow(lms_shadow, {what, " (no update after a timeout)"});
    end
  endtask

  // --------------------------------------------------------------------
  // resets

  int release_apb_edges;
  real release_ns;

  // apb_clk edges at or before a time, with a margin for the clock's picosecond rounding
  function automatic int apb_edges_to(real time_ns);
    if (time_ns < apb_phase - 0.01)
      return 0;
    return int'($floor((time_ns - apb_phase) / APB_PERIOD + 0.001)) + 1;
  endfunction

  // Count apb_clk edges from the last reset release.
  function automatic int edge_after_release(real time_ns);
    return apb_edges_to(time_ns) - apb_edges_to(release_ns);
  endfunction

  function automatic void mark_release();
    release_apb_edges = apb_edges;
    release_ns = $realtime;
  endfunction

  // Return when the next access will end its setup phase on the given edge after the release.
  task automatic wait_setup_edge(input int setup_edge);
    while (edge_after_release($realtime) < setup_edge - 1)
      @(posedge apb_clk);
  endtask

  // Make the first access after a reset, with its setup phase on the 4th edge.
  task automatic first_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data, input string what);
    bit error;
    bit completed;
    int setup_edge;
    wait_setup_edge(SERVED_LATE);
    apb_access(write, address, value, data, error, completed, 0);
    setup_edge = edge_after_release(apb_setup_ns);
    if (setup_edge != SERVED_LATE)
      fail($sformatf("%s: the bench placed the first access on edge %0d after the release", what, setup_edge));
    if (!completed || error) begin
      fail($sformatf("%s: first access (setup on apb_clk edge %0d after the release) not served: completed %0b, pslverr %0b",
                     what, SERVED_LATE, completed, error));
      if (!completed)
        report_pready_rise(what);
    end
  endtask

  // An access whose setup phase ends in the APB reset waits and completes with PSLVERR on the 5th edge after the release
  // (up to EARLY_DONE_LATE with the synchroniser model). Its write to CTRL must have no effect.
  task automatic early_access(input int setup_edge, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    int placed;
    int done;
    if (setup_edge > 0)
      wait_setup_edge(setup_edge);
    apb_access(1, REG_CTRL, {11'd0, 13'd77, 3'd0, 5'd5}, data, error, completed, 40);
    placed = edge_after_release(apb_setup_ns);
    done = edge_after_release(apb_done_ns);
    if (setup_edge > 0 && placed != setup_edge)
      fail($sformatf("%s: the bench placed the early access on edge %0d after the release", what, placed));
    if (!completed || !error || done < EARLY_DONE_EDGE || done > EARLY_DONE_LATE)
      fail($sformatf("%s: access with setup on edge %0d after the release: completed %0b on edge %0d after %0d waits, pslverr %0b; expected completion with pslverr on edge %0d to %0d",
                     what, placed, completed, done, apb_reply_waits, error, EARLY_DONE_EDGE, EARLY_DONE_LATE));
    else
      note($sformatf("%s: access with setup on edge %0d after the release waited and completed with pslverr on edge %0d",
                     what, placed, done));
    expect_read(REG_CTRL, 0, {what, ": CTRL after the refused early write"});
  endtask

  // Poll STATUS until status_valid. It must be 1 from the 10th apb_clk edge after the release on
  // (from STATUS_SETTLE_LATE with the synchroniser model).
  task automatic settle_status(input bit round_expected, input string what);
    logic [31:0] status;
    int setup_edge;
    for (int poll = 0; poll < 30; poll++) begin
      read_status(status);
      setup_edge = edge_after_release(apb_setup_ns);
      if (status[STATUS_VALID] === 1'b1)
        break;
      if (setup_edge >= STATUS_SETTLE_LATE) begin
        fail($sformatf("%s: status_valid still 0 on apb_clk edge %0d after the release (STATUS 0x%02h)", what, setup_edge,
                       status[7:0]));
        break;
      end
    end
    if (status[ROUND_BUSY] !== round_expected)
      fail($sformatf("%s: STATUS 0x%02h once status_valid is 1, round_busy expected %0b", what, status[7:0], round_expected));
  endtask

  // After a first access that was not served, report when apb_pready rose.
  task automatic report_pready_rise(input string what);
    for (int k = 0; k < 12; k++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        note($sformatf("  %s: apb_pready first seen high between apb_clk edges %0d and %0d after the reset ended",
                       what, apb_edges - release_apb_edges, apb_edges - release_apb_edges + 1));
        return;
      end
    end
    note($sformatf("  %s: apb_pready still low 12 apb_clk cycles after the reset ended", what));
  endtask

  task automatic reset_pulse(input bit dsp, input bit apb, input real length_ns);
    if (dsp)
      dsp_rst_n = 0;
    if (apb)
      apb_rst_n = 0;
    #(length_ns);
    if (dsp)
      dsp_rst_n = 1;
    if (apb)
      apb_rst_n = 1;
    mark_release();
    if (apb)
      adopts_since_apb_reset = 0;
  endtask

  // Bring both domains out of a minimum-length reset and check the reset state.
  task automatic power_on();
    logic [31:0] status;
    logic [31:0] data;
    bit error;
    bit completed;
    note("both resets for 8 apb_clk cycles");
    reset_pulse(1, 1, RESET_NS);
    monitor_on = 1;
    resume_checking(expect_of(EXPECT_ZERO), dsp_edges + LATENCY + 10);
    if (err_ready !== 1'b0)
      fail($sformatf("err_ready %b after the power-on reset", err_ready));
    first_access(0, REG_ID, 0, data, "power-on");
    if (data !== ID_VALUE)
      fail($sformatf("ID 0x%08h in the first access after the resets", data));
    settle_status(0, "power-on");
    read_status(status);
    if (status[6:0] !== 0)
      fail($sformatf("STATUS 0x%02h after reset, expected only status_valid", status[7:0]));
    expect_read(REG_ROUND_CYCLES, 0, "ROUND_CYCLES after reset");
    check_apb_registers_reset("after reset");
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after reset");
  endtask

  // Read every APB register that an APB reset clears.
  task automatic check_apb_registers_reset(input string what);
    expect_read(REG_CTRL, 0, {"CTRL ", what});
    expect_read(REG_STORE_ADDR, 0, {"STORE_ADDR ", what});
    expect_read(REG_STORE_WDATA0, 0, {"STORE_WDATA0 ", what});
    expect_read(REG_STORE_WDATA1, 0, {"STORE_WDATA1 ", what});
    expect_read(REG_STORE_RDATA0, 0, {"STORE_RDATA0 ", what});
    expect_read(REG_STORE_RDATA1, 0, {"STORE_RDATA1 ", what});
    for (int i = 0; i < 8; i++)
      expect_read(REG_SHADOW + 12'(4 * i), 0, $sformatf("SHADOW_%0d %s", i, what));
    for (int p = 0; p < 16; p++) begin
      expect_read(REG_COS + 12'(4 * p), 0, $sformatf("COS_%0d %s", p, what));
      expect_read(REG_SIN + 12'(4 * p), 0, $sformatf("SIN_%0d %s", p, what));
    end
  endtask

  // Apply configuration A with set WA in the tiles.
  task automatic configure_a(input coef_set_t tile_set);
    int cycles;
    note("stage and apply configuration A");
    stage_trig(CONFIG_A);
    apply(mixer_a(set_identity), 0, "APPLY A");
    write_shadow(tile_set);
    adopt(tile_set, cycles, "adopt");
  endtask

  // --------------------------------------------------------------------
  // self checks of the bench arithmetic

  task automatic check_vectors();
    int mismatches;
    coef_set_t start_set;
    coef_set_t end_set;
    mismatches = 0;
    for (int k = 0; k < BLOCKS; k++) begin
      if (precomp_block(capture_a[k], capture_a[(k + BLOCKS - 1) % BLOCKS], set_wa) !== dac_a[k])
        mismatches++;
      if (precomp_block(capture_a[k], capture_a[(k + BLOCKS - 1) % BLOCKS], set_wb) !== dac_c[k])
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("bench precompensator disagrees with dac_A/dac_C in %0d blocks", mismatches));

    // LMS example of the model
    for (int i = 0; i < 8; i++)
      start_set[10 * i +: 10] = lms_check[1 + i][9:0];
    input_i[0] = longint'($signed(lms_check[9][9:0]));
    input_q[0] = longint'($signed(lms_check[9][19:10]));
    for (int n = 0; n < WINDOW; n++) begin
      input_i[n + 1] = longint'($signed(lms_check[10 + n][9:0]));
      input_q[n + 1] = longint'($signed(lms_check[10 + n][19:10]));
      error_i[n] = longint'($signed(lms_check[4106 + n][7:0]));
      error_q[n] = longint'($signed(lms_check[4106 + n][15:8]));
    end
    correlate();
    for (int i = 0; i < 8; i++)
      if (correlation[i] != longint'($signed(lms_check[8202 + i])))
        fail($sformatf("bench correlation g[%0d] = %0d, lms_check.hex gives %0d", i, correlation[i], $signed(lms_check[8202 + i])));
    for (int i = 0; i < 8; i++)
      if (round_shift(correlation[i], int'(lms_check[0])) != longint'($signed(lms_check[8210 + i])))
        fail($sformatf("bench step %0d disagrees with lms_check.hex", i));
    end_set = lms_update(start_set, correlation, int'(lms_check[0]));
    for (int i = 0; i < 8; i++)
      if (coef(end_set, i) != longint'($signed(lms_check[8218 + i])))
        fail($sformatf("bench update w[%0d] = %0d, lms_check.hex gives %0d", i, coef(end_set, i), $signed(lms_check[8218 + i])));
    note($sformatf("bench arithmetic checked against the model (LMS example gives {%s})", set_text(end_set)));
  endtask

  // --------------------------------------------------------------------
  // runs

  int figure_adopt;

  task automatic run_workload();
    int update_cycles;
    int cycles;
    int window_start_edge;
    longint window_start_samples;
    coef_set_t updated;
    logic [31:0] data;
    logic [45:0] word;

    power_on();
    configure_a(set_wa);

    // Read the counters just after a falling edge, once the checker has run for it.
    @(negedge dsp_clk);
    #(dsp_period / 4.0);
    window_start_edge = dsp_edges;
    window_start_samples = checked_samples;

    // early monitor at full rate, so the correlation must wait for the capture
    note("capture round: skip 0, a beat every cycle from R + 1, mu 10");
    plan_errors(0, 0, 0, -1, 20);
    start_round(0, 10, set_wa, "early round");
    finish_round(1, "early round", update_cycles, FULL_RATE_CYCLES);
    if (update_cycles > UPDATE_LIMIT)
      fail($sformatf("update_cycles %0d over %0d", update_cycles, UPDATE_LIMIT));

    // worst stated monitor: skip 1000, one beat in four
    note("capture round: skip 1000, one beat every 4 cycles, mu 13");
    plan_errors(1000, 3, 3, -1, 40);
    start_round(1000, 13, lms_result, "workload round");
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION in the workload round");
    finish_round(1, "workload round", update_cycles, QUARTER_RATE_CYCLES);
    updated = lms_result;
    if (update_cycles > UPDATE_LIMIT)
      fail($sformatf("update_cycles %0d over %0d", update_cycles, UPDATE_LIMIT));

    // keep the adapted set in bin 5
    apb_write(REG_STORE_ADDR, 32'd5);
    command(CMD_STORE_SAVE, "STORE_SAVE");
    for (int word_index = 0; word_index < 2; word_index++) begin
      apb_write(REG_STORE_ADDR, 32'd5 | (word_index << 8));
      command(CMD_STORE_READ, "STORE_READ");
      apb_read(REG_STORE_RDATA0, data);
      word[31:0] = data;
      apb_read(REG_STORE_RDATA1, data);
      word[45:32] = data[13:0];
      if (word !== store_word(updated, word_index, 1, 1))
        fail($sformatf("saved word %0d is 0x%012h, expected 0x%012h (adapted 1)", word_index, word, store_word(updated, word_index, 1, 1)));
    end

    // adopt the update
    adopt(updated, cycles, "adopt of the updated set");
    figure_adopt = cycles;
    wait_dsp(3000);
    #(dsp_period / 4.0);

    if (dac_failures == 0)
      note($sformatf("%0d DAC blocks checked, %0d left unchecked at mixer switches", checked_blocks, unchecked_blocks));
    note($sformatf("%0d samples checked in %0d cycles", checked_samples - window_start_samples, dsp_edges - window_start_edge));
    $display("FIGURE dac_samples_per_cycle %0d", int'((checked_samples - window_start_samples) / longint'(dsp_edges - window_start_edge)));
    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE adopt_cycles %0d", figure_adopt);
  endtask

  bit watch_ready;

  // Watch err_ready while the DSP domain is held in reset.
  task automatic watch_ready_low(input int first_edge, input string what);
    while (watch_ready) begin
      @(negedge dsp_clk);
      if (dsp_edges >= first_edge && err_ready !== 1'b0) begin
        fail($sformatf("%s: err_ready %b after edge %0d", what, err_ready, dsp_edges));
        break;
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] status;
    int assert_edge;
    real assert_ns;
    int placed;
    int update_cycles;
    int cycles;
    coef_set_t first_update;

    power_on();
    configure_a(set_wa);
    write_shadow(set_wb);

    // APB reset alone in a round
    plan_errors(16, 0, 2, -1, 40);
    start_round(16, 12, set_wb, "round across the APB reset");
    wait_dsp(300);
    @(negedge dsp_clk);

    // A spurious adopt would load WB here and show at the DAC, which keeps expecting WA.
    if (adopts_since_apb_reset % 2 != 1 || expect_now.set == set_wb)
      fail("bench: the APB reset must meet an odd number of adopts and a shadow set unlike the tiles' set");
    note($sformatf("apb_rst_n alone for 12 apb_clk cycles, %0d adopt since the last APB reset, shadow set WB, tiles WA",
                   adopts_since_apb_reset));
    apb_rst_n = 0;
    wait_apb(3);
    fork
      early_access(0, "access in the APB reset");
      begin
        wait_apb(6);
        @(negedge dsp_clk);
        apb_rst_n = 1;
        mark_release();
        adopts_since_apb_reset = 0;
      end
    join
    read_status(status);
    if (status[ADOPT_BUSY:CMD_BUSY] !== 0 || status[ROUND_BUSY] !== 1'b1)
      fail($sformatf("STATUS 0x%02h after the APB reset in a round, expected cmd_busy 0, adopt_busy 0, round_busy 1",
                     status[7:0]));
    settle_status(1, "APB reset in a round");
    check_apb_registers_reset("after the APB reset");
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after the APB reset in a round");
    apb_write(REG_CTRL, {11'd0, 13'd7, 3'd0, 5'd3});
    expect_read(REG_CTRL, {11'd0, 13'd7, 3'd0, 5'd3}, "CTRL written after the APB reset");

    // try commands that the surviving round refuses
    apb_write(REG_CMD, CMD_SHADOW_WRITE, 1);
    apb_write(REG_CMD, CMD_CAPTURE, 1);
    apb_write(REG_CMD, CMD_STORE_LOAD, 1);
    finish_round(1, "round across the APB reset", update_cycles);
    if (!lms_ready)
      fail("no update expectation for the round across the APB reset");
    first_update = lms_result;

    // DSP reset alone in a round, after one adopt since the APB reset and with the shadow set unlike the tiles' set
    stage_trig(CONFIG_A);
    adopt(first_update, cycles, "adopt before the DSP reset");
    write_shadow(set_wb);
    plan_errors(16, 0, 2, -1, 40);
    start_round(16, 12, set_wb, "round across the DSP reset");
    wait_dsp(300);
    @(negedge dsp_clk);
    if (adopts_since_apb_reset % 2 != 1 || expect_now.set == set_wb)
      fail("bench: the DSP reset must meet an odd number of adopts and a shadow set unlike the tiles' set");
    note($sformatf("dsp_rst_n alone while APB accesses run, %0d adopt since the APB reset, shadow set WB", adopts_since_apb_reset));
    round_abort_allowed = 1;
    dsp_rst_n = 0;
    assert_edge = dsp_edges;
    assert_ns = $realtime;
    watch_ready = 1;
    fork
      watch_ready_low(assert_edge + 4, "DSP reset");
    join_none

    // Keep checking the blocks whose coefficients were loaded before the domain enters reset on its 3rd edge.
    fork
      begin
        while (dsp_edges < assert_edge + 2 + COEF_TO_DAC)
          @(negedge dsp_clk);
        @(posedge dsp_clk);
        check_enabled = 0;
      end
    join_none
    begin
      wait_apb(2);
      read_status(status);
      placed = apb_edges_to(apb_setup_ns) - apb_edges_to(assert_ns);
      if (placed != 3)
        fail($sformatf("bench: the STATUS read in the DSP reset was placed on edge %0d after the fall", placed));
      if (status[DSP_IN_RESET] !== 1'b1)
        fail($sformatf("STATUS 0x%02h on the 3rd apb_clk edge after dsp_rst_n fell, dsp_in_reset not set", status[7:0]));
      apb_write(REG_CMD, CMD_APPLY, 1);
      apb_write(REG_ADOPT, 1, 1);
      apb_write(REG_ADOPT, 0, 1);
      apb_write(REG_COS, 32'h55);
      expect_read(REG_COS, 32'h55, "COS_0 written in the DSP reset");
      apb_write(REG_COS, {24'd0, config_line(CONFIG_A, 0) & 8'hFF});
      expect_read(REG_CTRL, {11'd0, 13'd16, 3'd0, 5'd12}, "CTRL in the DSP reset");
      expect_read(REG_REVISION, REVISION_VALUE, "REVISION in the DSP reset");
    end
    @(negedge dsp_clk);
    dsp_rst_n = 1;
    mark_release();
    wait_dsp(3);
    watch_ready = 0;
    resume_checking(expect_of(EXPECT_ZERO), dsp_edges + LATENCY + 10);
    arm_switch(mixer_a(set_identity), 1, 0);
    first_access(1, REG_CMD, CMD_APPLY, data, "APPLY after the DSP reset");
    wait_flag(CMD_BUSY, 0, 20, 0, "APPLY in the first access after the DSP reset");
    settle_status(0, "DSP reset in a round");
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after the DSP reset");
    wait_switch(LATENCY + 120, "APPLY after the DSP reset");
    for (int p = 0; p < 16; p++) begin
      expect_read(REG_COS + 12'(4 * p), {24'd0, config_line(CONFIG_A, p) & 8'hFF}, $sformatf("COS_%0d after the DSP reset", p));
      expect_read(REG_SIN + 12'(4 * p), {24'd0, 8'(config_line(CONFIG_A, p) >> 8)}, $sformatf("SIN_%0d after the DSP reset", p));
    end
    round_abort_allowed = 0;
    if (!round_aborted)
      fail("the round was not ended by the DSP reset");
    read_status(status);
    if (status[6:0] !== 0)
      fail($sformatf("STATUS 0x%02h after the DSP reset, expected only status_valid", status[7:0]));
    check_shadow(set_identity, "shadow set after the DSP reset");

    // A late adopt from the reset would now load WA, while the DAC keeps expecting the identity set.
    write_shadow(set_wa);
    wait_dsp(300);

    // a round still runs after the DSP reset
    // Small errors and a small step let the low bits of the sums reach the update.
    plan_errors(0, 0, 0, -1, 2);
    start_round(0, 6, set_wa, "round after the DSP reset");
    finish_round(1, "round after the DSP reset", update_cycles);
  endtask

  // Reset sweeps across CMD and ADOPT handshakes.
  coef_set_t sweep_sets [4];

  task automatic sweep_point(input bit adopt_transfer, input bit dsp, input bit apb, input real offset_ns,
                             input bit early, inout coef_set_t shadow, inout int set_index);
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit completed;
    coef_set_t staged;
    coef_set_t seen;
    coef_set_t tiles;
    int launch;
    int cycles;
    string transfer;
    string domain;
    string what;
    transfer = adopt_transfer ? "ADOPT" : "SHADOW_WRITE";
    domain = dsp && apb ? "both" : (dsp ? "DSP" : "APB");
    what = $sformatf("%s with %s reset at %0.1f ns", transfer, domain, offset_ns);

    // Set up the transfer. Every point leaves cos/sin A live so a set change shows at the DAC.
    set_index = (set_index + 1) % 4;
    staged = sweep_sets[set_index];
    if (staged == shadow)
      staged = sweep_sets[(set_index + 1) % 4];
    tiles = expect_now.set;
    if (adopt_transfer) begin
      if (tiles == shadow) begin
        write_shadow(staged);
        shadow = staged;
      end
      arm_switch(mixer_a(shadow), 0, 0);
    end else begin
      stage_shadow(staged);
    end

    // Launch the transfer and the reset together. The setup edge of the access is 15 ns after this falling edge.
    @(negedge apb_clk);
    fork
      apb_access(1, adopt_transfer ? REG_ADOPT : REG_CMD, adopt_transfer ? 32'd1 : CMD_SHADOW_WRITE,
                 data, error, completed, 0);
      begin
        #(15.0 + offset_ns);
        if (dsp) begin
          check_enabled = 0;
          dsp_rst_n = 0;
        end
        if (apb)
          apb_rst_n = 0;

        // Release 0.5 ns past the minimum, so the release never falls on an apb_clk edge and the edge count is exact.
        #(RESET_NS + 0.5);
        dsp_rst_n = 1;
        apb_rst_n = 1;
        mark_release();
        if (apb)
          adopts_since_apb_reset = 0;
      end
    join
    launch = apb_launch_edge;
    if (dsp)
      resume_checking(expect_of(EXPECT_ZERO), dsp_edges + LATENCY + 10);

    // Make the first access on the 3rd edge at every other point of an APB reset, else on the 4th.
    if (apb && early) begin
      early_access(3, what);
      read_status(status);
    end else begin
      first_access(0, REG_STATUS, 0, status, what);
      check_status_rules(status);
    end
    if (status[ADOPT_BUSY:DSP_IN_RESET] !== 0)
      fail($sformatf("%s: STATUS 0x%02h after the reset, dsp_in_reset, cmd_busy or adopt_busy set", what, status[7:0]));
    settle_status(0, what);
    expect_read(REG_REVISION, REVISION_VALUE, {what, ": REVISION after the reset"});

    // outcome
    if (dsp) begin
      check_shadow(set_identity, {what, ": shadow set"});
      shadow = set_identity;
      if (apb)
        stage_trig(CONFIG_A);
      apply(mixer_a(set_identity), 0, {what, ": APPLY"});
    end else begin
      if (adopt_transfer) begin
        wait_dsp(10);
        if (next_count > 0) begin
          next_count = 0;
          note($sformatf("%s: no adopt", what));
        end else begin
          note($sformatf("%s: adopted at edge %0d, launched after edge %0d", what, switch_edge - COEF_TO_DAC, launch));
          if (switch_edge - COEF_TO_DAC - launch < 3 || switch_edge - COEF_TO_DAC - launch > 4)
            fail($sformatf("%s: tiles loaded on edge %0d after the launch, expected the 3rd or 4th", what,
                           switch_edge - COEF_TO_DAC - launch));
        end
      end else begin
        expect_read(REG_SHADOW, 0, {what, ": SHADOW_0 after the APB reset"});
      end
      read_shadow(seen);
      if (!adopt_transfer && seen !== shadow && seen !== staged)
        fail($sformatf("%s: shadow set {%s}, expected the old {%s} or the written {%s}", what, set_text(seen),
                       set_text(shadow), set_text(staged)));
      if (adopt_transfer && seen !== shadow)
        fail($sformatf("%s: shadow set {%s} changed, expected {%s}", what, set_text(seen), set_text(shadow)));
      shadow = seen;
    end

    // the handshake works again
    set_index = (set_index + 1) % 4;
    staged = sweep_sets[set_index];
    if (staged == expect_now.set)
      staged = sweep_sets[(set_index + 1) % 4];
    write_shadow(staged);
    shadow = staged;
    adopt(staged, cycles, {what, ": next adopt"});
  endtask

  task automatic run_reset_sweep(input bit adopt_transfer);
    coef_set_t shadow;
    int set_index;
    int steps;
    real offset;
    sweep_sets[0] = set_wa;
    sweep_sets[1] = set_wb;
    sweep_sets[2] = make_set('{200, 30, -20, 300, 10, 0, 0, -15});
    sweep_sets[3] = make_set('{300, -40, 25, 210, -5, 12, 8, 0});
    power_on();
    check_shadow(set_identity, "shadow set after reset");
    configure_a(set_wa);
    shadow = set_wa;
    set_index = 0;

    // one point in every dsp_clk cycle from the setup edge to the end of the handshake, over 90 ns
    steps = int'($ceil(90.0 / dsp_period - 1.0e-6));
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        offset = -10.0 + real'(step) * dsp_period;
        sweep_point(adopt_transfer, kind != 1, kind != 0, offset, step % 2 == 1, shadow, set_index);
      end
    end
  endtask

  task automatic run_slow_errors();
    int update_cycles;
    int worst;
    power_on();
    configure_a(set_wa);

    // The window's last rows are still being written when the early groups of beats are complete.
    note("round: skip 0, one beat every cycle from R + 40");
    plan_errors(0, 0, 39, -1, 20);
    start_round(0, 12, set_wa, "late round");
    finish_round(1, "late round", update_cycles, FULL_RATE_CYCLES);
    if (first_beat_edge != round_r + 40)
      fail($sformatf("bench: the late round's first beat was taken at R + %0d", first_beat_edge - round_r));

    note("round: skip 1000, one beat every 4 cycles");
    write_shadow(set_wa);
    plan_errors(1000, 3, 3, -1, 40);
    start_round(1000, 12, set_wa, "slow round");
    finish_round(1, "slow round", update_cycles, QUARTER_RATE_CYCLES);
    worst = update_cycles;
    if (update_cycles > UPDATE_LIMIT)
      fail($sformatf("update_cycles %0d over %0d", update_cycles, UPDATE_LIMIT));

    note("round: skip 1000, random gaps of 0 to 3 cycles");
    plan_errors(1000, -1, random_range(0, 3), -1, 40);
    start_round(1000, 11, lms_result, "irregular round");
    finish_round(1, "irregular round", update_cycles);
    if (update_cycles > UPDATE_LIMIT)
      fail($sformatf("update_cycles %0d over %0d", update_cycles, UPDATE_LIMIT));
    if (update_cycles > worst)
      worst = update_cycles;

    note("round: 1,023 kept beats only");
    plan_errors(5, 0, 0, 5 + KEPT_BEATS - 1, 40);
    start_round(5, 12, lms_result, "short round");
    finish_round(0, "short round", update_cycles);

    // Steps far beyond the coefficient range saturate the update in both directions.
    note("rounds at the limits of mu: 0 and 31");
    plan_errors(0, 0, 0, -1, 40);
    start_round(0, 0, lms_shadow, "round with mu 0");
    finish_round(1, "round with mu 0", update_cycles, FULL_RATE_CYCLES);
    plan_errors(0, 0, 0, -1, 40);
    start_round(0, 31, lms_result, "round with mu 31");
    finish_round(1, "round with mu 31", update_cycles, FULL_RATE_CYCLES);
    $display("FIGURE update_cycles %0d", worst);
  endtask

  task automatic run_adopt_update();
    int update_cycles;
    int beat_to_update;
    int target;
    int launch_apb_edge;
    int load_edge;
    int update_edge;
    int delay;
    int cycles;
    int launch_count;
    int apb_cycle_edges;
    logic [31:0] data;
    coef_set_t shadow_sets [6];
    coef_set_t old_shadow;
    coef_set_t seen;
    string taken;
    int targets [6];
    targets = '{3, 0, 1, 2, 3, 4};
    shadow_sets[0] = set_wb;
    shadow_sets[1] = make_set('{200, 30, -20, 300, 10, 0, 0, -15});
    shadow_sets[2] = make_set('{300, -40, 25, 210, -5, 12, 8, 0});
    shadow_sets[3] = set_wb;
    shadow_sets[4] = make_set('{200, 30, -20, 300, 10, 0, 0, -15});
    shadow_sets[5] = make_set('{300, -40, 25, 210, -5, 12, 8, 0});
    power_on();
    configure_a(set_wa);
    beat_to_update = 25;

    // Keep the window of start delays one apb_clk cycle wide, so that one launch edge falls in it.
    apb_cycle_edges = int'($ceil(APB_PERIOD / dsp_period - 1.0e-6));

    for (int round_index = 0; round_index < 6; round_index++) begin
      old_shadow = shadow_sets[round_index];
      if (old_shadow == expect_now.set)
        old_shadow = set_wa;
      write_shadow(old_shadow);

      // Start the beats so that the update edge lands at a chosen distance from an adopt load.
      // One beat in five makes the last beat, not the correlation, set the update edge.
      plan_errors(0, 4, -1, -1, 40);
      start_round(0, 12, old_shadow, $sformatf("round %0d", round_index));
      target = targets[round_index];
      launch_apb_edge = apb_edges + 3;
      launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
      while (launch_count + 3 - target - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update) < 2) begin
        launch_apb_edge += 1;
        launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
      end
      delay = launch_count + 3 - target - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update);
      while (delay >= 2 + apb_cycle_edges) begin
        launch_apb_edge -= 1;
        launch_count = dsp_edges_at(apb_edge_time(launch_apb_edge));
        delay = launch_count + 3 - target - (round_r + 1 + 5 * (KEPT_BEATS - 1) + beat_to_update);
      end
      errors_start_edge = round_r + 1 + delay;

      // arm both outcomes once the expected update is known
      while (!lms_ready && round_running)
        @(negedge dsp_clk);
      if (!lms_ready) begin
        fail($sformatf("round %0d: no update expectation", round_index));
        break;
      end
      arm_either(mixer_a(old_shadow), mixer_a(lms_result));
      @(negedge apb_clk);
      while (apb_edges < launch_apb_edge - 2)
        @(negedge apb_clk);
      apb_write(REG_ADOPT, 1);
      if (apb_launch_edge != launch_count)
        note($sformatf("round %0d: ADOPT launched after edge %0d, planned %0d", round_index, apb_launch_edge, launch_count));
      wait_switch(LATENCY + 40, $sformatf("round %0d adopt", round_index));
      load_edge = switch_edge - COEF_TO_DAC;
      if (load_edge - apb_launch_edge < 3 || load_edge - apb_launch_edge > 4)
        fail($sformatf("round %0d: tiles loaded on edge %0d after the launch, expected the 3rd or 4th",
                       round_index, load_edge - apb_launch_edge));
      wait_flag(ADOPT_BUSY, 0, 20, 0, "adopt");
      finish_round(1, $sformatf("round %0d", round_index), update_cycles);
      update_edge = round_r + update_cycles - (round_r - round_capture_edge);
      taken = switch_choice == 0 ? "old" : "updated";
      note($sformatf("round %0d: update at edge %0d, tiles loaded at edge %0d (load minus update %0d), took the %s set",
                     round_index, update_edge, load_edge, load_edge - update_edge, taken));
      beat_to_update = update_edge - last_beat_edge;

      // a second adopt must bring the updated set
      if (expect_now.set != lms_result)
        adopt(lms_result, cycles, $sformatf("round %0d second adopt", round_index));
    end
  endtask

  task automatic run_retune();
    int cycles;
    power_on();
    configure_a(set_wa);
    for (int turn = 0; turn < 3; turn++) begin
      note($sformatf("retune A to B, turn %0d", turn));
      stage_trig(CONFIG_B);
      wait_dsp(random_range(0, 9));
      apply(expect_of(EXPECT_MIXER_B), 1, "APPLY B");
      if (switch_edge >= 0)
        note($sformatf("mixer switched at block %0d", block_ring[(switch_edge - LATENCY) & 255]));
      wait_dsp(200);
      note("retune back to A");
      stage_trig(CONFIG_A);
      apply(mixer_a(set_wa), 0, "APPLY A");
      wait_dsp(100);
    end
  endtask

  task automatic run_saturate();
    int cycles;
    coef_set_t set;
    power_on();
    note("saturation stream and configuration");
    check_enabled = 0;
    saturate_source = 1;
    stream_next = SATURATE_BLOCKS - 4;
    stage_trig(CONFIG_SATURATE);
    command(CMD_APPLY, "APPLY");
    write_shadow(set_saturate);
    apb_write(REG_ADOPT, 1);
    wait_flag(ADOPT_BUSY, 0, 20, 0, "adopt");
    resume_checking(expect_of(EXPECT_SATURATE), dsp_edges + LATENCY + 10);
    wait_dsp(LATENCY + 10 + 4 * SATURATE_BLOCKS);
    check_shadow(set_saturate, "saturation set");
    note($sformatf("%0d saturation blocks checked", checked_blocks));
    if (checked_blocks < 3 * SATURATE_BLOCKS)
      fail("too few saturation blocks checked");
  endtask

  // Check parity_error in the STATUS read that first shows cmd_busy clear.
  function automatic void check_parity(bit expected, string what);
    if (last_status[CMD_BUSY] !== 1'b0 || last_status[PARITY_ERROR] !== expected)
      fail($sformatf("%s: STATUS 0x%02h when cmd_busy fell, expected parity_error %0b", what, last_status[7:0], expected));
  endfunction

  task automatic write_store_word(input int bin, input int word_index, input logic [45:0] word);
    apb_write(REG_STORE_ADDR, bin | (word_index << 8));
    apb_write(REG_STORE_WDATA0, word[31:0]);
    apb_write(REG_STORE_WDATA1, {18'd0, word[45:32]});
    command(CMD_STORE_WRITE, "STORE_WRITE");
  endtask

  task automatic run_store();
    logic [45:0] words [2][32];
    logic [45:0] word;
    logic [31:0] high;
    logic [31:0] low;
    logic [31:0] data;
    logic [31:0] status;
    int cycles;
    coef_set_t set_p;
    coef_set_t set_q;
    power_on();
    configure_a(set_wa);

    note("STORE_WRITE and STORE_READ of every bin and word");
    for (int bin = 0; bin < 32; bin++)
      for (int word_index = 0; word_index < 2; word_index++) begin
        high = next_random();
        low = next_random();
        words[word_index][bin] = {high[13:0], low};
        apb_write(REG_STORE_ADDR, bin | (word_index << 8));
        apb_write(REG_STORE_WDATA0, words[word_index][bin][31:0]);
        apb_write(REG_STORE_WDATA1, {18'd0, words[word_index][bin][45:32]});
        command(CMD_STORE_WRITE, "STORE_WRITE");
      end
    for (int bin = 0; bin < 32; bin++)
      for (int word_index = 0; word_index < 2; word_index++) begin
        apb_write(REG_STORE_ADDR, bin | (word_index << 8));
        command(CMD_STORE_READ, "STORE_READ");
        apb_read(REG_STORE_RDATA0, data);
        word[31:0] = data;
        apb_read(REG_STORE_RDATA1, data);
        word[45:32] = data[13:0];
        if (data[31:14] !== 0)
          fail($sformatf("STORE_RDATA1 reserved bits set (0x%08h)", data));
        if (word !== words[word_index][bin])
          fail($sformatf("bin %0d word %0d reads 0x%012h, written 0x%012h", bin, word_index, word, words[word_index][bin]));
      end
    expect_read(REG_STORE_ADDR, 32'd31 | (1 << 8), "STORE_ADDR");

    note("STORE_SAVE and STORE_LOAD round trip");
    set_p = set_wb;
    set_q = make_set('{-512, 511, 1, -1, 0, 300, -300, 7});
    write_shadow(set_p);
    apb_write(REG_STORE_ADDR, 32'd9);
    command(CMD_STORE_SAVE, "STORE_SAVE");
    for (int word_index = 0; word_index < 2; word_index++) begin
      apb_write(REG_STORE_ADDR, 32'd9 | (word_index << 8));
      command(CMD_STORE_READ, "STORE_READ");
      apb_read(REG_STORE_RDATA0, data);
      word[31:0] = data;
      apb_read(REG_STORE_RDATA1, data);
      word[45:32] = data[13:0];
      if (word !== store_word(set_p, word_index, 1, 0))
        fail($sformatf("saved word %0d is 0x%012h, expected 0x%012h", word_index, word, store_word(set_p, word_index, 1, 0)));
    end
    write_shadow(set_q);
    apb_write(REG_STORE_ADDR, 32'd9);
    command(CMD_STORE_LOAD, "STORE_LOAD");
    check_parity(0, "good STORE_LOAD");
    check_shadow(set_p, "set loaded from bin 9");
    adopt(set_p, cycles, "adopt of the loaded set");

    note("STORE_LOAD with a parity error in each coefficient in turn");
    write_shadow(set_q);
    for (int slot = 0; slot < 8; slot++) begin

      // flip the parity bit of even slots and a coefficient bit of odd ones
      word = store_word(set_p, slot / 4, 1, 0);
      word[11 * (slot % 4) + (slot % 2 == 0 ? 10 : 3)] ^= 1'b1;
      write_store_word(9, slot / 4, word);
      apb_write(REG_STORE_ADDR, 32'd9);
      command(CMD_STORE_LOAD, "STORE_LOAD");
      check_parity(1, $sformatf("STORE_LOAD with a parity error in w[%0d]", slot));
      check_shadow(set_q, $sformatf("shadow set after a parity error in w[%0d]", slot));
      write_store_word(9, slot / 4, store_word(set_p, slot / 4, 1, 0));
    end

    note("STORE_LOAD of a good bin clears parity_error");
    apb_write(REG_STORE_ADDR, 32'd5);
    apb_write(REG_STORE_WDATA0, 32'(store_word(set_wa, 0, 1, 0)));
    apb_write(REG_STORE_WDATA1, 32'(store_word(set_wa, 0, 1, 0) >> 32));
    command(CMD_STORE_WRITE, "STORE_WRITE");
    apb_write(REG_STORE_ADDR, 32'd5 | (1 << 8));
    apb_write(REG_STORE_WDATA0, 32'(store_word(set_wa, 1, 1, 0)));
    apb_write(REG_STORE_WDATA1, 32'(store_word(set_wa, 1, 1, 0) >> 32));
    command(CMD_STORE_WRITE, "STORE_WRITE");
    apb_write(REG_STORE_ADDR, 32'd5);
    command(CMD_STORE_LOAD, "STORE_LOAD");
    check_parity(0, "good STORE_LOAD after an error");
    check_shadow(set_wa, "set loaded from bin 5");

    note("STORE_LOAD of a word with valid 0");
    write_shadow(set_q);
    word = store_word(set_wa, 0, 0, 0);
    apb_write(REG_STORE_ADDR, 32'd5);
    apb_write(REG_STORE_WDATA0, word[31:0]);
    apb_write(REG_STORE_WDATA1, {18'd0, word[45:32]});
    command(CMD_STORE_WRITE, "STORE_WRITE");
    command(CMD_STORE_LOAD, "STORE_LOAD");
    check_parity(1, "STORE_LOAD of a word with valid 0");
    check_shadow(set_q, "shadow set after an invalid word");
    wait_dsp(100);
  endtask

  task automatic run_collisions();
    logic [31:0] data;
    logic [31:0] status;
    logic [45:0] word;
    int cycles;
    int update_cycles;
    logic [11:0] unmapped [14];

    // REVISION took 0x02C. The list keeps the holes beside it and the unmapped addresses one bit away from it.
    unmapped = '{12'h030, 12'h03C, 12'h060, 12'h06C, 12'h07C, 12'h100, 12'h12C, 12'h180, 12'h22C, 12'h42C, 12'h444,
                 12'h808, 12'h82C, 12'hFFC};
    power_on();
    configure_a(set_wa);

    note("unmapped addresses");
    for (int k = 0; k < $size(unmapped); k++) begin
      apb_read(unmapped[k], data, 1);
      if (data !== 0)
        fail($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[k], data));
      apb_write(unmapped[k], 32'hFFFF_FFF1, 1);
    end
    expect_read(REG_COS, {24'd0, config_line(CONFIG_A, 0) & 8'hFF}, "COS_0 after writes to unmapped addresses");
    expect_read(REG_SHADOW + 12'd4, {22'd0, set_wa[19:10]}, "SHADOW_1 after writes to unmapped addresses");
    expect_read(REG_ID + 12'd3, ID_VALUE, "ID at byte offset 3");
    expect_read(REG_REVISION + 12'd3, REVISION_VALUE, "REVISION at byte offset 3");

    note("read-only and write-only registers");
    apb_write(REG_ID, 0, 1);
    apb_write(REG_STATUS, 32'hFF, 1);
    apb_write(REG_ROUND_CYCLES, 32'h3FFF, 1);
    apb_write(REG_STORE_RDATA0, 32'hFFFF_FFFF, 1);
    apb_write(REG_STORE_RDATA1, 32'h3FFF, 1);
    apb_write(REG_REVISION, 0, 1);
    apb_read(REG_CMD, data, 1);
    apb_read(REG_ADOPT, data, 1);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    read_status(status);
    if (status[6:0] !== 0)
      fail($sformatf("STATUS 0x%02h after refused accesses", status[7:0]));

    note("refused command codes");
    apb_write(REG_CMD, 0, 1);
    apb_write(REG_CMD, 9, 1);
    apb_write(REG_CMD, 15, 1);
    read_status(status);
    if (status[CMD_BUSY] !== 1'b0)
      fail("cmd_busy after a refused command code");

    note("COS/SIN writes during APPLY");
    stage_trig(CONFIG_B);
    arm_switch(expect_of(EXPECT_MIXER_B), 0, 1);
    apb_write(REG_CMD, CMD_APPLY);
    apb_write(REG_COS + 12'd4, 32'h11, 1);
    apb_write(REG_SIN + 12'd60, 32'h22, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "APPLY");
    wait_switch(LATENCY + 80, "APPLY B");
    expect_read(REG_COS + 12'd4, {24'd0, config_line(CONFIG_B, 1) & 8'hFF}, "COS_1 after a refused write");
    expect_read(REG_SIN + 12'd60, {24'd0, 8'(config_line(CONFIG_B, 15) >> 8)}, "SIN_15 after a refused write");
    stage_trig(CONFIG_A);
    apply(mixer_a(set_wa), 0, "APPLY A");

    note("ADOPT with bit 0 clear");
    write_shadow(set_wb);
    apb_write(REG_ADOPT, 32'hFFFF_FFFE);
    read_status(status);
    if (status[ADOPT_BUSY] !== 1'b0)
      fail("adopt_busy after an ADOPT write of 0");
    wait_dsp(LATENCY + 20);

    note("ADOPT while adopt_busy");
    arm_switch(mixer_a(set_wb), 0, 0);
    apb_write(REG_ADOPT, 1);
    apb_write(REG_ADOPT, 1, 1);
    wait_switch(LATENCY + 40, "first ADOPT");
    wait_flag(ADOPT_BUSY, 0, 20, 0, "adopt");

    note("CMD while cmd_busy and STORE_* writes during a store command");
    apb_write(REG_STORE_ADDR, 32'd3);
    apb_write(REG_STORE_WDATA0, 32'h1234_5678);
    apb_write(REG_STORE_WDATA1, 32'h0000_2ABC);
    apb_write(REG_CMD, CMD_STORE_WRITE);
    apb_write(REG_CMD, CMD_STORE_READ, 1);
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION while STORE_WRITE runs");
    read_status(status);
    if (status[CMD_BUSY] !== 1'b1)
      fail("bench: STORE_WRITE ended before the REVISION read");
    wait_flag(CMD_BUSY, 0, 20, 0, "STORE_WRITE");
    apb_write(REG_CMD, CMD_STORE_WRITE);
    apb_write(REG_STORE_WDATA0, 32'hDEAD_BEEF, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "STORE_WRITE");
    apb_write(REG_CMD, CMD_STORE_WRITE);
    apb_write(REG_STORE_WDATA1, 32'h0000_1111, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "STORE_WRITE");
    apb_write(REG_CMD, CMD_STORE_WRITE);
    apb_write(REG_STORE_ADDR, 32'd4, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "STORE_WRITE");
    expect_read(REG_STORE_WDATA0, 32'h1234_5678, "STORE_WDATA0 after a refused write");
    expect_read(REG_STORE_WDATA1, 32'h0000_2ABC, "STORE_WDATA1 after a refused write");
    expect_read(REG_STORE_ADDR, 32'd3, "STORE_ADDR after a refused write");
    command(CMD_STORE_READ, "STORE_READ");
    apb_write(REG_CMD, CMD_STORE_READ);
    apb_write(REG_STORE_ADDR, 32'd4, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "STORE_READ");
    expect_read(REG_STORE_RDATA0, 32'h1234_5678, "word written under refused writes");
    expect_read(REG_STORE_RDATA1, 32'h0000_2ABC, "word written under refused writes");

    note("SHADOW_i writes during SHADOW_WRITE and SHADOW_READ");
    stage_shadow(set_wa);
    apb_write(REG_CMD, CMD_SHADOW_WRITE);
    apb_write(REG_SHADOW, 32'h0AA, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "SHADOW_WRITE");
    apb_write(REG_SHADOW + 12'd8, 32'h155);
    apb_write(REG_CMD, CMD_SHADOW_READ);
    apb_write(REG_SHADOW + 12'd8, 32'h0AA, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "SHADOW_READ");
    expect_read(REG_SHADOW, {22'd0, set_wa[9:0]}, "SHADOW_0 after a refused write");
    expect_read(REG_SHADOW + 12'd8, {22'd0, set_wa[29:20]}, "SHADOW_2 after SHADOW_READ and a refused write");

    note("CTRL write during CAPTURE and commands during a round");
    write_shadow(set_wa);
    plan_errors(100, 0, 0, -1, 4);
    apb_write(REG_CTRL, {11'd0, 13'd100, 3'd0, 5'd8});
    lms_shadow = set_wa;
    lms_mu = 8;
    round_armed = 1;
    apb_write(REG_CMD, CMD_CAPTURE);
    round_capture_edge = apb_done_edge;
    apb_write(REG_CTRL, {11'd0, 13'd5, 3'd0, 5'd1}, 1);
    wait_flag(CMD_BUSY, 0, 20, 0, "CAPTURE");
    expect_read(REG_CTRL, {11'd0, 13'd100, 3'd0, 5'd8}, "CTRL after a refused write");
    read_status(status);
    if (status[ROUND_BUSY] !== 1'b1)
      fail($sformatf("STATUS 0x%02h in a round, round_busy clear", status[7:0]));
    stage_shadow(set_wb);
    apb_write(REG_CMD, CMD_CAPTURE, 1);
    apb_write(REG_CMD, CMD_SHADOW_WRITE, 1);
    apb_write(REG_STORE_ADDR, 32'd9);
    apb_write(REG_CMD, CMD_STORE_LOAD, 1);
    command(CMD_STORE_READ, "STORE_READ in a round");
    check_shadow(set_wa, "SHADOW_READ in a round");
    expect_read(REG_REVISION, REVISION_VALUE, "REVISION in a round");
    if (!round_running)
      fail("bench: the round ended before the REVISION read");
    finish_round(1, "round with refused commands", update_cycles);
    if (beats_taken != 100 + KEPT_BEATS)
      fail($sformatf("%0d beats taken, expected %0d", beats_taken, 100 + KEPT_BEATS));
    wait_dsp(50);
  endtask

  // --------------------------------------------------------------------
  // main

  initial begin
    int watchdog_cycles;
    real watchdog_ns;
    failures = 0;
    dac_failures = 0;
    dsp_clk = 0;
    apb_clk = 0;
    dsp_rst_n = 0;
    apb_rst_n = 0;
    dsp_edges = 0;
    apb_edges = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_active = 0;
    apb_accesses = 0;
    err_valid = 0;
    err_data = 0;
    scan_en = 0;
    scan_in = 0;
    stream_upper = 0;
    stream_lower = 0;
    saturate_source = 0;
    stream_next = BLOCKS - 4;
    for (int k = 0; k < 256; k++)
      block_ring[k] = 0;
    check_enabled = 0;
    check_from_edge = 0;
    next_count = 0;
    in_transition = 0;
    switch_edge = -1;
    switch_choice = 0;
    checked_samples = 0;
    checked_blocks = 0;
    unchecked_blocks = 0;
    errors_on = 0;
    presenting = 0;
    gap_left = 0;
    pending_take = 0;
    offered = 0;
    plan_skip = 0;
    plan_gap = 0;
    plan_beats = -1;
    plan_range = 40;
    plan_start_delay = 0;
    errors_start_edge = 32'h7fffffff;
    round_armed = 0;
    round_running = 0;
    round_abort_allowed = 0;
    round_filled = 0;
    round_timed_out = 0;
    round_aborted = 0;
    ready_before = 0;
    monitor_on = 0;
    beats_taken = 0;
    last_beat_edge = 0;
    lms_ready = 0;
    adopt_worst = 0;
    figure_adopt = 0;
    round_busy_rounds = 0;
    round_busy_worst = 0;
    round_busy_worst_bound = 0;
    round_busy_margin = 32'h7fffffff;
    round_busy_untimed = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fail_limit = 40;
    void'($value$plusargs("fail_limit=%d", fail_limit));
    dsp_period = 1.0;
    void'($value$plusargs("period_ns=%f", dsp_period));

    // Round the half period to whole picoseconds in multiples of 5 ps. The
    // apb_clk edges then lie 2 ps past a multiple of 10 ps and never meet a
    // dsp_clk edge, and dsp_period is the period that the clock runs at.
    dsp_half = 0.005 * $floor(dsp_period * 100.0 + 0.5 + 1.0e-6);
    dsp_period = 2.0 * dsp_half;
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 1;
    apb_phase = 0.1 * real'(next_random() % 100) + 0.0123;
    $display("test %s, seed %0d, dsp_clk %0.3f ns, apb_clk %0.1f ns at phase %0.4f ns, LATENCY %0d",
             test_name, seed, dsp_period, APB_PERIOD, apb_phase, LATENCY);

    fork
      forever begin
        #(dsp_half);
        dsp_clk = ~dsp_clk;
      end
      begin
        #(apb_phase);
        forever begin
          apb_clk = 1;
          #(APB_PERIOD / 2.0);
          apb_clk = 0;
          #(APB_PERIOD / 2.0);
        end
      end
    join_none

    // load the model's vectors
    $readmemh("tests/cases/stream.hex", stream_vectors);
    $readmemh("tests/cases/dac_A.hex", dac_a);
    $readmemh("tests/cases/dac_B.hex", dac_b);
    $readmemh("tests/cases/dac_C.hex", dac_c);
    $readmemh("tests/cases/retune_switch.hex", retune_switch);
    $readmemh("tests/cases/capture_A.hex", capture_a);
    $readmemh("tests/cases/config_A.hex", config_file);
    config_lines[CONFIG_A] = config_file;
    $readmemh("tests/cases/config_B.hex", config_file);
    config_lines[CONFIG_B] = config_file;
    $readmemh("tests/cases/config_C.hex", config_file);
    config_lines[CONFIG_C] = config_file;
    $readmemh("tests/cases/saturate_config.hex", config_file);
    config_lines[CONFIG_SATURATE] = config_file;
    $readmemh("tests/cases/saturate_stream.hex", saturate_stream);
    $readmemh("tests/cases/saturate_dac.hex", saturate_dac);
    $readmemh("tests/cases/lms_check.hex", lms_check);
    set_identity = make_set('{256, 0, 0, 256, 0, 0, 0, 0});
    set_wa = config_set(CONFIG_A);
    set_wb = config_set(CONFIG_C);
    set_saturate = config_set(CONFIG_SATURATE);
    if (config_set(CONFIG_B) != set_wa)
      fail("config_B.hex does not carry set WA");
    if ($isunknown(stream_vectors[BLOCKS - 1]) || $isunknown(dac_a[BLOCKS - 1]) || $isunknown(capture_a[BLOCKS - 1])
        || $isunknown(lms_check[8225]) || $isunknown(saturate_dac[SATURATE_BLOCKS - 1]))
      fail("a vector file is missing or short");
    if (assens_pkg::LATENCY != LATENCY)
      fail($sformatf("assens_pkg gives LATENCY %0d, the specification %0d", assens_pkg::LATENCY, LATENCY));
    check_vectors();

    // Scale the watchdog with both clocks, because a run spends its time in rounds and in APB accesses.
    watch_ready = 0;
    watchdog_cycles = (test_name == "reset_cmd" || test_name == "reset_adopt") ? 500000 : 100000;
    watchdog_ns = watchdog_cycles * dsp_period + (watchdog_cycles / 10) * APB_PERIOD;
    fork
      begin
        #(watchdog_ns);
        failures++;
        $display("[%0.1f ns] FAIL %s: watchdog, the run did not end within %0.0f ns", $realtime, test_name, watchdog_ns);
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_cmd": run_reset_sweep(0);
      "reset_adopt": run_reset_sweep(1);
      "slow_errors": run_slow_errors();
      "adopt_update": run_adopt_update();
      "retune": run_retune();
      "saturate": run_saturate();
      "store": run_store();
      "collisions": run_collisions();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_dsp(2);
    if (round_busy_rounds > 0)
      note($sformatf("round_busy: %0d rounds, worst against its bound %0d of %0d dsp_clk cycles, %0d rounds not timed",
                     round_busy_rounds, round_busy_worst, round_busy_worst_bound, round_busy_untimed));
    else if (round_busy_untimed > 0)
      note($sformatf("round_busy: no round timed, %0d rounds polled too late", round_busy_untimed));
    note($sformatf("%0d APB accesses, %0d DAC blocks checked, %0d cycles", apb_accesses, checked_blocks, dsp_edges));
    finish_run();
  end

endmodule
