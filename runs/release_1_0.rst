Release 1.0
===========

We cloned the repository at commit c0cf6b3 into a new folder with an empty
build folder and ran ``make signoff`` and then ``make release`` there.
``make signoff`` synthesized both levels, took the tile and then the top to
GDS and views, ran the whole sign-off of each under a run lock, one at a time, at
eight cores, and then the project's own checks.
``make release`` ran both levels again under the release bars, where no item
may be open, built the hand-off views with their manifest, read them back
with ``make check-views`` and showed the check failing on two altered copies
(``make check-views-selftest``).

::

  make signoff
  SIGNOFF PASS force_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  own checks: 8 passed, 0 failed
  make release
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS force_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hambo_fpc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

This run depended on a folder that had been made by hand: the run lock of
``make signoff`` and ``make release`` lay in /var/cache/hambo, which existed
on this machine but is made by nothing in the repository.
On a machine without it, ``make signoff`` stops at the first sign-off with
``flock: cannot open lock file``.
Release 1.0.1 mends this (run record "Release 1.0.1"); the layouts are the
same.

Both final DEF files were the same, byte for byte, as those of tile route 6
and top route 7 (commit c167df8), so every figure of those runs holds for the
release.

Figures against the README
--------------------------

The figures are those of the README's table, and ``record`` found every one
within 2% of ``runs/signoff.csv``.

==========================  =======================  =======================
figure                      force_tile               hambo_fpc
==========================  =======================  =======================
setup WNS, SS               +58.1 ps                 +122.2 ps
hold WNS, FF                +11.7 ps                 +9.1 ps
outline                     52.65 x 74.25 um         362.88 x 188.73 um
die area                    3,909 um²                68,486 um² (goal 72,000)
placed cells                15,990                   39,753
power, workload, TT         11.25 mW                 153.6 mW
static drop                 0.42% (limit 1.0%)       1.35% (limit 2.0%)
==========================  =======================  =======================

The own checks passed 8 of 8: flat setup +58.0 ps at SS, flat hold +9.2 ps at
FF, cluster skew 46.6 ps, and a pattern shifted through all 33 chains.

Hand-off
--------

``build/handoff/MANIFEST.tsv`` lists 25 files with their SHA-256, each made
at commit c0cf6b3 from a clean work tree.
A few of them:

::

  file                              sha256 (first 16)  bytes
  force_tile/force_tile.lef         11e1828484788d2f   107,039
  force_tile/force_tile_slow.lib    73c87d30370fadf8   1,143,811
  hambo_fpc/hambo_fpc.gds           cb91acdfceeedd04   79,671,644
  hambo_fpc/hambo_fpc.lef           a9d6fde8c1ee3c8b   162,684
  hambo_fpc/hambo_fpc_slow.lib      b8da391c07798b4e   1,463,208

The view check compared the LEF outline and pins of both levels with the
DEF, the netlists' ports with the LEF, and 1,084 port figures of the top's
slow Liberty with the routed top's own timing, all within 5 ps.
Its self-test renamed a pin in a copy of the tile's LEF and scaled one arc of
a copy of the top's Liberty, and the check failed on both, as it must.

A first release run at commit 47749b2 passed in the same way, with the same
layouts and views, but its ``NOTES.txt`` still described the timing models
as written in the flow-only mode and named a port that the check no longer
lists; commit c0cf6b3 corrected the notes and added the self-test to
``make release``.
The two runs' views have the same SHA-256 but for ``NOTES.txt`` and the two
GDS files, which differ only in the time stamps of their library and cell
records.

Time
----

``make signoff`` took 1,919 s (32 min) and ``make release`` 1,759 s
(29 min), on 15 cores with the flow at four threads and sign-off at eight.
The top's DRC windows (1,418 s) and mutants were the longest checks.

Not run
-------

* The DRC deck drew 36 of the tile's 48 windows and 141 of the top's 703;
  the others were not checked.
* The kit has no LVS deck with device extraction and no antenna rules.
* ``lock`` is not applicable in a clone without the locked limits beside it;
  in the working checkout ``signoff lock`` compares them and passes.
* The SRAM has a typical view only, so timing through it is an estimate.
