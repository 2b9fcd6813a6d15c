// ----------------------------------------------------------------------
// fec_model_pkg.sv
// Bit-exact reference model of the Chase decoder
// ----------------------------------------------------------------------

package fec_model_pkg;

  typedef logic [6:0] elem_t;

  typedef struct packed {
    logic [127:0] data;
    logic         fail;
    logic [2:0]   flips;
  } dec_result_t;

  typedef struct packed {
    elem_t s1;
    elem_t s3;
    logic  parity;
  } syndrome_t;

  typedef struct packed {
    logic            fail;
    logic [1:0]      count;
    logic [1:0][6:0] position;
  } correction_t;

  // Decoder internals for the model's own test and for debug
  typedef struct packed {
    dec_result_t      result;
    logic [127:0]     flip_mask;
    logic [3:0]       winner;
    logic [5:0]       metric;
    logic [3:0][6:0]  lrp;
    logic [15:0]      pattern_valid;
    logic [15:0][5:0] pattern_metric;
    logic [15:0][6:0] pattern_s1;
    logic [15:0][6:0] pattern_s3;
  } dec_detail_t;

  localparam logic [1:0] MODE_CHASE  = 2'b00;
  localparam logic [1:0] MODE_HARD   = 2'b01;
  localparam logic [1:0] MODE_BYPASS = 2'b10;

  // g(x) = m1(x) m3(x) = (x^7 + x^3 + 1)(x^7 + x^3 + x^2 + x + 1)
  localparam logic [14:0] GENERATOR = 15'h4377;

  // --------------------------------------------------------------------
  // GF(2^7) over x^7 + x^3 + 1
  // --------------------------------------------------------------------

  function automatic logic [126:0][6:0] make_power_table();
    logic [126:0][6:0] power;
    elem_t             value;
    value = 7'd1;
    for (int i = 0; i < 127; i++) begin
      power[i] = value;
      value = {value[5:0], 1'b0} ^ (value[6] ? 7'h09 : 7'h00);
    end
    return power;
  endfunction

  localparam logic [126:0][6:0] ALPHA_POWER = make_power_table();

  // Entry 0 is never read
  function automatic logic [127:0][6:0] make_log_table();
    logic [127:0][6:0] log_of;
    log_of = '0;
    for (int i = 0; i < 127; i++) begin
      log_of[ALPHA_POWER[i]] = 7'(i);
    end
    return log_of;
  endfunction

  localparam logic [127:0][6:0] ALPHA_LOG = make_log_table();

  // alpha^exponent for any exponent >= 0
  function automatic elem_t gf_alpha(input int exponent);
    return ALPHA_POWER[exponent % 127];
  endfunction

  function automatic logic [6:0] gf_log(input elem_t a);
    return ALPHA_LOG[a];
  endfunction

  function automatic elem_t gf_mul(input elem_t a, input elem_t b);
    if (a == '0 || b == '0) begin
      return '0;
    end
    return gf_alpha(int'(ALPHA_LOG[a]) + int'(ALPHA_LOG[b]));
  endfunction

  function automatic elem_t gf_inv(input elem_t a);
    return gf_alpha(127 - int'(ALPHA_LOG[a]));
  endfunction

  function automatic logic gf_trace(input elem_t a);
    elem_t sum;
    elem_t term;
    sum = a;
    term = a;
    for (int k = 1; k < 7; k++) begin
      term = gf_mul(term, term);
      sum ^= term;
    end
    return sum[0];
  endfunction

  // c + c^4 + c^16 + c^64, a root of y^2 + y + c when Tr(c) = 0
  function automatic elem_t gf_half_trace(input elem_t c);
    elem_t sum;
    elem_t term;
    sum = c;
    term = c;
    for (int k = 0; k < 3; k++) begin
      term = gf_mul(term, term);
      term = gf_mul(term, term);
      sum ^= term;
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------
  // Code
  // --------------------------------------------------------------------

  function automatic logic [127:0] hard_bits(input logic [511:0] llr);
    logic [127:0] bits;
    for (int i = 0; i < 128; i++) begin
      bits[i] = llr[4*i+3];
    end
    return bits;
  endfunction

  function automatic syndrome_t syndromes(input logic [127:0] bits);
    syndrome_t syndrome;
    syndrome = '0;
    for (int i = 0; i < 127; i++) begin
      if (bits[i]) begin
        syndrome.s1 ^= gf_alpha(i);
        syndrome.s3 ^= gf_alpha(3 * i);
      end
    end
    syndrome.parity = ^bits;
    return syndrome;
  endfunction

  // Systematic: info bit k at position 14 + k, check bits at 0 to 13
  function automatic logic [127:0] encode(input logic [112:0] info);
    logic [13:0]  remainder;
    logic         feedback;
    logic [127:0] word;
    remainder = '0;
    for (int k = 112; k >= 0; k--) begin
      feedback = info[k] ^ remainder[13];
      remainder = {remainder[12:0], 1'b0} ^ (feedback ? GENERATOR[13:0] : 14'd0);
    end
    word = '0;
    word[126:14] = info;
    word[13:0] = remainder;
    word[127] = ^word[126:0];
    return word;
  endfunction

  // --------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------

  // Closed-form double-error solve of the BCH(127,113) syndromes
  function automatic correction_t solve_errors(input elem_t s1, input elem_t s3);
    correction_t answer;
    elem_t       cube;
    elem_t       c;
    elem_t       x;
    answer = '0;
    cube = gf_mul(gf_mul(s1, s1), s1);

    if (s1 == '0) begin
      answer.fail = (s3 != '0);
    end else if (s3 == cube) begin
      answer.count = 2'd1;
      answer.position[0] = gf_log(s1);
    end else begin
      c = gf_mul(cube ^ s3, gf_inv(cube));
      if (gf_trace(c)) begin
        answer.fail = 1'b1;
      end else begin
        x = gf_mul(s1, gf_half_trace(c));
        answer.count = 2'd2;
        answer.position[0] = gf_log(x);
        answer.position[1] = gf_log(x ^ s1);
      end
    end
    return answer;
  endfunction

  function automatic dec_detail_t decode_detail(input logic [511:0] llr, input logic [1:0] mode,
                                                input int units);
    dec_detail_t     detail;
    logic [2:0]      magnitude [128];
    logic [127:0]    hard;
    logic [127:0]    taken;
    logic [127:0]    test_mask;
    logic [127:0]    correction_mask;
    logic [127:0]    flip_mask;
    syndrome_t       received;
    correction_t     answer;
    elem_t           s1;
    elem_t           s3;
    int              lrp_count;
    int              pattern_count;
    int              least;
    int              position;
    int              metric;
    int              gray;
    int              previous_gray;
    int              changed;
    logic            found;

    hard = hard_bits(llr);
    for (int i = 0; i < 128; i++) begin
      magnitude[i] = llr[4*i +: 3];
    end
    detail = '0;
    detail.result.data = hard;

    if (mode[1]) begin
      return detail;
    end

    if (units < 4 || units > 8) begin
      $error("fec_model_pkg::decode: units = %0d is outside 4 to 8", units);
      detail.result.fail = 1'b1;
      return detail;
    end

    lrp_count = (units == 4) ? 3 : 4;
    pattern_count = (mode == MODE_HARD) ? 1 : 2 * units;

    // Least reliable positions
    taken = '0;
    for (int k = 0; k < lrp_count; k++) begin
      least = -1;
      for (int i = 0; i < 128; i++) begin
        if (!taken[i] && (least < 0 || magnitude[i] < magnitude[least])) begin
          least = i;
        end
      end
      taken[least] = 1'b1;
      detail.lrp[k] = 7'(least);
    end

    // Test patterns in Gray order
    received = syndromes(hard);
    s1 = received.s1;
    s3 = received.s3;
    previous_gray = 0;
    found = 1'b0;
    for (int j = 0; j < pattern_count; j++) begin
      gray = j ^ (j >> 1);

      if (j > 0) begin
        changed = gray ^ previous_gray;
        for (int b = 0; b < lrp_count; b++) begin
          position = int'(detail.lrp[b]);
          if (changed[b] && position != 127) begin
            s1 ^= gf_alpha(position);
            s3 ^= gf_alpha(3 * position);
          end
        end
      end
      previous_gray = gray;
      detail.pattern_s1[j] = s1;
      detail.pattern_s3[j] = s3;

      test_mask = '0;
      for (int b = 0; b < lrp_count; b++) begin
        if (gray[b]) begin
          test_mask[detail.lrp[b]] = 1'b1;
        end
      end

      answer = solve_errors(s1, s3);
      if (answer.fail) begin
        continue;
      end
      correction_mask = '0;
      for (int k = 0; k < int'(answer.count); k++) begin
        correction_mask[answer.position[k]] = 1'b1;
      end

      // Extended-code completion
      if ((int'(received.parity) + $countones(test_mask) + int'(answer.count)) % 2 == 1) begin
        if (answer.count == 2'd2) begin
          continue;
        end
        correction_mask[127] = 1'b1;
      end
      flip_mask = test_mask ^ correction_mask;

      // Metric over the flip set. A position in both T and B has a clear
      // mask bit, so it is never counted.
      metric = 0;
      for (int b = 0; b < lrp_count; b++) begin
        if (gray[b] && flip_mask[detail.lrp[b]]) begin
          metric += int'(magnitude[detail.lrp[b]]);
        end
      end
      for (int k = 0; k < int'(answer.count); k++) begin
        if (flip_mask[answer.position[k]]) begin
          metric += int'(magnitude[answer.position[k]]);
        end
      end
      if (correction_mask[127] && flip_mask[127]) begin
        metric += int'(magnitude[127]);
      end
      detail.pattern_valid[j] = 1'b1;
      detail.pattern_metric[j] = 6'(metric);

      // Lower pattern number wins a tie
      if (!found || metric < int'(detail.metric)) begin
        found = 1'b1;
        detail.winner = 4'(j);
        detail.metric = 6'(metric);
        detail.flip_mask = flip_mask;
      end
    end

    if (found) begin
      detail.result.data = hard ^ detail.flip_mask;
      detail.result.flips = 3'($countones(detail.flip_mask));
    end else begin
      detail.result.fail = 1'b1;
    end
    return detail;
  endfunction

  function automatic dec_result_t decode(input logic [511:0] llr, input logic [1:0] mode,
                                         input int units);
    dec_detail_t detail;
    detail = decode_detail(llr, mode, units);
    return detail.result;
  endfunction

endpackage
