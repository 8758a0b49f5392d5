Release 1.2.1
=============

Release 1.2.1 signs off the layouts and views of release 1.2.
Release 1.2's top configuration had a frozen table whose start was the
top's final layout itself, which sign-off refused to compare, so that
configuration was SIGNOFF OPEN and failed the release bars.
Release 1.2.1 takes the frozen table and its goals out of the top's ECO
configuration, empties signoff/pending, holds the top to release 1.1's
layout by the own check ``top-unchanged`` (also in ``make release``, before
any view is built), and adds two top cases (run record "Cases of release
1.2.1").
No layout changed.

We cloned the repository at commit 7c2200f into a new folder beside the
locked limits and testbench, with an empty build folder, and ran
``make signoff`` and then ``make release`` there, with the run logs written
outside the clone.

::

  make signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS force_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS hambo_fpc_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 8 passed, 0 failed
  own checks: 10 passed, 0 failed
  make signoff exit 0 after 4077 s
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS force_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS hambo_fpc_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top-unchanged: build/release_hambo_fpc_eco/layout/final.def equals build/release_hambo_fpc/layout/final.def
  top-unchanged: build/release_hambo_fpc_eco/layout/final.v equals build/release_hambo_fpc/layout/final.v
  top-unchanged PASS
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS
  make release exit 0 after 3470 s

In the whole run of ``hambo_fpc_eco``, frozen is not applicable ("the
configuration freezes nothing") and goals passes on the two goals that the
locked limits set.
Its bench passed 16 of 16 items, with the sign case as the twelfth run, and
its mutant check caught 47 of 50 drawn mutants (96.7%, 90.0% in control
logic), the survivors being 28, 98 and 109 of the run record "Proofs for the
surviving mutants of the top".
The own check ``coincident-top`` passed the coincident lists under all three
softenings on the routed top with eight ECO'd tiles, and ``top-unchanged``
passed::

  top-unchanged: build/signoff_hambo_fpc_eco/layout/final.def equals build/signoff_hambo_fpc/layout/final.def
  top-unchanged: build/signoff_hambo_fpc_eco/layout/final.v equals build/signoff_hambo_fpc/layout/final.v
  top-unchanged PASS

Layouts
-------

The final DEF files of this build equal those of release 1.2's clean build
and of the working build, byte for byte (SHA-1):

==================  ==========================================
layout              SHA-1 of the DEF
==================  ==========================================
tile route 8        4cd6619ad521115478a1ba5b4d5b8e4d78a6e840
top route 11        003875af35925c01822c724541c3f6bcea1e77cf
ECO'd tile          b800720287953e0cc30f139ff9fe09f6e6ce76f2
==================  ==========================================

The manifest marks all 25 views as made at commit 7c2200f from a clean work
tree.
Against release 1.2's manifest, 22 views have the same SHA-256.
The notes differ in their text (they name release 1.2.1), and the tile's and
the top's GDS differ only in the dates that a GDS library and each structure
carry: with the date fields of the BGNLIB and BGNSTR records blanked, both
files equal release 1.2's (a one-off comparison, not part of the build).

Figures
-------

Every sign-off figure equals release 1.2's:

==========================  ==================================
figure                      release 1.2 and 1.2.1
==========================  ==================================
tile setup WNS, SS          +34.5 ps
tile hold WNS, FF           +12.4 ps
top setup WNS, SS           +130.6 ps
top hold WNS, FF            +8.8 ps
flat setup and hold         +26.2 ps, +8.8 ps
tile power, workload, TT    9.28 mW
top power, sign-off         132.1 mW
static drop, tile and top   0.43%, 1.11%
clock skew, tile and flat   13.1 ps, 52.7 ps
pass latency                40 cycles
==========================  ==================================

Time
----

``make signoff`` took 4,077 s (68 min) and ``make release`` 3,470 s
(58 min), on 15 cores with the flow at four threads and sign-off
at eight; the speed study's runs shared the machine during the first 30
minutes of ``make signoff``.

Not run
-------

* The DRC deck drew a sample of each level's windows; the others were not
  checked.
* The kit has no LVS deck with device extraction and no antenna rules.
* The SRAM has a typical view only, so timing through it is an estimate.
* The extra bench of the zero-softening case counts for coverage and
  mutants in the whole run, and the release bars do not run extra benches.
* The proofs of the top's surviving mutants (``make mutant-proofs``) and of
  release 1.1's structures (``make equal-old``) are not part of
  ``make signoff`` or CI, and were not run again for this release.
