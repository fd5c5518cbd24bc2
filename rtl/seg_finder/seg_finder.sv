// Station segment finder

module seg_finder
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [HALF_IMAGE_BITS-1:0] hit_data,
  input  logic hit_first,
  output logic [2*SEG_BITS-1:0] seg_data,
  output logic [1:0] seg_valid,
  output logic seg_first,
  input  logic [BEND_PATTERNS-1:0] pattern_en,
  input  logic [2:0] min_layers,
  input  logic scan_en,
  // Chain inputs stay unread until the chains are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SEG_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SEG_SCAN_CHAINS-1:0] scan_out
);

  logic [2*HALF_IMAGE_BITS-1:0] image;
  logic image_valid;
  logic [BEND_PATTERNS-1:0] image_pattern_en;
  logic [2:0] image_min_layers;
  logic [LAYERS-1:0][HALF_STRIPS/2+2*BEND_REACH-1:0] stretched_window;
  logic stretched_valid;
  logic [BEND_PATTERNS-1:0] stretched_pattern_en;
  logic [2:0] stretched_min_layers;
  logic [HALF_STRIPS-1:0][5:0] key_rank;
  logic key_rank_valid;
  logic [2:0] key_min_layers;
  logic [HALF_STRIPS/2-1:0][7:0] select_pair;
  logic select_valid;

  // Capture both halves of the image
  hit_capture u_hit_capture (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_data(hit_data),
    .hit_first(hit_first),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .image(image),
    .image_valid(image_valid),
    .image_pattern_en(image_pattern_en),
    .image_min_layers(image_min_layers)
  );

  // Stretch the hits over three crossings
  hit_stretch u_hit_stretch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .image(image),
    .image_valid(image_valid),
    .image_pattern_en(image_pattern_en),
    .image_min_layers(image_min_layers),
    .stretched_window(stretched_window),
    .stretched_valid(stretched_valid),
    .stretched_pattern_en(stretched_pattern_en),
    .stretched_min_layers(stretched_min_layers)
  );

  // Rank every key, one half per cycle
  pattern_match u_pattern_match (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stretched_window(stretched_window),
    .stretched_valid(stretched_valid),
    .stretched_pattern_en(stretched_pattern_en),
    .stretched_min_layers(stretched_min_layers),
    .key_rank(key_rank),
    .key_rank_valid(key_rank_valid),
    .key_min_layers(key_min_layers)
  );

  // Cancel ghosts and flag new segments
  ghost_cancel u_ghost_cancel (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .key_rank(key_rank),
    .key_rank_valid(key_rank_valid),
    .key_min_layers(key_min_layers),
    .select_pair(select_pair),
    .select_valid(select_valid)
  );

  // Select the best two segments
  seg_select u_seg_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .select_pair(select_pair),
    .select_valid(select_valid),
    .seg_data(seg_data),
    .seg_valid(seg_valid),
    .seg_first(seg_first)
  );

  // Tie the chain outputs low until the chains are stitched in the layout
  assign scan_out = '0;

endmodule
