// ----------------------------------------------------------------------
// lrp_merge.sv
// Least reliable entries of sorted lists, by rank
// ----------------------------------------------------------------------

// Every list is sorted by (magnitude, position), and every position of list p
// is below every position of list p + 1. A tie between lists then goes to the
// lower list, so only magnitudes are compared.
module lrp_merge #(
  parameter int LISTS    = 2,
  parameter int LENGTH   = 4,
  parameter int KEEP     = 4,
  parameter int POS_BITS = 7
) (
  input  logic [LISTS-1:0][LENGTH-1:0][2:0]          in_mag,
  input  logic [LISTS-1:0][LENGTH-1:0][POS_BITS-1:0] in_pos,
  output logic [KEEP-1:0][2:0]                       out_mag,
  output logic [KEEP-1:0][POS_BITS-1:0]              out_pos
);

  localparam int PAIRS = LISTS * (LISTS - 1) / 2 * LENGTH * LENGTH;

  typedef logic [KEEP-1:0] count_t;

  // Entry (p, i) against entry (q, j) of a later list q
  function automatic int pair_index(input int p, input int i, input int q, input int j);
    return ((q * (q - 1)) / 2 + p) * LENGTH * LENGTH + i * LENGTH + j;
  endfunction

  // One-hot counts, all zero at KEEP or more
  function automatic count_t add_counts(input count_t a, input count_t b);
    count_t sum;
    sum = '0;
    for (int v = 0; v < KEEP; v++) begin
      for (int c = 0; c <= v; c++) begin
        sum[v] = sum[v] | (a[c] & b[v - c]);
      end
    end
    return sum;
  endfunction

  function automatic count_t thermometer_count(input logic [LENGTH-1:0] ahead);
    count_t count;
    for (int c = 0; c < KEEP; c++) begin
      if (c == 0) begin
        count[c] = ~ahead[0];
      end else if (c < LENGTH) begin
        count[c] = ahead[c-1] & ~ahead[c];
      end else if (c == LENGTH) begin
        count[c] = ahead[LENGTH-1];
      end else begin
        count[c] = 1'b0;
      end
    end
    return count;
  endfunction

  function automatic count_t tree_sum(input logic [LISTS-1:0][KEEP-1:0] counts);
    logic [LISTS-1:0][KEEP-1:0] partial;
    partial = counts;
    for (int stride = 1; stride < LISTS; stride = stride * 2) begin
      for (int k = 0; k + stride < LISTS; k = k + 2 * stride) begin
        partial[k] = add_counts(partial[k], partial[k + stride]);
      end
    end
    return partial[0];
  endfunction

  // Magnitude comparators, one per pair
  logic [PAIRS-1:0] later_less;

  always_comb begin
    for (int q = 1; q < LISTS; q++) begin
      for (int p = 0; p < q; p++) begin
        for (int i = 0; i < LENGTH; i++) begin
          for (int j = 0; j < LENGTH; j++) begin
            later_less[pair_index(p, i, q, j)] = in_mag[q][j] < in_mag[p][i];
          end
        end
      end
    end
  end

  // Rank of every entry
  logic [LISTS-1:0][LENGTH-1:0][KEEP-1:0] rank;

  always_comb begin
    logic [LISTS-1:0][KEEP-1:0] counts;
    logic [LENGTH-1:0] ahead;
    for (int p = 0; p < LISTS; p++) begin
      for (int i = 0; i < LENGTH; i++) begin
        for (int q = 0; q < LISTS; q++) begin
          for (int j = 0; j < LENGTH; j++) begin
            if (q > p) begin
              ahead[j] = later_less[pair_index(p, i, q, j)];
            end else if (q < p) begin
              ahead[j] = ~later_less[pair_index(q, j, p, i)];
            end else begin
              ahead[j] = j < i;
            end
          end
          counts[q] = thermometer_count(ahead);
        end
        rank[p][i] = tree_sum(counts);
      end
    end
  end

  // Select by rank
  always_comb begin
    for (int k = 0; k < KEEP; k++) begin
      out_mag[k] = '0;
      out_pos[k] = '0;
      for (int p = 0; p < LISTS; p++) begin
        for (int i = 0; i < LENGTH; i++) begin
          out_mag[k] = out_mag[k] | ({3{rank[p][i][k]}} & in_mag[p][i]);
          out_pos[k] = out_pos[k] | ({POS_BITS{rank[p][i][k]}} & in_pos[p][i]);
        end
      end
    end
  end

endmodule
