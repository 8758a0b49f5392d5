Proofs for the surviving mutants of the top
===========================================

The top's mutant check left three survivors, 28, 98 and 109, which
Extra benches: tile streams and exact pass latency (section Surviving mutants
of the top) argued to be equivalent without a proof.
We proved all three equivalent with SymbiYosys (Yosys with its slang reader,
yices as the solver), by full k-induction, in the pattern of Formal
comparison with release 1.0.
``formal/make_mutants.sh`` writes each mutant at run time under
``build/formal/mutant`` as a copy of its module from ``rtl/``, renamed with the
suffix ``_mutant`` and changed by one ``sed`` expression, so the tree holds no
second copy of the RTL.

The mutants
-----------

The text below is that of the mutant list of the last whole sign-off.
We read each mutant in the check's own netlist (``mutated.v``) to see which
cells it reaches.

=======  ==========================================================  ===========================================
mutant   mutants.csv                                                 copy written by the script
=======  ==========================================================  ===========================================
28       ``pass_scheduler.sv:271``: bit 0 of                         line 271 reads ``&& 1'b1``, line 278
         ``slot_delay[BROADCAST_STAGE]`` stuck at 1 in the load      (``config_moved``) keeps the apply bit
         condition, in the logic of ``config_staged``
98       ``force_tile.sv:59``: ``u_tile_n1.reset_n_q`` stuck at 0    ``reset_active`` replaced by 1 in the three
         in ``!reset_n_q``, in the logic of ``reset_active``         ``stage_enable`` lines
109      ``tile_column.sv:175``: ``reset`` stuck at 0 in             line 175 reads ``bus_target_valid | 1'b0``,
         ``bus_target_valid | reset``, in the logic of column 3's    instantiated as column 3
         ``u_target_gate.enable``
=======  ==========================================================  ===========================================

Mutant 98 needs care.
Yosys folds the inverter of ``reset_active`` into the synchronous resets of
``slot_valid_q``, ``valid``, ``strobe`` and the line buffer pointer, which then
read ``reset_n_q`` directly.
In ``mutated.v`` the stuck inverter output only feeds the 24 stage enables, so
the mutant opens every stage clock gate of ``u_tile_n1`` in every cycle.
A copy with ``reset_active`` tied high would hold the tile in reset, which is
a different and easily caught change.

How the proofs fit together
---------------------------

Mutants 28 and 109 only change what a tile sees in cycles where the tile
ignores it, and mutant 98 changes the tile itself.
We therefore split the proofs at the tile ports.
Two harnesses compare the modules above the tiles, and one harness with
three proof tasks compares two tiles on the ports that the first proofs allow.
Every output of ``tile_column`` and ``force_tile`` comes from a register, so
the two sides join by induction over the cycles.
The rest of the top is the same in both designs and sees equal values.

=========================  ===============================================  ===============================================
run                        design                                           compared in every cycle after the first reset
=========================  ===============================================  ===============================================
``mutant_config.prove``    ``pass_scheduler`` and mutant 28 beside each     every scheduler output but ``config_staged``,
                           other, the target broadcast, and one             every column output, and the ``cfg_*`` ports
                           ``tile_column`` fed by each scheduler            while ``tile_rst_n`` is high
``mutant_target.prove``    ``tile_column`` (column 3) and mutant 109        every column output but the target position,
                                                                            which is compared while ``tgt_valid`` is high
``tile_pair.stage_gates``  ``force_tile`` and mutant 98 on the same ports   ``term_valid``, the four terms and ``scan_out``
``tile_pair.target``       two ``force_tile``, target ports apart while     as above
                           ``tgt_valid`` is low
``tile_pair.config``       two ``force_tile``, ``cfg_*`` ports apart while  as above
                           ``rst_n`` is low
=========================  ===============================================  ===============================================

``mutant_config.prove`` also proves, of the real scheduler, broadcast and
column, that the column sends ``tgt_valid`` only together with or after a
``pass_start`` that reached the tile out of its reset (two cycles after
``tile_rst_n`` rises) since the last reset.
The tile harness assumes exactly this, so after a reset the first pass start
loads both configuration registers before any valid interaction reads them.
This is the compute domain's rule in the interface specification (section
Resets): after ``rst_n`` no pass starts until the configuration has arrived,
and the first pass after its arrival applies it (section Configuration
transfer).

Assumptions
-----------

* ``scan_en`` is low. The interface specification (section Ports) requires
  it in functional operation.
* A reset lasts at least two cycles (``mutant_config`` and
  ``mutant_target``). The interface specification (section Resets) asks for
  16 ``clk`` cycles of ``rst_n``, which the two-flop synchronizer passes on
  whole. The column sums need the second reset edge to clear.
* The tile ports change only at rising edges. The tile harness takes its free
  inputs through registers, as every tile port is driven by a register of
  ``tile_column``.
* The tile protocol above, proved by ``mutant_config.prove``.

The tile harness starts its checks at the edge where the tile's own reset
clears its valid bits, the second edge after ``rst_n`` at the tile ports
falls.
The state of the two tiles before that is free and independent, including
the configuration registers, which no reset clears.

Products in the tile harness
----------------------------

The second tile's twelve ``force_split_product`` multipliers are cut out by
the proof script (``connect -set``).
Each is replaced by the first tile's product when both multipliers have the
same operands, which is exact, and by a free value otherwise, which only
allows more behaviour.
A pass on this model therefore holds for the real multipliers.
Without the cut, the induction of ``tile_pair.stage_gates`` was still in the
solver after 28 minutes and we stopped it.
Runs with fewer lemmas showed where it stalled. Stages 1 to 10 closed in
75 s, while stages 1 to 15, with the 24 by 6 partial products of stage 13,
were still open after three minutes.

Lemmas
------

The tile harness proves these with the outputs:

* The valid bits, the strobe, ``reset_n_q``, ``slot_valid_q`` and the line
  buffer pointer are equal, and the pointer is one-hot.
* For every stage k from 1 to 23, the stage's registers (those of the delay
  lines included) are equal while ``valid[k]`` is set.
* With the pointer at q, line buffer entry p was written d cycles ago
  (d = q − p modulo 14, and 14 for d = 0). Its mass part is equal while
  ``valid[1 + d]`` is set, and its delta part while ``valid[5 + d]`` is.
* The source registers are equal while ``slot_valid_q`` is set, and
  ``valid[1]`` implies ``slot_valid_q``.
* The terms are zero while ``valid[24]`` is clear.
* Out of reset, the softening registers are equal, or ``valid[7]`` is clear
  and every valid interaction in stages 1 to 6 has a strobe at or ahead of it
  up to stage 6 (and one is in flight once armed). The scales follow the same
  rule with stage 21 and ``valid[22]``.

``mutant_config`` proves that the two schedulers' registers other than
``config_staged`` and the two columns' registers are equal, and that, down the
slot pipeline, the broadcast register and the column register, every valid
slot has a pass start at or ahead of it unless the tiles are armed.

Results
-------

==========================  ======  =====  =========  ========
run                         result  depth  induction  run time
==========================  ======  =====  =========  ========
``mutant_config.prove``     proof   12     7          37 s
``mutant_target.prove``     proof   8      3          9 s
``tile_pair.stage_gates``   proof   6      3          281 s
``tile_pair.target``        proof   6      3          344 s
``tile_pair.config``        proof   6      3          332 s
==========================  ======  =====  =========  ========

Depth and induction are in solver steps, two to a clock cycle, as in
Formal comparison with release 1.0.
Each proof log ends in ``successful proof by k-induction``, and the
count of ``make mutant-proofs`` reads:

.. code-block:: text

   as expected: mutant_config short_reset FAIL in 1029 s
   as expected: mutant_config prove PASS in 37 s
   as expected: mutant_target prove PASS in 9 s
   as expected: tile_pair stage_gates PASS in 281 s
   as expected: tile_pair target PASS in 344 s
   as expected: tile_pair config PASS in 332 s
   as expected: tile_pair fault FAIL in 6 s
   as expected: tile_pair reach PASS in 40 s
   8 passed, 0 failed

Checks that must fail or reach
------------------------------

* ``tile_pair.fault`` feeds the second tile other target ports in every
  cycle. The bounded check (12 steps) fails ``a_stages_equal`` at step 5, on the
  first stage register after a valid target.
* ``tile_pair.reach`` is a cover run of the configuration task. It reaches a
  valid, non-zero term after the two tiles' configuration registers were
  apart, at step 51, so the assumptions leave room for real traffic.
* ``mutant_config.short_reset`` allows a one-cycle reset. The bounded check
  (56 steps) fails ``a_config_apart_in_reset`` at step 47. A single reset
  edge loads each scheduler's ``config_staged`` into its column while the two
  differ, and no second edge clears them, so the ``cfg_*`` ports stay apart
  after the reset.
  The proof therefore needs the reset length. We did not examine whether the
  top's outputs would differ after such a reset, which the interface
  specification does not allow.

Commands
--------

``make mutant-proofs`` writes the mutants and runs every task above, and
closes with a count::

   make -j 4 mutant-proofs

The whole target took 17 min 10 s on 4 jobs, most of it in the bounded
short reset run, and the proofs alone take about 6 minutes.
A single run is, for example::

   sby -f -d build/formal/tile_pair_stage_gates formal/tile_pair.sby stage_gates

Not covered
-----------

* Scan mode. With ``scan_en`` high every clock gate is open, so mutant 28's
  early ``config_staged`` could reach the tiles' configuration registers.
  The RTL has no scan chains (they are stitched after placement).
* The state before the first reset.
* ``mutant_config`` instantiates column 0. ``COLUMN`` only selects the
  source pair that a column takes, so the configuration, target and strobe
  registers are the same in every column. The tile harness covers the north
  and south tiles alike, because its source ports are free.
* The joining of the proofs at the tile ports is argued above and not checked
  by a tool.
* The sign-off command's mutant section cannot take a proof, so it still
  lists the three mutants as survivors.
