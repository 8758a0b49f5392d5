Release 1.1
===========

Release 1.1 is the power and area recovery of release 1.0 at the same clock,
outline rules and targets (run record "Power and area recovery").
We cloned the repository at commit c081fc6 into a new folder, beside the
locked limits and testbench, with an empty build folder, and ran
``make signoff`` and then ``make release`` there, with the run logs written
outside the clone.

::

  make signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 8 passed, 0 failed
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

The manifest marks every view as made at commit c081fc6 from a clean work
tree.
``lock`` ran and passed at both levels.

Both final DEF files equal those of tile route 8 and top route 11, which the
whole sign-off runs with ``--record`` gave in the working build (commits
97f5858 and be25df2), so every figure of those runs holds for the release,
and ``record`` found each within 2% of ``runs/signoff.csv``.

Figures against release 1.0
---------------------------

==========================  ==================  ==================
figure                      release 1.0         release 1.1
==========================  ==================  ==================
tile setup WNS, SS          +58.1 ps            +34.5 ps
tile hold WNS, FF           +11.7 ps            +12.4 ps
top setup WNS, SS           +122.2 ps           +130.6 ps
top hold WNS, FF            +9.1 ps             +8.8 ps
flat setup and hold         +58.0 ps, +9.2 ps   +26.2 ps, +8.8 ps
tile outline                52.65 x 74.25 um    53.676 x 74.25 um
top outline                 362.88 x 188.73 um  366.498 x 188.73 um
die area                    68,486 um²          69,169 um²
tile power, workload, TT    11.25 mW            9.28 mW
top's own cells, TT         22.63 mW            16.83 mW
top power, sign-off         153.6 mW            132.1 mW
top buffers and inverters   16,189              8,161
tile hold cells             1,480               698
static drop, tile and top   0.42%, 1.35%        0.43%, 1.11%
==========================  ==================  ==================

Time
----

``make signoff`` took 2,445 s (41 min) and ``make release`` 1,870 s
(31 min), on 15 cores with the flow at four threads and sign-off at eight,
while CI ran once beside them.
A first clean clone, of commit 07e389e, was stopped once the working build
was found to hold a top placed on the previous tile's timing (run record
"Power and area recovery", Results); its top differed from a fresh build.

Not run
-------

* The DRC deck drew a sample of each level's windows; the others were not
  checked.
* The kit has no LVS deck with device extraction and no antenna rules.
* The SRAM has a typical view only, so timing through it is an estimate;
  the top's worst hold path at FF ends at an SRAM write data pin.
* The side-by-side proofs of the new structures (``make equal-old``) are not
  part of ``make signoff`` or CI; they were run once (run record "Formal
  comparison with release 1.0").
