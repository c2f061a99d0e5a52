Top-level data path
===================

The top level of ``pv_engine`` carries each step from the link to the tiles and the results back. ``pv_link`` holds the
request and result registers and times the steps, ``pv_bcast`` carries the step to the tiles, ``pv_result_band`` and
``pv_norton`` bring the string results back and add them per input, and ``pv_frame_store`` keeps the irradiance and
temperature frames for the feeder. Every unit runs on ``clk``. The configuration units (``pv_ring``, ``pv_cfg``,
``pv_feeder``) are described in :doc:`config_units`.

Reset
-----

``rst_n`` is registered once at the north centre, and the registered copy resets every top unit on ``clk`` and is the
``rst_n`` of each tile. The link handshakes are also masked by the ``rst_n`` pin itself, so ``lk_in_ready`` and
``lk_out_valid`` are low from the first cycle of a reset. In the link the pin reaches only these masks. The frame
store masks ``fs_tready`` from a register of the pin placed beside the south edge, since the pin's path to the south
edge and both port budgets do not fit in one cycle. ``fs_tready`` is therefore low from the second cycle of a reset, and a
beat taken in its first cycle is dropped with the frame when the registered reset acts. Its accept and take are formed from the unmasked ready and valid registers, and whatever they start
in the first cycle of a reset is cleared by the registered reset one cycle later.

Step timing
-----------

Cycles are counted from the accepting edge of a request (edge 0). ``step_valid`` is high for the one cycle after that edge,
which is step cycle 0. From that cycle on, ``step_number`` holds the step index n mod 8 (the first step after reset is
step 0) and ``step_cycle`` counts the cycles of the step, holding at 1023.

=========================================== =====
Event                                       Edge
=========================================== =====
request register loads                      0
centre register of the broadcast            1
frame slots rotate, weight restarts         1
band register above the tile pair           2
tile port register (tile cycle 0)           3
weight after ``w + wstep`` is final         4
earliest next accepting edge                600
``link_idle`` rises with no new request     1024
=========================================== =====

The centre stage of the broadcast holds a copy of the step valid for each tile pair, and a pair's band registers load
on that copy alone. The copy is placed in the pair's band segment, so no clock gate enable crosses the die in the
cycle in which it is used.

A string result registered at the tile's ``res_*`` port at edge R reaches the band register at R+1 and the Norton holding
register at R+2. The band registers of each tile sit behind their own clock gate, opened by the tile's ``res_valid``
and while ``rst_n`` is low. The holding registers are served by a slot that visits each input every eight cycles, so the last add of
a step issues at most eight cycles later, and its sum is written three adder cycles after that. The step is complete one
cycle after the last string 3 sum is written, and the result register loads at R+16 at the latest. ``lk_out_valid`` is
seen high one edge later. Because each input is served only in its own slot, the results of one tile must come at least
eight cycles apart (a tile sends them 30 cycles apart).

An input that is inactive for a step sends no results and returns +0 and +0. When no input is active, the result register
loads four edges after the accepting edge.

Latency budget
~~~~~~~~~~~~~~

The budget is counted from the accepting edge to the edge that first sees ``lk_out_valid`` high. The tile figure is the
one measured with the full design.

============================================== ======
Item                                           Edges
============================================== ======
request register to tile port register         3
tile port register to the last string result   560
result band, Norton sum, result register       17
total                                          580
specification's limit                          590
============================================== ======

The result path takes 16 or 17 edges depending on where the issue slot stands when the results arrive.

Link rules
----------

``lk_in_ready`` is registered and then masked by ``apply_busy`` and the ``rst_n`` pin. ``apply_busy`` must therefore come
straight from a register. A request can be accepted at the edge where ``apply_busy`` rises, but never later while it is
high. ``link_idle`` falls at every accepting edge, so a transfer that raises ``apply_busy`` and then finds ``link_idle``
high one cycle later is applied at once without a step in flight. If ``link_idle`` is low by then, a request was accepted
and the transfer goes input by input.

Frame store read port
---------------------

The feeder has priority over the stream writer. A read is issued with ``frame_read_valid`` for one cycle and its data
comes back with ``frame_read_data_valid`` exactly three cycles later, whatever the writer does. Reads may be issued in
every cycle. The slot field selects the previous (0) or the current (1) frame, mapped to a memory slot in the cycle of
the read. Slots rotate only in the ``step_valid`` cycle of a step whose boundary found a complete frame waiting, so a
read issued before the next accepting edge always sees one mapping.

Ports between the units
-----------------------

The ports below connect the link and the frame store with the configuration units. Every one comes from a register or
from a few gates behind one.

===================== ===== ============== ================================
Signal                Width From           To
===================== ===== ============== ================================
step_valid            1     pv_link        pv_bcast, pv_cfg, pv_frame_store
step_number           3     pv_link        pv_cfg
step_cycle            10    pv_link        pv_cfg
link_idle             1     pv_link        pv_cfg
init_done             1     pv_cfg         pv_link, pv_frame_store
apply_busy            1     pv_cfg         pv_link
input_active          8     pv_cfg         pv_bcast
weight_step           24    pv_cfg         pv_frame_store
frame_flags_clear     1     pv_cfg         pv_frame_store
frame_late            1     pv_frame_store pv_cfg
frame_error           1     pv_frame_store pv_cfg
two_frames            1     pv_frame_store pv_cfg, pv_feeder
frame_weight          24    pv_frame_store pv_feeder
frame_read_valid      1     pv_feeder      pv_frame_store
frame_read_input      3     pv_feeder      pv_frame_store
frame_read_slot       1     pv_feeder      pv_frame_store
frame_read_word       6     pv_feeder      pv_frame_store
frame_read_data_valid 1     pv_frame_store pv_feeder
frame_read_data       64    pv_frame_store pv_feeder
===================== ===== ============== ================================

Tests
-----

``tests/unit/run_top_path.py`` runs the link, broadcast, result band, Norton sum and frame store with stand-in tiles. It
checks the ready rule edge by edge, the latency, stalled results, resets with open handshakes, the frame slots, the
weight, bad frames and the read port against the writer. ``tests/unit/run_engine_smoke.py`` configures two inputs of the
whole engine over the ring, sends two frames and ten steps, and compares every result bit with the reference model.
