Release 1.7
===========

Release 1.7 holds both pairs of release 1.6 with the configuration path
mended (run record "Configuration after resets").
We cloned the repository at commit 01ecb21 into a new folder beside the
locked limits and testbench, with an empty build folder, and ran
``make -j2 signoff`` there, with the run logs written outside the clone.
While it ran, the clone was pulled to commits 9f4c903 and bddd3ee, which
change only ``runs/signoff.csv`` (the tops' rows, from the working build's
runs of the same layouts), each before the record check of the top that it
concerns.
Commit 37c7aa6 holds the ``runs/signoff.csv`` that ``make record-figures``
wrote from that clone's four whole runs.
The clone was then pulled to 37c7aa6, and its ``make release`` was cut off
when the machine was replaced.

On the new machine, the clone at commit 37c7aa6, with an empty build folder
and its logs outside it, ran ``make -j2 signoff``, ``make release`` and
then ``make record-figures``, which left ``runs/signoff.csv`` unchanged, so
the whole runs on both machines gave the same figures.
All four DEF files equal the working build's and the first clone's byte for
byte (SHA-1 ce93542a... and 1daae076... for the tiles, as in release 1.6,
0c011e53... and 5758cdf5... for the new tops).
The lines below are those of the new machine's runs; the first clone's
``make -j2 signoff`` printed the same verdicts.

::

  make -j2 signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  FAIL hold cells 3052, more than 2385
  own checks: 11 passed, 1 failed
  SIGNOFF PASS force_tile_square: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  FAIL hold cells 2660, more than 2385
  own checks: 11 passed, 1 failed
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

On the first machine ``make -j2 signoff`` took 6,991 s (117 min).
On the new one it took 4,344 s (72 min), the layout steps about five
minutes of it, and ``make release`` took 4,114 s (69 min).
``make signoff`` exited with status 2 on both machines, from the own
check's failure; ``make release``, which runs no own check, exited with 0.
Both machines have 15 cores; the flow ran at four threads and sign-off at
eight.
CI (``.ci/run`` with an empty HOME in a fresh clone) passed 11 of 11 at
commit bddd3ee in 1,036 s, on the first machine.
On the new machine it passed 11 of 11 at commit e16e7a8, which holds this
record but for this sentence, in 922 s.

Misses:

* ``hold-cells-top`` fails at both tops (run record "Configuration after
  resets", Hold cells).
  Hold is met at every level alone and flat, in both modes.
* As in release 1.6: the cluster power aims, the 2:1 pair's flat setup aim
  of +30 ps (+27.6 ps) and cluster mean aim of 260 ps (260.6 ps), sampled
  DRC windows, the SRAM's typical-only view, no LVS device extraction or
  antenna rules, SOFTENING's sign bit (S1), the scan items K8 and K9, and
  the locked benches at 1.0 ns.

Worst paths of the tops
-----------------------

Sign-off's worst setup path at SS and worst hold path at FF of each top
alone, in the functional mode.
Both setup paths are column adders, as in release 1.6.

2:1 top, setup at SS (+36.1 ps):

::

  Startpoint: g_column[3].u_column.north_terms_q[80]$_DFF_P_
  Endpoint: g_column[3].u_column.sum[121]$_DFF_P_
                                          1.0148   data arrival time
                               -0.0234    1.0509   library setup time
                                          0.0361   slack (MET)

2:1 top, hold at FF (+5.5 ps), into an SRAM of the source buffer:

::

  Startpoint: u_source_buffer.write_bank_q$_DFF_P_
  Endpoint: u_source_buffer.u_list1_even.u_macro
                                          0.2172   data arrival time
                                0.0500    0.2116   library hold time
                                          0.0055   slack (MET)

Square top, setup at SS (+44.3 ps):

::

  Startpoint: g_column[2].u_column.north_terms_q[120]$_DFF_P_
  Endpoint: g_column[2].u_column.sum[162]$_DFF_P_
                                          0.9790   data arrival time
                               -0.0232    1.0232   library setup time
                                          0.0443   slack (MET)

Square top, hold at FF (+4.3 ps), within the result port:

::

  Startpoint: u_accumulator_bank.res_data[165]$_DFF_P_
  Endpoint: u_accumulator_bank.res_data[195]$_DFF_P_
                                          0.1924   data arrival time
                                0.0078    0.1881   library hold time
                                          0.0043   slack (MET)

Figures
-------

=========================================  ========================  ========================
figure                                     2:1 pair                  square derivative
=========================================  ========================  ========================
setup at SS, tile / top / flat             +33.2 / +36.1 / +27.6 ps  +32.7 / +44.3 / +32.2 ps
hold at FF, tile / top / flat              +12.1 / +5.5 / +5.5 ps    +12.5 / +4.3 / +4.3 ps
tile tree, cluster mean at SS              109.2 / 260.6 ps          111.8 / 244.3 ps
skew, tile / cluster flat                  13.2 / 44.7 ps            13.9 / 43.2 ps
static drop, tile / top                    0.49% / 1.27%             0.50% / 1.90% (VSS)
power at TT, tile / top / cluster          11.40 / 23.86 / 135.2 mW  11.57 / 23.68 / 136.6 mW
hold cells, tile / top                     648 / 3,052               637 / 2,660
SLVT share, tile / top                     5.8% / 4.7%               6.4% / 5.3%
scan chains shifted, latency               33 of 33, 40 cycles       33 of 33, 40 cycles
=========================================  ========================  ========================

The top's power is that of its own cells and the cluster's counts the
SRAMs once (``make power-classes`` on the clone's whole runs).
