Release 1.6
===========

Release 1.6 holds release 1.5's 2:1 pair and the square derivative of the
same cluster (run record "Square derivative").
We cloned the repository at commit 711e35a into a new folder beside the
locked limits and testbench, with an empty build folder, and ran
``make -j2 signoff`` and then ``make release`` there, with the run logs
written outside the clone.
While the make built both pairs and signed off the 2:1 pair, the clone was
pulled to commit c867bf4.
The pulled commits (059119c, 695e4ad, c867bf4) change the derivative's top
settings (its column taps' lead and tree bound) and ``runs/signoff.csv``,
and no file that the 2:1 pair reads, so the make built the derivative's top
again from them before its sign-off.
All four DEF files equal the working build's byte for byte (SHA-1
ce93542a... and 710edbe9... for release 1.5's tile and top, 1daae076...
and b7cbc41f... for the square tile and top).

::

  make -j2 signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 12 passed, 0 failed
  SIGNOFF PASS force_tile_square: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc_square: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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

Each manifest lists 25 views, each made at commit c867bf4 from a clean work
tree.

``lock`` ran and passed at all four levels, and ``record`` found each figure
within 2% of ``runs/signoff.csv``.
The released pair's rows came from release 1.5's whole runs, the square
tile's from its whole run in the working build, and the square top's from a
run of the checks that give the record's figures on the same layout in the
working build.
``make signoff`` took 6,584 s (110 min) for both pairs and ``make release``
4,972 s (83 min), on 15 cores with the flow at four threads and sign-off at
eight; CI ran beside both for part of the time.
CI (``.ci/run`` with an empty HOME in a fresh clone) passed 11 of 11 at
commit 059119c (1,107 s), 20439f8 (1,038 s) and f196f86 (1,018 s).
The floorplan check of commit f196f86, whose scan walk goes deeper than the
clone's, passes on both pairs' placed DEF files, which equal the clone's
byte for byte; the clone's own checks do not include it.

Worst paths of the derivative
-----------------------------

Sign-off's worst setup path at SS and worst hold path at FF of each
derivative level alone, in the functional mode, and the flat cluster's from
``make PAIR=square flat-timing``, all with sign-off's parasitics.

Square tile, setup at SS (+32.7 ps), inside the stage 5 to 6 squaring:

::

  Startpoint: square_high_s5[36]$_DFF_P_
  Endpoint: square_exponent_s6[19]$_DFF_P_
                                          0.8898   data arrival time
                               -0.0164    0.9225   library setup time
                                          0.0327   slack (MET)

Square tile, hold at FF (+12.5 ps), within the line buffer:

::

  Startpoint: u_line_buffer.g_entry[10].value[20]$_DFF_P_
  Endpoint: u_line_buffer.g_entry[10].value[23]$_DFF_P_
                                          0.1038   data arrival time
                                0.0069    0.0914   library hold time
                                          0.0125   slack (MET)

Square top, setup at SS (+44.2 ps), a column adder of column 1:

::

  Startpoint: g_column[1].u_column.north_terms_q[120]$_DFF_P_
  Endpoint: g_column[1].u_column.sum[162]$_DFF_P_
                                          0.9730   data arrival time
                               -0.0233    1.0172   library setup time
                                          0.0442   slack (MET)

Square top, hold at FF (+4.5 ps), into an SRAM's write data:

::

  Startpoint: u_target_buffer.write_data_q[79]$_DFF_P_
  Endpoint: u_target_buffer.u_odd.u_macro
                                          0.2030   data arrival time
                                0.0500    0.1985   library hold time
                                          0.0045   slack (MET)

Flat cluster, setup at SS (+32.2 ps), the tile's own worst path in tile
n0, which keeps its figure flat:

::

  Startpoint: u_tile_n0/square_high_s5[36]$_DFF_P_
  Endpoint: u_tile_n0/square_exponent_s6[19]$_DFF_P_
                        268.8  268.8   clock network delay (propagated)
                              1010.9   data arrival time
                        223.5 1056.5   clock network delay (propagated)
                        -16.4 1043.1   library setup time
                                32.2   slack (MET)

Flat cluster, hold at FF (+4.4 ps), the same SRAM input as the top alone:

::

  Startpoint: u_target_buffer.write_data_q[79]$_DFF_P_
  Endpoint: u_target_buffer.u_odd.u_macro
                        137.6  137.6   clock network delay (propagated)
                               202.9   data arrival time
                        141.2  141.2   clock network delay (propagated)
                         50.0  198.5   library hold time
                                 4.4   slack (MET)

The SRAM has a typical timing view only, so the hold figure into it is an
estimate under the SDC's derate.
The stream inputs, the flat cluster's worst paths on the derivative's first
layout (+17.4 ps), now keep more than +32.2 ps.

Figures of the derivative
-------------------------

=========================================  ========================
figure                                     square tile and top
=========================================  ========================
setup at SS, tile / top / flat             +32.7 / +44.2 / +32.2 ps
hold at FF, tile / top / flat              +12.5 / +4.5 / +4.4 ps
tile tree, cluster mean at SS              112.0 / 243.4 ps
skew, tile / cluster flat                  13.9 / 49.0 ps
static drop, tile / top                    0.50% / 1.90% (VSS)
power at TT, tile / top's sign-off figure  11.57 / 165.94 mW
hold cells, tile / top                     637 / 1,834
SLVT share, tile / top                     6.4% / 5.5%
scan chains shifted, latency               33 of 33, 40 cycles
=========================================  ========================

The released pair's figures are release 1.5's (run record "Release 1.5").
