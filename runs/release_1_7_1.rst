Release 1.7.1
=============

Release 1.7.1 holds both pairs of release 1.7 with their tops laid out
again by the mended clock tree stage (run record "Hold cells at the tops").
We cloned the repository at commit 3ce00d1 into a new folder beside the
locked limits and testbench, with an empty build folder and the run logs
outside the clone, and ran ``make -j2 signoff`` there.
The clone rebuilt every layout: the tiles' DEF files equal release 1.7's
byte for byte (SHA-1 ce93542a... and 1daae076...), and the tops' equal the
working build's (9b95e3a7... for top route 40, 77f13d8c... for square top
route 7).

Sign-off's record check holds each level's figures within 2% of
``runs/signoff.csv``, which still held release 1.7's tops.
While the clone's first levels were signed off, sign-off's placement,
routing, power, constrained, exceptions and slack checks ran on the working
build's tops, which equal the clone's, and commit d64bc73 wrote their
figures into the tops' rows (the power adds eight times the unchanged
tile's, as a whole run does; the bench and synthesis rows are unchanged
with the RTL).
The clone was pulled to d64bc73 at 02:31, while the 2:1 top's sign-off ran
(from 02:14) and before its record check; the square top's began after
that.
After ``make -j2 signoff``, ``make record-figures`` in the clone left
``runs/signoff.csv`` unchanged, so the whole runs gave the same figures.
The clone then ran ``make release``.

::

  make -j2 signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  hold cells 648, at most 678  ok
  hold cells 2055, at most 2385  ok
  own checks: 12 passed, 0 failed
  SIGNOFF PASS force_tile_square: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  hold cells 637, at most 678  ok
  hold cells 2314, at most 2385  ok
  own checks: 12 passed, 0 failed
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  manifest: 25 files in build/handoff/MANIFEST.tsv
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS
  SIGNOFF PASS force_tile_square: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  manifest: 25 files in build/handoff_square/MANIFEST.tsv
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

``make -j2 signoff`` took 5,002 s (83 min), the layout steps about six
minutes of it, and exited with 0.
``make release`` took 3,892 s (65 min) and exited with 0.
The tops' pictures in the README were then drawn in the clone by
``make pictures``; the tiles' pictures, whose DEF files are unchanged, are
left as committed.
The flow ran at four threads and sign-off at eight.
CI (``.ci/run`` with an empty HOME in a fresh clone) passed 11 of 11 at
commit 05e481d in 780 s; the later commits change only records and
documents.

Misses:

* As in release 1.7: the cluster power aims (137.1 and 137.9 mW), the
  clock network aims, the 2:1 cluster mean aim of 260 ps (264.9 ps) and the
  hold cell aim of 1,455, sampled DRC windows, the SRAM's typical-only view,
  no LVS device extraction or antenna rules, SOFTENING's sign bit (S1), the
  scan items K8 and K9, and the locked benches at 1.0 ns.
* The 2:1 pair's flat setup aim of +30 ps, missed in release 1.7 (+27.6
  ps), is met (+30.8 ps).

Worst paths of the tops
-----------------------

Sign-off's worst setup path at SS and worst hold path at FF of each top
alone, in the functional mode.
Both setup paths are column adders, as in release 1.7, and both hold paths
lie within the result port's registers.

2:1 top, setup at SS (+34.9 ps):

::

  Startpoint: g_column[3].u_column.south_terms_q[80]$_DFF_P_
  Endpoint: g_column[3].u_column.sum[121]$_DFF_P_
                                          1.0146   data arrival time
                               -0.0232    1.0495   library setup time
                                          0.0349   slack (MET)

2:1 top, hold at FF (+4.4 ps):

::

  Startpoint: u_accumulator_bank.g_bank[7].bank_q[97]$_DFF_P_
  Endpoint: u_accumulator_bank.res_data[36]$_DFF_P_
                                          0.2123   data arrival time
                                0.0079    0.2079   library hold time
                                          0.0044   slack (MET)

Square top, setup at SS (+44.5 ps):

::

  Startpoint: g_column[3].u_column.south_terms_q[0]$_DFF_P_
  Endpoint: g_column[3].u_column.sum[39]$_DFF_P_
                                          0.9824   data arrival time
                               -0.0233    1.0269   library setup time
                                          0.0445   slack (MET)

Square top, hold at FF (+4.0 ps):

::

  Startpoint: u_accumulator_bank.res_data[112]$_DFF_P_
  Endpoint: u_accumulator_bank.res_data[123]$_DFF_P_
                                          0.1948   data arrival time
                                0.0077    0.1908   library hold time
                                          0.0040   slack (MET)

Figures
-------

=========================================  ========================  ========================
figure                                     2:1 pair                  square derivative
=========================================  ========================  ========================
setup at SS, tile / top / flat             +33.2 / +34.9 / +30.8 ps  +32.7 / +44.5 / +32.2 ps
hold at FF, tile / top / flat              +12.1 / +4.4 / +4.4 ps    +12.5 / +4.0 / +4.0 ps
tile tree, cluster mean at SS              109.1 / 264.9 ps          112.0 / 244.8 ps
skew, tile / cluster flat                  13.2 / 42.5 ps            13.9 / 48.7 ps
static drop, tile / top                    0.49% / 1.27%             0.50% / 1.90% (VSS)
power at TT, tile / top / cluster          11.40 / 25.73 / 137.1 mW  11.57 / 25.03 / 137.9 mW
hold cells, tile / top                     648 / 2,055               637 / 2,314
SLVT share, tile / top                     5.8% / 6.1%               6.4% / 6.5%
scan chains shifted, latency               33 of 33, 40 cycles       33 of 33, 40 cycles
=========================================  ========================  ========================

The top's power is that of its own cells and the cluster's counts the
SRAMs once (``make power-classes`` on the clone's whole runs).
