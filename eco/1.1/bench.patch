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
index 28d767a..f7005ca 100644
--- a/tb/tb_oshakati_tf.sv
+++ b/tb/tb_oshakati_tf.sv
@@ -1904,6 +1904,157 @@ module tb_oshakati_tf;
     sweep_phase("sweep, no straightness pattern", 32'h00, ALL_PATTERNS, 2, 32'h0, 6);
   endtask
 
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
+  endtask
+
   // Test selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1923,6 +2074,7 @@ module tb_oshakati_tf;
       "transfer": test_transfer();
       "registers": test_registers();
       "sweep": test_sweep();
+      "twostation": test_twostation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
