// Best three per zone

module zone_select
  import tf_pkg::*;
(
  input  logic clk,
  input  logic [1:0][PHI_BINS/2-1:0][3:0] item_rank,
  input  logic [1:0][PHI_BINS/2-1:0] item_new,
  input  logic [1:0][PHI_BINS/2-1:0] item_fresh,
  input  logic [1:0][PHI_BINS/2-1:0] item_odd,
  input  logic [1:0][PHI_BINS/2-1:0] item_lower,
  input  logic [1:0][PHI_BINS/2-1:0] item_level,
  output logic [1:0][2:0][5:0] best_rank,
  output logic [1:0][2:0][KEY_BITS-1:0] best_key
);

  localparam int ITEMS = PHI_BINS / 2;
  localparam int SCAN_LEVELS = $clog2(ITEMS);
  localparam int KEEP = 3;
  localparam int GROUP = 8;
  localparam int GROUPS = PHI_BINS / 2 / GROUP;
  localparam int OFFSET_BITS = $clog2(2 * GROUP);

  logic [1:0][ITEMS-1:0][5:0] kept_rank;
  logic [1:0][GROUPS-1:0][KEEP-1:0][5:0] next_group_rank;
  logic [1:0][GROUPS-1:0][KEEP-1:0][OFFSET_BITS-1:0] next_group_offset;
  logic [1:0][GROUPS-1:0][KEEP-1:0][5:0] group_rank;
  logic [1:0][GROUPS-1:0][KEEP-1:0][OFFSET_BITS-1:0] group_offset;
  logic [1:0][KEEP-1:0][5:0] next_best_rank;
  logic [1:0][KEEP-1:0][KEY_BITS-1:0] next_best_key;

  // Cancel items whose run of equal ranks ends higher
  // Runs are followed with a Sklansky scan from the highest item down (index m is item
  // ITEMS-1-m), six gates deep in front of the sort. An odd item stops every run that reaches its
  // pair, because its key rises.
  for (genvar z = 0; z < 2; z++) begin : g_cancel
    always_comb begin
      logic [ITEMS-1:0] ends_lower;
      logic [ITEMS-1:0] passes;
      for (int m = 0; m < ITEMS; m++) begin
        ends_lower[m] = item_lower[z][ITEMS-1-m] && !item_odd[z][ITEMS-1-m];
        passes[m] = item_level[z][ITEMS-1-m] && !item_odd[z][ITEMS-1-m];
      end
      for (int l = 0; l < SCAN_LEVELS; l++) begin
        for (int m = ITEMS - 1; m >= 0; m--) begin
          if (m[l]) begin
            logic [SCAN_LEVELS-1:0] below;
            below = SCAN_LEVELS'(((m >> (l + 1)) << (l + 1)) + (1 << l) - 1);
            ends_lower[m] = ends_lower[m] || (passes[m] && ends_lower[below]);
            passes[m] = passes[m] && passes[below];
          end
        end
      end
      for (int p = 0; p < ITEMS; p++) begin
        logic next_ends_lower;
        next_ends_lower = (p + 1 < ITEMS) ? ends_lower[ITEMS-2-p] : 1'b0;
        kept_rank[z][p] = (item_lower[z][p] || (item_level[z][p] && next_ends_lower)) ? {item_new[z][p], item_fresh[z][p], item_rank[z][p]} : 6'd0;
      end
    end
  end

  // Place each item of a group by the items ahead of it, new first, then fresh, then by rank, then
  // lower key
  for (genvar z = 0; z < 2; z++) begin : g_zone
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP-1:0][5:0] rank;
      logic [GROUP-1:0][OFFSET_BITS-1:0] offset;
      logic [GROUP-1:0][GROUP-1:0] ahead;
      logic [GROUP-1:0][3:0] place;

      always_comb begin
        for (int a = 0; a < GROUP; a++) begin
          rank[a] = kept_rank[z][GROUP*g+a];
          offset[a] = {3'(a), item_odd[z][GROUP*g+a]};
        end
      end

      always_comb begin
        for (int a = 0; a < GROUP; a++) begin
          for (int b = 0; b < GROUP; b++) begin
            if (b < a) begin
              ahead[a][b] = rank[b] >= rank[a];
            end else if (b > a) begin
              ahead[a][b] = rank[b] > rank[a];
            end else begin
              ahead[a][b] = 1'b0;
            end
          end
          place[a] = 4'($countones(ahead[a]));
        end
      end

      always_comb begin
        for (int p = 0; p < KEEP; p++) begin
          next_group_rank[z][g][p] = '0;
          next_group_offset[z][g][p] = '0;
          for (int a = 0; a < GROUP; a++) begin
            if (place[a] == 4'(p)) begin
              next_group_rank[z][g][p] = next_group_rank[z][g][p] | rank[a];
              next_group_offset[z][g][p] = next_group_offset[z][g][p] | offset[a];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_rank <= next_group_rank;
    group_offset <= next_group_offset;
  end

  // Merge the sorted group lists; an earlier group wins on equal rank. Item j of a list is
  // compared with item i of another only where i + j < KEEP, because a list is sorted: item j
  // ahead puts items 0 to j ahead too, which already places item i past the kept ones
  for (genvar z = 0; z < 2; z++) begin : g_merge
    logic [GROUPS-1:0][KEEP-1:0][GROUPS*KEEP-1:0] ahead;
    logic [GROUPS-1:0][KEEP-1:0][3:0] place;

    always_comb begin
      for (int l = 0; l < GROUPS; l++) begin
        for (int i = 0; i < KEEP; i++) begin
          for (int m = 0; m < GROUPS; m++) begin
            for (int j = 0; j < KEEP; j++) begin
              if (m != l && i + j >= KEEP) begin
                ahead[l][i][KEEP*m+j] = 1'b0;
              end else if (m < l) begin
                ahead[l][i][KEEP*m+j] = group_rank[z][m][j] >= group_rank[z][l][i];
              end else if (m > l) begin
                ahead[l][i][KEEP*m+j] = group_rank[z][m][j] > group_rank[z][l][i];
              end else begin
                ahead[l][i][KEEP*m+j] = j < i;
              end
            end
          end
          place[l][i] = 4'($countones(ahead[l][i]));
        end
      end
    end

    always_comb begin
      for (int p = 0; p < KEEP; p++) begin
        next_best_rank[z][p] = '0;
        next_best_key[z][p] = '0;
        for (int l = 0; l < GROUPS; l++) begin
          for (int i = 0; i < KEEP; i++) begin
            if (place[l][i] == 4'(p)) begin
              next_best_rank[z][p] = next_best_rank[z][p] | group_rank[z][l][i];
              next_best_key[z][p] = next_best_key[z][p] | {3'(l), group_offset[z][l][i]};
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    best_rank <= next_best_rank;
    best_key <= next_best_key;
  end

endmodule
