// Merge of two sorted candidate lists by rank counting, combinational. An
// element's place is its place in its own list plus the number of elements of
// the other list that rank above it. List A always holds the lower tiles, so a
// tie on the sum goes to A and one compare a pair is enough.
module djt_output_merge #(
  parameter int A_COUNT = 4,
  parameter int B_COUNT = 4,
  parameter int OUT_COUNT = 8,
  parameter int KEY_W = 14,
  parameter int TAG_W = 5
) (
  input  logic [A_COUNT*KEY_W-1:0] a_key,
  input  logic [A_COUNT*TAG_W-1:0] a_tag,
  input  logic [B_COUNT*KEY_W-1:0] b_key,
  input  logic [B_COUNT*TAG_W-1:0] b_tag,
  output logic [OUT_COUNT*KEY_W-1:0] out_key,
  output logic [OUT_COUNT*TAG_W-1:0] out_tag
);

  // Key compare a >= b as a tree of group compares, upper group first, so that
  // its depth grows with the log of the width
  function automatic logic at_least(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    logic [KEY_W-1:0] greater;
    logic [KEY_W-1:0] equal;
    int width;
    greater = a & ~b;
    equal = ~(a ^ b);
    width = KEY_W;
    for (int level = 0; level < $clog2(KEY_W); level++) begin
      for (int g = 0; g < KEY_W; g++) begin
        if (2 * g + 1 < width) begin
          greater[g] = greater[2*g+1] | (equal[2*g+1] & greater[2*g]);
          equal[g] = equal[2*g+1] & equal[2*g];
        end else if (2 * g < width) begin
          greater[g] = greater[2*g];
          equal[g] = equal[2*g];
        end
      end
      width = (width + 1) / 2;
    end
    return greater[0] | equal[0];
  endfunction

  // Pair compares, only for pairs that can meet within the kept places
  logic [A_COUNT*B_COUNT-1:0] a_above;

  for (genvar i = 0; i < A_COUNT; i++) begin : g_row
    for (genvar j = 0; j < B_COUNT; j++) begin : g_column
      if (i + j < OUT_COUNT) begin : g_compare
        assign a_above[i*B_COUNT+j] = at_least(a_key[i*KEY_W +: KEY_W], b_key[j*KEY_W +: KEY_W]);
      end else begin : g_unused
        assign a_above[i*B_COUNT+j] = 1'b0;
      end
    end
  end

  // Place p takes A[i] when exactly p-i elements of B rank above it,
  // and B[j] when exactly p-j elements of A do
  for (genvar p = 0; p < OUT_COUNT; p++) begin : g_place
    logic [A_COUNT-1:0] take_a;
    logic [B_COUNT-1:0] take_b;

    for (genvar i = 0; i < A_COUNT; i++) begin : g_from_a
      if (p >= i && p - i <= B_COUNT) begin : g_reach
        logic after_better;
        logic before_worse;
        if (p == i) begin : g_none_above
          assign after_better = 1'b1;
        end else begin : g_some_above
          assign after_better = ~a_above[i*B_COUNT+p-i-1];
        end
        if (p - i == B_COUNT) begin : g_none_below
          assign before_worse = 1'b1;
        end else begin : g_some_below
          assign before_worse = a_above[i*B_COUNT+p-i];
        end
        assign take_a[i] = after_better & before_worse;
      end else begin : g_out_of_reach
        assign take_a[i] = 1'b0;
      end
    end

    for (genvar j = 0; j < B_COUNT; j++) begin : g_from_b
      if (p >= j && p - j <= A_COUNT) begin : g_reach
        logic after_better;
        logic before_worse;
        if (p == j) begin : g_none_above
          assign after_better = 1'b1;
        end else begin : g_some_above
          assign after_better = a_above[(p-j-1)*B_COUNT+j];
        end
        if (p - j == A_COUNT) begin : g_none_below
          assign before_worse = 1'b1;
        end else begin : g_some_below
          assign before_worse = ~a_above[(p-j)*B_COUNT+j];
        end
        assign take_b[j] = after_better & before_worse;
      end else begin : g_out_of_reach
        assign take_b[j] = 1'b0;
      end
    end

    always_comb begin
      out_key[p*KEY_W +: KEY_W] = '0;
      out_tag[p*TAG_W +: TAG_W] = '0;
      for (int i = 0; i < A_COUNT; i++) begin
        out_key[p*KEY_W +: KEY_W] |= {KEY_W{take_a[i]}} & a_key[i*KEY_W +: KEY_W];
        out_tag[p*TAG_W +: TAG_W] |= {TAG_W{take_a[i]}} & a_tag[i*TAG_W +: TAG_W];
      end
      for (int j = 0; j < B_COUNT; j++) begin
        out_key[p*KEY_W +: KEY_W] |= {KEY_W{take_b[j]}} & b_key[j*KEY_W +: KEY_W];
        out_tag[p*TAG_W +: TAG_W] |= {TAG_W{take_b[j]}} & b_tag[j*TAG_W +: TAG_W];
      end
    end
  end

endmodule
