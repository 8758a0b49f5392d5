Releases
========

1.7.1
-----

Release 1.7's two pairs with both tops laid out again by a mended clock
tree stage, built from a clean clone with ``make signoff`` and
``make release`` (run records "Hold cells at the tops" and "Release
1.7.1").
It is signed off: SIGNOFF PASS for ``force_tile``, ``hambo_fpc``,
``force_tile_square`` and ``hambo_fpc_square`` in the whole runs and under
the release bars, with nothing open, and the own checks pass 12 of 12 on
each pair.

What changed from 1.7:

* A clock sink that stands between two taps takes the tap of most of its
  zero-logic transfers, so the source buffer's capture gates no longer fall
  on the SRAM zone's tap while the transport's first stage that they feed
  stays on column 0's.
* The top's clock gate copies take at most 9 fF instead of 18 fF, so a
  light copy comes less far before a full one of another gate beside it.
* The top's ECO stage repairs hold a second time on the extracted wires of
  its routed repair.
* Both tops are laid out again (top route 40 and square top route 7), with
  2,055 and 2,314 hold cells against the own bound of 2,385 (release 1.7:
  3,052 and 2,660).
  The RTL is release 1.7's, and the tiles' DEF files are rebuilt byte for
  byte.
* The cluster draws about 1.9 mW (2:1) and 1.3 mW (square) more, and the
  2:1 cluster's mean clock insertion at SS is 264.9 ps (260.6 ps).

To rebuild it, check out commit d64bc73 with an empty build folder and run
``make signoff`` and then ``make release``.

1.7
---

Release 1.6's two pairs with the configuration path mended, built from a
clean clone with ``make signoff`` and ``make release`` (run records
"Configuration after resets" and "Release 1.7").
The release is not signed off.
All four levels give SIGNOFF PASS in the whole runs and under the release
bars, but the own checks pass 11 of 12 on each pair: ``hold-cells-top``
fails at both tops (3,052 and 2,660 hold cells against 2,385).

What changed from 1.6:

* After ``rst_n`` the compute domain applies only the answer to its own
  fetch, so registers written during the compute reset are taken, and a
  word that was in flight when the reset ended, or that the ring side took
  before its own reset acted, is dropped.
* A STATUS write transfers its clear bits alone and leaves the
  configuration in use.
* The extra bench ``hambo_fpc_config_reset_tb`` runs the three sequences
  that release 1.6 got wrong, on a new top case ``reset_values``.
* The interface specification states the buffers, schedule, registers and
  resets as they behave.
* Both tops are laid out again on the new RTL (top route 39 and square top
  route 6).
  The tiles are unchanged, and their DEF files are rebuilt byte for byte.
  The tops' hold cells rose from 2,175 and 1,834 (run record
  "Configuration after resets", Hold cells).

To rebuild it, check out commit 37c7aa6 with an empty build folder and run
``make signoff`` and then ``make release``.

1.6
---

Release 1.5's 2:1 pair and its square derivative, built from a clean clone
with ``make signoff`` and ``make release`` (run record "Release 1.6").
All four levels, ``force_tile``, ``hambo_fpc``, ``force_tile_square`` and
``hambo_fpc_square``, are signed off: SIGNOFF PASS in the whole runs and
under the release bars, with nothing open, and every own check passes on
both pairs.

What changed from 1.5:

* The square derivative: the same RTL, function, period, latency, port
  budgets and limits on a die of 275.886 x 257.04 um (70,914 um², 1.07 to
  1), the SRAMs in two columns of three, tiles of 39.528 x 102.33 um with
  their pins at two M5 tracks of every three (run record "Square
  derivative").
  Layouts: square tile route 1 and square top route 5.
* The flow's scripts serve both outlines from settings files: the SRAM
  arrangement, the tile's pin steps, the zone tap's place and the bumps'
  offset are settings, and ``make PAIR=square`` or ``make square-TARGET``
  builds the derivative into its own folders.
  ``make signoff`` and ``make release`` run both pairs.
* The own checks run on either pair, the floorplan check holds the die's
  aspect and area, and CI checks the derivative's settings.
* Release 1.5's pair is unchanged: its DEF files are rebuilt byte for byte.
* Hand-off: every view of both pairs at 833 ps, the derivative's in its own
  folder with its own manifest.

To rebuild it, check out commit c867bf4 with an empty build folder and run
``make signoff`` and then ``make release``.

1.5
---

The 1.2 GHz grade with the clock's power recovered, built from a clean clone
of commit dd5c659 with ``make signoff`` and ``make release`` (run record
"Release 1.5").
It is signed off: SIGNOFF PASS for ``force_tile`` and ``hambo_fpc`` in the
whole runs and under the release bars, with nothing open, and every own
check passes.

What changed from 1.4:

* Clock gates are copied by load (18 fF) and span (30 um in the tile, 24 um
  at the top), each copy the smallest SLVT gate that keeps 45 ps of slew at
  SS: 172 gates a tile and 958 at the top, against 285 and 1,295.
* The tile's repairs keep 30 ps, the flat aim, instead of 50 ps, and both
  levels return SLVT data cells to LVT in the ECO stage where 30 ps stays.
* The top's ECO stage adds a balance cell only where it brings a branch
  nearer its aim and sizes the last one.
* Period, function, RTL, latency, outline, pins and port budgets are
  release 1.4's.
* Layouts: tile route 15 and top route 38.
  The cluster draws 135.4 mW (141.8 mW), the tile's SLVT share is 5.8%
  (21.8%), the cluster's mean insertion at SS is 266.8 ps (264.0 ps) and
  the hold cells are 648 a tile and 2,175 at the top (678 and 2,385).
* Hand-off: every view of both levels at 833 ps, from the new layouts.
* ``make clock-budget`` and ``make clock-report`` fail on the release's
  bounds, and ``make hold-cells-tile`` and ``make hold-cells-top`` are own
  checks with release 1.4's counts as limits.

To rebuild it, check out commit dd5c659 with an empty build folder and run
``make signoff`` and then ``make release``.

1.4
---

The 1.2 GHz grade with a new clock, built from a clean clone of commit
bcb1025 with ``make signoff`` and ``make release`` (run record "Release
1.4").
It is signed off: SIGNOFF PASS for ``force_tile`` and ``hambo_fpc`` in the
whole runs and under the release bars, with nothing open, and every own
check passes.

What changed from 1.3:

* Clock: every clock gate is copied among its registers and drives them with
  no tree below it, the trees are SLVT, the feed buffer sits at the port,
  the trunk has two drivers, each column's tiles hang on a tile driver, and
  the SRAM zone and the SRAMs hang on the feed.
  The branches are balanced on the routed wires (run record "Clock
  distribution and hold at 833 ps").
* Hold is repaired once, on the extracted wires, and the scan chains are
  ordered branch by branch down the built tree.
* Period, function, RTL, latency, outline, pins and port budgets are
  release 1.3's.
* Layouts: tile route 14 and top route 37.
  The mean clock insertion at SS is 264.0 ps over the cluster (339.5 ps)
  and the top holds 2,385 hold cells (6,162); the cluster draws 8.9 mW more.
* Hand-off: every view of both levels at 833 ps, from the new layouts.
* ``make clock-budget`` is an own check.

To rebuild it, check out commit bcb1025 with an empty build folder and run
``make signoff`` and then ``make release``.

1.3
---

The 1.2 GHz grade: ``clk`` at 833 ps in the functional mode, with release
1.2's function, built from a clean clone of commit 5ab5e5e with
``make signoff`` and ``make release`` (run record "Release 1.3").
It is signed off: SIGNOFF PASS for ``force_tile`` and ``hambo_fpc`` in the
whole runs and under the release bars, with nothing open, and every own
check passes.

What changed from 1.2.1:

* Clock: ``clk`` at 833 ps in the functional mode; scan shift stays at
  10 ns and ``ring_clk`` at 20 ns.
  The specification's limits take each SRAM at 4.8 mW for the drop.
  The reset and crossing bounds are one functional period (constraints
  notes, Exceptions).
* Function: release 1.2's, now in the RTL, the model and the cases
  themselves; the ECO patch, the two ``_eco`` configurations and their
  checks are gone.
  The pipeline is unchanged: tile latency 24, pass latency 40 cycles.
* Layouts: both levels synthesized for 800 ps and laid out again (tile
  route 10, top route 27); the tile is 54.702 x 74.25 um and the top
  370.116 x 188.730 um (run record "Closure at 833 ps").
* Hand-off: every view of both levels at 833 ps, from the new layouts.

To rebuild it, check out commit 5ab5e5e with an empty build folder and run
``make signoff`` and then ``make release``.

1.2.1
-----

The 1.0 GHz release.

Release 1.2's layouts and views, signed off, built from a clean clone of
commit 7c2200f with ``make signoff`` and ``make release`` (run record
"Release 1.2.1").
All four configurations (``force_tile``, ``hambo_fpc``, ``force_tile_eco``,
``hambo_fpc_eco``) give SIGNOFF PASS in the whole runs and under the release
bars, with nothing open, and every own check passes on both pairs.
The final DEF files equal release 1.2's byte for byte, and so does every
view but the notes and the two GDS files, which differ only in the dates in
their headers.

What changed from 1.2:

* The top's ECO configuration has no frozen table and no goals on frozen
  figures.
  Its layout is top route 11's, unchanged, and a frozen table would compare
  that layout with itself.
  signoff/pending is empty.
* The own check ``top-unchanged`` is the record that the top is unchanged.
  It holds the top's signed-off DEF and netlist to release 1.1's byte for
  byte, and ``make release`` runs it before it builds any view.
* Cases, in the ECO's patch: the top's coincident lists also run under zero
  softening and under SOFTENING 1.0 with the sign bit set, which the cluster
  ignores (interface specification, Registers; run record "Cases of release
  1.2.1").
  The RTL is unchanged.

To rebuild it, check out commit 7c2200f with an empty build folder and run
``make signoff`` and then ``make release``; that commit still holds the ECO
machinery, which later commits took out.

1.2
---

Superseded by 1.2.1, because its top configuration failed the release bars.
A change of function made as an ECO on the layouts of release 1.1, built
from a clean clone of commit 6c4396e with ``make signoff`` and
``make release`` (run record "Release 1.2").
The ECO'd tile is signed off: SIGNOFF PASS in the whole run and under the
release bars.
The top with it passes every check but the frozen check and the goals on
its figures, whose start named the top's final layout itself, which
sign-off refuses to compare.
They stood in signoff/pending with a ``tool:`` reason, withdrawn in 1.2.1
because the configuration, not the tool, was at fault, and that
configuration is SIGNOFF OPEN in the whole run and fails the release bars.

What changed:

* Function: an interaction whose three differences are all zero gives four
  zero terms whatever SOFTENING holds, so a source at a target's own
  position adds nothing to its result (plan, Steps of one interaction).
  In release 1.1 it added −m/ε to the potential when SOFTENING was not zero.
  Ports, word formats, the ring, resets, latency and throughput are
  unchanged.
* RTL and tests: a patch in eco/ that make applies to a copy of the RTL,
  model and cases; the checkout's RTL stays that of release 1.1.
* Tile: a metal-only ECO on tile route 8 moves one register's D pin to an
  existing net and routes two nets again; no cell is added, moved or
  removed, and the abstract LEF is release 1.1's byte for byte (run record
  "ECO of release 1.2").
* Top: its database is top route 11, unchanged, and its GDS is merged with
  the ECO'd tile.
* Hand-off: the ECO'd tile's GDS, LEF, netlists, SPEF and Liberty, and the
  top's merged GDS, beside the top's other views of release 1.1, with their
  manifest and the view check.

``make signoff`` at this commit rebuilds release 1.1's layouts, signs them
off (``force_tile``, ``hambo_fpc``), then builds the ECO and signs off the
ECO'd tile and the top with it (``force_tile_eco``, ``hambo_fpc_eco``).
To rebuild release 1.2, check out commit 6c4396e with an empty build
folder and run ``make signoff`` and then ``make release``.
Release 1.1 stays buildable from its own commit, c081fc6, in the same way;
its layouts are also the first half of release 1.2's build, and equal
release 1.1's byte for byte.

1.1
---

The power and area recovery of release 1.0, at the same clock, outline rules
and targets, built from a clean clone of commit c081fc6 with
``make signoff`` and ``make release`` (run record "Release 1.1").
It is signed off: SIGNOFF PASS for ``force_tile`` and ``hambo_fpc`` in the
whole runs and under the release bars, with nothing open, and all eight of
the project's own checks passing.

What changed:

* RTL (commit 039eb74): the tile's mass and delta lines share one circular
  buffer, the top's broadcast set stops rotating, the flag delay line's data
  waits in a circular buffer, and the columns' configuration port registers
  load only when the staged configuration moves.
  Ports and latency are unchanged.
* Flow: the top's repairs are kept to the Liberty and SDC limits, a buffer
  follows each hold delay cell that drives a pair of SRAMs, and both levels
  take their scan chains again by clock arrival after the clock tree.
* Constraints: the tile's spine inputs take minimum delays derived from the
  top's column registers (constraints notes, Tile minimum delays).
* The tile is 53.676 um wide and the die 366.498 x 188.730 um (69,169 um²).

Against release 1.0, on the workload window at TT: the tile 11.25 to
9.28 mW, the top's own cells 22.63 to 16.83 mW, the top's buffers and
inverters 16,189 to 8,161, and the tile's hold cells 1,480 to 698 (run
record "Power and area recovery").

To rebuild it, check out commit c081fc6 with an empty build folder and
run ``make signoff`` and then ``make release``.
Release 1.0.1 stays buildable the same way from commit 93c3162, as its run
record shows on a machine with no folder made by hand; the build reads
nothing outside the checkout but the installed tools and kit.
Release 1.0 (commit c0cf6b3) builds the same layouts but needs its run lock
named on the command line, in a folder that exists (for example
``make signoff SIGNOFF_LOCK=/tmp/hambo_fpc_signoff.lock``).

1.0.1
-----

The layouts and views of release 1.0, rebuilt from a clean clone of commit
93c3162 on a machine where no folder had been made by hand, with
``make signoff`` and ``make release``; both final DEF files equal those of
1.0 byte for byte (run record "Release 1.0.1").
It changes the build and the documents only:

* the sign-off run lock defaults to ``/tmp/hambo_fpc_signoff.lock``, may be
  set on the command line, and the rules make its folder (in 1.0 the lock's
  folder had to exist beforehand);
* the README opens with the design and keeps one picture;
* the README and the integration notes split the top's 153.6 mW and say that
  it counts each SRAM twice, by its model and by the specification's 4 mW
  that the power check adds.

To rebuild it, check out commit 93c3162 with an empty build folder and run
``make signoff`` and then ``make release``.

1.0
---

The first release of the cluster, built from a clean checkout of commit
c0cf6b3 with ``make signoff`` and ``make release``.
It is signed off: SIGNOFF PASS for ``force_tile`` and ``hambo_fpc`` in the
whole runs and again under the release bars, with nothing open, and all
eight of the project's own checks passing.

It holds:

* the RTL, frozen at commit 486db0e, with V = 10 resident targets;
* the hardened ``force_tile`` (52.650 x 74.250 um) and the top ``hambo_fpc``
  (362.880 x 188.730 um, 68,486 um²) with all eight tiles taken from the one
  hardened tile;
* the hand-off views of both levels, built by ``make handoff``: GDS, abstract
  LEF, Liberty at SS, TT and FF, netlists with and without physical cells,
  SPEF at each corner and the SDC of each mode, with a manifest of their
  SHA-256 sums (none of them is committed);
* the sign-off configurations, the project's own checks and the run records
  that back every figure in the README.

Limits of this release:

* The SRAM is the kit's ``fakeram_256x128``, with a typical timing view only
  and no layout, so timing through it rests on a 10% derate and the GDS holds
  its outline.
* The DRC deck samples windows of the die.
* The kit has no LVS deck and no antenna rules.
