// Zone images

module zone_image
  import tf_pkg::*;
#(
  parameter int ENABLE_BLOCKS = 4
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic conv_first,
  input  logic image_first,
  input  logic [2*STATIONS-1:0] conv_valid,
  input  logic [2*STATIONS-1:0] conv_new,
  input  logic [2*STATIONS*PHI_BITS-1:0] conv_phi,
  input  logic [2*STATIONS*ZONES-1:0] conv_zone,
  input  logic [STRAIGHT_PATTERNS-1:0] conv_straight_en,
  output logic [1:0][STATIONS-1:0][PHI_BINS-1:0] image,
  output logic [1:0][STATIONS-1:0][PHI_BINS-1:0] new_image,
  output logic [1:0][ENABLE_BLOCKS-1:0][STRAIGHT_PATTERNS-1:0] straight_en
);

  localparam int SEGMENTS = 2 * STATIONS;
  localparam int BIN_BITS = PHI_BITS - BIN_SHIFT;

  logic [SEGMENTS-1:0][BIN_BITS-1:0] conv_bin;
  logic [SEGMENTS-1:0][1:0] conv_lower;
  logic [SEGMENTS-1:0][1:0] conv_upper;
  logic [SEGMENTS-1:0][BIN_BITS-1:0] upper_bin;
  logic [SEGMENTS-1:0][1:0] upper_zone;
  logic [SEGMENTS-1:0] upper_new;
  logic [SEGMENTS-1:0][BIN_BITS-1:0] bin;
  logic [SEGMENTS-1:0][1:0] zone;
  logic [SEGMENTS-1:0] is_new;
  logic [1:0][STATIONS-1:0][PHI_BINS-1:0] next_image;
  logic [1:0][STATIONS-1:0][PHI_BINS-1:0] next_new_image;
  logic lower_enable;
  logic upper_enable;
  logic lower_clk;
  logic upper_clk;

  // Split each segment into its bin and its valid zones
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      conv_bin[i] = conv_phi[PHI_BITS*i+BIN_SHIFT +: BIN_BITS];
      conv_lower[i] = conv_zone[ZONES*i +: 2] & {2{conv_valid[i]}};
      conv_upper[i] = conv_zone[ZONES*i+2 +: 2] & {2{conv_valid[i]}};
    end
  end

  // Draw zones 0 and 1 from the converted segments at edge 13, and zones 2 and 3 from the held
  // segments at edge 14, so the match logic reads one bank with no mux
  assign bin = image_first ? upper_bin : conv_bin;
  assign zone = image_first ? upper_zone : conv_lower;
  assign is_new = image_first ? upper_new : conv_new;

  always_comb begin
    next_image = '0;
    next_new_image = '0;
    for (int z = 0; z < 2; z++) begin
      for (int n = 0; n < STATIONS; n++) begin
        for (int i = 0; i < 2; i++) begin
          for (int b = 0; b < PHI_BINS; b++) begin
            if (zone[2*n+i][z] && bin[2*n+i] == BIN_BITS'(b)) begin
              next_image[z][n][b] = 1'b1;
              if (is_new[2*n+i]) begin
                next_new_image[z][n][b] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  assign lower_enable = conv_first | image_first | !rst_n;
  assign upper_enable = conv_first | !rst_n;

  clock_gate u_lower_gate (
    .clk(clk),
    .enable(lower_enable),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_enable),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    if (!rst_n) begin
      image <= '0;
      new_image <= '0;
    end else begin
      image <= next_image;
      new_image <= next_new_image;
    end
  end

  // Hold the segments of zones 2 and 3 for the second image, since the converted segments may
  // belong to the next crossing by edge 14
  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      upper_zone <= '0;
    end else begin
      upper_zone <= conv_upper;
    end
  end

  always_ff @(posedge upper_clk) begin
    upper_bin <= conv_bin;
    upper_new <= conv_new;
  end

  // Keep the crossing's straightness enables beside its images
  // Each zone and block of keys gets a copy of its own, because one register would drive every
  // key of both zones through a deep buffer tree.
  always_ff @(posedge upper_clk) begin
    straight_en <= {(2 * ENABLE_BLOCKS){conv_straight_en}};
  end

endmodule
