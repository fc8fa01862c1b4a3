// Batcher odd-even merge sort of the 16 cells of a cone, ascending on the key and
// carrying each cell's energy. The network has ten compare levels, placed two to a
// register stage. The partner function gives, for each level, the position that each
// position is compared with, so the generate loops below are the network's table.
module djt_sort_network
  import djt_pkg::*;
#(
  parameter int KEY_W = 12,
  parameter int DATA_W = ENERGY_W
) (
  input  logic [4:0] stage_clk,
  input  logic [KEY_W+DATA_W-1:0] in_element [CONE_CELLS],
  output logic [KEY_W+DATA_W-1:0] out_element [CONE_CELLS]
);

  localparam int ELEMENT_W = KEY_W + DATA_W;
  localparam int LEVELS = 10;

  // Partner of a position at one level, or the position itself when it is not compared.
  // Levels run through the merge steps (p, k) with p = 1, 2, 4, 8 and k = p down to 1.
  function automatic int partner(input int level, input int position);
    int step;
    int result;
    step = 0;
    result = position;
    for (int p = 1; p < CONE_CELLS; p = p * 2) begin
      for (int k = p; k >= 1; k = k / 2) begin
        if (step == level) begin
          for (int j = k % p; j + k < CONE_CELLS; j = j + 2 * k) begin
            for (int i = 0; i < k && i + j + k < CONE_CELLS; i++) begin
              if ((i + j) / (2 * p) == (i + j + k) / (2 * p)) begin
                if (i + j == position) begin
                  result = i + j + k;
                end
                if (i + j + k == position) begin
                  result = i + j;
                end
              end
            end
          end
        end
        step = step + 1;
      end
    end
    return result;
  endfunction

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic [ELEMENT_W-1:0] node_in [CONE_CELLS];
    logic [ELEMENT_W-1:0] node_out [CONE_CELLS];

    // Level inputs: an even level starts a register stage
    if (l == 0) begin : g_first
      assign node_in = in_element;
    end else if (l % 2 == 0) begin : g_registered
      assign node_in = g_level[l-1].g_stage.element_q;
    end else begin : g_direct
      assign node_in = g_level[l-1].node_out;
    end

    // Compare-exchange pairs, the lower position taking the smaller key
    for (genvar x = 0; x < CONE_CELLS; x++) begin : g_position
      localparam int OTHER = partner(l, x);
      if (OTHER > x) begin : g_pair
        djt_compare_exchange #(
          .KEY_W(KEY_W),
          .DATA_W(DATA_W)
        ) u_exchange (
          .a(node_in[x]),
          .b(node_in[OTHER]),
          .low(node_out[x]),
          .high(node_out[OTHER])
        );
      end else if (OTHER == x) begin : g_pass
        assign node_out[x] = node_in[x];
      end
    end

    // Stage register after every odd level
    if (l % 2 == 1) begin : g_stage
      logic [ELEMENT_W-1:0] element_q [CONE_CELLS];

      always_ff @(posedge stage_clk[l/2]) begin
        element_q <= node_out;
      end
    end
  end

  assign out_element = g_level[LEVELS-1].g_stage.element_q;

endmodule
