// Scan shift patterns and checks

package scan_shift_pkg;

  // Bits that must match once a chain has filled
  localparam int MIN_COMPARED = 50;

  // Pattern bit: alternating, walking one, walking zero, then pseudo-random
  function automatic logic pattern_bit(int phase, int chain, int index);
    int unsigned state;
    if (index < 32) begin
      return logic'((index + chain) % 2);
    end
    if (index < 64) begin
      return logic'(index - 32 == chain % 32);
    end
    if (index < 96) begin
      return logic'(index - 64 != chain % 32);
    end
    state = 32'h9E37_79B9 * (index + 1) ^ 32'h85EB_CA6B * (chain + 1) ^ 32'hC2B2_AE35 * (phase + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    state = state * 32'h297A_2D39;
    state = state ^ (state >> 15);
    return state[17];
  endfunction

  // Find the shortest delay at which the output repeats the input, or its
  // complement, over every bit after the fill. Returns -1 if there is none.
  function automatic int find_delay(logic sent[$], logic seen[$], output bit inverted);
    int count = seen.size();
    for (int delay = 1; delay <= count - MIN_COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1;
        for (int t = delay; t < count; t++) begin
          if (seen[t] !== (sent[t - delay] ^ logic'(polarity))) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          inverted = bit'(polarity);
          return delay;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  // Describe how the output departs from the expected stream
  function automatic string mismatch_text(logic sent[$], logic seen[$], int length);
    int unknown = 0;
    int first = -1;
    int matched = 0;
    logic polarity = logic'(length % 2);
    for (int t = length; t < seen.size(); t++) begin
      if (seen[t] !== 1'b0 && seen[t] !== 1'b1) unknown++;
      if (seen[t] === (sent[t - length] ^ polarity)) begin
        matched++;
      end else if (first < 0) begin
        first = t - length;
      end
    end
    return $sformatf("at %0d flops, %0d of %0d bits match, the first miss is input bit %0d, %0d bits unknown",
                     length, matched, seen.size() - length, first, unknown);
  endfunction

endpackage
