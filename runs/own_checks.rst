Own sign-off checks on the routed layouts
=========================================

Sign-off judges each level on its own. Our scripts cover what it leaves out:
timing and clock skew across the hierarchy, the scan chains in simulation,
the pass latency in the netlist, and the targets that no other check
measures. ``make own-checks`` runs them all, and ``make signoff`` runs them
after the two whole sign-off runs.

We ran them on four routed tops as they came, each with the routed tile of
the tile's whole sign-off run, which passed. They read the netlists and SPEF
that sign-off exported (``layout/final.v`` and ``parasitics/SS.spef``,
``FF.spef``). The first two tops came from slack-only sign-off runs, and the
third and fourth from the top's whole sign-off runs, which ``make own-checks``
reads by default. The fourth top is the layout whose chains pass the tile
first (top_signoff.rst). The figures below are those of the fourth run
unless a line says otherwise. Slack on paths through the SRAMs rests on their typical-only view
and is an estimate.

=====================  ============================================  ==========
check                  what it holds                                 result
=====================  ============================================  ==========
``flat-timing``        setup and hold, both modes, SS and FF, flat   pass
``clock-report``       skew 30 ps in a tile, 60 ps in the cluster    pass
``scan-shift-tile``    4 chains return the pattern, right length     pass
``scan-shift-top``     33 chains, 0 to 31 through the tiles          pass
``latency-top``        at most 48 cycles, equal on every pass        pass
``four-state``         no unknown control output after reset         pass
``check-targets``      SLVT share, clock gates, outline, macros      pass
=====================  ============================================  ==========

Flat timing
-----------

Both netlists are linked into one design, each of the eight tile copies
takes the tile's parasitics by ``read_spef -path``, and the top's SDC is read
in each mode with the clocks propagated. The run fails on any negative slack
and on a register that no clock reaches (all 37,363 are clocked).

=====  ======  =========  ========  =========  =============  =============  =============
mode   corner  setup WNS  TNS       hold WNS   run 1          run 2          run 3
=====  ======  =========  ========  =========  =============  =============  =============
func   SS      +46.9 ps   0         +25.0 ps   +30.8, +16.8   +36.9, +21.8   +32.0, +14.4
func   FF      +292.1 ps  0         +8.6 ps    +289.8, +6.5   +290.5, +7.5   +286.4, +6.1
shift  SS      +532.1 ps  0         +25.0 ps   +539.6, +16.8  +542.4, +21.8  +528.7, +14.4
shift  FF      +722.8 ps  0         +8.6 ps    +727.9, +6.5   +730.0, +7.5   +720.7, +6.1
=====  ======  =========  ========  =========  =============  =============  =============

The columns of runs 1 to 3 give setup and hold WNS. All TNS were 0.

Against the placed top, whose clock is still ideal in the netlist, the same
script failed with setup at −5,379.5 ps (``rst_n`` to ``src_ready``) and hold
at −4,665.3 ps. It failed with a clear line when the top's netlist folder did
not exist, and when the tile's SPEF was that of an earlier tile layout
(10,867 loaded nets without parasitics, which would otherwise be timed
without wires).

Clock report
------------

Each flop's arrival at SS in the functional mode is taken midway between
its early and late arrival, so the derates do not count as skew. Only the
kit's flops are sinks. The SRAMs pass the timer's macro query as registers,
so the first version of the script counted their clock pins too, and it was
changed to take flops by cell name.

============  =========  ===============  ========  =======  =======  =======
group         flops      insertion (ps)   skew      run 1    run 2    run 3
============  =========  ===============  ========  =======  =======  =======
each tile     3,243      330.5 to 354.5   9.0 ps    9.1 ps   9.0 ps   9.0 ps
top           11,189     309.2 to 345.5   36.3 ps   48.1 ps  63.8 ps  66.4 ps
cluster       37,133     309.2 to 354.5   45.4 ps   75.7 ps  71.2 ps  66.4 ps
ring_clk      224        112.8 to 115.8   3.0 ps    2.3 ps   2.1 ps   8.2 ps
============  =========  ===============  ========  =======  =======  =======

The cluster is within its 60 ps for the first time. The earliest flops are
the top's ``u_target_broadcast.g_shadow[5].word_q`` at 309.2 ps and the
latest are in ``u_tile_s3`` at 354.5 ps. The tile copies have means from
334.0 ps (``u_tile_n2``) to 348.9 ps (``u_tile_s3``), and those of columns
1 and 3 are about 10 to 15 ps later than the others. The clock tree stage
was not changed for this run. It was rebuilt on the placement with the new
chain order, and the spread among the top's own flops fell from 66.4 to
36.3 ps. In run 3 the earliest top flops were in
``u_pass_scheduler.slot_delay`` at 303.2 ps and the latest in
``u_source_transport.g_stage[0].even_q`` at 369.6 ps, in run 2 the earliest
top flops led the tile copies by 55 to 66 ps, and in run 1 the latest flops
were those of ``u_tile_s1`` at 381.5 ps. Sign-off's own skew figure counts
only the top's registers at its ports, so it cannot see any of this.

Neither SDC sets ``set_max_transition -clock_path``, so no clock pin is held
to a slew limit, and the report says so on every mode and corner. The slew
part was run on a scratch copy of the top SDC with a 40 ps limit and failed
as it should on the placed top (40,967 clock pins, worst 16,059 ps at
``u_tile_s3/clkbuf_0_clk/A``). The skew part failed on the placed top with
5,402.6 ps.

Scan shift
----------

The chains are walked in each netlist through repeaters and inverters, which
gives each chain's length and whether it inverts. SDFH has only QN, so every
flop inverts, and the top adds the tile chain's own inversion for each tile
it passes. The bench then holds ``scan_en`` high, shifts a random pattern
through every chain at 100 MHz and expects it back, inverted where the walk
says so, exactly that many cycles later.

* Tile: chain 0 has 810 flops and does not invert, chains 1 to 3 have 811
  and invert.
* Top: each of chains 0 to 31 passes its tile chain first and then the
  top's flops of its group. Chains 0 to 15 (north tiles) have 1,101 to
  1,103 flops, chains 16 to 31 (south tiles) 1,218 to 1,220, and the ring
  chain 32 has 224.

All 37 chains returned 128 bits without an error, as they had on run 3,
whose chains passed the top's flops before the tile. A chain list with one
length raised by one failed (70 of 128 bits wrong), one with a chain's
inversion flipped failed (128 wrong), a netlist copy with one scan input
tied low failed the walk (chain 2 ends after 632 flops), and a netlist copy
with one clock gate's test enable tied low failed the simulation (chains 1
to 3 returned unknown bits).

Pass latency
------------

The cluster testbench's workload runs on both netlists, with every flop
starting from a random value. A monitor on the four source SRAMs' pins finds
each pass's reads: a pass reads its list from address 0 up, four addresses a
round, so the last read of an address that is a multiple of four before the
next pass starts is the first read of the final round. The monitor pairs it
with the pass's first ``res_valid``.

On run 4 the workload passes with 16 passes of 40 cycles each, which is the
specification's figure. Each SRAM now has a clock buffer of its own, fed
from a tree net that reaches ``clk`` without a gate (top_route.rst).

The run failed on the first three routed tops. On runs 2 and 3, ``tgt_ready`` goes
unknown in cycle 5,157 and no pass is ever read. On run 1, pass 0 measured
40 cycles and then its results were unknown. SRAM clock pins are on gated
branches of the tree, because the clock tree stage hangs each SRAM on the
nearest leaf buffer that drives flops, gated or not. Four SRAMs were behind a
gate in run 1, and five in runs 2 and 3. In run 3 they are:

========================================  ================================================
SRAM                                      gate in front of its clock
========================================  ================================================
``u_source_buffer.u_list0_even.u_macro``  ``u_source_transport.g_stage[0].u_even_gate``
``u_source_buffer.u_list0_odd.u_macro``   ``u_source_buffer.u_write_gate``
``u_source_buffer.u_list1_even.u_macro``  ``u_source_transport.g_stage[0].u_even_gate``
``u_source_buffer.u_list1_odd.u_macro``   ``u_target_broadcast.u_broadcast_gate``
``u_target_buffer.u_odd.u_macro``         ``u_target_broadcast.u_broadcast_gate``
========================================  ================================================

With every SRAM clock pin moved to an ungated leaf in a scratch copy of the
netlist, the workload passed on each of the three tops with 16 passes of 40
cycles each, which is the specification's figure. The placed top with the routed tile
gave the same. The leaf choice in the clock tree stage must skip buffers
behind a clock gate.

A scratch copy of the monitor with a bound of 39 cycles failed on every pass
of run 3.

Targets
-------

``check-targets`` counts cells in each final netlist, without taps, fillers
and decaps, and reads the layout for the rest.

==========================================  ======================  ===========
target                                      measured                limit
==========================================  ======================  ===========
SLVT share, tile                            7.8% of 17,557 cells    32%
SLVT share, top                             1.2% of 47,613 cells    32%
clock gates on ``scan_en``, tile and top    27 and 90, all          all
outline, width to height                    2.18 (411.6 x 188.7)    1.75 to 2.25
tiles in two rows of four, SRAMs west       4 and 4, SRAMs to 86.7  west of 105.0
==========================================  ======================  ===========

A tile netlist copy with every second LVT cell renamed to SLVT failed at
54.1%.

Which check covers each target
------------------------------

* Compute and ring clocks, modes, port budgets and hold at FF: sign-off's
  timing checks at each level, and ``flat-timing`` across both.
* Scan shift and clock gating: ``scan-shift-tile``, ``scan-shift-top`` and
  ``check-targets``. Full scan (no plain flop, every flop on a chain) is in
  the floorplan check.
* Latency: ``latency-top``.
* Outline and arrangement: ``check-targets``. Tile utilization and the
  channels of at most 12 um are in the floorplan check.
* Layers: sign-off's routing check against each level's top layer, and the
  pin layers in the floorplan check.
* Vt mix: ``check-targets``.
* Static IR drop at 4 mW an SRAM: sign-off's drop check, with each level's
  share of the 3%.
* Sustained 7.5 interactions a cycle: sign-off's bench goal.

Not checked
-----------

* The netlist simulations run the kit's cell models without their timing,
  so they show connectivity and function, not delays.
* The flat run reads the top's SDC only, so the tile's own port budgets are
  not part of it. They are judged in the tile's sign-off.
* Runs 1 and 2 read tops exported by slack-only sign-off runs. Runs 3 and 4
  read the export of a whole top sign-off run while that run went on, so its
  verdict was not known yet. The layout of run 4 is the one that the top's
  last whole run judged (top_signoff.rst).

Square derivative
-----------------

The own checks now follow ``PAIR``. ``make square-own-checks`` reads the
derivative's whole sign-off runs (build/signoff_force_tile_square and
build/signoff_hambo_fpc_square), its tile views and its committed feed
points (signoff/hambo_fpc_square_sources.toml and
signoff/force_tile_square_sources.toml), and writes to
build/own_checks_square. The released pair reads and writes what it did
before, with the same bounds. Both pairs share every bound, and a bound
given with the suffix ``_square`` (``HOLD_LIMIT_TOP_square=3000``) holds the
derivative alone. ``check-targets`` holds the derivative's outline to the
``aspect_range`` of its own settings, because the specification gives the
ratio of the released pair only.

The floorplan check reads every setting through the flow's settings files
with the pair's ``FLOW_OUTLINE``. It takes each SRAM's column, place and
orientation from ``sram_columns``, holds the top's width over height to
``aspect_range`` and its area to ``die_area_goal``, and stops when a setting
or a DEF cannot be read. ``make check-settings`` computes the die, the tile
channels and the tile's pin edge from a pair's settings and the released
pair's synthesized tile, as the two floorplan scripts do, and
``square-check-settings`` is now a CI step.

We ran the floorplan checks with make's ``-o`` on both placed databases,
because the layouts of both pairs were being rebuilt at the time and make
must not redo a stage.

==========================  ======================  ======================
figure                      released pair           square derivative
==========================  ======================  ======================
die (um)                    370.116 x 188.730       275.886 x 257.040
width over height           1.961 (1.8 to 2.2)      1.073 (0.9 to 1.1)
die area (um2)              69,852                  70,914
tile (um)                   54.702 x 74.250         39.528 x 102.330
tile pin spare at each end  7.00 um                 4.50 um
tile channels               10.10 um                10.15 um
tile utilization, placed    60.2%                   60.3%
SRAMs misoriented or moved  0                       0
rows without a tap          0 of 4,171              0 of 4,944
floorplan check             pass                    3 failures
``check-settings``          pass                    pass
==========================  ======================  ======================

The settings check gives exactly the die and tile that the derivative's
floorplan logs print, and the released pair's figures of the floorplan
notes.

The derivative fails on scan chain 16, whose walk stops after the tile's 814
flops and 68 of its 249 top flops, so 181 top flops count as off the chains:

::

    scan chain 16                882 flops      at most 3000             FAIL
      chain 16: broken after 68 flops
    scan flops off chains        181 of 11442   0                        FAIL
    check_floorplan: 3 failures

The walk stops at ``u_source_buffer.read_buffer_q``. Its scan output net
reaches the next flop's SI (``u_source_buffer.capture_even[13]``) only
through seven repeaters of a functional net that placement repair buffered
(two inverters and five buffers, ``load_slew`` and ``rebuffer`` cells), one
more than the walk follows. On the released pair that flop drives the next
SI directly. The flow was left as it is, and the stitching of this chain
must be looked at in the derivative's layout. The third failure is the clock
figure of the same chain.

Other runs on the existing layouts (the feed point checks with ``-o`` on
the grid's database):

==================================  ==============================================
run                                 result
==================================  ==============================================
``make check-sources``              pass, both files those of the built grid
``make PAIR=square check-sources``  fail, signoff/hambo_fpc_square_sources.toml and
                                    signoff/force_tile_square_sources.toml are not
                                    committed yet (``make square-sources-top``)
``make check-targets``              pass, outline 1.96 against 1.75 to 2.25
``make hold-cells-tile``            pass, 648 at most 678
``make square-hold-cells-tile``     pass, 637 at most 678
``make square-hold-cells-top``      pass, 2,133 at most 2,385
``make square-check-targets``       fail, the derivative's whole sign-off runs do
                                    not exist yet
``make square-flat-timing``         fail, as above
target check, derivative's DEF      pass, outline 1.07 against 0.9 to 1.1, on
                                    build/hambo_fpc_square/final
==================================  ==============================================

Each changed check was seen to fail once on a bad input. The settings cases
ran ``make square-check-settings`` in a scratch copy of the tree with one
line added to flow/square/floorplan.tcl or flow/square/force_tile.tcl.

==============================================  ==================================================================
bad input                                       output
==============================================  ==================================================================
``set die_area_goal 70000.0``                   ``die area  70914 um2  at most 70000 um2  FAIL``
``set aspect_range {0.9 1.05}``                 ``die width over height  1.073  0.9 to 1.05  FAIL``
``set tile_channel 13.0``                       ``tile channel  13.176 um  0 to 12 um  FAIL``, with the area and aspect
``set pin_steps {0.096}``                       ``tile pin spare at each end  -0.59 um  at least 2.0 um  FAIL``
``sram_columns`` with macro 3 twice             ``SRAM columns  2 of 3  2, each macro once  FAIL``
``SETTINGS_TILE_NETLIST`` on a missing file     ``FAIL settings: no synthesized tile netlist at ...``
``aspect_range`` deleted                        ``Error: check_settings.tcl, 77 can't read "aspect_range"``
==============================================  ==================================================================

The floorplan cases ran scripts/check_floorplan.tcl as the rule does on the
released pair's placed DEFs:

* With ``FLOW_OUTLINE=square`` the released top fails on its outline and on
  every SRAM (``die width over height 1.961 0.9 to 1.1 FAIL``,
  ``u_target_buffer.u_even.u_macro is R180, expected MX``,
  ``macros misoriented 4``, ``SRAMs off their place 6 of 6``).
* A copy of the top's DEF with ``u_source_buffer.u_list0_even.u_macro``
  turned from S to N fails with ``is R0, expected R180`` and
  ``macros misoriented 1``.
* A scratch copy with ``die_area_goal`` at 60000.0 fails with
  ``die area 69852 um2 at most 60000 um2 FAIL``.
* A missing ``TOP_DEF`` stops with ``hambo_fpc: cannot read the DEF in
  TOP_DEF``, and ``FLOW_OUTLINE=missing`` stops both levels with
  ``cannot read the settings``.

scripts/check_targets.tcl on the released top's sign-off DEF failed with
``FLOW_OUTLINE=square`` (``top outline width to height 1.96 ... 0.9 to 1.1``)
and stopped with ``FLOW_OUTLINE=missing``. ``make PAIR=square
HOLD_LIMIT_TILE_square=100 hold-cells-tile`` failed with ``FAIL hold cells
637, more than 100``, and the released tile kept its limit of 678 under the
same setting.

Not run: the derivative's own checks on its whole sign-off runs, which do
not exist yet, ``four-state``, which simulates the RTL that both pairs have in common and writes one
log for both pairs, ``power-classes``, ``slvt-trace`` and ``port-budget`` of
either pair, the whole of ``make ci`` and the derivative's hand-off. Its
notes were written to a scratch file from its final DEFs, and the released
pair's notes came out byte for byte as before.

After these runs the chain walk was allowed twelve repeater levels, since a
chain that shares a buffered functional net runs through them, and
``make square-check-floorplan`` passed on the first layout.
On square top route 5 chain 9 broke again after 426 flops, at
``u_reset_sync.stage2``, whose output is the reset's buffer tree, with the
next SI deeper than twelve levels in it, although ``scan-shift-top`` shifted
all 33 chains of that layout.
The walk now goes 40 levels deep, as the clock walk does.
Both pairs then pass (0 failures; chain 9 of the derivative holds 1,267
flops), and a copy of the derivative's placed top DEF with one SI pin taken
off its net (``u_accumulator_bank.pass_end3``) still fails:

::

    scan chain 4                 1104 flops     at most 3000             FAIL
      chain 4: broken after 290 flops
    scan flops off chains        162 of 11442   0                        FAIL
    check_floorplan: 3 failures
The feed points of the derivative were committed with
``make square-sources-top``.
Release 1.6's clean clone ran every own check on both pairs' whole runs,
12 of 12 on each, ``four-state`` included (run record "Release 1.6"), and
``make square-power-classes`` ran on the derivative in the working build
(run record "Square derivative").
``slvt-trace`` and ``port-budget`` were not run on the derivative.
