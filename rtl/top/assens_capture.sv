// Capture window

module assens_capture
  import assens_pkg::*;
(
  input  logic         dsp_clk,
  input  logic         dsp_reset_n,
  input  logic         round_begin,
  input  logic         round_active,
  input  logic [13:0]  cycle_count,
  input  logic [319:0] cap_data,
  input  logic         fetch_enable,
  input  logic [7:0]   fetch_address,
  input  logic         fetch_take,
  output logic [319:0] row_data,
  output logic         row_valid,
  output logic [19:0]  window_previous
);

  // edges from cap_data to the DAC ports
  localparam int CAP_TO_DAC = 4;

  // Row c stands in capture_q while cycle_count is WINDOW_START + c and is written on the next edge.
  localparam int WINDOW_START = CAPTURE_OFFSET + 1 - CAP_TO_DAC;
  localparam int WINDOW_LAST = WINDOW_START + 255;

  logic         capture_enable;
  logic         capture_clock;
  logic [319:0] capture_q;
  logic         in_window;
  logic         window_done;
  logic [7:0]   window_row;
  logic         read_now;
  logic         row_requested;
  logic         read_returning;
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [319:0] read_word;

  // Clock the row register only around the window to keep it quiet between rounds.
  assign capture_enable = round_active && cycle_count >= 14'(WINDOW_START - 1) && cycle_count <= 14'(WINDOW_LAST);

  assens_clock_gate u_capture_gate (
    .clock       (dsp_clk),
    .enable      (capture_enable),
    .test_enable (1'b0),
    .gated_clock (capture_clock)
  );

  // register the tile row next to the macros
  always_ff @(posedge capture_clock) begin
    capture_q <= cap_data;
  end

  // locate the window
  assign in_window = round_active && cycle_count >= 14'(WINDOW_START) && cycle_count <= 14'(WINDOW_LAST);
  assign window_row = 8'(cycle_count - 14'(WINDOW_START));

  // keep the sample before the window for tap 1
  always_ff @(posedge dsp_clk) begin
    if (round_active && cycle_count == 14'(WINDOW_START)) begin
      window_previous <= capture_q[319:300];
    end
  end

  // Reads wait for the edge after the last window write because the macros have one port.
  assign read_now = fetch_enable && window_done && !row_requested && !in_window;

  // track the window and the fetch
  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      window_done <= 1'b0;
      row_requested <= 1'b0;
      port_enable <= 1'b0;
      port_write <= 1'b0;
      read_returning <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      if (round_begin) begin
        window_done <= 1'b0;
      end else if (round_active && cycle_count == 14'(WINDOW_LAST)) begin
        window_done <= 1'b1;
      end

      if (round_begin || fetch_take) begin
        row_requested <= 1'b0;
      end else if (read_now) begin
        row_requested <= 1'b1;
      end

      port_enable <= in_window || read_now;
      port_write <= in_window;
      read_returning <= port_enable && !port_write;

      if (round_begin || fetch_take) begin
        row_valid <= 1'b0;
      end else if (read_returning) begin
        row_valid <= 1'b1;
      end
    end
  end

  // address the write row or the fetched row
  always_ff @(posedge dsp_clk) begin
    port_address <= in_window ? window_row : fetch_address;
  end

  // store the row in five macros
  for (genvar macro = 0; macro < 5; macro++) begin : gen_macro
    assens_sram_256x64 u_capture_ram (
      .clk          (dsp_clk),
      .enable       (port_enable),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (capture_q[64*macro +: 64]),
      .read_data    (read_word[64*macro +: 64])
    );
  end

  // hold the fetched row
  always_ff @(posedge dsp_clk) begin
    if (read_returning) begin
      row_data <= read_word;
    end
  end

endmodule
