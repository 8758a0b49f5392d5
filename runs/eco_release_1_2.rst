ECO of release 1.2
==================

Release 1.2 changes one case of the tile's function.
An interaction whose three differences are all zero now gives four zero
terms whatever SOFTENING holds, where release 1.1 gave zero accelerations
and the potential −m/ε with a non-zero softening.
Release 1.1's layouts (tile route 8, top route 11) are frozen, so the change
is made as an ECO on the tile's routed database, and the top's database is
not touched.
Release 1.1's RTL and scripts stay as they are and ``make`` still builds its
layouts byte for byte.

The patch
---------

``eco/coincident_source.patch`` holds every change of function and test:

* ``rtl/force_tile.sv``: the stage-8 flag ``sum_present_s8`` takes
  ``square_present_s7`` alone, without ``softening_present``;
* the model, its tests and the vector generator;
* the expected vectors of ``tile/basic`` (1 potential term) and
  ``tile/random`` (73 potential terms), the only cases that change;
* the new ``coincident`` case at the tile and at the top
  (``top_coincident``), and their runs in the design files' bench lists.

``make eco-copy`` copies ``rtl``, ``model``, ``tests`` and ``designs`` to
``build/eco/src``, applies the patch there and writes design files that name
the copy.
The locked files in the checkout do not change.
The case and its runs are in the run record "Coincident sources in release
1.2".

We confirmed before relying on it that the flag alone clears every term.
``sum_present_s8`` travels to ``sum_present_s15``, which clears the root's
significand at stage 16.
Every later product of a zero significand is zero, the fixed-point stage
saturates only with a significand, and a negative zero gives 0 (design
review, E5).

The cone
--------

``make eco-cone`` runs ``scripts/eco_cone.py``, which evaluates two netlists
on 1,024 random words with the registers matched by name and scan_en low.
Tile route 8's netlist against the patched synthesis::

  cone: 3257 registers in build/force_tile/final/force_tile.v, 3257 in build/eco/synth/force_tile.v, 0 only in the first, 0 only in the second
  cone: 1 registers whose next state differs over 1024 random words
    register sum_present_s8$_DFF_P_
    sum_present_s8$_DFF_P_: D on _14376_, driven by _24310_ (OR2x2_ASAP7_75t_L)
    sum_present_s8$_DFF_P_: the new D is carried in the old netlist by _11944_, driven by _22143_ (INVx1_ASAP7_75t_L)

The OR gate ``_24310_`` joins the inverted QN of ``square_present_s7``
(net ``_11944_``) with ``softening_present``.
The new D already exists in the routed tile, so the change can be
metal-only.
The same script on the patched synthesis against the ECO'd netlist finds no
register that differs, and sign-off's ``equiv`` proves the ECO'd netlist
equal to the patched synthesis.

The change
----------

``flow/force_tile/eco_coincident.tcl`` opens tile route 8's finished
database.
It finds the flag register and the square flag's register by name, the OR
gate as the driver of the flag's D pin, and the inverter of the square
flag's QN among the gate's inputs, and stops if the structure is not that.
It moves the flag's D pin to ``_11944_``, removes the wires of the two nets
and routes them again incrementally.
The OR gate keeps its place with no load, so the base layers stay as they
are (design review, E9).
The router left no marker, and the router's checker and the supply checks
pass on the result.

.. image:: ../doc/images/force_tile_eco.png
   :width: 800

The same 10 x 14 um window of tile route 8 (left) and of the ECO'd tile
(right), drawn by ``make eco-picture``.
The flag register is the wide cell at the top, the OR gate the cell in the
middle and the inverter the cell at the lower left.
The square flag's net is red and the OR gate's output blue.
After the ECO the red net reaches the flag's D pin and the blue wire is
gone.

Frozen figures
--------------

==================  ================
figure              tile (goal)
==================  ================
cells added         0 (0)
cells removed       0 (0)
cells resized       0
cells moved         0 (0)
nets rerouted       2 (at most 2)
kept                pins, pin order,
                    outline, clock
                    tree, placement,
                    base layers
==================  ================

The ECO'd tile's abstract LEF equals release 1.1's byte for byte, and its
Liberty tables at SS, TT and FF differ from release 1.1's by at most
0.06 ps.

The top has no frozen figures.
Its layout is top route 11's, unchanged, so a frozen table would compare
the DEF that the configuration signs off with itself, which could not fail.
In release 1.2 the top's ECO configuration had such a table, whose start and
layout named the same file, and sign-off refused to run it::

  OPEN  frozen       0 of 1 items passed, 9 s
          error run: frozen.start is the final layout itself

We had listed that refusal and the goals on its figures as ``tool:`` rows in
signoff/pending, which was wrong: the configuration asked for a check that
has nothing to compare, so the configuration, not the tool, was at fault.
From release 1.2.1 the top's ECO configuration has no frozen table and no
goals, signoff/pending is empty, and the own check ``top-unchanged`` is the
record that the top is unchanged.
It holds the DEF and netlist that the top's ECO run signed off to those of
release 1.1's run, byte for byte, in ``make signoff`` and, on the release
runs, in ``make release`` before any view is built.
It failed as it must on a copy of the DEF with one placement moved::

  FAIL top-unchanged: /tmp/eco/bad/layout/final.def differs from build/signoff_hambo_fpc/layout/final.def
  top-unchanged FAIL

Timing before and after
-----------------------

Sign-off's whole runs, setup at SS and hold at FF with extracted parasitics
and 5% OCV, and the project's flat timing of both levels together.

===================  =================  =================
slack                release 1.1        release 1.2
===================  =================  =================
tile setup, SS       +34.5 ps           +34.5 ps
tile hold, FF        +12.4 ps           +12.4 ps
top setup, SS        +130.6 ps          +130.6 ps
top hold, FF         +8.8 ps            +8.8 ps
flat setup, SS       +26.2 ps           +26.2 ps
flat hold, FF        +8.8 ps            +8.8 ps
===================  =================  =================

The rewired path (``square_present_s7`` to ``sum_present_s8``) has 17.6 ps
of hold at FF and 816 ps of setup at SS in the ECO stage's own report.
The tile's power on its workload is 9.28 mW before and after.

Sign-off
--------

Whole runs in the working build, recorded in runs/signoff.csv: the ECO'd
tile at commit 4a1e98f and the top with it at commit cfffcb6, then the
project's own checks on that pair (``make own-checks-eco``).

=====================  ===============================================================
run                    verdict
=====================  ===============================================================
``force_tile_eco``     SIGNOFF PASS, 28 passed (frozen 6 of 6, goals 4 of 4, equiv
                       against the patched synthesis, rtl against the patched copy)
``hambo_fpc_eco``      SIGNOFF OPEN, 28 passed, open: frozen and the goals on its
                       figures (then ``tool:`` rows, withdrawn in release 1.2.1); levels
                       PASS on the ECO'd tile's run
own checks, ECO pair   10 passed, 0 failed (flat timing, flat skew 52.7 ps, scan shift
                       of 4 and 33 chains, latency 40 cycles on 16 passes, four-state
                       run, targets, ``coincident-top``, ``top-unchanged``)
=====================  ===============================================================

Power on the workload at TT is 9.28 mW for the tile and 132.1 mW for the top,
and the static drop 0.43% and 1.11%, as in release 1.1.
The tile's mutants are all caught (30 of 30, 20 of 20 in control logic) and
coverage is 100% of lines and branches at both levels.
The top's mutant check passes at 93.3% and 85.0% with the survivors 28, 98
and 109 of release 1.1, which ``make mutant-proofs`` proves equivalent by
k-induction, split at the tile ports (run record "Proofs for the surviving
mutants of the top").

The new case
------------

======================================  ==================  ==================
run                                     release 1.1         release 1.2
======================================  ==================  ==================
tile ``test=coincident``, RTL           FAIL, line 0        PASS
tile ``test=coincident``, synthesis     not run             PASS (gatesim)
and routed netlist
top coincident case, RTL                FAIL, pass 0        PASS
top coincident case, routed top with    not run             PASS, latency 40
eight ECO'd tiles
======================================  ==================  ==================

The first mismatch on release 1.1's RTL::

  tile/coincident: BENCH FAIL cycle 34: line 0: term_pot ffff000000, expected 0000000000
  top_coincident:  BENCH FAIL cycle 5221: pass 0 result 0: ffe9ddb8640000000000039affffffff3a5affffffff8e678d4e,
    expected ffffe7b8640000000000039affffffff3a5affffffff8e678d4e

Release 1.1's routed tile netlist fails the tile run as well
(``term_pot f4af000000, expected 0000000000``), from the review's
simulation.
Sign-off's gate-level runs pass the new tile case on the patched synthesis
and on the ECO'd netlist from three random starts and from all ones.
The own check ``coincident-top`` runs the top's coincident case on the
routed top with eight copies of the ECO'd tile's routed netlist, with the
latency monitor on the SRAM pins::

  hambo_fpc_tb short: V 10, 34 results, 5 passes on exact cycles, 0 passes only bounded, 3 ring packets
  BENCH PASS
  LATENCY PASS: 5 passes, each 40 cycles

On release 1.1's routed tile it fails, as it must::

  BENCH FAIL cycle 5222: pass 0 result 0: ffe9ddb8640000000000039affffffff3a5affffffff8e678d4e, expected ffffe7b8640000000000039affffffff3a5affffffff8e678d4e

Not checked
-----------

* The ECO stage's route is checked by the router's own checker and by
  sign-off's routing and DRC checks, whose deck samples windows.
* The mutant that puts the softening back into the zero test was not among
  the mutant check's draw; release 1.1's RTL is that mutant, and the new runs
  fail on it.
* In release 1.2 the top's coincident case ran with one configuration
  (SOFTENING 1.0), and zero softening with coincident sources at the top was
  covered only by ``top/edge``.
  Release 1.2.1 runs the same lists under zero softening and under 1.0 with
  the sign bit set (run record "Cases of release 1.2.1").
