Release 1.4
===========

Release 1.4 rebuilds the clock of both levels at 833 ps with release 1.3's
period, function, RTL, latency and outline (run record "Clock distribution
and hold at 833 ps").
We cloned the repository at commit bcb1025 into a new folder beside the
locked limits and testbench, with an empty build folder, and ran
``make signoff`` and then ``make release`` there, with the run logs written
outside the clone.
Its DEF files equal the working build's byte for byte (SHA-1 2f2fc5b9...
for the tile, 38a24271... for the top).

::

  make signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 10 passed, 0 failed
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

The manifest lists 25 views, each made at commit bcb1025 from a
clean work tree.
``lock`` ran and passed at both levels, and ``record`` found each figure
within 2% of ``runs/signoff.csv``, which came from the whole runs of the
working build on the same layouts.
``make signoff`` took 2,931 s (49 min) and ``make release``
2,381 s (40 min), on 15 cores with the flow at four threads and
sign-off at eight.

Own checks
----------

The own checks now include ``make clock-budget``, whose aims print
"within" or "over" and do not fail it; the cluster's mean misses its aim by
4.0 ps.

::

  flat timing setup func  SS  WNS      42.6 ps  TNS         0.0 ps  0 failing endpoints
  flat timing hold  func  FF  WNS       4.8 ps  TNS         0.0 ps  0 failing endpoints
  clock clk      cluster     37274 registers  insertion  237.9 to  279.9 ps  skew  42.1 ps (at most 60.0)  ok
  summary target tile tree, pin to registers    mean  105.6 ps (late  115.7), at most 120: within
  summary target cluster mean register arrival  mean  264.0 ps (late  285.9), at most 260: over
  SCAN PASS: 33 chains
  LATENCY PASS: 16 passes, each 40 cycles
  FOUR STATE PASS: 31 results, no unknown output after reset
  tile SLVT share                    21.8% of 15255 cells   at most 32%            ok
  top SLVT share                     9.1% of 30969 cells    at most 32%            ok

The coincident lists ran on both routed netlists under SOFTENING 1.0, zero,
and 1.0 with the sign bit set, and passed with a latency of 40 cycles.
The locked four-state testbench runs its clock at 1.0 ns.
``make port-budget`` on the same pair found every tile input group's
earliest arrival at FF at or above its minimum input delay (``src_*`` 3.3 ps
after the mean against 0, ``rst_n`` 18.7 against 5, ``tgt_*`` 16.2 against
6, ``pass_start`` 31.6 against 8, ``cfg_*`` 19.6 against 2).

Figures against release 1.3
---------------------------

==========================  ==================  ==================
figure                      release 1.3         release 1.4
==========================  ==================  ==================
tile setup WNS, SS          +68.4 ps            +67.5 ps
tile hold WNS, FF           +12.0 ps            +12.9 ps
top setup WNS, SS           +44.3 ps            +43.0 ps
top hold WNS, FF            +6.5 ps             +4.8 ps
flat setup and hold         +38.3 ps, +6.5 ps   +42.6 ps, +4.8 ps
cluster clock skew, flat    59.0 ps             42.1 ps
tile clock skew, flat       22.8 ps             14.7 ps
cluster mean insertion, SS  339.5 ps            264.0 ps
tile tree, SS               158.9 ps            105.6 ps
port skew, top              29.1 ps             20.9 ps
tile power, workload, TT    11.42 mW            12.04 mW
top's own cells, TT         21.36 mW            25.29 mW
top power, sign-off         161.68 mW           170.62 mW
static drop, tile and top   0.51%, 1.27%        0.44%, 1.34%
tile hold cells             827                 678
top hold cells              6,162               2,385
SLVT share, tile and top    11.6%, 5.5%         21.8%, 9.1%
==========================  ==================  ==================

The outline (370.116 x 188.730 um, tile 54.702 x 74.25 um) and the pins
are release 1.3's.

The main build rebuilt both levels from their first layout stage at commit
2dbb01a, after the trunk's layer setting moved into the layout hooks, and
again at commit c269b7a, after the clock gate script shared one procedure,
and both times their DEF files equal these byte for byte.
CI (``.ci/run``, an empty home folder, a fresh clone of commit bf47c49)
passed 10 of 10 in 17 min.
