// Track finder top level

module oshakati_tf import tf_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_clk,
  input  logic ctl_rst_n,
  input  logic [HALF_IMAGE_BITS-1:0] hit_s1_data,
  input  logic [HALF_IMAGE_BITS-1:0] hit_s2_data,
  input  logic [HALF_IMAGE_BITS-1:0] hit_s3_data,
  input  logic [HALF_IMAGE_BITS-1:0] hit_s4_data,
  input  logic hit_s1_first,
  input  logic hit_s2_first,
  input  logic hit_s3_first,
  input  logic hit_s4_first,
  output logic [TRACK_BITS*TRACKS-1:0] trk_data,
  output logic [TRACKS-1:0] trk_valid,
  output logic trk_first,
  input  logic ctl_req,
  input  logic ctl_we,
  input  logic [15:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic ctl_ack,
  output logic [31:0] ctl_rdata,
  input  logic scan_en,
  input  logic scan_mode,
  // The top chains are stitched in the layout, so only the partitions read scan_in here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int SEG_SCAN_BITS = STATIONS * SEG_SCAN_CHAINS;
  localparam int SEGMENTS = 2 * STATIONS;

  logic rst_n_synced;
  logic clk_rst_n;
  logic ctl_rst_sync_n;
  logic [STATIONS-1:0] seg_rst_n;
  logic [STATIONS-1:0][2*SEG_BITS-1:0] seg_data;
  logic [STATIONS-1:0][1:0] seg_valid;
  logic [STATIONS-1:0] seg_first;

  logic [BEND_PATTERNS-1:0] pattern_en;
  logic [2:0] min_layers;
  logic [STRAIGHT_PATTERNS-1:0] straight_en;
  logic [1:0] reference_station;
  logic [STATIONS-1:0] station_mask;
  logic tracks_off;

  logic capture;
  logic read_seg0;
  logic read_seg1;
  logic load_seg1;
  logic conv_first;
  logic [STRAIGHT_PATTERNS-1:0] captured_straight_en;
  logic [STRAIGHT_PATTERNS-1:0] conv_straight_en;
  logic [SEGMENTS-1:0] conv_valid;
  logic [SEGMENTS-1:0] conv_new;
  logic [SEGMENTS*PHI_BITS-1:0] conv_phi;
  logic [SEGMENTS*THETA_BITS-1:0] conv_theta;
  logic [SEGMENTS*ZONES-1:0] conv_zone;

  logic [STATIONS-1:0] coord_rd_en;
  logic [8*STATIONS-1:0] coord_rd_addr;
  logic [32*STATIONS-1:0] coord_rd_data;
  logic [TRACKS-1:0] pt_rd_en;
  logic [10*TRACKS-1:0] pt_rd_addr;
  logic [8*TRACKS-1:0] pt_rd_data;

  logic access_req;
  logic access_ack;
  logic clk_ready;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic access_start;
  logic access_done;
  logic [9:0] table_addr;
  logic [31:0] table_wdata;
  logic [STATIONS-1:0] coord_read;
  logic [STATIONS-1:0] coord_write;
  logic [32*STATIONS-1:0] coord_rdata;
  logic [TRACKS-1:0] pt_read;
  logic [TRACKS-1:0] pt_write;
  logic [8*TRACKS-1:0] pt_rdata;

  // Synchronize the clk domain reset on both edges
  sync_2ff u_rst_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_synced)
  );

  assign clk_rst_n = scan_mode ? rst_n : rst_n_synced;

  // Synchronize the release of the ctl_clk domain reset
  reset_sync u_ctl_rst_sync (
    .clk(ctl_clk),
    .rst_n(ctl_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(ctl_rst_sync_n)
  );

  // Register each partition reset
  always_ff @(posedge clk) begin
    seg_rst_n <= {STATIONS{clk_rst_n}};
  end

  // Station partitions
  seg_finder u_seg1 (
    .clk(clk),
    .rst_n(seg_rst_n[0]),
    .hit_data(hit_s1_data),
    .hit_first(hit_s1_first),
    .seg_data(seg_data[0]),
    .seg_valid(seg_valid[0]),
    .seg_first(seg_first[0]),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .scan_en(scan_en),
    .scan_in(scan_in[SEG_SCAN_CHAINS*0 +: SEG_SCAN_CHAINS]),
    .scan_out(scan_out[SEG_SCAN_CHAINS*0 +: SEG_SCAN_CHAINS])
  );

  seg_finder u_seg2 (
    .clk(clk),
    .rst_n(seg_rst_n[1]),
    .hit_data(hit_s2_data),
    .hit_first(hit_s2_first),
    .seg_data(seg_data[1]),
    .seg_valid(seg_valid[1]),
    .seg_first(seg_first[1]),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .scan_en(scan_en),
    .scan_in(scan_in[SEG_SCAN_CHAINS*1 +: SEG_SCAN_CHAINS]),
    .scan_out(scan_out[SEG_SCAN_CHAINS*1 +: SEG_SCAN_CHAINS])
  );

  seg_finder u_seg3 (
    .clk(clk),
    .rst_n(seg_rst_n[2]),
    .hit_data(hit_s3_data),
    .hit_first(hit_s3_first),
    .seg_data(seg_data[2]),
    .seg_valid(seg_valid[2]),
    .seg_first(seg_first[2]),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .scan_en(scan_en),
    .scan_in(scan_in[SEG_SCAN_CHAINS*2 +: SEG_SCAN_CHAINS]),
    .scan_out(scan_out[SEG_SCAN_CHAINS*2 +: SEG_SCAN_CHAINS])
  );

  seg_finder u_seg4 (
    .clk(clk),
    .rst_n(seg_rst_n[3]),
    .hit_data(hit_s4_data),
    .hit_first(hit_s4_first),
    .seg_data(seg_data[3]),
    .seg_valid(seg_valid[3]),
    .seg_first(seg_first[3]),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .scan_en(scan_en),
    .scan_in(scan_in[SEG_SCAN_CHAINS*3 +: SEG_SCAN_CHAINS]),
    .scan_out(scan_out[SEG_SCAN_CHAINS*3 +: SEG_SCAN_CHAINS])
  );

  // Accept the reference marker unless one was accepted in the previous cycle
  assign capture = seg_first[reference_station] && !read_seg0;

  // Crossing phases from edge 9 to edge 13
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      read_seg0 <= 1'b0;
      read_seg1 <= 1'b0;
      load_seg1 <= 1'b0;
      conv_first <= 1'b0;
    end else begin
      read_seg0 <= capture;
      read_seg1 <= read_seg0;
      load_seg1 <= read_seg1;
      conv_first <= load_seg1;
    end
  end

  // Copy STRAIGHT_EN at edge 9 and carry it to the zone path with its crossing
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      captured_straight_en <= '1;
      conv_straight_en <= '1;
    end else begin
      if (capture) begin
        captured_straight_en <= straight_en;
      end
      if (read_seg1) begin
        conv_straight_en <= captured_straight_en;
      end
    end
  end

  // Coordinate conversion
  coord_lut u_coord_lut1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .masked(station_mask[0]),
    .read_seg0(read_seg0),
    .read_seg1(read_seg1),
    .load_seg1(load_seg1),
    .seg_data(seg_data[0]),
    .seg_valid(seg_valid[0]),
    .rd_en(coord_rd_en[0]),
    .rd_addr(coord_rd_addr[8*0 +: 8]),
    .rd_data(coord_rd_data[32*0 +: 32]),
    .conv_valid(conv_valid[2*0 +: 2]),
    .conv_new(conv_new[2*0 +: 2]),
    .conv_phi(conv_phi[2*PHI_BITS*0 +: 2*PHI_BITS]),
    .conv_theta(conv_theta[2*THETA_BITS*0 +: 2*THETA_BITS]),
    .conv_zone(conv_zone[2*ZONES*0 +: 2*ZONES])
  );

  coord_lut u_coord_lut2 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .masked(station_mask[1]),
    .read_seg0(read_seg0),
    .read_seg1(read_seg1),
    .load_seg1(load_seg1),
    .seg_data(seg_data[1]),
    .seg_valid(seg_valid[1]),
    .rd_en(coord_rd_en[1]),
    .rd_addr(coord_rd_addr[8*1 +: 8]),
    .rd_data(coord_rd_data[32*1 +: 32]),
    .conv_valid(conv_valid[2*1 +: 2]),
    .conv_new(conv_new[2*1 +: 2]),
    .conv_phi(conv_phi[2*PHI_BITS*1 +: 2*PHI_BITS]),
    .conv_theta(conv_theta[2*THETA_BITS*1 +: 2*THETA_BITS]),
    .conv_zone(conv_zone[2*ZONES*1 +: 2*ZONES])
  );

  coord_lut u_coord_lut3 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .masked(station_mask[2]),
    .read_seg0(read_seg0),
    .read_seg1(read_seg1),
    .load_seg1(load_seg1),
    .seg_data(seg_data[2]),
    .seg_valid(seg_valid[2]),
    .rd_en(coord_rd_en[2]),
    .rd_addr(coord_rd_addr[8*2 +: 8]),
    .rd_data(coord_rd_data[32*2 +: 32]),
    .conv_valid(conv_valid[2*2 +: 2]),
    .conv_new(conv_new[2*2 +: 2]),
    .conv_phi(conv_phi[2*PHI_BITS*2 +: 2*PHI_BITS]),
    .conv_theta(conv_theta[2*THETA_BITS*2 +: 2*THETA_BITS]),
    .conv_zone(conv_zone[2*ZONES*2 +: 2*ZONES])
  );

  coord_lut u_coord_lut4 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .capture(capture),
    .masked(station_mask[3]),
    .read_seg0(read_seg0),
    .read_seg1(read_seg1),
    .load_seg1(load_seg1),
    .seg_data(seg_data[3]),
    .seg_valid(seg_valid[3]),
    .rd_en(coord_rd_en[3]),
    .rd_addr(coord_rd_addr[8*3 +: 8]),
    .rd_data(coord_rd_data[32*3 +: 32]),
    .conv_valid(conv_valid[2*3 +: 2]),
    .conv_new(conv_new[2*3 +: 2]),
    .conv_phi(conv_phi[2*PHI_BITS*3 +: 2*PHI_BITS]),
    .conv_theta(conv_theta[2*THETA_BITS*3 +: 2*THETA_BITS]),
    .conv_zone(conv_zone[2*ZONES*3 +: 2*ZONES])
  );

  // Coordinate tables
  ram_256x32 u_coord_ram1 (
    .clk(clk),
    .p0_read(coord_read[0]),
    .p0_write(coord_write[0]),
    .p0_addr(table_addr[7:0]),
    .p0_wdata(table_wdata),
    .p0_rdata(coord_rdata[32*0 +: 32]),
    .p1_read(coord_rd_en[0]),
    .p1_addr(coord_rd_addr[8*0 +: 8]),
    .p1_rdata(coord_rd_data[32*0 +: 32])
  );

  ram_256x32 u_coord_ram2 (
    .clk(clk),
    .p0_read(coord_read[1]),
    .p0_write(coord_write[1]),
    .p0_addr(table_addr[7:0]),
    .p0_wdata(table_wdata),
    .p0_rdata(coord_rdata[32*1 +: 32]),
    .p1_read(coord_rd_en[1]),
    .p1_addr(coord_rd_addr[8*1 +: 8]),
    .p1_rdata(coord_rd_data[32*1 +: 32])
  );

  ram_256x32 u_coord_ram3 (
    .clk(clk),
    .p0_read(coord_read[2]),
    .p0_write(coord_write[2]),
    .p0_addr(table_addr[7:0]),
    .p0_wdata(table_wdata),
    .p0_rdata(coord_rdata[32*2 +: 32]),
    .p1_read(coord_rd_en[2]),
    .p1_addr(coord_rd_addr[8*2 +: 8]),
    .p1_rdata(coord_rd_data[32*2 +: 32])
  );

  ram_256x32 u_coord_ram4 (
    .clk(clk),
    .p0_read(coord_read[3]),
    .p0_write(coord_write[3]),
    .p0_addr(table_addr[7:0]),
    .p0_wdata(table_wdata),
    .p0_rdata(coord_rdata[32*3 +: 32]),
    .p1_read(coord_rd_en[3]),
    .p1_addr(coord_rd_addr[8*3 +: 8]),
    .p1_rdata(coord_rd_data[32*3 +: 32])
  );

  // Zone path and pT tables
  zone_path u_zone_path (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .conv_first(conv_first),
    .conv_valid(conv_valid),
    .conv_new(conv_new),
    .conv_phi(conv_phi),
    .conv_theta(conv_theta),
    .conv_zone(conv_zone),
    .conv_straight_en(conv_straight_en),
    .tracks_off(tracks_off),
    .pt_rd_en(pt_rd_en),
    .pt_rd_addr(pt_rd_addr),
    .pt_rd_data(pt_rd_data),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_first(trk_first)
  );

  ram_1024x8 u_pt_ram0 (
    .clk(clk),
    .p0_read(pt_read[0]),
    .p0_write(pt_write[0]),
    .p0_addr(table_addr),
    .p0_wdata(table_wdata[7:0]),
    .p0_rdata(pt_rdata[8*0 +: 8]),
    .p1_read(pt_rd_en[0]),
    .p1_addr(pt_rd_addr[10*0 +: 10]),
    .p1_rdata(pt_rd_data[8*0 +: 8])
  );

  ram_1024x8 u_pt_ram1 (
    .clk(clk),
    .p0_read(pt_read[1]),
    .p0_write(pt_write[1]),
    .p0_addr(table_addr),
    .p0_wdata(table_wdata[7:0]),
    .p0_rdata(pt_rdata[8*1 +: 8]),
    .p1_read(pt_rd_en[1]),
    .p1_addr(pt_rd_addr[10*1 +: 10]),
    .p1_rdata(pt_rd_data[8*1 +: 8])
  );

  ram_1024x8 u_pt_ram2 (
    .clk(clk),
    .p0_read(pt_read[2]),
    .p0_write(pt_write[2]),
    .p0_addr(table_addr),
    .p0_wdata(table_wdata[7:0]),
    .p0_rdata(pt_rdata[8*2 +: 8]),
    .p1_read(pt_rd_en[2]),
    .p1_addr(pt_rd_addr[10*2 +: 10]),
    .p1_rdata(pt_rd_data[8*2 +: 8])
  );

  // Control port
  ctl_port u_ctl_port (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_sync_n),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(ctl_ack),
    .ctl_rdata(ctl_rdata),
    .clk_ready(clk_ready),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata)
  );

  ctl_bridge u_ctl_bridge (
    .clk(clk),
    .rst_n(clk_rst_n),
    .ctl_clk(ctl_clk),
    .access_req(access_req),
    .access_ack(access_ack),
    .clk_ready(clk_ready),
    .start(access_start),
    .done(access_done)
  );

  ctl_regs u_ctl_regs (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .done(access_done),
    .access_rdata(access_rdata),
    .pattern_en(pattern_en),
    .min_layers(min_layers),
    .straight_en(straight_en),
    .reference_station(reference_station),
    .station_mask(station_mask),
    .tracks_off(tracks_off),
    .station_first(seg_first),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .coord_read(coord_read),
    .coord_write(coord_write),
    .coord_rdata(coord_rdata),
    .pt_read(pt_read),
    .pt_write(pt_write),
    .pt_rdata(pt_rdata),
    .coord_rd_en(coord_rd_en),
    .coord_rd_addr(coord_rd_addr),
    .pt_rd_en(pt_rd_en),
    .pt_rd_addr(pt_rd_addr)
  );

  // Leave the top chains unstitched until layout
  assign scan_out[SCAN_PORTS-1:SEG_SCAN_BITS] = '0;

endmodule
