// Track output register

module track_out
  import tf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic track_first,
  input  logic tracks_off,
  input  logic [TRACKS-1:0] track_valid,
  input  logic [TRACKS-1:0][PHI_BITS-1:0] track_phi,
  input  logic [TRACKS-1:0][THETA_BITS-1:0] track_theta,
  input  logic [TRACKS-1:0][STATIONS-1:0] track_mask,
  input  logic [TRACKS-1:0][1:0] track_zone,
  input  logic [8*TRACKS-1:0] pt_rd_data,
  output logic [TRACK_BITS*TRACKS-1:0] trk_data,
  output logic [TRACKS-1:0] trk_valid,
  output logic trk_first
);

  localparam int FIELD_BITS = TRACK_BITS - TRK_PHI_LSB;

  logic load_enable;
  logic [TRACKS-1:0] load_valid;
  logic load_clk;
  logic [TRACKS-1:0][7:0] pt;
  logic [TRACKS-1:0][FIELD_BITS-1:0] field;

  // Load once per crossing and hold until the next
  assign load_enable = track_first | !rst_n;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(load_enable),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  // Send every slot of a load empty while TRACKS_OFF is set
  assign load_valid = track_valid & {TRACKS{!tracks_off}};

  // Clear the pT of an empty or invalid slot before the register, so that every track port is
  // driven by a flop. The table data comes after the falling edge, and one gate fits in the half
  // cycle that is left.
  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      trk_valid <= '0;
      field <= '0;
      pt <= '0;
    end else begin
      trk_valid <= load_valid;
      for (int t = 0; t < TRACKS; t++) begin
        field[t] <= load_valid[t] ? {track_zone[t], track_mask[t], track_theta[t], track_phi[t]} : '0;
        pt[t] <= pt_rd_data[8*t +: 8] & {8{load_valid[t]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_first <= 1'b0;
    end else begin
      trk_first <= track_first;
    end
  end

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      trk_data[TRACK_BITS*t +: TRACK_BITS] = {field[t], pt[t]};
    end
  end

endmodule
