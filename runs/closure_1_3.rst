Closure at 833 ps (release 1.3)
===============================

Release 1.3 builds the cluster again with ``clk`` at 833 ps, the 1.2 GHz
grade that the speed grade study proposed, from release 1.2's function and
the same 24 tile stages and 40-cycle pass.
Both levels were synthesized for speed and laid out on the present
floorplan, and the top's clock tree was changed where the runs below showed
a cause.
Figures marked "flow" are the layout tool's own at the ECO stage on its own
extraction; sign-off's are from the whole runs named in the release record.
Every run here used 4 threads.

Synthesis
---------

Both levels read a copy of their SDC with the functional period at 800 ps
(constraints notes, Synthesis target).

=====  ======  ======  ==========  ==========  ==================================
level  target  cells   area (um²)  SLVT share  synthesis's estimate at 800 ps
=====  ======  ======  ==========  ==========  ==================================
tile   800     13,576  2,074.6     14.3%       met with 6 ps to spare
top    800     24,461  12,850.9    2.3%        missed by 2 ps (0.2%), on a tile
                                               scan path to a scan port
=====  ======  ======  ==========  ==========  ==================================

The tile has 2.2% more cell area than release 1.2's (2,030.8 um²), and the
tile flow sized the outline from it at 58%: 54.702 x 74.25 um, against
53.676 um wide before.
The die grew with four tile widths to 370.116 x 188.730 um (69,852 um²,
1.96 to 1), and the channels between tiles are 10.1 um.

Tile
----

=============  =============  ===========  ===========  ======================================
run            setup margin   SS setup     FF hold      what it showed
                              (flow)       (flow)
=============  =============  ===========  ===========  ======================================
tile route 9   10 ps          +24.7 ps     +12.9 ps     a wall of paths at +25 ps, so repair
                                                        stopped well short of the +45 ps aim
tile route 10  50 ps          +63.2 ps     +12.4 ps     kept; sign-off +68.4 ps setup at SS,
                                                        +12.0 ps hold at FF
=============  =============  ===========  ===========  ======================================

Tile route 10 holds 2,516 um² of cells (63% of the core) with 11.0% SLVT
cells and 827 hold cells.
No stage needed a change of logic, and the tile keeps its 24 stages.

Top
---

Each top run is the whole top flow from placement on tile route 10's views.
The useful skew of top routes 13 to 23 was later found to break the plan's
target of 60 ps of clock skew across the cluster, measured flat, and was
taken out again (top routes 25 to 27).

=============  =========  ========  ======  ====================================================
run            SS setup   FF hold   hold    change, and what it showed
               (flow)     (flow)    cells
=============  =========  ========  ======  ====================================================
top route 12   −43.3 ps   +10.4 ps  8,044   first run at 833 ps with the result zone; misses
                                            only the ``rst_n`` to ready bound; 2,490 hold cells
                                            pad zero-logic paths between gated branches
top route 13   +10.5 ps   +6.9 ps   6,088   ready bound without clock latency, hold margin
                                            4 ps, launching gates delayed one 25 ps step per
                                            later hop
top route 14   −3.7 ps    −1.2 ps   5,549   the same aimed at each branch's arrival, tiles
                                            included: the columns' configuration and target
                                            registers moved up to 115 ps late and paths into
                                            them with logic took 1,228 hold cells; dropped
top route 15   −15.8 ps   +6.8 ps   6,154   tiles left out, hold repaired from global route
                                            only: as many cells, added later; the ready bound
                                            still kept the reference register's arrival
top route 16   +18.3 ps   +6.9 ps   6,299   hold repair again after the tree, reset inputs
                                            timed from the clock's edge, res_valid off its tap;
                                            sign-off failed port skew on res_valid (67 ps from
                                            the mean against 41.65 ps)
top route 17   +11.8 ps   +6.8 ps   6,499   term gates hung 66 to 83 ps higher in the tree:
                                            the adders behind them took the hold cells; dropped
top route 19   +22.0 ps   +3.5 ps   5,200   each tile aimed at the mean of its term registers
top route 20   +62.4 ps   +4.9 ps   4,917   the same, 15 ps after that mean
top route 21   +45.1 ps   +3.7 ps   5,177   res_valid brought to the mean by delay cells; its
                                            whole sign-off passed every check but the record,
                                            and the own checks found 142 ps of flat clock skew
top route 22   +35.7 ps   +6.7 ps   4,319   SRAMs clocked 40 ps before the registers' mean
top route 23   +35.9 ps   +6.8 ps   3,929   tiles 30 ps after their term registers
top route 24   +45.1 ps   +6.2 ps   4,792   input registers' gates one level up: 36 to 40 ps
                                            early, more than the SRAMs and tiles allowed;
                                            dropped
top route 25   +34.9 ps   +7.0 ps   5,150   no launching delays, tiles at their term
                                            registers, SRAMs early: flat skew 65.1 ps
top route 26   +34.8 ps   +6.9 ps   5,955   tiles at the mean again: flat skew 61.3 ps
top route 27   +34.8 ps   +6.9 ps   6,162   early gated branches balanced on the routed
                                            wires: flat skew 59.0 ps; kept
=============  =========  ========  ======  ====================================================

Top routes 18 and 19 to 24 ran in a second work tree on the same commits'
files; top route 18 aimed each tile at its whole column's mean, which moved
only the two eastern tiles by one delay cell, and was not carried further.
The flat skew of top routes 25 to 27 was read by ``make clock-report`` on
a run of sign-off's slack check alone; top route 21's came from its whole
sign-off run.

The ``rst_n`` to ready bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top route 12 missed by 108.4 ps after the tree and 43.3 ps at the ECO
stage, on a path of three gates (79.6 ps)::

     0.00  431.54 v input external delay
    33.70  466.35 v port_buffer17260/Y (BUFx4_ASAP7_75t_L)
    ...
             511.35   data arrival time
  -400.00  775.62   output external delay
             403.00   data required time

The timer adds the reference register's arrival (the input delay's
``-reference_pin``) to the launch of a max delay from a port, and nothing at
its capture.
The bound now ignores clock latency, as the synchronizer bounds do, but
top route 15 still missed by 15.8 ps, because the input delay keeps its
reference register's arrival (387.6 ps) even then.
Both reset ports now take their input delay of 0 from the clock's edge
(constraints notes, Exceptions), and the path keeps about 314 ps.

Result port
~~~~~~~~~~~

The result registers are held to an 8 um strip on the east edge beside the
result pins (``result zone``, 209 registers).
The tree builder hung ``res_valid`` on the east tap's own net, 200 ps before
the registers' mean, so that hold repair put five delay cells in its setup
path and left +7.8 ps (top route 12); sign-off's port skew also fails a port
register 41.65 ps or more from the mean (top route 16).
The stage moves any register on a tap's net to a nearby tree net and adds
delay cells until it is within 10 ps of the mean.
On top route 23 the flow read +98.4 ps on the result port and +46.6 ps on
the stream inputs.

Clock skew
~~~~~~~~~~

The plan's targets are 30 ps inside a tile and 60 ps across the cluster, at
SS, measured flat.
Top route 27's tree holds the top's registers within 57.6 ps and the
cluster within 59.0 ps; the earliest registers were the source buffer's
capture registers, some 30 ps before the mean on the routed wires though
within 4 ps of it on the placement estimate.
The ECO stage therefore balances on its extraction: a clock gate whose
registers come more than 20 ps before the registers' mean gets a delay cell
in front of its clock pin (seven gates in top route 27).
The margin to the target is 1 ps, and any change of the tree must be
measured again.

Hold cells by cause
~~~~~~~~~~~~~~~~~~~

``make hold-cells-top`` sorts the hold cells of a routed top by what
launches the padded path and where it ends.

====================================  ===============  ===============  ===============
launch to end                         top route 11     top route 23     top route 27
                                      (1.0 GHz)        (useful skew)    (kept)
====================================  ===============  ===============  ===============
register to register, no logic        1,717            375              2,100
register to register, logic           324              884              540
tile to register (terms)              0                585              1,566
register to scan input                902              779              860
register to SRAM pin                  572              280              421
input port to register                465              779              462
register to logic, and the rest       387              247              213
all hold cells                        4,367            3,929            6,162
====================================  ===============  ===============  ===============

We found these causes:

* Zero-logic paths between gated branches: the source buffer's capture
  registers into the transport, the shadow words into the broadcast word,
  the transport's stages, the sum and bus gates.
  The tree balanced the branches to a few picoseconds, but the derates on
  their own clock paths, the 10 ps hold uncertainty and the flow's margin
  still ask for a cell on every bit.
  Delaying each launching gate 25 ps after every branch it feeds took these
  from 1,717 to 375 cells (top route 23), but it spread the registers'
  clock far past the 60 ps target, so it was taken out.
* Tile terms into the columns' term registers.
  The faster tile's terms reach the column registers through no logic
  sooner than release 1.1's did.
  Aiming each tile 30 ps after its own term registers took them from 2,208
  cells (top route 16) to 585 (top route 23), but that also leaves the
  60 ps skew, and the tiles are aimed at the registers' mean again.
* SRAM inputs, which need some 50 ps of hold: the SRAMs are clocked 40 ps
  before the registers' mean, which the skew target does not count, and
  this stays (945 cells on top route 21, 421 on top route 27).
* The hold margin of the top's flow is 4 ps in place of 10 ps; sign-off read
  the top's hold 1.3 ps under the flow's in release 1.1.

Within the 60 ps skew target, the aim of a third of release 1.1's count
(1,455 cells) was not reached, and top route 27 holds 6,162.
The cure that remains is in the logic (a register on the launching side
clocked with its capture, or a deliberate one-cycle offset between the
shadow words and the broadcast word), which this release does not change.

What failed or went unchecked
-----------------------------

* Top routes 14, 15, 17 and 24 are recorded above and were not kept, and
  the useful skew of top routes 13 to 23 was taken out for the skew target.
* The flow's figures on this page are on the flow's own extraction; the
  release record gives sign-off's.
* The cluster's flat skew keeps 1 ps to its target.
