// Merge across zones

module zone_merge
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic lower_pair,
  input  logic upper_pair,
  input  logic alive_first,
  input  logic [1:0][2:0][5:0] best_rank,
  input  logic [1:0][2:0][KEY_BITS-1:0] best_key,
  input  logic [2*STATIONS-1:0] seg_valid,
  input  logic [2*STATIONS-1:0][ZONES-1:0] seg_zone,
  input  logic [2*STATIONS-1:0][PHI_BITS-BIN_SHIFT-1:0] seg_bin,
  input  logic [1:0] seg_widest,
  input  logic [2*STATIONS-1:0] segment_new,
  input  logic [2*STATIONS-1:0] segment_spent,
  input  logic [2*STATIONS-1:0][TRACKS-1:0] segment_fit,
  output logic [TRACKS-1:0] slot_candidate,
  output logic [TRACKS-1:0] slot_valid,
  output logic [TRACKS-1:0] slot_carried,
  output logic [TRACKS-1:0][1:0] slot_zone,
  output logic [TRACKS-1:0][STATIONS-1:0] slot_mask,
  output logic [TRACKS-1:0][STATIONS-1:0] slot_choice
);

  localparam int KEEP = 3;
  localparam int PAIR = 2 * KEEP;
  localparam int ALL = ZONES * KEEP;
  localparam int ZONE_PAIRS = ZONES * (ZONES - 1) / 2;
  localparam int BOUNDARIES = ZONES - 1;
  localparam int SEGMENTS = 2 * STATIONS;
  localparam int BIN_BITS = PHI_BITS - BIN_SHIFT;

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

  localparam int MAX_WIDTH = widest();

  // Count the candidates ahead up to three, as a thermometer with bit q set for more than q, by a
  // tree of pairs rather than an adder, since only the first three places are loaded
  function automatic logic [2:0] count_ahead(input logic [ALL-1:0] bits);
    logic [15:0][2:0] level;
    level = '0;
    for (int i = 0; i < ALL; i++) begin
      level[i] = {2'b00, bits[i]};
    end
    for (int width = 16; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        logic [2:0] left;
        logic [2:0] right;
        left = level[2*i];
        right = level[2*i+1];
        level[i] = {left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]),
                    left[1] | right[1] | (left[0] & right[0]),
                    left[0] | right[0]};
      end
    end
    count_ahead = level[0];
  endfunction

  function automatic int zone_pair(input int lower, input int upper);
    zone_pair = lower * (2 * ZONES - lower - 1) / 2 + upper - lower - 1;
  endfunction

  // Describe abs(bin - key) as a thermometer (bit m is abs(d) <= m) from the ones' complement of
  // a negative d, which is abs(d) - 1, so that only compares with constants follow the subtraction
  function automatic logic [MAX_WIDTH:0] closeness(input logic [BIN_BITS-1:0] bin, input logic [KEY_BITS-1:0] key);
    logic [BIN_BITS:0] distance;
    logic [BIN_BITS:0] reach;
    distance = {1'b0, bin} - {1'b0, key};
    reach = distance[BIN_BITS] ? ~distance : distance;
    for (int m = 0; m <= MAX_WIDTH; m++) begin
      closeness[m] = distance[BIN_BITS] ? reach < (BIN_BITS+1)'(m) : reach <= (BIN_BITS+1)'(m);
    end
  endfunction

  // Pick the window bit of one station under pattern s
  function automatic logic in_window(input logic [MAX_WIDTH:0] bounded, input logic [1:0] pattern, input int station);
    in_window = 1'b0;
    for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
      if (pattern == 2'(s)) begin
        in_window = bounded[STRAIGHT_WIDTH[s][station]];
      end
    end
  endfunction

  // Tell whether two segments of the crossing fit under pattern s: within one bin in one station,
  // within the sum of the two half widths across stations
  function automatic logic segments_fit(input logic [BIN_BITS-1:0] a, input logic [BIN_BITS-1:0] b,
                                        input int station_a, input int station_b, input logic [1:0] pattern);
    logic [BIN_BITS:0] apart;
    logic [BIN_BITS-1:0] distance;
    logic [4:0] limit;
    apart = {1'b0, a} - {1'b0, b};
    distance = apart[BIN_BITS] ? BIN_BITS'(-apart) : apart[BIN_BITS-1:0];
    limit = 5'd1;
    for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
      if (pattern == 2'(s) && station_a != station_b) begin
        limit = 5'(STRAIGHT_WIDTH[s][station_a] + STRAIGHT_WIDTH[s][station_b]);
      end
    end
    segments_fit = distance <= BIN_BITS'(limit);
  endfunction

  // Tell whether at most one, and at least two, of the stations are marked
  function automatic logic at_most_one(input logic [STATIONS-1:0] bits);
    at_most_one = 1'b1;
    for (int a = 0; a < STATIONS; a++) begin
      for (int b = a + 1; b < STATIONS; b++) begin
        at_most_one = at_most_one & !(bits[a] & bits[b]);
      end
    end
  endfunction

  logic [PAIR-1:0][5:0] rank;
  logic [PAIR-1:0][KEY_BITS-1:0] key;
  logic [PAIR-1:0][STATIONS-1:0] mask;
  logic [PAIR-1:0][STATIONS-1:0] choice;

  logic held_enable;
  logic held_clk;
  logic [PAIR-1:0][5:0] held_rank;
  logic [PAIR-1:0][KEY_BITS-1:0] held_key;
  logic [PAIR-1:0][STATIONS-1:0] held_mask;
  logic [PAIR-1:0][STATIONS-1:0] held_choice;

  logic alive_enable;
  logic alive_clk;
  logic slot_enable;
  logic slot_clk;

  logic [ALL-1:0][5:0] all_rank;
  logic [ALL-1:0][KEY_BITS-1:0] all_key;
  logic [ALL-1:0][1:0] all_pattern;
  logic [ALL-1:0][SEGMENTS-1:0][MAX_WIDTH:0] bounded;
  logic [ALL-1:0][SEGMENTS-1:0] matched;
  logic [SEGMENTS-1:0][SEGMENTS-1:0] fit;
  logic [BOUNDARIES-1:0][KEEP-1:0][KEEP-1:0] next_neighbour;
  logic [ZONE_PAIRS-1:0][KEEP-1:0][KEEP-1:0] next_at_least;

  logic [ALL-1:0] present;
  logic [ALL-1:0][STATIONS-1:0] alive_mask;
  logic [ALL-1:0][STATIONS-1:0] alive_choice;
  logic [BOUNDARIES-1:0][KEEP-1:0][KEEP-1:0] neighbour;
  logic [ZONE_PAIRS-1:0][KEEP-1:0][KEEP-1:0] at_least;

  logic [ALL-1:0] valid;
  logic [ALL-1:0] carried;
  logic [ALL-1:0][ALL-1:0] ahead;
  logic [ALL-1:0] kept;
  logic [ALL-1:0][2:0] place;
  logic [TRACKS-1:0] next_candidate;
  logic [TRACKS-1:0] next_valid;
  logic [TRACKS-1:0] next_carried;
  logic [TRACKS-1:0][1:0] next_zone;
  logic [TRACKS-1:0][STATIONS-1:0] next_mask;
  logic [TRACKS-1:0][STATIONS-1:0] next_choice;

  assign rank = best_rank;
  assign key = best_key;

  assign all_rank = {rank, held_rank};
  assign all_key = {key, held_key};

  // Measure every segment against every key, the held zones included
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      all_pattern[c] = 2'(STRAIGHT_PATTERNS - 1) - all_rank[c][1:0];
      for (int i = 0; i < SEGMENTS; i++) begin
        bounded[c][i] = closeness(seg_bin[i], all_key[c]);
      end
    end
  end

  // Match the candidates of this zone pair against the crossing's segments
  always_comb begin
    for (int c = 0; c < PAIR; c++) begin
      logic [1:0] zone;
      logic [1:0] hit;
      logic closer;

      zone = {!lower_pair, 1'(c / KEEP)};
      for (int n = 0; n < STATIONS; n++) begin
        for (int i = 0; i < 2; i++) begin
          hit[i] = in_window(bounded[PAIR+c][2*n+i], all_pattern[PAIR+c], n) && seg_valid[2*n+i] && seg_zone[2*n+i][zone];
        end

        // Take segment 1 only when it is strictly closer
        closer = |(bounded[PAIR+c][2*n+1] & ~bounded[PAIR+c][2*n]);
        mask[c][n] = |hit;
        choice[c][n] = hit[1] && (!hit[0] || closer);
      end
    end
  end

  // Hold zones 0 and 1 for the cycle that brings zones 2 and 3
  assign held_enable = lower_pair | !rst_n;

  clock_gate u_held_gate (
    .clk(clk),
    .enable(held_enable),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_rank <= rank;
    held_key <= key;
    held_mask <= mask;
    held_choice <= choice;
  end

  // Compare ranks across zones
  always_comb begin
    for (int a = 0; a < ZONES; a++) begin
      for (int b = a + 1; b < ZONES; b++) begin
        for (int i = 0; i < KEEP; i++) begin
          for (int j = 0; j < KEEP; j++) begin
            next_at_least[zone_pair(a, b)][i][j] = all_rank[KEEP*a+i] >= all_rank[KEEP*b+j];
          end
        end
      end
    end
  end

  // Mark the segments that each of the twelve matches in its own zone
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      for (int i = 0; i < SEGMENTS; i++) begin
        matched[c][i] = in_window(bounded[c][i], all_pattern[c], i / 2) && seg_valid[i] && seg_zone[i][c/KEEP];
      end
    end
  end

  // Fit every segment of the crossing against every other under the widest enabled pattern
  always_comb begin
    for (int x = 0; x < SEGMENTS; x++) begin
      for (int y = 0; y < SEGMENTS; y++) begin
        fit[x][y] = segments_fit(seg_bin[x], seg_bin[y], x / 2, y / 2, seg_widest);
      end
    end
  end

  // Find the pairs of neighbouring zones that hold one muon: keys within one bin, or every
  // segment that one of them matches fits every segment that the other matches
  always_comb begin
    for (int a = 0; a < BOUNDARIES; a++) begin
      for (int i = 0; i < KEEP; i++) begin
        for (int j = 0; j < KEEP; j++) begin
          int lower;
          int upper;
          logic [KEY_BITS-1:0] apart;
          logic together;

          lower = KEEP * a + i;
          upper = KEEP * (a + 1) + j;

          // Take the keys as near when their difference, modulo 128, is -1, 0 or 1
          apart = all_key[lower] - all_key[upper];

          together = 1'b1;
          for (int x = 0; x < SEGMENTS; x++) begin
            for (int y = 0; y < SEGMENTS; y++) begin
              together = together & (!matched[lower][x] | !matched[upper][y] | fit[x][y]);
            end
          end
          next_neighbour[a][i][j] = apart[KEY_BITS-1:1] == '0 || apart == '1 || together;
        end
      end
    end
  end

  // Load the compared candidates only when both zone pairs of a crossing stand here, since the
  // slot register reads them only in the cycle after
  assign alive_enable = upper_pair | !rst_n;

  clock_gate u_alive_gate (
    .clk(clk),
    .enable(alive_enable),
    .test_enable(scan_en),
    .gated_clk(alive_clk)
  );

  always_ff @(posedge alive_clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int c = 0; c < ALL; c++) begin
        present[c] <= all_rank[c] != 6'd0;
      end
    end
  end

  always_ff @(posedge alive_clk) begin
    alive_mask <= {mask, held_mask};
    alive_choice <= {choice, held_choice};
    neighbour <= next_neighbour;
    at_least <= next_at_least;
  end

  // Find the candidates that carry on a muon that a slot of the previous crossing holds: in its
  // zone or a neighbouring one, with every segment taken fitting every segment of that slot. The
  // slot register still holds the previous crossing's slots here.
  // Then the valid candidates: a new segment, at most one spent and two that are not, and no
  // muon carried on. A candidate with two spent segments carries a muon on too.
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      logic [STATIONS-1:0] taken_new;
      logic [STATIONS-1:0] taken_spent;
      logic [STATIONS-1:0] taken_other;
      logic continues;
      for (int n = 0; n < STATIONS; n++) begin
        taken_new[n] = alive_mask[c][n] & segment_new[2*n + int'(alive_choice[c][n])];
        taken_spent[n] = alive_mask[c][n] & segment_spent[2*n + int'(alive_choice[c][n])];
        taken_other[n] = alive_mask[c][n] & !segment_spent[2*n + int'(alive_choice[c][n])];
      end
      continues = 1'b0;
      for (int t = 0; t < TRACKS; t++) begin
        logic seen;
        logic fits;
        seen = slot_zone[t] == 2'(c / KEEP)
               || (c / KEEP != 0 && slot_zone[t] == 2'(c / KEEP - 1))
               || (c / KEEP != ZONES - 1 && slot_zone[t] == 2'(c / KEEP + 1));
        fits = 1'b1;
        for (int n = 0; n < STATIONS; n++) begin
          fits = fits & (!alive_mask[c][n] | segment_fit[2*n + int'(alive_choice[c][n])][t]);
        end
        continues = continues | (seen & fits);
      end
      valid[c] = |taken_new && at_most_one(taken_spent) && !at_most_one(taken_other) && !continues;
      carried[c] = valid[c] || !at_most_one(taken_spent) || continues;
    end
  end

  // Order the twelve: valid first, then by rank, then lower zone, then the order of a zone's best three
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      for (int d = 0; d < ALL; d++) begin
        logic by_rank;
        if (d / KEEP == c / KEEP) begin
          by_rank = d < c;
        end else if (d / KEEP < c / KEEP) begin
          by_rank = at_least[zone_pair(d / KEEP, c / KEEP)][d % KEEP][c % KEEP];
        end else begin
          by_rank = !at_least[zone_pair(c / KEEP, d / KEEP)][c % KEEP][d % KEEP];
        end
        ahead[c][d] = (valid[d] && !valid[c]) || (valid[d] == valid[c] && by_rank);
      end
    end
  end

  // Remove a candidate that a candidate of another zone ahead of it takes as the same muon: a
  // neighbour found above, or one that shares a matched segment. Every present candidate takes
  // part, so one that is removed can still remove another.
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      logic removed;
      removed = 1'b0;
      for (int d = 0; d < ALL; d++) begin
        logic shared;
        logic near;
        shared = |(alive_mask[c] & alive_mask[d] & ~(alive_choice[c] ^ alive_choice[d]));
        if (d / KEEP == c / KEEP + 1) begin
          near = neighbour[c / KEEP][c % KEEP][d % KEEP];
        end else if (c / KEEP == d / KEEP + 1) begin
          near = neighbour[d / KEEP][d % KEEP][c % KEEP];
        end else begin
          near = 1'b0;
        end
        if (d / KEEP != c / KEEP && present[d] && ahead[c][d] && (shared || near)) begin
          removed = 1'b1;
        end
      end
      kept[c] = present[c] && !removed;
    end
  end

  // Place the remaining candidates in that order
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      logic [ALL-1:0] leading;
      for (int d = 0; d < ALL; d++) begin
        leading[d] = kept[d] && ahead[c][d];
      end
      place[c] = count_ahead(leading);
    end
  end

  always_comb begin
    for (int p = 0; p < TRACKS; p++) begin
      next_candidate[p] = 1'b0;
      next_valid[p] = 1'b0;
      next_carried[p] = 1'b0;
      next_zone[p] = '0;
      next_mask[p] = '0;
      next_choice[p] = '0;
      for (int c = 0; c < ALL; c++) begin
        if (kept[c] && place[c] == 3'((1 << p) - 1)) begin
          next_candidate[p] = 1'b1;
          next_valid[p] = next_valid[p] | valid[c];
          next_carried[p] = next_carried[p] | carried[c];
          next_zone[p] = next_zone[p] | 2'(c / KEEP);
          next_mask[p] = next_mask[p] | alive_mask[c];
          next_choice[p] = next_choice[p] | alive_choice[c];
        end
      end
    end
  end

  // Load the slots once per crossing, since the pT stage reads them only in the cycle after
  assign slot_enable = alive_first | !rst_n;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_candidate <= '0;
      slot_valid <= '0;
      slot_carried <= '0;
    end else begin
      slot_candidate <= next_candidate;
      slot_valid <= next_valid;
      slot_carried <= next_carried;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_zone <= next_zone;
    slot_mask <= next_mask;
    slot_choice <= next_choice;
  end

endmodule
