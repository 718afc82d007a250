// Assens-TX top

module assens_tx
  import assens_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [127:0] stream_upper,
  input  logic [127:0] stream_lower,
  output logic [127:0] dac_i,
  output logic [127:0] dac_q,
  input  logic [63:0]  err_data,
  input  logic         err_valid,
  output logic         err_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic                  dsp_reset_n;
  logic [COEF_WIDTH-1:0] coef_data;
  logic                  coef_load;
  logic [127:0]          cfg_cos;
  logic [127:0]          cfg_sin;
  logic                  round_start;
  logic [12:0]           round_skip;
  logic [4:0]            round_mu;
  logic [COEF_WIDTH-1:0] shadow_set;
  logic                  round_update;
  logic [COEF_WIDTH-1:0] update_set;
  logic                  round_end;
  logic                  round_timeout;
  logic [13:0]           round_cycles;
  logic [127:0]          stream_upper_q;
  logic [127:0]          stream_lower_q;
  logic [319:0]          capture_row;
  logic [127:0]          tile_dac_i;
  logic [127:0]          tile_dac_q;
  logic [CTX_WIDTH-1:0]  ctx [9];
  logic                  unused_scan;

  // run the registers, crossings, shadow set and store
  assens_control u_control (
    .dsp_clk       (dsp_clk),
    .apb_clk       (apb_clk),
    .dsp_rst_n     (dsp_rst_n),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .dsp_reset_n   (dsp_reset_n),
    .coef_data     (coef_data),
    .coef_load     (coef_load),
    .cfg_cos       (cfg_cos),
    .cfg_sin       (cfg_sin),
    .round_start   (round_start),
    .round_skip    (round_skip),
    .round_mu      (round_mu),
    .shadow_set    (shadow_set),
    .round_update  (round_update),
    .update_set    (update_set),
    .round_end     (round_end),
    .round_timeout (round_timeout),
    .round_cycles  (round_cycles)
  );

  // capture and adapt
  assens_round u_round (
    .dsp_clk       (dsp_clk),
    .dsp_reset_n   (dsp_reset_n),
    .round_start   (round_start),
    .round_skip    (round_skip),
    .round_mu      (round_mu),
    .shadow_set    (shadow_set),
    .round_update  (round_update),
    .update_set    (update_set),
    .round_end     (round_end),
    .round_timeout (round_timeout),
    .round_cycles  (round_cycles),
    .cap_data      (capture_row),
    .err_data      (err_data),
    .err_valid     (err_valid),
    .err_ready     (err_ready)
  );

  // register the streams at the north pins
  always_ff @(posedge dsp_clk) begin
    stream_upper_q <= stream_upper;
    stream_lower_q <= stream_lower;
  end

  // chain eight tiles from west to east
  for (genvar j = 0; j < 8; j++) begin : gen_tile
    assens_tile u_tile (
      .dsp_clk      (dsp_clk),
      .dsp_rst_n    (dsp_reset_n),
      .stream_upper (stream_upper_q[16*j +: 16]),
      .stream_lower (stream_lower_q[16*j +: 16]),
      .cfg_cos      (cfg_cos[16*j +: 16]),
      .cfg_sin      (cfg_sin[16*j +: 16]),
      .coef_data    (coef_data),
      .coef_load    (coef_load),
      .cap_data     (capture_row[40*j +: 40]),
      .ctx_in       (ctx[j]),
      .ctx_out      (ctx[j+1]),
      .dac_i        (tile_dac_i[16*j +: 16]),
      .dac_q        (tile_dac_q[16*j +: 16]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[2*j +: 2]),
      .scan_out     (scan_out[2*j +: 2])
    );
  end

  // close the ring from tile 7 to tile 0
  assens_wrap u_wrap (
    .dsp_clk (dsp_clk),
    .ctx_in  (ctx[8]),
    .ctx_out (ctx[0])
  );

  // register the DAC outputs at the south edge
  always_ff @(posedge dsp_clk) begin
    dac_i <= tile_dac_i;
    dac_q <= tile_dac_q;
  end

  // Leave the top chains to scan insertion.
  assign scan_out[17:16] = 2'b00;
  assign unused_scan = ^scan_in[17:16];

endmodule
