Top repair buffers
==================

The routed top of release 1.0 held 16,189 buffers and inverters of its own
beside 7,337 logic cells (flops, clock gates, ties, taps and fill aside),
with +122.2 ps of setup slack at SS in sign-off.
We counted every ``BUF*`` and ``INV*`` instance of the top's DEF files that
is not part of the clock tree (names ``clk*``), and the hold delay cells
(``HB*``) apart.
Each stage names the cells that it adds, so the names give the classes, and
each buffer was traced to the net that it serves: the driver behind it
through other buffers, and the loads in front of it.
The flow now leaves 7,091 such cells, 56% fewer, and sign-off still passes
with +102.4 ps.
All runs were at 4 threads, and the top takes about five minutes from
floorplan to GDS.

Classes
-------

==============  ==================================  ===========  ========
class           made by                             release 1.0  now
==============  ==================================  ===========  ========
rebuffer        timing-driven global placement,     5,973        13
                setup repair
load_slew       repair_design: slew, load, cures    3,800        1,144
max_length      repair_design: long wires, cures    722          0
synthesis       synthesis (INVx1 behind QN and      5,426        5,364
                others)
hold            hold repair, buffers                135          229
port_buffer     ``buffer_bare_ports``               10           227
scan_repeater   scan stitch                         115          112
remap           setup repair                        8            2
all             own buffers and inverters           16,189       7,091
hold            hold repair, delay cells            3,995        3,742
==============  ==================================  ===========  ========

By stage, with the setup WNS at SS from each stage's own report (ideal
clocks at placement, estimated wires before routing, extracted wires at the
ECO stage) and sign-off's figures at the end:

==============  ======================  ======================
stage           release 1.0 (93c3162)   now (00dfee1)
==============  ======================  ======================
detail place    12,593, +96.8 ps        6,769, +107.8 ps
clock tree      12,767, +36.8 ps        6,974, +21.5 ps
global route    17,613, +80.4 ps        7,098, +64.8 ps
ECO, routed     16,189, +124.2 ps       7,091, +82.2 ps
sign-off        +122.2 ps, hold +9.1    +102.4 ps, hold +8.3
==============  ======================  ======================

The release 1.0 column is the flow at 93c3162 run again in this build
folder, whose routed top equals the release's counts class for class.
The layout tool's own lines for each class are quoted in the log excerpts
(Tools, Log excerpts, section "Top repair buffers").

Causes and fixes
----------------

Timing-driven global placement kept its own repair.
The placer buffers and sizes the netlist twice on its way down (at an
overflow of 0.3 and 0.18) and by default keeps what it did.
In release 1.0 that was 16.7% of the cell area and 7,944 buffers at global
placement, sized for a rough placement, and 5,973 of them were still in the
routed top.
Global placement now takes ``-keep_resize_below_overflow 0``, and
repair_design buffers the nets once the cells stand where they stay
(c4fcb17).

The layout tool's repair also cures crosstalk of its own accord.
It gives sharper edges to nets into and over the tiles and cuts long wires,
and sign-off neither times crosstalk nor limits it.
At global route it named 4,098 nets and put in 4,833 buffers, which made up
most of the load_slew and all of the max_length class.
The hook ``repair_to_limits`` turns the cures off (6e2a72f), and every top
stage that places or repairs calls it (c4fcb17).
What repair_design adds now is what the Liberty limits ask for: 688 slew
and 115 capacitance violations at placement and 53 nets at global route.
The largest single net is ``scan_en``, whose tree takes 309 buffers for
11,511 scan enables, clock gate test enables and tile pins.

The two changes only work together.
Without the kept buffers but with the cures, repair_design put the buffers
back (17,516 at global route).
With the cures off but the placer's buffers kept, one of them sat on a scan
wire and the scan stitch stopped (``scan: a scan wire without driver or
load``).

The ECO stage ran setup repair whatever the slack.
On a routed top at +66.9 ps it still resized 3,116 cells, took out 278
buffers and put in 616.
It now runs only if a path of the four scenes is under the setup margin
(7eebfaf), which saved 693 buffers for 24 ps of slack that no path needed.

The synthesis class is the kit's.
SDFH flops have only QN, and the registers keep the RTL's polarity for
sign-off's register checks, so every flop whose value leaves it in true form
gets an INVx1.
About 4,300 of these sit right behind a QN, 1,471 of them driving tile
inputs, and they also drive those wires, so they are left as they are.

Hold cells went from 4,130 to 3,971 and the delay cells among them from
3,995 to 3,742.
They end at scan inputs (725), at data inputs (2,513, of which 851 at the
target broadcast registers and 464 at the input port registers) and at other
pins (733, most of them SRAM inputs).
262 of them are on tile n2's outputs, whose capture registers sit on leaves
about 12 ps later than the tile's own registers.

Removing the cures exposed two faults that the extra buffers had hidden,
and sign-off found both:

* ``scan_out[31]`` shared its net with an OA332 behind the chain's last
  flop, and the port buffer rule looked only at the driver, so electrical
  failed (``port_buffers``).
  An output with loads beside the port now gets a buffer that drives the
  port alone (be076be).
* The RTL names each tile's scan output net after its top port.
  Once the stitch takes the port off, the netlist writes that net as the
  port, and structure failed on 32 ports (``drivers``).
  The stitch now renames such nets (00dfee1).

Sign-off
--------

``signoff run signoff/hambo_fpc.toml --only slack,electrical,structure,equiv``
on the layout of 00dfee1::

  PASS  structure    7 of 7 items passed, 26 s
  PASS  equiv        6 of 6 items passed, 38 s
  PASS  electrical   13 of 13 items passed, 120 s
  PASS  slack        36 of 36 items passed, 122 s
  figures: period_ns=1 setup_slack_ns=0.1024 hold_slack_ns=0.008316

A run of clocks, placement, routing, antenna, power and ir on the same
layout before the net rename (which moved no cell or wire) passed them all
(antenna not applicable).
The project's flat checks ran on both levels' sign-off netlists and
parasitics.

=============================  ==============  ==============
figure                         release 1.0     now
=============================  ==============  ==============
setup WNS, SS                  +122.2 ps       +102.4 ps
hold WNS, FF                   +9.1 ps         +8.3 ps
flat setup, SS                 +58.0 ps        +58.0 ps
flat hold, FF                  +9.2 ps         +8.4 ps
cluster skew, flat             46.6 ps         45.9 ps
port skew                      29.7 ps         27.2 ps
clock latency, SS              314.3 ps        318.8 ps
SLVT share                     1.0%            1.3%
cell area                      6,745 um²       6,049 um²
global route, tightest gcell   111%            104%
own cells, power at TT         22.6 mW         21.8 mW
own buffers and inverters      4.44 mW         2.33 mW
=============================  ==============  ==============

The power figures are those of the power check's instance table.
That run had no sign-off record of the tile and counted the tiles at zero,
so its total and its drop (0.55%) do not compare with release 1.0's.

Tried and dropped
-----------------

* Aiming each tile's clock at the registers that its outputs feed instead
  of the mean of all registers (e521a4f, reverted in b1f0812).
  It took the hold cells to 3,831, but a tile delay cell comes in steps of
  about 30 ps, tile n2 arrived 21 ps past its aim, and the flat cluster
  skew rose to 63.5 ps (at most 60).
  Aiming 10 ps later still left no hold cell on any tile output, but would
  have put the tiles' registers some 20 ps past the top's latest.
* A hold margin of 4 ps in place of 10 ps gave no fewer hold cells (5,262
  against 5,128 on the same placement), so the margin is not what makes
  the hold class, and it stays at 10 ps.
* The setup margin makes no buffers now: from the clock tree on, the worst
  path is 10 to 70 ps over it.
* Freeing SDFHx2 to SDFHx4 for sizing, so that flops drive their loads
  without buffers, was not tried, because after the fixes about 80 buffers
  sit right behind a flop.

Not checked
-----------

No whole sign-off ran, so DRC, LVS, the gate-level simulation, the RTL
check, the crossings and the remaining timing groups are unchecked on this
layout, as are the scan shift and latency benches.
The tile was rebuilt because its stamps include the hooks file, and its DEF
and views came out byte for byte the same.
