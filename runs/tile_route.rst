Tile clock tree, routing and hold margin
========================================

The tile went from its placement (15,010 cells, +39.8 ps at SS with ideal
clocks) through the clock tree, global and detailed routing, one ECO round on
the routed database and fill, in two runs that differ only in the hold margin
of repair.
Each stage repairs with the SS and FF libraries loaded together, so that setup
at SS and hold at FF are mended in one pass.
Both runs reached GDS in under a minute of flow time on 4 threads.

Clock tree
----------

The tree is bounded at 25 ps of skew and 50 ps of slew at SS, with clock wires
estimated on M5.
It has 187 buffers in 6 levels under 3,243 registers and 27 clock gates, and
the builder reports::

    [INFO CTS-0901]  Latency 172.7 - 180.3 ps, skew 7.6 ps, largest slew at a register 47.6 ps, wire 4535 um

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
SS       104.6 to 139.8 ps            158.1 ps
TT       77.5 to 102.2 ps             116.6 ps
FF       62.3 to 81.4 ps              93.6 ps
=======  ===========================  ================================

The view figures are derated minimum and maximum from the tile's own clock
pin, and the views carry them as ``min_clock_tree_path`` and
``max_clock_tree_path``.
Sign-off's figure counts from the port's driving cell, which adds about 20 ps.

Global route
------------

Signals use M2 to M5 with 15% of the tracks held back on each layer.
The route of the repaired placement ends with no overflow::

    M3              148369         39484           26.61%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (26.2, 2.3) (28.5, 4.6) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.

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
setup WNS, SS (sign-off)     +48.8 ps     +32.1 ps
hold WNS, FF (sign-off)      +6.3 ps      +10.2 ps
router markers               0            0
===========================  ===========  ===========

Of the 2,798 hold buffers of run 2, 1,528 drive scan inputs and 667 drive
data inputs, and the rest are further buffers of the same chains.
A chain order that follows the clock gates' branches would save many of the
scan ones.
That order was not tried.

Detailed route and ECO
----------------------

The router finished with no marker in both runs.
Its extracted timing left FF hold at +4.7 ps in run 2, and the ECO stage
repaired that with 35 hold buffers, rerouted their nets and again left no
marker.
The ECO also shows setup at SS fall from +87.5 ps, the detailed route stage's
own reading, to +31.2 ps once the repaired layout is extracted afresh, close
to sign-off's +32.1 ps.
We have not found why the first reading is so optimistic, so only the ECO
stage's figures are to be trusted.
