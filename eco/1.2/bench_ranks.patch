diff --git a/tb/tb_oshakati_tf.sv b/tb/tb_oshakati_tf.sv
index 692a46a..8ddba88 100644
--- a/tb/tb_oshakati_tf.sv
+++ b/tb/tb_oshakati_tf.sv
@@ -1987,6 +1987,82 @@ module tb_oshakati_tf;
     run_scenario(s);
   endtask
 
+  // Equal ranks in group 7 of station 2
+
+  // Set the coordinate word of the segment at exactly this key
+  function automatic bit place_exact(scenario s, int station, int crossing, int key, bit [31:0] word);
+    segments_t segments;
+    segments = s.segments_of(station, crossing);
+    for (int i = 0; i < 2; i++)
+      if (segments.valid[i] && int'(segment_at(segments, i)[6:0]) == key) begin
+        tables.set_coord(station, int'(coord_address(segment_at(segments, i))), word);
+        return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
+  // Station 2 holds two segments of equal rank, one in slot 1 of group 7 (keys 114 and 115) and one
+  // in each later slot in turn. The lower slot wins the tie, so the track of stations 1 and 2 takes
+  // the coordinates of key 115, which differ from the other segment's only in theta and phi within
+  // the same bin.
+  task automatic test_ranks();
+    localparam int BIN = 40;
+    localparam int REFERENCE_KEY = 40;
+    localparam int SLOT_THETA = 11;
+    localparam int OTHER_THETA = 33;
+    int other_key [6] = '{117, 119, 121, 123, 125, 126};
+    scenario s;
+    image_t images [4];
+    write_register(1, ALL_PATTERNS);
+    write_register(2, 4);
+    s = new("equal ranks in group 7", settings, rng.next());
+    s.add_empty(3);
+
+    for (int x = 0; x < 6; x++) begin
+      images = '{default: '0};
+      images[0] = muon(REFERENCE_KEY + 1);
+
+      // Slot 2 lies next to slot 1, so its segment needs a lower key between them. Layers 1 and 4 hit
+      // at 116 lift key 115 above key 114, layers 2 and 5 at 114 keep key 116 below key 115, and
+      // layers 3 and 6 at 118 lift key 117 above key 116. Keys 115 and 117 then reach four layers
+      // under pattern 0, and key 116 reaches four only under pattern 1, which ranks lower.
+      if (x == 0)
+        images[1] = add_muon(add_muon(muon(116, 0, 6'b001001), 114, 0, 6'b010010), 118, 0, 6'b100100);
+      else
+        images[1] = add_muon(muon(116), other_key[x] + 1, 0, 6'h3F);
+      s.add_crossing(images);
+      s.add_empty(3);
+    end
+    s.prepare();
+
+    // Coordinates of both stations' segments, all in one bin of zone 0
+    for (int x = 0; x < 6; x++) begin
+      segments_t found;
+      int crossing;
+      crossing = 3 + 4 * x;
+      found = s.segments_of(1, crossing);
+      require(found.valid == 2'b11 && segment_at(found, 0)[6:0] == 7'd115
+              && segment_at(found, 1)[6:0] == 7'(other_key[x])
+              && segment_at(found, 0)[14:7] == segment_at(found, 1)[14:7],
+              $sformatf("keys 115 and %0d of equal rank in slots 1 and %0d of group 7", other_key[x],
+                        other_key[x] / 2 - 56));
+      require(place_exact(s, 0, crossing, REFERENCE_KEY, coord_word(BIN * 32 + 2, 5, 4'b0001))
+              && place_exact(s, 1, crossing, 115, coord_word(BIN * 32 + 4, SLOT_THETA, 4'b0001))
+              && place_exact(s, 1, crossing, other_key[x], coord_word(BIN * 32 + 6, OTHER_THETA, 4'b0001)),
+              "segments of the track");
+    end
+    run_scenario(s);
+
+    // Each track takes key 115 as the nearer segment of station 2, segment 0 on the tie
+    for (int x = 0; x < 6; x++) begin
+      int crossing;
+      crossing = 3 + 4 * x;
+      require(s.outcomes[crossing].valid[0] && s.outcomes[crossing].slots[0].stations == 4'b0011
+              && s.outcomes[crossing].slots[0].theta == 6'(SLOT_THETA),
+              $sformatf("the track with key %0d takes the coordinates of key 115", other_key[x]));
+    end
+  endtask
+
   // Zone order of the merge
 
   // Three tracks of zone b rank above the one track of zone a, so zone a's track must be left out
@@ -2645,6 +2721,11 @@ module tb_oshakati_tf;
   endtask
 
   // All TRACKS_OFF tests in one run, since sign-off takes at most twelve runs
+  task automatic test_cases();
+    test_review();
+    test_ranks();
+  endtask
+
   task automatic test_tracks();
     test_tracks_registers();
     test_tracks_off();
@@ -2663,6 +2744,8 @@ module tb_oshakati_tf;
     case (test_name)
       "workload": test_workload();
       "review": test_review();
+      "ranks": test_ranks();
+      "cases": test_cases();
       "classes": test_classes();
       "collide": test_collide();
       "config": test_config();
