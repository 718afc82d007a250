// Control unit

module assens_control
  import assens_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  apb_clk,
  input  logic                  dsp_rst_n,
  input  logic                  apb_rst_n,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic                  dsp_reset_n,
  output logic [COEF_WIDTH-1:0] coef_data,
  output logic                  coef_load,
  output logic [127:0]          cfg_cos,
  output logic [127:0]          cfg_sin,

  output logic                  round_start,
  output logic [12:0]           round_skip,
  output logic [4:0]            round_mu,
  output logic [COEF_WIDTH-1:0] shadow_set,
  input  logic                  round_update,
  input  logic [COEF_WIDTH-1:0] update_set,
  input  logic                  round_end,
  input  logic                  round_timeout,
  input  logic [13:0]           round_cycles
);

  logic                  apb_reset_n;
  logic                  dsp_reset_n_apb;
  logic                  apb_reset_n_dsp;
  logic                  apb_reset;
  logic                  dsp_reset;
  logic                  dsp_in_reset;
  logic                  apb_reset_seen;
  logic                  command_reset;

  logic                  cmd_req;
  logic                  cmd_ack;
  logic                  cmd_apply;
  logic                  cmd_capture;
  logic                  cmd_shadow_write;
  logic                  cmd_shadow_read;
  logic                  cmd_store_load;
  logic                  cmd_store_save;
  logic                  cmd_store_write;
  logic                  cmd_store_read;
  logic                  adopt_req;
  logic                  adopt_ack;
  logic                  status_req;
  logic                  status_ack;
  logic [17:0]           status_word;

  logic [4:0]            ctrl_mu;
  logic [12:0]           ctrl_skip;
  logic [4:0]            store_bin;
  logic                  store_word;
  logic [45:0]           store_wdata;
  logic [COEF_WIDTH-1:0] shadow_staged;
  logic [127:0]          cos_staged;
  logic [127:0]          sin_staged;
  logic [COEF_WIDTH-1:0] shadow_read_data;
  logic [45:0]           store_read_data;
  logic                  load_failed;

  logic                  shadow_write_go;
  logic                  shadow_read_go;
  logic                  store_load_go;
  logic                  store_save_go;
  logic                  store_write_go;
  logic                  store_read_go;
  logic                  load_go;
  logic [COEF_WIDTH-1:0] load_set;
  logic                  shadow_adapted;

  // Synchronise each reset into its own domain
  assens_reset_sync u_dsp_reset_sync (
    .clk(dsp_clk),
    .reset_n_in(dsp_rst_n),
    .reset_n(dsp_reset_n)
  );

  assens_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_n_in(apb_rst_n),
    .reset_n(apb_reset_n)
  );

  // Synchronise each reset into the other domain
  assens_sync u_dsp_reset_apb_sync (
    .clk(apb_clk),
    .data_in(dsp_rst_n),
    .data_out(dsp_reset_n_apb)
  );

  assens_sync u_apb_reset_dsp_sync (
    .clk(dsp_clk),
    .data_in(apb_rst_n),
    .data_out(apb_reset_n_dsp)
  );

  assign apb_reset = ~apb_reset_n;
  assign dsp_reset = ~dsp_reset_n;
  assign dsp_in_reset = ~dsp_reset_n_apb;
  assign apb_reset_seen = ~apb_reset_n_dsp;
  assign command_reset = dsp_reset | apb_reset_seen;

  // APB side
  assens_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .dsp_in_reset(dsp_in_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cmd_req(cmd_req),
    .cmd_apply(cmd_apply),
    .cmd_capture(cmd_capture),
    .cmd_shadow_write(cmd_shadow_write),
    .cmd_shadow_read(cmd_shadow_read),
    .cmd_store_load(cmd_store_load),
    .cmd_store_save(cmd_store_save),
    .cmd_store_write(cmd_store_write),
    .cmd_store_read(cmd_store_read),
    .cmd_ack(cmd_ack),
    .adopt_req(adopt_req),
    .adopt_ack(adopt_ack),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_word(status_word),
    .ctrl_mu(ctrl_mu),
    .ctrl_skip(ctrl_skip),
    .store_bin(store_bin),
    .store_word(store_word),
    .store_wdata(store_wdata),
    .shadow_staged(shadow_staged),
    .cos_staged(cos_staged),
    .sin_staged(sin_staged),
    .shadow_read_data(shadow_read_data),
    .store_read_data(store_read_data),
    .load_failed(load_failed)
  );

  // Adoption
  assens_adopt u_adopt (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .apb_reset_seen(apb_reset_seen),
    .adopt_req(adopt_req),
    .adopt_ack(adopt_ack),
    .coef_load(coef_load)
  );

  // Commands, cos and sin, round start
  assens_command u_command (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .apb_reset_seen(apb_reset_seen),
    .cmd_req(cmd_req),
    .cmd_apply(cmd_apply),
    .cmd_capture(cmd_capture),
    .cmd_shadow_write(cmd_shadow_write),
    .cmd_shadow_read(cmd_shadow_read),
    .cmd_store_load(cmd_store_load),
    .cmd_store_save(cmd_store_save),
    .cmd_store_write(cmd_store_write),
    .cmd_store_read(cmd_store_read),
    .cmd_ack(cmd_ack),
    .ctrl_mu(ctrl_mu),
    .ctrl_skip(ctrl_skip),
    .cos_staged(cos_staged),
    .sin_staged(sin_staged),
    .shadow_write_go(shadow_write_go),
    .shadow_read_go(shadow_read_go),
    .store_load_go(store_load_go),
    .store_save_go(store_save_go),
    .store_write_go(store_write_go),
    .store_read_go(store_read_go),
    .cfg_cos(cfg_cos),
    .cfg_sin(cfg_sin),
    .round_start(round_start),
    .round_skip(round_skip),
    .round_mu(round_mu)
  );

  // Shadow set and its distribution to the tiles
  assens_shadow u_shadow (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .round_update(round_update),
    .update_set(update_set),
    .shadow_write_go(shadow_write_go),
    .shadow_staged(shadow_staged),
    .load_go(load_go),
    .load_set(load_set),
    .shadow_read_go(shadow_read_go),
    .shadow_set(shadow_set),
    .shadow_adapted(shadow_adapted),
    .shadow_read_data(shadow_read_data),
    .coef_data(coef_data)
  );

  // Coefficient store
  assens_coef_store u_coef_store (
    .dsp_clk(dsp_clk),
    .command_reset(command_reset),
    .store_load_go(store_load_go),
    .store_save_go(store_save_go),
    .store_write_go(store_write_go),
    .store_read_go(store_read_go),
    .store_bin(store_bin),
    .store_word(store_word),
    .store_wdata(store_wdata),
    .shadow_set(shadow_set),
    .shadow_adapted(shadow_adapted),
    .load_go(load_go),
    .load_set(load_set),
    .load_failed(load_failed),
    .store_read_data(store_read_data)
  );

  // Round status back to the APB side
  assens_status u_status (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .apb_reset_seen(apb_reset_seen),
    .round_start(round_start),
    .round_end(round_end),
    .round_timeout(round_timeout),
    .round_cycles(round_cycles),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_word(status_word)
  );

endmodule
