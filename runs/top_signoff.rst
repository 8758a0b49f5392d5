Sign-off of the routed top
==========================

The top was judged whole six times under the shared lock, the first
after a slack and electrical run of its layout.
Run 1 took the first routed layout, run 2 the layout with the fixes listed
in top_route.rst, and run 3 that layout with a buffer behind ``tgt_ready``.
Runs 4 to 6 took the layout whose scan chains pass the tile first, rebuilt
from the scan stitch stage on.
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

    OPEN  equiv        5 of 6 items passed, 336 s
    SIGNOFF OPEN hambo_fpc (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

Chains through the tiles first
------------------------------

In run 3 ``equiv`` and ``rtl`` stayed open on item ``macros``: 32 of 2,906
macro inputs differed, all of them the tiles' ``scan_in`` pins.
The stitching ran chain 4t+k from ``scan_in[4t+k]`` through the top's flops
and then into the tile, while the RTL joins that port to the tile's
``scan_in[k]`` directly.
``[[inserted]]`` takes only the top's own ports, so the fix had to be in the
stitching.

Each chain now keeps the RTL's wire from its port to the tile, and the top's
flops of its group follow the tile's ``scan_out[k]`` up to
``scan_out[4t+k]``, so only the scan output ports differ from the RTL.
The buffers that global placement had put on the tiles' scan wires are
taken out, and the long wires get their repeaters as before::

    scan: chain 0 holds 291 top flops behind u_tile_n0, from x 92.5 to x 99.3
    scan: 133 repeaters on the long scan wires
    scan flops off chains        0 of 11413     0                        ok

Run 4 failed ``levels`` and ``record`` only.
The tile's GDS had been streamed again from its unchanged layout (the DEF
has the hash that the tile's run judged), so no tile run had judged the new
file, and the tiles' 9.9 mW then dropped out of the power, which fell to
53.1 mW against the recorded 62.9 mW.
A whole tile run on that GDS passed with the recorded figures, and run 5
passed::

    PASS  equiv        6 of 6 items passed, 146 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================  ==============  ==============
figure                        run 3           run 5
============================  ==============  ==============
setup WNS, SS                 +122.5 ps       +111.6 ps
hold WNS, SS, TT, FF          +14.6, n/a,     +25.0, +15.8,
                              +8.6 ps         +8.6 ps
clock latency, SS             330.1 ps        327.3 ps
clock skew, SS                56.6 ps         36.4 ps
clock slew, TT (limit 60)     56.8 ps         41.9 ps
placed cells                  46,453          47,613
utilization                   61.3%           61.4%
signal wire                   463,546 um      468,338 um
power (SRAMs)                 62.9 (50.8) mW  63.0 (50.8) mW
static drop                   7.0 mV (1.01%)  7.1 mV (1.01%)
cells over both levels        133,380         133,385
verdict                       OPEN            PASS
============================  ==============  ==============

Latency and skew count the top's registers only.
Run 6 judged the same layout again with ``--record``, passed with the same
figures and wrote them to runs/signoff.csv.

What stays open
---------------

* Nothing under the top's sign-off, and signoff/pending is empty.
* The slack is the top's own, with the tiles by their Liberty.
  Flat timing and the cluster's skew are our own checks (own_checks.rst).
* The SRAM paths rest on a typical-only view.
