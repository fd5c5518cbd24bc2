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
  output logic [TRACKS-1:0] slot_candidate,
  output logic [TRACKS-1:0][1:0] slot_zone,
  output logic [TRACKS-1:0][STATIONS-1:0] slot_mask,
  output logic [TRACKS-1:0][STATIONS-1:0] slot_choice
);

  localparam int KEEP = 3;
  localparam int PAIR = 2 * KEEP;
  localparam int ALL = ZONES * KEEP;
  localparam int ZONE_PAIRS = ZONES * (ZONES - 1) / 2;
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
  logic [ALL-1:0] next_alive;
  logic [ZONE_PAIRS-1:0][KEEP-1:0][KEEP-1:0] next_at_least;

  logic [ALL-1:0] alive;
  logic [ALL-1:0] present;
  logic [ALL-1:0][STATIONS-1:0] alive_mask;
  logic [ALL-1:0][STATIONS-1:0] alive_choice;
  logic [ZONE_PAIRS-1:0][KEEP-1:0][KEEP-1:0] at_least;

  logic [ALL-1:0] kept;
  logic [ALL-1:0][ALL-1:0] ahead;
  logic [ALL-1:0][2:0] place;
  logic [TRACKS-1:0] next_candidate;
  logic [TRACKS-1:0][1:0] next_zone;
  logic [TRACKS-1:0][STATIONS-1:0] next_mask;
  logic [TRACKS-1:0][STATIONS-1:0] next_choice;

  assign rank = best_rank;
  assign key = best_key;

  // Match the candidates of this zone pair against the crossing's segments
  always_comb begin
    for (int c = 0; c < PAIR; c++) begin
      logic [1:0] zone;
      logic [1:0] pattern;
      logic [1:0] matched;
      logic [1:0][MAX_WIDTH:0] bounded;
      logic closer;

      zone = {!lower_pair, 1'(c / KEEP)};
      pattern = 2'(STRAIGHT_PATTERNS - 1) - rank[c][1:0];
      for (int n = 0; n < STATIONS; n++) begin

        // Describe abs(d) as a thermometer (bounded[m] is abs(d) <= m) from the ones' complement
        // of a negative d, which is abs(d) - 1, so that only compares with constants follow the
        // subtraction
        for (int i = 0; i < 2; i++) begin
          logic [BIN_BITS:0] distance;
          logic [BIN_BITS:0] reach;
          distance = {1'b0, seg_bin[2*n+i]} - {1'b0, key[c]};
          reach = distance[BIN_BITS] ? ~distance : distance;
          for (int m = 0; m <= MAX_WIDTH; m++) begin
            bounded[i][m] = distance[BIN_BITS] ? reach < (BIN_BITS+1)'(m) : reach <= (BIN_BITS+1)'(m);
          end
          matched[i] = 1'b0;
          for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
            if (pattern == 2'(s)) begin
              matched[i] = bounded[i][STRAIGHT_WIDTH[s][n]];
            end
          end
          matched[i] = matched[i] && seg_valid[2*n+i] && seg_zone[2*n+i][zone];
        end

        // Take segment 1 only when it is strictly closer
        closer = |(bounded[1] & ~bounded[0]);
        mask[c][n] = |matched;
        choice[c][n] = matched[1] && (!matched[0] || closer);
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

  assign all_rank = {rank, held_rank};
  assign all_key = {key, held_key};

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

  // Remove a candidate that a neighbouring zone holds within one bin and ahead of it
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      logic removed;
      removed = 1'b0;
      for (int d = 0; d < ALL; d++) begin
        logic [KEY_BITS-1:0] apart;
        logic near;
        logic beats;

        // Take the keys as near when their difference, modulo 128, is -1, 0 or 1
        apart = all_key[c] - all_key[d];
        near = apart[KEY_BITS-1:1] == '0 || apart == '1;
        if (d / KEEP == c / KEEP + 1) begin
          beats = !next_at_least[zone_pair(c / KEEP, d / KEEP)][c % KEEP][d % KEEP];
        end else if (c / KEEP == d / KEEP + 1) begin
          beats = next_at_least[zone_pair(d / KEEP, c / KEEP)][d % KEEP][c % KEEP];
        end else begin
          beats = 1'b0;
        end
        if (all_rank[d] != 6'd0 && near && beats) begin
          removed = 1'b1;
        end
      end
      next_alive[c] = all_rank[c] != 6'd0 && !removed;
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
      alive <= '0;
      present <= '0;
    end else begin
      alive <= next_alive;
      for (int c = 0; c < ALL; c++) begin
        present[c] <= all_rank[c] != 6'd0;
      end
    end
  end

  always_ff @(posedge alive_clk) begin
    alive_mask <= {mask, held_mask};
    alive_choice <= {choice, held_choice};
    at_least <= next_at_least;
  end

  // Remove a candidate that shares a matched segment with a candidate of another zone ahead of it.
  // Every present candidate takes part, so one removed by a neighbour can still remove another.
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      logic removed;
      removed = 1'b0;
      for (int d = 0; d < ALL; d++) begin
        logic shared;
        logic beats;
        shared = |(alive_mask[c] & alive_mask[d] & ~(alive_choice[c] ^ alive_choice[d]));
        if (d / KEEP < c / KEEP) begin
          beats = at_least[zone_pair(d / KEEP, c / KEEP)][d % KEEP][c % KEEP];
        end else if (d / KEEP > c / KEEP) begin
          beats = !at_least[zone_pair(c / KEEP, d / KEEP)][c % KEEP][d % KEEP];
        end else begin
          beats = 1'b0;
        end
        if (present[d] && shared && beats) begin
          removed = 1'b1;
        end
      end
      kept[c] = alive[c] && !removed;
    end
  end

  // Order the remaining candidates
  always_comb begin
    for (int c = 0; c < ALL; c++) begin
      for (int d = 0; d < ALL; d++) begin
        if (d / KEEP == c / KEEP) begin
          ahead[c][d] = kept[d] && d < c;
        end else if (d / KEEP < c / KEEP) begin
          ahead[c][d] = kept[d] && at_least[zone_pair(d / KEEP, c / KEEP)][d % KEEP][c % KEEP];
        end else begin
          ahead[c][d] = kept[d] && !at_least[zone_pair(c / KEEP, d / KEEP)][c % KEEP][d % KEEP];
        end
      end
      place[c] = count_ahead(ahead[c]);
    end
  end

  always_comb begin
    for (int p = 0; p < TRACKS; p++) begin
      next_candidate[p] = 1'b0;
      next_zone[p] = '0;
      next_mask[p] = '0;
      next_choice[p] = '0;
      for (int c = 0; c < ALL; c++) begin
        if (kept[c] && place[c] == 3'((1 << p) - 1)) begin
          next_candidate[p] = 1'b1;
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
    end else begin
      slot_candidate <= next_candidate;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_zone <= next_zone;
    slot_mask <= next_mask;
    slot_choice <= next_choice;
  end

endmodule
