// Track pT address

module pt_assign
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic segment_first,
  input  logic slot_first,
  input  logic [TRACKS-1:0] slot_candidate,
  input  logic [TRACKS-1:0] slot_valid,
  input  logic [TRACKS-1:0] slot_carried,
  input  logic [TRACKS-1:0][1:0] slot_zone,
  input  logic [TRACKS-1:0][STATIONS-1:0] slot_mask,
  input  logic [TRACKS-1:0][STATIONS-1:0] slot_choice,
  input  logic [2*STATIONS-1:0][PHI_BITS-1:0] segment_phi,
  input  logic [2*STATIONS-1:0][THETA_BITS-1:0] segment_theta,
  input  logic [2*STATIONS-1:0] segment_spent,
  output logic [2*STATIONS-1:0] segment_sent,
  output logic [TRACKS-1:0] pt_rd_en,
  output logic [TRACKS-1:0][9:0] pt_rd_addr,
  output logic [TRACKS-1:0] track_valid,
  output logic [TRACKS-1:0][PHI_BITS-1:0] track_phi,
  output logic [TRACKS-1:0][THETA_BITS-1:0] track_theta,
  output logic [TRACKS-1:0][STATIONS-1:0] track_mask,
  output logic [TRACKS-1:0][1:0] track_zone
);

  localparam int PAIRS = STATIONS * (STATIONS - 1) / 2;

  // Station pairs 1-2, 1-3, 1-4, 2-3, 2-4, 3-4
  localparam int P12 = 0;
  localparam int P13 = 1;
  localparam int P14 = 2;
  localparam int P23 = 3;
  localparam int P24 = 4;
  localparam int P34 = 5;

  typedef int pair_list_t [3];
  localparam pair_list_t D4_PAIRS = '{P12, P13, P23};
  localparam pair_list_t D3_PAIRS = '{P23, P24, P34};

  function automatic int first_station(input int pair);
    first_station = (pair < 3) ? 0 : (pair < 5) ? 1 : 2;
  endfunction

  function automatic int second_station(input int pair);
    second_station = (pair == P12) ? 1 : (pair == P13 || pair == P23) ? 2 : 3;
  endfunction

  // Scale and limit abs(d) without negating d: for d < 0, abs(d) >> shift is (~d >> shift) plus 1
  // when the bits shifted out are all 0
  function automatic logic [3:0] limited(input logic [PHI_BITS:0] d, input int shift, input logic [3:0] limit);
    logic [PHI_BITS-1:0] scaled;
    logic carry;
    if (d[PHI_BITS]) begin
      scaled = ~d[PHI_BITS-1:0] >> shift;
      carry = (d[PHI_BITS-1:0] << (PHI_BITS - shift)) == '0;
    end else begin
      scaled = d[PHI_BITS-1:0] >> shift;
      carry = 1'b0;
    end
    limited = (scaled >= PHI_BITS'(limit)) ? limit : scaled[3:0] + 4'(carry);
  endfunction

  logic [PAIRS-1:0][3:0] next_sign;
  logic [PAIRS-1:0][3:0][3:0] next_d5;
  logic [PAIRS-1:0][3:0] sign;
  logic [PAIRS-1:0][3:0][3:0] d5;

  logic difference_enable;
  logic difference_clk;

  logic [TRACKS-1:0] next_valid;
  logic [TRACKS-1:0][9:0] next_addr;
  logic [TRACKS-1:0][PHI_BITS-1:0] next_phi;
  logic [TRACKS-1:0][THETA_BITS-1:0] next_theta;
  logic slot_enable;
  logic slot_clk;

  // Compress every station-pair difference of the crossing, for each choice of segments
  // D4 and D3 follow from D5 at the slot, since abs(d) >> 5 and >> 6 both come from the same
  // shift of 5 before it saturates at 15.
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int c = 0; c < 4; c++) begin
        logic [PHI_BITS:0] d;
        d = {1'b0, segment_phi[2*second_station(p) + c%2]} - {1'b0, segment_phi[2*first_station(p) + c/2]};
        next_sign[p][c] = d[PHI_BITS];
        next_d5[p][c] = limited(d, 5, 4'd15);
      end
    end
  end

  // Load the differences once per crossing, when its segments have just arrived
  assign difference_enable = segment_first | !rst_n;

  clock_gate u_difference_gate (
    .clk(clk),
    .enable(difference_enable),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    sign <= next_sign;
    d5 <= next_d5;
  end

  // Pick the class and the differences of each slot
  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      logic [PAIRS-1:0][1:0] combo;
      logic [PAIRS-1:0][4:0] field5;
      logic [2:0][3:0] field4;
      logic [2:0][2:0] field3;

      for (int p = 0; p < PAIRS; p++) begin
        combo[p] = {slot_choice[t][first_station(p)], slot_choice[t][second_station(p)]};
        field5[p] = {sign[p][combo[p]], d5[p][combo[p]]};
      end
      for (int q = 0; q < 3; q++) begin
        logic [3:0] high;
        logic [3:0] low;
        high = d5[D4_PAIRS[q]][combo[D4_PAIRS[q]]];
        low = d5[D3_PAIRS[q]][combo[D3_PAIRS[q]]];
        field4[q] = {sign[D4_PAIRS[q]][combo[D4_PAIRS[q]]], high[3] ? 3'd7 : high[2:0]};
        field3[q] = {sign[D3_PAIRS[q]][combo[D3_PAIRS[q]]], low[3] ? 2'd3 : low[2:1]};
      end

      case (slot_mask[t])
        4'b1111: next_addr[t] = {3'd0, field4[0], field3[0]};
        4'b0111: next_addr[t] = {3'd1, field4[0], field3[0]};
        4'b1011: next_addr[t] = {3'd2, field4[0], field3[1]};
        4'b1101: next_addr[t] = {3'd3, field4[1], field3[2]};
        4'b1110: next_addr[t] = {3'd4, field4[2], field3[2]};
        4'b0011: next_addr[t] = {3'd5, 2'd0, field5[P12]};
        4'b0101: next_addr[t] = {3'd5, 2'd1, field5[P13]};
        4'b1001: next_addr[t] = {3'd5, 2'd2, field5[P14]};
        4'b0110: next_addr[t] = {3'd6, 2'd0, field5[P23]};
        4'b1010: next_addr[t] = {3'd6, 2'd1, field5[P24]};
        4'b1100: next_addr[t] = {3'd6, 2'd2, field5[P34]};
        default: next_addr[t] = '0;
      endcase
    end
  end

  // Take phi and theta from the first matched station in the order 2, 3, 1, 4
  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      int station;
      int segment;
      if (slot_mask[t][1]) begin
        station = 1;
      end else if (slot_mask[t][2]) begin
        station = 2;
      end else if (slot_mask[t][0]) begin
        station = 0;
      end else begin
        station = 3;
      end
      segment = 2 * station + int'(slot_choice[t][station]);
      next_phi[t] = segment_phi[segment];
      next_theta[t] = segment_theta[segment];
    end
  end

  // Send a slot whose candidate the merge found valid
  assign next_valid = slot_candidate & slot_valid;

  // Mark the segments that this crossing's slots holding a sent muon take, besides the spent ones
  // The next crossing reads them before the slot register is loaded again.
  always_comb begin
    segment_sent = segment_spent;
    for (int t = 0; t < TRACKS; t++) begin
      for (int n = 0; n < STATIONS; n++) begin
        if (slot_carried[t] && slot_mask[t][n]) begin
          segment_sent[2*n + int'(slot_choice[t][n])] = 1'b1;
        end
      end
    end
  end

  // Read a table only for a slot that holds a candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_rd_en <= '0;
    end else begin
      pt_rd_en <= {TRACKS{slot_first}} & slot_candidate;
    end
  end

  // Hold the address and the track fields until the track register takes them
  assign slot_enable = slot_first | !rst_n;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      pt_rd_addr <= '0;
      track_valid <= '0;
    end else begin
      pt_rd_addr <= next_addr;
      track_valid <= next_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    track_phi <= next_phi;
    track_theta <= next_theta;
    track_mask <= slot_mask;
    track_zone <= slot_zone;
  end

endmodule
