Engine: the mutant check's netlist and a variable part-select
=============================================================

Run ``signoff run signoff/pv_engine.toml --only mutants`` at commit ``65cfb82``.

Failure
-------

The check stopped before drawing a mutant, because with no mutant on the bench failed on the RTL as the check reads it:

::

    ERROR mutants      0 of 1 items passed, 255 s
      error run: with no mutant on, run test=full_load of pv_engine_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL, after: BENCH ERROR at cycle 13530: request 3 input 1 conductance 3f18ea (0.597321), expected 3f15c9

Ten of the eleven runs failed there; only ``idle`` passed. The same bench passed every run on the RTL itself.

Diagnosis
---------

Each top-level unit was read through the check's passes alone and put into the bench in place of its RTL. Only
``pv_cfg`` failed, with the whole netlist's error counts. A lockstep run of both versions showed ``applied_strings``
differing first, right after input 1 switched. The write
``applied_strings[4 * cfg_input +: 4] <= next_strings[4 * cfg_input +: 4]`` becomes a shift whose netlist form is a
part-select partly outside its vector. The language keeps the bits that are in range, and Icarus does, but Verilator
5.046 drops the write, so inputs 1 to 7 kept the string types of module type 0 and their refreshes used wrong terms.
The bench build's ``-Wno-lint`` hides Verilator's SELRANGE warning on it.

Fix
---

The slice is written at a constant base for each input, under a decode of ``cfg_input``. The equivalence checker proved
the new block equal to the old one, and a decode that was off by one was reported unequal.

=================== ============== ================
Run                 errors before  errors after
=================== ============== ================
full_load           289            0
frames              94             0
limits              145            0
ring                108            0
sweep               382            0
idle                0              0
=================== ============== ================

Errors on the check's netlist; the RTL passed every run before and after.
