// Release 1.2 beside the current RTL

`timescale 1ns / 1ps

module release_lockstep_tb;

  import tf_pkg::*;
  import tf_model::*;
  import tf_bench::*;

  localparam int SHOWN_DIFFERENCES = 10;
  localparam int ACCESS_LIMIT = 200;
  localparam bit [15:0] COORD_BASE = 16'h1000;
  localparam bit [15:0] PT_BASE = 16'h2000;
  localparam real EDGE_GUARD = 0.3;

  // Clocks as in the bench
  real clk_period = 12.475;
  real ctl_period = 50.0;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(ctl_period / 2.0);
      ctl_clk = ~ctl_clk;
    end
  end

  // Inputs, shared by both copies
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [HALF_IMAGE_BITS-1:0] hit_data [4];
  logic [3:0] hit_first = '0;
  logic ctl_req = 1'b0;
  logic ctl_we = 1'b0;
  logic [15:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      hit_data[n] = '0;
    end
  end

  // Outputs of each copy
  wire [TRACK_BITS*TRACKS-1:0] release_trk_data;
  wire [TRACKS-1:0] release_trk_valid;
  wire release_trk_first;
  wire release_ctl_ack;
  wire [31:0] release_ctl_rdata;
  wire [SCAN_PORTS-1:0] release_scan_out;
  wire [TRACK_BITS*TRACKS-1:0] current_trk_data;
  wire [TRACKS-1:0] current_trk_valid;
  wire current_trk_first;
  wire current_ctl_ack;
  wire [31:0] current_ctl_rdata;
  wire [SCAN_PORTS-1:0] current_scan_out;

  release_1_2_oshakati_tf u_release (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .hit_s1_data(hit_data[0]),
    .hit_s2_data(hit_data[1]),
    .hit_s3_data(hit_data[2]),
    .hit_s4_data(hit_data[3]),
    .hit_s1_first(hit_first[0]),
    .hit_s2_first(hit_first[1]),
    .hit_s3_first(hit_first[2]),
    .hit_s4_first(hit_first[3]),
    .trk_data(release_trk_data),
    .trk_valid(release_trk_valid),
    .trk_first(release_trk_first),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(release_ctl_ack),
    .ctl_rdata(release_ctl_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(release_scan_out)
  );

  oshakati_tf u_current (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .hit_s1_data(hit_data[0]),
    .hit_s2_data(hit_data[1]),
    .hit_s3_data(hit_data[2]),
    .hit_s4_data(hit_data[3]),
    .hit_s1_first(hit_first[0]),
    .hit_s2_first(hit_first[1]),
    .hit_s3_first(hit_first[2]),
    .hit_s4_first(hit_first[3]),
    .trk_data(current_trk_data),
    .trk_valid(current_trk_valid),
    .trk_first(current_trk_first),
    .ctl_req(ctl_req),
    .ctl_we(ctl_we),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_ack(current_ctl_ack),
    .ctl_rdata(current_ctl_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(current_scan_out)
  );

  // Run settings and random sources
  int seed = 1;
  int cycles = 200000;
  int progress = 50000;
  int preload = 1;
  int reset_gap_min = 2000;
  int reset_gap_max = 12000;
  random_source hit_source;
  random_source control_source;
  random_source reset_source;

  // Counts
  int clk_edges = 0;
  longint samples = 0;
  longint unknown_samples = 0;
  int differing_samples = 0;
  int port_differences [string];
  string port_order [$];
  string first_by_port [string];
  int shown = 0;
  bit comparing = 1'b0;
  bit random_phase = 1'b0;
  int batches = 0;
  int crossings = 0;
  int stray_markers = 0;
  int marker_shifts = 0;
  int silent_stations = 0;
  int loads = 0;
  int empty_loads = 0;
  int tracks_sent = 0;
  int writes = 0;
  int reads = 0;
  int register_writes = 0;
  int register_reads = 0;
  int coord_writes = 0;
  int coord_reads = 0;
  int pt_writes = 0;
  int pt_reads = 0;
  int other_accesses = 0;
  int preload_words = 0;
  int coord_reloads = 0;
  int pt_reloads = 0;
  int reload_words = 0;
  int guarded_reloads = 0;
  int tracks_off_sets = 0;
  int tracks_off_clears = 0;
  int status_seen = 0;
  int abandoned = 0;
  int waited_in_reset = 0;
  int first_after_reset = 0;
  int clk_resets = 0;
  int ctl_resets = 0;
  int both_resets = 0;
  int minimum_resets = 0;
  bit stalled = 1'b0;
  string stall_reason = "";
  string current_access = "none";
  bit tracks_off_written = 1'b0;

  // Edge times, to keep reset changes clear of both clocks
  realtime last_clk_edge = 0.0;
  realtime last_ctl_edge = 0.0;

  always @(clk) begin
    last_clk_edge = $realtime;
  end

  always @(ctl_clk) begin
    last_ctl_edge = $realtime;
  end

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    if (now - last_clk_edge < EDGE_GUARD || last_clk_edge + clk_period / 2.0 - now < EDGE_GUARD) begin
      return 1'b1;
    end
    if (now - last_ctl_edge < EDGE_GUARD || last_ctl_edge + ctl_period / 2.0 - now < EDGE_GUARD) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) begin
      #0.5;
    end
  endtask

  // Compare every output of the two copies
  // X and Z are compared as values, so a bit unknown on one side alone differs.
  // The first differences are shown, and the first of every port
  function automatic void note_difference(string port, string release_value, string current_value, string edge_name);
    string line;
    bit first_of_port;
    first_of_port = !port_differences.exists(port);
    if (first_of_port) begin
      port_differences[port] = 0;
      port_order.push_back(port);
    end
    port_differences[port]++;
    if (shown < SHOWN_DIFFERENCES || first_of_port) begin
      line = $sformatf("cycle %0d (%s, %0.3f ns, access %s): %s 1.2 %s, current %s", clk_edges, edge_name, $realtime,
                       current_access, port, release_value, current_value);
      if (first_of_port) begin
        first_by_port[port] = line;
      end
      $display("DIFFERENCE %s", line);
      shown++;
    end
  endfunction

  function automatic void compare_ports(string edge_name);
    int found;
    if (!comparing) begin
      return;
    end
    samples++;
    found = 0;
    if ($isunknown({release_trk_data, release_trk_valid, release_trk_first, release_ctl_ack, release_ctl_rdata,
                    release_scan_out})) begin
      unknown_samples++;
    end
    if (release_trk_data !== current_trk_data) begin
      note_difference("trk_data", $sformatf("%h", release_trk_data), $sformatf("%h", current_trk_data), edge_name);
      found++;
    end
    if (release_trk_valid !== current_trk_valid) begin
      note_difference("trk_valid", $sformatf("%b", release_trk_valid), $sformatf("%b", current_trk_valid), edge_name);
      found++;
    end
    if (release_trk_first !== current_trk_first) begin
      note_difference("trk_first", $sformatf("%b", release_trk_first), $sformatf("%b", current_trk_first), edge_name);
      found++;
    end
    if (release_ctl_ack !== current_ctl_ack) begin
      note_difference("ctl_ack", $sformatf("%b", release_ctl_ack), $sformatf("%b", current_ctl_ack), edge_name);
      found++;
    end
    if (release_ctl_rdata !== current_ctl_rdata) begin
      note_difference("ctl_rdata", $sformatf("%h", release_ctl_rdata), $sformatf("%h", current_ctl_rdata), edge_name);
      found++;
    end
    if (release_scan_out !== current_scan_out) begin
      note_difference("scan_out", $sformatf("%h", release_scan_out), $sformatf("%h", current_scan_out), edge_name);
      found++;
    end
    if (found != 0) begin
      differing_samples++;
    end
  endfunction

  always @(posedge clk) begin
    clk_edges++;
    compare_ports("clk rise");
    if (random_phase && release_trk_first === 1'b1) begin
      loads++;
      tracks_sent += $countones(release_trk_valid);
      empty_loads += int'(release_trk_valid === '0);
    end
  end

  always @(negedge clk) begin
    compare_ports("clk fall");
  end

  always @(posedge ctl_clk) begin
    compare_ports("ctl_clk rise");
  end

  always @(negedge ctl_clk) begin
    compare_ports("ctl_clk fall");
  end

  // Hit streams from the bench's workload
  // Each batch of crossings is built as the bench's workload builds one, with the bench's
  // scenario class, and some batches shift one station's markers by a cycle, silence a station
  // or leave gaps between crossings. Between batches the links idle with random data and rare
  // stray markers.
  bit drive_first [4][$];
  bit [HALF_IMAGE_BITS-1:0] drive_data [4][$];
  int idle_left = 0;
  int placed_key [4][$];
  int placed_crossing [4][$];
  int workload_index = 0;

  // Make one crossing of the workload: two muons on every station, kept apart, and scattered hits
  function automatic void workload_images(output image_t images [4]);
    bit [3:0] layout [$];
    images = '{default: '0};

    case (hit_source.below(6))
      0: layout = '{4'b1111, 4'b1111};
      1: layout = '{4'b1111, 4'b0011, 4'b1100};
      2: layout = '{4'b1111, 4'b0101, 4'b1010};
      3: layout = '{4'b1111, 4'b1001, 4'b0110};
      4: layout = '{4'b0111, 4'b1011, 4'b1100};
      default: layout = '{4'b1110, 4'b1101, 4'b0011};
    endcase

    // Forget muons more than three crossings old
    for (int n = 0; n < 4; n++) begin
      while (placed_crossing[n].size() > 0 && placed_crossing[n][0] < workload_index - 3) begin
        void'(placed_crossing[n].pop_front());
        void'(placed_key[n].pop_front());
      end
    end

    foreach (layout[t]) begin
      int key [4];
      bit found;
      found = 1'b0;
      for (int attempt = 0; attempt < 300 && !found; attempt++) begin
        int centre;
        centre = (hit_source.below(5) == 0) ? hit_source.range(60, 67) : hit_source.range(4, 123);
        found = 1'b1;
        for (int n = 0; n < 4; n++) begin
          key[n] = centre + ((n == 1) ? 0 : hit_source.range(-2, 2));
          if (!layout[t][n]) begin
            continue;
          end
          if (key[n] < 3 || key[n] > 124) begin
            found = 1'b0;
          end
          for (int x = 0; x < placed_key[n].size(); x++) begin
            if (abs_int(placed_key[n][x] - key[n]) < 10) begin
              found = 1'b0;
            end
          end
        end
      end
      if (!found) begin
        continue;
      end
      for (int n = 0; n < 4; n++) begin
        bit [5:0] layers;
        if (!layout[t][n]) begin
          continue;
        end
        layers = 6'h3F;
        if (hit_source.below(2) == 0) begin
          layers[hit_source.below(6)] = 1'b0;
        end
        if (hit_source.below(4) == 0) begin
          layers[hit_source.below(6)] = 1'b0;
        end
        images[n] = add_muon(images[n], key[n], hit_source.below(BEND_PATTERNS), layers);
        placed_key[n].push_back(key[n]);
        placed_crossing[n].push_back(workload_index);
      end
    end

    for (int n = 0; n < 4; n++) begin
      repeat (2) begin
        images[n][hit_source.below(6)][hit_source.below(128)] = 1'b1;
      end
    end
    workload_index++;
  endfunction

  function automatic void add_batch();
    scenario s;
    int count;
    s = new("lockstep", reset_settings(), hit_source.next());

    // Offset or silence a station now and then
    if (hit_source.below(4) == 0) begin
      s.shift[hit_source.below(4)] = hit_source.below(2) == 0 ? -1 : 1;
      marker_shifts++;
    end
    if (hit_source.below(20) == 0) begin
      s.silent[hit_source.below(4)] = 1'b1;
      silent_stations++;
    end

    count = hit_source.range(8, 40);
    for (int i = 0; i < count; i++) begin
      image_t images [4];
      if (hit_source.below(10) == 0) begin
        s.add_gap(hit_source.range(1, 5));
      end
      workload_images(images);
      s.add_crossing(images);
    end
    if (hit_source.below(3) == 0) begin
      s.add_empty(hit_source.range(1, 3));
    end
    s.finish();

    for (int n = 0; n < 4; n++) begin
      for (int c = 0; c < s.first[n].size(); c++) begin
        drive_first[n].push_back(s.first[n][c]);
        drive_data[n].push_back(s.data[n][c]);
      end
    end
    batches++;
    crossings += count;
  endfunction

  // Drive the links on the falling edge, as the bench does
  always @(negedge clk) begin
    if (drive_first[0].size() == 0) begin
      if (idle_left > 0) begin
        idle_left--;
      end else if (hit_source.below(4) == 0) begin
        idle_left = hit_source.range(1, 40);
      end else begin
        add_batch();
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (drive_first[n].size() > 0) begin
        hit_first[n] <= drive_first[n].pop_front();
        hit_data[n] <= drive_data[n].pop_front();
      end else begin
        bit stray;
        stray = hit_source.below(200) == 0;
        hit_first[n] <= stray;
        hit_data[n] <= hit_source.wide();
        stray_markers += int'(stray);
      end
    end
    scan_in <= {hit_source.next(), hit_source.next(), hit_source.next()};
  end

  // Control access through the four-phase handshake, paced by the 1.2 copy
  // Inputs change 1 ns after a falling edge of ctl_clk. A ctl_rst_n during the access either
  // abandons it or keeps the request up, so that it waits through the reset; a rst_n alone
  // only delays it. Cycles in which either reset is asserted do not count against the limit.
  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] rdata,
                        output bit acked);
    int waited;
    bit decided;
    rdata = '0;
    acked = 1'b0;
    decided = 1'b0;

    // Start now, or in the first ctl_clk cycle after a reset ends
    if ((!rst_n || !ctl_rst_n) && control_source.below(2) == 0) begin
      wait (rst_n && ctl_rst_n);
      if (ctl_clk) begin
        @(negedge ctl_clk);
      end
      #0.1;
      first_after_reset++;
    end else begin
      @(negedge ctl_clk);
      #1.0;
      if (!rst_n || !ctl_rst_n) begin
        waited_in_reset++;
        decided = 1'b1;
      end
    end
    current_access = $sformatf("%s %h", write ? "write" : "read", address);
    ctl_addr = address;
    ctl_we = write;
    ctl_wdata = write ? data : control_source.next();
    ctl_req = 1'b1;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge ctl_clk);
      if (release_ctl_ack) begin
        break;
      end
      if (!ctl_rst_n && !decided) begin
        decided = 1'b1;
        if (control_source.below(2) == 0) begin
          abandoned++;
          #1.0;
          ctl_req = 1'b0;
          current_access = "none";
          return;
        end
        waited_in_reset++;
      end
      if (rst_n && ctl_rst_n) begin
        waited++;
      end
      if (waited > ACCESS_LIMIT) begin
        stalled = 1'b1;
        stall_reason = $sformatf("no ctl_ack from 1.2 for the %s", current_access);
        ctl_req = 1'b0;
        return;
      end
    end
    acked = 1'b1;
    rdata = release_ctl_rdata;
    if (write) begin
      writes++;
    end else begin
      reads++;
    end
    #1.0;
    ctl_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    forever begin
      @(negedge ctl_clk);
      if (!release_ctl_ack) begin
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        stalled = 1'b1;
        stall_reason = $sformatf("ctl_ack of 1.2 stays high after the %s", current_access);
        return;
      end
    end
    current_access = "none";
  endtask

  task automatic write_word(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit acked;
    access(1'b1, address, data, unused, acked);
  endtask

  task automatic read_word(input bit [15:0] address, output bit [31:0] data);
    bit acked;
    access(1'b0, address, '0, data, acked);
  endtask

  // Table words
  // Most coordinate words keep phi inside the zone images, since words of random phi and zones
  // would soon leave few segments that make tracks.
  function automatic int coord_style();
    int choice;
    choice = control_source.below(20);
    if (choice < 8) begin
      return 0;
    end
    if (choice < 16) begin
      return 1;
    end
    return (choice < 19) ? 2 : 3;
  endfunction

  function automatic bit [31:0] coord_content(int station, int address, int style);
    bit [31:0] word;
    case (style)
      0: return coord_default(station, address);
      1: return coord_sweep(station, address);
      2: begin
        word = coord_default(station, address);
        return coord_word(control_source.below(PHI_BINS << BIN_SHIFT), control_source.below(64),
                          word[COORD_ZONE_LSB +: ZONES]);
      end
      default: return control_source.next();
    endcase
  endfunction

  function automatic bit [31:0] pt_content(int slot, int address, int style);
    case (style)
      0: return {24'h0, pt_default(slot, address)};
      1: return {24'h0, pt_default(slot, address) ^ 8'h5A};
      default: return control_source.next();
    endcase
  endfunction

  function automatic bit [15:0] coord_address(int station, int address);
    return COORD_BASE + 16'(station * 256 + address);
  endfunction

  function automatic bit [15:0] pt_port_address(int slot, int address);
    return PT_BASE + 16'(slot * 1024 + address);
  endfunction

  // Load every table word once after power-up, so that no trigger read returns an unknown word
  // afterwards. TRACKS_OFF is held during the load, so that tracks built from words not yet
  // loaded, unknown in the kit's model, never reach the ports.
  task automatic preload_tables();
    set_tracks_off(1'b1);
    for (int n = 0; n < 4; n++) begin
      int style;
      style = control_source.below(2);
      for (int a = 0; a < 256; a++) begin
        write_word(coord_address(n, a), coord_content(n, a, style));
        coord_writes++;
        preload_words++;
      end
    end
    for (int j = 0; j < 3; j++) begin
      for (int a = 0; a < 1024; a++) begin
        write_word(pt_port_address(j, a), pt_content(j, a, 0));
        pt_writes++;
        preload_words++;
      end
    end
    set_tracks_off(1'b0);
  endtask

  // Set or clear TRACKS_OFF by reading CONTROL and writing it back
  task automatic set_tracks_off(bit value);
    bit [31:0] control;
    read_word(ADDR_CONTROL, control);
    register_reads++;
    control[8] = value;
    write_word(ADDR_CONTROL, control);
    register_writes++;
    tracks_off_written = value;
    if (value) begin
      tracks_off_sets++;
    end else begin
      tracks_off_clears++;
    end
  endtask

  // Register traffic
  task automatic register_write();
    bit [31:0] data;
    bit [31:0] control;
    case (control_source.below(9))
      0, 1: begin
        data = (control_source.below(3) == 0) ? control_source.next() : 32'((1 << BEND_PATTERNS) - 1);
        if (data[BEND_PATTERNS-1:0] == '0 && control_source.below(3) != 0) begin
          data[control_source.below(BEND_PATTERNS)] = 1'b1;
        end
        write_word(ADDR_PATTERN_EN, data);
      end
      2, 3: begin
        data = (control_source.below(5) != 0) ? 32'(control_source.range(3, 5)) : 32'(control_source.below(8));
        write_word(ADDR_MIN_LAYERS, data);
      end
      4: begin
        data = (control_source.below(3) == 0) ? control_source.next() : 32'hF;
        write_word(ADDR_STRAIGHT_EN, data);
      end
      5: begin
        // Move the reference station or the mask, and bring them back, keeping TRACKS_OFF
        read_word(ADDR_CONTROL, control);
        register_reads++;
        if (control[1:0] != 2'd0 || control[7:4] != 4'h0) begin
          control[1:0] = 2'd0;
          control[7:4] = 4'h0;
        end else if (control_source.below(2) == 0) begin
          control[1:0] = 2'(control_source.below(4));
        end else begin
          control[7:4] = 4'(1 << control_source.below(4));
        end
        data = control;
        write_word(ADDR_CONTROL, data);
      end
      6: begin
        // Whole word, junk in the unused bits
        data = control_source.next();
        data[7:4] = control_source.below(4) == 0 ? data[7:4] : 4'h0;
        data[1:0] = control_source.below(4) == 0 ? data[1:0] : 2'd0;
        write_word(ADDR_CONTROL, data);
        tracks_off_written = data[8];
        if (data[8]) begin
          tracks_off_sets++;
        end else begin
          tracks_off_clears++;
        end
      end
      7: begin
        write_word(ADDR_STATUS, control_source.next());
      end
      default: begin
        write_word(ADDR_INFO, control_source.next());
      end
    endcase
    register_writes++;
  endtask

  task automatic register_read();
    bit [31:0] data;
    int index;
    index = control_source.below(6);
    read_word(16'(index), data);
    register_reads++;
    if (index == int'(ADDR_STATUS) && data != '0) begin
      status_seen++;
    end
  endtask

  function automatic bit [15:0] unmapped_address();
    case (control_source.below(3))
      0: return 16'(control_source.range(6, 16'h0FFF));
      1: return 16'(control_source.range(16'h1400, 16'h1FFF));
      default: return 16'(control_source.range(16'h2C00, 16'hFFFF));
    endcase
  endfunction

  task automatic unmapped_access();
    bit [31:0] data;
    if (control_source.below(2) == 0) begin
      write_word(unmapped_address(), control_source.next());
    end else begin
      read_word(unmapped_address(), data);
    end
    other_accesses++;
  endtask

  task automatic table_word_access();
    bit [31:0] data;
    bit write;
    write = control_source.below(2) == 0;
    if (control_source.below(2) == 0) begin
      int station;
      int address;
      station = control_source.below(4);
      address = control_source.below(256);
      if (write) begin
        write_word(coord_address(station, address), coord_content(station, address, coord_style()));
        coord_writes++;
      end else begin
        read_word(coord_address(station, address), data);
        coord_reads++;
      end
    end else begin
      int slot;
      int address;
      slot = control_source.below(3);
      address = control_source.below(1024);
      if (write) begin
        write_word(pt_port_address(slot, address), pt_content(slot, address, control_source.below(3)));
        pt_writes++;
      end else begin
        read_word(pt_port_address(slot, address), data);
        pt_reads++;
      end
    end
  endtask

  // Reload a run of table words, in most reloads behind TRACKS_OFF as the integration notes ask
  task automatic table_reload();
    bit guarded;
    bit [31:0] data;
    bit is_coord;
    int table_index;
    int first_word;
    int length;
    int size;
    int style;
    is_coord = control_source.below(2) == 0;
    size = is_coord ? 256 : 1024;
    table_index = is_coord ? control_source.below(4) : control_source.below(3);
    case (control_source.below(20))
      0: length = 256;
      1, 2, 3: length = control_source.range(48, 128);
      default: length = control_source.range(8, 48);
    endcase
    first_word = length >= size ? 0 : control_source.below(size - length + 1);
    style = is_coord ? coord_style() : control_source.below(3);
    guarded = control_source.below(2) == 0;

    if (guarded) begin
      read_word(ADDR_INFO, data);
      register_reads++;
      set_tracks_off(1'b1);
      guarded_reloads++;
    end
    for (int a = first_word; a < first_word + length; a++) begin
      if (is_coord) begin
        write_word(coord_address(table_index, a), coord_content(table_index, a, style));
        coord_writes++;
      end else begin
        write_word(pt_port_address(table_index, a), pt_content(table_index, a, style));
        pt_writes++;
      end
      reload_words++;
    end
    if (guarded) begin
      set_tracks_off(1'b0);
    end

    // Read back a few words of the run
    repeat (control_source.range(1, 4)) begin
      int a;
      a = first_word + control_source.below(length);
      if (is_coord) begin
        read_word(coord_address(table_index, a), data);
        coord_reads++;
      end else begin
        read_word(pt_port_address(table_index, a), data);
        pt_reads++;
      end
    end
    if (is_coord) begin
      coord_reloads++;
    end else begin
      pt_reloads++;
    end
  endtask

  // Idle the port, but not past the start of a reset, so that every reset meets an access
  task automatic idle_port(int count);
    repeat (count) begin
      if (!rst_n || !ctl_rst_n) begin
        return;
      end
      @(negedge ctl_clk);
    end
  endtask

  // Random control traffic
  // A TRACKS_OFF that a write has set is cleared again after a few accesses, so that most loads
  // send their tracks.
  task automatic control_traffic();
    int clear_after;
    clear_after = -1;
    forever begin
      int choice;
      choice = control_source.below(100);
      if (choice < 25) begin
        register_read();
      end else if (choice < 45) begin
        register_write();
      end else if (choice < 48) begin
        set_tracks_off(1'b1);
      end else if (choice < 83) begin
        table_word_access();
      end else if (choice < 85) begin
        table_reload();
      end else if (choice < 90) begin
        unmapped_access();
      end else begin
        idle_port(control_source.range(1, 60));
      end
      if (tracks_off_written && clear_after < 0) begin
        clear_after = control_source.range(0, 4);
      end
      if (clear_after == 0) begin
        set_tracks_off(1'b0);
      end
      if (clear_after >= 0) begin
        clear_after--;
      end
      if (control_source.below(4) == 0) begin
        idle_port(control_source.range(1, 4));
      end
    end
  endtask

  // Resets at random times: rst_n alone, ctl_rst_n alone and both, each kind once in every
  // three, at the minimum length of the interface description or longer
  function automatic real clk_reset_minimum();
    return (3.0 * ctl_period > 8.0 * clk_period) ? 3.0 * ctl_period : 8.0 * clk_period;
  endfunction

  function automatic real ctl_reset_minimum();
    return (4.0 * ctl_period > 16.0 * clk_period) ? 4.0 * ctl_period : 16.0 * clk_period;
  endfunction

  function automatic real reset_length(real minimum);
    int choice;
    choice = reset_source.below(20);
    if (choice < 7) begin
      minimum_resets++;
      return minimum;
    end
    if (choice < 16) begin
      return minimum + real'(reset_source.below(int'(2.0 * minimum * 1000.0))) / 1000.0;
    end
    return minimum + clk_period * real'(reset_source.range(20, 2000));
  endfunction

  task automatic pulse(bit clk_side, bit ctl_side, real clk_length, real ctl_length, real stagger);
    fork
      begin
        if (clk_side) begin
          clear_of_edges();
          rst_n = 1'b0;
          #(clk_length);
          clear_of_edges();
          rst_n = 1'b1;
        end
      end
      begin
        if (ctl_side) begin
          #(stagger);
          clear_of_edges();
          ctl_rst_n = 1'b0;
          #(ctl_length);
          clear_of_edges();
          ctl_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic reset_traffic();
    int bag [$];
    forever begin
      int kind;
      real clk_length;
      real ctl_length;
      real stagger;
      repeat (reset_source.range(reset_gap_min, reset_gap_max)) begin
        @(negedge clk);
      end
      #(real'(reset_source.below(12000)) / 1000.0);
      if (bag.size() == 0) begin
        bag = '{0, 1, 2};
        bag.shuffle();
      end
      kind = bag.pop_front();
      case (kind)
        0: begin
          clk_length = reset_length(clk_reset_minimum());
          pulse(1'b1, 1'b0, clk_length, 0.0, 0.0);
          clk_resets++;
        end
        1: begin
          ctl_length = reset_length(ctl_reset_minimum());
          pulse(1'b0, 1'b1, 0.0, ctl_length, 0.0);
          ctl_resets++;
        end
        default: begin
          clk_length = reset_length(clk_reset_minimum());
          ctl_length = reset_length(ctl_reset_minimum());
          stagger = reset_source.below(3) == 0 ? real'(reset_source.below(int'(clk_length * 1000.0))) / 1000.0 : 0.0;
          pulse(1'b1, 1'b1, clk_length, ctl_length, stagger);
          both_resets++;
        end
      endcase
    end
  endtask

  // Progress and verdict
  function automatic string stimulus_counts();
    return $sformatf({"%0d crossings in %0d batches, %0d marker shifts, %0d silent stations, %0d stray markers; ",
                      "%0d writes (%0d of them the preload) and %0d reads (registers %0d/%0d, coordinate words %0d/%0d, pT words %0d/%0d, ",
                      "other addresses %0d, STATUS read with a bit set %0d), %0d coordinate and %0d pT reloads of %0d words (%0d behind TRACKS_OFF), ",
                      "CONTROL writes setting TRACKS_OFF %0d and clearing it %0d; resets: rst_n %0d, ctl_rst_n %0d, both %0d ",
                      "(%0d reset lengths at the minimum); accesses abandoned %0d, waited in reset %0d, first after reset %0d; ",
                      "after the preload, track loads %0d (%0d empty) and tracks sent %0d"},
                     crossings, batches, marker_shifts, silent_stations, stray_markers, writes, preload_words, reads, register_writes, register_reads,
                     coord_writes, coord_reads, pt_writes, pt_reads, other_accesses, status_seen, coord_reloads, pt_reloads,
                     reload_words, guarded_reloads, tracks_off_sets, tracks_off_clears, clk_resets, ctl_resets,
                     both_resets, minimum_resets, abandoned, waited_in_reset, first_after_reset, loads, empty_loads,
                     tracks_sent);
  endfunction

  function automatic string first_differences();
    string text;
    text = "";
    foreach (port_order[i]) begin
      text = {text, (i == 0) ? "" : "; ", first_by_port[port_order[i]]};
    end
    return text;
  endfunction

  function automatic string ports_differing();
    string text;
    text = "";
    foreach (port_order[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%s %0d", port_order[i], port_differences[port_order[i]])};
    end
    return text;
  endfunction

  task automatic verdict(int run_cycles);
    string missing;
    $display("Stimulus: %s", stimulus_counts());
    $display("Compared: %0d samples on both edges of clk and ctl_clk, %0d differing, %0d with an unknown bit at a 1.2 port",
             samples, differing_samples, unknown_samples);
    missing = "";
    if (clk_resets == 0 || ctl_resets == 0 || both_resets == 0) begin
      missing = {missing, " every kind of reset"};
    end
    if (coord_reloads + pt_reloads == 0) begin
      missing = {missing, " a table reload"};
    end
    if (tracks_off_sets == 0 || tracks_off_clears == 0) begin
      missing = {missing, " a TRACKS_OFF change"};
    end
    if (tracks_sent == 0) begin
      missing = {missing, " a track"};
    end
    if (differing_samples != 0) begin
      $error("the current RTL differs from release 1.2");
      $display("RELEASE LOCKSTEP DIFFER: seed %0d, %0d of %0d samples differ (%s), first of each port at %s", seed, differing_samples,
               samples, ports_differing(), first_differences());
    end else if (stalled) begin
      $error("the run stopped early");
      $display("RELEASE LOCKSTEP INCOMPLETE: seed %0d, %s at cycle %0d", seed, stall_reason, clk_edges);
    end else if (missing != "") begin
      $error("the run did not cover what it should");
      $display("RELEASE LOCKSTEP INCOMPLETE: seed %0d, %0d cycles without%s", seed, run_cycles, missing);
    end else begin
      $display("RELEASE LOCKSTEP SAME: seed %0d, %0d cycles, %0d samples of every output port, no difference", seed,
               run_cycles, samples);
    end
    $finish;
  endtask

  // Run
  initial begin
    int start_edge;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("progress=%d", progress));
    void'($value$plusargs("preload=%d", preload));
    void'($value$plusargs("reset_gap_min=%d", reset_gap_min));
    void'($value$plusargs("reset_gap_max=%d", reset_gap_max));
    hit_source = new(64'(seed) ^ 64'h11);
    control_source = new(64'(seed) ^ 64'h22);
    reset_source = new(64'(seed) ^ 64'h33);
    $display("Release lockstep: seed %0d, %0d cycles after the table preload, clk %0.3f ns, ctl_clk %0.1f ns", seed,
             cycles, clk_period, ctl_period);

    // Power up with both resets from time 0, comparing from the end of the shorter minimum
    fork
      begin
        #(clk_reset_minimum());
        comparing = 1'b1;
        rst_n = 1'b1;
      end
      begin
        #(ctl_reset_minimum());
        @(negedge ctl_clk);
        ctl_rst_n = 1'b1;
      end
    join

    if (preload != 0) begin
      preload_tables();
      $display("[%0t] cycle %0d: preloaded %0d table words", $time, clk_edges, preload_words);
    end

    // Random traffic for the given number of cycles
    start_edge = clk_edges;
    random_phase = 1'b1;
    fork
      control_traffic();
      reset_traffic();
    join_none
    while (clk_edges < start_edge + cycles && !stalled) begin
      @(posedge clk);
      if (progress > 0 && (clk_edges - start_edge) % progress == 0 && clk_edges > start_edge) begin
        $display("[%0t] cycle %0d of %0d: %0d writes, %0d reads, %0d reloads, TRACKS_OFF %0d/%0d, resets %0d/%0d/%0d, %0d tracks, %0d differing samples",
                 $time, clk_edges - start_edge, cycles, writes, reads, coord_reloads + pt_reloads, tracks_off_sets,
                 tracks_off_clears, clk_resets, ctl_resets, both_resets, tracks_sent, differing_samples);
      end
    end
    verdict(clk_edges - start_edge);
  end

endmodule
