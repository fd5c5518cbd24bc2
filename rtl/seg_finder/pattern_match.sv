// Bend pattern match

module pattern_match
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Layers whose patterns lean less than the widest leave the outer window bits unread
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LAYERS-1:0][HALF_STRIPS/2+2*BEND_REACH-1:0] stretched_window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic stretched_valid,
  input  logic [BEND_PATTERNS-1:0] stretched_pattern_en,
  input  logic [2:0] stretched_min_layers,
  output logic [HALF_STRIPS-1:0][5:0] key_rank,
  output logic key_rank_valid,
  output logic [2:0] key_min_layers
);

  localparam int HALF_KEYS = HALF_STRIPS / 2;

  // Find the offset range of one layer over the patterns in use
  function automatic int lowest_offset(input logic [2:0] layer);
    int lowest;
    lowest = 0;
    for (int p = 0; p < BEND_PATTERNS; p++) begin
      if (BEND_OFFSET[p][layer] < lowest) begin
        lowest = BEND_OFFSET[p][layer];
      end
    end
    return lowest;
  endfunction

  function automatic int highest_offset(input logic [2:0] layer);
    int highest;
    highest = 0;
    for (int p = 0; p < BEND_PATTERNS; p++) begin
      if (BEND_OFFSET[p][layer] > highest) begin
        highest = BEND_OFFSET[p][layer];
      end
    end
    return highest;
  endfunction

  logic upper_half;
  logic held_gated_clk;
  logic [LAYERS-1:0][BEND_PATTERNS-1:0][HALF_KEYS-1:0] hits;
  logic [HALF_KEYS-1:0][5:0] half_rank;
  logic [HALF_KEYS-1:0][5:0] current_rank;
  logic [HALF_KEYS-1:0][5:0] held_rank;

  // Sequence the two halves of the key range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
      key_rank_valid <= 1'b0;
    end else begin
      upper_half <= stretched_valid;
      key_rank_valid <= upper_half;
    end
  end

  // Spread each layer by one half-strip over the offsets that its patterns use
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int LOW = lowest_offset(3'(l));
    localparam int HIGH = highest_offset(3'(l));

    logic [HALF_KEYS+HIGH-LOW-1:0] spread;

    for (genvar i = 0; i < HALF_KEYS + HIGH - LOW; i++) begin : g_spread
      assign spread[i] = |stretched_window[l][i+LOW-1+BEND_REACH +: 3];
    end

    for (genvar p = 0; p < BEND_PATTERNS; p++) begin : g_pattern
      for (genvar k = 0; k < HALF_KEYS; k++) begin : g_key
        assign hits[l][p][k] = spread[k + BEND_OFFSET[p][l] - LOW];
      end
    end
  end

  // Rank every key by the most layers that an enabled pattern finds
  for (genvar k = 0; k < HALF_KEYS; k++) begin : g_key
    logic [BEND_PATTERNS-1:0][2:0] layers;

    // Count the layers hit under each pattern
    for (genvar p = 0; p < BEND_PATTERNS; p++) begin : g_pattern
      assign layers[p] = stretched_pattern_en[p] ? 3'(hits[0][p][k]) + 3'(hits[1][p][k]) + 3'(hits[2][p][k])
                                                   + 3'(hits[3][p][k]) + 3'(hits[4][p][k]) + 3'(hits[5][p][k])
                                                 : 3'd0;
    end

    // Take the highest count, and the lowest pattern among those that reach it, so that
    // straighter patterns win equal counts
    always_comb begin
      logic [2:0] count;
      logic [2:0] order;

      count = '0;
      order = '0;
      for (int p = 0; p < BEND_PATTERNS; p++) begin
        if (layers[p] > count) begin
          count = layers[p];
          order = 3'(6 - p);
        end
      end
      half_rank[k] = {count, order};
    end
  end

  // Register the ranks of this half
  always_ff @(posedge clk) begin
    current_rank <= half_rank;
    key_min_layers <= stretched_min_layers;
  end

  // Hold keys 0 to 63 while the same logic serves keys 64 to 127
  clock_gate u_gate_held (
    .clk(clk),
    .enable(upper_half | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(held_gated_clk)
  );

  always_ff @(posedge held_gated_clk) begin
    held_rank <= current_rank;
  end

  assign key_rank = {current_rank, held_rank};

endmodule
