Speed grade study
=================

The next release raises the compute clock as a new speed grade.
We timed the layouts that release 1.2 signed off, the ECO'd tile (tile ECO 1)
and the top of top route 11, at SS with ``clk`` at 909, 833 and 800 ps, and
at 1000 ps as the reference, to set that grade's period and the changes it
needs.
Nothing was optimized and no layout, RTL or constraint changed.
The study's make rules and scripts (``make speed-study``,
``make speed-study-synthesis``) were taken out of main when release 1.3
moved the cluster to 833 ps; they run from commit a4ce080, with release 1.2's
build beside them.

Runs
----

=====================================  =========  ========================================================
run                                    commit     command
=====================================  =========  ========================================================
speed study                            af1ef78    ``make speed-study`` (35 s, 4 threads)
speed study, sign-off's parasitics     af1ef78    ``make speed-study SPEED_DIR=build/speed_study/signoff_parasitics``
                                                  ``SPEED_TILE_SPEF=build/signoff_force_tile_eco/parasitics/SS.spef``
                                                  ``SPEED_TOP_SPEF=build/signoff_hambo_fpc_eco/parasitics/SS.spef``
synthesis probe                        742d388    ``make speed-study-synthesis`` (18 s)
speed study, clean clone               d75f787    ``make speed-study`` (33 s) in a clone whose build began empty and was
                                                  built by ``make signoff`` and ``make release`` (run record "Release
                                                  1.2.1"); its summary equals the speed study's byte for byte
=====================================  =========  ========================================================

Every figure below is from the speed study unless the table names another
run.
The stage reads three databases:

* the ECO'd tile, ``build/eco/force_tile/force_tile.odb``, with the SPEF
  that its ECO stage extracted;
* the top of top route 11, ``build/hambo_fpc/final/hambo_fpc.odb``, with the
  ECO'd tile's slow Liberty and the SPEF that the top's views stage
  extracted at SS;
* the flat cluster, both routed netlists linked with each its own SPEF, as
  the flat timing check links them (``scripts/flat_design.tcl``), with the
  ECO'd tile's netlist and SPEF.

Clocks are propagated on the extracted wires.
The SDC is read as it is, after the SPEF, so the port budgets count from the
built tree's mean arrival as in sign-off.
``clk`` is then created again on the same name and port at each period.
Uncertainty (30 ps), the 5% derates on cells and nets, the 10% on the SRAMs,
``ring_clk``, the scan budgets and every port budget stay as the SDC sets
them, in absolute picoseconds.
The bounds of the crossings and the reset paths (``set_max_delay 1000``) also
stay at 1000 ps.
The shift mode was not timed, because its 10 ns clock does not change.

Each group's worst path is taken once more with the clock network underated
(``set_timing_derate -clock`` at 1.0), and the slack it gains is the
"derate" column below, the cost of the clock tree's derates after CRPR.
Cell delay runs from the launch clock pin, clock to output included.
Skew is the capture clock's early arrival less the launch clock's late
arrival, as the timer uses them.
A tile register belongs to the stage whose clock gate clocks it.
Stage 1's data inputs come from the ports, so its row holds only a scan
path, and its real paths are the "spine inputs".

The new clock keeps the constraints
-----------------------------------

At 1000 ps the reports after ``create_clock`` equal those of the SDC as read,
line for line, at every level, for the five worst paths of each path group,
the three worst from the inputs and to the outputs, and the worst from and to
the SRAMs.
Across the periods every group's worst path moved by exactly the change of
period, or not at all where the path is bounded or on ``ring_clk``.
Nothing had to be set again.
From ``build/speed_study/summary.txt``::

  tile: constraints kept: the reports at 1000 ps equal those of the SDC as read
  tile: the slack of 96 group paths moved with their clock, largest deviation 0.00 ps
  top: the slack of 50 group paths moved with their clock, largest deviation 0.00 ps
  flat: the slack of 131 group paths moved with their clock, largest deviation 0.00 ps

and ``build/speed_study/top/833/clocks.rpt``::

  clk                     833.00        0.00    416.50
  ring_clk              20000.00        0.00  10000.00
  propagated: {clk 833.000000 1} {ring_clk 20000.000000 1}

Slack by level and period
-------------------------

Speed study at af1ef78, and in the last column the run with sign-off's
parasitics at af1ef78:

=====  ======  ========  ==========  =======  ==========================
level  period  WNS (ps)  TNS (ps)    failing  WNS, sign-off's parasitics
=====  ======  ========  ==========  =======  ==========================
tile   1000    +29.0     0           0        +31.9
tile   909     −62.0     −3,447.5    133      −59.1
tile   833     −138.0    −24,190.2   434      −135.1
tile   800     −171.0    −40,452.2   556      −168.1
top    1000    +122.4    0           0        +129.2
top    909     +31.4     0           0        +38.2
top    833     −44.6     −681.6      40       −37.8
top    800     −77.6     −2,739.4    97       −70.8
flat   1000    +21.7     0           0        +26.2
flat   909     −69.3     −27,619.6   1,064    −64.8
flat   833     −145.3    −194,229.8  3,511    −140.8
flat   800     −178.3    −326,340.7  4,547    −173.8
=====  ======  ========  ==========  =======  ==========================

"failing" counts endpoints, out of 6,720 in the tile, 26,101 at the top and
76,493 flat.
The flow's extraction reads 2.9 to 6.8 ps more pessimistic than sign-off's,
which sets its own via resistances before it extracts.
With sign-off's parasitics the study gives the flat +26.2 ps of the release
record exactly, and the tile and top within 2.6 and 1.4 ps of sign-off's
+34.5 and +130.6 ps, a difference between sign-off's timer session and this
one that we did not trace.

As built, the top keeps 30 ps down to 908 ps (901 ps with sign-off's
parasitics), set by the column adder.
The tile keeps 30 ps at no period below 1001 ps and the flat cluster at none
below 1008 ps, because 16 of the 24 tile stages were closed with 29 to
64 ps at 1.0 GHz.

Tile stages
-----------

Worst slack of each stage (ps) and failing endpoints at 909, 833 and 800 ps,
speed study at af1ef78 (``build/speed_study/tile/groups.tsv``):

============  ======  ======  ======  ======  ==========
stage         1000    909     833     800     failing
============  ======  ======  ======  ======  ==========
1             +797.4  +706.4  +630.4  +597.4  0, 0, 0
2             +36.9   −54.1   −130.1  −163.1  16, 90, 96
3             +171.7  +80.7   +4.7    −28.3   0, 0, 38
4             +358.9  +267.9  +191.9  +158.9  0, 0, 0
5             +54.5   −36.5   −112.5  −145.5  12, 27, 30
6             +35.6   −55.4   −131.4  −164.4  13, 32, 38
7             +119.4  +28.4   −47.6   −80.6   0, 48, 48
8             +190.8  +99.8   +23.8   −9.2    0, 0, 3
9             +49.9   −41.1   −117.1  −150.1  3, 24, 24
10            +150.0  +59.0   −17.0   −50.0   0, 1, 2
11            +64.0   −27.0   −103.0  −136.0  3, 9, 10
12            +149.5  +58.5   −17.5   −50.5   0, 2, 2
13            +37.7   −53.3   −129.3  −162.3  6, 27, 33
14            +57.3   −33.7   −109.7  −142.7  5, 8, 9
15            +50.5   −40.5   −116.5  −149.5  6, 12, 18
16            +51.2   −39.8   −115.8  −148.8  5, 18, 22
17            +35.0   −56.0   −132.0  −165.0  11, 20, 24
18            +38.8   −52.2   −128.2  −161.2  8, 19, 27
19            +36.1   −54.9   −130.9  −163.9  4, 9, 12
20            +52.4   −38.6   −114.6  −147.6  8, 10, 14
21            +52.9   −38.1   −114.1  −147.1  8, 22, 33
22            +51.3   −39.7   −115.7  −148.7  13, 29, 33
23            +201.2  +110.2  +34.2   +1.2    0, 0, 0
24            +29.0   −62.0   −138.0  −171.0  12, 27, 40
spine inputs  +413.9  +322.9  +246.9  +213.9  0, 0, 0
term outputs  +477.1  +386.1  +310.1  +277.1  0, 0, 0
============  ======  ======  ======  ======  ==========

The worst path of each stage is the same at every period.
Delays in ps, with the two most frequent cells on the path:

=====  ================================  ============================  =====  =====  ====  =====  ======  ==============
stage  from                              to                            depth  cell   wire  skew   derate  most cells
=====  ================================  ============================  =====  =====  ====  =====  ======  ==============
1      ``term_ax[32]``                   ``source_position_q[51]/SI``  1      130.9  2.2   −28.7  11.0    HB1:1
2      ``source_position_q[64]``         ``difference_magnitude_s2``   25     879.8  2.0   −37.9  10.7    FA:10 AO21:4
3      ``difference_magnitude_s2[63]``   ``difference_rounding_s3``    16     757.7  5.9   −28.9  10.5    INV:4 AO21:3
4      ``difference_rounding_s3[2]``     ``delta_exponent_s4``         15     577.7  3.0   −30.3  8.0     OR2:6 OR3:4
5      ``delta_mantissa_s4[8]``          ``square_high_s5``            22     873.2  2.4   −31.1  8.0     FA:14 INV:4
6      ``square_low_s5[39]``             ``square_exponent_s6``        28     888.0  4.1   −34.3  7.7     OR2:6 OA21:3
7      ``square_mantissa_s6[23]``        ``square_aligned_s7``         23     809.7  2.5   −29.3  7.5     INV:4 AND2:3
8      ``softening_q[11]``               ``addend_s8``                 17     737.8  5.1   −28.4  10.9    FA:5 INV:2
9      ``addend_s8[48]``                 ``sum_exponent_s9``           25     880.9  2.3   −27.6  11.2    FA:10 INV:6
10     ``sum_rounding_s9[2]``            ``seed_s10``                  18     769.5  3.5   −38.9  7.6     OR2:5 OR3:3
11     ``seed_s10[4]``                   ``seed_square_high_s11``      21     863.6  2.0   −31.9  7.1     FA:13 INV:5
12     ``seed_square_high_s11[0]``       ``seed_square_s12``           27     789.6  1.5   −21.8  7.3     FA:11 INV:10
13     ``u_sum_mantissa_delay`` stage 1  ``newton_low_s13``            27     885.2  3.0   −35.3  7.7     FA:12 INV:5
14     ``newton_high_s13[1]``            ``factor_s14``                33     869.1  2.4   −32.7  7.5     FA:8 INV:6
15     ``u_seed_delay`` stage 3          ``refined_high_s15``          19     876.3  3.5   −25.5  10.9    FA:7 INV:3
16     ``refined_high_s15[0]``           ``root_exponent_s16``         28     881.5  3.1   −34.1  7.8     AND2:6 FA:5
17     ``root_mantissa_s16[8]``          ``root_square_high_s17``      25     881.5  4.0   −35.2  7.3     FA:16 INV:6
18     ``mass_root_high_s17[0]``         ``mass_root_exponent_s18``    28     892.3  3.2   −27.7  7.5     FA:4 OR3:3
19     ``root_square_mantissa_s18[2]``   ``weight_low_s19``            22     888.5  2.7   −35.0  7.4     FA:13 INV:6
20     ``weight_high_s19[0]``            ``weight_exponent_s20``       30     881.0  4.0   −24.8  7.4     FA:5 AND3:5
21     ``delta_mantissa_s20[14]``        ``force_low_s21``             22     870.9  3.5   −28.9  11.0    FA:13 INV:4
22     ``force_high_s21[0]``             ``term_exponent_s22``         27     877.0  3.5   −36.6  7.7     FA:4 OR3:4
23     ``scale_pot_q[0]``                ``term_magnitude_s23``        17     723.9  5.1   −30.7  7.8     FA:10 INV:4
24     ``term_negative_s23[3]``          ``term_pot[39]``              29     902.9  4.2   −29.9  7.8     AND2:15 AND3:8
=====  ================================  ============================  =====  =====  ====  =====  ======  ==============

Wires are short inside the tile (1.5 to 5.9 ps a path), and the skew and the
derates are much the same in every stage, so the misses lie in the logic.
The failing stages are ripple structures.
Stages 2, 5, 9, 11 to 15, 17, 19, 21 and 23 run through 7 to 16 full adders
each, stages 4, 6, 10, 18, 20 and 22 through chains of OR and AND gates, and
stage 24 through 23 AND gates, the carry of the 40-bit rounding increment
(``build/speed_study/tile/909/groups.rpt``)::

      5   62.2  240.3 ^ term_negative_s23[3]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     37   63.2  303.5 ^ rebuffer116/Y (BUFx3_ASAP7_75t_L)
      2   63.7  367.2 ^ _15520_/Y (AO332x1_ASAP7_75t_L)
      ...
      3   27.8  924.1 ^ _15570_/Y (AND3x1_ASAP7_75t_SL)
      3   22.6  946.7 ^ _15573_/Y (AND2x2_ASAP7_75t_SL)
      ...
         -30.0 1027.2   clock uncertainty
          14.6 1041.8   clock reconvergence pessimism
         -18.7 1023.1   library setup time
               -62.0   slack (VIOLATED)

Top groups
----------

Speed study at af1ef78 (``build/speed_study/top/groups.tsv``), slack in ps
and failing endpoints at 909, 833 and 800 ps, then each group's worst path:

====================  ======  ======  ======  ======  =========
group                 1000    909     833     800     failing
====================  ======  ======  ======  ======  =========
SRAM read             +328.8  +237.8  +161.8  +128.8  0, 0, 0
SRAM write            +324.5  +233.5  +157.5  +124.5  0, 0, 0
feeder and broadcast  +158.1  +67.1   −8.9    −41.9   0, 2, 4
tile inputs           +453.6  +362.6  +286.6  +253.6  0, 0, 0
tile terms            +738.0  +647.0  +571.0  +538.0  0, 0, 0
column adder          +122.4  +31.4   −44.6   −77.6   0, 18, 39
adder tree            +128.0  +37.0   −39.0   −72.0   0, 11, 21
accumulators          +140.4  +49.4   −26.6   −59.6   0, 4, 9
result port           +154.4  +63.4   −12.6   −45.6   0, 5, 24
stream ports          +202.6  +111.6  +35.6   +2.6    0, 0, 0
scan ports            +210.1  +119.1  +43.1   +10.1   0, 0, 0
tile scan             +213.0  +122.0  +46.0   +13.0   0, 0, 0
crossings             +802.7  +802.7  +802.7  +802.7  0, 0, 0
reset ports           +156.2  +156.2  +156.2  +611.4  0, 0, 0
====================  ======  ======  ======  ======  =========

====================  ======================================  ==============================================  =====  =====  ====  ======  ======  ============
group                 from                                    to                                              depth  cell   wire  skew    derate  most cells
====================  ======================================  ==============================================  =====  =====  ====  ======  ======  ============
SRAM read             ``u_target_buffer.u_even`` SRAM         ``u_target_broadcast.g_shadow[1]`` gate         3      370.9  19.6  −217.0  12.9    INV:1 AND2:1
SRAM write            ``u_target_buffer.load_enable_q``       ``u_target_buffer.u_even`` SRAM ``addr_in[5]``  5      587.0  28.2  −11.1   15.8    HB4:2 BUF:1
feeder and broadcast  ``u_pass_scheduler.pass_list``          ``u_pass_scheduler.groups_ready[7]``            18     776.1  3.0   −49.5   4.3     FA:8 INV:4
tile inputs           ``g_column[3].u_column.src_load``       ``u_tile_s3/src_load``                          1      229.1  12.3  −183.2  13.6    INV:1
tile terms            ``u_tile_s1/term_pot[30]``              ``g_column[1].u_column.south_terms_q``          0      329.3  1.1   +104.3  10.4    none
column adder          ``g_column[2].u_column.north_terms_q``  ``g_column[2].u_column.sum[162]``               22     804.5  4.5   −46.7   9.9     FA:8 INV:7
adder tree            ``g_column[1].u_column.sum[123]``       ``u_reduction_tree.g_pair[0].pair_sum_q``       20     791.0  3.6   −45.6   17.2    FA:6 INV:5
accumulators          ``u_reduction_tree.total[91]``          ``u_accumulator_bank.sum_q[146]``               19     762.1  6.2   −53.4   15.6    INV:5 FA:5
result port           ``u_accumulator_bank.res_data[127]``    ``res_data[127]``                               2      276.0  15.6  n/a     15.1    INV:1 BUF:1
stream ports          ``tgt_valid``                           ``u_target_buffer.write_entry[9]``              7      292.7  10.5  n/a     31.9    AND2:3 BUF:1
crossings             ``u_status_crossing.hold_q[1]``         ``u_status_crossing.ring_pass_count[1]``        2      65.1   0.5   n/a     0.0     INV:1 AO32:1
====================  ======================================  ==============================================  =====  =====  ====  ======  ======  ============

The tile's paths at the top run through its Liberty model, so "tile terms"
has no cell between the model and the column register.
At 800 ps the reset group's worst path becomes ``rst_n`` to the
synchronizer, because the clocked paths from registers to the ready outputs
then bind those outputs.

The column adder, the tree and the accumulators fail at 833 ps on ripple
carries of 5 to 8 full adders after a string of AO221 and OA332 gates
(``build/speed_study/top/833/groups.rpt``)::

      4  114.3  457.3 v g_column[2].u_column.north_terms_q[137]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...
      1   42.8  766.1 v _39305_/Y (AO221x1_ASAP7_75t_L)
      1   32.7  798.8 ^ _39306_/CON (FAx1_ASAP7_75t_L)
      1   14.0  812.8 v _39307_/Y (INVx2_ASAP7_75t_L)
      ...
               -44.6   slack (VIOLATED)

The result port fails at 833 ps in three cells that drive the wire to the
east edge, 290 ps in all for a depth of 2::

      2  130.6  469.4 ^ u_accumulator_bank.res_data[127]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      1   74.0  543.3 v _28411_/Y (INVx2_ASAP7_75t_L)
      1   86.0  629.4 v port_buffer11247/Y (BUFx4_ASAP7_75t_L)
               630.3   data arrival time

Flat cluster
------------

The flat run (speed study at af1ef78, ``build/speed_study/flat/groups.tsv``)
gives each tile stage its worst path over the eight copies.
Every tile stage but stage 2 has the same slack and path as the tile alone,
with a longer clock path on both sides that CRPR takes back (skew −43.6 to
−60.6 ps, CRPR 30.8 to 38.5 ps).
Stage 2 is 15.2 ps worse flat, in tile n2.
Two gates late on its path, ``_20260_`` and ``_20262_``, take 7.5 and 7.3 ps
more than in the tile alone, which points to a slower slew from the top's
wires into that copy's source pins.
The other tile stages are as in the tile alone, with 8 to 384 failing
endpoints each over the eight copies.

====================  ======  ======  ======  ======  =============
group                 1000    909     833     800     failing
====================  ======  ======  ======  ======  =============
stage 2 (tile n2)     +21.7   −69.3   −145.3  −178.3  128, 720, 768
stage 24 (tile n1)    +29.0   −62.0   −138.0  −171.0  96, 216, 320
stage 17 (tile n0)    +35.0   −56.0   −132.0  −165.0  88, 160, 192
tile inputs           +453.6  +362.6  +286.6  +253.6  0, 0, 0
tile terms            +738.3  +647.3  +571.3  +538.3  0, 0, 0
column adder          +122.4  +31.4   −44.6   −77.6   0, 18, 39
adder tree            +128.0  +37.0   −39.0   −72.0   0, 11, 21
accumulators          +140.4  +49.4   −26.6   −59.6   0, 4, 9
feeder and broadcast  +158.1  +67.1   −8.9    −41.9   0, 2, 4
result port           +157.6  +66.6   −9.4    −42.4   0, 4, 22
stream ports          +190.8  +99.8   +23.8   −9.2    0, 0, 4
SRAM read             +328.8  +237.8  +161.8  +128.8  0, 0, 0
SRAM write            +324.5  +233.5  +157.5  +124.5  0, 0, 0
crossings             +802.7  +802.7  +802.7  +802.7  0, 0, 0
====================  ======  ======  ======  ======  =============

The spine transport that the tile's 300 ps port budgets stand for keeps 287
and 571 ps at 833 ps flat (tile inputs, tile terms).
The flat stream ports read 12 ps less than the top alone because the flat
SDC takes the cluster's mean arrival, mostly tile registers, as the
reference of the port budgets, 355.5 ps against the top's 343.7 ps.
The top's own figure is the one that sign-off judges.

Clock insertion and derates
---------------------------

Mean arrival of ``clk`` at SS in ps, nominal with the clock network
underated, and early and late as the timer uses them (speed study at
af1ef78, ``clock.tsv`` of each level):

=====  ===============  ======  =======  =====  =====  ==========
level  pins             count   nominal  early  late   late−early
=====  ===============  ======  =======  =====  =====  ==========
tile   registers        3,257   170.6    148.4  179.1  30.7
top    top registers    11,218  326.2    293.4  342.5  49.1
top    SRAM clock pins  6       362.3    329.8  380.5  50.7
top    tile clock pins  8       177.4    162.5  186.3  23.8
flat   tile registers   26,056  343.6    307.8  360.8  53.0
flat   top registers    11,218  326.2    293.4  342.5  49.1
=====  ===============  ======  =======  =====  =====  ==========

Without CRPR the derates would take the late−early spread from every path,
31 ps in the tile and 53 ps flat, 3.7% and 6.4% of 833 ps.
CRPR takes back the shared part, so the derates cost the worst path of the
tile 7.8 ps, of the top 9.9 ps and of the flat cluster 10.7 ps, 0.9 to 1.3%
of 833 ps and the same at every period.
On the tile's stages the cost is 7.1 to 11.2 ps.
Port paths pay more, up to 33.1 ps on the stream and scan ports, because
their budgets count from a reference register's late arrival.

Port budgets
------------

The SDCs' budgets as the speed study read them back (``budgets.tsv``), as
shares of each period:

==========================  ===  =====  =====  =====  =====
budget                      ps   1000   909    833    800
==========================  ===  =====  =====  =====  =====
tile spine inputs, outputs  300  30.0%  33.0%  36.0%  37.5%
tile and top scan ports     400  40.0%  44.0%  48.0%  50.0%
top stream inputs, ready    400  40.0%  44.0%  48.0%  50.0%
top result port             500  50.0%  55.0%  60.0%  62.5%
==========================  ===  =====  =====  =====  =====

The ring ports keep 8 ns, 40% of the unchanged ``ring_clk`` period.
Every ``clk`` port path loses the whole change of period.
The tile's spine ports still keep more than 200 ps at 800 ps (spine inputs
+213.9 ps, term outputs +277.1 ps).
At the top, at 800 ps, the stream ports keep +2.6 ps, the scan ports
+10.1 ps and the result port −45.6 ps.

Synthesis at the new periods
----------------------------

The synthesis probe (``make speed-study-synthesis`` at 742d388) synthesized
each level's RTL again with only the functional period changed in a copy of
its SDC.
It reads the checkout's RTL, which is release 1.1's; release 1.2's patch
changes only the input of one register in the tile's stage 8, which is not
on a worst path.
The estimate is synthesis's own estimate of the worst slack after layout
(wires, tree, port buffers), read from each run's synthesis log.
The 1000 ps rows are release 1.1's synthesis in the working build.

=====  ======  ======  ==========  ==========  ========
level  target  cells   area (um²)  SLVT share  estimate
=====  ======  ======  ==========  ==========  ========
tile   1000    13,233  2,030.8     6.2%        +4 ps
tile   909     13,363  2,044.2     8.6%        +6 ps
tile   833     13,598  2,074.4     10.8%       +1 ps
tile   800     13,548  2,073.3     14.5%       +3 ps
top    1000    25,173  12,862.5    0.4%        +34 ps
top    909     24,377  12,821.3    2.4%        +3 ps
top    833     24,389  12,843.6    2.1%        −2 ps
top    800     24,494  12,851.6    2.3%        −1 ps
=====  ======  ======  ==========  ==========  ========

At 1.0 GHz synthesis had traded spare time for area in the tile, and its
log estimated that the tile built for speed would have about 358 ps of slack
at that clock.
Synthesized for 800 ps, the tile meets its own estimate with 2.1% more area
and 14.5% SLVT, under the 32% limit, so its critical stage is about 200 ps
faster with the same registers, by that estimate.
The top's worst estimated path at 833 and 800 ps is a tile scan path to a
scan port, which the layout as built times at +43.1 ps or more at 833 ps,
and not one of the adders.
The estimates were pessimistic against the layouts of release 1.1 by 25 to
30 ps in the tile (+4 ps estimated, +29.0 ps here, +34.5 ps in sign-off) and
by 88 ps at the top (+34 ps, +122.4 ps, +130.6 ps).

Cures at 833 ps
---------------

The gain is what each stage or group needs for 30 ps of slack at 833 ps in
the speed study at af1ef78, flat where the flat figure is worse.
Tile latency is 24 and pass latency 40 cycles, and the specification allows
48.

======================================  ==========  ====================================  ========================================  ============  ==============  ========================
stage or group                          gain (ps)   what the reports show                 cure                                      latency       flops           configuration, testbench
======================================  ==========  ====================================  ========================================  ============  ==============  ========================
tile 2, 5, 9, 11, 13 to 15, 17, 19, 21  133 to 175  7 to 16 full adders on the path       faster adders, synthesis for 800 ps       none          none            hold
tile 6, 10, 16, 18, 20, 22              47 to 161   chains of OR and AND gates            the same                                  none          none            hold
tile 24                                 168         23 AND gates, the rounding increment  the same, or the increment's carry        none          none, or about  hold
                                                                                          moved into stage 23 (+201 ps at 1000)                   160 a tile
tile 3, 7, 8, 12                        6 to 78     partly ripple                         the same                                  none          none            hold
stage 2 flat, tile n2                   15 more     slew at the source pins of tile n2    drive or repeat the top's next-source     none          none            hold
                                                                                          wires into tile n2
column adder, adder tree, accumulators  57 to 75    5 to 8 full adders in a row           top synthesized for 800 ps, in reserve a  none, or +1   none, or about  hold
                                                                                          register stage after the column adder                   660
feeder and broadcast                    39          8 full adders, ``groups_ready``       top synthesized for 800 ps                none          none            hold
result port                             43          3 cells, 290 ps, on the east wire     result registers and port buffers at the  none          none            hold
                                                                                          east edge, larger flop and buffer
stream ports                            none top,   budget read from the cluster mean     none for the top's sign-off               none          none            hold
                                        6 flat
a new tile stage, if one were needed    n/a         not needed at 833 ps                  after stage 23 only                       +1 (tile 25,  about 160 a     hold after stage 23,
                                                                                                                                    pass 41)      tile            not before stage 21
======================================  ==========  ====================================  ========================================  ============  ==============  ========================

Retiming inside a stage and faster adders add no register, so the pass
latency stays 40 cycles, the scales are still taken in cycle c + 21, and
the configuration ports are still held from cycle c to c + 22.
The locked testbenches take ``TILE_LATENCY`` and ``PASS_LATENCY`` from the
package and the 22 lines from their own constants, and nothing they depend
on changes.
Moving the increment's carry into stage 23 costs the flops of the
incremented magnitude, about 160 a tile.
Stage 23 already reads the scales, so the scale load at stage 21 does not
move.

The reserve stage after the column adder would cost one cycle (pass latency
41, within 48) and about 660 flops (the four columns' 656 sum bits and their
valid bits), about 240 um² in the spine.
It changes no tile timing, so the configuration window and the testbenches
hold, the top's testbench and latency monitor following ``PASS_LATENCY``.
By reasoning, at the 1.24 uW that a flop's clock draws in release 1.0's power
run (run record "Power and area recovery", Baseline), it adds about 1 mW at
833 ps.

A new tile stage is not needed at 833 ps.
If one were, it would have to sit after stage 23.
A stage before stage 21 makes the tile take the scales in cycle c + 22.
That is the last cycle of the interface's hold window, with none to spare,
and one cycle later than the pass scheduler's configuration spacing of 22
and the locked tile testbench's 22 lines assume, so neither the
configuration timing nor the locked testbench would hold.
We argue this from the RTL and the testbench, and did not simulate it.
A stage after stage 23 would make the tile latency 25 and the pass latency
41 and leave the configuration timing as it is, for about 160 flops a tile
(1,290 in the cluster).

A shorter clock tree does little for the register paths, whose derate cost
after CRPR is 7 to 11 ps (0.9 to 1.3% of 833 ps).
It would help the port paths, whose budgets count from a late register.

Power estimate
--------------

Scaled by ``scripts/speed_summary.py`` from release 1.1's power run on the
sustained workload at TT (run record "Power and area recovery", Results,
commits 97f5858 and be25df2), switching and internal power by frequency and
leakage unchanged.
Leakage is summed from the instance tables of release 1.1's sign-off runs in
the working build, which give the same totals (9.283 mW in the tile, and
33.79 mW for the top's own cells and the SRAMs' model): 0.025 mW in the tile,
0.052 mW in the top's own cells and 0.773 mW in the six SRAMs' own model.
The specification's 4 mW for each SRAM is scaled as switching power.
This is an estimate.
It keeps release 1.1's layout, activity per cycle and supply, and does not
count the faster build's extra cells and SLVT.

======  =========  ===============  ==========  ==============  ================
period  tile (mW)  top's own cells  SRAM model  SRAM allowance  top with 8 tiles
======  =========  ===============  ==========  ==============  ================
1000    9.28       16.83            16.96       24.00           132.1
909     10.21      18.51            18.58       26.40           145.2
833     11.14      20.19            20.21       28.81           158.3
800     11.60      21.02            21.01       30.00           164.8
======  =========  ===============  ==========  ==============  ================

Conclusion
----------

We propose 833 ps (1.2 GHz) for the new grade.
It is the shortest of the three periods that the reports support for both
levels and the flat cluster with 30 ps of margin, the same outlines and the
pass latency of 40 cycles.

* Synthesize both levels for 800 ps, 33 ps under the grade, and route them
  again on the present floorplans.
  The probe puts the tile at +3 ps estimated at 800 ps, +36 ps at 833 ps,
  and release 1.1's tile came out 25 to 30 ps better than its estimate.
  The top's adders are not on its worst estimated path.
* Keep the tile outline (53.676 x 74.25 um) and the die (366.5 x 188.7 um).
  The faster tile has 2.1% more cell area, about one point of utilization
  over the present 58%.
* Close the tile alone with at least 45 ps, because the flat cluster read
  stage 2 15.2 ps worse than the tile alone.
* At the top, place the result and output registers and their port buffers
  at the east edge, size them for the wire (43 ps needed), and drive or
  repeat the next-source wires into tile n2.
* Hold the reserve register stage after the column adder (pass latency 41)
  for the case that the routed top misses.

No RTL change is required by the figures above.
We would leave out 800 ps.
There the top's port budgets take 50 to 62.5% of the period and the result
port misses by 45.6 ps as built, the stream and scan ports keep only 2.6 and
10.1 ps, and the tile's probe meets 800 ps by its own estimate with 3 ps,
which leaves no room for 30.
We would also leave out new tile stages and a new clock tree.
If 833 ps is not met after routing, 909 ps needs no change at the top, which
keeps +31.4 ps there as built, and only the tile's faster synthesis.

The 833 ps figure rests on synthesis estimates and on how far release 1.1's
layouts beat theirs, which is reasoning, not a routed result.
If the crossings and the reset paths were bounded to one period of the new
grade instead of 1000 ps, the crossings would keep 636 ps and the raw
``rst_n`` to ready outputs would miss by 10.8 ps (derived from the reports,
not timed).
The reset path spends most of that bound on the reference register's clock
arrival (343.7 ps) and the 400 ps output budget, so that bound would need
``-ignore_clock_latency`` rather than a faster gate.

Not run or not measured
-----------------------

* No layout was built at any of the new periods, and the probe's netlists
  were neither placed nor timed by us.
* Hold was not timed, nor the TT and FF corners, nor the shift mode.
* No sign-off ran. The sign-off parasitics run reuses release 1.2's SPEF
  files and our timing session.
* Power was not measured at any new period. The figures above are scaled.
* The top was timed with the ECO'd tile's Liberty model only, so the paths
  inside the tile appear only in the tile and flat runs.
