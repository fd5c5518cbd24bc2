diff --git a/rtl/top/pt_assign.sv b/rtl/top/pt_assign.sv
index 5c2d87a..33a1fea 100644
--- a/rtl/top/pt_assign.sv
+++ b/rtl/top/pt_assign.sv
@@ -85,7 +85,7 @@ module pt_assign
         logic [PHI_BITS:0] d;
         d = {1'b0, segment_phi[2*second_station(p) + c%2]} - {1'b0, segment_phi[2*first_station(p) + c/2]};
         next_sign[p][c] = d[PHI_BITS];
-        next_d5[p][c] = limited(d, 4, 4'd15);
+        next_d5[p][c] = limited(d, 5, 4'd15);
         for (int q = 0; q < 3; q++) begin
           if (D4_PAIRS[q] == p) begin
             next_d4[q][c] = 3'(limited(d, 5, 4'd7));
