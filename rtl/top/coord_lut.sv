// Coordinate conversion of one station

module coord_lut import tf_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Crossing phases
  input  logic capture,
  input  logic masked,
  input  logic read_seg0,
  input  logic read_seg1,
  input  logic load_seg1,

  // Segments from the partition
  input  logic [2*SEG_BITS-1:0] seg_data,
  input  logic [1:0] seg_valid,

  // Table port 1
  output logic rd_en,
  output logic [7:0] rd_addr,
  // Table bits 31:22 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Converted segments
  output logic [1:0] conv_valid,
  output logic [1:0] conv_new,
  output logic [2*PHI_BITS-1:0] conv_phi,
  output logic [2*THETA_BITS-1:0] conv_theta,
  output logic [2*ZONES-1:0] conv_zone
);

  localparam int WORD_BITS = COORD_ZONE_LSB + ZONES;

  logic [1:0] held_valid;
  logic [1:0] held_new;
  logic [1:0][7:0] held_addr;
  logic held_clk;
  logic bank0_clk;
  logic bank1_clk;
  logic [WORD_BITS-1:0] bank0;
  logic [WORD_BITS-1:0] bank1;

  // Capture both segments at edge 9
  clock_gate u_gate_held (
    .clk(clk),
    .enable(capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (capture) begin
      held_valid <= seg_valid & {2{!masked}};
    end
  end

  always_ff @(posedge held_clk) begin
    if (capture) begin
      for (int i = 0; i < 2; i++) begin
        held_new[i] <= seg_data[SEG_BITS*i + SEG_NEW_BIT];
        held_addr[i] <= {seg_data[SEG_BITS*i + SEG_SIGN_BIT], seg_data[SEG_BITS*i + SEG_KEY_LSB +: KEY_BITS]};
      end
    end
  end

  // Address segment 0 before edge 10 and segment 1 before edge 11
  assign rd_en = (read_seg0 && held_valid[0]) || (read_seg1 && held_valid[1]);
  assign rd_addr = read_seg1 ? held_addr[1] : held_addr[0];

  // Load bank 0 with segment 0 and the flags of both segments at edge 11.
  // Segment 1 flags cannot wait for bank 1, because the next crossing may be captured at edge 11.
  clock_gate u_gate_bank0 (
    .clk(clk),
    .enable(read_seg1 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank0_clk)
  );

  always_ff @(posedge bank0_clk) begin
    if (!rst_n) begin
      conv_valid <= '0;
      conv_new <= '0;
    end else begin
      conv_valid <= held_valid;
      conv_new <= held_new;
    end
  end

  always_ff @(posedge bank0_clk) begin
    bank0 <= rd_data[WORD_BITS-1:0];
  end

  // Load bank 1 with segment 1 at edge 12
  clock_gate u_gate_bank1 (
    .clk(clk),
    .enable(load_seg1 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank1_clk)
  );

  always_ff @(posedge bank1_clk) begin
    bank1 <= rd_data[WORD_BITS-1:0];
  end

  // Unpack the table words
  assign conv_phi = {bank1[COORD_PHI_LSB +: PHI_BITS], bank0[COORD_PHI_LSB +: PHI_BITS]};
  assign conv_theta = {bank1[COORD_THETA_LSB +: THETA_BITS], bank0[COORD_THETA_LSB +: THETA_BITS]};
  assign conv_zone = {bank1[COORD_ZONE_LSB +: ZONES], bank0[COORD_ZONE_LSB +: ZONES]};

endmodule
