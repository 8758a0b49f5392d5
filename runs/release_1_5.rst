Release 1.5
===========

Release 1.5 recovers the power of release 1.4's clock at 833 ps with release
1.4's period, function, RTL, latency, outline and port budgets (run record
"Clock power at 833 ps").
We cloned the repository at commit dd5c659 into a new folder beside the
locked limits and testbench, with an empty build folder, and ran
``make signoff`` and then ``make release`` there, with the run logs written
outside the clone.
Its DEF files equal the working build's byte for byte (SHA-1 ce93542a...
for the tile, 710edbe9... for the top).

::

  make signoff
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 12 passed, 0 failed
  make release
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  manifest: 25 files in build/handoff/MANIFEST.tsv
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

The manifest lists 25 views, each made at commit dd5c659 from a clean work
tree.

``lock`` ran and passed at both levels, and ``record`` found each figure
within 2% of ``runs/signoff.csv``, which came from the whole runs of the
working build on the same layouts.
``make signoff`` took 3,345 s (56 min) and ``make release`` 2,508 s
(42 min), on 15 cores with the flow at four threads and sign-off at
eight; CI ran beside both, so the times are longer than release 1.4's.
CI (``.ci/run`` with an empty HOME in a fresh clone) passed 10 of 10 at
commit 6d557cf (1,125 s) and at commit 0da7a7b (1,047 s); the commits after
dd5c659 change the records, the pictures and the power split's script, and
no flow file.

Worst paths
-----------

Sign-off's worst setup path at SS and worst hold path at FF of each level,
in the functional mode, from its timing reports (times in ns):

::

  tile, setup at SS
  Startpoint: seed_square_high_s11[0]$_DFF_P_
  Endpoint: seed_square_s12[22]$_DFF_P_
  Path Group: clk
                                          0.8724   data arrival time
                               -0.0300    0.9124   clock uncertainty
                                0.0156    0.9280   clock reconvergence pessimism
                               -0.0224    0.9056   library setup time
                                          0.9056   data required time
                                         -0.8724   data arrival time
                                          0.0332   slack (MET)
  tile, hold at FF
  Startpoint: force_exponent_sum_s21[32]$_DFF_P_
  Endpoint: force_exponent_sum_s21[31]$_DFF_P_
  Path Group: clk
                                          0.1007   data arrival time
                                0.0100    0.0946   clock uncertainty
                               -0.0133    0.0813   clock reconvergence pessimism
                                0.0073    0.0886   library hold time
                                          0.0886   data required time
                                         -0.1007   data arrival time
                                          0.0121   slack (MET)
  top, setup at SS
  Startpoint: u_pass_scheduler.slot[0]$_DFFE_PP_
  Endpoint: u_pass_scheduler.groups_ready[7]$_DFF_P_
  Path Group: clk
                                          0.9766   data arrival time
                               -0.0300    1.0333   clock uncertainty
                                0.0049    1.0382   clock reconvergence pessimism
                               -0.0262    1.0120   library setup time
                                          1.0120   data required time
                                         -0.9766   data arrival time
                                          0.0354   slack (MET)
  top, hold at FF
  Startpoint: u_accumulator_bank.res_data[59]$_DFF_P_
  Endpoint: u_accumulator_bank.res_data[62]$_DFF_P_
  Path Group: clk
                                          0.2141   data arrival time
                                0.0100    0.2274   clock uncertainty
                               -0.0268    0.2006   clock reconvergence pessimism
                                0.0078    0.2084   library hold time
                                          0.2084   data required time
                                         -0.2141   data arrival time
                                          0.0057   slack (MET)
  flat, setup at SS (make flat-timing, times in ps)
  Startpoint: tgt_valid (input port clocked by clk)
  Endpoint: u_target_buffer.write_entry[4]$_DFFE_PP_
  Path Group: clk
                        288.7  288.7   clock network delay (propagated)
                              1001.3   data arrival time
                        243.7 1076.7   clock network delay (propagated)
                        -30.0 1046.7   clock uncertainty
                          0.0 1046.7   clock reconvergence pessimism
                        -24.3 1022.3   library setup time
                              1022.3   data required time
                              -1001.3   data arrival time
                                21.0   slack (MET)
  flat, hold at FF (make flat-timing, times in ps)
  Startpoint: u_accumulator_bank.res_data[59]$_DFF_P_
  Endpoint: u_accumulator_bank.res_data[62]$_DFF_P_
  Path Group: clk
                        186.5  186.5   clock network delay (propagated)
                               214.2   data arrival time
                        217.4  217.4   clock network delay (propagated)
                         10.0  227.4   clock uncertainty
                        -26.8  200.6   clock reconvergence pessimism
                          7.8  208.4   library hold time
                               208.4   data required time
                              -214.2   data arrival time
                                 5.7   slack (MET)

The top's reports list the groups of ``set_max_delay`` paths first, and the
path above is the worst of the ``clk`` group (the bounded paths keep at least
+315.5 ps).
The flat cluster's worst setup path is a stream input whose budget counts
from the cluster's mean arrival, while its register sits on the SRAM zone's
early tap (constraints notes, Repair margins); it keeps +21.0 ps against our
aim of +30 ps.
Both levels alone keep the aim.
In the shift mode the flat cluster keeps +661.3 ps of setup at SS and
+5.7 ps of hold at FF.

Own checks
----------

The own checks now include ``make hold-cells-tile`` and ``make
hold-cells-top``, and ``make clock-budget`` and ``make clock-report`` fail on
the release's bounds.

::

  flat timing setup func  SS  WNS      21.0 ps  TNS         0.0 ps  0 failing endpoints
  flat timing hold  func  FF  WNS       5.7 ps  TNS         0.0 ps  0 failing endpoints
  clock clk      cluster     37274 registers  insertion  239.0 to  283.7 ps  skew  44.7 ps (at most 50.0)  ok
  summary bound tile tree, pin to registers     mean  109.1 ps, at most 120.0: ok
  summary bound cluster mean register arrival   mean  266.8 ps, at most 270.0: ok
  hold cells 648, at most 678  ok
  hold cells 2175, at most 2385  ok
  SCAN PASS: 33 chains
  LATENCY PASS: 16 passes, each 40 cycles
  tile SLVT share                    5.8% of 15054 cells    at most 32%            ok
  top SLVT share                     4.9% of 30435 cells    at most 32%            ok

Each tile's skew is 13.2 ps against the bound of 20 ps.
The coincident lists ran on both routed netlists under SOFTENING 1.0, zero,
and 1.0 with the sign bit set, and passed with a latency of 40 cycles.
The locked four-state testbench runs its clock at 1.0 ns.

Figures against release 1.4
---------------------------

================================  ==============  ==============
figure                            release 1.4     release 1.5
================================  ==============  ==============
tile setup at SS / hold at FF     +67.5 / +12.9   +33.2 / +12.1
top setup at SS / hold at FF      +43.0 / +4.8    +35.4 / +5.7
flat setup at SS / hold at FF     +42.6 / +4.8    +21.0 / +5.7
tile power at TT                  12.04 mW        11.40 mW
top power, sign-off's figure      170.62 mW       164.16 mW
cluster power, SRAMs once         141.8 mW        135.4 mW
clock network, tile / top         2.13 / 8.44 mW  1.66 / 7.16 mW
static IR drop, tile / top        0.44 / 1.34%    0.49 / 1.27%
SLVT share, tile / top            21.8 / 9.1%     5.8 / 4.9%
hold cells, tile / top            678 / 2,385     648 / 2,175
cluster mean insertion at SS      264.0 ps        266.8 ps
skew, tile / cluster, flat        14.7 / 42.1 ps  13.2 / 44.7 ps
tile cell area                    2,514 um²       2,474 um²
top cell area                     6,304 um²       6,177 um²
================================  ==============  ==============

Left out, as in release 1.4: DRC windows are sampled (36 of the tile's 48,
145 of the top's 722), the SRAM has a typical view only, no LVS device
extraction and no antenna rules, and SOFTENING's sign bit reads back as
written (design review S1).
