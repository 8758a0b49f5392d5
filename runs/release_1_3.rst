Release 1.3
===========

Release 1.3 is the 1.2 GHz grade, ``clk`` at 833 ps, with release 1.2's
function (run record "Closure at 833 ps").
We cloned the repository at commit 91224a0 into a new folder beside the
locked limits and testbench, with an empty build folder, and built both
levels there (``make finish-tile views-tile finish-top views-top``).
Their DEF files equal the working build's byte for byte (SHA-1 85c2b638...
for the tile, 3b017834... for the top).
We then pulled commit 5ab5e5e, which adds only runs/signoff.csv, the script
that writes it and its make rule, so nothing was built again, and ran
``make signoff`` and then ``make release`` there, with the run logs written
outside the clone.

::

  make signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 9 passed, 0 failed
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

The manifest lists 25 views, each made at commit 5ab5e5e from a clean work
tree.
``lock`` ran and passed at both levels, and ``record`` found each figure
within 2% of ``runs/signoff.csv``, which came from runs of the working build
on the same layouts.
``make signoff`` took 2,289 s (38 min) and ``make release`` 2,176 s (36 min), on
15 cores with the flow at four threads and sign-off at eight.

Own checks
----------

::

  flat timing setup func  SS  WNS      38.3 ps  TNS         0.0 ps  0 failing endpoints
  flat timing hold  func  FF  WNS       6.5 ps  TNS         0.0 ps  0 failing endpoints
  clock clk      cluster     37274 registers  insertion  304.5 to  363.5 ps  skew  59.0 ps (at most 60.0)  ok
  SCAN PASS: 33 chains
  LATENCY PASS: 16 passes, each 40 cycles
  FOUR STATE PASS: 31 results, no unknown output after reset
  tile SLVT share                    11.6% of 15582 cells   at most 32%            ok
  top SLVT share                     5.5% of 33886 cells    at most 32%            ok

The coincident lists ran on both routed netlists under SOFTENING 1.0, zero,
and 1.0 with the sign bit set, and passed with a latency of 40 cycles.
The locked four-state testbench runs its clock at 1.0 ns.

Figures against release 1.2.1
-----------------------------

==========================  ==================  ==================
figure                      release 1.2.1       release 1.3
==========================  ==================  ==================
``clk`` period              1000 ps             833 ps
tile setup WNS, SS          +34.5 ps            +68.4 ps
tile hold WNS, FF           +12.4 ps            +12.0 ps
top setup WNS, SS           +130.6 ps           +44.3 ps
top hold WNS, FF            +8.8 ps             +6.5 ps
flat setup and hold         +26.2 ps, +8.8 ps   +38.3 ps, +6.5 ps
cluster clock skew, flat    52.7 ps             59.0 ps
port skew, top              27.0 ps             29.1 ps
tile outline                53.676 x 74.25 um   54.702 x 74.25 um
top outline                 366.498 x 188.73    370.116 x 188.73
die area                    69,169 um²          69,852 um²
tile power, workload, TT    9.28 mW             11.42 mW
top's own cells, TT         16.83 mW            21.36 mW
top power, sign-off         132.1 mW            161.68 mW
static drop, tile and top   0.43%, 1.11%        0.51%, 1.27%
tile hold cells             698                 827
top hold cells              4,367               6,162
SLVT share, tile and top    6.5%, 2.6%          11.6%, 5.5%
==========================  ==================  ==================

The speed grade study estimated 11.14 mW for the tile and 158.3 mW for the
top as sign-off counts it, scaled from release 1.2 with the frequency.
With the SRAMs counted once, by their model (20.19 mW), the cluster draws
132.9 mW: the top's own cells 21.36 mW and the eight tiles 91.33 mW.

Not run or not met
------------------

* The aim of a third of release 1.1's top hold cells (1,455) is not met:
  the top holds 6,162 (run record "Closure at 833 ps", Hold cells by cause).
* The cluster's flat clock skew keeps 1 ps to the plan's 60 ps.
* The DRC deck drew 36 of the tile's 48 windows and 145 of the top's 722;
  the others were not checked.
* The kit has no LVS deck with device extraction and no antenna rules.
* The SRAM has a typical view only, so timing through it is an estimate.
* ``make bench-targets`` (V = 4 and 8) and the locked four-state testbench
  run at 1.0 ns; no run of them at 833 ps was made.
* The side-by-side proofs (``make equal-old``) and the mutant proofs
  (``make mutant-proofs``) were not run again on release 1.3's RTL.
