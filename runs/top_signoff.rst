Sign-off of the routed top
==========================

The top was judged whole three times under the shared lock, the first
after a slack and electrical run of its layout.
Run 1 took the first routed layout, run 2 the layout with the fixes listed
in top_route.rst, and run 3 that layout with a buffer behind ``tgt_ready``.
The tile's own run had judged the tile's GDS, so ``levels`` could pass from
run 2 on.

===========  ==============================  ==============================  ==============================
check        run 1                           run 2                           run 3
===========  ==============================  ==============================  ==============================
slack        pass, +36.7 ps setup at SS      pass, +124.2 ps setup at SS     pass, +122.5 ps setup at SS
electrical   pass                            fail, ``tgt_ready`` unbuffered  pass
clocks       fail, 115 pins over 60 ps (TT)  pass, 55.9 ps at TT             pass, 56.8 ps at TT
gatesim      fail, final netlist, all runs   pass (a stale pending row)      pass
power, ir    error, workload fails           pass, 62.9 mW, 1.01% drop       pass, 62.9 mW, 1.01% drop
equiv, rtl   fail, 37 macro inputs           fail, 32 tile scan inputs       open, 32 tile scan inputs
structure    fail, 25 unread input bits      pass                            pass
crossings    fail, stale pending row         pass                            pass
drc          fail, M6.W.2 (166 markers)      pass                            pass
lvs          pass                            pass                            pass
levels       fail, tile GDS not judged       pass                            pass
record       error, no row                   written                         written
verdict      FAIL                            FAIL                            OPEN (27 passed)
===========  ==============================  ==============================  ==============================

From run 3::

    PASS  electrical   13 of 13 items passed, 119 s
    PASS  slack        36 of 36 items passed, 124 s
    OPEN  equiv        5 of 6 items passed, 336 s
    PASS  drc          3 of 3 items passed, 935 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN hambo_fpc (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

Figures of run 3: setup +122.5 ps at SS, hold +14.6 ps at SS and +8.6 ps at
FF, 46,453 placed cells, 61.3% utilization, clock latency 330.1 ps and skew
56.6 ps at SS among the top's registers, clock slew 56.8 ps at TT (limit
60), 463,546 um of signal wire, 62.9 mW of which 50.8 mW in the SRAMs,
7.0 mV (1.01%) of static drop, and 133,380 cells over both levels.
The figures are recorded in runs/signoff.csv.

What stays open
---------------

* ``equiv`` and ``rtl``, item ``macros``: the 32 tile scan inputs are joined
  to the last top flop of each chain by the stitching, where the RTL joins
  them to the scan input ports.
  ``[[inserted]]`` takes only the top's own ports, and with ``scan_en``
  held at 0 the tiles never read these pins, so the rows stand in
  signoff/pending.
* The slack is the top's own, with the tiles by their Liberty.
  Flat timing and the cluster's skew are our own checks (own_checks.rst).
* The SRAM paths rest on a typical-only view.
