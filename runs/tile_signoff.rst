Tile sign-off
=============

The whole sign-off of ``force_tile`` passed on the routed tile of run 3
(12 ps hold margin, ECO on extracted wires), as it had on run 2::

    PASS  structure    7 of 7 items passed, 33 s
            note: unread inputs that are listed: 1
    PASS  slack        30 of 30 items passed, 70 s
    PASS  routing      6 of 6 items passed, 99 s
    PASS  lvs          7 of 7 items passed, 116 s
    PASS  clocks       10 of 10 items passed, 235 s
    PASS  drc          3 of 3 items passed, 363 s
            note: the deck ran on 36 of the die's 49 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 368 s
            note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 84 points of power.sources
    SIGNOFF PASS force_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A last run on the committed flow, which rebuilt the same layout, passed with
the record check too::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The run before it, on run 1 (8 ps hold margin), failed on two items.
``structure`` found ``cfg_softening[19]`` unread.
The tile ignores the sign bit of the softening register by design, because
the register holds a square, so the bit is now listed under ``[[allow]]``
with that reason.
``record`` found no row for the tile in runs/signoff.csv, which the passing
run wrote with ``--record``.
Runs 2 and 3 were recorded, and the file holds run 3.

=========================  ==========  ==========  ==========
figure                     run 1       run 2       run 3
=========================  ==========  ==========  ==========
setup WNS, SS              +48.8 ps    +32.1 ps    +47.1 ps
hold WNS, FF               +6.3 ps     +10.2 ps    +11.3 ps
clock skew                 9.0 ps      9.1 ps      9.0 ps
clock slew at registers    33.0 ps     33.0 ps     33.0 ps
port skew                  3.7 ps      2.7 ps      2.7 ps
placed cells               16,499      17,372      17,557
cell area                  2,466 um2   2,537 um2   2,553 um2
utilization                64.3%       66.1%       66.6%
IR drop                    0.165%      0.164%      0.165%
power (bench workload)     1.224 mW    1.229 mW    1.234 mW
router and DRC markers     0           0           0
verdict                    FAIL        PASS        PASS
=========================  ==========  ==========  ==========

Some things were not checked:

* The DRC deck runs on 36 of the 49 windows of 10 um.
  A second draw (``--only drc --seed 2``) on run 3's layout also passed, but
  the two draws were not compared, so some windows may still be unchecked.
* The RTL check settles 345 of 9,890 compare points by 20,000 random cycles
  rather than by proof.
* Equivalence and the RTL check hold ``scan_en`` at 0, so the chains are not
  compared.
* Flat timing with the top has not been run, so the tile's hold margin is
  checked only against the 4 to 6 ps that flat timing is known to cost.
