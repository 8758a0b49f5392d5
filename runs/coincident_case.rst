Coincident sources in release 1.2
=================================

In release 1.1 the tile counted the softened sum as present whenever
SOFTENING was non-zero, so a source at the target's own position added
nothing to the accelerations but −m/ε to the potential.
From release 1.2 an interaction whose three differences are all zero gives
four zero terms, whatever SOFTENING holds.
The RTL change is in stage 8 of the tile, in the ECO's patch
(``eco/coincident_source.patch``), and ports, formats, latency and
throughput are unchanged.

We brought the reference model to the new function, regenerated every case
and added a ``coincident`` case at both levels, written by the vector
generator from the model.
The model's tests now check zero terms at zero distance under five
softenings, seven masses and the ends of the coordinate range, and non-zero
terms one LSB away on one and on two axes.
The 29 tests pass.

Changed cases
-------------

Only two tile sets change, and only in their potential terms.
No top case changes: ``top/edge`` is the only one with coincident sources
(6 interactions) and it runs with no softening.

=====================  =======  =====  ================================================
case                   lines    terms  cause
=====================  =======  =====  ================================================
``tile/basic``         1        1      source (5, 6, 7) on target (5, 6, 7) under
                                       softening 4, potential −512 before
``tile/random``        73       73     87 coincident interactions under non-zero
                                       softening, of which 4 have zero mass and 10 had
                                       a potential that rounds to zero at its scale
``tile/config``        0        0      no coincident interaction
``tile/workload``      0        0      no coincident interaction
``top``, ``top_v4``,   0        0      coincident sources only in ``top/edge``, with
``top_v8``                             no softening
=====================  =======  =====  ================================================

In ``tile/random`` a further 34 coincident interactions run with no softening
and 23 with a flushed softening, and give zeros in both releases.

Bench runs
----------

We ran design and bench with sign-off at each level in a working tree with
the patch applied in place, and again with ``rtl/force_tile.sv`` of commit
f1ce3c1 (release 1.1) in its place, which was then restored.
In the project the same runs are those of the ECO configurations on the
patched copy under ``build/eco`` (``make bench-tile-eco`` for the tile).

.. code-block:: sh

   signoff run -j 4 signoff/force_tile.toml --only design,bench --out build/so_bench_tile
   signoff run -j 4 signoff/hambo_fpc.toml --only design,bench --out build/so_bench_top
   signoff run -j 4 signoff/force_tile.toml --only design,bench --out build/so_bench_tile_11
   signoff run -j 4 signoff/hambo_fpc.toml --only design,bench --out build/so_bench_top_11

======================================  ==========================  ===========================
run                                     release 1.1 RTL             patched RTL
======================================  ==========================  ===========================
tile ``+test=coincident``               FAIL at line 0              PASS, 909 terms
tile ``basic``                          FAIL at line 46             PASS
tile ``random``, with and without       FAIL at line 3              PASS
reset
other four tile runs                    PASS                        PASS
top coincident case                     FAIL at pass 0, result 0    PASS, 34 results, 5 passes
                                                                    on exact cycles
other ten top runs                      PASS                        PASS
======================================  ==========================  ===========================

The top's coincident case runs as ``+test=short
+cases=tests/cases/top_coincident``.
The first mismatches on release 1.1's RTL (the benches stop at the first)::

  tile/coincident: BENCH FAIL cycle 34: line 0: term_pot ffff000000, expected 0000000000
  tile/basic:      BENCH FAIL cycle 80: line 46: term_pot fffffffe00, expected 0000000000
  tile/random:     BENCH FAIL cycle 37: line 3: term_pot ffffffba58, expected 0000000000
  top_coincident:  BENCH FAIL cycle 5221: pass 0 result 0:
    ffe9ddb8640000000000039affffffff3a5affffffff8e678d4e,
    expected ffffe7b8640000000000039affffffff3a5affffffff8e678d4e

The top result is tag 0x8d4e, whose potential reads −95,064,398,848 instead
of −407,346,176 because of the coincident source at index 1 of the list.
Against the model of release 1.1, 43 of the 909 tile terms and 12 of the 34
top results of the new case differ, so the release 1.1 line fails at many
places beyond the first.
Before the vectors were regenerated, the patched RTL failed the old
``basic`` and ``random`` sets at the same lines with the two values swapped.

The new runs take 0.01 s (tile) and 0.3 s (top) of simulation.
All eight tile runs take 0.14 s and all eleven top runs 18.5 s, within the
specification's 40 s for a bench.

Coverage and mutants
--------------------

We ran lock, design, bench, coverage and mutants on the patched RTL at both
levels with four cores.

==========  ===============  ===============  ====================  =================
level       lines            branches         mutants, all          mutants, control
==========  ===============  ===============  ====================  =================
tile        100% (311/311)   100% (178/178)   30 of 30 (bar 26)     20 of 20 (bar 14)
top         100% (900/900)   100% (388/388)   29 of 30 (bar 26)     18 of 20 (bar 14)
==========  ===============  ===============  ====================  =================

The tile's draw left no survivor.
One tile mutant in each draw was proved to change no output and was
replaced: a line-buffer clock gate's test enable stuck at 0 and the last
stage's enable stuck at 1.
The draw follows each expression's text, so the edit of stage 8 moved it at
both levels from the draws of the run record "Bench strength: mutants,
coverage and netlist runs".
No drawn mutant lies in the stage 8 presence logic, and the release 1.1 line
itself is the mutant that the new runs catch.

The top's own bench alone catches 28 of 30 and 17 of 20, and the extra
benches one more in each draw.
The survivors, as sign-off names them, are:

* 28, bit 0 of ``slot_delay[BROADCAST_STAGE]`` stuck at 1 in the load
  enable of the pass scheduler's ``config_staged``;
* 98, ``reset_n_q`` of tile n1 stuck at 0 in ``!reset_n_q``, in the logic of
  its ``reset_active``;
* 109, ``reset`` stuck at 0 in the enable of a tile column's target clock
  gate.

We did not analyse them further.
None lies in the tile's arithmetic.
98 is again in tile n1's reset term, and 109 is a column clock gate's enable,
like survivors 99 and 18 of that record.
28 is in the configuration staging, where the mutant of that record's draw
is caught by the ring update.

In that working tree the lock check failed at both levels, because three
locked files differ once the patch is applied::

  fail files: 3 of 83 locked files are missing or changed: tests/cases/README.rst,
    tests/cases/tile/basic.hex, tests/cases/tile/random.hex

In the project these files change only in the patched copy, and the ECO
tile's lock, design and bench run on it passes (``make bench-tile-eco``:
lock 2 of 2, design 14 of 14, bench 11 of 11).

Not run
-------

* The netlist runs, synthesis, layout and every later sign-off
  check were not run on the patched RTL.
* The V = 4 and V = 8 benches (``make bench-targets``), the four-state run
  and the formal comparison with release 1.0 were not run; none of their
  cases changed.
* The top's coincident case has one configuration, SOFTENING 1.0, because
  the top testbench loads a single one for a plain run.
  Zero softening at the top is covered by ``top/edge`` only.
* No vector sets the sign bit of SOFTENING, and no difference can be ±2^32,
  so none has low 32 bits of zero without being zero.
