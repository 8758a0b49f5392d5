Own sign-off checks on the routed layouts
========================================

Sign-off judges each level on its own. Our scripts cover what it leaves out:
timing and clock skew across the hierarchy, the scan chains in simulation,
the pass latency in the netlist, and the targets that no other check
measures. ``make own-checks`` runs them all, and ``make signoff`` runs them
after the two whole sign-off runs.

We ran them twice, on the first routed tile and top and on the second of
each, with the netlists and SPEF that sign-off exported
(``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef``). The tile came
from its whole sign-off run, which passed. The top came from a slack-only
sign-off run, because its whole run had not been made yet. The figures below
are those of the second layouts unless a line says otherwise. Slack on paths
through the SRAMs rests on their typical-only view and is an estimate.

=====================  ============================================  ==========
check                  what it holds                                 result
=====================  ============================================  ==========
``flat-timing``        setup and hold, both modes, SS and FF, flat   pass
``clock-report``       skew 30 ps in a tile, 60 ps in the cluster    fail
``scan-shift-tile``    4 chains return the pattern, right length     pass
``scan-shift-top``     33 chains, 0 to 31 through the tiles          pass
``latency-top``        at most 48 cycles, equal on every pass        fail
``four-state``         no unknown control output after reset         pass
``check-targets``      SLVT share, clock gates, outline, macros      pass
=====================  ============================================  ==========

Flat timing
-----------

Both netlists are linked into one design, each of the eight tile copies
takes the tile's parasitics by ``read_spef -path``, and the top's SDC is read
in each mode with the clocks propagated. The run fails on any negative slack
and on a register that no clock reaches (all 37,363 are clocked).

=====  ======  =========  ========  =========  ==================
mode   corner  setup WNS  TNS       hold WNS   first layouts
=====  ======  =========  ========  =========  ==================
func   SS      +36.9 ps   0         +21.8 ps   +30.8 and +16.8 ps
func   FF      +290.5 ps  0         +7.5 ps    +289.8 and +6.5 ps
shift  SS      +542.4 ps  0         +21.8 ps   +539.6 and +16.8 ps
shift  FF      +730.0 ps  0         +7.5 ps    +727.9 and +6.5 ps
=====  ======  =========  ========  =========  ==================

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

============  =========  ===============  ========  =============
group         flops      insertion (ps)   skew      first layouts
============  =========  ===============  ========  =============
each tile     3,243      341.3 to 360.7   9.0 ps    9.1 ps
top           11,189     289.5 to 353.3   63.8 ps   48.1 ps
cluster       37,133     289.5 to 360.7   71.2 ps   75.7 ps
ring_clk      224        158.1 to 160.2   2.1 ps    2.3 ps
============  =========  ===============  ========  =============

The cluster misses its 60 ps by 11.2 ps, and the top alone by 3.8 ps. The
earliest flops are the top's own (``u_pass_scheduler.slot_delay`` and
``u_flag_delay_line`` at 289.5 ps), while the tile copies' mean arrivals run
from 344.7 ps (``u_tile_s0``) to 355.2 ps (``u_tile_n2``). The top's tree
thus reaches its earliest flops 55 to 66 ps ahead of the tile copies. On the
first layouts the earliest were the column sum registers
(``g_column[0].u_column.sum``) at 305.8 ps and the latest ``u_tile_s1`` at
381.5 ps. Sign-off's own skew figure counts only the top's registers at its
ports, so it cannot see this. The row stands in ``signoff/pending``.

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
* Top: chains 0 to 15 (north tiles) have 1,130 to 1,132 flops, chains 16
  to 31 (south tiles) 1,188 to 1,190, and the ring chain 32 has 224.

All 37 chains returned 128 bits without an error. A chain list with one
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

The run fails on both routed tops. On the second, ``tgt_ready`` goes unknown
in cycle 5,157 and no pass is ever read. On the first, pass 0 measured 40
cycles and then its results were unknown. SRAM clock pins are on gated
branches of the tree, because the clock tree stage hangs each SRAM on the
nearest leaf buffer that drives flops, gated or not. On the second top five
of the six are:

========================================  ================================================
SRAM                                      gate in front of its clock
========================================  ================================================
``u_source_buffer.u_list0_even.u_macro``  ``u_target_broadcast.u_broadcast_gate``
``u_source_buffer.u_list0_odd.u_macro``   ``u_target_broadcast.g_shadow[7].u_gate``
``u_source_buffer.u_list1_even.u_macro``  ``u_source_buffer.u_capture_even_gate``
``u_source_buffer.u_list1_odd.u_macro``   ``u_flag_delay_line.g_stage[0].u_data_gate``
``u_target_buffer.u_odd.u_macro``         ``u_target_broadcast.g_shadow[7].u_gate``
========================================  ================================================

With every SRAM clock pin moved to an ungated leaf in a scratch copy of the
netlist, the workload passed on both tops with 16 passes of 40 cycles each,
which is the specification's figure. The placed top with the routed tile
gave the same. The leaf choice in the clock tree stage must skip buffers
behind a clock gate.

A scratch copy of the monitor with a bound of 39 cycles failed on every pass.

Targets
-------

``check-targets`` counts cells in each final netlist, without taps, fillers
and decaps, and reads the layout for the rest.

==========================================  ======================  ===========
target                                      measured                limit
==========================================  ======================  ===========
SLVT share, tile                            7.8% of 17,557 cells    32%
SLVT share, top                             2.0% of 48,332 cells    32%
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
* The top's whole sign-off run had not been made, so its figures here come
  from the slack-only run's export of the same routed top.
