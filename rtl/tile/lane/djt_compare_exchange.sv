// Compare-exchange element of the sorting network, ascending on the key in the upper bits
module djt_compare_exchange #(
  parameter int KEY_W = 12,
  parameter int DATA_W = 10
) (
  input  logic [KEY_W+DATA_W-1:0] a,
  input  logic [KEY_W+DATA_W-1:0] b,
  output logic [KEY_W+DATA_W-1:0] low,
  output logic [KEY_W+DATA_W-1:0] high
);

  logic swap;

  assign swap = a[KEY_W+DATA_W-1:DATA_W] > b[KEY_W+DATA_W-1:DATA_W];
  assign low = swap ? b : a;
  assign high = swap ? a : b;

endmodule
