diff --git a/model/tf_model.sv b/model/tf_model.sv
index 99543bc..56aac2a 100644
--- a/model/tf_model.sv
+++ b/model/tf_model.sv
@@ -47,13 +47,15 @@ package tf_model;
 
   typedef slot_t [2:0] slots_t;
 
-  // Settings that the pipelines copy once per crossing
+  // Settings registers. The pipelines copy them once per crossing, except TRACKS_OFF, which the
+  // track load reads.
   typedef struct packed {
     bit [BEND_PATTERNS-1:0] pattern_en;
     bit [2:0] min_layers;
     bit [3:0] straight_en;
     bit [1:0] reference_station;
     bit [3:0] station_mask;
+    bit tracks_off;
   } settings_t;
 
   // Bend pattern centre offsets by layer, and bend signs
@@ -81,6 +83,9 @@ package tf_model;
 
   localparam int ZONE_BINS = 80;
 
+  // Metal-only change count of this release, read in INFO
+  localparam int RELEASE_REVISION = 1;
+
   // Reset values of the settings
   function automatic settings_t reset_settings();
     settings_t s;
@@ -89,6 +94,7 @@ package tf_model;
     s.straight_en = 4'hF;
     s.reference_station = 2'd0;
     s.station_mask = 4'h0;
+    s.tracks_off = 1'b0;
     return s;
   endfunction
 
@@ -543,12 +549,12 @@ package tf_model;
     bit [31:0] data;
     data = '0;
     case (register_index)
-      0: data = {24'b0, settings.station_mask, 2'b0, settings.reference_station};
+      0: data = {23'b0, settings.tracks_off, settings.station_mask, 2'b0, settings.reference_station};
       1: data[BEND_PATTERNS-1:0] = settings.pattern_en;
       2: data[2:0] = settings.min_layers;
       3: data[3:0] = settings.straight_en;
       4: data[3:0] = status;
-      5: data = {24'b0, 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
+      5: data = {20'b0, 4'(RELEASE_REVISION), 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
       default: data = '0;
     endcase
     return data;
@@ -561,6 +567,7 @@ package tf_model;
       0: begin
         settings.reference_station = data[1:0];
         settings.station_mask = data[7:4];
+        settings.tracks_off = data[8];
       end
       1: settings.pattern_en = data[BEND_PATTERNS-1:0];
       2: settings.min_layers = data[2:0];
@@ -575,6 +582,11 @@ package tf_model;
     return slot.holds && slot.is_new;
   endfunction
 
+  // Slot sent by a track load, none while TRACKS_OFF is set
+  function automatic bit slot_sent(slot_t slot, bit tracks_off);
+    return track_valid(slot) && !tracks_off;
+  endfunction
+
   // Track word of a slot, 0 when the slot is not sent
   function automatic bit [31:0] track_word(slot_t slot, bit [7:0] pt);
     if (!track_valid(slot))
diff --git a/tb/tb_oshakati_tf.sv b/tb/tb_oshakati_tf.sv
index fc78dda..692a46a 100644
--- a/tb/tb_oshakati_tf.sv
+++ b/tb/tb_oshakati_tf.sv
@@ -10,7 +10,7 @@ module tb_oshakati_tf;
   localparam int ACCESS_LIMIT = 100;
   localparam bit [15:0] COORD_BASE = 16'h1000;
   localparam bit [15:0] PT_BASE = 16'h2000;
-  localparam bit [31:0] INFO_VALUE = {24'h0, 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
+  localparam bit [31:0] INFO_VALUE = {20'h0, 4'(RELEASE_REVISION), 4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)};
   localparam bit [31:0] ALL_PATTERNS = (32'h1 << BEND_PATTERNS) - 1;
 
   // Rising edges of clk, counted from a change of rst_n: the track outputs read 0 from QUIET_EDGE
@@ -174,6 +174,7 @@ module tb_oshakati_tf;
   real last_request_time = 0.0;
   real last_ack_time = 0.0;
   int last_request_edge = 0;
+  int last_sample_edge = 0;
   int last_ack_edge = 0;
 
   // Returns 1 in acked once ctl_ack was seen; ctl_rst_n abandons the access.
@@ -201,6 +202,8 @@ module tb_oshakati_tf;
     waited = 0;
     forever begin
       @(negedge ctl_clk);
+      if (waited == 0)
+        last_sample_edge = edge_at($realtime - ctl_period / 2.0);
       if (!ctl_rst_n) begin
         #1.0;
         ctl_req = 1'b0;
@@ -346,6 +349,7 @@ module tb_oshakati_tf;
     if (!acked)
       fail($sformatf("%s: change to %h was not acknowledged", s.name, s.change_address));
     s.request_edge = last_request_edge;
+    s.sample_edge = last_sample_edge;
     s.ack_edge = last_ack_edge;
     s.change_latency = last_ack_time - last_request_time;
   endtask
@@ -1590,7 +1594,7 @@ module tb_oshakati_tf;
 
     // Writable bits only
     ctl_write(ADDR_CONTROL, 32'hFFFF_FFFF);
-    expect_read(ADDR_CONTROL, 32'hF3, "CONTROL all ones");
+    expect_read(ADDR_CONTROL, 32'h1F3, "CONTROL all ones");
     ctl_write(ADDR_CONTROL, 32'h0000_0052);
     expect_read(ADDR_CONTROL, 32'h52, "CONTROL");
     ctl_write(ADDR_CONTROL, 32'h0);
@@ -2215,6 +2219,439 @@ module tb_oshakati_tf;
     require(second_segment > 0, "tracks that take segment 1 of a station");
   endtask
 
+  // TRACKS_OFF
+
+  // Images of three tracks: one of all four stations, one of stations 1 and 2 and one of stations 3
+  // and 4, so that no station needs more than its two segments
+  function automatic void three_muons(output image_t images [4], input int keys [3]);
+    images = '{default: '0};
+    for (int n = 0; n < 4; n++) begin
+      images[n] = muon(keys[0]);
+      images[n] = add_muon(images[n], keys[(n < 2) ? 1 : 2], 0, 6'h3F);
+    end
+  endfunction
+
+  // Three tracks in every crossing, each crossing on keys of its own out of twelve, so that the
+  // stretched copies of the two crossings before it stay clear of its muons
+  task automatic three_tracks(scenario s, int crossings);
+    for (int i = 0; i < crossings; i++) begin
+      image_t images [4];
+      int keys [3];
+      for (int m = 0; m < 3; m++)
+        keys[m] = 6 + 10 * ((3 * i + m) % 12);
+      three_muons(images, keys);
+      s.add_crossing(images);
+    end
+  endtask
+
+  // Scenario whose CONTROL write changes TRACKS_OFF alone
+  function automatic scenario tracks_off_change(string name, bit value, int offset);
+    scenario s;
+    s = new(name, settings, rng.next());
+    s.change = CHANGE_TRACKS_OFF;
+    s.new_settings.tracks_off = value;
+    s.change_address = ADDR_CONTROL;
+    s.change_data = register_read(s.new_settings, '0, 0);
+    s.change_offset = offset;
+    return s;
+  endfunction
+
+  // Loads after the acknowledge of a write that sets TRACKS_OFF must send trk_first with every
+  // bit of the three slots 0. Returns the loads that withheld all three slots.
+  function automatic int check_withheld(scenario s);
+    int whole;
+    whole = 0;
+    if (!s.new_settings.tracks_off)
+      return 0;
+    foreach (s.outcomes[x]) begin
+      int load_edge;
+      bit [100:0] seen;
+      load_edge = s.start_edge + s.outcomes[x].capture_edge + 13;
+      if (load_edge <= s.ack_edge || load_edge >= s.stop_edge)
+        continue;
+      seen = trace.at(load_edge);
+      if (seen[100] || !seen[99] || seen[98:0] != '0)
+        fail($sformatf("%s: load at edge %0d with TRACKS_OFF set sends trk_first %b valid %b data %h", s.name,
+                       load_edge, seen[99], seen[98:96], seen[95:0]));
+      if (s.outcomes[x].withheld == 3'b111)
+        whole++;
+    end
+    return whole;
+  endfunction
+
+  // TRACKS_OFF set and cleared in mid-traffic
+  task automatic test_tracks_off();
+    int whole;
+    whole = 0;
+    write_register(0, 0);
+    for (int step = 0; step < 8; step++) begin
+      scenario s;
+      bit value;
+      value = !settings.tracks_off;
+      s = tracks_off_change($sformatf("TRACKS_OFF %s at cycle %0d", value ? "set" : "cleared", 20 + step), value,
+                            20 + step);
+      three_tracks(s, 24);
+      s.add_empty(3);
+      run_scenario(s);
+      whole += check_withheld(s);
+      require(s.tracks_sent() > 0 && s.tracks_withheld() > 0, $sformatf("%s: tracks sent and withheld", s.name));
+    end
+    $display("[%0t] tracks off: %0d loads after an acknowledge withheld all three slots", $time, whole);
+    require(whole > 0, "loads that withhold all three slots");
+
+    // One write sets TRACKS_OFF, the next clears it and masks station 4, the last sets it and
+    // unmasks. The mask comes into use at edge 9 and TRACKS_OFF at the load, so the crossings
+    // copied before the write and loaded after it show the old mask under the new TRACKS_OFF.
+    write_register(0, 32'h100);
+    for (int step = 0; step < 2; step++) begin
+      scenario s;
+      int straddling;
+      int t;
+      s = new(step == 0 ? "TRACKS_OFF cleared and station 4 masked in one write"
+                        : "TRACKS_OFF set and station 4 unmasked in one write", settings, rng.next());
+      s.change = CHANGE_SETTINGS;
+      s.new_settings.station_mask = (step == 0) ? 4'b1000 : 4'b0000;
+      s.new_settings.tracks_off = (step == 0) ? 1'b0 : 1'b1;
+      s.change_address = ADDR_CONTROL;
+      s.change_data = register_read(s.new_settings, '0, 0);
+      s.change_offset = 21 + step;
+      three_tracks(s, 24);
+      s.add_empty(3);
+      run_scenario(s);
+      void'(check_withheld(s));
+      t = int'(s.last_alternative);
+      straddling = 0;
+      foreach (s.outcomes[x])
+        if (s.outcomes[x].capture_edge - 9 < t && s.outcomes[x].capture_edge + 13 >= t + 9
+            && (s.outcomes[x].valid | s.outcomes[x].withheld) != '0)
+          straddling++;
+      $display("[%0t] %s: %0d loads of crossings copied before the write and loaded after it", $time, s.name,
+               straddling);
+      require(straddling > 0, "crossings copied under the old mask and loaded under the new TRACKS_OFF");
+    end
+    write_register(0, 0);
+  endtask
+
+  // Writes of TRACKS_OFF whose acknowledge falls at each clk cycle around the load of a crossing
+  // with three tracks. The crossing moves by one cycle a run against a write at a fixed time. A
+  // load at the k-th clk edge after the acknowledge has k >= 1, and one at the last edge before it
+  // k = 0.
+  task automatic test_tracks_timing();
+    int runs [int];
+    int new_value_runs [int];
+    int latest_old;
+    int earliest_new;
+    int missing;
+    latest_old = -1000;
+    earliest_new = 1000;
+    write_register(0, 0);
+    for (int run = 0; run < 128; run++) begin
+      scenario s;
+      image_t images [4];
+      bit value;
+      int gap;
+      int load_edge;
+      int k;
+      bit [100:0] seen;
+      bit used_new;
+      gap = run % 32;
+      value = !settings.tracks_off;
+      s = tracks_off_change($sformatf("TRACKS_OFF %s, crossing after a gap of %0d cycles", value ? "set" : "cleared",
+                                      gap), value, 32 + run / 32);
+      s.add_empty(1);
+      s.add_gap(gap);
+      three_muons(images, '{20, 60, 100});
+      s.add_crossing(images);
+      s.add_empty(3);
+      run_scenario(s);
+
+      // Where the load fell against the acknowledge, and the value that it used
+      require(s.outcomes.size() > 1 && (s.outcomes[1].valid | s.outcomes[1].withheld) == 3'b111,
+              "a load of three tracks");
+      if (s.outcomes.size() < 2)
+        continue;
+      load_edge = s.start_edge + s.outcomes[1].capture_edge + 13;
+      k = load_edge - s.ack_edge;
+      seen = trace.at(load_edge);
+      used_new = (seen[98:96] == 3'b000) == value;
+      if (!runs.exists(k)) begin
+        runs[k] = 0;
+        new_value_runs[k] = 0;
+      end
+      runs[k]++;
+      new_value_runs[k] += int'(used_new);
+      if (!used_new && k > latest_old)
+        latest_old = k;
+      if (used_new && k < earliest_new)
+        earliest_new = k;
+
+      // Each pass moves the write by one cycle, until every edge from 24 before to 4 after is seen
+      missing = 0;
+      for (int e = -23; e <= 4; e++)
+        if (!runs.exists(e))
+          missing++;
+      if (missing == 0 && gap == 31)
+        break;
+    end
+
+    // What the sweep covered, with edge -1 the last before the acknowledge and 1 the first after it
+    for (int k = -40; k <= 40; k++)
+      if (runs.exists(k))
+        $display("[%0t] tracks timing: load at edge %0d from the acknowledge, new value in %0d of %0d runs", $time,
+                 (k > 0) ? k : k - 1, new_value_runs[k], runs[k]);
+    $display("[%0t] tracks timing: old value up to edge %0d from the acknowledge, new value from edge %0d", $time,
+             latest_old - 1, earliest_new - 1);
+    for (int e = -23; e <= 4; e++)
+      require(runs.exists(e), $sformatf("a load at edge %0d from the acknowledge", (e > 0) ? e : e - 1));
+    require(latest_old <= 0, "every load after the acknowledge uses the new value");
+    write_register(0, 0);
+  endtask
+
+  // Read-back of TRACKS_OFF, REVISION, and read-modify-write of CONTROL during a pT reload
+  task automatic test_tracks_registers();
+    bit [31:0] data;
+    int positions [4];
+    int death;
+    int reloaded;
+    bit recovered;
+    int words [$];
+    bit listed [int];
+    scenario s;
+    positions = '{20, 52, 84, 116};
+
+    // Reset values, INFO, and bit 8 alone and with the other fields
+    expect_read(ADDR_CONTROL, 32'h0, "CONTROL reset value");
+    ctl_read(ADDR_INFO, data);
+    if (data[11:8] != 4'(RELEASE_REVISION) || data[7:0] != {4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)}
+        || data[31:12] != '0)
+      fail($sformatf("INFO read %h: REVISION %0d, expected %0d, pattern counts %h, expected %h", data, data[11:8],
+                     RELEASE_REVISION, data[7:0], {4'(STRAIGHT_PATTERNS), 4'(BEND_PATTERNS)}));
+    ctl_write(ADDR_INFO, 32'hFFFF_FFFF);
+    expect_read(ADDR_INFO, INFO_VALUE, "INFO after a write of ones");
+    write_register(0, 32'h100);
+    expect_read(ADDR_CONTROL, 32'h100, "CONTROL bit 8 alone");
+    write_register(0, 32'hFFFF_FFFF);
+    expect_read(ADDR_CONTROL, 32'h1F3, "CONTROL all ones");
+    write_register(0, 32'hFFFF_FEFF);
+    expect_read(ADDR_CONTROL, 32'hF3, "CONTROL all ones but bit 8");
+    write_register(0, 32'h152);
+    write_register(1, 32'h1);
+    write_register(2, 32'h6);
+    write_register(3, 32'h3);
+    write_register(4, 32'hF);
+    expect_read(ADDR_CONTROL, 32'h152, "CONTROL after writes of the other registers");
+    write_register(1, ALL_PATTERNS);
+    write_register(2, 32'h4);
+    write_register(3, 32'hF);
+
+    // Read-modify-write of one field keeps bit 8, a whole-word write without it clears it
+    ctl_read(ADDR_CONTROL, data);
+    write_register(0, (data & ~32'hF0) | 32'h30);
+    expect_read(ADDR_CONTROL, 32'h132, "CONTROL after a read-modify-write of the mask");
+    write_register(0, 32'h11);
+    expect_read(ADDR_CONTROL, 32'h11, "CONTROL after a write without bit 8");
+
+    // A pT reload with TRACKS_OFF set, during which reference station 1 stops. The recovery is a
+    // read-modify-write of CONTROL, so tracks stay off until the reload ends.
+    write_register(0, 32'h100);
+    write_register(4, 32'hF);
+    s = new("pT reload while reference station 1 stops", settings, rng.next());
+    s.change = CHANGE_SETTINGS;
+    s.new_settings.reference_station = 2'd1;
+    s.new_settings.station_mask = 4'b0001;
+    s.change_address = ADDR_CONTROL;
+    for (int i = 0; i < 160; i++) begin
+      image_t images [4];
+      if (i == 10) begin
+        s.silent = 4'b0001;
+        death = s.cursor;
+      end
+      same_on_all(images, muon(positions[i % 4]));
+      s.add_crossing(images);
+    end
+    s.add_empty(3);
+    s.plan(tables);
+
+    // Words that the tracks read before and after the recovery, and a few that they do not
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1)
+        s.expect_outcomes(tables, -1000);
+      foreach (s.outcomes[x])
+        for (int j = 0; j < 3; j++)
+          if (s.outcomes[x].withheld[j] && !listed.exists(j * 1024 + int'(s.outcomes[x].slots[j].pt_address))) begin
+            listed[j * 1024 + int'(s.outcomes[x].slots[j].pt_address)] = 1'b1;
+            words.push_back(j * 1024 + int'(s.outcomes[x].slots[j].pt_address));
+          end
+    end
+    for (int a = 0; a < 4; a++)
+      words.push_back((a % 3) * 1024 + 10'h280 + a);
+    load_needed();
+    start_streams(s);
+    recovered = 1'b0;
+    reloaded = 0;
+    fork
+      begin
+        bit [31:0] control;
+        bit [31:0] unused;
+        bit acked;
+
+        // Reload, with the recovery once the reference has stopped
+        while (edge_count < busy_until - 40 && (!recovered || reloaded < words.size())) begin
+          if (!recovered && (edge_count >= s.start_edge + death + 24 || reloaded == words.size())) begin
+            wait_edge(s.start_edge + death + 24);
+            ctl_read(ADDR_CONTROL, control);
+            if (control != 32'h100)
+              fail($sformatf("%s: CONTROL read %h before the recovery, expected 100", s.name, control));
+            s.change_data = (control & ~32'h33) | 32'h11;
+            ctl_access(1'b1, ADDR_CONTROL, s.change_data, unused, acked);
+            if (!acked)
+              fail($sformatf("%s: recovery write not acknowledged", s.name));
+            s.request_edge = last_request_edge;
+            s.sample_edge = last_sample_edge;
+            s.ack_edge = last_ack_edge;
+            recovered = 1'b1;
+          end else begin
+            int j;
+            int a;
+            j = words[reloaded] / 1024;
+            a = words[reloaded] % 1024;
+            write_pt(j, a, tables.pt_content[j][a] ^ 8'h5A);
+            reloaded++;
+          end
+        end
+      end
+      wait_edge(busy_until);
+    join
+    require(recovered && reloaded > 1, "the recovery write falls inside the reload");
+    check_scenario(s);
+    $display("[%0t] %s: %0d pT words reloaded, %0d tracks withheld, %0d sent", $time, s.name, reloaded,
+             s.tracks_withheld(), s.tracks_sent());
+    require(s.tracks_sent() == 0 && s.tracks_withheld() > 0, "tracks withheld through the reload and the recovery");
+    expect_read(ADDR_CONTROL, 32'h111, "CONTROL after the recovery");
+
+    // End of the reload: clear bit 8 by read-modify-write, and the reloaded words go out
+    ctl_read(ADDR_CONTROL, data);
+    write_register(0, data & ~32'h100);
+    s = new("tracks after the reload", settings, rng.next());
+    s.silent = 4'b0001;
+    for (int i = 0; i < 8; i++) begin
+      image_t images [4];
+      same_on_all(images, muon(positions[i % 4]));
+      s.add_crossing(images);
+    end
+    s.add_empty(3);
+    run_scenario(s);
+    require(s.tracks_sent() > 0, "tracks sent once bit 8 is cleared");
+    foreach (s.outcomes[x])
+      for (int j = 0; j < 3; j++)
+        if (s.outcomes[x].valid[j] && listed.exists(j * 1024 + int'(s.outcomes[x].slots[j].pt_address)))
+          reloaded = -1;
+    require(reloaded < 0, "tracks that read a reloaded word");
+    write_register(0, 0);
+    write_register(4, 32'hF);
+  endtask
+
+  // Each reset with TRACKS_OFF set in mid-traffic, and a read of CONTROL in the first cycle after it
+  task automatic tracks_reset_in_traffic(int kind);
+    scenario s;
+    int reset_edge;
+    bit [31:0] data;
+    bit acked;
+    string what;
+    bit clears;
+    what = (kind == 0) ? "rst_n alone" : (kind == 1) ? "ctl_rst_n alone" : "both resets";
+    clears = (kind != 1);
+    write_register(0, 32'h180);
+
+    s = new($sformatf("TRACKS_OFF set through %s", what), settings, rng.next());
+    three_tracks(s, 24);
+    if (!clears)
+      s.add_empty(3);
+    s.plan(tables);
+    load_needed();
+    start_streams(s);
+
+    // Reset at its minimum length in mid-traffic. rst_n ends the streams, so the next crossing
+    // is the first after the reset.
+    wait_edge(s.start_edge + 30);
+    if (!clears)
+      @(negedge ctl_clk);
+    #3.0;
+    reset_edge = edge_at($realtime);
+    if (kind != 1) begin
+      rst_n = 1'b0;
+      s.stop_edge = reset_edge + QUIET_EDGE;
+      for (int n = 0; n < 4; n++) begin
+        drive_first[n].delete();
+        drive_data[n].delete();
+      end
+      busy_until = edge_count + 1;
+    end
+    if (kind != 0)
+      ctl_rst_n = 1'b0;
+    #((kind == 0) ? clk_reset_length() : ctl_reset_length());
+    if (!clears)
+      @(negedge ctl_clk);
+    rst_n = 1'b1;
+    ctl_rst_n = 1'b1;
+    ctl_access(1'b0, ADDR_CONTROL, '0, data, acked, 1'b1);
+    if (!acked || data !== (clears ? 32'h0 : 32'h180))
+      fail($sformatf("%s: first access after the reset read CONTROL %h (acked %b), expected %h", what, data, acked,
+                     clears ? 32'h0 : 32'h180));
+    wait_edge(busy_until);
+    check_scenario(s);
+    void'(check_withheld(s));
+    require(s.tracks_withheld() > 0 && s.tracks_sent() == 0, $sformatf("%s: tracks withheld", s.name));
+    if (clears)
+      settings = reset_settings();
+
+    // Tracks flow from the first crossing after rst_n while pT words are written again, and stay
+    // off after ctl_rst_n alone
+    begin
+      scenario after_reset;
+      bit [9:0] addresses [3][$];
+      after_reset = new($sformatf("traffic after %s", what), settings, rng.next());
+      three_tracks(after_reset, 8);
+      after_reset.add_empty(3);
+      after_reset.plan(tables);
+      foreach (after_reset.outcomes[x])
+        for (int j = 0; j < 3; j++)
+          if (after_reset.outcomes[x].valid[j] || after_reset.outcomes[x].withheld[j])
+            addresses[j].push_back(after_reset.outcomes[x].slots[j].pt_address);
+      load_needed();
+      start_streams(after_reset);
+      fork
+        for (int j = 0; j < 3; j++)
+          foreach (addresses[j][x])
+            if (edge_count < busy_until - 30)
+              write_pt(j, addresses[j][x], tables.pt_content[j][addresses[j][x]]);
+        wait_edge(busy_until);
+      join
+      check_scenario(after_reset);
+      if (clears) begin
+        require(after_reset.outcomes[0].valid != '0, "the first crossing after the reset sends its tracks");
+        expect_quiet(reset_edge + QUIET_EDGE, after_reset.start_edge + after_reset.outcomes[0].capture_edge + 13,
+                     $sformatf("%s in mid-traffic", what));
+      end else begin
+        require(after_reset.tracks_sent() == 0, "tracks stay off after ctl_rst_n alone");
+      end
+    end
+    write_register(0, 0);
+  endtask
+
+  task automatic test_tracks_reset();
+    for (int kind = 0; kind < 3; kind++)
+      tracks_reset_in_traffic(kind);
+  endtask
+
+  // All TRACKS_OFF tests in one run, since sign-off takes at most twelve runs
+  task automatic test_tracks();
+    test_tracks_registers();
+    test_tracks_off();
+    test_tracks_timing();
+    test_tracks_reset();
+  endtask
+
   // Test selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2235,6 +2672,11 @@ module tb_oshakati_tf;
       "registers": test_registers();
       "sweep": test_sweep();
       "twostation": test_twostation();
+      "tracks_off": test_tracks_off();
+      "tracks_timing": test_tracks_timing();
+      "tracks_registers": test_tracks_registers();
+      "tracks_reset": test_tracks_reset();
+      "tracks": test_tracks();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff --git a/tb/tf_bench_pkg.sv b/tb/tf_bench_pkg.sv
index a19d7fd..99c5b9f 100644
--- a/tb/tf_bench_pkg.sv
+++ b/tb/tf_bench_pkg.sv
@@ -188,7 +188,7 @@ package tf_bench;
     endfunction
   endclass
 
-  typedef enum int {CHANGE_NONE, CHANGE_SETTINGS, CHANGE_COORD, CHANGE_PT} change_t;
+  typedef enum int {CHANGE_NONE, CHANGE_SETTINGS, CHANGE_COORD, CHANGE_PT, CHANGE_TRACKS_OFF} change_t;
 
   // One crossing of one station as the partition accepts it
   typedef struct packed {
@@ -199,10 +199,12 @@ package tf_bench;
     segments_t new_segments;
   } accepted_t;
 
-  // Tracks of one capture; mixed when its stations found their segments under both settings
+  // Tracks of one capture; mixed when its stations found their segments under both settings, and
+  // withheld where TRACKS_OFF empties a slot that would be sent
   typedef struct packed {
     int capture_edge;
     bit mixed;
+    bit [2:0] withheld;
     bit [2:0] valid;
     bit [95:0] data;
     slots_t slots;
@@ -232,6 +234,7 @@ package tf_bench;
     bit [31:0] change_data;
     int change_offset;
     int request_edge;
+    int sample_edge;
     int ack_edge;
     real change_latency;
 
@@ -262,6 +265,7 @@ package tf_bench;
       change_offset = 0;
       change_latency = 0.0;
       request_edge = 0;
+      sample_edge = 0;
       ack_edge = 0;
       errors = 0;
       problem = "";
@@ -386,6 +390,17 @@ package tf_bench;
       return tables.coord(station, address);
     endfunction
 
+    // TRACKS_OFF at a track load. A CONTROL write in use from the crossing that starts at t was made
+    // before that crossing's edge 9, so every load from edge t + 9 on reads it. A change of TRACKS_OFF
+    // alone is in use from the load at edge t.
+    function bit tracks_off_at(int load_edge, int t);
+      case (change)
+        CHANGE_SETTINGS: return (load_edge >= t + 9) ? new_settings.tracks_off : old_settings.tracks_off;
+        CHANGE_TRACKS_OFF: return (load_edge >= t) ? new_settings.tracks_off : old_settings.tracks_off;
+        default: return old_settings.tracks_off;
+      endcase
+    endfunction
+
     function bit [7:0] pt_value(table_shadow tables, int slot, int address, int read_key, int t);
       if (change == CHANGE_PT && slot == word_table && address == word_address)
         return (read_key >= t) ? word_after[7:0] : word_before[7:0];
@@ -415,6 +430,7 @@ package tf_bench;
       int total;
       int write_edge;
       bit held;
+      bit off;
       outcome_t pending [$];
       settings_t pending_settings [$];
       total = length();
@@ -489,13 +505,17 @@ package tf_bench;
         outcome.capture = capture;
         outcome.slots = top_result(capture, pending_settings[x]);
         outcome.valid = '0;
+        outcome.withheld = '0;
         outcome.data = '0;
+        off = tracks_off_at(outcome.capture_edge + 13, t);
         for (int j = 0; j < 3; j++)
-          if (track_valid(outcome.slots[j])) begin
+          if (slot_sent(outcome.slots[j], off)) begin
             outcome.valid[j] = 1'b1;
             outcome.data[32*j +: 32] = track_word(outcome.slots[j],
                                                   pt_value(tables, j, int'(outcome.slots[j].pt_address),
                                                            2 * outcome.capture_edge, t));
+          end else if (track_valid(outcome.slots[j])) begin
+            outcome.withheld[j] = 1'b1;
           end
         outcomes.push_back(outcome);
       end
@@ -522,6 +542,10 @@ package tf_bench;
           low = planning ? -40 : 2 * (request - 14);
           high = planning ? 2 * length() + 60 : 2 * (ack + 1);
         end
+        CHANGE_TRACKS_OFF: begin
+          low = planning ? 0 : sample_edge - start_edge + 1;
+          high = planning ? length() + 27 : ack + 1;
+        end
         default: ;
       endcase
     endfunction
@@ -650,6 +674,14 @@ package tf_bench;
         count += $countones(outcomes[x].valid);
       return count;
     endfunction
+
+    function int tracks_withheld();
+      int count;
+      count = 0;
+      foreach (outcomes[x])
+        count += $countones(outcomes[x].withheld);
+      return count;
+    endfunction
   endclass
 
 endpackage
