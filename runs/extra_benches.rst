Extra benches: tile streams and exact pass latency
==================================================

Two benches in ``tb/extra/`` drive the tile and the top at their ports and
check them against the reference model's vectors.
They aim at the parts of the RTL that a power change can move without
touching a port: the tile's mass and delta delay lines, the top's target
broadcast, the flag delay line and the columns' configuration registers.
Sign-off runs them as ``[[extra_bench]]`` entries of
``signoff/force_tile.toml`` and ``signoff/hambo_fpc.toml``, so they count for
coverage and mutants.

Tile streams
------------

``force_tile_stream_tb`` builds a pool of interactions from the committed
vectors ``tests/cases/tile/{workload,random,config}.hex`` (7,916 valid
interactions under 125 configurations).
A tile's terms depend only on the source, the target and the configuration,
so the bench pairs pool entries in a new order and knows every term exactly.
Each cycle it drives one source load or a held source, a target or a bubble
(``tgt_valid`` low with random target data), and it expects that cycle's
terms exactly 24 cycles later and zeros in every other cycle.

* A source is held for ``+hold`` cycles (1, 2, or 1 to 12 at random with 0),
  and consecutive loads take different sources.
* ``+empty_percent`` of the loads have ``src_valid`` low, so every target of
  that hold must give zero terms.
* A pass start with a new configuration comes at a load every 23 to 62
  cycles, alternating between the workload's configuration and one of the
  others. Outside the 23 cycles after a pass start the configuration ports
  carry random values, which the tile must ignore.
* ``+resets=N`` asserts ``rst_n`` N times at full rate, for 4 cycles or for
  4 to 12, and only 23 cycles or more after the last pass start. Loads and
  targets go on during the reset. Terms may still leave in the first two
  cycles of the reset and must be zero from then on. The two cycles after
  ``rst_n`` rises carry targets with no load, which must find the slot empty.
  The stream then restarts with a load, every other time without a pass
  start (the tile must keep its configuration through the reset), and the
  first term is checked like any other.

======================================================  ======  =======  ========  =========
plusargs                                                loads   empty    bubbles   valid
                                                                                   terms
======================================================  ======  =======  ========  =========
``+hold=1 +seed=1``                                     6000    0        902       5098
``+hold=2 +seed=2``                                     3000    0        875       5125
``+hold=1 +empty_percent=20 +seed=3``                   6000    1158     881       4156
``+hold=2 +empty_percent=20 +bubble_percent=30``        3000    617      1779      3324
``+hold=1 +resets=8 +seed=5``                           5939    0        863       4941
``+hold=2 +resets=8 +empty_percent=10 +seed=7``         2975    295      911       4423
``+hold=0 +resets=6 +empty_percent=10 +seed=6``         911     92       821       4545
======================================================  ======  =======  ========  =========

Each run is 6,000 stream cycles and takes about 0.1 s in Verilator.

Top pass latency
----------------

``hambo_fpc_pass_tb`` loads the lists, groups and results of the ``stalls``,
``short`` and ``ring_update`` cases side by side, with each case's
configuration (and ``cfg_alt.hex`` for the last).
It predicts the start of every pass from the acceptance cycles
(interface specification, Pass schedule) and requires the first result in
exactly cycle S + (R − 1)·V + 40 for every pass, with results consecutive and
equal to the model's.
A configuration change or a reset is always followed by enough idle time for
the transfer, so no pass is only bounded.
The run, at V = 10, goes through these steps:

1. The ``stalls`` lists (groups of 1 to 10, lists of 1 to 512 sources).
2. A new configuration, then the 16 ``short`` lists twice (one-round passes
   back to back, groups of 1 to 10, a list switch every 1 to 3 passes).
3. The ``ring_update`` configuration on its first 20 lists, then the
   alternative configuration on the same lists (results from
   ``res_alt.hex``).
4. ``rst_n`` for 16 cycles in the middle of the third pass of the same
   traffic. No result may leave from the third edge of the reset. The lists
   are offered again from the first cycle after the reset (the first source
   must be taken within 8 cycles), the targets 2,000 cycles later, and the
   results must be those of the alternative configuration that the compute
   side fetches from the ring.
5. The first configuration again on three ``stalls`` lists.

Stream stalls (``+stall_percent``, 20 by default) give idle gaps inside
traffic, and random idle gaps of up to 200 cycles separate the steps.

================================  =======  ============  ============  ===========================
plusargs                          results  passes timed  back to back  groups of 1, 2, 9, 10
================================  =======  ============  ============  ===========================
``+seed=1``                       1019     226           183           41, 39, 5, 34
``+seed=2 +stall_percent=0``      1019     226           193           41, 39, 5, 34
================================  =======  ============  ============  ===========================

Each run is about 40 us of simulated time and takes 1.7 s in Verilator.
Configuration changes while passes run back to back stay with the locked
``ring_update`` run, where the passes near the change are only bounded.

Results on the current RTL
--------------------------

All nine runs pass in Verilator, through the sign-off command's coverage
check, which runs the extra benches as well:

.. code-block:: sh

   signoff run signoff/force_tile.toml --only design,coverage --out build/signoff_cov_force_tile
   signoff run signoff/hambo_fpc.toml --only design,coverage --out build/signoff_cov_hambo_fpc

The ``bench`` check runs the design's own bench only.
Coverage stays at 100% of lines and branches at both levels.
Both benches also pass in the simulator of ``tools/``
(``force_tile_stream_tb`` with ``+hold=2 +resets=4 +empty_percent=10
+cycles=3000``, ``hambo_fpc_pass_tb`` with ``+seed=1``).

Failures on bad input
---------------------

Each bench was built once more from a scratch copy with one bad input, and
each failed as below.

====================================================  =====================  ======================================================================
bad input                                             run                    first failure
====================================================  =====================  ======================================================================
one bit of one expected term flipped (held source)    ``+hold=2 +seed=2``    ``cycle 1197's interaction: terms ...28100, expected ...28101``
first expected term after every reset flipped         ``+hold=1 +resets=8``  ``cycle 699's interaction: terms ...4b40, expected ...4b41``
terms expected 25 cycles after their inputs           every run              ``a term before the stream`` (cycle 34)
RTL copy with the mass delay line one stage short     ``+hold=1 +seed=1``    ``cycle 10's interaction: terms fffaab80..., expected 00021100...``
first result of one pass expected a cycle later       top ``+seed=1``        ``pass 15: first result in cycle 34658, expected 34659``
last target after the reset taken a cycle later       top ``+seed=1``        ``pass 0: first result in cycle 33697, expected 33698 ... latency 39``
one expected result of the new configuration flipped  top ``+seed=1``        ``pass 12 result 1: fffffffab7aa..., expected 7ffffffab7aa...``
====================================================  =====================  ======================================================================

The RTL copy with the short mass delay line (14 stages clocked from stage 3)
also fails the locked tile bench in ``random``, ``workload`` and ``config``,
though not in ``basic``.
A flipped term for a held source cannot fail the ``+hold=1`` runs, which
hold no source.

Surviving mutants of the top
----------------------------

Five mutants of the top's mutant check survived every bench, the extra ones
included.
Two of them move the configuration fetch after ``rst_n`` in time, and a third
bench now pins that timing.
The other three only change registers whose values never reach a port, and we
answer them with an argument instead of a test.

``hambo_fpc_refetch_tb`` configures the ``ring_update`` case's first
configuration (A), then queues a SOFTENING write of ``cfg_alt.hex``'s
softening and pulses ``rst_n`` so that the write reaches the segment one or two
ring edges after the compute side's configuration request has been taken.
The write is then sent by a second transfer behind the first, and the passes
switch from A to the new softening with the old scale (M, ``res_mix.hex``).
From the first cycle after ``rst_n`` rises the bench offers lists 5 to 40
(one-round passes) without stalls, so the first pass waits only for the
configuration.
The bench follows the clock edges the way the handshakes do and predicts two
cycles:

* The first transfer is taken on the fifth ``ring_clk`` edge after the 130th
  ``clk`` edge from the rise of ``rst_n`` (reset synchronizer, the status
  crossing's 127-cycle holdoff, request synchronizer, capture, pending, take).
  It arrives four ``clk`` edges later, and the first result must leave exactly
  two cycles after that plus the pass latency of 40.
* The second transfer is taken six ``ring_clk`` edges after the first, one
  whole four-phase handshake.
  Every pass that starts before its arrival must give A throughout, and every
  later pass M.

Ten trials move the rise of ``rst_n`` over one ``ring_clk`` period in steps of
2 ns.
The ten trials have 40 passes that start in the 40 cycles before a switch.
These timings are not in the interface specification, which only bounds a
transfer at 400 ns.
A change to either crossing will therefore fail this bench even where it
keeps to the specification, and the constants at the top of the bench must
then be derived again.

=============================  ============================================================  ===============================================================================================  ==================================
survivor                       change                                                        answer                                                                                           run
=============================  ============================================================  ===============================================================================================  ==================================
17 ``status_crossing.sv:31``   holdoff after ``rst_n`` shorter, configuration fetched early  killed: ``first result after rst_n in cycle 6662, before the configuration can arrive``          ``+trials=10 +signoff_mutant=17``
28 ``pass_scheduler.sv:271``   ``config_staged`` loads at every pass start                   equivalent (below)                                                                               survives every top run
98 ``force_tile.sv:59``        every stage clock gate of ``u_tile_n1`` open                  equivalent (below)                                                                               stream runs on a tile copy pass
103 ``config_crossing.sv:27``  next transfer taken while the acknowledge is still high       killed: ``pass 20 started in cycle 6775, before the new SOFTENING arrived (6802), but used it``  ``+trials=10 +signoff_mutant=103``
109 ``tile_column.sv:175``     column 3's target registers not loaded under reset            equivalent (below)                                                                               survives every top run
=============================  ============================================================  ===============================================================================================  ==================================

The killing runs were built like the mutant check's own, from its
``mutated.v`` with ``+signoff_mutant=N``.
The same build with no mutant passes, as does the RTL.
The sign-off command's run with the new entry confirms it:

.. code-block:: sh

   signoff run signoff/hambo_fpc.toml --only design,bench,coverage,mutants --out build/signoff_bench_hambo_fpc

It marks 17 and 103 as caught by ``hambo_fpc_refetch_tb.trials=10`` and keeps
28, 98 and 109 as survivors.

Mutant 28.
``config_staged`` is read only by the configuration registers of the four
columns, which load it in the cycle after ``config_moved`` or under reset.
``config_moved`` still follows the unmutated condition, and in the cycle
before it both versions load ``config_received``, so the columns see the same
values in normal operation.
Under reset the columns can take a different pre-reset ``config_staged`` at
the first reset edge.
The tile samples it only at a strobe of a pass that started before the reset,
and the tile reset clears that pass's valid bits and loads zero terms before
any interaction behind such a strobe reaches the output register.
After every reset ``config_valid`` is clear, so the first pass is an applying
pass whose strobe loads the new configuration in the cycle of its own first
target, ahead of every valid interaction.

Mutant 98.
The mutant leaves the reset of the valid bits, the strobe, the line buffer's
pointer and the output register of ``u_tile_n1`` alone and only opens every
stage clock gate in every cycle.
Each stage register is read by the next stage alone, in the cycle after a
valid load, and the output register loads zeros unless ``valid[23]`` is set
and the tile is out of reset.
Extra loads of invalid data therefore never reach ``term_valid`` or the terms.
A copy of ``force_tile.sv`` with all 24 stage enables tied high passes all
seven ``force_tile_stream_tb`` runs above, which check every output in every
cycle.

Mutant 109.
``tgt_x``, ``tgt_y`` and ``tgt_z`` of column 3 feed only the target ports of
``u_tile_n3`` and ``u_tile_s3``.
The column's ``tgt_valid`` register loads ``bus_target_valid`` on the same
edge and is cleared under reset, so whenever the tiles see ``tgt_valid`` high
the target registers were loaded from the bus on that edge in both versions.
With ``tgt_valid`` low the tile takes its target port only under its own
reset, into stages whose valid bits are clear, as for mutant 98.
The run record Proofs for the surviving mutants of the top turns these three
arguments into formal proofs by k-induction.

Not covered
-----------

* The tile is not restarted in the first cycle after ``rst_n`` rises.
  The interface specification does not give that cycle, so the bench leaves
  two cycles of targets without a load, as the locked tile bench does.
* No tile reset falls within 22 cycles of a pass start here. The locked
  bench's ``+reset_at`` runs cover that window.
* The top bench does not read the ring registers or check ``ring_out``.
