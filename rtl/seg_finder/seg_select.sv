// Segment selection

module seg_select
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [HALF_STRIPS/2-1:0][7:0] select_pair,
  input  logic select_valid,
  output logic [2*SEG_BITS-1:0] seg_data,
  output logic [1:0] seg_valid,
  output logic seg_first
);

  localparam int PAIRS = HALF_STRIPS / 2;
  localparam int GROUPS = 8;
  localparam int SLOTS = PAIRS / GROUPS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int GROUP_BITS = $clog2(GROUPS);

  typedef struct packed {
    logic [6:0] rank;
    logic [KEY_BITS-1:0] key;
  } candidate_t;

  // Detect exactly one set bit with a tree of "any" and "two or more"
  function automatic logic exactly_one(input logic [15:0] bits);
    logic [15:0] any;
    logic [15:0] several;
    any = bits;
    several = '0;
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return any[0] & ~several[0];
  endfunction

  // Derive the bend sign of each pattern, set where layer 1 leans to higher half-strips
  function automatic logic [7:0] bend_signs();
    logic [7:0] signs;
    signs = '0;
    for (int p = 0; p < 7; p++) begin
      signs[p] = BEND_OFFSET[p][0] > 0;
    end
    return signs;
  endfunction

  localparam logic [7:0] BEND_SIGN = bend_signs();

  // Build a segment word, zero for a missing segment
  function automatic logic [SEG_BITS-1:0] segment_word(input candidate_t candidate);
    logic [2:0] pattern;
    logic [SEG_BITS-1:0] word;
    pattern = 3'd6 - candidate.rank[2:0];
    word = '0;
    if (candidate.rank != 7'd0) begin
      word[SEG_KEY_LSB +: KEY_BITS] = candidate.key;
      word[SEG_PATTERN_LSB +: 3] = pattern;
      word[SEG_COUNT_LSB +: 3] = candidate.rank[5:3];
      word[SEG_SIGN_BIT] = BEND_SIGN[pattern];
      word[SEG_NEW_BIT] = candidate.rank[6];
    end
    return word;
  endfunction

  logic middle_valid;
  logic final_valid;
  logic middle_gated_clk;
  logic final_gated_clk;
  candidate_t [GROUPS-1:0] group_best;
  candidate_t [GROUPS-1:0] group_second;
  candidate_t [GROUPS-1:0] middle_best;
  candidate_t [GROUPS-1:0] middle_second;
  candidate_t overall_best;
  candidate_t overall_second;
  candidate_t final_best;
  candidate_t final_second;
  logic [GROUPS-1:0][GROUPS-1:0] best_beats_best;
  logic [GROUPS-1:0][GROUPS-1:0] second_beats_best;
  logic [GROUPS-1:0] best_is_best;
  logic [GROUPS-1:0] best_is_second;
  logic [GROUPS-1:0] second_is_second;

  // Find the best two of each group by comparing every slot with every other
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [SLOTS-1:0][6:0] rank;
    logic [SLOTS-1:0] odd;
    logic [SLOTS-1:0][SLOTS-1:0] beats;
    logic [SLOTS-1:0] is_best;
    logic [SLOTS-1:0] is_second;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign rank[s] = select_pair[SLOTS*g+s][6:0];
      assign odd[s] = select_pair[SLOTS*g+s][7];
    end

    // Break equal ranks toward the lower slot
    for (genvar i = 0; i < SLOTS; i++) begin : g_row
      for (genvar j = 0; j < SLOTS; j++) begin : g_column
        if (i < j) begin : g_lower
          assign beats[i][j] = rank[i] >= rank[j];
        end else if (i > j) begin : g_upper
          assign beats[i][j] = ~beats[j][i];
        end else begin : g_self
          assign beats[i][j] = 1'b0;
        end
      end
    end

    // Count the slots that beat each slot
    for (genvar i = 0; i < SLOTS; i++) begin : g_order
      logic [15:0] beaten_by;

      always_comb begin
        beaten_by = '0;
        for (int j = 0; j < SLOTS; j++) begin
          beaten_by[j] = beats[j][i];
        end
      end

      assign is_best[i] = beaten_by == 16'd0;
      assign is_second[i] = exactly_one(beaten_by);
    end

    // Pick the group's best and second slot
    always_comb begin
      group_best[g] = '0;
      group_second[g] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (is_best[s]) begin
          group_best[g] = group_best[g] | {rank[s], GROUP_BITS'(g), SLOT_BITS'(s), odd[s]};
        end
        if (is_second[s]) begin
          group_second[g] = group_second[g] | {rank[s], GROUP_BITS'(g), SLOT_BITS'(s), odd[s]};
        end
      end
    end
  end

  // Register the group results of a crossing
  clock_gate u_gate_middle (
    .clk(clk),
    .enable(select_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(middle_gated_clk)
  );

  always_ff @(posedge middle_gated_clk) begin
    middle_best <= group_best;
    middle_second <= group_second;
  end

  // Compare the group winners, and each group's second with the other winners
  for (genvar i = 0; i < GROUPS; i++) begin : g_winner
    for (genvar j = 0; j < GROUPS; j++) begin : g_other
      if (i < j) begin : g_lower
        assign best_beats_best[i][j] = middle_best[i].rank >= middle_best[j].rank;
        assign second_beats_best[i][j] = middle_second[i].rank >= middle_best[j].rank;
      end else if (i > j) begin : g_upper
        assign best_beats_best[i][j] = ~best_beats_best[j][i];
        assign second_beats_best[i][j] = middle_second[i].rank > middle_best[j].rank;
      end else begin : g_self
        assign best_beats_best[i][j] = 1'b0;
        assign second_beats_best[i][j] = 1'b1;
      end
    end
  end

  // Place each winner, a group second being second overall only when it beats every other winner
  for (genvar i = 0; i < GROUPS; i++) begin : g_final
    logic [15:0] beaten_by;

    always_comb begin
      beaten_by = '0;
      for (int j = 0; j < GROUPS; j++) begin
        beaten_by[j] = best_beats_best[j][i];
        beaten_by[GROUPS+j] = (j != i) && second_beats_best[j][i];
      end
    end

    assign best_is_best[i] = beaten_by[GROUPS-1:0] == '0;
    assign best_is_second[i] = exactly_one(beaten_by);
    assign second_is_second[i] = &second_beats_best[i];
  end

  // Pick the best two of all groups
  always_comb begin
    overall_best = '0;
    overall_second = '0;
    for (int i = 0; i < GROUPS; i++) begin
      if (best_is_best[i]) begin
        overall_best = overall_best | middle_best[i];
      end
      if (best_is_second[i]) begin
        overall_second = overall_second | middle_best[i];
      end
      if (second_is_second[i]) begin
        overall_second = overall_second | middle_second[i];
      end
    end
  end

  // Register the best two of a crossing
  clock_gate u_gate_final (
    .clk(clk),
    .enable(middle_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(final_gated_clk)
  );

  always_ff @(posedge final_gated_clk) begin
    final_best <= overall_best;
    final_second <= overall_second;
  end

  // Follow the crossing through the two tree stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      final_valid <= 1'b0;
      seg_first <= 1'b0;
    end else begin
      middle_valid <= select_valid;
      final_valid <= middle_valid;
      seg_first <= final_valid;
    end
  end

  // Load the segments and hold them until the next crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_data <= '0;
      seg_valid <= 2'b00;
    end else if (final_valid) begin
      seg_data <= {segment_word(final_second), segment_word(final_best)};
      seg_valid <= {final_second.rank != 7'd0, final_best.rank != 7'd0};
    end
  end

endmodule
