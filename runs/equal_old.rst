Formal comparison with release 1.0
==================================

The power-recovery RTL replaces four structures of release 1.0 (commit
``c0cf6b3``) without touching a port or a cycle of latency.
We set each replaced structure of the release beside the new one in a small
harness under ``formal/``, drive both from the same inputs, and prove with
SymbiYosys (Yosys with its built-in SystemVerilog reader, yices as the solver)
that the outputs that matter are equal.
The released modules are written under ``build/formal/old`` at run time with
``git show`` and renamed with the suffix ``_old``, so the tree holds no copy
of them.

Every property is a full proof by k-induction.
None is bounded only, and none was left undecided.

Clock gates
-----------

The harnesses read the bench's model of ``ICGx2_ASAP7_75t_L``
(``tb/models``), whose enable latch is transparent while ``CLK`` is low and
whose output is ``CLK`` and the latched enable.
Yosys runs with ``multiclock on``, so every clock cycle takes two solver
steps, and ``clk2fflogic`` models the latch and the gated flops in both
phases.
Its clock gate rewrite found every latch and AND pair of the model, as in
this line of the T1 preparation log::

   replacing clock gate pattern in line_buffer_top with ff: latch=$flatten\u_check.$116, and=$flatten\u_check.$117

This is the cell's own behaviour, so the choice is sound as it stands.
A gated register is loaded at a rising edge exactly when ``ENA`` or ``SE``
was high in the low phase before it.
A change of the enable in the high phase is held off by the closed latch.
The harnesses tie ``scan_en`` low, so only the functional mode is compared.

The broadcast harness takes its free inputs through registers clocked on the
rising edge, as the real inputs of these modules are.
The other three take them free in both phases, which allows more than the
hardware can do, so their passes hold all the more.

Results
-------

==========================  =========================================  ===========  =====  =========  ========
change                      property                                   result       depth  induction  run time
==========================  =========================================  ===========  =====  =========  ========
mass and delta line (T1)    ``mass_s16`` equal while ``valid[16]``,    proof        40     31         19 s
                            stage 20 deltas equal while ``valid[20]``
target broadcast (P1)       see below                                  proof        8      3          391 s
flag delay line (P2)        ``control_out`` equal in every cycle,      proof        64     59         24 s
                            ``data_out`` equal while
                            ``control_out[0]``
column configuration (P3)   ``cfg_*`` equal in every cycle             proof, with  12     7          5 s
                                                                       assumption
==========================  =========================================  ===========  =====  =========  ========

Depth is that of the base case and induction is the length at which the
induction closed, both in solver steps, two to a clock cycle.
Each property holds from the first reset on.
The base case of P2 (32 cycles) covers the line's 29 cycles and the reset.

* **T1.** The harness copies the tile's valid shift register and stage
  gates (stage k opens on ``valid[k-1]`` or ``reset_active``).
  It also copies the hookup of the new buffer, which has 77 bits and 14
  entries, is written on ``valid[1] | valid[5]`` and is read into registers
  on ``stage_clk[16]`` and ``stage_clk[20]``.
  ``source_mass_q``, the stage 5 deltas, ``interaction_valid`` and
  ``reset_active`` are free.
  A later edit of that hookup in ``force_tile.sv`` must be repeated in the
  harness.
* **P1.** The real ``pass_scheduler`` drives both broadcast modules, so no
  assumption on ``slot_index`` is needed.
  The shadow load inputs and all the scheduler's inputs are free.
  ``bus_target_valid`` and ``flag_control`` are equal in every cycle.
  ``flag_data`` is equal whenever ``target_valid`` is set, and a lemma shows
  that a target is never valid before the first copy after a reset.
  ``bus_x``, ``bus_y`` and ``bus_z`` are equal in every cycle from the first
  target after each reset.
  Before that target they may differ, because the old words rotate under
  reset while the new ones load the shadow.
  ``bus_target_valid`` is low in those cycles, so the columns ignore the bus.
* **P2.** Both lines are built with the top's parameters (29 stages,
  2 control bits, 22 data bits).
* **P3.** The real ``pass_scheduler`` drives the old and the new
  ``tile_column``, and only the configuration outputs are compared.
  The proof assumes that a reset lasts at least two cycles.
  The integration notes (section Resets) ask for 16 cycles of ``rst_n``,
  so the assumption is weaker than the rule.

The harnesses tie the raw ``rst_n`` of the scheduler and the broadcast
modules low.
This turns off their own checks, which judge the list and group inputs that
are free here.

Induction needs a few lemmas, each proved with the rest:

* The buffer pointer is one-hot (T1, P2). A pointer with no bit set would
  keep its state forever.
* In P1, the two shadow sets and the two valid vectors are equal.
  The old words equal the new words turned by ``slot_index`` while a slot is
  valid, and not turned otherwise.
  The scheduler's slot pipeline runs in order, with indices 0 to 9, and a
  round is only run inside an active pass.

Failures on broken copies
-------------------------

Each proof was seen to fail on a broken copy of the new module, which
``formal/make_faults.sh`` writes under ``build/formal/fault`` at run time.
The fault runs are a bounded model check to 36 steps (P1) or the base case
of the proof (the others).

=====================  ==========================================  =====================  ====  ========
broken copy            change                                      failed assertion       step  run time
=====================  ==========================================  =====================  ====  ========
``delay_buffer``       read mask taken from the next entry         ``a_mass_equal``       35    7 s
``flag_delay_line``    buffer one entry short                      ``a_data_equal``       61    17 s
``target_broadcast``   words picked in reverse order               ``a_flag_data_equal``  21    144 s
``tile_column``        reset left out of the configuration gate    ``a_config_equal``     3     3 s
=====================  ==========================================  =====================  ====  ========

One more run, ``config.short_reset``, allows a one-cycle reset and fails
``a_config_equal`` at step 5.
After a one-cycle reset the old registers take the cleared
``config_staged`` in the next cycle.
The new ones keep the value loaded at the reset edge, because the same
reset clears ``config_moved``.
A pass after a reset needs a new configuration, which moves
``config_staged`` and so loads the new registers before the tiles read them.
That argument was not proved here, and the stale value does break the strict
equality below the documented reset length.

Commands
--------

``make equal-old`` writes the released modules and the broken copies, runs
the four proofs, the four fault runs and the short reset run, and closes
with a count::

   make -j 9 equal-old

A single run is, for example::

   sby -f -d build/formal/line_buffer_prove formal/line_buffer.sby prove

The whole target took 6 min 33 s on 9 jobs, most of it in the broadcast
proof.

Not covered
-----------

* Scan mode, because ``scan_en`` is tied low.
* The state before the first reset. The pointers, the shadow sets and the
  old rotating words start from any value, so the outputs may differ then.
* The equivalence checker of the flow compares outputs in every cycle, so it
  cannot state properties that hold only while a valid bit is set. We did
  not use it here.
