Releases
========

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
