Integration notes
=================

Hambo-FPC is delivered as one hardened top level, ``hambo_fpc``, that holds
eight copies of the hardened ``force_tile`` and six kit SRAMs
(``fakeram_256x128``).
The chip places sixteen clusters.
This note is for the chip integrator: what sits on each edge, how the clocks,
resets and power must be fed, and which views are handed off.
The ports and their behaviour are specified in the Hambo-FPC interface
specification.

Edges
-----

==========  ===============================================================
edge        ports
==========  ===============================================================
west        ``src_valid``, ``src_ready``, ``src_data``, ``tgt_valid``,
            ``tgt_ready``, ``tgt_data``, ``ring_in_data``, ``ring_in_mark``,
            ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
            ``scan_in``
east        ``res_valid``, ``res_data``, ``ring_out_data``,
            ``ring_out_mark``, ``scan_out``
==========  ===============================================================

The west neighbour (the host's list feed) drives the two streams and samples
``src_ready`` and ``tgt_ready`` in the same cycle.
The east neighbour, the orbit integrator, takes one result a cycle and gives
no backpressure.
Clusters are chained on the ring from west to east.

Port budgets
------------

==================================  ==========  =========================
ports                               mode        budget outside the block
==================================  ==========  =========================
``src_*``, ``tgt_*`` inputs         func        400 ps input delay
``src_ready``, ``tgt_ready``        func        400 ps output delay
``res_*``                           func        500 ps output delay
``ring_in_*``, ``ring_out_*``       func        40% of the ring period
every port                          shift       40% of the 10 ns period
==================================  ==========  =========================

Budgets count from the mean clock arrival at the block's registers.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output
to see 10 fF.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 50 MHz, asynchronous to each
other.
In scan shift both run at 100 MHz with ``scan_en`` high.
Each reset is asynchronous at the port and is synchronized inside the block,
so its clock must run while it is low.
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles.
The two may be applied in any order, alone or together.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at the
slow corner).
The top's grid ends in M8 and M9 straps, which are used only for power.
We assume the chip's bumps lie above the cluster, VDD and VSS each on a
40 um grid, and that each bump feeds the M9 straps under its 16 um pad.
The static IR drop limit of 3% per rail is shared as 0.5% for the tile and
2.5% for the top.
Each SRAM is counted at 4 mW.
The power and drop figures at the sustained workload are in the README.

Hand-off views
--------------

``make views`` builds, for each level, the GDS, the abstract LEF, Liberty at
the slow, typical and fast corners (each written in a session of its own), the
routed netlist, the SPEF and the SDC of each mode.
None of them is committed.
Both levels are built from the one hardened tile, so all eight copies share
one GDS and one set of views.
