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
The 1.2 GHz grade added H1 to H15, the clock distribution of release 1.4
added K1 to K22, and the clock power of release 1.5 added L1 to L15
(sections below).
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

The 1.2 GHz grade
-----------------

For the 1.2 GHz grade (``clk`` at 833 ps in the functional mode, 10 ns in
scan shift, ``ring_clk`` at 20 ns, release 1.2's function, tile latency 24
and pass latency 40), one reviewer who had no part in it read the interface
specification, the plan, the constraints notes, the top floorplan notes,
both levels' constraints and the specification's limits, the RTL, the two
testbenches and the run record "Speed grade study".
The cases H1 to H13 cover the port budgets against the clock insertion that
they count from, the spine transport, the bounds on the resets and the
crossings, reset lengths in cycles, hold on short paths after the faster
synthesis, and IR drop and power at 833 ps.
No layout of the grade had been signed off when they were worked, and we
ran nothing.
Figures are read from the named records, most of them from the speed
study's timing of release 1.2's layouts at 833 ps, or derived from those by
arithmetic, and each row says which.
H2 and H5 fail on those layouts, and H4, H10 and H11 are risks that only
the new layouts can settle.
H3, H7, H9 and H13 are faults of the text or of the coverage, and H1, H6,
H8 and H12 hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - None for the stream inputs, the ready outputs, the scan ports and the
       ring ports. After the clock tree each budget counts from the top
       register nearest the mean arrival, whose late arrival was 343.7 ps at
       SS (read, speed study), and before the tree from the ideal edge.
       Behind a stream input the plan's 403 ps (833 − 30 − 400) lose up to
       33.1 ps to the derates on that register's clock path, so about 370 ps
       are left (derived), and the stream port group keeps +35.6 ps at the
       top as built (read). The scan ports' 40% is 333.2 ps where the study
       kept 400 ps, so the top's scan ports and the tile scan paths gain 66.8 ps,
       to about +109.9 and +112.8 ps (derived). Sign-off's clock rule keeps
       the registers on port paths within 5% of the period or 30 ps of the
       mean on ASAP7 (41.7 ps at 833 ps, against 50 ps at 1000 ps), and the
       top's port skew was 27.2 ps on its last record (run record "Top
       repair buffers"), inside either figure.
     - none
     - None needed.
     - sign-off ``slack`` (setup, ``func``, SS) and ``clocks`` at the top on
       the new layout
   * - H2
     - The plan (Timing, Budgets at 833 ps) leaves 303 ps ahead of the
       result port for the register and the wire to the east edge
       (833 − 30 − 500), but the derates take 15.1 ps of it. As built the
       path spends 276.0 ps in cells (130.6 ps of clock to output in an
       SDFHx1, an inverter and the port buffer) and 15.6 ps in wire, and
       misses by 12.6 ps at the top and 9.4 ps flat (read, speed study, Top
       groups). It needs 42.6 ps for the 30 ps margin (derived).
     - medium
     - Result registers and port buffers at the east edge, sized for the
       wire, as the speed study concludes. The plan's figure should read
       about 288 ps after the derates.
     - sign-off ``slack`` (setup, ``func``, SS) at the top, result port
       group, on the new layout
   * - H3
     - The port budgets hold for a neighbour only if the chip's tree clocks
       the cluster's ``clk`` port early by the insertion delay. The
       integration notes (Clocks) still give ``clk`` at 1.0 GHz and the
       insertion of top route 11, 319.2 ps at SS, which is 38.3% of 833 ps
       against 31.9% of 1000 ps (derived).
     - low
     - The integration notes give 833 ps and the new layout's insertion at
       SS, TT and FF.
     - open, needs ``make clock-report`` on the new layout and the notes
       brought to it
   * - H4
     - The spine transport holds on arrival time. The top's share of the
       300 ps input budget is derived in the constraints notes (Tile ports)
       as about 240 ps (60 ps clock to output, 120 ps of wire with one
       repeater, 60 ps skew), none of it tied to the period, and the tile
       keeps 503 ps behind each spine input. At 833 ps the 1000 ps layouts
       keep 287 ps into the tiles and 571 ps out flat, and the tile alone
       +246.9 ps on its spine inputs and +310.1 ps on its terms (read). The
       tile's registers clock 17.4 ps after the top's (343.6 against
       326.2 ps nominal, read), well inside the 60 ps. The budget carries no
       slew, though. Flat, stage 2 of tile n2 is 15.2 ps worse than in the
       tile alone, from the slew of the top's next-source wires at n2's
       pins, which the tile alone drives with ``BUFx4_ASAP7_75t_R``. Sign-off
       does not judge flat timing.
     - medium
     - Drive or repeat the next-source wires into tile n2, and close the
       tile alone with at least 45 ps, as the speed study concludes.
     - ``make flat-timing`` (setup, ``func``, SS), the only run that sees
       the slew at the tile's pins
   * - H5
     - The bound from ``rst_n`` to ``src_ready`` and ``tgt_ready`` counts
       clock latency. The port's input delay of 0 counts from the reference
       register's late arrival (343.7 ps at SS), and the ready port's
       required time takes its 400 ps output delay and no capture latency,
       so the path has 89.3 ps of the 833 ps (833 − 343.7 − 400). On the
       1000 ps layout it used 100.1 ps (1000 − 156.2 − 343.7 − 400, from the
       reset group's +156.2 ps), so it misses by 10.8 ps (derived). The
       written reason, one period of the output's clock with the budget
       inside, would leave about 433 ps from a change of ``rst_n`` at the
       mean clock. Before the tree the reference is the ideal edge, so
       synthesis and placement see 433 ps (400 ps at the 800 ps synthesis
       target) and show no miss. In the shift mode the bound is 10 ns and
       holds.
     - medium
     - Proposed: ``-ignore_clock_latency`` on this bound, as the speed study
       suggested, checked in the timing report to leave about 433 ps.
       Otherwise the new top must bring an input buffer, a gate and a port
       buffer under 89 ps, less whatever the insertion delay grows. The
       constraints notes (Exceptions) then give the latency as ignored.
     - sign-off ``slack`` (setup, ``func``, SS, reset ports) on the new top,
       and open until then, because no run before the clock tree can show
       it
   * - H6
     - None for the bound on ``rst_n`` into ``u_reset_sync`` and for the
       crossings, in either mode. The reset path used about 389 ps at
       1000 ps and keeps about 444 ps at 833 ps, and the crossings keep
       about 636 ps (derived from 611.4 and 802.7 ps). A rise taken at the
       first or second edge after it arrives clears ``reset`` two edges
       later and sets ``ready_q`` one edge after that, so ready rises 3 or
       4 edges after ``rst_n`` (5 with a slow first stage), inside the
       interface's 8. Into ``clk``, ``request_q`` and ``hold_q`` change on
       the same ``ring_clk`` edge, and ``config_received`` and
       ``overflow_clear`` load on ``capture``, two ``clk`` edges after the
       first stage takes the request, so a word settled within 833 ps is
       stable a period before it is taken. Into ``ring_clk`` the status
       word and request change on the same ``clk`` edge, and the ring
       registers take the word at least two ``ring_clk`` edges (40 ns, 20 ns
       in shift) after the first stage sees the request. In shift the same
       bounds are only tighter than a 10 ns clock needs.
     - none
     - None needed.
     - sign-off ``slack`` (reset ports, crossings) and ``crossings`` at the
       top, ``test=resets``, ``test=crossing +sweep=clk`` and
       ``+sweep=ring``, the refetch extra bench
   * - H7
     - The constraints give ``ring_rst_n`` the 833 ps bound so that both
       synchronizers see their edge within one ``clk`` cycle.
       ``u_ring_reset_sync`` is clocked by ``ring_clk``, so it takes the
       edge at the next ``ring_clk`` edge, up to 20 ns later, and nothing in
       the RTL pairs it with ``u_reset_sync``. The interface's count (the
       segment out of reset at the second ``ring_clk`` edge after the rise)
       needs a path well inside one ``ring_clk`` period, 20 ns in ``func``
       and 10 ns in shift. The bound holds with the margin of ``rst_n``'s,
       but its reason does not.
     - low
     - Proposed: the SDC comment and the constraints notes (Exceptions)
       give the ring reason. The tighter bound may stay.
     - sign-off ``slack`` (reset ports), ``test=resets`` (first packet on
       the third ``ring_clk`` edge, a packet on the second edge lost)
   * - H8
     - None. The minimum lengths are 16 ``clk`` cycles for ``rst_n``
       (13.3 ns at 833 ps), 4 for the tile's ``rst_n`` (3.3 ns) and 4
       ``ring_clk`` cycles for ``ring_rst_n`` (80 ns). The synchronizers
       count edges, and ``tile_column`` drives ``tile_rst_n`` from the
       synchronized reset, so the tiles are held about 16 cycles. The top
       testbench holds the resets for ``RESET_CYCLES`` (16) and
       ``RING_RESET_CYCLES`` (4) and the tile testbench for 4 cycles. Its
       times in nanoseconds (2,000 ns to settle, 800 ns a transfer, 1,000 ns
       between status reads) are ring-side times turned into cycles at
       ``+period_ns``. The one count in the RTL that stands for a time is
       the status crossing's hold-off of 127 ``clk`` cycles after a compute
       reset, which must outlast three ``ring_clk`` cycles (60 ns). It is
       105.8 ns at 833 ps, against 127 ns at 1000 ps (derived).
     - none
     - None needed.
     - ``test=resets`` and ``test=crossing`` at ``+period_ns=0.833``, the
       refetch extra bench, ``force_tile_stream_tb`` with ``+resets``
   * - H9
     - ``make bench-v4`` and ``make bench-v8`` run the top testbench without
       ``+period_ns``, so at its default of 1.0 ns, and the four-state bench
       fixes ``clk`` at 1.0 ns. In RTL simulation the period sets only the
       ratio to ``ring_clk`` (24 ``clk`` cycles a ``ring_clk`` cycle at
       833 ps, against 20) and the nanosecond waits, so V = 4, V = 8 and the
       four-state start are not run at the grade's ratio.
     - low
     - Proposed: ``+period_ns=0.833`` in the group-size runs, and a period
       plusarg in the four-state bench.
     - open, needs those runs at 833 ps
   * - H10
     - The tile's minimum input delays come from release 1.0's layouts
       (tile route 6, top route 7), each group's earliest arrival at FF less
       10 ps. ``src_*`` keeps 0 where that rule gives −8 ps, because
       ``u_tile_n3``'s pins arrived 2.1 ps after the tile's mean, with the
       ``north_next`` registers of column 2 clocked about 32 ps early
       (read, constraints notes, Tile minimum delays). Hold does not depend
       on the period, but the faster build moves the column registers,
       their tree and the tile's input cells, and the tile is built first,
       on these delays. If the rebuilt top clocks a column register more
       than 2.1 ps earlier against its tile (columns already differ by
       10.6 ps at FF), the tile alone no longer covers those pins, and past
       10.7 ps (their least slack growth) the cluster's hold slack falls
       below the tile alone's. The term outputs are already up to 15.3 ps
       stricter in the cluster than in the tile alone (at least 18.6 ps of
       flat hold slack), and faster tile output registers take from that.
     - medium
     - Keep the top's hold check through the tile's views as the guard.
       After the first routed pair, run ``make port-budget``, and where a
       group's earliest arrival at FF is below its minimum delay, lower
       that delay and rebuild the tile.
     - ``make port-budget`` (every group at or above its minimum delay),
       ``make flat-timing`` (hold at FF, both modes), sign-off ``slack``
       (hold at FF) at the top
   * - H11
     - Synthesized for speed, the tile's SLVT share goes from 6.2% to 14.5%
       at the 800 ps target and the top's from 0.4% to 2.3% (synthesis
       probe). A faster flop launches sooner at FF on every zero-logic path
       it starts: the tile's delay lines (796 of its 1,412 hold cells on
       tile route 7, before the line buffer), its scan paths between gated
       branches, and at the top the source buffer's capture gates into the
       transport's first stage and the shadow words' gates into the
       broadcast gate (1,641 of the 1,691 hold cells on zero-logic paths
       between gated branches of top route 11, by the hold-cell report).
       Release 1.1 signed off hold at FF with +12.4 ps in the tile and
       +8.8 ps at the top, and release 1.0's worst top hold path ran from a
       shadow word to the broadcast bus. The tile's outline is sized from
       its synthesized area at 58%, so hold cells come out of the margin to
       the routed figure. Hold of the faster netlists was not measured.
     - low
     - Count the new layouts' hold cells by path kind and clock branch
       against release 1.1's (698 in the tile, 4.7% of its cells).
     - ``make hold-cells-tile`` and ``make hold-cells-top``, sign-off
       ``slack`` (hold at FF, ``func`` and ``shift``) at both levels,
       ``make check-floorplan``
   * - H12
     - None. Scaled with the switching power (speed study, Power estimate,
       not measured), the tile goes from 9.28 to 11.14 mW and the top with
       its tiles from 132.1 to 158.3 mW. At release 1.1's drop per
       milliwatt that is about 0.52% in the tile against the
       specification's 1.0% and about 1.33% at the top against its 2.0%
       (derived from 0.43% and 1.11%). The tile's drop did not follow its
       power between releases (0.42% at 11.25 mW, 0.43% at 9.28 mW), so its
       figure is a guide only. 158.3 mW stays below the 237.9 mW of the
       grid-only run, so the grid sized at 1.0 GHz holds by estimate. The
       estimate leaves out the faster build's extra cells (about 2% in the
       tile) and its SLVT leakage.
     - none
     - None needed.
     - sign-off ``power`` and ``ir`` at both levels on the new layouts, with
       the workload at 0.833 ns
   * - H13
     - Sign-off adds the specification's 4.8 mW to each SRAM on top of the
       power of its own model (read, sign-off's layout rules), so at 833 ps
       an SRAM draws about 8.17 mW in the drop (20.21 / 6 + 4.8), 49.0 mW
       for the six, where the plan (Power) counts 28.8 mW. The 158.3 mW
       total already holds both. Over the macro's 16.72 x 84 um that is
       5.8 W/mm², above the 3.6 W/mm² of the grid-only run (4.9 W/mm² at
       1000 ps). Scaled linearly, the grid-only 0.57% at the SRAM pins
       (VSS) becomes about 0.92%, within 2.0% (derived).
     - low
     - Proposed: the plan counts each SRAM as its model plus 4.8 mW.
     - sign-off ``ir`` at the top (SRAM pins); open for a grid-only drop at
       the SRAMs' 5.8 W/mm²
   * - H14
     - Found while closing the top, after the review: with
       ``-ignore_clock_latency`` on the ``rst_n`` to ready bound, top route
       15 still missed by 15.8 ps, because the input delay of ``rst_n``
       counted from the reference register's arrival (387.6 ps) and the
       timer keeps that in the launch even where the bound ignores latency.
     - medium
     - Both reset ports take their input delay of 0 from the clock's edge
       (``-clock`` alone); the path then keeps about 314 ps (constraints
       notes, Exceptions).
     - sign-off ``slack`` (path delay group) at the top
   * - H15
     - Found while closing the top: delaying launching clock branches and
       aiming the tiles after their term registers cut the top's hold cells
       from 6,299 to 3,929, but took the cluster's flat clock skew to 142 ps
       against the plan's 60 ps (top route 21, ``make clock-report``).
     - high
     - Taken out; only early gated branches are brought toward the mean,
       and the SRAMs, which the skew target does not count, are clocked
       40 ps early (run record "Closure at 833 ps", Clock skew). The
       cluster's skew is 59.0 ps, 1 ps under the target.
     - ``make clock-report`` in ``make signoff``

Clock distribution and hold
---------------------------

For release 1.4 (the same period, function and latency, with gate copies by
their registers, an SLVT tree, the feed buffer at the ``clk`` port and a
driver for each column's tile pins), one reviewer who had no part in the
change read the plan's sections on clocks, timing and test and on release
1.4, the clock tree, scan and ECO scripts of both levels, both SDC files,
the constraints and integration notes and the record "Closure at 833 ps".
The reviewer ran nothing and read figures from ``make clock-budget`` and
``make clock-report`` on release 1.3's sign-off layouts and on the first
layout of the change (top route 28, flow extraction), or derived them by
arithmetic, and each row says which.
The cases K1 to K12 cover the insertion aims, the skew across the cluster
and at the tile boundary, the hold classes of release 1.3, the scan order,
the SRAM lead and what the integrator sees, and K13 to K22 hold.
The fix column says what the flow does now, from top route 29 on.
No gating structure of the RTL was changed, so no row covers one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - No level has a written insertion budget, and the levels as built do
       not add up to the cluster's 260 ps. On the first layout the mean
       register arrival at SS is 272.1 ps, 294.3 ps late (read), against
       339.5 ps in release 1.3. Of it, 100.2 ps pass before the trunk
       driver's output (feed 29.3 ps, feed wire and driver 70.9 ps) and
       31.7 ps more before a column. Tile registers are 70% of the cluster
       (26,056 of 37,274), so the tile path sets the figure. With a tile
       driver of about 20 ps and the tile tree at its own 120 ps (about
       111 ps midpoint), tile registers come at about 263 ps and the
       cluster at about 268 ps, 289 ps late (derived, late about 8% over
       the midpoint as read). The target is missed even where the tile
       meets its own. ``make clock-budget`` prints "over" and passes.
     - high
     - The budget is written by level in the plan (Clocks, Insertion budget) and
       read at every sign-off by ``make clock-budget``, now an own check that
       prints each aim with "within" or "over". The SRAM zone's tap and the
       SRAMs hang on the feed, the trunk is split at its driver and the tiles
       hang on drivers of their own, and the tile's tree lost its
       single-load root. The released pair reads the cluster's mean at
       264.0 ps against 260 ps (run record "Clock distribution and hold at
       833 ps"). The aim stays an aim and does not fail the check.
     - ``make clock-budget`` at SS in ``make signoff``, on the routed
       pair
   * - K2
     - The tile's tree misses its 120 ps. On the first layout it takes
       137.5 ps from the pin to the registers at SS, 149.7 ps late (read),
       in five levels: root 28.9 ps, three tree levels 78.8 ps and the gate
       copies 29.1 ps. The top's flow read 141.6 ps from the new tile's
       slow Liberty. Taking out the gate trees saved 21.4 ps of release
       1.3's 158.9 ps, and clustering 24 sinks a leaf left three levels
       under the root for about 260 sinks (about 200 copies from 3,196
       gated registers and 61 ungated registers, derived). The flow passes
       ``-sink_clustering_size`` without ``-sink_clustering_enable``, which
       the kit's stock clock script always adds, so the size may not take
       effect at all.
     - high
     - Each group of the tile's free registers gets a buffer before the
       tree is built, and the builder's single-load root below the clock
       pin is taken out (tile route 14). The tile's tree reads 105.6 ps
       mean and 115.7 ps late at SS on sign-off's parasitics. The
       tree builder clusters sinks always, so no enable option is given.
     - ``make clock-budget`` (tile tree at SS), ``make clock-report``
       (tile skew)
   * - K3
     - The cluster's skew is 72.2 ps against 60 ps on the first layout
       (``make clock-report``, FAIL), from 231.2 ps
       (``u_flag_delay_line.g_stage[6]``, column 1's ``south_next_valid``)
       to 303.4 ps (``u_target_broadcast.broadcast_word``). The local
       trees are now built on each tap's net alone, so the builder no
       longer balances the taps against each other, which is why release
       1.3 built on the whole clock. The taps hang on one trunk wire driven
       from its middle and arrive from 136.6 to 175.5 ps at SS and from
       99.5 to 138.2 ps at FF (read). The spread is wire, so it stays at
       FF. The tile drivers carry it to the tile pins (111.3 to 143.8 ps on
       the trunk wire), and their own delay puts every tile about 10 to
       20 ps later against the top, for about 80 ps in all (derived). The
       ECO stage moves only gated branches, and the earliest registers are
       ungated. The same spread leaves the stream inputs' capture registers
       on the late SRAM-zone tap against a reference register at the mean,
       so the input port hold cells (462) stay.
     - high
     - Taken: the ECO stage balances whole branches on the routed wires,
       each tile driver, tap and SRAM against one aim set by the latest
       tile pair, and the trunk is split into two halves with a driver
       each. The released pair's flat skew is 42.1 ps (``make
       clock-report``).
     - ``make clock-report`` (flat, ``func``, SS) in ``make signoff``
   * - K4
     - The ECO stage puts up to four ``BUFx2`` delay cells in front of the
       clock pin of each gate copy whose registers come more than 20 ps
       before the mean. On the first layout 1,629 registers sat behind one
       and 319 behind two (24.1 and 22.0 ps a cell at SS, 14.0 and
       12.2 ps at FF, read), and the skew stayed at 72.2 ps. A zero-logic
       transfer from an undelayed copy into a delayed one keeps about
       33.0 − 16.8 − 14.7 − 1.8 = −0.3 ps of hold at FF (clock to output
       33.0 ps, hold 6.8 ps and 10 ps uncertainty from release 1.3's flat
       hold report, the cell derated late, the gates' derates), under the
       flow's 4 ps margin, so every such bit takes a hold cell. The cell
       also adds a second level above those registers, moves the copy
       after its scan order was fixed (K8) and moves the clock gating hold
       check at ENA by 14 to 56 ps at FF.
     - medium
     - Taken: gates are no longer delayed one by one. Only whole branches
       (taps, tile drivers, SRAM stubs) get cells, so registers under one
       tap keep their relation and the scan order.
     - ``make hold-cells-top`` (zero-logic class), ``make clock-report``,
       sign-off ``slack`` (hold, FF, ``func`` and ``shift``)
   * - K5
     - The SRAMs are not clocked 40 ps early. Each SRAM buffer is chosen so
       that its tree net's arrival plus ``sram_buffer_delay`` (25 ps)
       comes 40 ps before the registers' mean, but that level takes
       65.1 ps at SS on the first layout and 67.9 ps in release 1.3
       (read, the wire from the tree net and a ``BUFx4`` into the 25 fF
       pin). The SRAM pins came 4.9 ps before the top's mean (273.5
       against 278.4 ps), the latest 17.5 ps after it, and in release 1.3
       3.5 ps before (329.6 against 333.1 ps). The SRAM input hold class
       (421 cells) and the SRAM read paths rest on a lead that the
       extracted wires do not show.
     - medium
     - Taken: each SRAM's buffer is fed through a stub from the feed, well
       before the registers, and the ECO stage delays each stub on the
       routed wires until its SRAM comes 40 ps before the aim, within 5 ps.
       The SRAM pin class fell from 421 to 8 cells (top route 37).
     - ``make clock-budget`` (SRAM pins 40 ps before the top's mean at SS
       and FF, within 10 ps), ``make hold-cells-top`` (SRAM class)
   * - K6
     - The tile pins are aimed at nothing. The delay cells in front of them
       are gone, and the comment that the ECO stage judges their balance on
       the routed wires has no step behind it, since ``11_eco.tcl`` delays
       clock gates only. Each tile's offset against its column is then the
       difference of two trees, tile driver and tile tree (about 20 + 137.5
       ps at SS, 12 + 89.4 ps at FF) against tap, tap tree and gate (about
       34 + 79.6 + 28.1 + 4.8 ps at SS, 23 + 51.4 + 17.7 + 3.1 ps at FF).
       Tiles come about 11 ps late at SS and 6 ps late at FF as the first
       layout stands, and about 15 ps and 11 ps early once the tile meets
       120 ps (derived). Early tiles take hold from the terms into the
       column term registers (1,566 cells in release 1.3, 585 with tiles
       aimed 30 ps after their term registers). Late tiles take it from
       the tile's spine inputs, whose minimum delays (``src_*`` 0,
       ``rst_n`` 5, ``tgt_*`` 6, ``pass_start`` 8, ``cfg_*`` 2 ps) rest on
       release 1.0's cluster.
     - medium
     - Taken: each tile pair is aimed on the routed wires by copies of its
       driver, and each column's tap 15 ps before the aim, so the term
       registers come before the tiles that feed them (84 term hold cells
       on top route 37). ``make port-budget`` on the released pair found
       every tile input group at or above its minimum delay at FF (run
       record "Release 1.4").
     - ``make port-budget``, ``make hold-cells-top`` (tile to register
       class), ``make flat-timing`` (hold, FF, both modes)
   * - K7
     - Nothing keeps the launch and capture of a zero-logic transfer under
       one gate or one buffer level. Each gate's registers are cut into
       copies on their own, by halving along the longer side, and the tree
       builder then clusters copies and ungated registers by place, 24 to a
       leaf. The shadow words and the broadcast word, the transport stages
       and the source buffer's capture registers each have their own gates,
       so the copies of a pair share a leaf only by chance. Two copies on
       different leaves of one tap differ by a leaf buffer and a gate
       (about 35 ps at FF), which is 3.5 ps of derates, plus whatever the
       leaves differ by under the builder's 30 ps bound at the top. That
       leaves about 33.0 − 16.8 − 3.5 = 12.7 ps less that difference at FF,
       before the 4 ps margin (derived). A gate whose registers span two
       taps, such as the broadcast word's, puts copies on taps up to
       38.7 ps apart at FF (K3). The transport stages are apart by design,
       so no grouping pairs them. No report gives the depth of the common
       point of a padded path.
     - high
     - Partly taken: gate copies leave most zero-logic pairs under one tap
       and one leaf level, and the class fell from 2,100 to 805 cells (top
       route 37). The rest are the source buffer's capture registers into the
       transport's first stage, which the SRAM zone's lead puts on an earlier
       branch, and shadow copies into broadcast copies on other leaves. One
       gate for the transport chain in the RTL was not made: its copies
       would still split by place between the SRAM zone's tap and the
       column's, so the cause would stay. Recorded as a miss of the
       1,455-cell aim. Since release 1.7.1 a sink between two taps takes
       the tap of most of its zero-logic transfers, so the capture gates go
       with the transport's first stage, and the top's copies take at most
       9 fF, so a light shadow copy comes less far before a full broadcast
       copy (run record "Hold cells at the tops").
     - ``make hold-cells-top`` (zero-logic class against 2,100, and the
       aim of 1,455 in all), sign-off ``slack`` (hold, FF)
   * - K8
     - The chains are ordered by clock arrival in the clock tree stage, on
       the placement estimate (which priced release 1.3's trunk at 405 ps
       against 333 ps at sign-off) and before the ECO's delay cells. A copy
       that gets one delay cell is clocked 14.0 ps later at FF than when
       its chain was ordered, so the scan hop into it keeps about −0.3 ps
       of hold at FF in the shift mode, as in K4. The order also puts each
       top segment's latest leaf right after the tile's earliest, so the
       hop out of each tile takes the spread of both (the top's registers
       run from 159.3 to 221.4 ps at FF on the first layout), on all 32
       chains.
     - medium
     - Partly taken: the ECO stage now delays whole branches only, so the
       order within a tap stands. The chains are still ordered on the
       placement estimate, and the hops between taps are counted in the
       scan class of ``make hold-cells-top``.
     - ``make hold-cells-top`` (scan class against 860), ``make
       scan-shift-top``, sign-off ``slack`` (hold, FF, ``shift``)
   * - K9
     - The reorder keeps each leaf's flops in their old order and puts the
       earliest leaf last, so a chain can end on the first stage of
       ``u_reset_sync`` or of a crossing's request or acknowledge
       synchronizer, which are ungated. That stage then drives the wire to
       the scan output's first repeater (up to the 90 um repeater step),
       which slows its resolution, and a port of the cluster in the
       functional mode. Sign-off's crossing check does not judge scan
       paths, and the chain walk reports only lengths and inversions.
     - low
     - Open: the branch order can still put a synchronizer's first stage at
       a segment's tail. Sign-off's ``crossings`` passed on the released
       pair, and ``make scan-shift-top`` shifts every chain. Left for the
       next change of the scan order.
     - ``make scan-shift-top``, sign-off ``crossings`` at the top
   * - K10
     - What the integrator sees changes by corner. On the first layout the
       top's insertion is 278.4, 227.1 and 201.0 ps at SS, TT and FF,
       against release 1.3's 333.1, 246.8 and 199.7 ps (read), so the
       spread from SS to FF falls from 133.4 to 77.4 ps. The feed at the
       port drives the wire to the trunk driver alone, so feed and trunk
       grew at FF (65.4 to 72.9 ps) while they shrank at SS (113.8 to
       100.2 ps). A chip tree balanced on the new SS figure with cells of
       release 1.3's ratio (1.67) clocks the cluster about 34 ps late at FF
       (derived), which the stream inputs' minimum delay of 0 does not
       cover. The integration notes (Clocks) still give release 1.3's
       figures and a tile pin clocked early by its own tree (162.4 ps).
     - medium
     - Taken: the integration notes give sign-off's insertion at SS, TT and
       FF of the released pair and say how the tile pins are fed.
     - ``make clock-budget`` at SS, TT and FF, ``make check-views``
   * - K11
     - The cut at multiples of 16 leaves small copies. 17 registers give
       copies of 16 and 1, and 130 give eight of 16 and one of 2. An
       ``ICGx4`` in SLVT with one SDFH clock pin switches in about 18 ps at
       SS, against about 28 ps with sixteen (about 11.5 fF with the wire,
       the kit's SS Liberty at 10 to 20 ps input slew), so copies of one
       gate differ by about 10 ps, and transfers between them lose it.
     - low
     - Taken: the registers are shared out evenly over the groups that they
       need (17 registers give copies of 9 and 8).
     - the clock tree stage log, ``make hold-cells-top``
   * - K12
     - Every copy hangs on the ungated tree, so the clock that never stops
       now reaches at least 200 gate clock pins in each tile and 660 at the
       top (3,196 and 10,597 gated registers at 16 a copy), 2.2 fF each,
       where a gate had one pin before. That is about 5 pF more that
       switches every cycle, about 3 mW at 0.7 V and 833 ps before the
       wires (derived), in a cluster of about 133 mW, and the SLVT gates
       leak more. An idle tile saves less by its gates.
     - low
     - Measured, not cured: the clock network draws 2.13 mW a tile (1.47
       in release 1.3) and 8.44 mW at the top (3.96) at TT on the sustained
       workload, and the cluster 8.9 mW more. Fewer or smaller copies were
       not tried.
     - sign-off ``power`` at both levels
   * - K13
     - None for the clock gating setup check at a far copy. The longest
       enable, ``reset`` from ``u_reset_sync`` to the east zone's copies
       (about 330 um), keeps several hundred picoseconds of the 803 ps at
       SS, and a copy's clock now comes at the leaves (derived).
     - none
     - None needed.
     - sign-off ``slack`` (setup, SS)
   * - K14
     - None at ENA for a copy on its launching register's tap without delay
       cells (about 41 ps of clock to output and OR against 10 ps of
       uncertainty and the gate's hold at FF), nor at SE, where
       ``scan_en`` is 0 by case analysis in ``func`` and has 4 ns with a
       minimum of 0 in ``shift``.
     - none
     - None needed.
     - sign-off ``slack`` (hold, FF, both modes)
   * - K15
     - None for gates whose enable holds ``reset``. Copies share CLK, ENA
       and SE with their gate, so every copy opens while ``reset`` is
       held and all close on one edge after it. The ring domain has no
       gates.
     - none
     - None needed.
     - ``test=resets``, ``make scan-shift-top``
   * - K16
     - None for equivalence. Sign-off's ``equiv`` proves clock gates as
       enables and takes cloned and resized cells, and each copy is joined
       to its gate's CLK, ENA and SE nets. CI's ``equiv-tile`` reads the
       netlist before the clock tree, so only ``make signoff`` covers the
       copies.
     - none
     - None needed.
     - sign-off ``equiv`` at both levels
   * - K17
     - None for chain domains and lengths. The clone and the reorder keep
       each segment's flops, chain 32 alone holds ``ring_clk`` and is not
       reordered, and the chains hold 1,164 to 1,166 flops (tile chains
       814 and 815), under 3,000.
     - none
     - None needed.
     - ``make scan-shift-tile``, ``make scan-shift-top``
   * - K18
     - None for a scan hop inside one copy, whose clock is common up to the
       gate's output (about 33.0 − 16.8 − 1.8 = +14 ps at FF in
       ``shift``, derived).
     - none
     - None needed.
     - sign-off ``slack`` (hold, FF, ``shift``)
   * - K19
     - None for the SLVT share. About 230 copies a tile and 750 at the top
       with the SLVT tree add about 1.7 and 2.6 points to 11.6% and 5.5%,
       under 32% (derived), checked in the clock tree and ECO stages.
     - none
     - None needed.
     - ``check_slvt_share`` in both stages, sign-off
   * - K20
     - None for the slew under a copy. An ``ICGx4`` with at most 16 clock
       pins of 0.46 fF within 20 um drives about 11.5 fF, well inside
       50 ps in the tile and 60 ps at the top.
     - none
     - None needed.
     - sign-off electrical checks
   * - K21
     - None for the reset and crossing bounds. They ignore clock latency
       and both reset ports count from the clock's edge, so the insertion
       does not enter. The bound from ``ring_rst_n`` to the ring outputs
       counts latency, 110.8 ps of ``ring_clk`` under 20 ns.
     - none
     - None needed.
     - sign-off ``slack`` (reset ports, crossings)
   * - K22
     - None by reading for port skew and the port budgets. The port
       registers sit on the SRAM-zone and east taps, the late ones, and
       the top's latest register is 25.0 ps after its mean on the first
       layout, inside sign-off's 41.65 ps. The budgets count from the mean
       register and move with it, and the result port gives up at most
       that lateness from the +98.4 ps that the flow read on top route 23.
       Each tile's skew is 11.0 ps against 30 ps, and the staged
       configuration registers' copies share their strobe, so every bit
       loads on one edge.
     - none
     - None needed.
     - sign-off ``clocks`` and ``slack`` at the top, ``make clock-report``

Clock power
-----------

For release 1.5 (the same period, function, RTL and latency, with gate copies
grouped by load and span, LVT wherever the insertion budget allows, and each
level's setup margin in the repairs taken from what the flat cluster needs),
one reviewer who had no part in the change read the plan's sections on
clocks, timing and test and on releases 1.4 and 1.5, the record "Clock
distribution and hold at 833 ps", the constraints notes, both SDC files, the
clock tree, ECO and scan scripts of both levels, the clock budget, clock
report and hold cell scripts, and the change as it was drafted.
The tile was laid out in five forms while it was reviewed:

* a, the trial of commit 047b25f, an LVT ``ICGx2`` and an LVT leaf buffer
  for each group of up to 30 fF,
* b, one LVT ``ICGx2`` to ``ICGx5`` a group, chosen by load, up to 22 fF
  within 30 um, with a setup margin of 50 ps,
* c, as b with SLVT ``ICGx2`` to ``ICGx4``, a margin of 30 ps and the SLVT
  data cells returned to LVT at 30 ps in the ECO stage,
* d, as c with an LVT tree,
* e, as c with groups of up to 18 fF, the candidate (41 gates and 131
  copies).

Release 1.4's figures are read from the released pair (tile route 14, top
route 37), its sign-off reports and the own checks on it, or timed on that
pair flat with sign-off's parasitics.
Layouts b, c and e were timed or counted at their ECO stage on the flow's
extraction, beside release 1.4's tile at the same stage, and their hold
cells counted on the ECO or final database.
The power of a, b, d and e is read from sign-off's power check run alone
on each final tile, as given with the layouts.
Other figures are derived from the kit's NLDM Liberty at SS, TT and FF.
Each row says which.
The first top of the change (94 gates and 688 copies in SLVT by the same
rules, on layout e's views) was taken from the main build at its ECO stage,
before it was named for review, and timed flat with layout e on the flow's
extraction.
No whole sign-off run or own check was run.
L1 to L4 are faults that the candidate still has, L5 to L10 and L14 are
risks and gaps with their failing case, and the other rows hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The bounds leave 6.0 ps on the cluster's mean (264.0 ps against 270
       ps) and 14.4 ps on the tile's tree (105.6 ps against 120 ps) at SS
       (read, ``make clock-budget`` on release 1.4). The first cluster of the
       change reads 270.3 ps, with the tile's tree at 112.0 ps (122.8 ps
       late), in the clock budget's own script run flat on the flow's
       extraction (timed), where release 1.4's released pair read 263.0 ps on
       the same kind of extraction (read). The cluster's mean follows the
       tile's path, because the ECO stage aims every top branch at the latest
       tile pair. Layout e's registers come 10.0 ps later than release 1.4's
       at SS (130.9 against 120.9 ps from the ``clk`` pin, timed, and 7.8 ps
       by the measure given with the layouts). Its copies carry 18.6
       registers on average against 11.2 and take 36.2 ps against 28.7 ps,
       and the tree above them still has three buffer levels for 165 of its
       172 gates, although it drives 113 fewer gate clock pins (counted).
       Layouts b and c came 15.6 and 9.9 ps later (timed), d 22 ps and a more
       still (read). An LVT tree buffer takes about a fifth more than its
       SLVT twin (``BUFx12f`` at 40 fF, 40.3 against 33.2 ps at SS, derived),
       so no level on the tile's path can go LVT without time found
       elsewhere, as d showed. Each picosecond added in the tile also moves
       the aim of every top branch and adds balance cells there.
     - high
     - Hold the tile's copy level within about 6 ps of release 1.4's at SS,
       which with SLVT copies means about 14 fF a copy (an SLVT ``ICGx4``
       takes 34.5 ps there, derived), or take a buffer level out of the
       tree above the copies on purpose and show it in the clock tree stage
       log before routing. Take the slower cells at the top, where every
       register sits behind at least one balance cell of 16.1 to 20.6 ps at
       SS (read), so that a top gate or tap tree up to about 16 ps slower
       only replaces balance cells.
       Done: the copies take the smallest SLVT gate that drives their group
       with 45 ps of slew at SS instead of 60 ps (trial g), and the top's
       ECO stage adds a balance cell only where it brings a branch nearer
       its aim and sizes the last one (trials h and i). A tree of our own
       with one level fewer was tried in the tile and was slower, and LVT
       tap trees at the top were not tried. The released pair's figures
       are in the run record "Clock power at 833 ps".
     - ``make clock-budget`` at SS (tile tree and cluster lines), which
       fails on neither bound (L3)
   * - L2
     - The slew that the copies must keep at the clock pins has no number
       that a check holds. Neither SDC sets ``set_max_transition
       -clock_path``, so ``make clock-report`` holds no pin to a limit, and
       sign-off's electrical checks read the kit's 320 ps. The tree
       builder's 50 ps (tile) and 60 ps (top) hold only its own nets on the
       placement estimate. Layout e's register clock pins reach 59.8 ps at
       SS with a median of 48.2 ps, against 41.5 and 28.7 ps in release 1.4
       at the same stage, and b and c reached 64.4 and 66.3 ps (timed). From
       30 to 60 ps of clock slew, the ``SDFHx1``'s clock to output grows by
       5.3 ps at SS and its scan input's hold by 3.0 ps at FF (derived). On
       release 1.4 the top already has 323 gate clock pins above 60 ps at
       SS, up to 75.1 ps at the shadow words' copies, and its trunk drivers'
       inputs reach 117.9 ps (timed, flat on sign-off's parasitics).
     - high
     - Write the limit into both SDC files as ``set_max_transition
       -clock_path``, so that ``make clock-report`` reads it at every pin
       of the tree in both modes at SS and FF and fails where one is over.
       A limit of 60 ps would fail release 1.4 at 336 pins, so the top's
       tap trees must drive their gate pins harder or carry fewer copies a
       leaf. Size the copies' load table on that limit and on the extracted
       wire, since the estimate of 0.17 fF/um let the drafts pass the
       builder's own 50 ps.
       Not done as written: sign-off's ``clocks`` check already holds every
       register clock pin to 60 ps at TT, the kit's limit, and the copies'
       table is now sized for 45 ps at SS. No SDC sets a clock path limit,
       so ``make clock-report`` still holds none, and the slew at SS is not
       held by any check.
     - ``make clock-report`` (clock path slew), once an SDC sets the
       limit. None now.
   * - L3
     - No check that fails holds the bounds that decide the release.
       ``make clock-report`` fails a tile above 30 ps and the cluster above
       60 ps, against 20 and 50 ps now. ``make clock-budget`` prints
       "within" or "over" against 120 and 260 ps and always passes, so a
       cluster's mean of 270.3 ps (L1) passes. ``make hold-cells-tile`` and
       ``make hold-cells-top`` print the counts, have no limit and are not
       among the own checks. Release 1.4 sits on the hold cell bounds (678
       and 2,385) and 5.3 and 7.9 ps under the skew bounds (14.7 and
       42.1 ps, read), and layout e has 676 hold cells (counted), so a
       small change can break any of them unseen.
     - high
     - Set the clock report's limits to 20 and 50 ps, let the clock budget
       fail above 120 ps for the tile's tree and above 270 ps for the
       cluster's mean (the 260 ps aim stays a printed aim), and add a hold
       cell check with the limits 678 and 2,385 to the own checks. Each
       limit is seen to fail once on release 1.4 with a tighter value.
       Done in commit 37bd7d6, with the limits as written; each was seen to
       fail on release 1.4's layouts (264.0 ps against 250 ps, 42.1 ps
       against 30 ps and 678 cells against 600).
     - ``make own-checks`` in ``make signoff``, once changed. None now.
   * - L4
     - Larger groups move the hold cells between classes, and neither count
       has room. The first top of the change has 2,698 hold cells against
       2,385 (counted on its ECO stage). Layouts a, b and c had 896, 733 and
       736 against the tile's bound of 678 (a read, b and c counted), and e
       has 676 (read from its count on the final database). Against release
       1.4, e's zero-logic class rose from 86 to 97, mostly between copies of
       consecutive stage gates (``gen_stage_gate[11]`` into ``[12]``), the
       input port class from 337 to 377 and the delay lines from 47 to 67,
       while the scan class fell from 248 to 183. Layout e's copies take 7.6
       to 23.1 ps at FF against 12.2 to 19.0 ps (timed), and a zero-logic hop
       between two copies keeps about 33.0 − 16.8 − 2.3 = 13.9 ps at FF less
       their difference (terms as in K7), against the tile's hold margin of
       12 ps. Hold cells cost little power, 0.057 mW for the tile's 678 and
       0.171 mW for the top's 2,385 at TT (read, sign-off's instance table),
       under 0.5% of the cluster, so their count binds and their power does
       not.
     - high
     - Give the copies of consecutive stage gates one delay at FF, by one
       cell and like loads within each stage (release 1.4's even cut did
       this by register count), and keep stage to stage transfers under one
       copy where the load allows. Count the classes against 678 and 2,385
       on every layout.
       Tried: one cell for all copies of a gate (trial j) spread the tile's
       registers to 17.4 ps and gave the top 2,771 hold cells, so each copy
       keeps the smallest cell for its own load. The counts now fail above
       the bounds (L3). The top's growth is traced in L10.
     - ``make hold-cells-tile`` and ``make hold-cells-top``, sign-off
       ``slack`` (hold, FF, both modes)
   * - L5
     - The flat cluster asks of the tile only the flat aim of +30 ps. Flat,
       the tile's worst path (``root_square_mantissa_s18`` into
       ``weight_high_s19``) keeps +67.3 ps against +67.5 ps alone (read,
       ``make flat-timing`` and sign-off on release 1.4), because the top's
       clock is common to both ends of a tile path, and the paths across the
       tile pins keep at least +407 ps at SS (timed). Layout e sets 30 ps
       and returns SLVT data cells to LVT at that margin, but hold repair
       runs after the return, and the tile leaves its ECO stage at +29.2 ps
       at SS, under its own margin (read, c likewise at +28.5 ps). Release
       1.4 signed off 4.1 ps above its ECO stage, so e would sign off near
       +33 ps and the flat cluster with it (derived), 3 ps over the aim.
       The clock tree stage still makes SLVT cells for the ECO stage to
       return (e has 18.0% SLVT after the tree and 6.9% in its final
       netlist, counted). With 50 ps, tile route 14's clock tree stage found
       80 endpoints under the margin and resized 2,143 cells, 1,456 of them
       to another threshold voltage, and its log says that before detailed
       routing the repair sizes all cells together, most of them on paths
       that met (read).
     - medium
     - Derive each level's margin in the constraints notes from the flat
       aim and the difference between the ECO stage and sign-off on release
       1.4 (+4.1 ps in the tile and +6.7 ps at the top). Return cells to LVT
       with what hold repair costs kept in hand, or after it. Let the clock
       tree stage's repair change only the cells of failing paths.
       Done in part: the margins are derived in the constraints notes
       (Repair margins). The return to LVT still runs before hold repair,
       and the clock tree stage's repair is the tool's own.
     - ``make flat-timing`` (setup, SS, both modes), sign-off ``slack``,
       ``make slvt-trace`` (no pass or fail)
   * - L6
     - Each gate clock pin on the tree that never stops costs about 2.1 µW
       at TT in SLVT and 1.8 µW in LVT, whatever its drive (derived). The
       pin takes about 2.3 fF from ``ICGx1`` to ``ICGx5``, which the tree
       charges every cycle (about 1.35 µW at 0.7 V and 1.2 GHz), and the
       idle gate draws about 0.61 fJ a cycle in SLVT and 0.39 fJ in LVT.
       Layout e's 113 fewer gates are thus worth about 0.24 mW of the
       0.49 mW that its clock network saved (2.13 to 1.64 mW, read), and
       the rest is in the tree (32 clock buffers against 43, counted). The
       tile's aim of 1.5 mW needs 0.14 mW more, about 65 gates' worth, and
       each gate fewer makes the copies larger and slower (L1). Layout b
       reached 1.45 mW with LVT copies, at 15.6 ps more insertion (read
       and timed). At the top,
       all 1,295 copies cost about 2.7 mW while the aim needs 3.44 mW less
       (8.44 to 5.0 mW), so the top's tree (4.68 mW, 0.375 mW of it in 64
       balance cells, read) must give most of it, and a later tile tree adds
       balance cells to every top branch.
     - medium
     - Put this arithmetic in the plan's power budget by class, so that
       the tree's share of each aim is known before layout. The bounds come
       first, and an aim that three attempts miss is listed with its best
       figure.
     - sign-off ``power`` at both levels, ``make power-classes``
   * - L7
     - The copy tables fail quietly on a bad entry. ``master_for_load``
       compares a load with each entry's limit, and an entry with no limit
       compares as a string and falls through to the last cell. The top's
       stage as it stood at the start of the change, with release 1.4's
       settings, would have run without an error in this way, with 16
       registers read as 16 fF and every copy kept as an SLVT ``ICGx4``.
     - low
     - Let ``master_for_load`` stop on a limit that is not a number.
       Done: it stops on an entry that is not a master and a number.
     - the clock tree stage logs (copies by master)
   * - L8
     - A copy's delay below its clock pin is skew, since the tree builder
       balances the copies' clock pins only. Layout b's LVT copies took
       21.1 to 56.5 ps at SS and spread its registers over 18.4 ps against
       14.8 ps in release 1.4 at the same stage (timed), about 18 ps
       against the 20 ps bound at sign-off (derived). Layout e's SLVT
       copies (12.9 to 41.1 ps) keep 13.5 ps (timed). A mix of thresholds,
       or a light copy beside a full one of another cell, brings the spread
       back.
     - low
     - Keep one threshold voltage among a tile's copies, and print the
       spread of the copy level in the clock tree stage log.
       Done in part: every copy is SLVT at both levels. The spread is not
       printed in the log; ``make clock-report`` fails a tile over 20 ps.
     - ``make clock-report`` (tile skew, 20 ps once L3 is fixed)
   * - L9
     - The SLVT share given with layout e (12.4%) matches no count that we
       could make. Its final netlist holds 1,043 SLVT of 15,074 cells
       (6.9%) by the rule of ``make check-targets``, which leaves taps,
       fillers and decaps out, and the flow's stage check counts taps too.
       Release 1.4's 21.8% is of the first kind.
     - low
     - Take the share in the records from ``make check-targets``.
       Done: the run record takes the share from ``make check-targets``.
     - ``make check-targets`` (SLVT share)
   * - L10
     - The tile terms into the top's columns took 407 hold cells on the
       first top of the change against 84 in release 1.4 (counted on its
       ECO stage), most of the top's excess over 2,385. After padding, those
       paths keep +20.7 ps at FF flat (``u_tile_s2/term_pot[8]`` into column
       2's ``south_terms_q``) and the spine inputs at least +43.2 ps (timed,
       against +15.0 and +33.4 ps in release 1.4). The tile's term registers
       come 0.7 ps after the tile's mean at FF in layout e and 0.3 ps in
       release 1.4 (timed), and the tiles move about 1 ps earlier against
       the columns at FF (derived, from 5.2 ps later at FF and 10.0 ps at SS
       against SLVT balance cells that scale about 1.6), so the cause lies
       on the top's side, in the column term registers' copies against their
       tap's mean, and was not traced.
     - medium
     - Trace the term class by the copy of each capturing register before
       the top is balanced again, and aim each column's tap on its term
       registers if they are the late ones. Measure the tile's minimum input
       delays again on the rebuilt top.
       Found in part: that top read the tile's fast and typical views of
       release 1.4, because the top's stages stamped the views without
       building them first (fixed in commit 050d2f5), and its balance cells
       overshot the columns' aims by up to 17 ps. With the views rebuilt
       and the last balance cell sized, the class came to 217 cells on
       trial m's top. The capture by copy was not traced.
     - ``make hold-cells-top`` (tile to register class), ``make
       flat-timing`` (hold, FF, both modes), ``make port-budget``
   * - L11
     - None for scan shift at 100 MHz. Layout e keeps +5,247 ps of shift
       setup at SS and +12.7 ps of shift hold at FF in its ECO stage
       (read), and ``scan_en`` reaches the test enables with 4 ns. Hold in
       shift is that of the functional mode plus the scan hops of L4.
     - none
     - None needed.
     - sign-off ``slack`` (``shift``), ``make scan-shift-tile``, ``make
       scan-shift-top``
   * - L12
     - None for reset and the gate enables. Copies share their gate's
       enable, which includes the synchronized reset, so every copy opens
       while reset is held and all close on one edge. The enables keep at
       least +252.3 ps (tile) and +129.5 ps (top) of setup at SS and +47.9
       and +50.5 ps of hold at FF (timed on release 1.4). A copy's own
       delay lies after its enable's check, and a slower launching copy
       takes about 8 ps from the setup side in layout e (timed).
     - none
     - None needed.
     - ``test=resets``, sign-off ``slack`` (clock gating checks)
   * - L13
     - None for a configuration change. The copies of the softening and
       scale gates share the strobe in their enable, so every bit of a
       configuration register loads on the same edge whatever copy it sits
       on, and the top holds the staged values until the strobe has passed
       the last stage that uses them. The scale gate's enable from
       ``strobe[21]`` keeps +47.9 ps of hold at FF (timed on release 1.4).
       A configuration register on a slower copy launches later into the
       datapath, which setup at SS covers.
     - none
     - None needed.
     - sign-off ``slack``, ``test=config``
   * - L14
     - No gate drives registers of two levels, since the tiles are
       hardened. At the top a group takes the tap nearest its copy, and the
       ECO stage aims each tap on the mean of all registers below it, so a
       group across the line between two taps moves with its tap. The top's
       span grows from 20 to 30 um in the drafted settings, which can take a
       stream input's capture registers from the SRAM zone's tap, clocked
       15 ps early for their hold, to column 0's, and each such bit then
       takes a hold cell in the input port class (795 in release 1.4,
       read).
     - low
     - Keep the SRAM zone's registers in groups of their own tap.
       Done in part: the top's span is 24 um. At 30 um the input port class
       took 886 cells and at 24 um 825, against 795 in release 1.4. Groups
       are not yet kept to one tap. Since release 1.7.1 a sink between two
       taps may move to the tap of its zero-logic transfers, except a sink
       whose registers take an input port, which keeps its tap.
     - ``make hold-cells-top`` (input port class)
   * - L15
     - None for the free registers. Layout e's 61 free registers arrive
       126.6 ps on average against 131.0 ps for the gated ones at SS
       (timed), under the 12 ps from which a group gets a leaf buffer, and
       the tile's spread stays at 13.5 ps with them.
     - none
     - None needed.
     - ``make clock-report`` (tile skew)

Square derivative
-----------------

The square derivative (``force_tile_square`` and ``hambo_fpc_square``) keeps
the RTL, the period, the port budgets and the latency, and changes the
outline to 275.886 x 257.04 um with two columns of three SRAMs and tiles of
39.528 x 102.33 um.
One reviewer who had no part in it read the plan's section "Square
derivative", the top floorplan notes (Derivative: the square cluster), the
derivative's settings, the grid, clock tree and scan scripts of the top,
the stage logs and reports of both derivative levels beside those of the
released pair, and sign-off's partial slack runs of both derivative levels.

We timed the derivative flat in the functional mode at SS and FF with the
project's own clock budget, clock report and flat timing scripts, on the
netlists and parasitics of sign-off's partial slack runs, and timed the
worst paths from and into every SRAM, from the streams and to the results
on the same design.
We counted on the final databases the tile pins that lie under the top's
spine straps, the cells by zone, the M8 shapes between the stacked macros
and the places of the stream and write data registers, and we counted the
routed segments that cross each channel between tile columns in the final
DEF of both tops.
Other figures are read from the stage reports, the own checks' hold cell
logs and sign-off's partial reports, or derived from the settings, the SRAM
LEF and the grid stage's bump list.
Each row says which.
We did not run the shift mode flat, a drop analysis, our own DRC, the scan
shift, the chain walk or the latency check, and no layout was rebuilt.
M4, M7 and M10 are faults or unmeasured risks of the derivative, M3, M5,
M9, M11 and M12 are smaller faults in the notes or the build, and the other
rows hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - None for the tile's pins. The 424 pins take 30.53 um with 4.50 um
       to spare at each end (read, settings check). The top's spine straps
       on M5 stop 0.53 um (VDD) and 0.80 um (VSS) short of the pin edge,
       and 46 of u_tile_n0's 424 pins lie on a track within a spacing of
       one (counted), 10.8%, the same share as the released pair's 6 of 56
       per 5.4 um. Both detailed routes end with no signal marker (read), and
       the tile's busiest gcell is at 76% (read).
     - none
     - None needed.
     - sign-off ``routing`` and ``drc`` at both levels
   * - M2
     - None for the spine's fill. The spine holds 4,002.7 um² of cells in
       18,592 instances and the east zone 426.8 um² (counted), about 40.5%
       of the spine's 9,877 um², against the notes' 41%.
     - none
     - None needed.
     - ``make check-floorplan``, top global route
   * - M3
     - The busiest cut carries more bits than the notes count. Between tile
       columns 2 and 3 (x = 215.244 um) 1,040 routed nets cross, 1,009 of
       them inside the spine, with 520 M4, 381 M6 and 190 M2 segments there
       (counted, final DEF), against the notes' 720 bits. The notes' free
       tracks (about 700 M4 and 720 M6) are then 1.4 times the bits, not
       twice. The released top has 972 at its busiest cut by the same
       count, so the 720 was already low there.
     - low
     - Count the bits at each cut from the routed top and put that figure
       and its ratio to the free tracks in the notes.
       Done: the notes give the routed count and the ratio of 1.4.
     - top global route (usage by layer), sign-off ``routing``
   * - M4
     - The top's grid has two M8 spacing faults between VDD and VSS. The
       grid stage writes a 0.5 um VDD strap from x = 14.392 to 57.808 um
       into each gap between stacked macros (y 84.586 to 85.086 and 171.946
       to 172.446 um), 0.744 and 0.736 um from the 1 um VSS straps of the
       tile rows' bands (read, grid stage DEF and the final database). The
       routed top keeps the 2 markers at detailed route, ECO and finish
       (read). The released pair has none, because its 20.25 um gap held
       no such strap. The gaps as built are 2.64 and 2.376 um.
     - high
     - Keep the grid stage from putting a strap into the gaps between
       stacked macros, or widen the gaps to a size at which any strap there
       keeps the kit's spacing to the bands, and let the floorplan check
       fail on a grid marker before placement.
       Done in part: the derivative's rows stop 1.35 um from each SRAM, so
       the gaps hold no rows and the grid stage writes no strap there
       (counted on the next grid stage's DEF). The floorplan check does not
       look for grid markers.
     - sign-off ``drc`` and ``grid`` at the top, the finish stage's DRC
       report, ``make check-floorplan`` once extended
   * - M5
     - The congestion moved to the west channel. The top's global route
       reads its tightest gcell at (16.0, 85.5) to (18.2, 87.8) um, 117% of
       what detailed routing can fill, with 0.3% of the die above 100%
       (read), against 111% and 0.1% on the released top. It lies at the
       gap between the two lower west macros, beside their M4 pins, where
       the grid fault of row M4 also lies. Detailed routing left no signal marker (read).
     - low
     - Widen the gaps between stacked macros by a few rows each, which
       the area allows (about 74.5 um² a row), and recount the tightest
       gcell.
       Not done: the gaps hold no rows since row M4's fix, and the released
       layout's global route ends with no overflow.
     - top global route, sign-off ``routing``
   * - M6
     - None for the feeder's and the tree's long wires. Flat at SS the
       outer macros' reads keep at least +201.0 ps (target even into a
       shadow gate's enable) and +379.6 ps (list 1 even into
       ``capture_even``), the writes into the macros at least +280.1 ps,
       and the results +119.9 ps (timed). Every flat path other than the
       stream inputs keeps at least +32.2 ps, so the tiles' terms into the
       tree keep at least that (timed).
     - none
     - None needed.
     - ``make flat-timing`` (setup, SS), sign-off ``slack``
   * - M7
     - The zone tap's place costs the stream inputs their margin. Flat at
       SS the worst path is ``tgt_data[112]`` into
       ``u_target_buffer.ready_q``, +17.4 ps, and ``src_valid`` into
       ``fill_index`` keeps +23.7 ps (timed), against the flat aim of
       +30 ps and +21.0 ps in release 1.5. The capture clock arrives at
       206.7 ps against the 263.2 ps from which the input budget counts
       (timed), 56.5 ps early against 45.0 ps in release 1.5 (read).
       ``ready_q`` stands in the east channel at x = 61.4 um, 52 um from
       the zone tap at x = 9.5 um (counted), while the write data
       registers stand beside the ports. Sign-off's partial top run reads
       +27.3 ps of setup at SS (read).
     - medium
     - Aim the zone tap no earlier than the stream inputs' hold needs, or
       give the stream control registers in the east channel the column
       tap, and keep the stream capture registers in the west channel.
       Time the stream inputs flat against the aim.
       Done otherwise: the derivative's top repairs with a 40 ps setup
       margin and returns SLVT cells to LVT at 40 ps, since flat reads the
       stream inputs about 10 ps worse than the top alone. The next layout
       reads +32.2 ps flat at SS and +44.1 ps for the top alone (timed on
       sign-off's partial runs); the zone tap was not moved. The released
       layout (square top route 5) reads +32.2 ps flat and +44.2 ps for the
       top alone (timed, own flat timing check and sign-off's slack).
     - ``make flat-timing`` (setup, SS), ``make hold-cells-top`` (input
       port class)
   * - M8
     - None for the clock tree. Flat at SS the tile's tree takes 112.0 ps
       from its pin (123.0 ps late), the cluster's mean is 242.3 ps, each
       tile's skew 13.9 ps and the cluster's 42.8 ps (timed), against the
       bounds of 120, 270, 20 and 50 ps and release 1.5's 109.1, 266.8,
       13.2 and 44.7 ps. The shorter trunk gives back more than the taller
       tile takes, 50.7 ps to the tile pins against 73.0 ps in release
       1.4's budget (timed, read). The tile's far corner is 19.8 + 102.3 = 122.1 um from its
       clock pin, against 101.6 um in the released tile (derived), which
       fits the 2.9 ps of growth.
     - none
     - None needed.
       The cluster's skew later reached 50.2 ps (square top route 2) and
       was brought back by aiming the column taps 10 ps before the aim. The
       released layout (square top route 5) reads 112.0 ps, 243.4 ps,
       13.9 ps and 49.0 ps (timed, own clock checks).
     - ``make clock-budget`` and ``make clock-report`` at SS
   * - M9
     - The SRAMs are not clocked 40 ps ahead, as the plan says. Flat at
       SS their clock pins arrive at 224.7 ps on average (219.3 to
       231.5 ps), 8.0 ps before the top's registers and 21.7 ps before the
       tiles' (timed). Their inputs hold by padding, with 48 of the top's
       2,133 hold cells ending at SRAM pins (read), and the flat hold at
       FF is +3.9 ps into ``u_target_buffer.u_odd``'s ``wd_in[101]``
       (timed), against +5.7 ps in release 1.5. Sign-off's partial top run
       reads +3.8 ps (read).
     - low
     - State the SRAMs' lead as built in the plan, or make the ECO stage
       reach it, and count the hold cells at the SRAM pins against the
       released pair.
       Not done: release 1.5's SRAMs come 10.7 ps before its top registers
       by the same measure (read), so the derivative keeps the released
       pair's behaviour, and its lead is counted against the latest tile
       pair, 21.7 ps in the derivative.
     - ``make clock-budget`` (SRAM line), ``make hold-cells-top``,
       sign-off ``slack`` (hold, FF)
   * - M10
     - The drop of the derivative was not measured, and its VSS bumps sit
       away from its edges. The grid stage places 49 VDD and 36 VSS bumps
       (read), the VSS ones at x = 37.943 to 237.943 um and y = 28.52 to
       228.52 um, so the east zone's accumulators and the west channel lie
       20 to 38 um from the nearest VSS bump column, against 5.1 um at
       both edges of the released die (derived). Each VSS bump carries
       about 11% more current than in the released top at the same power
       (derived). The tile's 200 via stacks, each strap fed every 8 um,
       hold its share by construction (counted). Neither the grid-only drop
       nor sign-off's ``ir`` has run on the derivative. A VDD bump over
       every cluster's centre in a 4 by 4 array also needs a cluster pitch
       that is a multiple of 40 um, 280 um here, which the notes do not
       state.
     - medium
     - Run the grid-only drop and sign-off's ``ir`` on the derivative
       before its release, and if the VSS share is short, move the bump
       grid so that a VSS column falls near each edge. State the cluster
       pitch on the chip in the notes.
       Done: sign-off's ``ir`` read 2.09% on VSS with a VDD bump over the
       centre. The derivative's bumps now sit 8 um west and 10 um south of
       it (42 VDD and 42 VSS bumps), which read 1.17% and 1.90%, and the
       integration notes give the 280 um pitch and the bump places.
     - sign-off ``ir`` and ``power`` at both levels, the grid-only drop
   * - M11
     - The top's chains are uneven. The north chains carry 451 or 452 top
       flops and the south chains 249 or 250 (read, scan stitch log), so
       the longest chain holds 815 + 452 = 1,267 flops against 1,169 in the
       released pair, 8.4% more shift cycles. The repeaters fell from 117 to
       81 (read). Whether a chain ends on a synchronizer's first stage (K9)
       was not walked on the derivative.
     - low
     - Share the top's flops between the chains by count rather than by
       side of the spine, and walk the chain ends.
       Not done: the longest chain stays far under the 3,000 flops a chain,
       and sign-off's ``crossings`` passes on the derivative's top, which
       fails a chain that ends on a synchronizer's first stage.
     - ``make scan-shift-top``, the scan stitch log
   * - M12
     - The notes' derivation holds (952 rows, 379 tile rows with 374 in the
       core, 39.528 um, pitch 49.680 um, zone 71.28 um, 275.886 x
       257.04 um, 70,914 um², 1.073, all derived), but several figures are
       off. The widest tile that fits is 40.50 um (750 sites), not about
       40.7 um, because at 751 sites the pitch snaps to 50.976 um and the die
       to 280.8 um, 72,177 um² (derived). The east zone starts at
       259.848 um, tile column 3's east edge, and is 16.038 um (read), not
       at 259.886 um. The north macros stand at y = 173.016 um, not
       173.04 um, so the gaps are 2.64 and 2.376 um, not 2.16 um (read).
       The zone saves 33.70 um, not a whole column of 34.99 um, because the
       columns stand 1.424 um apart. The tile's far corner is 1.2 times as
       far from its clock pin as before, not twice (M8).
     - low
     - Correct the figures in the notes and the plan.
       Done.
     - ``make check-floorplan``, ``make check-settings``
   * - M13
     - None for the west channel. It holds 291.8 um² of cells in 2,131
       instances, about 6% of its rows, with the 230 write data registers
       of both buffers and the zone tap at x = 9.5 um, and the east channel
       1,335.3 um² (counted). Of the 117 ``capture_even`` registers, 88
       stand in the west channel (counted).
     - none
     - None needed.
     - ``make check-floorplan``, top global route
