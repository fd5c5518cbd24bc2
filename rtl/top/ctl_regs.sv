// Control registers and table access

module ctl_regs import tf_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Access from the crossing
  input  logic start,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic done,
  output logic [31:0] access_rdata,

  // Settings and markers
  output logic [BEND_PATTERNS-1:0] pattern_en,
  output logic [2:0] min_layers,
  output logic [STRAIGHT_PATTERNS-1:0] straight_en,
  output logic [1:0] reference_station,
  output logic [STATIONS-1:0] station_mask,
  output logic tracks_off,
  input  logic [STATIONS-1:0] station_first,

  // Table port 0
  output logic [9:0] table_addr,
  output logic [31:0] table_wdata,
  output logic [STATIONS-1:0] coord_read,
  output logic [STATIONS-1:0] coord_write,
  input  logic [32*STATIONS-1:0] coord_rdata,
  output logic [TRACKS-1:0] pt_read,
  output logic [TRACKS-1:0] pt_write,
  input  logic [8*TRACKS-1:0] pt_rdata,

  // Trigger reads at the port 1 pins
  input  logic [STATIONS-1:0] coord_rd_en,
  input  logic [8*STATIONS-1:0] coord_rd_addr,
  input  logic [TRACKS-1:0] pt_rd_en,
  input  logic [10*TRACKS-1:0] pt_rd_addr
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_RUN,
    ACCESS_READ
  } access_state_t;

  access_state_t state;
  logic request_clk;
  logic request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic running;
  logic coord_access;
  logic pt_access;
  logic [STATIONS-1:0] coord_select;
  logic [TRACKS-1:0] pt_select;
  logic [STATIONS-1:0] coord_conflict;
  logic [TRACKS-1:0] pt_conflict;
  logic table_held;
  logic write_now;
  logic read_now;
  logic settings_write;
  logic settings_clk;
  logic [STATIONS-1:0] status;
  logic [STATIONS-1:0] status_clear;
  logic [STATIONS-1:0] mismatch;
  logic [31:0] register_value;
  logic read_clk;
  logic [31:0] table_value;

  // Copy the held access into the clk domain
  clock_gate u_gate_request (
    .clk(clk),
    .enable(start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= access_write;
    request_addr <= access_addr;
    request_wdata <= access_wdata;
  end

  // Decode the address
  assign running = (state == ACCESS_RUN);
  assign coord_access = (request_addr[15:10] == ADDR_COORD_BASE[15:10]);
  assign pt_access = (request_addr[15:12] == ADDR_PT_BASE[15:12]) && (request_addr[11:10] != 2'd3);

  for (genvar n = 0; n < STATIONS; n++) begin : g_coord_select
    assign coord_select[n] = coord_access && (request_addr[9:8] == n);
    assign coord_conflict[n] = coord_rd_en[n] && (coord_rd_addr[8*n +: 8] == request_addr[7:0]);
  end

  for (genvar k = 0; k < TRACKS; k++) begin : g_pt_select
    assign pt_select[k] = pt_access && (request_addr[11:10] == k);
    assign pt_conflict[k] = pt_rd_en[k] && (pt_rd_addr[10*k +: 10] == request_addr[9:0]);
  end

  // Hold a table write while the trigger reads the same word at this edge
  assign table_held = |(coord_select & coord_conflict) || |(pt_select & pt_conflict);
  assign write_now = running && request_write && !table_held;
  assign read_now = running && !request_write;

  // Drive port 0 of every table
  assign table_addr = request_addr[9:0];
  assign table_wdata = request_wdata;
  assign coord_read = coord_select & {STATIONS{read_now}};
  assign coord_write = coord_select & {STATIONS{write_now}};
  assign pt_read = pt_select & {TRACKS{read_now}};
  assign pt_write = pt_select & {TRACKS{write_now}};

  // Finish registers at once, table writes when made and table reads a cycle later
  assign done = (running && !coord_access && !pt_access) || write_now || (state == ACCESS_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            state <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          if ((coord_access || pt_access) && !request_write) begin
            state <= ACCESS_READ;
          end else if (done) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Settings registers
  assign settings_write = running && request_write && (request_addr[15:2] == '0);

  clock_gate u_gate_settings (
    .clk(clk),
    .enable(settings_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      reference_station <= '0;
      station_mask <= '0;
      pattern_en <= '1;
      min_layers <= MIN_LAYERS_RESET;
      straight_en <= '1;
      tracks_off <= 1'b0;
    end else begin
      case (request_addr[1:0])
        ADDR_CONTROL[1:0]: begin
          reference_station <= request_wdata[1:0];
          station_mask <= request_wdata[7:4];
          tracks_off <= request_wdata[8];
        end
        ADDR_PATTERN_EN[1:0]: begin
          pattern_en <= request_wdata[BEND_PATTERNS-1:0];
        end
        ADDR_MIN_LAYERS[1:0]: begin
          min_layers <= request_wdata[2:0];
        end
        ADDR_STRAIGHT_EN[1:0]: begin
          straight_en <= request_wdata[STRAIGHT_PATTERNS-1:0];
        end
      endcase
    end
  end

  // Station marker mismatch, where a new mismatch wins over a clear in the same cycle
  assign mismatch = station_first ^ {STATIONS{station_first[reference_station]}};
  assign status_clear = (running && request_write && (request_addr == ADDR_STATUS)) ? request_wdata[STATIONS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | mismatch;
    end
  end

  // Read data
  always_comb begin
    case (request_addr)
      ADDR_CONTROL: register_value = {23'd0, tracks_off, station_mask, 2'd0, reference_station};
      ADDR_PATTERN_EN: register_value = {{(32-BEND_PATTERNS){1'b0}}, pattern_en};
      ADDR_MIN_LAYERS: register_value = {29'd0, min_layers};
      ADDR_STRAIGHT_EN: register_value = {{(32-STRAIGHT_PATTERNS){1'b0}}, straight_en};
      ADDR_STATUS: register_value = {{(32-STATIONS){1'b0}}, status};
      ADDR_INFO: register_value = {20'd0, 4'(REVISION), 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
      default: register_value = '0;
    endcase
  end

  always_comb begin
    table_value = '0;
    for (int n = 0; n < STATIONS; n++) begin
      table_value = table_value | (coord_rdata[32*n +: 32] & {32{coord_select[n]}});
    end
    for (int k = 0; k < TRACKS; k++) begin
      table_value = table_value | {24'd0, pt_rdata[8*k +: 8] & {8{pt_select[k]}}};
    end
  end

  // Register the port 0 read data in the cycle after the read
  clock_gate u_gate_read (
    .clk(clk),
    .enable(state == ACCESS_READ || read_now),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= (state == ACCESS_READ) ? table_value : register_value;
  end

endmodule
