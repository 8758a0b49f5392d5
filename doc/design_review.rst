Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan.
They worked concrete cases through it and reported faults that they could
show.
A second review of the plan added the cases R1 to R3.
After the first signed-off layouts, a read of the layouts, constraints and
records found the gaps G1 to G4, and one reviewer who had no part in the new
floorplan read the requirements and its derivation and worked the cases F1
to F8 (tracks at the busiest cut, pin access at the tile edge, IR at the new
via stacks, clock taps).
For release 1.1, the power check's instance tables of release 1.0 gave the
classes C1 to C4, each fixed at its cause.
For the RTL changes of release 1.1, one reviewer who had no part in them
read the requirements, the plan and the proposed changes and worked the
cases P1 to P8 (latency on every pass, gating at pass and list boundaries and
around each reset, a source that changes while the line is full, scan
through the new structures).
The findings came back while the RTL was drafted and were folded in before
it was committed; P1 and P4 changed the design.
For the functional ECO of release 1.2, one reviewer who had no part in it
read the requirements, the plan and the patch, and worked the cases E1 to
E9 (sources at a target's position with and without softening, negative and
zero masses, one LSB off on one and on two axes, a coincident target in a
full group and an empty target slot, 33-bit differences, the ends of the
coordinate range, scan through the ECO'd tile, and what a cleared sum flag
does downstream).
E1 and E2 were fixed before the patch landed.
For release 1.2.1 we read the RTL for what SOFTENING's sign bit does; S1 is
that finding, left for the next RTL change.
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
       levels on the sustained workload (tile 0.42% against 1.0%, top 1.35%
       against 2.0%, tile route 6 and top route 7); the split is now 1.0%
       tile and 2.0% top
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
     - tile sign-off ``ir`` with its supply only at the top's 180 via-stack
       points (0.42% against 1.0% at 11.25 mW, tile route 6)
   * - G1
     - The top was 411.6 x 188.7 um (77,679 um²) against the specification's
       72,000 um², with a 67.8 um spine, because the tile sized its own
       outline from its aspect ratio and its 0.144 um pin row.
     - high
     - The top's floorplan sets the tile's outline from one settings file: a
       149-row spine, tiles of 275 rows at the width that 58% gives, pins at
       every second M5 track. Both floorplan scripts stop where the die
       exceeds the goal.
     - tile route 6 and top route 7: 362.88 x 188.73 um (68,486 um²), sign-off
       ``goals`` and ``placement`` at the top, ``make check-targets``
   * - G2
     - The tile's sign-off power (1.23 mW) came from its short first bench
       run, and the top's power and IR took that figure for all eight copies.
     - high
     - A tile run that holds each source for V = 10 cycles against its group,
       back to back (``test=workload``), and a power window from the first
       pass to the last result at both levels.
     - tile sign-off ``power`` and ``ir``: 11.25 mW and 0.42% against 1.0%
       (tile route 6), top sign-off ``power`` and ``ir``: 153.6 mW and 1.35%
       against 2.0% (top route 7)
   * - G3
     - Both sign-off modes held ``scan_en`` by case analysis, and the flow set
       a setup false path from the port, so its arrival at 37,000 scan flops
       and every clock gate was timed nowhere for setup.
     - medium
     - The shift mode leaves ``scan_en`` free with 40% of the shift period,
       and the flow repairs both modes at SS and FF from the clock tree on.
       The false path is gone.
     - sign-off ``slack`` in the shift mode at both levels, flat timing in
       the shift mode (``make flat-timing``)
   * - G4
     - 2,983 hold buffers in the tile (17% of its cells), 1,901 of them on
       scan paths between flops of different gated branches and most of the
       rest on delay lines, took it from 57.6% to 66.6%.
     - medium
     - Chains stitched clock gate by clock gate, the kit's delay cells freed
       for hold repair alone, and the top's scan segments taken again by
       clock arrival once its tree stands.
     - tile route 4 to 6: 2,983 to 1,480 hold cells (176 on scan inputs),
       routed utilization 63.4%, FF hold +11.7 ps at sign-off; top route 7:
       10,835 to 4,130 hold cells
   * - F1
     - The rails' via stacks take about two M4 tracks a rail in the spine,
       not one, so the busiest cut has about 1.4 times its 720 bits in tracks
       where 1.5 was stated.
     - low
     - Budget corrected in the top floorplan notes. Long buses use M6 over the
       tile rows first.
     - global route of top route 7 (no overflow, 9.9% of the tracks)
   * - F2
     - The ring zone (40 x 24 um on the axis) covered 34.8 um of the first
       column's pin field and left 6 um to each pin row.
     - low
     - The ring zone is 12 um tall.
     - global route of top route 7, sign-off ``crossings`` at the top
   * - F3
     - The tile's drop between the top's via stacks scales with its power, and
       at the plan's 20 mW a tile it reached about 2.5% with 0.12 um straps.
     - medium
     - The tile's M5 straps are 0.216 um, and the tile is measured on the
       sustained workload (G2).
     - tile sign-off ``ir``: 0.42% at 11.25 mW (tile route 6)
   * - F4
     - The SRAM clock pin sits at the macro's top corner, so a north SRAM
       placed MY had it 94 um from the trunk, and one was clocked 83 ps after
       the latest register.
     - medium
     - North SRAMs are placed R180, which keeps their pins east and brings
       the clock pin to 10.8 um from the axis.
     - clock report of top route 7: SRAM clock pins at 361 to 404 ps against
       the top's registers at 319 to 366 ps at SS, sign-off ``slack``
   * - F5
     - The tap step keeps rows 0.54 um off the tile edges, so a 133-row spine
       would have been 56% full, above the placement density of 0.55.
     - medium
     - The spine is 149 rows (40.23 um), about 48% full.
     - placement of top route 7, early sign-off of the placed top in CI
   * - F6
     - The 58% counts the synthesized cells with scan flops; the routed tile
       is fuller, and at 58% routed the die would exceed the goal.
     - low
     - The basis is stated in the plan and the floorplan notes, and the runs
       table gives the routed figure.
     - ``make check-floorplan``, runs table
   * - F7
     - The bump and M9 figures in the floorplan notes were those of the old
       die.
     - low
     - Figures corrected (45 VDD and 40 VSS bumps), feed points rewritten from
       the new grid, grid-only drop run again.
     - grid-only drop of the new grid, ``make check-sources``
   * - F8
     - No fault in the tap rule of short rows, the 12 um channel limit and
       the outline ratio (1.92 to 1).
     - none
     - None.
     - early sign-off tap rule, ``make check-targets``
   * - C1
     - Half of the tile's 11.25 mW was clock: its mass and delta lines
       clocked 1,155 flops every cycle of a sustained pass, although the mass
       changes once in V cycles.
     - medium
     - One circular buffer with a gate on each entry carries both lines, so
       168 flops are clocked in a cycle (plan, Tile pipeline).
     - tile sign-off ``power``: 11.25 to 9.28 mW (tile route 8, run record
       "Power and area recovery")
   * - C2
     - The top's broadcast set rotated 1,120 flops a slot, its flag delay line
       shifted 638 data flops, and the columns' configuration port registers
       loaded every cycle.
     - medium
     - The broadcast words load once a pass and the slot index selects them,
       the flag data waits in a circular buffer, and the configuration
       registers load when the staged configuration moves.
     - top sign-off ``power``: own cells 22.63 to 16.83 mW (top route 11),
       ``make equal-old``
   * - C3
     - The top carried 16,189 buffers and inverters for 7,413 logic cells at
       +122 ps, because global placement kept its own repair buffers and the
       repairs cured crosstalk that no limit asks for.
     - medium
     - Global placement keeps none of its buffers, the crosstalk cures are
       off, and the ECO stage repairs setup only below the margin.
     - top buffers and inverters 16,189 to 8,161 (top route 11, run records
       "Top repair buffers" and "Power and area recovery")
   * - C4
     - The tile's 1,480 hold cells (9.3% of its cells) sat on its delay lines,
       its input-port registers and its scan inputs.
     - low
     - The line buffer (C1), minimum input delays derived from the top's
       column registers, and the tile's chains taken again by clock arrival
       after its tree.
     - tile hold cells 1,480 to 698, 4.7% of its cells (tile route 8, run
       records "Minimum input delays of the tile" and "Power and area
       recovery")
   * - P1
     - The mass (stage 1 to 16) and delta (stage 5 to 20) lines share one
       buffer only because both spans are 15 cycles; a stage added to one of
       them would break the sharing silently.
     - medium
     - The spans are named localparams, the entry count is derived from
       them, and elaboration stops if they differ.
     - the elaboration check, seen to stop on a copy with the delta span one
       longer (run record "Power and area recovery")
   * - P2
     - An entry that was never written after reset is X in four-state
       simulation, and an index conversion on the read would let it reach the
       output register.
     - medium
     - The read is a masked AND-OR of the entries with the pointer, and the
       output registers load only on their own valid bits.
     - ``make four-state``, sign-off ``gatesim`` from random and all-ones
       starts
   * - P3
     - After a scan load a one-hot pointer may have no bit or several bits
       set, and keeps that until reset.
     - low
     - Accepted: the pointer recovers through reset, like the rest of the
       datapath state; the plan says so.
     - sign-off ``gatesim`` from random starts, ``make scan-shift-tile`` and
       ``make scan-shift-top``
   * - P4
     - The proposed broadcast pointer duplicated ``slot_index``, which already
       counts the slots since the copy, and indexing the valid bits would put
       an AND-OR in front of the bus gate's enable.
     - low
     - ``slot_index`` selects the word and the valid bits keep rotating.
     - ``test=short``, ``test=workload``, ``test=stalls``, the extra top bench
       (every pass's latency exact)
   * - P5
     - ``tile_rst_n`` shares an always block with the configuration port
       registers, and moved behind their gate it would hold the tiles in
       reset into the first pass.
     - high
     - ``tile_rst_n`` stays on the free clock in a block of its own.
     - ``test=resets`` and the first pass after reset in every top run
   * - P6
     - The flag line's depth is 29 for every V, not only V = 10.
     - low
     - The buffer takes DEPTH - 1 entries from the parameter, and the buffer
       stops elaboration below two entries.
     - ``make bench-v4``, ``make bench-v8``
   * - P7
     - No locked tile test loads a source more often than every 4 cycles, so
       the buffer's mass half was not shown for a source that changes every
       cycle.
     - medium
     - An extra tile bench holds sources for 1, 2 and 1 to 12 cycles with
       bubbles and resets, and checks every term at exactly 24 cycles.
     - ``force_tile_stream_tb`` (extra bench, run record "Extra testbenches")
   * - P8
     - Some mutants of the new enables and pointers change nothing at the
       ports, and the side-by-side behaviour of old and new structures is not
       compared by equivalence checking, which compares a netlist with its own
       RTL.
     - low
     - Mutants read in the mutant check (tile 100%, top 93.3% with the
       locked benches alone); side-by-side proofs of old and new structures.
     - sign-off ``mutants``, ``make equal-old`` (run record "Old and new
       structures")
   * - E1
     - The tile's stream bench read its vectors from a fixed folder, so the
       ECO'd tile's coverage and mutant runs compared the patched RTL with
       release 1.1's vectors (``BENCH FAIL cycle 424 ... terms 0...0,
       expected feadc...``) and the ECO configuration failed with no mutant
       on.
     - high
     - The stream bench and the top's pass bench take the cases folder as a
       plusarg, and each configuration lists its own extra benches, the ECO
       ones on the patched copy.
     - sign-off ``coverage`` and ``mutants`` of ``force_tile_eco``
   * - E2
     - Worked by the plan, a source (5, 6, 7) on target (5, 6, 7) under
       SOFTENING 4 gives a potential term of −512, where the patched RTL and
       model give 0, because the plan and the interface specification still
       described release 1.1.
     - high
     - Plan, Steps of one interaction, steps 5 and 6, and the interface
       specification (tile ports and Results) give the 1.2 function with a
       note of 1.1's.
     - tile ``test=basic`` line 46 and ``test=coincident``
   * - E3
     - Sources at a target's position under zero and non-zero softening, with
       negative and zero masses, on the ECO'd routed netlist: coincident,
       basic and random runs pass (909, 14 and 2,336 valid terms), and
       release 1.1's routed netlist fails the coincident run.
     - none
     - None needed.
     - sign-off ``gatesim`` of ``force_tile_eco``; run record "Coincident
       sources in release 1.2"
   * - E4
     - The changed expected vectors: every changed line (1 in basic, 73 in
       random) has the same stimulus, a coincident interaction under
       non-zero softening, zero accelerations before and after, and only the
       potential going to zero; the generator rewrites every case file byte
       for byte.
     - none
     - None needed.
     - ``make model-test`` on the patched copy
   * - E5
     - Whether the cleared sum flag alone zeroes every term: it clears the
       root's significand at stage 16, so every product, the potential and
       the fixed-point conversion give zero, saturation included (it needs a
       significand), and a negative zero is 0.
     - none
     - None needed.
     - tile ``test=coincident`` passes 3 and 4 (largest softening and
       scales)
   * - E6
     - One LSB off on one axis and on two under the largest softening: the
       squares align to zero in the sum, but the flag stays set and the
       potential is not zero.
     - none
     - None needed.
     - model test ``test_one_unit_away_still_counts``; tile
       ``test=coincident``
   * - E7
     - A 33-bit difference whose low 32 bits are zero would be ±2^32, which
       two 32-bit coordinates cannot give (at most 2^32 − 1 apart).
     - none
     - None needed; the ends of the range are in the new case.
     - model test ``test_differences_near_33_bits_count``; top coincident
       case at the ends of the range
   * - E8
     - Scan through new cells: the ECO'd netlist differs from release 1.1's
       in one connection (the flag's D pin), with 14,733 instances on both
       sides and the flag's SI and SE unchanged; its scan shift passes on 4
       chains.
     - none
     - None needed.
     - own check ``scan-shift-tile`` on the ECO'd tile
   * - E9
     - The OR gate that drove the flag stays placed with no load and
       switching inputs, so one cell no longer serves the function.
     - low
     - Kept: a metal-only change leaves the base layers as they are, and
       the structure check does not flag a gate without a load.
     - sign-off ``structure`` and ``frozen`` of ``force_tile_eco``
   * - S1
     - SOFTENING with bit 19 set: the ring segment keeps and returns the
       sign bit, the tile reads bits 18:0 only, so a negative ε² acts as
       the positive one and the read-back does not show what the cluster
       uses.
     - low
     - None in release 1.2.1 (RTL unchanged); for the next RTL change, keep
       bits 18:0 in the ring segment so that bit 19 reads as zero.
     - model test ``test_softening_sign_ignored``; top case
       ``top_softening_sign`` in the patched bench and ``coincident-top``
