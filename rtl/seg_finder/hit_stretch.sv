// Hit stretch

module hit_stretch
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2*HALF_IMAGE_BITS-1:0] image,
  input  logic image_valid,
  input  logic [BEND_PATTERNS-1:0] image_pattern_en,
  input  logic [2:0] image_min_layers,
  output logic [LAYERS-1:0][HALF_STRIPS/2+2*BEND_REACH-1:0] stretched_window,
  output logic stretched_valid,
  output logic [BEND_PATTERNS-1:0] stretched_pattern_en,
  output logic [2:0] stretched_min_layers
);

  localparam int HALF_KEYS = HALF_STRIPS / 2;
  localparam int WIDTH = HALF_STRIPS + BEND_REACH;

  logic history_gated_clk;
  logic stretched_gated_clk;
  logic previous_kept;
  logic older_kept;
  logic [2*HALF_IMAGE_BITS-1:0] previous_image;
  logic [2*HALF_IMAGE_BITS-1:0] older_image;
  logic [2*HALF_IMAGE_BITS-1:0] merged_image;
  logic [LAYERS-1:0][WIDTH-1:0] stretched;

  // Follow the crossing into the stretch stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretched_valid <= 1'b0;
    end else begin
      stretched_valid <= image_valid;
    end
  end

  // Gate the history once per crossing
  clock_gate u_gate_history (
    .clk(clk),
    .enable(image_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(history_gated_clk)
  );

  // Mark the history images loaded since the reset
  // A reset clears these two flags rather than the images themselves, which saves a gate
  // on each of the 1,536 history bits.
  always_ff @(posedge history_gated_clk) begin
    if (!rst_n) begin
      previous_kept <= 1'b0;
      older_kept <= 1'b0;
    end else begin
      previous_kept <= 1'b1;
      older_kept <= previous_kept;
    end
  end

  always_ff @(posedge history_gated_clk) begin
    previous_image <= image;
    older_image <= previous_image;
  end

  // Carry the settings with the image
  always_ff @(posedge history_gated_clk) begin
    stretched_pattern_en <= image_pattern_en;
    stretched_min_layers <= image_min_layers;
  end

  // Merge this image with the two before it, leaving out those from before the reset
  assign merged_image = image | (previous_image & {2*HALF_IMAGE_BITS{previous_kept}}) | (older_image & {2*HALF_IMAGE_BITS{older_kept}});

  // Gate the stretched image at its load and at its shift one cycle later
  clock_gate u_gate_stretched (
    .clk(clk),
    .enable(image_valid | stretched_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(stretched_gated_clk)
  );

  // Load below an empty margin, then move keys 64 to 127 down so that the pattern logic
  // reads one fixed window with no half-select multiplexer in its path
  always_ff @(posedge stretched_gated_clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (!rst_n) begin
        stretched[l] <= '0;
      end else if (image_valid) begin
        stretched[l] <= {merged_image[HALF_STRIPS*l +: HALF_STRIPS], {BEND_REACH{1'b0}}};
      end else begin
        stretched[l] <= {{HALF_KEYS{1'b0}}, stretched[l][HALF_KEYS+BEND_REACH +: HALF_KEYS], stretched[l][HALF_KEYS +: BEND_REACH]};
      end
    end
  end

  // Present the window of the half being matched
  for (genvar l = 0; l < LAYERS; l++) begin : g_window
    assign stretched_window[l] = stretched[l][0 +: HALF_KEYS+2*BEND_REACH];
  end

endmodule
