diff --git a/model/tf_model.sv b/model/tf_model.sv
index 81ce677..99543bc 100644
--- a/model/tf_model.sv
+++ b/model/tf_model.sv
@@ -318,7 +318,7 @@ package tf_model;
         class_code = 3'd6;
         pair = (first == 1) ? 2'(second - 2) : 2'd2;
       end
-      code = compress(phi[second] - phi[first], 5, 4);
+      code = compress(phi[second] - phi[first], 5, 5);
       field = {pair, code};
     end
     return {class_code, field};
diff --git a/tb/tb_oshakati_tf.sv b/tb/tb_oshakati_tf.sv
index 28d767a..fc78dda 100644
--- a/tb/tb_oshakati_tf.sv
+++ b/tb/tb_oshakati_tf.sv
@@ -693,6 +693,7 @@ module tb_oshakati_tf;
         end
       require(a_sent && b_sent, "both muons sent");
     end
+    zone_order();
   endtask
 
   // Tracks of every station mask, with distinct pT words for every class of each field used
@@ -1902,6 +1903,316 @@ module tb_oshakati_tf;
     sweep_phase("sweep, minimum 7", 32'h00, ALL_PATTERNS, 7, 32'hF, 6);
     sweep_phase("sweep, no bend pattern", 32'h00, 32'h0, 1, 32'hF, 6);
     sweep_phase("sweep, no straightness pattern", 32'h00, ALL_PATTERNS, 2, 32'h0, 6);
+    partition_ranks();
+  endtask
+
+  // Selection and rank cases of the partition
+
+  // Image with one hit on each chosen layer at key + offset
+  function automatic image_t shaped(image_t image, int key, int offset [6], bit [5:0] layers);
+    for (int l = 0; l < 6; l++)
+      if (layers[l] && key + offset[l] >= 0 && key + offset[l] < 128)
+        image[l][key + offset[l]] = 1'b1;
+    return image;
+  endfunction
+
+  function automatic bit [15:0] segment_at(segments_t segments, int i);
+    return segments.data[16*i +: 16];
+  endfunction
+
+  task automatic partition_ranks();
+    scenario s;
+    image_t images [4];
+    image_t image;
+    segments_t found;
+    counts_t unused;
+    write_register(0, 0);
+    write_register(1, ALL_PATTERNS);
+    write_register(2, 4);
+    write_register(3, 32'hF);
+    s = new("partition ranks", settings, rng.next());
+    s.add_empty(3);
+
+    // Group 1 holds the best and a pattern-2 segment of count 5. A pattern-1 segment of count 5 in
+    // a later group ranks one above that second and must come second overall
+    for (int group = 2; group < 8; group++) begin
+      image = add_muon(muon(18), 27, 4, 6'b011111);
+      found = find_segments(image, empty_state(), ALL_PATTERNS, 4, unused);
+      require(found.valid == 2'b11 && segment_at(found, 1)[9:7] == 3'd2 && segment_at(found, 1)[12:10] == 3'd5,
+              "group 1 holds a second segment of pattern 2 and count 5");
+      image = add_muon(image, 16 * group + 6, 3, 6'b011111);
+      found = find_segments(image, empty_state(), ALL_PATTERNS, 4, unused);
+      require(segment_at(found, 0)[6:0] == 7'd17 && segment_at(found, 1)[9:7] == 3'd1
+              && int'(segment_at(found, 1)[6:0]) / 16 == group,
+              $sformatf("the pattern-1 segment of group %0d comes second", group));
+      same_on_all(images, image);
+      s.add_crossing(images);
+      s.add_empty(3);
+    end
+
+    // Keys 3 and 67 reach four layers only under pattern 0, with layer 6 as the one back layer
+    for (int half = 0; half < 2; half++) begin
+      image = shaped('0, 3 + 64 * half, '{1, -1, 0, 0, 0, 0}, 6'b100111);
+      found = find_segments(image, empty_state(), ALL_PATTERNS, 4, unused);
+      require(found.valid == 2'b01 && segment_at(found, 0)[6:0] == 7'(3 + 64 * half),
+              "a four-layer segment with layer 6 as its one back layer");
+      same_on_all(images, image);
+      s.add_crossing(images);
+      s.add_empty(3);
+    end
+
+    // Three pattern-2 segments of equal rank, of which the lowest key (12 or 76) must be kept
+    for (int half = 0; half < 2; half++) begin
+      image = add_muon(add_muon(muon(12 + 64 * half, 4), 30 + 64 * half, 4, 6'h3F), 50 + 64 * half, 4, 6'h3F);
+      found = find_segments(image, empty_state(), ALL_PATTERNS, 4, unused);
+      require(found.valid == 2'b11 && segment_at(found, 0)[6:0] == 7'(12 + 64 * half)
+              && segment_at(found, 0)[9:7] == 3'd2, "the pattern-2 segment at the lowest key is kept");
+      same_on_all(images, image);
+      s.add_crossing(images);
+      s.add_empty(3);
+    end
+
+    // Three equal segments in the last group: key 115 must win over keys 119 and 123
+    image = add_muon(add_muon(muon(116), 120, 0, 6'h3F), 124, 0, 6'h3F);
+    found = find_segments(image, empty_state(), ALL_PATTERNS, 4, unused);
+    require(found.valid == 2'b11 && segment_at(found, 0)[6:0] == 7'd115 && segment_at(found, 1)[6:0] == 7'd119,
+            "keys 115 and 119 win among three equal segments");
+    same_on_all(images, image);
+    s.add_crossing(images);
+    s.add_empty(3);
+    run_scenario(s);
+  endtask
+
+  // Zone order of the merge
+
+  // Three tracks of zone b rank above the one track of zone a, so zone a's track must be left out
+  task automatic zone_order();
+    for (int a = 0; a < 4; a++)
+      for (int b = a + 1; b < 4; b++) begin
+        scenario s;
+        image_t images [4];
+        bit [3:0] upper;
+        bit [3:0] lower;
+        bit shown;
+        upper = 4'(1 << b);
+        lower = 4'(1 << a);
+        s = new($sformatf("zone %0d tracks ahead of zone %0d", b, a), settings, rng.next());
+        s.add_empty(3);
+        images[0] = add_muon(muon(20), 60, 0, 6'h3F);
+        images[1] = add_muon(muon(20), 90, 0, 6'h3F);
+        images[2] = add_muon(muon(60), 100, 0, 6'h3F);
+        images[3] = add_muon(muon(100), 90, 0, 6'h3F);
+        s.add_crossing(images);
+        s.add_empty(3);
+        s.prepare();
+
+        // Tracks of stations 1-2, 1-3 and 3-4 in zone b, and of stations 2-4 in zone a one bin wider
+        require(place_coord(s, 0, 3, 20, coord_word(10 * 32 + 16, 5, upper))
+                && place_coord(s, 1, 3, 20, coord_word(10 * 32 + 16, 6, upper))
+                && place_coord(s, 0, 3, 60, coord_word(60 * 32 + 16, 7, upper))
+                && place_coord(s, 2, 3, 60, coord_word(60 * 32 + 16, 8, upper))
+                && place_coord(s, 2, 3, 100, coord_word(35 * 32 + 16, 9, upper))
+                && place_coord(s, 3, 3, 100, coord_word(35 * 32 + 16, 10, upper))
+                && place_coord(s, 1, 3, 90, coord_word(30 * 32 + 16, 11, lower))
+                && place_coord(s, 3, 3, 90, coord_word(32 * 32 + 16, 12, lower)), "segments of the zone tracks");
+        run_scenario(s);
+
+        // Zone a holds a candidate that only the three of zone b keep out
+        shown = 1'b0;
+        foreach (s.outcomes[x])
+          if (s.outcomes[x].valid == 3'b111) begin
+            slots_t alone;
+            alone = find_tracks(s.outcomes[x].capture, 4'hF, 4'b0101);
+            shown = s.outcomes[x].slots[0].zone == 2'(b) && s.outcomes[x].slots[1].zone == 2'(b)
+                    && s.outcomes[x].slots[2].zone == 2'(b) && alone[0].holds && alone[0].zone == 2'(a);
+          end
+        require(shown, $sformatf("three tracks of zone %0d and a weaker one of zone %0d", b, a));
+      end
+
+    // The same with the best of zone 0 removed by the merge, so the second of zone 0 is fourth
+    begin
+      scenario s;
+      image_t images [4];
+      bit shown;
+      s = new("second of zone 0 behind zone 1", settings, rng.next());
+      s.add_empty(3);
+      images[0] = add_muon(muon(20), 60, 0, 6'h3F);
+      images[1] = add_muon(muon(20), 90, 0, 6'h3F);
+      images[2] = add_muon(muon(60), 100, 0, 6'h3F);
+      images[3] = add_muon(muon(100), 90, 0, 6'h3F);
+      s.add_crossing(images);
+      s.add_empty(3);
+      s.prepare();
+      require(place_coord(s, 0, 3, 20, coord_word(20 * 32 + 16, 5, 4'b0011))
+              && place_coord(s, 1, 3, 20, coord_word(20 * 32 + 16, 6, 4'b0011))
+              && place_coord(s, 2, 3, 60, coord_word(20 * 32 + 16, 7, 4'b0010))
+              && place_coord(s, 0, 3, 60, coord_word(40 * 32 + 16, 8, 4'b0010))
+              && place_coord(s, 3, 3, 90, coord_word(40 * 32 + 16, 9, 4'b0011))
+              && place_coord(s, 1, 3, 90, coord_word(42 * 32 + 16, 10, 4'b0001))
+              && place_coord(s, 2, 3, 100, coord_word(60 * 32 + 16, 11, 4'b0010))
+              && place_coord(s, 3, 3, 100, coord_word(60 * 32 + 16, 12, 4'b0010)), "segments of the zone tracks");
+      run_scenario(s);
+      shown = 1'b0;
+      foreach (s.outcomes[x])
+        if (s.outcomes[x].valid == 3'b111) begin
+          slots_t alone;
+          alone = find_tracks(s.outcomes[x].capture, 4'hF, 4'b0101);
+          shown = s.outcomes[x].slots[0].zone == 2'd1 && s.outcomes[x].slots[1].zone == 2'd1
+                  && s.outcomes[x].slots[2].zone == 2'd1 && alone[0].holds && alone[0].zone == 2'd0;
+        end
+      require(shown, "three tracks of zone 1 and the second of zone 0 behind them");
+    end
+  endtask
+
+  // Two-station tracks of every pair, with phi differences at the step edges of field D5 and
+  // across its saturation
+  task automatic test_twostation();
+    int first_station [6];
+    int second_station [6];
+    int pair_tracks [6];
+    int pair_top_code [6];
+    int point_pair [$];
+    int point_difference [$];
+    int second_segment;
+    int done;
+    first_station = '{0, 0, 0, 1, 1, 2};
+    second_station = '{1, 2, 3, 2, 3, 3};
+
+    // Differences of each pair, as far apart as straightness pattern 3 lets its two stations be
+    for (int p = 0; p < 6; p++) begin
+      int reach;
+      int magnitudes [$];
+      reach = 32 * (HALF_WIDTH[3][first_station[p]] + HALF_WIDTH[3][second_station[p]]) + 31;
+      magnitudes = '{0, 1};
+      for (int m = 16; m - 1 <= reach; m += 16)
+        for (int e = -1; e <= 1; e++)
+          if (m + e <= reach)
+            magnitudes.push_back(m + e);
+      foreach (magnitudes[x]) begin
+        point_pair.push_back(p);
+        point_difference.push_back(magnitudes[x]);
+        if (magnitudes[x] != 0) begin
+          point_pair.push_back(p);
+          point_difference.push_back(-magnitudes[x]);
+        end
+      end
+      pair_tracks[p] = 0;
+      pair_top_code[p] = 0;
+    end
+    $display("[%0t] twostation: %0d tracks in runs of 60 crossings", $time, point_pair.size());
+
+    // Give every pT word of classes 5 and 6 its own value, so that the word sent names the address
+    for (int j = 0; j < 3; j++)
+      for (int a = 5 * 128; a < 7 * 128; a++)
+        tables.set_pt(j, a, 8'(a));
+
+    // One track per crossing, in zone x mod 4 and phi region x mod 3, so that the stretched copies
+    // of the two crossings before it can neither match nor merge with it. A second muon 60 keys
+    // away, in no zone, makes the track take segment 1 of its station when it lies below.
+    second_segment = 0;
+    done = 0;
+    while (done < point_pair.size()) begin
+      scenario s;
+      int count;
+      int track_key [60];
+      int decoy_key [60];
+      bit [1:0] decoys [60];
+      count = point_pair.size() - done;
+      if (count > 60)
+        count = 60;
+      s = new($sformatf("two-station tracks %0d to %0d", done, done + count - 1), settings, rng.next());
+      s.add_empty(1);
+      for (int x = 0; x < count; x++) begin
+        image_t images [4];
+        int p;
+        p = point_pair[done + x];
+        track_key[x] = 3 + (x * 37) % 120;
+        decoy_key[x] = 3 + (x * 37 + 60) % 120;
+        decoys[x] = 2'((done + x) / 2);
+        images = '{default: '0};
+        images[first_station[p]] = muon(track_key[x]);
+        images[second_station[p]] = muon(track_key[x]);
+        if (decoys[x][0])
+          images[first_station[p]] = add_muon(images[first_station[p]], decoy_key[x], 0, 6'h3F);
+        if (decoys[x][1])
+          images[second_station[p]] = add_muon(images[second_station[p]], decoy_key[x], 0, 6'h3F);
+        s.add_crossing(images);
+      end
+      s.add_empty(3);
+      s.prepare();
+
+      // Phi of both stations, the lower one at a random place in its bin unless that breaks the reach
+      for (int x = 0; x < count; x++) begin
+        int station [2];
+        int d;
+        int low_phi;
+        int phi [2];
+        bit [3:0] zone;
+        station = '{first_station[point_pair[done + x]], second_station[point_pair[done + x]]};
+        d = point_difference[done + x];
+        low_phi = 32 * (27 * (x % 3) + 1) + rng.below(32);
+        if (((low_phi + abs_int(d)) >> 5) - (low_phi >> 5) > HALF_WIDTH[3][station[0]] + HALF_WIDTH[3][station[1]])
+          low_phi = low_phi & ~31;
+        phi[0] = (d < 0) ? low_phi - d : low_phi;
+        phi[1] = phi[0] + d;
+        zone = 4'(1 << (x % 4));
+        for (int i = 0; i < 2; i++) begin
+          segments_t segments;
+          require(place_coord(s, station[i], x + 1, track_key[x], coord_word(phi[i], rng.below(64), zone)),
+                  $sformatf("segment of station %0d in crossing %0d", station[i] + 1, x));
+          if (decoys[x][i])
+            require(place_coord(s, station[i], x + 1, decoy_key[x], coord_word(phi[i], rng.below(64), 4'b0000)),
+                    $sformatf("second muon of station %0d in crossing %0d", station[i] + 1, x));
+          segments = s.segments_of(station[i], x + 1);
+          if (segments.valid[1] && abs_int(int'(segments.data[22:16]) - track_key[x]) <= 3)
+            second_segment++;
+        end
+      end
+      s.plan(tables);
+
+      // Each crossing sends its one track, of the two stations, at the address that the field rule gives
+      for (int x = 0; x < count; x++) begin
+        int p;
+        int d;
+        int code;
+        int sent;
+        bit [3:0] stations;
+        bit [9:0] address;
+        p = point_pair[done + x];
+        d = point_difference[done + x];
+        code = abs_int(d) >> 5;
+        if (code > 15)
+          code = 15;
+        stations = 4'((1 << first_station[p]) | (1 << second_station[p]));
+        if (first_station[p] == 0)
+          address = {3'd5, 2'(second_station[p] - 1), d < 0, 4'(code)};
+        else
+          address = {3'd6, 2'(p - 3), d < 0, 4'(code)};
+        sent = 0;
+        for (int j = 0; j < 3; j++)
+          if (s.outcomes[x + 1].valid[j]) begin
+            slot_t slot;
+            slot = s.outcomes[x + 1].slots[j];
+            sent++;
+            require(slot.stations == stations && slot.pt_address == address,
+                    $sformatf("difference %0d: stations %b at pT address %h, expected %b at %h", d, slot.stations,
+                              slot.pt_address, stations, address));
+          end
+        require(sent == 1, $sformatf("difference %0d sends one track (sends %0d)", d, sent));
+        pair_tracks[p]++;
+        if (code > pair_top_code[p])
+          pair_top_code[p] = code;
+      end
+      run_scenario(s, 1'b1);
+      done += count;
+    end
+
+    // What the run covered
+    for (int p = 0; p < 6; p++)
+      $display("[%0t] twostation: stations %0d and %0d, %0d tracks, D5 magnitudes 0 to %0d", $time,
+               first_station[p] + 1, second_station[p] + 1, pair_tracks[p], pair_top_code[p]);
+    $display("[%0t] twostation: %0d track segments are segment 1 of their station", $time, second_segment);
+    require(second_segment > 0, "tracks that take segment 1 of a station");
   endtask
 
   // Test selection
@@ -1923,6 +2234,7 @@ module tb_oshakati_tf;
       "transfer": test_transfer();
       "registers": test_registers();
       "sweep": test_sweep();
+      "twostation": test_twostation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
