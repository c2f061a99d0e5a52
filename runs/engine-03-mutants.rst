Mutants: edge-of-range cases in the limits run
==============================================

Runs ``signoff run signoff/pv_tile.toml --only mutants`` and ``signoff run signoff/pv_engine.toml
--only mutants`` on the RTL of ``41001b5``, with the ``limits`` scenario extended. The draw at both
levels is the one of ``engine-02-mutants``.

Cause
-----

The survivors of ``engine-02`` that a bench can reach sat behind register values that no scenario
wrote: every type had an Rs below 2 ohm with the same exponent bits, no dimax had its low bits set
or was negative, and no partial sum cancelled. ``limits`` now goes on after its first 25 steps with
three configurations applied while the link is idle:

- type 2 with Rs = 2.5 ohm, types 0 and 6 with Rs below zero (-0.25 and -0.2814 ohm) and dimax 0.9 A,
  with input 0 swinging between 0 and 700 V and input 7 held at 900 V above open circuit, where the
  slopes of two substrings cancel to 52 ulps in one partial sum;
- dimax below zero (-0.5 A);
- a cold start of string 1 of input 0 as type 4 with c0 = -120, c1 = 0 and no photocurrent on its
  second substring, so that the conductance sum falls between 2^-128 and 2^-127 and flushes to zero.

These are values that the registers accept rather than physical modules. The generator checks the
two cases that hang on exact values (the cancelling slopes and the flush), and stops with a message
if a later change loses them; each check was seen to fail on a changed value.

Result
------

=================== ========== ========== =====
Draw                before     after      bar
=================== ========== ========== =====
tile, all           24 of 30   27 of 30   26
tile, control       17 of 20   18 of 20   14
engine, all         26 of 30   27 of 30   26
engine, control     12 of 20   14 of 20   14
=================== ========== ========== =====

Caught now, all by ``limits``: the string unit's ``step_low`` bit 2 (dimax 0.9 A), lane 1's Rs bit
20 (2.5 ohm), the flush constant of the conductance adder, the subtract enable and the leading-one
search of the junction-voltage adder (Rs below zero), the slope accumulator's alignment select (the
cancelling slopes) and the string unit's ``low_above`` (dimax below zero).

The engine's control bar is met with no margin. Its six other control survivors cannot change an
output: three multiplier stage enables and a state memory read enable held at one (power only), the
tile run condition whose two terms are always written together, and the feeder's ``word_input``,
which reloads only before the input number can change. The tile's three survivors in the all draw
are equal to the design on every input: ``vmax_order`` bit 0 (both branches give vmax when the start
equals it), the alignment limit of 19 lowered to 17 (shifts of 18 and 19 leave the same sticky
operand) and the zero test of the larger operand in ``u_add_vj``. The tile's control survivor in
lane 1's ``rn`` enable can be reached by a string with every substring bypassed and its largest Id
on lane 1, and is not yet.

The eleven bench runs take 14 s together, ``limits`` 2.7 s. The tile's mutant check took 3.5 minutes
and the engine's 8.7.
