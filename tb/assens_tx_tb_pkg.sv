// Assens-TX testbench arithmetic

`timescale 1ns/1ps

package assens_tx_tb_pkg;

  // Functions stay out of line, because inlining them at every call multiplies the simulator's build time.

  typedef logic [79:0] coef_set_t;

  function automatic longint round_shift(longint value, int shift);
    /*verilator no_inline_task*/
    longint half;
    half = longint'(1) << (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint saturate(longint value, int bits);
    /*verilator no_inline_task*/
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint coef(coef_set_t set, int index);
    /*verilator no_inline_task*/
    logic [9:0] field;
    field = set[10 * index +: 10];
    return longint'(signed'(field));
  endfunction

  function automatic coef_set_t make_set(int values [8]);
    /*verilator no_inline_task*/
    coef_set_t set;
    for (int i = 0; i < 8; i++)
      set[10 * i +: 10] = values[i][9:0];
    return set;
  endfunction

  function automatic string set_text(coef_set_t set);
    /*verilator no_inline_task*/
    string text;
    text = "";
    for (int i = 0; i < 8; i++)
      text = {text, $sformatf("%0d%s", coef(set, i), (i < 7) ? " " : "")};
    return text;
  endfunction

  // Sample p of a capture row: I in [20p+9:20p], Q in [20p+19:20p+10]
  function automatic longint row_i(logic [319:0] row, int position);
    /*verilator no_inline_task*/
    logic [9:0] field;
    field = row[20 * position +: 10];
    return longint'(signed'(field));
  endfunction

  function automatic longint row_q(logic [319:0] row, int position);
    /*verilator no_inline_task*/
    logic [9:0] field;
    field = row[20 * position + 10 +: 10];
    return longint'(signed'(field));
  endfunction

  // DAC block from the precompensator inputs of a block and its predecessor
  function automatic logic [255:0] precomp_block(logic [319:0] row, logic [319:0] previous, coef_set_t set);
    /*verilator no_inline_task*/
    logic [255:0] block;
    longint xi0;
    longint xq0;
    longint xi1;
    longint xq1;
    longint yi;
    longint yq;
    for (int p = 0; p < 16; p++) begin
      xi0 = row_i(row, p);
      xq0 = row_q(row, p);
      xi1 = (p == 0) ? row_i(previous, 15) : row_i(row, p - 1);
      xq1 = (p == 0) ? row_q(previous, 15) : row_q(row, p - 1);
      yi = coef(set, 0) * xi0 + coef(set, 1) * xq0 + coef(set, 4) * xi1 + coef(set, 5) * xq1;
      yq = coef(set, 2) * xi0 + coef(set, 3) * xq0 + coef(set, 6) * xi1 + coef(set, 7) * xq1;
      yi = saturate(round_shift(yi, 10), 8);
      yq = saturate(round_shift(yq, 10), 8);
      block[8 * p +: 8] = yi[7:0];
      block[128 + 8 * p +: 8] = yq[7:0];
    end
    return block;
  endfunction

  function automatic coef_set_t lms_update(coef_set_t set, longint correlation [8], int mu);
    /*verilator no_inline_task*/
    coef_set_t result;
    longint step;
    longint value;
    for (int i = 0; i < 8; i++) begin
      step = (mu == 0) ? correlation[i] : round_shift(correlation[i], mu);
      value = saturate(coef(set, i) - step, 10);
      result[10 * i +: 10] = value[9:0];
    end
    return result;
  endfunction

  // Store word of four coefficients with parity, valid and adapted bits
  function automatic logic [45:0] store_word(coef_set_t set, int word, bit valid, bit adapted);
    /*verilator no_inline_task*/
    logic [45:0] data;
    logic [9:0] field;
    data = '0;
    for (int j = 0; j < 4; j++) begin
      field = set[10 * (4 * word + j) +: 10];
      data[11 * j +: 10] = field;
      data[11 * j + 10] = ^field;
    end
    data[44] = valid;
    data[45] = adapted;
    return data;
  endfunction

  function automatic int first_difference(logic [255:0] expected, logic [255:0] seen);
    /*verilator no_inline_task*/
    for (int p = 0; p < 16; p++)
      if (expected[8 * p +: 8] !== seen[8 * p +: 8] || expected[128 + 8 * p +: 8] !== seen[128 + 8 * p +: 8])
        return p;
    return -1;
  endfunction

endpackage
