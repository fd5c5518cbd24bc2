// Zone straightness match

module zone_match
  import tf_pkg::*;
#(
  parameter int ENABLE_BLOCKS = 4
)
(
  input  logic clk,
  input  logic [1:0][STATIONS-1:0][PHI_BINS-1:0] image,
  input  logic [1:0][STATIONS-1:0][PHI_BINS-1:0] new_image,
  input  logic [1:0][ENABLE_BLOCKS-1:0][STRAIGHT_PATTERNS-1:0] straight_en,
  output logic [1:0][PHI_BINS/2-1:0][3:0] item_rank,
  output logic [1:0][PHI_BINS/2-1:0] item_new,
  output logic [1:0][PHI_BINS/2-1:0] item_fresh,
  output logic [1:0][PHI_BINS/2-1:0] item_odd,
  output logic [1:0][PHI_BINS/2-1:0] item_lower,
  output logic [1:0][PHI_BINS/2-1:0] item_level
);

  localparam int ITEMS = PHI_BINS / 2;

  function automatic int widest();
    widest = 0;
    for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
      for (int n = 0; n < STATIONS; n++) begin
        if (STRAIGHT_WIDTH[s][n] > widest) begin
          widest = STRAIGHT_WIDTH[s][n];
        end
      end
    end
  endfunction

  function automatic logic [STATIONS-1:0] fixed_stations();
    for (int n = 0; n < STATIONS; n++) begin
      fixed_stations[n] = 1'b1;
      for (int s = 1; s < STRAIGHT_PATTERNS; s++) begin
        if (STRAIGHT_WIDTH[s][n] != STRAIGHT_WIDTH[0][n]) begin
          fixed_stations[n] = 1'b0;
        end
      end
    end
  endfunction

  localparam int MAX_WIDTH = widest();

  // Count ones as a thermometer, bit q set for at least q ones, one station at a time
  function automatic logic [STATIONS:1] ones(input logic [STATIONS-1:0] bits);
    logic [STATIONS:0] count;
    count = '0;
    count[0] = 1'b1;
    for (int n = 0; n < STATIONS; n++) begin
      for (int q = STATIONS; q >= 1; q--) begin
        count[q] = count[q] | (count[q-1] & bits[n]);
      end
    end
    ones = count[STATIONS:1];
  endfunction

  // A station whose window is the same in every pattern adds to every pattern alike, so the
  // pattern choice depends only on the other stations
  localparam logic [STATIONS-1:0] FIXED = fixed_stations();

  logic [1:0][PHI_BINS-1:0][3:0] rank;
  logic [1:0][PHI_BINS-1:0] key_new;
  logic [1:0][PHI_BINS-1:0] key_fresh;
  logic [1:0][PHI_BINS:0] rising;
  logic [1:0][PHI_BINS:0] level_step;
  logic [1:0][ITEMS-1:0][3:0] next_rank;
  logic [1:0][ITEMS-1:0] next_new;
  logic [1:0][ITEMS-1:0] next_fresh;
  logic [1:0][ITEMS-1:0] next_odd;
  logic [1:0][ITEMS-1:0] next_lower;
  logic [1:0][ITEMS-1:0] next_level;

  for (genvar z = 0; z < 2; z++) begin : g_zone
    logic [MAX_WIDTH:0][STATIONS-1:0][PHI_BINS-1:0] span;
    logic [MAX_WIDTH:0][STATIONS-1:0][PHI_BINS-1:0] new_span;

    // Widen the windows by doubling, so that a window of 8 bins is four gates deep; a half window
    // that reaches past the edge is taken at the edge bin, whose window lies inside the whole one
    always_comb begin
      for (int w = 0; w <= MAX_WIDTH; w++) begin
        for (int n = 0; n < STATIONS; n++) begin
          for (int k = 0; k < PHI_BINS; k++) begin
            if (w == 0) begin
              span[w][n][k] = image[z][n][k];
            end else if (w % 2 == 0) begin
              span[w][n][k] = span[w/2][n][(k - w / 2 < 0) ? 0 : k - w / 2] | span[w/2][n][(k + w / 2 >= PHI_BINS) ? PHI_BINS - 1 : k + w / 2];
            end else begin
              span[w][n][k] = span[w-1][n][k] | (k - w >= 0 ? image[z][n][k-w] : 1'b0) | (k + w < PHI_BINS ? image[z][n][k+w] : 1'b0);
            end
          end
        end
      end
    end

    // Widen the new image's windows the same way
    always_comb begin
      for (int w = 0; w <= MAX_WIDTH; w++) begin
        for (int n = 0; n < STATIONS; n++) begin
          for (int k = 0; k < PHI_BINS; k++) begin
            if (w == 0) begin
              new_span[w][n][k] = new_image[z][n][k];
            end else if (w % 2 == 0) begin
              new_span[w][n][k] = new_span[w/2][n][(k - w / 2 < 0) ? 0 : k - w / 2] | new_span[w/2][n][(k + w / 2 >= PHI_BINS) ? PHI_BINS - 1 : k + w / 2];
            end else begin
              new_span[w][n][k] = new_span[w-1][n][k] | (k - w >= 0 ? new_image[z][n][k-w] : 1'b0) | (k + w < PHI_BINS ? new_image[z][n][k+w] : 1'b0);
            end
          end
        end
      end
    end

    for (genvar k = 0; k < PHI_BINS; k++) begin : g_key
      logic [STATIONS-1:0][STRAIGHT_PATTERNS-1:0] reach;
      logic [STATIONS-1:0] hit;
      logic [STATIONS-1:0] fresh;
      logic [STATIONS-1:0] old;
      logic [STRAIGHT_PATTERNS-2:0] fits;
      logic [STATIONS:1] count;
      logic [1:0] level;
      logic [1:0] order;

      // Mark each station that an enabled pattern up to pattern j holds
      always_comb begin
        for (int n = 0; n < STATIONS; n++) begin
          reach[n][0] = straight_en[z][k*ENABLE_BLOCKS/PHI_BINS][0] & span[STRAIGHT_WIDTH[0][n]][n][k];
          for (int j = 1; j < STRAIGHT_PATTERNS; j++) begin
            reach[n][j] = reach[n][j-1] | (straight_en[z][k*ENABLE_BLOCKS/PHI_BINS][j] & span[STRAIGHT_WIDTH[j][n]][n][k]);
          end
          hit[n] = reach[n][STRAIGHT_PATTERNS-1];
        end
      end

      // Take the lowest enabled pattern that still holds every station that the widest enabled
      // one holds. The windows of a station widen with the pattern number, so that pattern has the
      // best count, and it is the widest of the patterns that each hit station needs on its own.
      always_comb begin
        for (int j = 0; j < STRAIGHT_PATTERNS - 1; j++) begin
          fits[j] = 1'b1;
          for (int n = 0; n < STATIONS; n++) begin
            if (!FIXED[n]) begin
              fits[j] = fits[j] & (reach[n][j] | !hit[n]);
            end
          end
        end
        order = fits[0] ? 2'd3 : fits[1] ? 2'd2 : fits[2] ? 2'd1 : 2'd0;
      end

      // Keep candidates only, as rank minus 4 so that it fits four bits and 0 means none. With no
      // pattern enabled no station is held, so no key is a candidate.
      always_comb begin
        count = ones(hit);
        level = count[4] ? 2'd3 : count[3] ? 2'd2 : count[2] ? 2'd1 : 2'd0;
      end

      assign rank[z][k] = count[2] ? {level, order} : 4'd0;

      // Mark the stations that a new segment holds under the chosen pattern. A key is fresh with a
      // new station, and new when at most one station is old besides.
      always_comb begin
        logic [STATIONS:1] old_count;
        for (int n = 0; n < STATIONS; n++) begin
          fresh[n] = 1'b0;
          for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
            if (order == 2'(STRAIGHT_PATTERNS - 1 - s)) begin
              fresh[n] = new_span[STRAIGHT_WIDTH[s][n]][n][k];
            end
          end
          old[n] = hit[n] && !fresh[n];
        end
        old_count = ones(old);
        key_fresh[z][k] = |fresh;
        key_new[z][k] = |fresh && !old_count[2];
      end
    end

    // Compare each key with the key below it
    always_comb begin
      for (int k = 0; k <= PHI_BINS; k++) begin
        logic [3:0] left;
        logic [3:0] right;
        left = (k > 0) ? rank[z][k-1] : 4'd0;
        right = (k < PHI_BINS) ? rank[z][k] : 4'd0;
        rising[z][k] = right > left;
        level_step[z][k] = right == left;
      end
    end

    // Fold key pairs into items
    // Where both keys of a pair rise, only the odd one can survive, since a higher rank follows
    // the even one. The lower and level flags tell whether the run from the item's key ends lower
    // inside the pair or goes on into the next pair.
    always_comb begin
      for (int p = 0; p < ITEMS; p++) begin
        logic falls_even;
        logic falls_odd;
        logic level_even;
        logic level_odd;
        falls_even = !rising[z][2*p+1] && !level_step[z][2*p+1];
        falls_odd = !rising[z][2*p+2] && !level_step[z][2*p+2];
        level_even = level_step[z][2*p+1];
        level_odd = level_step[z][2*p+2];
        if (rising[z][2*p+1]) begin
          next_rank[z][p] = rank[z][2*p+1];
          next_new[z][p] = key_new[z][2*p+1];
          next_fresh[z][p] = key_fresh[z][2*p+1];
          next_odd[z][p] = 1'b1;
          next_lower[z][p] = falls_odd;
          next_level[z][p] = level_odd;
        end else begin
          next_rank[z][p] = rising[z][2*p] ? rank[z][2*p] : 4'd0;
          next_new[z][p] = rising[z][2*p] && key_new[z][2*p];
          next_fresh[z][p] = rising[z][2*p] && key_fresh[z][2*p];
          next_odd[z][p] = 1'b0;
          next_lower[z][p] = falls_even || (level_even && falls_odd);
          next_level[z][p] = level_even && level_odd;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    item_rank <= next_rank;
    item_new <= next_new;
    item_fresh <= next_fresh;
    item_odd <= next_odd;
    item_lower <= next_lower;
    item_level <= next_level;
  end

endmodule
