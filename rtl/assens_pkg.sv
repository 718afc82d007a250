// Assens-TX package

package assens_pkg;

  // precompensator size
  localparam int PRECOMP_TAPS = 2;
  localparam int COEF_COUNT = 4 * PRECOMP_TAPS;
  localparam int COEF_BITS = 10;
  localparam int COEF_WIDTH = COEF_COUNT * COEF_BITS;

  // identity set, w[0] = w[3] = 1.0
  localparam logic [COEF_WIDTH-1:0] COEF_IDENTITY = COEF_WIDTH'({10'd256, 10'd0, 10'd0, 10'd256});

  // row history relay
  localparam int CTX_RAW_WIDTH = 160;
  localparam int CTX_MIX_WIDTH = 80;
  localparam int CTX_NOTCH_WIDTH = 20 * (PRECOMP_TAPS - 1);
  localparam int CTX_WIDTH = CTX_RAW_WIDTH + CTX_MIX_WIDTH + CTX_NOTCH_WIDTH;

  // pipeline figures seen at the ports
  localparam int LATENCY = 29;
  localparam int COEF_TO_DAC = 4;
  localparam int CAPTURE_OFFSET = 16;

endpackage
