// Zone path

module zone_path
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic conv_first,
  input  logic [2*STATIONS-1:0] conv_valid,
  input  logic [2*STATIONS-1:0] conv_new,
  input  logic [2*STATIONS*PHI_BITS-1:0] conv_phi,
  input  logic [2*STATIONS*THETA_BITS-1:0] conv_theta,
  input  logic [2*STATIONS*ZONES-1:0] conv_zone,
  input  logic [STRAIGHT_PATTERNS-1:0] conv_straight_en,
  input  logic tracks_off,
  output logic [TRACKS-1:0] pt_rd_en,
  output logic [10*TRACKS-1:0] pt_rd_addr,
  input  logic [8*TRACKS-1:0] pt_rd_data,
  output logic [TRACK_BITS*TRACKS-1:0] trk_data,
  output logic [TRACKS-1:0] trk_valid,
  output logic trk_first
);

  localparam int SEGMENTS = 2 * STATIONS;
  localparam int BIN_BITS = PHI_BITS - BIN_SHIFT;
  localparam int FIRST_EDGE = 13;
  localparam int LAST_EDGE = 21;

  logic [LAST_EDGE:FIRST_EDGE] first;
  logic write_entry;
  logic [15:FIRST_EDGE] entry;

  logic [1:0] line_clk;
  logic [1:0][SEGMENTS-1:0] line_valid;
  logic [1:0][SEGMENTS-1:0][PHI_BITS-1:0] line_phi;
  logic [1:0][SEGMENTS-1:0][THETA_BITS-1:0] line_theta;
  logic [1:0][SEGMENTS-1:0][ZONES-1:0] line_zone;
  logic [1:0][SEGMENTS-1:0] line_new;
  logic [1:0][1:0] line_widest;
  logic [1:0] conv_widest;
  logic [SEGMENTS-1:0][1:0] next_near;

  logic match_enable;
  logic match_clk;
  logic [SEGMENTS-1:0] match_valid;
  logic [SEGMENTS-1:0][PHI_BITS-1:0] match_phi;
  logic [SEGMENTS-1:0][THETA_BITS-1:0] match_theta;
  logic [SEGMENTS-1:0][ZONES-1:0] match_zone;
  logic [SEGMENTS-1:0][BIN_BITS-1:0] match_bin;
  logic [SEGMENTS-1:0] match_new;
  logic [SEGMENTS-1:0][1:0] match_near;
  logic [1:0] match_widest;

  logic crossing_enable;
  logic crossing_clk;
  logic [SEGMENTS-1:0][PHI_BITS-1:0] crossing_phi;
  logic [SEGMENTS-1:0][THETA_BITS-1:0] crossing_theta;
  logic [SEGMENTS-1:0] crossing_new;
  logic [SEGMENTS-1:0] crossing_spent;
  logic [SEGMENTS-1:0] next_spent;
  logic [SEGMENTS-1:0][TRACKS-1:0] crossing_fit;
  logic [SEGMENTS-1:0][TRACKS-1:0] next_fit;
  logic [SEGMENTS-1:0] segment_sent;

  logic [1:0][STATIONS-1:0][PHI_BINS-1:0] image;
  logic [1:0][STATIONS-1:0][PHI_BINS-1:0] new_image;
  logic [1:0][3:0][STRAIGHT_PATTERNS-1:0] straight_en;
  logic [1:0][PHI_BINS/2-1:0][3:0] item_rank;
  logic [1:0][PHI_BINS/2-1:0] item_new;
  logic [1:0][PHI_BINS/2-1:0] item_fresh;
  logic [1:0][PHI_BINS/2-1:0] item_odd;
  logic [1:0][PHI_BINS/2-1:0] item_lower;
  logic [1:0][PHI_BINS/2-1:0] item_level;
  logic [1:0][2:0][5:0] best_rank;
  logic [1:0][2:0][KEY_BITS-1:0] best_key;
  logic [TRACKS-1:0] slot_candidate;
  logic [TRACKS-1:0] slot_valid;
  logic [TRACKS-1:0] slot_carried;
  logic [TRACKS-1:0][1:0] slot_zone;
  logic [TRACKS-1:0][STATIONS-1:0] slot_mask;
  logic [TRACKS-1:0][STATIONS-1:0] slot_choice;
  logic [TRACKS-1:0] track_valid;
  logic [TRACKS-1:0][PHI_BITS-1:0] track_phi;
  logic [TRACKS-1:0][THETA_BITS-1:0] track_theta;
  logic [TRACKS-1:0][STATIONS-1:0] track_mask;
  logic [TRACKS-1:0][1:0] track_zone;

  // Follow each crossing and its delay-line entry from edge 13 on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
      entry <= '0;
      write_entry <= 1'b0;
    end else begin
      first <= {first[LAST_EDGE-1:FIRST_EDGE], conv_first};
      entry <= {entry[14:FIRST_EDGE], write_entry};
      if (conv_first) begin
        write_entry <= !write_entry;
      end
    end
  end

  // Take the widest pattern that the crossing's straightness enables allow; no pattern is
  // narrower than a lower one at any station
  always_comb begin
    conv_widest = 2'd0;
    for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
      if (conv_straight_en[s]) begin
        conv_widest = 2'(s);
      end
    end
  end

  // Keep two crossings of segments until the match register takes them at edge 16
  for (genvar e = 0; e < 2; e++) begin : g_line
    logic write_enable;
    logic [SEGMENTS-1:0] valid;
    logic [SEGMENTS-1:0][PHI_BITS-1:0] phi;
    logic [SEGMENTS-1:0][THETA_BITS-1:0] theta;
    logic [SEGMENTS-1:0][ZONES-1:0] zone;
    logic [SEGMENTS-1:0] is_new;
    logic [1:0] widest;

    assign write_enable = (conv_first && write_entry == 1'(e)) || !rst_n;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(line_clk[e])
    );

    always_ff @(posedge line_clk[e]) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= conv_valid;
      end
    end

    always_ff @(posedge line_clk[e]) begin
      phi <= conv_phi;
      theta <= conv_theta;
      zone <= conv_zone;
      is_new <= conv_new;
      widest <= conv_widest;
    end

    assign line_valid[e] = valid;
    assign line_phi[e] = phi;
    assign line_theta[e] = theta;
    assign line_zone[e] = zone;
    assign line_new[e] = is_new;
    assign line_widest[e] = widest;
  end

  // Hold the crossing for the segment match of both zone pairs, edges 16 to 18
  assign match_enable = first[15] | !rst_n;

  clock_gate u_match_gate (
    .clk(clk),
    .enable(match_enable),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (!rst_n) begin
      match_valid <= '0;
    end else begin
      match_valid <= line_valid[entry[15]];
    end
  end

  // Mark each old segment within one bin of a segment of the previous crossing, which the match
  // register still holds, bit j for segment j of the same station
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      for (int j = 0; j < 2; j++) begin
        logic [BIN_BITS:0] apart;
        apart = {1'b0, line_phi[entry[15]][i][PHI_BITS-1:BIN_SHIFT]} - {1'b0, match_bin[2*(i/2)+j]};
        next_near[i][j] = line_valid[entry[15]][i] && !line_new[entry[15]][i] && match_valid[2*(i/2)+j]
                          && (apart == '0 || apart == 1 || apart == '1);
      end
    end
  end

  always_ff @(posedge match_clk) begin
    match_phi <= line_phi[entry[15]];
    match_theta <= line_theta[entry[15]];
    match_zone <= line_zone[entry[15]];
    match_new <= line_new[entry[15]];
    match_near <= next_near;
    match_widest <= line_widest[entry[15]];
  end

  always_comb begin
    for (int j = 0; j < SEGMENTS; j++) begin
      match_bin[j] = match_phi[j][PHI_BITS-1:BIN_SHIFT];
    end
  end

  // Spend the old segments of this crossing that lie within one bin of a segment that the previous
  // crossing sent, and mark each segment that fits every segment of a slot of the previous
  // crossing that holds a sent muon, under the widest pattern enabled for this crossing
  // The slot register and the crossing register still hold the previous crossing here, and
  // its pT stage gives the segments that it sent before either is loaded again.
  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      for (int t = 0; t < TRACKS; t++) begin
        logic fits;
        fits = 1'b1;
        for (int n = 0; n < STATIONS; n++) begin
          logic [BIN_BITS:0] apart;
          logic [BIN_BITS-1:0] distance;
          logic [4:0] limit;
          apart = {1'b0, match_bin[i]} - {1'b0, crossing_phi[2*n + int'(slot_choice[t][n])][PHI_BITS-1:BIN_SHIFT]};
          distance = apart[BIN_BITS] ? BIN_BITS'(-apart) : apart[BIN_BITS-1:0];
          limit = 5'd1;
          for (int s = 0; s < STRAIGHT_PATTERNS; s++) begin
            if (match_widest == 2'(s) && n != i / 2) begin
              limit = 5'(STRAIGHT_WIDTH[s][n] + STRAIGHT_WIDTH[s][i / 2]);
            end
          end
          if (slot_mask[t][n] && distance > BIN_BITS'(limit)) begin
            fits = 1'b0;
          end
        end
        next_fit[i][t] = match_valid[i] && slot_carried[t] && fits;
      end
      next_spent[i] = match_valid[i] && ((match_near[i][0] && segment_sent[2*(i/2)])
                                         || (match_near[i][1] && segment_sent[2*(i/2)+1]));
    end
  end

  // Hold phi and theta for the differences and the track fields, and the spent segments for the
  // merge and the pT stage, edges 18 to 20
  assign crossing_enable = first[17] | !rst_n;

  clock_gate u_crossing_gate (
    .clk(clk),
    .enable(crossing_enable),
    .test_enable(scan_en),
    .gated_clk(crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    if (!rst_n) begin
      crossing_spent <= '0;
      crossing_fit <= '0;
    end else begin
      crossing_spent <= next_spent;
      crossing_fit <= next_fit;
    end
  end

  always_ff @(posedge crossing_clk) begin
    crossing_phi <= match_phi;
    crossing_theta <= match_theta;
    crossing_new <= match_new;
  end

  zone_image #(.ENABLE_BLOCKS(4)) u_zone_image (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .conv_first(conv_first),
    .image_first(first[13]),
    .conv_valid(conv_valid),
    .conv_new(conv_new),
    .conv_phi(conv_phi),
    .conv_zone(conv_zone),
    .conv_straight_en(conv_straight_en),
    .image(image),
    .new_image(new_image),
    .straight_en(straight_en)
  );

  zone_match #(.ENABLE_BLOCKS(4)) u_zone_match (
    .clk(clk),
    .image(image),
    .new_image(new_image),
    .straight_en(straight_en),
    .item_rank(item_rank),
    .item_new(item_new),
    .item_fresh(item_fresh),
    .item_odd(item_odd),
    .item_lower(item_lower),
    .item_level(item_level)
  );

  zone_select u_zone_select (
    .clk(clk),
    .item_rank(item_rank),
    .item_new(item_new),
    .item_fresh(item_fresh),
    .item_odd(item_odd),
    .item_lower(item_lower),
    .item_level(item_level),
    .best_rank(best_rank),
    .best_key(best_key)
  );

  zone_merge u_zone_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lower_pair(first[16]),
    .upper_pair(first[17]),
    .alive_first(first[18]),
    .best_rank(best_rank),
    .best_key(best_key),
    .seg_valid(match_valid),
    .seg_zone(match_zone),
    .seg_bin(match_bin),
    .seg_widest(match_widest),
    .segment_new(crossing_new),
    .segment_spent(crossing_spent),
    .segment_fit(crossing_fit),
    .slot_candidate(slot_candidate),
    .slot_valid(slot_valid),
    .slot_carried(slot_carried),
    .slot_zone(slot_zone),
    .slot_mask(slot_mask),
    .slot_choice(slot_choice)
  );

  pt_assign u_pt_assign (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .segment_first(first[18]),
    .slot_first(first[19]),
    .slot_candidate(slot_candidate),
    .slot_valid(slot_valid),
    .slot_carried(slot_carried),
    .slot_zone(slot_zone),
    .slot_mask(slot_mask),
    .slot_choice(slot_choice),
    .segment_phi(crossing_phi),
    .segment_theta(crossing_theta),
    .segment_spent(crossing_spent),
    .segment_sent(segment_sent),
    .pt_rd_en(pt_rd_en),
    .pt_rd_addr(pt_rd_addr),
    .track_valid(track_valid),
    .track_phi(track_phi),
    .track_theta(track_theta),
    .track_mask(track_mask),
    .track_zone(track_zone)
  );

  track_out u_track_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .track_first(first[21]),
    .tracks_off(tracks_off),
    .track_valid(track_valid),
    .track_phi(track_phi),
    .track_theta(track_theta),
    .track_mask(track_mask),
    .track_zone(track_zone),
    .pt_rd_data(pt_rd_data),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_first(trk_first)
  );

endmodule
