// Ghost cancellation

module ghost_cancel
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [HALF_STRIPS-1:0][5:0] key_rank,
  input  logic key_rank_valid,
  input  logic [2:0] key_min_layers,
  output logic [HALF_STRIPS/2-1:0][7:0] select_pair,
  output logic select_valid
);

  localparam int PAIRS = HALF_STRIPS / 2;

  logic crossing_gated_clk;
  logic [HALF_STRIPS-1:0][2:0] count;
  logic [HALF_STRIPS:0] above_lower;
  logic [2:0] threshold;
  logic [HALF_STRIPS-1:0] held;
  logic [HALF_STRIPS+1:0] previous_held;
  logic [HALF_STRIPS-1:0] stored_held;
  logic [HALF_STRIPS-1:0][6:0] survivor_rank;
  logic [PAIRS-1:0][7:0] pair_rank;

  // Follow the crossing into selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= key_rank_valid;
    end
  end

  for (genvar k = 0; k < HALF_STRIPS; k++) begin : g_count
    assign count[k] = key_rank[k][5:3];
  end

  // Compare each key with its lower neighbour once, ranks beyond the edges being 0
  assign above_lower[0] = key_rank[0] != 6'd0;
  assign above_lower[HALF_STRIPS] = 1'b0;

  for (genvar k = 1; k < HALF_STRIPS; k++) begin : g_edge
    assign above_lower[k] = key_rank[k] > key_rank[k-1];
  end

  // Hold a key that reaches the crossing's layer threshold, which is at least one layer
  assign threshold = (key_min_layers == 3'd0) ? 3'd1 : key_min_layers;

  for (genvar k = 0; k < HALF_STRIPS; k++) begin : g_held
    assign held[k] = count[k] >= threshold;
  end

  // Pad the previous crossing's held keys with empty keys
  assign previous_held = {1'b0, stored_held, 1'b0};

  for (genvar k = 0; k < HALF_STRIPS; k++) begin : g_key
    logic survives;
    logic is_new;

    // Keep a key above its lower neighbour and not below its upper one
    assign survives = above_lower[k] && !above_lower[k+1] && (count[k] >= key_min_layers);

    // Flag a key when neither it nor a neighbour was held in the previous crossing
    assign is_new = !(previous_held[k] || previous_held[k+1] || previous_held[k+2]);

    assign survivor_rank[k] = survives ? {is_new, key_rank[k]} : 7'd0;
  end

  // Merge each key pair, because two neighbours never both survive
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    assign pair_rank[j] = {survivor_rank[2*j+1] != 7'd0, survivor_rank[2*j] | survivor_rank[2*j+1]};
  end

  // Gate the pairs and the stored counts once per crossing
  clock_gate u_gate_crossing (
    .clk(clk),
    .enable(key_rank_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(crossing_gated_clk)
  );

  always_ff @(posedge crossing_gated_clk) begin
    select_pair <= pair_rank;
  end

  // Keep this crossing's held keys for the next one
  always_ff @(posedge crossing_gated_clk) begin
    if (!rst_n) begin
      stored_held <= '0;
    end else begin
      stored_held <= held;
    end
  end

endmodule
