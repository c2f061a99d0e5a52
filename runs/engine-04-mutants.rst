Mutants: a bypassed string led by lane 1, slopes far apart
==========================================================

Runs ``signoff run signoff/pv_tile.toml --only mutants`` and ``signoff run signoff/pv_engine.toml
--only mutants`` on the RTL of ``41001b5``, with the ``limits`` scenario extended. The draw at both
levels is the one of ``engine-02-mutants``.

Cause
-----

The tile's control survivor in lane 1's ``rn`` enable changes a result only through the string
update of a string whose substrings are all bypassed, where the step is taken from the (Vu, ru) of
the largest Id. The old runs met such updates with the largest Id on lane 1 in six tiles, but none
of them in tile 0's string unit, and the mutant changed no reported current.

The string unit's slope adders never added two nonzero operands 18 or 19 binades apart, although
the lane's own adders did. The only nonzero rs with exponent bit 5 clear that reached tile 0's lanes
was 2.5 ohm (biased exponent 128).

Cases added
-----------

``limits`` goes on after its register edges for seven steps and one commit applied at once, all on
input 0:

- At 0 V, two frames dim string 2 to 130 W/m2, with module 1 at 153 W/m2, and input 0 takes them
  at its refresh in the gap of step 40, while string 2 carries 4.6 A. From the second iteration of
  step 41 every substring of string 2 is bypassed, with the largest Id on substring 3 in lane 1.
  The current falls by dimax (0.9 A) in the first three iterations, and in the last one the step of
  -0.45 A comes from ru.
- String 3 becomes type 7 with rs = 2^-40 ohm (biased exponent 87) and gsh = 4.5e-5 S, and input 0
  cold-starts at 950 V, above open circuit. The string has four modules lit at 1000 to 1300 W/m2 and
  three at 0.02 to 0.03 W/m2. A twilight substring then sits in the linear region with a slope near
  1 / gsh, about 2^18 times the slope of a lit one, so lane 0 adds slopes 18 and 19 binades apart.

The generator checks both cases on a copy of tile 0 before it writes the steps, and stops with a
message if a later change loses them. The first check stopped when the brighter module was moved to
module 0 (the largest Id then lies on lane 0), the second when gsh was set to 3/350 S, a shunt of
the usual size, or when the twilight modules were left dark. ``limits.vec`` only grows. Its first
3,455 lines are unchanged, apart from the description in line 2.

Result
------

=================== ========== ========== =====
Draw                before     after      bar
=================== ========== ========== =====
tile, all           27 of 30   27 of 30   26
tile, control       18 of 20   19 of 20   14
engine, all         27 of 30   27 of 30   26
engine, control     14 of 20   14 of 20   14
=================== ========== ========== =====

Caught now: the tile's mutant 97 (``valid[40]`` inverted as the load condition of lane 1's ``rn``),
by ``limits``::

    BENCH ERROR at cycle 43658: request 42 input 0 current 41bb61 (23.4224), expected 41bd88 (23.6914)

With this mutant the register loads only outside a step's issue burst, so through a step it holds
the slope of lane 1's last substring of the step before (substring 59 of string 3, 116.8 ohm), where
the design's ru is 39 to 169 ohm in iterations 1 to 3 of step 41. Every tile carries the mutant, so
input 7 differs as well from request 43 on.

Reach
-----

The reach was counted by probes bound to ``pv_fadd``, ``pv_lane`` and ``pv_string_unit`` in a
separate build of the bench, over all eleven runs. A shift counts when ``in_valid`` is high, neither
operand is zero and ``align_shift`` equals ``exp_diff``.

=========================================================== ================ ================
Point in tile 0                                             before           after
=========================================================== ================ ================
shift of 18 in ``u_string_unit.g_lane[0].u_sum_r``          0                3
shift of 19 in ``u_string_unit.g_lane[0].u_sum_r``          0                12
shifts of 18 and 19 in ``u_string_unit.g_lane[1].u_sum_r``  0 and 0          3 and 8
shifts of 18 and 19 in ``g_lane[0].u_lane.u_add_g``         2,376 and 3,697  2,523 and 3,767
lane operands with rs exponent bit 5 clear, each lane       1,080 (128)      2,160 (87, 128)
updates of a bypassed string led by lane 1                  0                3
=========================================================== ================ ================

The counts in ``u_sum_r`` agree with the model's replay of steps 42 and 43, which gives three gaps
of 18 and twelve of 19 in lane 0, all in step 43. The lane adders ``u_add_id``, ``u_add_vn`` and
``u_add_r`` also reached both shifts before.

What stays uncaught
-------------------

No survivor left at either level changes an output for any sequence at the ports, so no scenario can
catch it. With scan held low, as the testbench holds it, the reasons are these.

Tile, all draw:

- ``vmax_order`` bit 0 held at 0 only changes the compare when the start voltage equals vmax, and
  then both branches give vmax and the same ``start_zero``.
- The alignment limit of 19 read as 17 changes the shift only for a gap of 18, where it becomes 19.
  The 16-bit significand then lies below bit 21 of the 39-bit field in both cases, so the 18 kept
  bits are zero and the sticky bit is one either way.
- The zero test of the larger operand in ``u_add_vj`` held at 0 only matters when both operands are
  zero, and the sum then has its leading one at bit 18 with a biased exponent of 0, which flushes to
  +0 as the design does.

Tile, control draw: ``zero_above`` loading in every cycle except the one of ``update_valid[0]``
holds the same value when it is read, because ``imax`` changes only at a tile start, and the last
string update of a step is back at least 45 cycles before the next start.

Engine, control draw:

- Three multiplier stage enables held at one (``s1_high`` of ``u_mul_ip`` in tile 4, ``s2_round`` of
  ``u_mul_ip`` in tile 6, ``s2_sticky`` of ``u_mul_t3`` in tile 3) make a register load in every
  cycle, but the next stage loads from it only in the cycle after a valid input, when both versions
  hold the same operands.
- ``read_q`` of tile 1's state memory held at one keeps the macro's read clock and enable on, but
  the operand registers take ``read_data`` only three cycles after a slot, when ``read_q`` was one in
  the design too, with the same address and the same memory contents.
- Tile 1's run condition without ``tile_enable`` (and, in the all draw, tile 2's without
  ``step_active_q``) changes nothing, because both terms are bit u of the same held ``inputs``
  register, taken by ``pv_cfg`` in the cycle of the last configuration write of input u. The tile's
  copy arrives five cycles after ``input_active``, in cycle 533 of the step when inputs switch one
  per step, while the next request is accepted at cycle 600 at the earliest. A transfer applied at
  once keeps ``lk_in_ready`` low until the band bus is empty, and a core reset clears both terms.
- ``word_input`` loading whenever ``stage_first`` is high at the pack stage loads only with the first
  word of a refresh, because the 80 words of a refresh follow one per cycle. A core reset can leave
  the flag high with the pipeline empty, and the next word on the band is again a first word.

Engine, all draw: ``low_above`` with the zero test of dimax held at one compares the magnitudes of
-dimax and dimax only when both have one sign, which happens only for a zero dimax, where both
magnitudes are zero. ``step_vin`` bit 70 held at one on its hold path changes the register only
after the cycle in which the broadcast reads it.

Over all eleven runs the probes also found ``step_active_q`` equal to ``tile_enable`` at each of the
2,840 tile starts, and the feeder's first-word flag never high without ``gain_valid``. The engine's
control bar therefore stays met with no margin on this draw. The check cannot set these survivors
aside at the engine's size (``survivors were not tried for differences that no output uses: the
design is too large``).

Run times
---------

The eleven bench runs pass at both levels. ``limits`` now simulates 40 us (34 us before). In the
bench check on a shared machine it took 3.6 to 4.5 s, where the old ``limits`` took 3.1 to 3.9 s,
and the eleven runs took 19 to 21 s together. It took 1.5 s in the mutant check's runs without a
mutant. The tile's mutant check took 4.2 minutes and the engine's 7.6.
