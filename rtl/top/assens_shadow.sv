// Shadow coefficient set

module assens_shadow
  import assens_pkg::*;
(
  input  logic                  dsp_clk,
  input  logic                  dsp_reset,

  input  logic                  round_update,
  input  logic [COEF_WIDTH-1:0] update_set,
  input  logic                  shadow_write_go,
  input  logic [COEF_WIDTH-1:0] shadow_staged,
  input  logic                  load_go,
  input  logic [COEF_WIDTH-1:0] load_set,
  input  logic                  shadow_read_go,

  output logic [COEF_WIDTH-1:0] shadow_set,
  output logic                  shadow_adapted,
  output logic [COEF_WIDTH-1:0] shadow_read_data,
  output logic [COEF_WIDTH-1:0] coef_data
);

  // Write the whole set on one edge. The engine's update wins, although the command
  // refusals keep the other writers away while a round runs.
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      shadow_set <= COEF_IDENTITY;
      shadow_adapted <= 1'b0;
    end else if (round_update) begin
      shadow_set <= update_set;
      shadow_adapted <= 1'b1;
    end else if (shadow_write_go) begin
      shadow_set <= shadow_staged;
      shadow_adapted <= 1'b0;
    end else if (load_go) begin
      shadow_set <= load_set;
      shadow_adapted <= 1'b0;
    end
  end

  // Hold a copy for the APB side
  always_ff @(posedge dsp_clk) begin
    if (shadow_read_go) begin
      shadow_read_data <= shadow_set;
    end
  end

  // Distribute to the tiles through one stage
  always_ff @(posedge dsp_clk) begin
    coef_data <= shadow_set;
  end

endmodule
