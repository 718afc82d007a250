// Command execution, DSP side

module assens_command (
  input  logic         dsp_clk,
  input  logic         dsp_reset,
  input  logic         apb_reset_seen,

  input  logic         cmd_req,
  input  logic         cmd_apply,
  input  logic         cmd_capture,
  input  logic         cmd_shadow_write,
  input  logic         cmd_shadow_read,
  input  logic         cmd_store_load,
  input  logic         cmd_store_save,
  input  logic         cmd_store_write,
  input  logic         cmd_store_read,
  output logic         cmd_ack,

  input  logic [4:0]   ctrl_mu,
  input  logic [12:0]  ctrl_skip,
  input  logic [127:0] cos_staged,
  input  logic [127:0] sin_staged,

  output logic         shadow_write_go,
  output logic         shadow_read_go,
  output logic         store_load_go,
  output logic         store_save_go,
  output logic         store_write_go,
  output logic         store_read_go,

  output logic [127:0] cfg_cos,
  output logic [127:0] cfg_sin,
  output logic         round_start,
  output logic [12:0]  round_skip,
  output logic [4:0]   round_mu
);

  logic       cmd_seen;
  logic       cmd_previous;
  logic       command_mask;
  logic       cmd_start;
  logic [3:0] command_stage;
  logic       apply_go;
  logic       capture_go;

  // Synchronise the request
  assens_sync u_cmd_sync (
    .clk(dsp_clk),
    .data_in(cmd_req),
    .data_out(cmd_seen)
  );

  // Register the reset mask, so the reset tree stays off the command enables
  always_ff @(posedge dsp_clk) begin
    cmd_previous <= cmd_seen;
    command_mask <= dsp_reset | apb_reset_seen;
  end

  // Detect a new command
  assign cmd_start = cmd_seen & ~cmd_previous & ~command_mask;

  // Decode the command, whose flags stay stable while the request is high
  assign apply_go = cmd_start & cmd_apply;
  assign capture_go = cmd_start & cmd_capture;
  assign shadow_write_go = cmd_start & cmd_shadow_write;
  assign shadow_read_go = cmd_start & cmd_shadow_read;
  assign store_load_go = cmd_start & cmd_store_load;
  assign store_save_go = cmd_start & cmd_store_save;
  assign store_write_go = cmd_start & cmd_store_write;
  assign store_read_go = cmd_start & cmd_store_read;

  // Count out the longest command, the store load, before acknowledging
  always_ff @(posedge dsp_clk) begin
    if (command_mask) begin
      command_stage <= '0;
    end else begin
      command_stage <= {command_stage[2:0], cmd_start};
    end
  end

  // Hold the acknowledge until the request falls
  always_ff @(posedge dsp_clk) begin
    if (command_mask) begin
      cmd_ack <= 1'b0;
    end else begin
      cmd_ack <= cmd_seen & (cmd_ack | command_stage[3]);
    end
  end

  // Apply cos and sin to every position on one edge
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      cfg_cos <= '0;
      cfg_sin <= '0;
    end else if (apply_go) begin
      cfg_cos <= cos_staged;
      cfg_sin <= sin_staged;
    end
  end

  // Start a capture round
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      round_start <= 1'b0;
    end else begin
      round_start <= capture_go;
    end
  end

  // Hold the round settings until the next capture
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      round_skip <= '0;
      round_mu <= '0;
    end else if (capture_go) begin
      round_skip <= ctrl_skip;
      round_mu <= ctrl_mu;
    end
  end

endmodule
