// ----------------------------------------------------------------------
// model_tb.sv
// Self-checking test of the reference model
// ----------------------------------------------------------------------

module model_tb;

  import fec_model_pkg::*;

  localparam int EXHAUSTIVE_CODEWORDS = 3;
  localparam int RANDOM_VECTORS = 2000;

  int passed;
  int failed;

  // --------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s", name);
      end
    end
  endfunction

  function automatic void check_result(input dec_result_t result, input logic [127:0] data,
                                       input logic fail, input int flips, input string name);
    check(result.data === data && result.fail === fail && int'(result.flips) == flips,
          $sformatf("%s: fail %0b flips %0d, expected fail %0b flips %0d, data %s", name,
                    result.fail, result.flips, fail, flips,
                    (result.data === data) ? "as expected" : "differs"));
  endfunction

  function automatic void check_detail(input dec_detail_t detail, input logic [127:0] data,
                                       input int flips, input int winner, input int metric,
                                       input string name);
    check_result(detail.result, data, 1'b0, flips, name);
    check(int'(detail.winner) == winner && int'(detail.metric) == metric,
          $sformatf("%s: winner %0d metric %0d, expected winner %0d metric %0d", name,
                    detail.winner, detail.metric, winner, metric));
  endfunction

  function automatic logic [112:0] random_info();
    logic [127:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom()};
    return bits[112:0];
  endfunction

  function automatic logic [511:0] make_llr(input logic [127:0] bits, input logic [2:0] magnitude);
    logic [511:0] llr;
    for (int i = 0; i < 128; i++) begin
      llr[4*i +: 4] = {bits[i], magnitude};
    end
    return llr;
  endfunction

  function automatic logic [511:0] set_magnitude(input logic [511:0] llr, input int position,
                                                 input logic [2:0] magnitude);
    logic [511:0] changed;
    changed = llr;
    changed[4*position +: 3] = magnitude;
    return changed;
  endfunction

  function automatic logic [511:0] flip_bit(input logic [511:0] llr, input int position);
    logic [511:0] changed;
    changed = llr;
    changed[4*position+3] = ~changed[4*position+3];
    return changed;
  endfunction

  function automatic bit is_codeword(input logic [127:0] bits);
    syndrome_t syndrome;
    syndrome = syndromes(bits);
    return syndrome == '0;
  endfunction

  // --------------------------------------------------------------------
  // GF(2^7) and encoder
  // --------------------------------------------------------------------

  task automatic test_field_and_code();
    elem_t        y;
    int           roots;
    bit           consistent;
    logic [127:0] word;
    logic [112:0] info;

    check(gf_alpha(7) == (gf_alpha(3) ^ 7'd1), "alpha^7 = alpha^3 + 1");

    consistent = 1'b1;
    for (int a = 1; a < 128; a++) begin
      if (gf_alpha(int'(gf_log(7'(a)))) != 7'(a) || gf_mul(7'(a), gf_inv(7'(a))) != 7'd1) begin
        consistent = 1'b0;
      end
      for (int b = 0; b < 128; b++) begin
        if (gf_mul(7'(a), 7'(b)) != gf_mul(7'(b), 7'(a))) begin
          consistent = 1'b0;
        end
      end
    end
    check(consistent, "log, inverse and commutative multiply");

    // Half-trace against a search for the roots of y^2 + y + c
    for (int c = 0; c < 128; c++) begin
      roots = 0;
      for (int r = 0; r < 128; r++) begin
        if ((gf_mul(7'(r), 7'(r)) ^ 7'(r)) == 7'(c)) begin
          roots++;
        end
      end
      y = gf_half_trace(7'(c));
      if (gf_trace(7'(c))) begin
        check(roots == 0, $sformatf("no root for Tr(%0d) = 1", c));
      end else begin
        check(roots == 2 && (gf_mul(y, y) ^ y) == 7'(c),
              $sformatf("half-trace root for c = %0d", c));
      end
    end

    // Every unit vector and some random words encode to codewords
    consistent = 1'b1;
    for (int k = 0; k < 113; k++) begin
      info = '0;
      info[k] = 1'b1;
      word = encode(info);
      if (!is_codeword(word) || word[126:14] != info) begin
        consistent = 1'b0;
      end
    end
    for (int n = 0; n < 100; n++) begin
      info = random_info();
      word = encode(info);
      if (!is_codeword(word) || word[126:14] != info) begin
        consistent = 1'b0;
      end
    end
    check(consistent, "encoder gives systematic codewords");
  endtask

  // --------------------------------------------------------------------
  // Every single and double error
  // --------------------------------------------------------------------

  task automatic test_all_double_errors();
    const int     units_of[EXHAUSTIVE_CODEWORDS] = '{8, 7, 4};
    logic [127:0] codeword;
    logic [511:0] base;
    logic [511:0] llr;
    dec_result_t  hard_result;
    dec_result_t  chase_result;
    int           errors;
    int           hard_misses;
    int           chase_misses;
    int           cases;

    for (int n = 0; n < EXHAUSTIVE_CODEWORDS; n++) begin
      codeword = (n == 0) ? '0 : encode(random_info());
      base = make_llr(codeword, 3'd7);
      for (int i = 0; i < 128; i++) begin
        base = set_magnitude(base, i, 3'($urandom_range(7, 3)));
      end
      check_result(decode(base, MODE_HARD, units_of[n]), codeword, 1'b0, 0,
                   $sformatf("codeword %0d, no error, hard", n));
      check_result(decode(base, MODE_CHASE, units_of[n]), codeword, 1'b0, 0,
                   $sformatf("codeword %0d, no error, chase", n));
      hard_misses = 0;
      chase_misses = 0;
      cases = 0;

      // First position -1 stands for a single error at the second
      for (int a = -1; a < 127; a++) begin
        for (int b = a + 1; b < 128; b++) begin
          llr = set_magnitude(flip_bit(base, b), b, 3'($urandom_range(1, 0)));
          errors = 1;
          if (a >= 0) begin
            llr = set_magnitude(flip_bit(llr, a), a, 3'($urandom_range(1, 0)));
            errors = 2;
          end
          cases++;

          hard_result = decode(llr, MODE_HARD, units_of[n]);
          if (hard_result.data !== codeword || hard_result.fail !== 1'b0 ||
              int'(hard_result.flips) != errors) begin
            hard_misses++;
            if (hard_misses <= 3) begin
              $display("FAIL: hard, codeword %0d, errors at %0d and %0d", n, a, b);
            end
          end

          chase_result = decode(llr, MODE_CHASE, units_of[n]);
          if (chase_result.data !== codeword || chase_result.fail !== 1'b0 ||
              int'(chase_result.flips) != errors) begin
            chase_misses++;
            if (chase_misses <= 3) begin
              $display("FAIL: chase U = %0d, codeword %0d, errors at %0d and %0d", units_of[n], n,
                       a, b);
            end
          end
        end
      end

      check(cases == 128 + 8128, $sformatf("codeword %0d ran %0d cases", n, cases));
      check(hard_misses == 0, $sformatf("hard, codeword %0d, %0d of %0d cases wrong", n,
                                        hard_misses, cases));
      check(chase_misses == 0, $sformatf("chase U = %0d, codeword %0d, %0d of %0d cases wrong",
                                         units_of[n], n, chase_misses, cases));
    end
  endtask

  // --------------------------------------------------------------------
  // Errors on the parity position
  // --------------------------------------------------------------------

  task automatic check_every_mode(input logic [511:0] llr, input logic [127:0] codeword,
                                  input int flips, input string name);
    for (int units = 4; units <= 8; units++) begin
      check_result(decode(llr, MODE_CHASE, units), codeword, 1'b0, flips,
                   $sformatf("%s, chase U = %0d", name, units));
    end
    check_result(decode(llr, MODE_HARD, 8), codeword, 1'b0, flips, {name, ", hard"});
    check_result(decode(llr, MODE_BYPASS, 8), hard_bits(llr), 1'b0, 0, {name, ", bypass"});
    check_result(decode(llr, 2'b11, 8), hard_bits(llr), 1'b0, 0, {name, ", mode 11"});
  endtask

  task automatic test_parity_position();
    logic [127:0] codeword;
    logic [511:0] llr;
    dec_detail_t  detail;

    for (int n = 0; n < 2; n++) begin
      codeword = (n == 0) ? '0 : encode(random_info());

      llr = make_llr(codeword, 3'd7);
      llr = set_magnitude(flip_bit(llr, 127), 127, 3'd3);
      check_every_mode(llr, codeword, 1, $sformatf("codeword %0d, error at 127", n));

      llr = make_llr(codeword, 3'd7);
      llr = set_magnitude(flip_bit(llr, 127), 127, 3'd3);
      llr = set_magnitude(flip_bit(llr, 10), 10, 3'd2);
      check_every_mode(llr, codeword, 2, $sformatf("codeword %0d, errors at 10 and 127", n));
    end

    // All-zero codeword, LRPs 0 to 3 right at magnitude 1, bit 127 wrong at 4
    llr = make_llr('0, 3'd7);
    for (int i = 0; i < 4; i++) begin
      llr = set_magnitude(llr, i, 3'd1);
    end
    llr = set_magnitude(flip_bit(llr, 127), 127, 3'd4);
    check_every_mode(llr, '0, 1, "zero codeword, bit 127 wrong at magnitude 4");
    for (int units = 4; units <= 8; units++) begin
      detail = decode_detail(llr, MODE_CHASE, units);
      check_detail(detail, '0, 1, 0, 4, $sformatf("bit 127 wrong at magnitude 4, U = %0d", units));
      check(detail.flip_mask == {1'b1, 127'd0}, "bit 127 wrong at magnitude 4, flip set {127}");
    end
  endtask

  // --------------------------------------------------------------------
  // Chase decoding by number of units
  // --------------------------------------------------------------------

  task automatic test_chase_cases();
    const int     unit_set[3] = '{4, 7, 8};
    logic [127:0] codeword;
    logic [127:0] received;
    logic [127:0] other;
    logic [511:0] llr;
    dec_detail_t  detail;
    dec_result_t  result;
    int           units;
    syndrome_t    syndrome;

    codeword = encode(random_info());

    // Three errors on LRPs 0 to 2: pattern 1 flips LRP 0 and solves the other two
    llr = make_llr(codeword, 3'd7);
    llr = set_magnitude(flip_bit(llr, 20), 20, 3'd1);
    llr = set_magnitude(flip_bit(llr, 50), 50, 3'd1);
    llr = set_magnitude(flip_bit(llr, 90), 90, 3'd1);
    for (int u = 0; u < 3; u++) begin
      units = unit_set[u];
      check_detail(decode_detail(llr, MODE_CHASE, units), codeword, 3, 1, 3,
                   $sformatf("three LRP errors, U = %0d", units));
    end
    check_result(decode(llr, MODE_HARD, 8), hard_bits(llr), 1'b1, 0, "three LRP errors, hard");

    // Four errors on the LRPs: pattern 2 flips two and solves two
    llr = set_magnitude(flip_bit(llr, 110), 110, 3'd1);
    for (int u = 0; u < 3; u++) begin
      units = unit_set[u];
      check_detail(decode_detail(llr, MODE_CHASE, units), codeword, 4, 2, 4,
                   $sformatf("four LRP errors, U = %0d", units));
    end

    // LRPs 0 to 2 right, LRP 3 wrong, two more errors. Only pattern 15
    // reaches the codeword, and it is the cheapest because
    // {0, 1, 2, 40, 60, 100} is not a codeword.
    syndrome = syndromes(128'b1 | 128'b10 | 128'b100 | (128'b1 << 40) | (128'b1 << 60) |
                         (128'b1 << 100));
    check(syndrome != '0, "{0, 1, 2, 40, 60, 100} is not a codeword");
    llr = make_llr(codeword, 3'd7);
    for (int i = 0; i < 3; i++) begin
      llr = set_magnitude(llr, i, 3'd1);
    end
    llr = set_magnitude(flip_bit(llr, 40), 40, 3'd2);
    llr = set_magnitude(flip_bit(llr, 60), 60, 3'd3);
    llr = set_magnitude(flip_bit(llr, 100), 100, 3'd3);
    check_detail(decode_detail(llr, MODE_CHASE, 8), codeword, 3, 15, 8, "LRP 3 wrong, U = 8");
    for (int u = 0; u < 2; u++) begin
      units = unit_set[u];
      detail = decode_detail(llr, MODE_CHASE, units);
      check(detail.result.fail == 1'b0 && detail.result.data != codeword &&
            detail.result.flips == 3'd5 && detail.winner == 4'd5 && detail.metric == 6'd17,
            $sformatf("LRP 3 wrong, U = %0d miscorrects with pattern 5", units));
    end

    // LRPs 1 and 3 wrong, two more errors: pattern 12, which U = 7 still has
    llr = set_magnitude(flip_bit(llr, 1), 1, 3'd1);
    for (int u = 1; u < 3; u++) begin
      units = unit_set[u];
      check_detail(decode_detail(llr, MODE_CHASE, units), codeword, 4, 12, 9,
                   $sformatf("LRPs 1 and 3 wrong, U = %0d", units));
    end
    detail = decode_detail(llr, MODE_CHASE, 4);
    check(detail.result.fail == 1'b0 && detail.result.data != codeword &&
          detail.result.flips == 3'd4 && detail.winner == 4'd6 && detail.metric == 6'd16,
          "LRPs 1 and 3 wrong, U = 4 miscorrects with pattern 6");

    // Tie between two codewords at metric 3. Pattern 1 reaches the other
    // codeword and pattern 15 the sent one, and the lower number wins.
    other = '0;
    other[11] = 1'b1;
    other[33] = 1'b1;
    other[49] = 1'b1;
    other[55] = 1'b1;
    other[77] = 1'b1;
    other[106] = 1'b1;
    check(is_codeword(other), "{11, 33, 49, 55, 77, 106} is a codeword");
    llr = make_llr(codeword, 3'd7);
    foreach (other[i]) begin
      if (other[i]) begin
        llr = set_magnitude(llr, i, 3'd1);
      end
    end
    llr = flip_bit(flip_bit(flip_bit(llr, 55), 77), 106);
    detail = decode_detail(llr, MODE_CHASE, 8);
    check_detail(detail, codeword ^ other, 3, 1, 3, "tie, U = 8");
    check(detail.pattern_valid[15] && detail.pattern_metric[15] == 6'd3,
          "tie, pattern 15 at metric 3");
    check_detail(decode_detail(llr, MODE_CHASE, 4), codeword ^ other, 3, 1, 3, "tie, U = 4");

    // Three errors away from the LRPs: no pattern is valid
    llr = make_llr(codeword, 3'd7);
    for (int i = 0; i < 4; i++) begin
      llr = set_magnitude(llr, i, 3'd1);
    end
    llr = flip_bit(flip_bit(flip_bit(llr, 23), 27), 53);
    received = hard_bits(llr);
    for (units = 4; units <= 8; units++) begin
      detail = decode_detail(llr, MODE_CHASE, units);
      check_result(detail.result, received, 1'b1, 0, $sformatf("no valid pattern, U = %0d", units));
      check(detail.pattern_valid == '0, $sformatf("no valid pattern, U = %0d, valid set", units));
    end
    check_result(decode(llr, MODE_HARD, 8), received, 1'b1, 0, "no valid pattern, hard");

    // Bypass leaves errors in place
    for (int n = 0; n < 20; n++) begin
      llr = make_llr(encode(random_info()), 3'd5);
      for (int k = 0; k < 5; k++) begin
        llr = flip_bit(llr, $urandom_range(127, 0));
      end
      result = decode(llr, MODE_BYPASS, 4 + n % 5);
      check_result(result, hard_bits(llr), 1'b0, 0, "bypass");
      result = decode(llr, 2'b11, 4 + n % 5);
      check_result(result, hard_bits(llr), 1'b0, 0, "mode 11");
    end
  endtask

  // --------------------------------------------------------------------
  // Random words: LRPs, pattern syndromes and results
  // --------------------------------------------------------------------

  task automatic test_random_words();
    logic [511:0] llr;
    logic [127:0] hard;
    logic [127:0] test_mask;
    logic [127:0] used;
    dec_detail_t  detail;
    syndrome_t    scratch;
    int           units;
    int           gray;
    int           rank;
    int           lrp_count;
    int           metric;
    int           best;
    int           position;
    int           misses[5];

    misses = '{default: 0};
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      units = 4 + n % 5;
      lrp_count = (units == 4) ? 3 : 4;
      if (n % 2 == 0) begin
        llr = make_llr(encode(random_info()), 3'd7);
        for (int i = 0; i < 128; i++) begin
          llr = set_magnitude(llr, i, 3'($urandom_range(7, 3)));
        end

        // Spread the LRPs over the word, with position 127 among them at times
        for (int k = 0; k < 5; k++) begin
          position = (k == 0 && n % 8 == 0) ? 127 : $urandom_range(127, 0);
          llr = set_magnitude(llr, position, 3'($urandom_range(2, 0)));
        end
        for (int k = 0; k < 1 + n % 7; k++) begin
          llr = flip_bit(llr, $urandom_range(127, 0));
        end
      end else begin
        llr = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
               $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
               $urandom(), $urandom()};
      end
      hard = hard_bits(llr);
      detail = decode_detail(llr, MODE_CHASE, units);

      // LRP k has exactly k positions before it in (magnitude, index) order
      used = '0;
      for (int k = 0; k < lrp_count; k++) begin
        rank = 0;
        for (int i = 0; i < 128; i++) begin
          if (llr[4*i +: 3] < llr[4*detail.lrp[k] +: 3] ||
              (llr[4*i +: 3] == llr[4*detail.lrp[k] +: 3] && i < int'(detail.lrp[k]))) begin
            rank++;
          end
        end
        if (rank != k || used[detail.lrp[k]]) begin
          misses[0]++;
        end
        used[detail.lrp[k]] = 1'b1;
      end

      // Gray-order syndromes against syndromes from scratch
      for (int j = 0; j < 2 * units; j++) begin
        gray = j ^ (j >> 1);
        test_mask = '0;
        for (int b = 0; b < lrp_count; b++) begin
          if (gray[b]) begin
            test_mask[detail.lrp[b]] = 1'b1;
          end
        end
        scratch = syndromes(hard ^ test_mask);
        if (detail.pattern_s1[j] != scratch.s1 || detail.pattern_s3[j] != scratch.s3) begin
          misses[1]++;
        end
      end

      // Result is a codeword at the smallest metric, or a failure
      if (detail.result.fail) begin
        if (detail.result.data !== hard || detail.result.flips != 3'd0 ||
            detail.pattern_valid != '0) begin
          misses[2]++;
        end
      end else begin
        metric = 0;
        for (int i = 0; i < 128; i++) begin
          if (detail.flip_mask[i]) begin
            metric += int'(llr[4*i +: 3]);
          end
        end
        best = 64;
        for (int j = 0; j < 2 * units; j++) begin
          if (detail.pattern_valid[j] && int'(detail.pattern_metric[j]) < best) begin
            best = int'(detail.pattern_metric[j]);
          end
        end
        if (!is_codeword(detail.result.data) || detail.result.data !== (hard ^ detail.flip_mask) ||
            int'(detail.result.flips) != $countones(detail.flip_mask) ||
            metric != int'(detail.metric) || best != metric ||
            !detail.pattern_valid[detail.winner]) begin
          misses[3]++;
        end
        for (int j = 0; j < int'(detail.winner); j++) begin
          if (detail.pattern_valid[j] && detail.pattern_metric[j] <= detail.metric) begin
            misses[4]++;
          end
        end
      end
    end

    check(misses[0] == 0, $sformatf("LRP order, %0d misses", misses[0]));
    check(misses[1] == 0, $sformatf("Gray-order syndromes, %0d misses", misses[1]));
    check(misses[2] == 0, $sformatf("failed words pass unchanged, %0d misses", misses[2]));
    check(misses[3] == 0, $sformatf("decoded words are codewords at the least metric, %0d misses",
                                    misses[3]));
    check(misses[4] == 0, $sformatf("no earlier pattern at or below the winning metric, %0d misses",
                                    misses[4]));
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  initial begin
    passed = 0;
    failed = 0;

    test_field_and_code();
    test_parity_position();
    test_chase_cases();
    test_random_words();
    test_all_double_errors();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "reference model test failed");
    end
  end

endmodule
