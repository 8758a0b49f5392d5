Tile clock tree, routing and hold margin
========================================

The tile went from its placement (15,010 cells, +39.8 ps at SS with ideal
clocks) through the clock tree, global and detailed routing, one ECO round on
the routed database and fill, in three runs.
Run 2 raised the hold margin of repair, and run 3 gave the routed stages and
the views their extracted parasitics.
Each stage repairs with the SS and FF libraries loaded together, so that setup
at SS and hold at FF are mended in one pass.
Both runs reached GDS in under a minute of flow time on 4 threads.

Clock tree
----------

The tree is bounded at 25 ps of skew and 50 ps of slew at SS, with clock wires
estimated on M5.
It has 187 buffers in 6 levels under 3,243 registers and 27 clock gates, and
the builder reports a latency of 172.7 to 180.3 ps, 7.6 ps of skew, a
largest slew at a register of 47.6 ps and 4,535 um of clock wire.

After routing, sign-off measures 9.0 ps of skew and 33 ps of clock slew at
the registers.
The skew report of the stage also shows a "setup skew" of 124.7 ps.
That figure is the gating check from a register to the CLK pin of a clock
gate, which sits three levels above the registers, and not skew between
registers.

Insertion delay seen by the top
-------------------------------

=======  ===========================  ================================
corner   tile view, clk pin to regs   sign-off mean arrival
=======  ===========================  ================================
SS       132.4 to 169.3 ps            158.0 ps
TT       98.3 to 125.3 ps             116.5 ps
FF       79.1 to 100.9 ps             93.5 ps
=======  ===========================  ================================

The view figures are derated minimum and maximum from the tile's own clock
pin, on the extracted wires of run 3, and the views carry them as
``min_clock_tree_path`` and ``max_clock_tree_path``.
Sign-off's figure is the mean over the registers, midway between early and
late.

Global route
------------

Signals use M2 to M5 with 15% of the tracks held back on each layer.
The route of the repaired placement ends with no overflow.
M3 uses 39,484 of its 148,369 track lengths (26.6%), and the tightest area,
from (26.2, 2.3) to (28.5, 4.6) um, is filled to 88% of what detailed
routing can take; no part of the die is above 100%.

The congestion map (build/force_tile/route/reports/9_congestion.png) is
densest along the south edge, where all 424 pins sit, and nowhere else above
90%, so we went on to detailed routing without a change.

Hold margin
-----------

Run 1 repaired hold to 8 ps.
Sign-off read the FF hold 1.7 ps below the flow's figure (+6.3 ps against
+8.0), and flat timing at the top reads hold inside a block 4 to 6 ps worse
again, which would leave as little as 0.3 ps.
Run 2 repairs to 12 ps.
The extra margin costs about 900 hold buffers, because almost every direct
register to register connection (scan chain SI pins and the delay lines' D
pins) sits just below it.

===========================  ===========  ===========
figure                       run 1        run 2
===========================  ===========  ===========
hold margin of repair        8 ps         12 ps
cells after ECO              17,161       18,034
hold buffers (final)         about 1,940  2,798
SLVT share                   8.0%         5.7%
utilization                  64%          66%
router markers               0            0
===========================  ===========  ===========

Of the 2,798 hold buffers of run 2, 1,528 drive scan inputs and 667 drive
data inputs, and the rest are further buffers of the same chains.
Run 3 ends with 2,983.
Most of these ends would miss the margin even under one leaf buffer, because
the 10 ps hold uncertainty and the 12 ps margin are more than a flop's clock
to QN leaves over its hold time at FF.
A delay cell in place of a chain of buffers would save cells, but the kit's
delay cells are among the small cells that the flow bars.

The flat timing of both levels (own_checks.rst) read the FF hold of run 2's
tile as +6.5 ps, 3.7 ps below the tile's own sign-off, which is the loss that
the margin was raised for.

Detailed route and ECO
----------------------

The router finished with no marker in every run.
In runs 1 and 2 the routed stages read setup at SS as +87.5 ps, far above
sign-off's +48.8 and +32.1 ps.
A fresh session on the routed database showed the cause: it read setup at
SS as +87.5 ps and hold at FF as +4.7 ps, and the timer warned that the
placed design had no parasitics on its wires.

Extraction without ``-for_timing`` hands nothing to the timer, so the ECO
repaired hold on wires with no load, and the timing views were written the
same way, with 105 to 140 ps of insertion at SS instead of 132 to 169 ps.
Run 3 extracts with ``-for_timing`` in the detailed route, ECO and view
stages.
The routed stage then reads +39.6 ps of setup at SS and +9.9 ps of hold at
FF, and the ECO adds 223 hold buffers to reach the 12 ps margin, reroutes
their nets and leaves no marker.

===========================  ===========  ===========  ===========
figure                       run 1        run 2        run 3
===========================  ===========  ===========  ===========
hold margin of repair        8 ps         12 ps        12 ps
ECO timed on                 no wires     no wires     extraction
cells after ECO              17,161       18,034       18,219
setup WNS, SS (flow)         +34.3 ps     +31.2 ps     +39.5 ps
hold WNS, FF (flow)          +8.0 ps      +12.0 ps     +11.9 ps
setup WNS, SS (sign-off)     +48.8 ps     +32.1 ps     +47.1 ps
hold WNS, FF (sign-off)      +6.3 ps      +10.2 ps     +11.3 ps
===========================  ===========  ===========  ===========

Flow and sign-off now agree within 0.6 ps on hold and 7.6 ps on setup, the
flow being the more pessimistic.
