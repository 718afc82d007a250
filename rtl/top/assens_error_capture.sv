// Error capture

module assens_error_capture (
  input  logic         dsp_clk,
  input  logic         dsp_reset_n,
  input  logic         round_begin,
  input  logic [12:0]  round_skip,
  input  logic         deadline,
  input  logic [63:0]  err_data,
  input  logic         err_valid,
  output logic         err_ready,
  output logic         expire,
  input  logic         fetch_enable,
  input  logic [7:0]   fetch_address,
  input  logic         fetch_take,
  output logic [255:0] error_data,
  output logic         error_valid
);

  logic [12:0] skip_remaining;
  logic        skip_done;
  logic [10:0] kept_count;
  logic        take;
  logic        keep;
  logic        final_take;
  logic        beats_ready;
  logic [63:0] beat_q;
  logic [3:0]  write_now;
  logic [3:0]  read_now;
  logic [3:0]  error_requested;
  logic [3:0]  port_enable;
  logic [3:0]  port_write;
  logic [7:0]  port_address [4];
  logic [3:0]  read_returning;
  logic [3:0]  error_loaded;
  logic [63:0] read_word [4];

  // accept beats
  assign take = err_valid && err_ready;
  assign keep = take && skip_done;
  assign final_take = keep && kept_count[9:0] == 10'd1023;
  assign expire = deadline && err_ready && !final_take;

  always_ff @(posedge dsp_clk) begin
    if (!dsp_reset_n) begin
      err_ready <= 1'b0;
      skip_done <= 1'b0;
      kept_count <= '0;
    end else begin
      if (round_begin) begin
        err_ready <= 1'b1;
      end else if (final_take || expire) begin
        err_ready <= 1'b0;
      end

      if (round_begin) begin
        skip_done <= round_skip == '0;
      end else if (take && !skip_done) begin
        skip_done <= skip_remaining == 13'd1;
      end

      if (round_begin) begin
        kept_count <= '0;
      end else if (keep) begin
        kept_count <= kept_count + 11'd1;
      end
    end
  end

  // count the discarded beats
  always_ff @(posedge dsp_clk) begin
    if (round_begin) begin
      skip_remaining <= round_skip;
    end else if (take && !skip_done) begin
      skip_remaining <= skip_remaining - 13'd1;
    end
  end

  // register every beat
  always_ff @(posedge dsp_clk) begin
    beat_q <= err_data;
  end

  // An address is read only after the write of its fourth beat.
  assign beats_ready = kept_count[10:2] > {1'b0, fetch_address};

  for (genvar macro = 0; macro < 4; macro++) begin : gen_macro

    // Beat b goes to macro b mod 4. A write takes the port and the read of that macro waits a cycle.
    assign write_now[macro] = keep && kept_count[1:0] == 2'(macro);
    assign read_now[macro] = !write_now[macro] && fetch_enable && beats_ready && !error_requested[macro];

    // issue writes and reads
    always_ff @(posedge dsp_clk) begin
      if (!dsp_reset_n) begin
        error_requested[macro] <= 1'b0;
        port_enable[macro] <= 1'b0;
        port_write[macro] <= 1'b0;
        read_returning[macro] <= 1'b0;
        error_loaded[macro] <= 1'b0;
      end else begin
        if (round_begin || fetch_take) begin
          error_requested[macro] <= 1'b0;
        end else if (read_now[macro]) begin
          error_requested[macro] <= 1'b1;
        end

        port_enable[macro] <= write_now[macro] || read_now[macro];
        port_write[macro] <= write_now[macro];
        read_returning[macro] <= port_enable[macro] && !port_write[macro];

        if (round_begin || fetch_take) begin
          error_loaded[macro] <= 1'b0;
        end else if (read_returning[macro]) begin
          error_loaded[macro] <= 1'b1;
        end
      end
    end

    always_ff @(posedge dsp_clk) begin
      port_address[macro] <= write_now[macro] ? kept_count[9:2] : fetch_address;
    end

    assens_sram_256x64 u_error_ram (
      .clk          (dsp_clk),
      .enable       (port_enable[macro]),
      .write_enable (port_write[macro]),
      .address      (port_address[macro]),
      .write_data   (beat_q),
      .read_data    (read_word[macro])
    );

    // hold the fetched beat
    always_ff @(posedge dsp_clk) begin
      if (read_returning[macro]) begin
        error_data[64*macro +: 64] <= read_word[macro];
      end
    end
  end

  assign error_valid = &error_loaded;

endmodule
