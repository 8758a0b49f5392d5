Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan.
They worked concrete cases through it and reported faults that they could
show.
A second review of the plan added the cases R1 to R3.
Each row gives the failing case, its severity, the fix, and the test or run
that covers it.
Runs named ``test=...`` are runs of the top testbench, and every one of them
passes on the RTL and on both netlists of the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - At V = 8, reads issued in the last four cycles of round k reach the
       tiles after the swap at cycle 8, so rounds run stale sources or each
       round takes 13 cycles (4.9 interactions a cycle).
     - high
     - Reads for the round that starts at s are issued at s − 9 to s − 6 for
       every V, across pass and list boundaries. A list is released after its
       last read.
     - ``test=workload`` (7.967 a cycle, bit-exact), ``test=stalls`` (lists of
       1, 9, 12, 505, 512), ``make bench-targets`` at V = 4 and V = 8
   * - DR2
     - Gating a whole tile when its slot is empty freezes eight unfinished
       terms and a stale output that the tree keeps adding, and on the last
       pass no result leaves.
     - high
     - Each tile stage is gated by the valid bit that travels with its data.
       Valid bits are never gated, gate enables include the reset, and an
       invalid output term is zero.
     - ``test=stalls``, ``test=short``, the drain after the last pass in every
       run, tile testbench
   * - DR3
     - With back-to-back one-round passes the tags are needed after the
       target registers already hold later groups.
     - medium
     - Tag, target-valid bit, index and round flags travel in a spine delay
       line matched to the tile and tree depth.
     - ``test=short`` (distinct tags, partial groups), ``make bench-v4``
   * - DR4
     - Softening is read at tile stage 8 and the scales at stage 23, so a
       single switch gives some terms of one pass the other pass's values.
     - high
     - A pass-start strobe travels with a pass's first target, and each tile
       configuration register loads when the strobe reaches its stage.
     - ``test=ring_update`` (every pass equal to one configuration), tile
       runs ``test=config`` and ``test=config +reset_at=209``
   * - DR5
     - 512 terms of −(2^39 − 1) sum to −2^48 + 512, which wraps in 48 bits.
     - medium
     - One guard bit per accumulator, saturation of the result, and a sticky
       overflow flag in STATUS.
     - ``test=edge`` (full-scale lists of each sign, flags read and cleared
       over the ring), model tests
   * - DR6
     - ``rst_n`` alone clears the compute copy of the configuration, and the
       next pass runs with scale 0.
     - medium
     - After ``rst_n`` the compute domain requests the ring's configuration and
       starts no pass until it has arrived.
     - ``test=resets``, ``test=crossing +sweep=clk``
   * - DR7
     - The first IR split gave the top less than its grid could meet.
     - high
     - 0.5% for the tile and 2.5% for the top, bumps on a 40 um grid per rail,
       M8 and M9 sized from a drop run of the grid alone at 3.6 W/mm².
     - grid-only drop run (top floorplan notes), sign-off ``ir`` at both
       levels (tile 0.165%, top 1.01%)
   * - DR8
     - Channels of 10 um beside the SRAMs leave 6 um rows, which get no taps.
     - high
     - 18 um channels beside macros, a tap in every row segment by script,
       blockages in the channels between tiles.
     - early sign-off tap rule on the placed top, floorplan check
   * - DR9
     - A synchronous reset on every flop adds about 29,000 gates.
     - medium
     - Only control state has a reset.
     - four-state simulation (tb/four_state), first synthesis cell counts
   * - DR10
     - M7 is vertical in the kit, so east-west buses cannot use it.
     - low
     - East-west buses on M4 and M6, clock trunk on M6 with M7 branches.
     - global-route congestion map of the top
   * - DR11
     - The kit has no scan flop with an asynchronous reset.
     - low
     - Reset synchronizers are two plain flops and reset takes effect on the
       clock.
     - ``make scan-shift-tile`` and ``make scan-shift-top`` on the routed
       netlists, ``test=resets``
   * - R1
     - With 8-cycle passes, pass B can load softening X at stage 7 while pass
       A's strobe has not yet passed stage 22, and then load scale Y.
     - high
     - A waiting configuration holds the next pass back until no earlier
       strobe is in the tile pipeline, then changes the staged values.
     - ``test=ring_update``, whose configuration writes land among 402
       one-round passes and which fails on any pass that matches neither the
       old, the mixed nor the new configuration
   * - R2
     - A pass committed nine cycles ahead can broadcast a group that a target
       fill has delayed on the single-ported SRAM.
     - high
     - Group loads have priority over fills, and a pass is committed only
       when its group is complete, so the load always finishes in time.
     - ``test=short`` and ``test=stalls`` (fills during loads)
   * - R3
     - The drop along the tile's M5 straps between the top's via stacks is
       counted at neither level (about 0.7% at 20 um stack spacing).
     - medium
     - The via-stack positions are fixed in the top's floorplan, and the
       tile's IR analysis takes its supply only at those points.
     - tile sign-off ``ir`` with its supply only at the 84 via-stack points
       (0.165% against 0.5%)
