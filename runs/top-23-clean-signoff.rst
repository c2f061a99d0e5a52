Release 1.3: one make signoff from a clean checkout
===================================================

``make signoff`` at commit ``c8bd0db``, in a fresh clone with an empty ``build/``, on a machine with no other work,
at the default ``--release`` bars and six cores for sign-off. Both levels were built again from the RTL of
``41001b5``. The tile's synthesis netlist, final DEF and final netlist, and the top's, were byte for byte those of the
release 1.2 build (``tile-11``, ``top-21e``); the GDS files differ only in their stream headers' dates. While the
tile's sign-off ran its gate-level bench, the top's layout stages were started by hand in the same checkout with the
same make targets (eight threads beside six single-thread simulations, 14 of 15 cores), so that the top's sign-off
could start at once; ``make signoff`` then found them built. The top's sign-off had the machine to itself.

Tile (``tile-12``)
------------------

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 11206 s
   PASS  mutants      2 of 2 items passed, 11348 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the recorded ones: setup +16.5 ps, hold +5.3 ps, 34.649 mW, wire length 288,290 um.

Top (``top-23``)
----------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 694 s
   PASS  clocks       16 of 16 items passed, 1855 s
   PASS  power        4 of 4 items passed, 2669 s
           note: each pv_tile counts with the 34.65 mW of its own run
   PASS  ir           2 of 2 items passed, 3223 s
   PASS  gatesim      24 of 24 items passed, 4222 s
   PASS  mutants      2 of 2 items passed, 5763 s
   PASS  drc          3 of 3 items passed, 7781 s
           note: the deck ran on 365 of the die's 1824 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the recorded ones: setup +21.5 ps, hold +5.8 ps, 314.71 mW with each tile at its own run's
34.65 mW, wire length 868,120 um, cell area 12,106 um2. The tile's run took 3 hours 9 minutes, most of it in the
gate-level bench (11,206 s), and the top's 2 hours 10 minutes, most of it in drc (7,781 s).

Survivors of the top's mutant check
-----------------------------------

This run printed the top's survivors by site for the first time. Six of the nine are those that the kept proofs and
the unit test of release 1.2 cover (95, 96, 100, 102, 103 and 109 of the control class). The three of the whole
class are not the ones that release 1.2 rebuilt from the records' wording; those four cases match the tile's own
survivors, which the tile's run prints again (27, 31, 8 and 105).

- Survivor 2, ``f24_is_zero(b)`` held at 1 in the second operand's magnitude of ``f24_gt``, in
  ``u_tile4.u_string_unit.low_above``: now proved equivalent (``string_low_above``, ``make mutant-proofs``). The
  magnitudes are compared only where both operands have one sign, and ``-x`` and ``x`` share a sign only when ``x``
  is zero. A deliberate mutation of the same register is refuted.
- Survivor 8, ``step_active_q`` held at 1 in tile 2's run condition: no proof or test was kept in this run. The case
  ``bad_tile1_active`` refutes the same mutation in the tile alone, under the tile's configuration protocol, and this
  record took that for a real difference of the engine. It is not one: a later proof on a slice of the engine
  (``tile2_active``, ``make mutant-proofs``) shows that the configuration writes a tile's enable and its input's active
  flag from one bit in the same switch, more than 60 cycles before a request can be accepted, so no step reaches an
  enabled tile with its input inactive.
- Survivor 27, bit 70 of ``u_link.step_vin`` held at 1 on the hold input of the register's load multiplexer: no
  proof or test was kept in this run. Bit 70 is bit 22 of input 2's voltage word, the exponent's top bit. The register
  holds its value between loads, and the broadcast reads it only in the cycle after it loads. A later proof on the link
  and the broadcast (``link_vin_hold``, ``make mutant-proofs``) shows that the held bit is never read.

Not run or not checked
----------------------

- Of the own scripts at the end of ``make signoff``, scan shift (16 and 144 chains) and the reset check (6 runs)
  passed. The random-start reset runs had passed each run that had ended when this record was written. The hand-off
  check, flat timing, the workload power and the mutant proofs had not started, and the run was then stopped with the
  session. They passed on the same layout in release 1.2 (``runs/top-22-release-signoff.rst``). ``make mutant-proofs``
  gave 16 of 16 cases as expected with the new case, in the working tree.
- No continuous-integration rehearsal was run on a clean clone for this release beyond the landing run.
