Release 1.2
===========

Release 1.2 is the change of function of the run record "ECO of release
1.2", made on the layouts of release 1.1.
We cloned the repository at commit 6c4396e into a new folder, beside the
locked limits and testbench, with an empty build folder, and ran
``make signoff`` and then ``make release`` there, with the run logs written
outside the clone.

::

  make signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS force_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF OPEN hambo_fpc_eco (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
  own checks: 8 passed, 0 failed
  own checks: 10 passed, 0 failed
  make signoff exit 0 after 3708 s
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS force_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hambo_fpc_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS
  make release exit 2 after 3429 s

The release bars allow nothing open, so the top's ECO configuration fails
them on the same two items, and ``make release`` exits 2 after building the
views.
The manifest marks all 25 views as made at commit 6c4396e from a clean work
tree.
The tile's GDS, LEF, netlists, SPEF and Liberty are the ECO'd tile's (its
netlist is the ECO stage's, SHA-256 aa07435c...), and the top's GDS is
merged with it.

The open items of ``hambo_fpc_eco`` are the three rows of signoff/pending:
sign-off stops the frozen check of the top with "frozen.start is the final
layout itself", because the top's layout in release 1.2 is top route 11's,
and the goals on the frozen figures then have no figure.
The own check ``top-unchanged`` stands in and passed in the same run.
``lock`` and ``record`` passed in every configuration.

Release 1.1's layouts in this build equal those of the working build, which
equal release 1.1's, byte for byte (SHA-1 of the final DEF files):

==================  ==========================================
layout              SHA-1 of the DEF
==================  ==========================================
tile route 8        4cd6619ad521115478a1ba5b4d5b8e4d78a6e840
top route 11        003875af35925c01822c724541c3f6bcea1e77cf
ECO'd tile          b800720287953e0cc30f139ff9fe09f6e6ce76f2
==================  ==========================================

The ECO'd tile also equals that of the working build, whose whole sign-off
runs gave the figures in runs/signoff.csv.

Figures
-------

==========================  ==================  ==================
figure                      release 1.1         release 1.2
==========================  ==================  ==================
tile setup WNS, SS          +34.5 ps            +34.5 ps
tile hold WNS, FF           +12.4 ps            +12.4 ps
top setup WNS, SS           +130.6 ps           +130.6 ps
top hold WNS, FF            +8.8 ps             +8.8 ps
flat setup and hold         +26.2 ps, +8.8 ps   +26.2 ps, +8.8 ps
tile power, workload, TT    9.28 mW             9.28 mW
top power, sign-off         132.1 mW            132.1 mW
static drop, tile and top   0.43%, 1.11%        0.43%, 1.11%
cells added, removed,       n/a                 0, 0, 0, 0, 2
resized, moved, nets
rerouted (tile)
==========================  ==================  ==================

Time
----

``make signoff`` took 3,708 s (62 min) and ``make release`` 3,429 s (57 min), on
15 cores with the flow at four threads and sign-off at eight.

Not run
-------

* The DRC deck drew a sample of each level's windows; the others were not
  checked.
* The kit has no LVS deck with device extraction and no antenna rules.
* The SRAM has a typical view only, so timing through it is an estimate.
* The proofs of the top's surviving mutants (``make mutant-proofs``) and of
  release 1.1's structures (``make equal-old``) are not part of
  ``make signoff`` or CI; they were run once, in their own records.
