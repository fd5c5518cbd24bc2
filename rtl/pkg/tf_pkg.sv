// Track finder parameters

package tf_pkg;

  // Sizing
  localparam int BEND_PATTERNS = 3;
  localparam int STRAIGHT_PATTERNS = 4;

  // Chamber image
  localparam int LAYERS = 6;
  localparam int HALF_STRIPS = 128;
  localparam int KEY_BITS = 7;
  localparam int HALF_IMAGE_BITS = 3 * HALF_STRIPS;

  // Segment word
  localparam int SEG_BITS = 16;
  localparam int SEG_KEY_LSB = 0;
  localparam int SEG_PATTERN_LSB = 7;
  localparam int SEG_COUNT_LSB = 10;
  localparam int SEG_SIGN_BIT = 13;
  localparam int SEG_NEW_BIT = 14;

  // Zones and coordinates
  localparam int STATIONS = 4;
  localparam int ZONES = 4;
  localparam int PHI_BINS = 80;
  localparam int PHI_BITS = 12;
  localparam int THETA_BITS = 6;
  localparam int BIN_SHIFT = 5;

  // Coordinate table word
  localparam int COORD_PHI_LSB = 0;
  localparam int COORD_THETA_LSB = 12;
  localparam int COORD_ZONE_LSB = 18;

  // Track word
  localparam int TRACKS = 3;
  localparam int TRACK_BITS = 32;
  localparam int TRK_PT_LSB = 0;
  localparam int TRK_PHI_LSB = 8;
  localparam int TRK_THETA_LSB = 20;
  localparam int TRK_MASK_LSB = 26;
  localparam int TRK_ZONE_LSB = 30;

  // Scan chains
  localparam int SEG_SCAN_CHAINS = 15;
  localparam int TOP_SCAN_CHAINS = 11;
  localparam int CTL_SCAN_CHAINS = 1;
  localparam int SCAN_PORTS = STATIONS * SEG_SCAN_CHAINS + TOP_SCAN_CHAINS + CTL_SCAN_CHAINS;

  // Control register addresses
  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_PATTERN_EN = 16'h0001;
  localparam logic [15:0] ADDR_MIN_LAYERS = 16'h0002;
  localparam logic [15:0] ADDR_STRAIGHT_EN = 16'h0003;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_INFO = 16'h0005;
  localparam logic [15:0] ADDR_COORD_BASE = 16'h1000;
  localparam logic [15:0] ADDR_PT_BASE = 16'h2000;

  // Metal-only change count, read in INFO
  localparam int REVISION = 1;

  // Reset values
  localparam logic [2:0] MIN_LAYERS_RESET = 3'd4;

  // Bend pattern centre offsets, pattern by layer 1 to 6
  typedef int offsets_t [7][LAYERS];
  localparam offsets_t BEND_OFFSET = '{
    '{ 0,  0,  0,  0,  0,  0},
    '{-1, -1,  0,  0,  1,  1},
    '{ 1,  1,  0,  0, -1, -1},
    '{-2, -1,  0,  0,  1,  2},
    '{ 2,  1,  0,  0, -1, -2},
    '{-3, -2, -1,  1,  2,  3},
    '{ 3,  2,  1, -1, -2, -3}
  };

  // Straightness pattern half widths in bins, pattern by station 1 to 4
  typedef int widths_t [STRAIGHT_PATTERNS][STATIONS];
  localparam widths_t STRAIGHT_WIDTH = '{
    '{1, 0, 1, 1},
    '{2, 0, 2, 2},
    '{4, 0, 2, 4},
    '{8, 0, 4, 8}
  };

  // Bend pattern reach
  function automatic int bend_reach();
    int reach;
    reach = 0;
    for (int p = 0; p < BEND_PATTERNS; p++) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (BEND_OFFSET[p][l] > reach) begin
          reach = BEND_OFFSET[p][l];
        end
        if (-BEND_OFFSET[p][l] > reach) begin
          reach = -BEND_OFFSET[p][l];
        end
      end
    end
    return reach + 1;
  endfunction

  localparam int BEND_REACH = bend_reach();

endpackage
