diff --git a/model/engine.py b/model/engine.py
index af04d3b..1a58151 100644
--- a/model/engine.py
+++ b/model/engine.py
@@ -1,3 +1,4 @@
+import math
 from collections import namedtuple
 
 from model import pvfloat as pf
@@ -29,6 +30,11 @@ STATUS_FRAME_LATE = 1 << 2
 STATUS_FRAME_ERROR = 1 << 3
 STATUS_READY = 1 << 4
 STATUS_TWO_FRAMES = 1 << 5
+STATUS_STEP_LATE = 1 << 6
+
+# request spacing of the link
+STEP_SPACING = 600
+IDLE_CYCLES = 1024
 
 # tile configuration addresses
 CFG_ENABLE, CFG_RS, CFG_GSH, CFG_SCALE0, CFG_SCALE1, CFG_SCALE2, CFG_VMAX = range(7)
@@ -522,15 +528,50 @@ class Link:
     def reset(self):
         self.step = 0
         self.result = None
-
-    def accept(self):
+        # clk cycles since the last accepted request, lowest and highest, or None from 1,024 on
+        self.since = None
+        # None where the vectors leave open whether a request came late
+        self.step_late = False
+
+    def elapse(self, lowest, highest):
+        if self.since is not None:
+            lowest += self.since[0]
+            highest += self.since[1]
+            self.since = None if lowest >= IDLE_CYCLES else (lowest, highest)
+
+    def accept(self, arrival):
+        """Step number of a request that can be accepted from arrival cycles after the previous one on."""
+        if self.since is not None:
+            lowest = max(STEP_SPACING, arrival[0])
+            highest = max(STEP_SPACING, arrival[1])
+            if STEP_SPACING < lowest and highest < IDLE_CYCLES:
+                self.step_late = True
+            elif STEP_SPACING < highest and lowest < IDLE_CYCLES and not self.step_late:
+                self.step_late = None
+        self.since = (0, 0)
         n = self.step
         self.step += 1
         return n
 
 
+# Time that the bench's commands take, in clk cycles (lowest, highest) at the clock periods of design.json:
+# 0.8333 ns for clk and 10 ns for rg_clk. It decides only whether a request came late (from release 1.4).
+RING_CYCLE = 12
+PACKET_CYCLES = (45, 75)
+RESULT_CYCLES = (560, 590)
+EMPTY_RESULT_CYCLES = (1, 16)
+TAKE_CYCLES = (1, 3)
+OFFER_CYCLES = (1, 2)
+READY_WAIT_CYCLES = 65
+STREAM_STALL_CYCLES = 64
+RESULT_STALL_CYCLES = 199
+
+# a status read starts this long after a request to see the step_late that the request set
+STATUS_SYNC_CYCLES = 48
+
+
 class Engine:
-    def __init__(self, lanes=2):
+    def __init__(self, lanes=2, stream_gaps=False, result_stall=False):
         self.ring = RingNode()
         self.cfg = ConfigUnit()
         self.frames = FrameStore()
@@ -538,18 +579,27 @@ class Engine:
         self.tiles = [Tile(lanes) for _ in range(INPUTS)]
         self.norton = Norton()
         self.link = Link()
+        # bench runs whose stream pauses at random (+fs_gaps) or whose results wait at random (+link_stall)
+        self.stream_gaps = stream_gaps
+        self.result_stall = result_stall
         self.reset(core=True, ring=True)
 
     # resets and init
 
-    def reset(self, core, ring):
+    def reset(self, core, ring, ring_cycles=0):
+        """ring_cycles: rg_clk cycles that a ring reset alone takes in the bench."""
         self.ring_packets = None
         if ring:
             if core:
                 self.ring.pending = False
             self.ring.reset()
+        if ring and not core:
+            self.elapse(ring_cycles * RING_CYCLE, (ring_cycles + 1) * RING_CYCLE + 1)
         if core:
             self.link.reset()
+            self.stream_left = (0, 0)
+            self.offered_at = None
+            self.result_cycles = EMPTY_RESULT_CYCLES
             self.frames.reset()
             for tile in self.tiles:
                 tile.reset()
@@ -577,8 +627,10 @@ class Engine:
         if not self.ready:
             self.init()
         self.ack_ready_seen = True
+        self.elapse(READY_WAIT_CYCLES, math.inf)
 
     def idle(self, cycles):
+        self.elapse(cycles, cycles + 1)
         self.idle_cycles += cycles
         self.ring_packets = None
         if self.cfg.transfer is not None and self.idle_cycles >= 1000:
@@ -598,6 +650,7 @@ class Engine:
     # register ring
 
     def ring_packet(self):
+        self.elapse(*PACKET_CYCLES)
         if self.ring_packets is not None:
             self.ring_packets += 1
 
@@ -607,6 +660,8 @@ class Engine:
             self.ack_settled = self.ack_packets > 3
 
     def acknowledged(self, at_once):
+        # every acknowledgement follows the end of a transfer, which clears step_late with the frame flags
+        self.link.step_late = False
         self.ring.acknowledge()
         self.ack_settled = False
         self.ack_at_once = at_once
@@ -624,19 +679,27 @@ class Engine:
         status |= STATUS_FRAME_ERROR if self.frames.frame_error else 0
         status |= STATUS_READY if self.ready else 0
         status |= STATUS_TWO_FRAMES if self.frames.two_frames else 0
+        status |= STATUS_STEP_LATE if self.link.step_late else 0
         return status
 
     def read(self, address, mask=0xFFFFFFFF):
+        since = self.link.since
         self.ring_packet()
         if address == STATUS:
-            self.check_status_read(mask)
+            self.check_status_read(mask, since)
         return self.ring.read(address, self.core_status()) & mask
 
-    def check_status_read(self, mask):
+    def check_status_read(self, mask, since):
         if not self.ready and mask & STATUS_READY:
             raise TimingError("status read during init")
-        if not self.ack_settled and mask & (STATUS_PENDING | STATUS_FRAME_LATE | STATUS_FRAME_ERROR | STATUS_READY):
+        if not self.ack_settled and mask & (STATUS_PENDING | STATUS_FRAME_LATE | STATUS_FRAME_ERROR | STATUS_READY
+                                            | STATUS_STEP_LATE):
             raise TimingError("status read while an acknowledgement may be crossing")
+        if mask & STATUS_STEP_LATE:
+            if self.link.step_late is None:
+                raise TimingError("status read of step_late after a request that may or may not have come late")
+            if since is not None and since[0] < STATUS_SYNC_CYCLES:
+                raise TimingError("status read of step_late right after a request")
         if not self.result_taken and mask & (STATUS_FRAME_LATE | STATUS_TWO_FRAMES):
             raise TimingError("status read right after a step boundary")
         if not self.stream_settled and mask & STATUS_FRAME_ERROR:
@@ -673,6 +736,8 @@ class Engine:
             raise TimingError("frame during reset or init")
         for index, data in enumerate(beats):
             self.frames.beat(data, index == len(beats) - 1)
+        longest = (2 if self.stream_gaps else 1) * len(beats) + STREAM_STALL_CYCLES
+        self.stream_left = (self.stream_left[0] + len(beats), self.stream_left[1] + longest)
 
     def frame(self, beats):
         if len(beats) != FRAME_BEATS:
@@ -685,9 +750,32 @@ class Engine:
         self.stream_settled = False
         self.good_frame_sent = False
 
+    # bench time
+
+    def elapse(self, lowest, highest):
+        """The bench spends lowest to highest clk cycles, while the frame stream runs on."""
+        left = self.stream_left
+        self.stream_left = (max(0, left[0] - highest), max(0, left[1] - lowest))
+        self.link.elapse(lowest, highest)
+
+    def advance_to(self, lowest, highest):
+        """The bench waits until lowest to highest cycles after the last accepted request."""
+        since = self.link.since
+        self.elapse(max(0, lowest - since[1]), max(0, highest - since[0]))
+        self.link.since = None if lowest >= IDLE_CYCLES else (lowest, highest)
+
+    def after(self, cycles):
+        since = self.link.since
+        return None if since is None else (since[0] + cycles[0], since[1] + cycles[1])
+
     # link
 
-    def request(self, voltages):
+    def offer(self):
+        self.offered_at = self.after(OFFER_CYCLES)
+
+    def request(self, voltages, at=None, offered=False):
+        """A request that the bench offers after the frames sent before it, or exactly at cycles after the
+        previous one, or that it has offered already and accepts once lk_in_ready rises."""
         if not self.ready:
             self.init()
         if not self.result_taken:
@@ -695,8 +783,23 @@ class Engine:
         if not self.stream_settled and self.good_frame_sent:
             self.stream_settled = True
 
-        n = self.link.accept()
+        since = self.link.since
+        if offered:
+            arrival = self.offered_at
+            if since is not None:
+                arrival = (max(arrival[0], since[0] + 1), max(arrival[1], since[1] + 1))
+        else:
+            wait = self.stream_left
+            self.stream_left = (0, 0)
+            arrival = self.after((wait[0] + OFFER_CYCLES[0], wait[1] + OFFER_CYCLES[1]))
+            if at is not None:
+                if arrival is None or arrival[1] > at or at < STEP_SPACING:
+                    raise TimingError("request %d cycles after the previous one, which the bench may pass" % at)
+                arrival = (at, at)
+        n = self.link.accept(arrival)
         self.frames.boundary()
+        self.result_cycles = RESULT_CYCLES if any(self.cfg.step_active(u) for u in range(INPUTS)) \
+            else EMPTY_RESULT_CYCLES
 
         outputs = []
         for u in range(INPUTS):
@@ -713,9 +816,22 @@ class Engine:
         self.ring_packets = 0
         return outputs
 
-    def take_result(self):
+    def take_result(self, at=None):
+        """The bench takes the result once it is valid, or exactly at cycles after its request."""
         if self.result_taken:
             raise TimingError("no result outstanding")
+        since = self.link.since
+        latency = self.result_cycles
+        stall = RESULT_STALL_CYCLES if self.result_stall else 0
+        if at is not None:
+            if since is None or since[1] + TAKE_CYCLES[1] > at or latency[1] + TAKE_CYCLES[0] > at:
+                raise TimingError("result taken %d cycles after its request, which the bench may pass" % at)
+            self.advance_to(at, at)
+        elif since is None:
+            self.elapse(TAKE_CYCLES[0], TAKE_CYCLES[1] + stall)
+        else:
+            self.advance_to(max(since[0], latency[0]) + TAKE_CYCLES[0],
+                            max(since[1], latency[1]) + TAKE_CYCLES[1] + stall)
         self.result_taken = True
         self.ring_packets = None
         if not self.ack_settled and self.link.step - 1 > self.ack_step:
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 17d4581..7a3cc5f 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1,5 +1,6 @@
 import argparse
 import copy
+import json
 import math
 import sys
 import time
@@ -29,9 +30,9 @@ ALL_TYPES = range(len(ph.MODULE_TYPES))
 
 
 class Scenario:
-    def __init__(self, name, description):
+    def __init__(self, name, description, stream_gaps=False, result_stall=False):
         self.name = name
-        self.engine = en.Engine()
+        self.engine = en.Engine(stream_gaps=stream_gaps, result_stall=result_stall)
         self.lines = [HEADER, "# " + description]
         self.steps = 0
         self.sustain_left = 0
@@ -53,7 +54,7 @@ class Scenario:
     # resets
 
     def reset(self, which, cycles):
-        self.engine.reset(core=which in ("both", "core"), ring=which in ("both", "ring"))
+        self.engine.reset(core=which in ("both", "core"), ring=which in ("both", "ring"), ring_cycles=cycles)
         self.emit("reset %s %d" % (which, cycles))
 
     def reset_together(self, core_cycles, ring_cycles):
@@ -65,7 +66,7 @@ class Scenario:
         # The bench keeps offering what it holds (an offered request, queued frames) through the reset, sends
         # words into the ring during a ring reset, which must be dropped, and passes a packet for another node
         # through the ring during a core reset. The ring packet after a ring reset starts in its first cycle.
-        self.engine.reset(core=which in ("both", "core"), ring=which in ("both", "ring"))
+        self.engine.reset(core=which in ("both", "core"), ring=which in ("both", "ring"), ring_cycles=ring_cycles + 1)
         self.emit("reset_busy %s %d %d" % (which, core_cycles, ring_cycles))
 
     def commit_reset(self, which, offset, core_cycles=CORE_RESET, ring_cycles=RING_RESET):
@@ -148,13 +149,26 @@ class Scenario:
         if self.sustain_left:
             self.sustain_left -= 1
 
+    def req_at(self, cycles, voltages):
+        # accepted exactly this many cycles after the previous request
+        words = [F(v) for v in voltages]
+        self.engine.request(words, at=cycles)
+        self.emit("req_at %d " % cycles + " ".join("%06x" % w for w in words))
+        self.steps += 1
+
+    def res_at(self, cycles):
+        # taken with lk_out_ready high only at the edge this many cycles after the request
+        values = self.engine.take_result(at=cycles)
+        self.emit("res_at %d " % cycles + " ".join("%06x" % v for v in values))
+
     def offer(self, voltages):
-        # a request offered while lk_in_ready is low, held through a reset until accept
+        # a request offered while lk_in_ready is low, held through a reset or a result until accept
         self.offered = [F(v) for v in voltages]
+        self.engine.offer()
         self.emit("offer " + " ".join("%06x" % w for w in self.offered))
 
     def accept(self):
-        self.engine.request(self.offered)
+        self.engine.request(self.offered, offered=True)
         self.emit("accept")
         self.steps += 1
         for beats in self.held_frames:
@@ -417,11 +431,11 @@ def idle():
 
 
 def frames():
-    s = Scenario("frames", "short, long and late frames, interpolation weight and frame status")
+    s = Scenario("frames", "short, long and late frames, interpolation weight and frame status", stream_gaps=True)
     start(s, (1 << 0) | (1 << 3) | (1 << 7))
     s.frame(*sky(0))
     s.step(operating_voltages(0))
-    s.read(en.STATUS, en.STATUS_TWO_FRAMES | en.STATUS_FRAME_ERROR | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_TWO_FRAMES | en.STATUS_FRAME_ERROR | en.STATUS_READY | en.STATUS_STEP_LATE)
 
     s.comment("short frame, discarded, then a good frame into the same slot")
     s.frame_short(100)
@@ -514,26 +528,26 @@ def ring():
     s.commit(1)
     s.res()
     s.step(operating_voltages(7))
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_STEP_LATE)
 
     s.comment("a commit while the transfer is pending is refused")
     s.write(en.global_address("dimax"), F(4.0))
     s.req(operating_voltages(8))
     s.commit(0)
     s.res()
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_STEP_LATE)
     for n in range(9, 17):
         s.step(operating_voltages(n))
         if n in (10, 14):
             s.frame(*sky(3 + (n - 10) // 4))
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
 
     s.comment("the next commit is accepted and clears the refusal")
     s.req(operating_voltages(17))
     s.foreign()
     s.commit(1)
     s.res()
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_STEP_LATE)
     for n in range(18, 28):
         s.step(operating_voltages(n))
         if n == 20:
@@ -553,14 +567,41 @@ def ring():
     s.step(operating_voltages(30))
     s.idle(2400)
     s.wait_ready()
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     for n in range(31, 34):
         s.step(operating_voltages(n))
+    late_window(s, 34)
     return s
 
 
+def late_window(s, n):
+    s.comment("step_late: requests 600 and 1024 cycles after the last are not late, 1023 is")
+    for spacing in (600, 1024, 1023):
+        s.req_at(spacing, operating_voltages(n))
+        s.res()
+        s.read(en.STATUS)
+        n += 1
+
+    s.comment("a commit applied at once clears it, and the first request after it is not late")
+    s.idle(1100)
+    s.write(en.global_address("dimax"), F(1.0))
+    s.commit(1)
+    s.wait_ready()
+    s.idle(400)
+    s.read(en.STATUS)
+    s.step(operating_voltages(n))
+    s.read(en.STATUS)
+
+    s.comment("601 cycles is late")
+    s.req_at(1100, operating_voltages(n + 1))
+    s.res()
+    s.req_at(601, operating_voltages(n + 2))
+    s.res()
+    s.read(en.STATUS)
+
+
 def link_stall():
-    s = Scenario("link_stall", "ordinary traffic on four inputs for runs with result backpressure")
+    s = Scenario("link_stall", "ordinary traffic on four inputs for runs with result backpressure", result_stall=True)
     start(s, 0x5A)
     two_frames(s)
     frame = run(s, 10, 2)
@@ -569,15 +610,53 @@ def link_stall():
     s.req(operating_voltages(12))
     s.commit(1)
     s.res()
-    run(s, 14, 13, first_frame=frame)
+    frame = run(s, 8, 13, first_frame=frame)
+    s.comment("input 7 switched in the gap of step 20, which cleared step_late")
+    s.idle(400)
+    s.read(en.STATUS)
+    run(s, 6, 21, first_frame=frame)
+    held_requests(s, 27)
     return s
 
 
-def core_reset_in_step(scenario, n):
+def held_requests(s, n):
+    s.comment("a commit applied at once clears step_late, which the random stalls left open")
+    s.idle(1100)
+    s.write(en.global_address("imax"), F(14.0))
+    s.commit(1)
+    s.wait_ready()
+    s.idle(400)
+    s.read(en.STATUS)
+
+    s.comment("the next request waits for lk_out_ready: accepted 600 and 1024 cycles after the last, not late")
+    s.req(operating_voltages(n))
+    for taken in (599, 1023):
+        n += 1
+        s.offer(operating_voltages(n))
+        s.res_at(taken)
+        s.accept()
+    s.res()
+    s.read(en.STATUS)
+
+    s.comment("held back to 601 cycles after the last, late")
+    s.req_at(1100, operating_voltages(n + 1))
+    s.offer(operating_voltages(n + 2))
+    s.res_at(600)
+    s.accept()
+    s.res()
+    s.read(en.STATUS)
+
+
+def core_reset_in_step(scenario, n, read_in_init=False):
     scenario.comment("the result of this request is lost in the reset")
     scenario.req(operating_voltages(n))
     scenario.idle(300)
     scenario.reset("core", CORE_RESET)
+    if read_in_init:
+        # the end of the initialization clears step_late as well, so only a read before it shows what rst_n did
+        scenario.comment("rst_n cleared step_late, seen while the core initializes")
+        scenario.idle(100)
+        scenario.read(en.STATUS, en.STATUS_STEP_LATE)
     scenario.wait_ready()
     scenario.idle(400)
 
@@ -589,7 +668,7 @@ def reset_core():
     frame = run(s, 6, 2)
 
     s.comment("core reset after one commit")
-    core_reset_in_step(s, 8)
+    core_reset_in_step(s, 8, read_in_init=True)
     s.read(en.STATUS)
     s.read(en.HELD_BASE + en.INPUT_ENABLES)
 
@@ -644,9 +723,13 @@ def core_reset_busy(s, n, frame, which="core"):
         s.comment("during the reset wrote nothing")
         s.write(en.global_address("tdef"), F(301.0))
         s.read(DROPPED_ADDRESS)
-    s.comment("the offered request and frame are taken once the core has initialized")
+    s.comment("the offered request and frame are taken once the core has initialized, the request not late")
     s.accept()
     s.res()
+    if which == "both":
+        s.comment("every input is disabled, so the result comes at once and the read waits for step_late to cross")
+        s.idle(50)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_STEP_LATE)
     return run(s, 5, n + 2, first_frame=frame + 2)
 
 
@@ -662,8 +745,10 @@ def reset_ring():
     s.commit(1)
     s.res()
     frame = run(s, 10, 5, first_frame=frame)
+    s.comment("the transfer cleared step_late, and the request after this read is late")
+    s.read(en.STATUS)
 
-    s.comment("ring reset after two commits, while a step is in flight, ring access right after it")
+    s.comment("ring reset after two commits, while a step is in flight, ring access right after it; step_late stays")
     s.req(operating_voltages(15))
     s.reset("ring", RING_RESET)
     s.write(en.global_address("gceil"), F(32.0))
@@ -672,7 +757,7 @@ def reset_ring():
     s.read(en.INPUT_ENABLES)
     s.read(en.HELD_BASE + en.INPUT_ENABLES)
     s.read(en.HELD_BASE + en.type_address(2, "kb"))
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_STEP_LATE)
     frame = run(s, 3, 16, first_frame=frame)
 
     s.comment("third commit with traffic, then a ring reset while its transfer is pending")
@@ -690,13 +775,14 @@ def reset_ring():
     s.read(en.INPUT_ENABLES)
     run(s, 8, 22, first_frame=frame)
     s.idle(300)
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     s.read(en.HELD_BASE + en.STRING_BASE + 9)
     s.read(en.HELD_BASE + en.global_address("gceil"))
 
     s.comment("rg_rst_n alone at its minimum length in mid-traffic: a step in flight, a write packet cut by the")
     s.comment("reset and more words during it, all dropped, and a write whose header arrives in the first cycle")
     s.comment("after it")
+    s.idle(100)
     s.req(operating_voltages(30))
     s.reset_busy("ring")
     s.write(en.global_address("tdef"), F(300.5))
@@ -705,7 +791,7 @@ def reset_ring():
     s.res()
     s.step(operating_voltages(31))
     s.idle(300)
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     return s
 
 
@@ -745,7 +831,7 @@ def reset_both():
     s.reset_together(CORE_RESET, RING_RESET)
     s.wait_ready()
     s.idle(400)
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     s.read(en.HELD_BASE + en.INPUT_ENABLES)
     s.step(operating_voltages(26))
     return s
@@ -815,7 +901,7 @@ def reset_cross(full=False):
             s.idle(1100)
         else:
             settle_packets(s)
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     s.read(en.HELD_BASE + en.INPUT_ENABLES)
     s.step(operating_voltages(0))
     s.idle(1100)
@@ -827,7 +913,7 @@ def reset_cross(full=False):
         s.commit_reset("ring", offset)
         s.read(en.INPUT_ENABLES)
         s.idle(1100)
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     s.write(en.INPUT_ENABLES, 0x81)
     s.read(en.INPUT_ENABLES)
 
@@ -837,7 +923,7 @@ def reset_cross(full=False):
         s.commit_reset("both", offset)
         s.wait_ready()
         settle_packets(s)
-    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY)
+    s.read(en.STATUS, en.STATUS_PENDING | en.STATUS_REFUSED | en.STATUS_READY | en.STATUS_STEP_LATE)
     s.read(en.HELD_BASE + en.INPUT_ENABLES)
 
     s.comment("the engine runs normally after the sweeps")
@@ -1177,6 +1263,16 @@ SCENARIOS = (full_load, two_input, idle, frames, ring, link_stall, reset_core, r
              reset_cross_full, limits, sweep)
 
 
+def check_run(scenario):
+    """The timing of the vectors holds for the plusargs of the scenario's run in design.json."""
+    runs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
+    words = next((run.split() for run in runs if run.split()[0] == "+test=" + scenario.name), [])
+    engine = scenario.engine
+    if engine.stream_gaps != ("+fs_gaps" in words) or engine.result_stall != ("+link_stall" in words):
+        raise ValueError("%s: the bench run has %s, the scenario was timed for stream gaps %s and result stalls %s" % (
+            scenario.name, " ".join(words[1:]) or "no options", engine.stream_gaps, engine.result_stall))
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("names", nargs="*", help="scenarios to write, all by default")
@@ -1190,6 +1286,7 @@ def main():
     for build in chosen:
         started = time.time()
         scenario = build()
+        check_run(scenario)
         path = scenario.save(arguments.out)
         print("%-11s %3d steps %6d lines %6.1f s  %s" % (scenario.name, scenario.steps, len(scenario.lines),
                                                          time.time() - started, path))
diff --git a/tests/model/test_model.py b/tests/model/test_model.py
index 0128874..8662888 100644
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -428,6 +428,119 @@ def test_both_resets():
     assert engine.read(en.HELD_BASE + en.type_address(0, "rs")) == 0
 
 
+def late_bit(engine):
+    return engine.read(en.STATUS, en.STATUS_STEP_LATE) >> 6
+
+
+def test_step_late_window():
+    engine = configured_engine(0x01)
+    voltages = [F(600.0)] * 8
+    step(engine)
+    assert late_bit(engine) == 0
+    for spacing, late in ((600, 0), (1024, 0), (1023, 1)):
+        engine.request(voltages, at=1100)
+        engine.take_result()
+        engine.request(voltages, at=spacing)
+        engine.take_result()
+        assert late_bit(engine) == late, spacing
+
+    # a ring packet between a result and the next request makes it late
+    engine.reset(core=True, ring=False)
+    engine.wait_ready()
+    step(engine, 2)
+    assert late_bit(engine) == 0
+    step(engine)
+    assert late_bit(engine) == 1
+
+
+def test_step_late_held_request():
+    engine = configured_engine(0x01)
+    voltages = [F(600.0)] * 8
+    step(engine)
+    for taken, late in ((599, 0), (1023, 0), (600, 1)):
+        engine.request(voltages)
+        engine.offer()
+        engine.take_result(at=taken)
+        engine.request(voltages, offered=True)
+        engine.take_result()
+        assert engine.link.step_late == bool(late), taken
+
+
+def test_step_late_cleared_by_transfers_and_rst_n():
+    engine = configured_engine(0x01)
+    voltages = [F(600.0)] * 8
+    step(engine)
+    engine.request(voltages, at=700)
+    engine.take_result()
+    assert engine.link.step_late
+
+    # rg_rst_n alone keeps it, rst_n clears it and the first request after it is not late
+    engine.reset(core=False, ring=True, ring_cycles=4)
+    assert late_bit(engine) == 1
+    engine.reset(core=True, ring=False)
+    assert engine.read(en.STATUS, en.STATUS_STEP_LATE) == 0
+    step(engine)
+    assert not engine.link.step_late
+
+    # the end of a transfer input by input clears it after the late request of its last switch
+    engine.write(en.INPUT_ENABLES, 0x03)
+    engine.request(voltages)
+    assert engine.commit() == 1
+    engine.take_result()
+    for _ in range(7):
+        engine.request(voltages, at=650)
+        engine.take_result()
+        assert engine.link.step_late
+    engine.request(voltages, at=650)
+    engine.take_result()
+    assert not engine.ring.pending and not engine.link.step_late
+
+    # so does a commit applied at once
+    engine.request(voltages, at=650)
+    engine.take_result()
+    engine.idle(1100)
+    assert engine.link.since is None and engine.commit() == 1
+    assert not engine.link.step_late
+
+
+def test_step_late_left_open_is_refused():
+    engine = en.Engine(stream_gaps=True)
+    engine.wait_ready()
+    voltages = [F(600.0)] * 8
+    step(engine)
+    engine.frame(frame(800.0))
+    step(engine)
+    assert engine.link.step_late is None
+    for mask in (en.STATUS_STEP_LATE, 0xFFFFFFFF):
+        try:
+            engine.read(en.STATUS, mask)
+        except en.TimingError:
+            pass
+        else:
+            raise AssertionError("a status read of step_late that the stream's gaps leave open")
+
+    # a request that the bench can no longer offer at its cycle, and a read right after an empty step
+    engine.reset(core=True, ring=False)
+    engine.wait_ready()
+    step(engine)
+    engine.idle(600)
+    for action in (lambda: engine.request(voltages, at=601), lambda: engine.take_result(at=1000)):
+        try:
+            action()
+        except en.TimingError:
+            pass
+        else:
+            raise AssertionError("a request or result at a cycle that the bench has passed")
+    engine.request(voltages)
+    engine.take_result()
+    try:
+        engine.read(en.STATUS, en.STATUS_STEP_LATE)
+    except en.TimingError:
+        pass
+    else:
+        raise AssertionError("a status read of step_late in the cycles after a request without active inputs")
+
+
 TESTS = [(name, function) for name, function in sorted(globals().items())
          if name.startswith("test_") and callable(function)]
 
