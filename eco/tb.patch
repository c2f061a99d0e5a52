diff --git a/tb/pv_engine_tb.sv b/tb/pv_engine_tb.sv
index b4cd45a..f617a5b 100644
--- a/tb/pv_engine_tb.sv
+++ b/tb/pv_engine_tb.sv
@@ -227,6 +227,15 @@ module pv_engine_tb;
   longint sustain_last = -1;
   int requests = 0;
 
+  // the last accepting edge, numbered by the value of cycle before it
+  longint accept_edge = -1;
+
+  always @(posedge clk) begin
+    if (rst_n && lk_in_valid === 1'b1 && lk_in_ready === 1'b1) begin
+      accept_edge <= cycle;
+    end
+  end
+
   // ring monitor: every word leaves one rg_clk cycle after it entered
   typedef struct {
     longint due;
@@ -356,14 +365,34 @@ module pv_engine_tb;
     end
   endtask
 
-  task automatic send_request(input logic [191:0] data);
+  // At a falling edge of clk, cycle is the count of the next rising edge. The wait fails if that edge is
+  // already past.
+  task automatic wait_edge(input longint target, input string what);
+    @(negedge clk);
+    if (cycle > target) begin
+      fail($sformatf("%s %0d cycles after the last accepted request comes too late", what, target - accept_edge));
+    end
+    while (cycle < target) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // spacing < 0 offers the request at once, otherwise it must be accepted exactly spacing cycles after the last
+  task automatic send_request(input logic [191:0] data, input int spacing = -1);
     int waited;
     frames_done();
-    @(negedge clk);
+    if (spacing < 0) begin
+      @(negedge clk);
+    end else begin
+      wait_edge(accept_edge + spacing, "request");
+    end
     lk_in_valid = 1'b1;
     lk_in_data = data;
     waited = 0;
     @(posedge clk);
+    if (spacing >= 0 && lk_in_ready !== 1'b1) begin
+      fail($sformatf("request not accepted %0d cycles after the last", spacing));
+    end
     while (!(lk_in_ready === 1'b1)) begin
       waited++;
       if (waited > READY_TIMEOUT) begin
@@ -392,7 +421,9 @@ module pv_engine_tb;
     lk_in_data = {6{32'hdead_beef}};
   endtask
 
-  task automatic take_result(input logic [383:0] expected);
+  // taken < 0 takes the result after a random stall in link_stall runs, otherwise exactly taken cycles after
+  // its request
+  task automatic take_result(input logic [383:0] expected, input int taken = -1);
     int waited;
     longint latency;
     waited = 0;
@@ -428,12 +459,16 @@ module pv_engine_tb;
                        f24_text(conductance), f24_text(want_conductance)));
       end
     end
-    if (link_stall && ($urandom % 2) == 0) begin
-      repeat ($urandom % 200) begin
-        @(posedge clk);
+    if (taken >= 0) begin
+      wait_edge(accept_edge + taken, "result taken");
+    end else begin
+      if (link_stall && ($urandom % 2) == 0) begin
+        repeat ($urandom % 200) begin
+          @(posedge clk);
+        end
       end
+      @(negedge clk);
     end
-    @(negedge clk);
     lk_out_ready = 1'b1;
     @(posedge clk);
     @(negedge clk);
@@ -696,6 +731,7 @@ module pv_engine_tb;
     string line;
     string command;
     string path;
+    string cases;
     int count;
     int number;
     logic [31:0] address;
@@ -730,7 +766,10 @@ module pv_engine_tb;
     link_stall = $test$plusargs("link_stall");
     void'($urandom(seed));
 
-    path = {"tests/cases/", test_name, ".vec"};
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases/";
+    end
+    path = {cases, test_name, ".vec"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       $display("BENCH FAIL: cannot open %s", path);
@@ -880,29 +919,46 @@ module pv_engine_tb;
           last_queue.push_back(index == number - 1);
         end
         frames_pending++;
-      end else if (command == "req") begin
-        count = $sscanf(line, "req %h %h %h %h %h %h %h %h", voltage[0], voltage[1], voltage[2], voltage[3],
-                        voltage[4], voltage[5], voltage[6], voltage[7]);
-        if (count != 8) begin
+      end else if (command == "req" || command == "req_at") begin
+        string name;
+        number = -1;
+        if (command == "req") begin
+          count = $sscanf(line, "req %h %h %h %h %h %h %h %h", voltage[0], voltage[1], voltage[2], voltage[3],
+                          voltage[4], voltage[5], voltage[6], voltage[7]) + 1;
+        end else begin
+          count = $sscanf(line, "%s %d %h %h %h %h %h %h %h %h", name, number, voltage[0], voltage[1], voltage[2],
+                          voltage[3], voltage[4], voltage[5], voltage[6], voltage[7]) - 1;
+        end
+        if (count != 9 || (command == "req_at" && number < 0)) begin
           fail({"bad line: ", line});
           finish_run();
         end
         for (int index = 0; index < 8; index++) begin
           request[24 * index +: 24] = voltage[index];
         end
-        send_request(request);
-      end else if (command == "res") begin
-        count = $sscanf(line, "res %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
-                        result[0], result[1], result[2], result[3], result[4], result[5], result[6], result[7],
-                        result[8], result[9], result[10], result[11], result[12], result[13], result[14], result[15]);
-        if (count != 16) begin
+        send_request(request, number);
+      end else if (command == "res" || command == "res_at") begin
+        string name;
+        number = -1;
+        if (command == "res") begin
+          count = $sscanf(line, "res %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
+                          result[0], result[1], result[2], result[3], result[4], result[5], result[6], result[7],
+                          result[8], result[9], result[10], result[11], result[12], result[13], result[14],
+                          result[15]) + 1;
+        end else begin
+          count = $sscanf(line, "%s %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", name, number,
+                          result[0], result[1], result[2], result[3], result[4], result[5], result[6], result[7],
+                          result[8], result[9], result[10], result[11], result[12], result[13], result[14],
+                          result[15]) - 1;
+        end
+        if (count != 17 || (command == "res_at" && number < 0)) begin
           fail({"bad line: ", line});
           finish_run();
         end
         for (int index = 0; index < 16; index++) begin
           expected[24 * index +: 24] = result[index];
         end
-        take_result(expected);
+        take_result(expected, number);
       end else if (command == "sustain") begin
         count = $sscanf(line, "sustain %d", number);
         if (count != 1) begin
diff --git a/tests/cases/frames.vec b/tests/cases/frames.vec
index 9c52082..75837fe 100644
--- a/tests/cases/frames.vec
+++ b/tests/cases/frames.vec
@@ -456,7 +456,7 @@ frame
 59fd6ecb59f66e67
 req 441900 441383 44215d 4423f6 441c5d 441410 442695 4429fc
 res 000000 438000 000000 000000 000000 000000 000000 438000 000000 000000 000000 000000 000000 000000 000000 438000
-read_mask 200 00000010 00000038
+read_mask 200 00000010 00000078
 # short frame, discarded, then a good frame into the same slot
 frame_short 100
 frame
@@ -1435,7 +1435,7 @@ frame
 5a026e9759fc6e3b
 req 441789 441131 442053 442528 441eb3 441563 4425ae 4427b0
 res 000000 438000 000000 000000 000000 000000 41d000 3ea071 000000 000000 000000 000000 000000 000000 000000 438000
-read 200 00000038
+read 200 00000078
 # stalled stream: the weight rises to one and frame_late is set
 req 4417d7 44126d 442159 442508 441d8a 441442 44259f 4428c0
 res 000000 438000 000000 000000 000000 000000 419c23 3e2490 000000 000000 000000 000000 000000 000000 000000 438000
@@ -1445,10 +1445,10 @@ req 441a31 4413a9 442056 4422b3 441c08 4414f6 4427e3 442a7f
 res 000000 438000 000000 000000 000000 000000 41a76e 3e1284 000000 000000 000000 000000 000000 000000 418000 3f1b6d
 req 441a74 4412bb 441f10 442242 441cd3 441643 442880 4429db
 res 418000 3f1ce3 000000 000000 000000 000000 41a96b 3e0f30 000000 000000 000000 000000 000000 000000 41db0d 3ea2f0
-read 200 0000003c
+read 200 0000007c
 req 44199e 44116f 441e80 4422f2 441e21 4416fc 4427fa 442891
 res 41f000 3eb169 000000 000000 000000 000000 41a64a 3e1442 000000 000000 000000 000000 000000 000000 41c413 3e0ffb
-read 200 0000003c
+read 200 0000007c
 req 441850 4410c2 441f13 44243e 441ef5 441696 4426b7 44279b
 res 41ded4 3dd914 000000 000000 000000 000000 41a016 3e1df6 000000 000000 000000 000000 000000 000000 41c849 3e08dc
 req 441787 441136 442059 44252a 441eaf 44155d 4425ab 4427b3
@@ -1457,7 +1457,7 @@ req 4417db 441273 44215c 442505 441d83 44143f 4425a2 4428c7
 res 41e057 3dd329 000000 000000 000000 000000 41917a 3e1fb8 000000 000000 000000 000000 000000 000000 41c31d 3e1196
 req 44190d 44138a 442158 4423e9 441c55 441414 4426a1 442a06
 res 41dc40 3de34e 000000 000000 000000 000000 4196d7 3e16b5 000000 000000 000000 000000 000000 000000 41bd42 3e1b36
-read 200 0000003c
+read 200 0000007c
 # the stream resumes and the weight restarts from zero
 frame
 59f96e6659f36e09
@@ -2109,7 +2109,7 @@ req 441998 44116a 441e80 4422f7 441e27 4416fd 4427f5 44288b
 res 41d61c 3de671 000000 000000 000000 000000 419b32 3e0f56 000000 000000 000000 000000 000000 000000 41c2d5 3e0f07
 req 44184b 4410c1 441f18 442444 441ef7 441691 4426b0 442799
 res 41da9f 3dd4b8 000000 000000 000000 000000 41952b 3e198c 000000 000000 000000 000000 000000 000000 41c6f2 3e0812
-read 200 0000003c
+read 200 0000007c
 # a completed transfer clears frame_late and frame_error
 write 0a4 003e0000
 req 441786 44113a 44205f 44252c 441eab 441556 4425a8 4427b6
diff --git a/tests/cases/link_stall.vec b/tests/cases/link_stall.vec
index c71d0d1..68ac7fa 100644
--- a/tests/cases/link_stall.vec
+++ b/tests/cases/link_stall.vec
@@ -2104,6 +2104,9 @@ frame
 59e86bee59ee6ce2
 59f56ca659ef6c4a
 res 000000 000000 41bc86 3d06f6 000000 000000 41918d 3e1fa7 41ce43 3d4853 000000 000000 41a9d8 3e36c0 000000 000000
+# input 7 switched in the gap of step 20, which cleared step_late
+idle 400
+read 200 00000030
 req 441913 44138d 442155 4423e3 441c51 441416 4426a7 442a0b
 res 000000 000000 41bb55 3d0c1c 000000 000000 4196f4 3e1679 41d00a 3d45e6 000000 000000 41a3f7 3e3d84 000000 000000
 req 441a38 4413a5 442049 4422aa 441c0b 441503 4427ee 442a7e
@@ -2437,3 +2440,27 @@ req 441845 4410c1 441f1d 44244a 441ef8 44168d 4426aa 442797
 res 000000 000000 41be40 3cf23c 000000 000000 41950a 3e19c0 41cbd1 3d5ec0 000000 000000 41a31c 3e3d8e 000000 000000
 req 441785 44113f 442065 44252e 441ea7 441550 4425a5 4427ba
 res 000000 000000 41c9ca 3df0fd 000000 000000 4190aa 3e2106 41cc5c 3d5a0d 000000 000000 41a909 3e3689 000000 000000
+# a commit applied at once clears step_late, which the random stalls left open
+idle 1100
+write 0a1 00416000
+commit 1
+wait_ready
+idle 400
+read 200 00000030
+# the next request waits for lk_out_ready: accepted 600 and 1024 cycles after the last, not late
+req 4417e4 441280 442161 4424fe 441d76 441438 4425a7 4428d4
+offer 44191a 441390 442152 4423dd 441c4d 441418 4426ae 442a0f
+res_at 599 000000 000000 41c2f7 3dc033 000000 000000 412254 3d9a87 41b5a0 3e3d0a 000000 000000 41a3f0 3e2fd3 000000 000000
+accept
+offer 441a3c 4413a2 442043 4422a6 441c0c 441509 4427f3 442a7e
+res_at 1023 000000 000000 41c620 3d2104 000000 000000 417418 3e7f68 41b53e 3d2db1 000000 000000 419e30 3e372e 000000 000000
+accept
+res 000000 000000 41c515 3d314d 000000 000000 415b36 3dbe69 419a54 3cc9e2 000000 000000 4196bb 3e4023 000000 000000
+read 200 00000034
+# held back to 601 cycles after the last, late
+req_at 1100 441a6f 4412a8 441f01 442245 441ce5 441654 442880 4429cb
+offer 44198c 44115f 441e81 442303 441e33 4416ff 4427eb 44287f
+res_at 600 000000 000000 41c5ef 3d2696 000000 000000 414cba 3dab24 4198e0 3cd60c 000000 000000 419364 3e4404 000000 000000
+accept
+res 000000 000000 41c77e 3d13de 000000 000000 414827 3db53a 419716 3cf10f 000000 000000 41915c 3e3816 000000 000000
+read 200 00000074
diff --git a/tests/cases/reset_both.vec b/tests/cases/reset_both.vec
index d6143ea..98812cc 100644
--- a/tests/cases/reset_both.vec
+++ b/tests/cases/reset_both.vec
@@ -3533,9 +3533,12 @@ reset_busy both 32 4
 # during the reset wrote nothing
 write 0a5 00439680
 read 0a3 00000000
-# the offered request and frame are taken once the core has initialized
+# the offered request and frame are taken once the core has initialized, the request not late
 accept
 res 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000
+# every input is disabled, so the result comes at once and the read waits for step_late to cross
+idle 50
+read_mask 200 00000000 00000043
 req 4417e0 44127a 44215f 442501 441d7d 44143b 4425a4 4428cd
 frame
 59f96cca59f26c65
@@ -4325,7 +4328,7 @@ wait_ready
 reset both 32 4
 wait_ready
 idle 400
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 read 1a0 00000000
 req 441785 44113f 442065 44252e 441ea7 441550 4425a5 4427ba
 res 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000
diff --git a/tests/cases/reset_core.vec b/tests/cases/reset_core.vec
index 8ba905f..08f66ff 100644
--- a/tests/cases/reset_core.vec
+++ b/tests/cases/reset_core.vec
@@ -1117,6 +1117,9 @@ res 000000 438000 41d9e8 3cf9be 000000 000000 000000 000000 000000 000000 000000
 req 441a31 4413a9 442056 4422b3 441c08 4414f6 4427e3 442a7f
 idle 300
 reset core 32
+# rst_n cleared step_late, seen while the core initializes
+idle 100
+read_mask 200 00000000 00000040
 wait_ready
 idle 400
 read 200 00000010
@@ -5391,9 +5394,10 @@ frame
 5a116d155a0b6cba
 # the step in flight and the waiting frame are lost in the reset
 reset_busy core 32 4
-# the offered request and frame are taken once the core has initialized
+# the offered request and frame are taken once the core has initialized, the request not late
 accept
 res 000000 000000 000000 438000 000000 438000 000000 000000 000000 000000 000000 000000 000000 438000 000000 438000
+read_mask 200 00000000 00000043
 req 441a43 44139d 442036 44229d 441c10 441515 4427fd 442a7c
 res 000000 000000 000000 438000 000000 438000 000000 000000 000000 000000 000000 000000 000000 438000 000000 438000
 req 441a6b 44129c 441ef8 442247 441cf1 44165e 442880 4429c0
diff --git a/tests/cases/reset_cross.vec b/tests/cases/reset_cross.vec
index 64446aa..e8b35f8 100644
--- a/tests/cases/reset_cross.vec
+++ b/tests/cases/reset_cross.vec
@@ -690,7 +690,7 @@ wait_ready
 read 1a0 0000003c
 foreign
 foreign
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 read 1a0 0000003c
 req 441900 441383 44215d 4423f6 441c5d 441410 442695 4429fc
 res 000000 000000 000000 000000 000000 438000 000000 438000 000000 438000 000000 438000 000000 000000 000000 000000
@@ -804,7 +804,7 @@ write 0a0 000000ff
 commit_reset ring 75 32 4 1
 read 0a0 00000000
 idle 1100
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 write 0a0 00000081
 read 0a0 00000081
 # both resets at the same rg_clk cycle offsets; the core loads the held set of zeros
@@ -970,7 +970,7 @@ wait_ready
 read 1a0 00000000
 foreign
 foreign
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 read 1a0 00000000
 # the engine runs normally after the sweeps
 write 000 003dcccd
diff --git a/tests/cases/reset_cross_full.vec b/tests/cases/reset_cross_full.vec
index d734c5d..b91f396 100644
--- a/tests/cases/reset_cross_full.vec
+++ b/tests/cases/reset_cross_full.vec
@@ -5565,7 +5565,7 @@ wait_ready
 req 441784 4411a0 4420cf 442540 441e50 4414e1 442584 442805
 res 000000 000000 000000 000000 000000 438000 000000 438000 000000 438000 000000 438000 000000 000000 000000 000000
 idle 1100
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 read 1a0 0000003c
 req 441900 441383 44215d 4423f6 441c5d 441410 442695 4429fc
 res 000000 000000 000000 000000 000000 438000 000000 438000 000000 438000 000000 438000 000000 000000 000000 000000
@@ -5875,7 +5875,7 @@ write 0a0 0000003c
 commit_reset ring 75 32 4 1
 read 0a0 00000000
 idle 1100
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 write 0a0 00000081
 read 0a0 00000081
 # both resets at the same rg_clk cycle offsets; the core loads the held set of zeros
@@ -6335,7 +6335,7 @@ wait_ready
 read 1a0 00000000
 foreign
 foreign
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 read 1a0 00000000
 # the engine runs normally after the sweeps
 write 000 003dcccd
diff --git a/tests/cases/reset_ring.vec b/tests/cases/reset_ring.vec
index 47c774d..b997a75 100644
--- a/tests/cases/reset_ring.vec
+++ b/tests/cases/reset_ring.vec
@@ -1450,7 +1450,9 @@ req 4417db 441273 44215c 442505 441d83 44143f 4425a2 4428c7
 res 000000 000000 418013 3ce2e6 41d6ee 3dd11a 419c30 3e2401 41c21a 3d31a2 41d3af 3d0e14 000000 000000 000000 000000
 req 44190d 44138a 442158 4423e9 441c55 441414 4426a1 442a06
 res 000000 000000 417e18 3cfe1d 41d6fb 3dd0dc 41a1b5 3e1b79 41c3ad 3d21bb 41ddb0 3d18e7 000000 000000 000000 000000
-# ring reset after two commits, while a step is in flight, ring access right after it
+# the transfer cleared step_late, and the request after this read is late
+read 200 00000030
+# ring reset after two commits, while a step is in flight, ring access right after it; step_late stays
 req 441a35 4413a7 44204f 4422af 441c09 4414fc 4427e9 442a7f
 reset ring 4
 write 0a3 00420000
@@ -1459,7 +1461,7 @@ read 0a3 00420000
 read 0a0 00000000
 read 1a0 00000000
 read 128 00000000
-read_mask 200 00000000 00000003
+read_mask 200 00000040 00000043
 req 441a73 4412b4 441f0b 442243 441cd9 441649 442880 4429d6
 frame
 59f96e6659f36e09
@@ -2586,12 +2588,13 @@ res 41d25f 3dd7e1 000000 000000 414893 3d4100 413c6e 3dda52 41de81 3d50b4 41f9a2
 req 441a3c 4413a2 442043 4422a6 441c0c 441509 4427f3 442a7e
 res 41ce68 3de740 000000 000000 414b9b 3d2ffc 41443c 3dc020 41c555 3e62c5 41f7d4 3d67ea 000000 000000 000000 000000
 idle 300
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 read 189 00000009
 read 1a3 00428000
 # rg_rst_n alone at its minimum length in mid-traffic: a step in flight, a write packet cut by the
 # reset and more words during it, all dropped, and a write whose header arrives in the first cycle
 # after it
+idle 100
 req 441a6f 4412a8 441f01 442245 441ce5 441654 442880 4429cb
 reset_busy ring 32 4
 write 0a5 00439640
@@ -2601,4 +2604,4 @@ res 41cdb0 3de9fd 000000 000000 414edb 3d1b61 414672 3db6b8 41c78e 3d55d2 41f85e
 req 44198c 44115f 441e81 442303 441e33 4416ff 4427eb 44287f
 res 41d0da 3dddeb 000000 000000 41500a 3d13a2 414204 3dc83e 41c4d6 3d6db7 41f6d9 3d91d7 000000 000000 000000 000000
 idle 300
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
diff --git a/tests/cases/ring.vec b/tests/cases/ring.vec
index f8b3c5b..d880dd4 100644
--- a/tests/cases/ring.vec
+++ b/tests/cases/ring.vec
@@ -1157,13 +1157,13 @@ commit 1
 res 000000 438000 41db01 3cf218 41dec4 3ddc02 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000
 req 441906 441387 44215a 4423f0 441c59 441412 44269b 442a01
 res 000000 438000 41d9e8 3cf9be 41dec1 3ddc08 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000
-read_mask 200 00000001 00000003
+read_mask 200 00000041 00000043
 # a commit while the transfer is pending is refused
 write 0a2 00408000
 req 441a31 4413a9 442056 4422b3 441c08 4414f6 4427e3 442a7f
 commit 0
 res 418000 3f1c92 41d9c4 3cfcb4 41e223 3dcec2 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000
-read_mask 200 00000003 00000003
+read_mask 200 00000043 00000043
 req 441a74 4412bb 441f10 442242 441cd3 441643 442880 4429db
 res 41f000 3ea6f7 418000 3f17af 41e616 3dbe3b 000000 000000 000000 000000 000000 000000 000000 000000 000000 000000
 req 44199e 44116f 441e80 4422f2 441e21 4416fc 4427fa 442891
@@ -1822,13 +1822,13 @@ req 441a35 4413a7 44204f 4422af 441c09 4414fc 4427e9 442a7f
 res 41c949 3dd5d1 413988 3c16fc 4184e9 3d7d70 419f3a 3e0c4a 000000 000000 000000 000000 000000 000000 000000 000000
 req 441a73 4412b4 441f0b 442243 441cd9 441649 442880 4429d6
 res 41c875 3dd996 413a0f 3c08ae 418751 3d69b6 41a10e 3e0934 000000 000000 000000 000000 000000 000000 000000 000000
-read_mask 200 00000012 00000013
+read_mask 200 00000052 00000053
 # the next commit is accepted and clears the refusal
 req 441998 44116a 441e80 4422f7 441e27 4416fd 4427f5 44288b
 foreign
 commit 1
 res 41d61f 3de689 413ab3 3bea9b 41884a 3d60ce 419dfb 3e0e4e 000000 000000 000000 000000 000000 000000 000000 000000
-read_mask 200 00000001 00000003
+read_mask 200 00000041 00000043
 req 44184b 4410c1 441f18 442444 441ef7 441691 4426b0 442799
 res 41da9f 3dd4c9 41dd5a 3ed772 41873a 3d6a5b 419800 3e1802 000000 000000 000000 000000 000000 000000 000000 000000
 req 441786 44113a 44205f 44252c 441eab 441556 4425a8 4427b6
@@ -2186,10 +2186,36 @@ req 441a6f 4412a8 441f01 442245 441ce5 441654 442880 4429cb
 res 41be84 3dd0c7 41d926 3d2e7a 41bd2c 3d939e 40fa26 3d7784 000000 000000 000000 000000 000000 000000 000000 000000
 idle 2400
 wait_ready
-read_mask 200 00000010 00000013
+read_mask 200 00000010 00000053
 req 44198c 44115f 441e81 442303 441e33 4416ff 4427eb 44287f
 res 41c154 3dc4e6 41d04e 3d0fdd 000000 000000 40f43c 3d8364 000000 000000 000000 000000 000000 000000 000000 000000
 req 44183f 4410c0 441f22 442450 441ef9 441688 4426a4 442795
 res 41c52b 3db42d 41d0ef 3d0604 000000 000000 40e902 3d915e 000000 000000 000000 000000 000000 000000 000000 000000
 req 441784 441144 44206c 442530 441ea2 441549 4425a3 4427bd
 res 41c728 3daa73 41d062 3d0d5a 000000 000000 40e0c2 3d9b33 000000 000000 000000 000000 000000 000000 000000 000000
+# step_late: requests 600 and 1024 cycles after the last are not late, 1023 is
+req_at 600 4417e8 441286 442164 4424fa 441d70 441434 4425aa 4428da
+res 41c61b 3daf94 41cee5 3d2113 000000 000000 40e2ce 3d98cf 000000 000000 000000 000000 000000 000000 000000 000000
+read 200 00000034
+req_at 1024 441920 441393 44214f 4423d6 441c49 44141a 4426b4 442a14
+res 41c29c 3dbf23 41cd81 3d30ac 000000 000000 40ed3a 3d8c1a 000000 000000 000000 000000 000000 000000 000000 000000
+read 200 00000034
+req_at 1023 441a40 4413a0 44203c 4422a1 441c0e 44150f 4427f8 442a7d
+res 41bf1e 3dce44 41cd70 3d3170 000000 000000 40f755 3d7ed8 000000 000000 000000 000000 000000 000000 000000 000000
+read 200 00000074
+# a commit applied at once clears it, and the first request after it is not late
+idle 1100
+write 0a2 003f8000
+commit 1
+wait_ready
+idle 400
+read 200 00000030
+req 441a6d 4412a2 441efc 442246 441ceb 441659 442880 4429c6
+res 41be8d 3dd099 41cec2 3d22fe 000000 000000 40fa1c 3d7796 000000 000000 000000 000000 000000 000000 000000 000000
+read 200 00000034
+# 601 cycles is late
+req_at 1100 441986 44115a 441e81 442308 441e38 4416ff 4427e6 442879
+res 41c167 3dc47d 41d04a 3d0e98 000000 000000 40f40c 3d839a 000000 000000 000000 000000 000000 000000 000000 000000
+req_at 601 44183a 4410c0 441f27 442456 441efa 441683 44269e 442792
+res 41c538 3db3cb 41d0f0 3d05ff 000000 000000 40e8c8 3d91ad 000000 000000 000000 000000 000000 000000 000000 000000
+read 200 00000074
diff --git a/tests/unit/pv_link_tb.sv b/tests/unit/pv_link_tb.sv
new file mode 100644
index 0000000..c82438d
--- /dev/null
+++ b/tests/unit/pv_link_tb.sv
@@ -0,0 +1,300 @@
+`timescale 1ps / 1ps
+
+module pv_link_tb;
+
+    localparam int CLK_PERIOD = 833;
+    localparam int CORE_RESET = 32;
+    localparam int RESULT_CYCLE = 578;
+    localparam int SOAK_REQUESTS = 600;
+
+    logic clk = 1'b0;
+    always #(CLK_PERIOD / 2) clk = ~clk;
+
+    int errors = 0;
+    int checks = 0;
+    bit corrupt;
+
+    task automatic check(input bit condition, input string what);
+        checks++;
+        if (!condition) begin
+            errors++;
+            if (errors < 30) begin
+                $display("FAIL %s (time %0t)", what, $time);
+            end
+        end
+    endtask
+
+    // design
+    logic         rst_n;
+    logic         lk_in_valid;
+    logic         lk_in_ready;
+    logic [191:0] lk_in_data;
+    logic         lk_out_valid;
+    logic         lk_out_ready;
+    logic [383:0] lk_out_data;
+    logic         init_done;
+    logic         step_valid;
+    logic [2:0]   step_number;
+    logic [9:0]   step_cycle;
+    logic         link_idle;
+    logic [191:0] step_vin;
+    logic         flags_clear;
+    logic         step_late;
+    logic         result_valid;
+
+    pv_link dut (
+        .clk(clk),
+        .rst_n(rst_n),
+        .port_rst_n(rst_n),
+        .lk_in_valid(lk_in_valid),
+        .lk_in_ready(lk_in_ready),
+        .lk_in_data(lk_in_data),
+        .lk_out_valid(lk_out_valid),
+        .lk_out_ready(lk_out_ready),
+        .lk_out_data(lk_out_data),
+        .init_done(init_done),
+        .apply_busy(1'b0),
+        .step_valid(step_valid),
+        .step_number(step_number),
+        .step_cycle(step_cycle),
+        .link_idle(link_idle),
+        .step_vin(step_vin),
+        .flags_clear(flags_clear),
+        .step_late(step_late),
+        .result_valid(result_valid),
+        .result_data(384'd0)
+    );
+
+    assign result_valid = step_cycle == 10'(RESULT_CYCLE);
+
+    // ends of a transfer from the directed cases and from the soak
+    logic clear_directed = 1'b0;
+    logic clear_random = 1'b0;
+
+    assign flags_clear = clear_directed || clear_random;
+
+    // edges counted as cycle holds them before the edge; at a falling edge cycle is the next edge
+    longint cycle = 0;
+    longint accept_edge = -1;
+
+    always @(posedge clk) begin
+        cycle <= cycle + 1;
+        if (rst_n && lk_in_valid && lk_in_ready) begin
+            accept_edge <= cycle;
+        end
+    end
+
+    // reference: late when 600 < N < 1024 for the cycles N between accepting edges, the first request after
+    // rst_n never; a late request wins over the end of a transfer in the same cycle
+    logic   expect_late = 1'b0;
+    longint expect_last = -1;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            expect_late <= 1'b0;
+            expect_last <= -1;
+        end else if (lk_in_valid && lk_in_ready) begin
+            if (expect_last >= 0 && cycle - expect_last > 600 && cycle - expect_last < 1024) begin
+                expect_late <= 1'b1;
+            end else if (flags_clear) begin
+                expect_late <= 1'b0;
+            end
+            expect_last <= cycle;
+        end else if (flags_clear) begin
+            expect_late <= 1'b0;
+        end
+    end
+
+    bit soak;
+
+    always @(negedge clk) begin
+        if (soak) begin
+            check(step_late === expect_late, $sformatf("step_late %b, reference %b", step_late, expect_late));
+        end
+    end
+
+    task automatic wait_edge(input longint target, input string what);
+        @(negedge clk);
+        check(cycle <= target, $sformatf("%s: edge %0d already passed", what, target));
+        while (cycle < target) begin
+            @(negedge clk);
+        end
+    endtask
+
+    task automatic reset_core();
+        @(negedge clk);
+        rst_n = 1'b0;
+        lk_in_valid = 1'b0;
+        repeat (CORE_RESET) begin
+            @(negedge clk);
+        end
+        rst_n = 1'b1;
+    endtask
+
+    // the first request after a reset, offered at once and taken as soon as lk_in_ready rises
+    task automatic first_request();
+        lk_in_valid = 1'b1;
+        lk_in_data = {6{$urandom()}};
+        @(posedge clk);
+        while (lk_in_ready !== 1'b1) begin
+            @(posedge clk);
+        end
+        @(negedge clk);
+        lk_in_valid = 1'b0;
+    endtask
+
+    // a request accepted exactly spacing cycles after the last, with a transfer ending in that cycle or not;
+    // the result was taken as soon as it was valid
+    task automatic request_at(input int spacing, input bit clear_with);
+        longint target;
+        target = accept_edge + spacing;
+        wait_edge(target, $sformatf("request %0d cycles after the last", spacing));
+        lk_in_valid = 1'b1;
+        lk_in_data = {6{$urandom()}};
+        clear_directed = clear_with;
+        #1;
+        check(lk_in_ready === 1'b1, $sformatf("lk_in_ready low %0d cycles after the last request", spacing));
+        @(negedge clk);
+        lk_in_valid = 1'b0;
+        clear_directed = 1'b0;
+        check(accept_edge == target, $sformatf("request accepted at edge %0d, not %0d", accept_edge, target));
+    endtask
+
+    // a request offered while the result waits with lk_out_ready low, which is taken at the edge taken
+    // cycles after the last request; the request is accepted at the next edge
+    task automatic request_held(input int taken);
+        longint target;
+        target = accept_edge + taken;
+        lk_out_ready = 1'b0;
+        @(negedge clk);
+        lk_in_valid = 1'b1;
+        lk_in_data = {6{$urandom()}};
+        wait_edge(target, $sformatf("result taken %0d cycles after its request", taken));
+        check(lk_out_valid === 1'b1, "result valid when it is taken");
+        lk_out_ready = 1'b1;
+        @(negedge clk);
+        check(lk_in_ready === 1'b1, "lk_in_ready high after the result was taken");
+        @(negedge clk);
+        lk_in_valid = 1'b0;
+        check(accept_edge == target + 1, $sformatf("held request accepted at edge %0d, not %0d", accept_edge,
+                                                   target + 1));
+    endtask
+
+    task automatic clear_pulse();
+        @(negedge clk);
+        clear_directed = 1'b1;
+        @(negedge clk);
+        clear_directed = 1'b0;
+    endtask
+
+    int expectations = 0;
+
+    task automatic expect_flag(input logic value, input string what);
+        expectations++;
+        if (corrupt && expectations == 5) begin
+            value = !value;
+        end
+        check(step_late === value, $sformatf("%s: step_late %b, expected %b", what, step_late, value));
+    endtask
+
+    // random soak
+    task automatic random_request();
+        int pick;
+        pick = $urandom_range(0, 19);
+        if (pick == 0) begin
+            reset_core();
+            first_request();
+        end else if (pick < 4) begin
+            request_held($urandom_range(599, 1100));
+        end else if (pick < 8) begin
+            request_at(600 + $urandom_range(0, 1), $urandom_range(0, 1));
+        end else if (pick < 12) begin
+            request_at(1022 + $urandom_range(0, 3), $urandom_range(0, 1));
+        end else begin
+            request_at($urandom_range(600, 1200), $urandom_range(0, 3) == 0);
+        end
+    endtask
+
+    initial begin
+        corrupt = $test$plusargs("corrupt");
+        rst_n = 1'b0;
+        lk_in_valid = 1'b0;
+        lk_in_data = '0;
+        lk_out_ready = 1'b1;
+        init_done = 1'b1;
+        reset_core();
+
+        // the first request after rst_n, then the edges of the window
+        first_request();
+        expect_flag(1'b0, "first request after rst_n");
+        request_at(600, 1'b0);
+        expect_flag(1'b0, "600 cycles");
+        request_at(601, 1'b0);
+        expect_flag(1'b1, "601 cycles");
+        clear_pulse();
+        expect_flag(1'b0, "end of a transfer");
+        request_at(1023, 1'b0);
+        expect_flag(1'b1, "1023 cycles");
+        clear_pulse();
+        request_at(1024, 1'b0);
+        expect_flag(1'b0, "1024 cycles");
+        request_at(1500, 1'b0);
+        expect_flag(1'b0, "1500 cycles");
+
+        // a late request and the end of a transfer in the same cycle
+        request_at(601, 1'b1);
+        expect_flag(1'b1, "late request as a transfer ends");
+        request_at(600, 1'b1);
+        expect_flag(1'b0, "request on time as a transfer ends");
+        request_at(1023, 1'b1);
+        expect_flag(1'b1, "1023 cycles as a transfer ends");
+
+        // requests held off by lk_out_ready
+        clear_pulse();
+        request_held(599);
+        expect_flag(1'b0, "held to 600 cycles");
+        request_held(600);
+        expect_flag(1'b1, "held to 601 cycles");
+        clear_pulse();
+        request_held(1023);
+        expect_flag(1'b0, "held to 1024 cycles");
+        request_held(1022);
+        expect_flag(1'b1, "held to 1023 cycles");
+
+        // rst_n clears the flag, and the first request after it is not late, though it comes 601 to 1023
+        // cycles after the last one
+        repeat (650) begin
+            @(negedge clk);
+        end
+        reset_core();
+        expect_flag(1'b0, "after rst_n");
+        first_request();
+        expect_flag(1'b0, "first request after rst_n");
+
+        // random soak against the reference, with transfers that end at random
+        soak = 1'b1;
+        fork
+            begin
+                for (int index = 0; index < SOAK_REQUESTS; index++) begin
+                    random_request();
+                end
+            end
+            begin
+                forever begin
+                    @(negedge clk);
+                    clear_random = $urandom_range(0, 299) == 0;
+                end
+            end
+        join_any
+        soak = 1'b0;
+
+        $display("%0d checks, %0d errors", checks, errors);
+        if (errors == 0) begin
+            $display("PASS");
+        end else begin
+            $display("FAIL");
+        end
+        $finish;
+    end
+
+endmodule
diff --git a/tests/unit/pv_ring_tb.sv b/tests/unit/pv_ring_tb.sv
index 9836ff6..597ba11 100644
--- a/tests/unit/pv_ring_tb.sv
+++ b/tests/unit/pv_ring_tb.sv
@@ -22,7 +22,7 @@ module pv_ring_tb;
     logic        load_grant;
     logic        core_ack;
     logic        core_load_request;
-    logic [3:0]  core_status;
+    logic [4:0]  core_status;
 
     logic        rg_scan_en;
     logic [7:0]  held_address;
@@ -203,14 +203,14 @@ module pv_ring_tb;
     endtask
 
     // the core side moves a level and the ring sees it within three cycles
-    task automatic core_levels(input logic ack, input logic load, input logic [3:0] status);
+    task automatic core_levels(input logic ack, input logic load, input logic [4:0] status);
         core_ack = ack;
         core_load_request = load;
         core_status = status;
         idle(4);
     endtask
 
-    localparam logic [3:0] READY = 4'b0100;
+    localparam logic [4:0] READY = 5'b00100;
 
     initial begin
         corrupt = $test$plusargs("corrupt");
@@ -224,7 +224,7 @@ module pv_ring_tb;
         held_address = 8'h00;
         core_ack = 1'b0;
         core_load_request = 1'b0;
-        core_status = 4'b0000;
+        core_status = 5'b00000;
         rg_rst_n = 1'b0;
         in_reset = 1'b1;
 
@@ -292,13 +292,18 @@ module pv_ring_tb;
         core_levels(1'b0, 1'b0, READY);
 
         // commits are refused while the core is not ready
-        core_levels(1'b0, 1'b0, 4'b0000);
+        core_levels(1'b0, 1'b0, 5'b00000);
         write_random(10);
         commit(1'b0);
-        core_levels(1'b0, 1'b0, 4'b1111);
-        read_status(32'h0000_003E, 32'hFFFF_FFFF);
+        core_levels(1'b0, 1'b0, 5'b11111);
+        read_status(32'h0000_007E, 32'hFFFF_FFFF);
         commit(1'b1);
-        core_levels(1'b1, 1'b1, 4'b1111);
+        core_levels(1'b1, 1'b1, 5'b11111);
+        core_levels(1'b0, 1'b0, READY);
+
+        // step_late alone
+        core_levels(1'b0, 1'b0, 5'b10100);
+        read_status(32'h0000_0050, 32'hFFFF_FFFF);
         core_levels(1'b0, 1'b0, READY);
 
         // ring reset with no transfer pending clears the write set and the held set
@@ -337,7 +342,7 @@ module pv_ring_tb;
         // both resets: the core in reset drives every level low
         write_random(40);
         commit(1'b1);
-        core_levels(1'b0, 1'b0, 4'b0000);
+        core_levels(1'b0, 1'b0, 5'b00000);
         ring_reset(4);
         check(transfer_request === 1'b0, "both resets drop the request");
         for (int a = 0; a < 1024; a++) begin
diff --git a/tests/unit/pv_top_path_tb.sv b/tests/unit/pv_top_path_tb.sv
index 6d1ed75..1be0af8 100644
--- a/tests/unit/pv_top_path_tb.sv
+++ b/tests/unit/pv_top_path_tb.sv
@@ -95,6 +95,8 @@ module pv_top_path_tb;
         .step_cycle(step_cycle),
         .link_idle(link_idle),
         .step_vin(step_vin),
+        .flags_clear(1'b0),
+        .step_late(),
         .result_valid(result_valid),
         .result_data(result_data)
     );
diff --git a/tests/unit/pv_transfer_tb.sv b/tests/unit/pv_transfer_tb.sv
index 576f96a..e79ad59 100644
--- a/tests/unit/pv_transfer_tb.sv
+++ b/tests/unit/pv_transfer_tb.sv
@@ -39,7 +39,7 @@ module pv_transfer_tb;
     logic load_grant;
     logic core_ack;
     logic core_load_request;
-    logic [3:0] core_status;
+    logic [4:0] core_status;
 
     logic [7:0]  held_address;
     logic [23:0] held_data;
@@ -83,6 +83,8 @@ module pv_transfer_tb;
     logic [9:0]   step_cycle;
     logic         link_idle;
     logic [191:0] step_vin;
+    logic         frame_flags_clear;
+    logic         step_late;
     logic         result_valid;
 
     pv_link u_link (
@@ -102,6 +104,8 @@ module pv_transfer_tb;
         .step_cycle(step_cycle),
         .link_idle(link_idle),
         .step_vin(step_vin),
+        .flags_clear(frame_flags_clear),
+        .step_late(step_late),
         .result_valid(result_valid),
         .result_data(384'd0)
     );
@@ -109,7 +113,6 @@ module pv_transfer_tb;
     assign result_valid = step_cycle == 10'd570;
 
     logic [7:0]            input_active;
-    logic                  frame_flags_clear;
     logic [23:0]           weight_step;
     logic                  refresh_start;
     logic [2:0]            refresh_input;
@@ -146,6 +149,7 @@ module pv_transfer_tb;
         .two_frames(1'b0),
         .frame_late(1'b0),
         .frame_error(1'b0),
+        .step_late(step_late),
         .frame_flags_clear(frame_flags_clear),
         .weight_step(weight_step),
         .refresh_start(refresh_start),
diff --git a/tests/unit/run_config_units.py b/tests/unit/run_config_units.py
index f493f6a..7f5b866 100644
--- a/tests/unit/run_config_units.py
+++ b/tests/unit/run_config_units.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Unit tests of the configuration side: the ring node, the transfer between the clocks, and the feeder.
+"""Unit tests of the configuration side: the ring node, the link, the transfer between the clocks, and the feeder.
 
 The feeder bench checks every operating-point word against the model's feeder (model/engine.py on
 model/pvfloat.py). Each bench is built with $SIM_VERILATE (Verilator when unset) under build/cfg/
@@ -42,6 +42,7 @@ GATE = ["rtl/pv_clock_gate.sv", KIT_CELLS]
 BENCHES = {
     "ring": ("pv_ring_tb", ["rtl/pv_sync.sv", "rtl/pv_ring.sv"] + GATE),
     "feeder": ("pv_feeder_tb", ARITH + ["rtl/pv_feeder_pkg.sv", "rtl/pv_band_bus.sv", "rtl/pv_feeder.sv"]),
+    "link": ("pv_link_tb", ["rtl/pv_link.sv"]),
     "transfer": ("pv_transfer_tb", ARITH + [
         "rtl/pv_feeder_pkg.sv", "rtl/pv_sync.sv", "rtl/pv_ring.sv", "rtl/pv_band_bus.sv",
         "rtl/pv_cfg.sv", "rtl/pv_feeder.sv", "rtl/pv_link.sv",
@@ -54,6 +55,7 @@ LINT = {
     "pv_sync": ["rtl/pv_sync.sv"],
     "pv_band_bus": ["rtl/pv_band_bus.sv"],
     "pv_ring": ["rtl/pv_sync.sv", "rtl/pv_ring.sv"] + GATE,
+    "pv_link": ["rtl/pv_link.sv"],
     "pv_cfg": [LINT_WAIVER] + ARITH + ["rtl/pv_feeder_pkg.sv", "rtl/pv_sync.sv", "rtl/pv_band_bus.sv",
                                        "rtl/pv_cfg.sv"],
     "pv_feeder": [LINT_WAIVER] + ARITH + ["rtl/pv_feeder_pkg.sv", "rtl/pv_band_bus.sv", "rtl/pv_feeder.sv"],
