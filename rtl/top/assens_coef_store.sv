// Coefficient store

module assens_coef_store
  import assens_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  command_reset,

  input  logic                  store_load_go,
  input  logic                  store_save_go,
  input  logic                  store_write_go,
  input  logic                  store_read_go,
  input  logic [4:0]            store_bin,
  input  logic                  store_word,
  input  logic [45:0]           store_wdata,
  input  logic [COEF_WIDTH-1:0] shadow_set,
  input  logic                  shadow_adapted,

  output logic                  load_go,
  output logic [COEF_WIDTH-1:0] load_set,
  output logic                  load_failed,
  output logic [45:0]           store_read_data
);

  localparam int WORD_BITS = 46;
  localparam int SLOT_BITS = COEF_BITS + 1;
  localparam int VALID_BIT = 44;
  localparam int ADAPTED_BIT = 45;

  logic [1:0]           macro_enable;
  logic                 macro_write;
  logic [4:0]           macro_address;
  logic [WORD_BITS-1:0] macro_wdata [2];
  logic [WORD_BITS-1:0] macro_rdata [2];
  logic [WORD_BITS-1:0] save_word [2];
  logic [WORD_BITS-1:0] load_word [2];
  logic [2:0]           load_stage;
  logic [1:0]           read_stage;
  logic                 read_select;
  logic [7:0]           parity_match;
  logic                 load_valid;

  // Build the save words: coefficient, then its parity, four to a word
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      save_word[word] = '0;
      save_word[word][VALID_BIT] = 1'b1;
      save_word[word][ADAPTED_BIT] = shadow_adapted;
      for (int slot = 0; slot < 4; slot++) begin
        save_word[word][slot * SLOT_BITS +: COEF_BITS] = shadow_set[(4 * word + slot) * COEF_BITS +: COEF_BITS];
        save_word[word][slot * SLOT_BITS + COEF_BITS] = ^shadow_set[(4 * word + slot) * COEF_BITS +: COEF_BITS];
      end
    end
  end

  // Issue the macro access from registers
  always_ff @(posedge dsp_clk) begin
    if (command_reset) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
    end else begin
      macro_enable[0] <= store_load_go | store_save_go | ((store_write_go | store_read_go) & ~store_word);
      macro_enable[1] <= store_load_go | store_save_go | ((store_write_go | store_read_go) & store_word);
      macro_write <= store_save_go | store_write_go;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (store_load_go || store_save_go || store_write_go || store_read_go) begin
      macro_address <= store_bin;
      macro_wdata[0] <= store_save_go ? save_word[0] : store_wdata;
      macro_wdata[1] <= store_save_go ? save_word[1] : store_wdata;
      read_select <= store_word;
    end
  end

  // Instantiate both macros
  for (genvar word = 0; word < 2; word++) begin : gen_macro
    assens_sram_32x46 u_sram (
      .clk(dsp_clk),
      .enable(macro_enable[word]),
      .write_enable(macro_write),
      .address(macro_address),
      .write_data(macro_wdata[word]),
      .read_data(macro_rdata[word])
    );
  end

  // Track reads through the macro latency
  always_ff @(posedge dsp_clk) begin
    if (command_reset) begin
      load_stage <= '0;
      read_stage <= '0;
    end else begin
      load_stage <= {load_stage[1:0], store_load_go};
      read_stage <= {read_stage[0], store_read_go};
    end
  end

  // Register the read words
  always_ff @(posedge dsp_clk) begin
    if (load_stage[1]) begin
      load_word[0] <= macro_rdata[0];
      load_word[1] <= macro_rdata[1];
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (read_stage[1]) begin
      store_read_data <= read_select ? macro_rdata[1] : macro_rdata[0];
    end
  end

  // Check parity and valid bits of both words
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      parity_match[index] = ~^load_word[index / 4][(index % 4) * SLOT_BITS +: SLOT_BITS];
      load_set[index * COEF_BITS +: COEF_BITS] = load_word[index / 4][(index % 4) * SLOT_BITS +: COEF_BITS];
    end
  end

  assign load_valid = (&parity_match) & load_word[0][VALID_BIT] & load_word[1][VALID_BIT];
  assign load_go = load_stage[2] & load_valid;

  // Keep the load result for the APB side
  always_ff @(posedge dsp_clk) begin
    if (load_stage[2]) begin
      load_failed <= ~load_valid;
    end
  end

endmodule
