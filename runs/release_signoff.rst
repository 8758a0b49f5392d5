Sign-off from a clean checkout
==============================

We cloned the repository at commit 01004e9 into a new folder with an empty
build folder and ran ``make signoff THREADS=4``.
It synthesized both levels, took the tile and then the top to GDS and views,
ran the whole sign-off of each under the shared lock and then the project's
own checks, in 49 minutes in all.
Both final DEF files were the same, byte for byte, as those of the working
build that tile route 3 and top route 4 came from.

::

  PASS  slack        30 of 30 items passed, 52 s
  PASS  drc          3 of 3 items passed, 208 s
  SIGNOFF PASS force_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  slack        36 of 36 items passed, 154 s
  PASS  ir           2 of 2 items passed, 820 s
  PASS  drc          3 of 3 items passed, 983 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS hambo_fpc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  own checks: 7 passed, 0 failed

``lock`` is not applicable there only because the clone's folder has no
locked copy of the limits beside it; in the working checkout the lock check
passes at both levels.
The DRC deck samples windows of the die (36 of 49 on the tile), so windows
outside the draw were not checked in this run.
