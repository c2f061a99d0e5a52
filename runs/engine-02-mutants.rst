Engine: first mutant runs
=========================

Runs ``signoff run signoff/pv_engine.toml --only mutants`` at commit ``f7253c4`` and the mutant check of the tile's
whole sign-off run (``tile-07``).

Result
------

====================== ============== ================== =====================
Draw                   caught         bar                verdict
====================== ============== ================== =====================
engine, all            26 of 30       85%                pass (86.7%)
engine, control        12 of 20       70%                fail (60%)
tile, all              24 of 30       85%                fail (80%)
tile, control          17 of 20       70%                pass (85%)
====================== ============== ================== =====================

The check could not try the engine's survivors for differences that no output uses, because the flattened design is
too large for its proof (``note: survivors were not tried ... the design is too large``).

Survivors
---------

Of the engine's eight control survivors, five hold a datapath register's load enable at one (``in_valid`` and
``s1_valid`` of two lane multipliers, ``read_q`` of a state memory wrapper, ``gain_valid`` in the feeder) or a tile's
run condition at one while that tile is disabled. Each only loads a register, or runs a tile, whose value no output
reads in that cycle, so it changes power alone. Two sit in the leading-one search of adders whose operands always
share a sign (``u_add_vj`` and the slope accumulator), where the carry bit decides alone. The remaining one
(``u_string_unit.low_above`` in the dimax clamp) and the tile's six survivors in the all draw are corner cases of the
arithmetic that the bench's scenarios do not reach: an exponent bit of rs that every configured type has set, a
start voltage equal to vmax to the last bit, and alignment shifts of 18 and 19 bits in the adders.

These stay open in ``signoff/pending``. The first kind needs the check's proof, which a smaller level would allow;
the others need scenario cases (a type with rs of 2 ohm or more, a start at vmax exactly) that the unit tests of the
arithmetic already hold but the bench does not.
