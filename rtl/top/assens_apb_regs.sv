// APB registers

module assens_apb_regs
  import assens_pkg::*;
(
  input  logic                  apb_clk,
  input  logic                  apb_reset,
  input  logic                  dsp_in_reset,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  output logic                  cmd_req,
  output logic                  cmd_apply,
  output logic                  cmd_capture,
  output logic                  cmd_shadow_write,
  output logic                  cmd_shadow_read,
  output logic                  cmd_store_load,
  output logic                  cmd_store_save,
  output logic                  cmd_store_write,
  output logic                  cmd_store_read,
  input  logic                  cmd_ack,
  output logic                  adopt_req,
  input  logic                  adopt_ack,
  input  logic                  status_req,
  output logic                  status_ack,
  input  logic [17:0]           status_word,

  output logic [4:0]            ctrl_mu,
  output logic [12:0]           ctrl_skip,
  output logic [4:0]            store_bin,
  output logic                  store_word,
  output logic [45:0]           store_wdata,
  output logic [COEF_WIDTH-1:0] shadow_staged,
  output logic [127:0]          cos_staged,
  output logic [127:0]          sin_staged,
  input  logic [COEF_WIDTH-1:0] shadow_read_data,
  input  logic [45:0]           store_read_data,
  input  logic                  load_failed
);

  localparam logic [31:0] ID_VALUE = 32'h41535458;
  localparam logic [31:0] REVISION_VALUE = 32'h00000101;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_CMD = 10'h002;
  localparam logic [9:0] ADDRESS_ADOPT = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_ROUND_CYCLES = 10'h005;
  localparam logic [9:0] ADDRESS_STORE_ADDR = 10'h006;
  localparam logic [9:0] ADDRESS_STORE_WDATA0 = 10'h007;
  localparam logic [9:0] ADDRESS_STORE_WDATA1 = 10'h008;
  localparam logic [9:0] ADDRESS_STORE_RDATA0 = 10'h009;
  localparam logic [9:0] ADDRESS_STORE_RDATA1 = 10'h00A;
  localparam logic [9:0] ADDRESS_REVISION = 10'h00B;

  // Command codes
  localparam logic [3:0] CODE_APPLY = 4'd1;
  localparam logic [3:0] CODE_CAPTURE = 4'd2;
  localparam logic [3:0] CODE_SHADOW_WRITE = 4'd3;
  localparam logic [3:0] CODE_SHADOW_READ = 4'd4;
  localparam logic [3:0] CODE_STORE_LOAD = 4'd5;
  localparam logic [3:0] CODE_STORE_SAVE = 4'd6;
  localparam logic [3:0] CODE_STORE_WRITE = 4'd7;
  localparam logic [3:0] CODE_STORE_READ = 4'd8;

  logic [9:0]  word_address;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_cmd;
  logic        hit_adopt;
  logic        hit_status;
  logic        hit_round_cycles;
  logic        hit_store_addr;
  logic        hit_store_wdata0;
  logic        hit_store_wdata1;
  logic        hit_store_rdata0;
  logic        hit_store_rdata1;
  logic        hit_revision;
  logic        hit_shadow;
  logic        hit_cos;
  logic        hit_sin;
  logic        hit_store_staging;
  logic        mapped;
  logic        read_only;
  logic        write_only;

  logic [3:0]  code;
  logic        code_valid;
  logic        code_races_round;
  logic        cmd_refused;
  logic        adopt_refused;
  logic        write_refused;
  logic        access_error;
  logic        decide;
  logic        complete;
  logic        write_accept;
  logic        response_valid;
  logic        adopt_launch;
  logic        cmd_accept;
  logic [31:0] read_value;

  logic        cmd_busy;
  logic        adopt_busy;
  logic        cmd_ack_seen;
  logic        adopt_ack_seen;
  logic        cmd_finish;
  logic        status_req_seen;
  logic        status_take;
  logic        status_valid;
  logic [17:0] mirror;
  logic        capture_pending;
  logic        capture_sequence;
  logic        round_busy;
  logic        parity_error;
  logic [45:0] store_rdata;
  logic [7:0]  status_value;

  logic [COEF_BITS-1:0] shadow_value [COEF_COUNT];
  logic [7:0]           cos_value [16];
  logic [7:0]           sin_value [16];

  // Decode the address
  assign word_address = apb_paddr[11:2];
  assign hit_id = word_address == ADDRESS_ID;
  assign hit_ctrl = word_address == ADDRESS_CTRL;
  assign hit_cmd = word_address == ADDRESS_CMD;
  assign hit_adopt = word_address == ADDRESS_ADOPT;
  assign hit_status = word_address == ADDRESS_STATUS;
  assign hit_round_cycles = word_address == ADDRESS_ROUND_CYCLES;
  assign hit_store_addr = word_address == ADDRESS_STORE_ADDR;
  assign hit_store_wdata0 = word_address == ADDRESS_STORE_WDATA0;
  assign hit_store_wdata1 = word_address == ADDRESS_STORE_WDATA1;
  assign hit_store_rdata0 = word_address == ADDRESS_STORE_RDATA0;
  assign hit_store_rdata1 = word_address == ADDRESS_STORE_RDATA1;
  assign hit_revision = word_address == ADDRESS_REVISION;
  assign hit_shadow = word_address[9:3] == 7'h02;
  assign hit_cos = word_address[9:4] == 6'h02;
  assign hit_sin = word_address[9:4] == 6'h03;
  assign hit_store_staging = hit_store_addr | hit_store_wdata0 | hit_store_wdata1;

  assign read_only = hit_id | hit_status | hit_round_cycles | hit_store_rdata0 | hit_store_rdata1 | hit_revision;
  assign write_only = hit_cmd | hit_adopt;
  assign mapped = read_only | write_only | hit_ctrl | hit_store_staging | hit_shadow | hit_cos | hit_sin;

  // Check the command against the busy state
  assign code = apb_pwdata[3:0];
  assign code_valid = code >= CODE_APPLY && code <= CODE_STORE_READ;
  assign code_races_round = code == CODE_CAPTURE || code == CODE_SHADOW_WRITE || code == CODE_STORE_LOAD;
  assign cmd_refused = dsp_in_reset | cmd_busy | ~code_valid | (code_races_round & round_busy);
  assign adopt_refused = dsp_in_reset | adopt_busy;

  // Refuse writes to the operands of the command in flight
  assign write_refused = (hit_cmd & cmd_refused)
                       | (hit_adopt & adopt_refused)
                       | (hit_ctrl & cmd_busy & cmd_capture)
                       | ((hit_cos | hit_sin) & cmd_busy & cmd_apply)
                       | (hit_shadow & cmd_busy & (cmd_shadow_write | cmd_shadow_read))
                       | (hit_store_staging & cmd_busy & (cmd_store_load | cmd_store_save | cmd_store_write | cmd_store_read));

  // Flag the error. An access phase whose setup phase fell in reset is refused as well.
  assign access_error = apb_penable
                      | ~mapped
                      | (apb_pwrite & read_only)
                      | (~apb_pwrite & write_only)
                      | (apb_pwrite & write_refused);

  // Select the read data
  assign status_value = {status_valid, parity_error, mirror[3] & ~round_busy, mirror[2] & ~round_busy, round_busy, adopt_busy, cmd_busy, dsp_in_reset};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value = {11'd0, ctrl_skip, 3'd0, ctrl_mu};
    end
    if (hit_status) begin
      read_value = {24'd0, status_value};
    end
    if (hit_round_cycles) begin
      read_value = {18'd0, mirror[17:4]};
    end
    if (hit_store_addr) begin
      read_value = {23'd0, store_word, 3'd0, store_bin};
    end
    if (hit_store_wdata0) begin
      read_value = store_wdata[31:0];
    end
    if (hit_store_wdata1) begin
      read_value = {18'd0, store_wdata[45:32]};
    end
    if (hit_store_rdata0) begin
      read_value = store_rdata[31:0];
    end
    if (hit_store_rdata1) begin
      read_value = {18'd0, store_rdata[45:32]};
    end
    if (hit_revision) begin
      read_value = REVISION_VALUE;
    end
    if (hit_shadow) begin
      read_value = {22'd0, shadow_value[word_address[2:0]]};
    end
    if (hit_cos) begin
      read_value = {24'd0, cos_value[word_address[3:0]]};
    end
    if (hit_sin) begin
      read_value = {24'd0, sin_value[word_address[3:0]]};
    end
  end

  // Answer in the access phase from registers loaded at the end of the setup phase
  assign apb_pready = response_valid & ~apb_reset;
  assign decide = apb_psel & ~(apb_penable & apb_pready);
  assign complete = apb_psel & apb_penable & apb_pready;
  assign write_accept = complete & apb_pwrite & ~apb_pslverr;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      response_valid <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (decide) begin
      response_valid <= 1'b1;
      apb_pslverr <= access_error;
      apb_prdata <= (access_error || apb_pwrite) ? 32'd0 : read_value;
    end else if (complete) begin
      response_valid <= 1'b0;
    end
  end

  // Launch an adopt at the end of the setup phase
  assign adopt_launch = decide & ~apb_penable & apb_pwrite & hit_adopt & apb_pwdata[0] & ~access_error;

  assens_sync u_adopt_ack_sync (
    .clk(apb_clk),
    .data_in(adopt_ack),
    .data_out(adopt_ack_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset || dsp_in_reset) begin
      adopt_req <= 1'b0;
      adopt_busy <= 1'b0;
    end else if (adopt_launch) begin
      adopt_req <= 1'b1;
      adopt_busy <= 1'b1;
    end else if (adopt_req && adopt_ack_seen) begin
      adopt_req <= 1'b0;
    end else if (!adopt_req && !adopt_ack_seen) begin
      adopt_busy <= 1'b0;
    end
  end

  // Run the command handshake
  assign cmd_accept = write_accept & hit_cmd;
  assign cmd_finish = cmd_req & cmd_ack_seen;

  assens_sync u_cmd_ack_sync (
    .clk(apb_clk),
    .data_in(cmd_ack),
    .data_out(cmd_ack_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset || dsp_in_reset) begin
      cmd_req <= 1'b0;
      cmd_busy <= 1'b0;
    end else if (cmd_accept) begin
      cmd_req <= 1'b1;
      cmd_busy <= 1'b1;
    end else if (cmd_finish) begin
      cmd_req <= 1'b0;
    end else if (!cmd_req && !cmd_ack_seen) begin
      cmd_busy <= 1'b0;
    end
  end

  // Hold the command as one flag per code until the next command
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      cmd_apply <= 1'b0;
      cmd_capture <= 1'b0;
      cmd_shadow_write <= 1'b0;
      cmd_shadow_read <= 1'b0;
      cmd_store_load <= 1'b0;
      cmd_store_save <= 1'b0;
      cmd_store_write <= 1'b0;
      cmd_store_read <= 1'b0;
    end else if (cmd_accept) begin
      cmd_apply <= code == CODE_APPLY;
      cmd_capture <= code == CODE_CAPTURE;
      cmd_shadow_write <= code == CODE_SHADOW_WRITE;
      cmd_shadow_read <= code == CODE_SHADOW_READ;
      cmd_store_load <= code == CODE_STORE_LOAD;
      cmd_store_save <= code == CODE_STORE_SAVE;
      cmd_store_write <= code == CODE_STORE_WRITE;
      cmd_store_read <= code == CODE_STORE_READ;
    end
  end

  // Take the command results when the acknowledge is seen
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      store_rdata <= '0;
    end else if (cmd_finish && cmd_store_read && !dsp_in_reset) begin
      store_rdata <= store_read_data;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset || dsp_in_reset) begin
      parity_error <= 1'b0;
    end else if (cmd_finish && cmd_store_load) begin
      parity_error <= load_failed;
    end
  end

  // Mirror the DSP status
  assens_sync u_status_sync (
    .clk(apb_clk),
    .data_in(status_req),
    .data_out(status_req_seen)
  );

  assign status_take = status_req_seen & ~status_ack;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_seen;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset || dsp_in_reset) begin
      mirror <= '0;
      status_valid <= 1'b0;
    end else if (status_take) begin
      mirror <= status_word;
      status_valid <= 1'b1;
    end
  end

  // Track the capture round until the mirror shows its end. Until the first refresh the
  // APB side cannot know whether a round runs, so it reports busy.
  always_ff @(posedge apb_clk) begin
    if (apb_reset || dsp_in_reset) begin
      capture_pending <= 1'b0;
      capture_sequence <= 1'b0;
    end else if (cmd_accept && code == CODE_CAPTURE) begin
      capture_pending <= 1'b1;
      capture_sequence <= mirror[1];
    end else if (mirror[1] != capture_sequence) begin
      capture_pending <= 1'b0;
    end
  end

  // Drop the capture flag from round_busy on the edge that loads the round's end, not one
  // edge later when the register clears, so that the status costs no more than the handshake.
  assign round_busy = ~dsp_in_reset & (~status_valid | (capture_pending & (mirror[1] == capture_sequence)) | mirror[0]);

  // Write the settings
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      ctrl_mu <= '0;
      ctrl_skip <= '0;
    end else if (write_accept && hit_ctrl) begin
      ctrl_mu <= apb_pwdata[4:0];
      ctrl_skip <= apb_pwdata[20:8];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      store_bin <= '0;
      store_word <= 1'b0;
    end else if (write_accept && hit_store_addr) begin
      store_bin <= apb_pwdata[4:0];
      store_word <= apb_pwdata[8];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      store_wdata <= '0;
    end else if (write_accept && hit_store_wdata0) begin
      store_wdata[31:0] <= apb_pwdata;
    end else if (write_accept && hit_store_wdata1) begin
      store_wdata[45:32] <= apb_pwdata[13:0];
    end
  end

  // Stage the shadow set, written by software or read back from the DSP side
  always_ff @(posedge apb_clk) begin
    for (int index = 0; index < COEF_COUNT; index++) begin
      if (apb_reset) begin
        shadow_value[index] <= '0;
      end else if (cmd_finish && cmd_shadow_read && !dsp_in_reset) begin
        shadow_value[index] <= shadow_read_data[index * COEF_BITS +: COEF_BITS];
      end else if (write_accept && hit_shadow && word_address[2:0] == index[2:0]) begin
        shadow_value[index] <= apb_pwdata[COEF_BITS-1:0];
      end
    end
  end

  // Stage cos and sin
  always_ff @(posedge apb_clk) begin
    for (int position = 0; position < 16; position++) begin
      if (apb_reset) begin
        cos_value[position] <= '0;
        sin_value[position] <= '0;
      end else if (write_accept && word_address[3:0] == position[3:0]) begin
        if (hit_cos) begin
          cos_value[position] <= apb_pwdata[7:0];
        end
        if (hit_sin) begin
          sin_value[position] <= apb_pwdata[7:0];
        end
      end
    end
  end

  // Flatten the staging registers
  always_comb begin
    for (int index = 0; index < COEF_COUNT; index++) begin
      shadow_staged[index * COEF_BITS +: COEF_BITS] = shadow_value[index];
    end
    for (int position = 0; position < 16; position++) begin
      cos_staged[8 * position +: 8] = cos_value[position];
      sin_staged[8 * position +: 8] = sin_value[position];
    end
  end

endmodule
