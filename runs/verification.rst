Bench strength: mutants, coverage and netlist runs
==================================================

We took both benches to V = 10 and made three of the top's checks exact
where they had accepted more than one outcome.
The figures below come from sign-off runs with ``--only`` on the committed
benches, one level at a time.

Changes to the checks
---------------------

* Ring update.
  The case now runs 12 passes of several rounds and then 402 one-round passes
  back to back, and SOFTENING and SCALE are written while the one-round passes
  run.
  Every pass must match exactly one of three result sets (res.hex, res_mix.hex
  and res_alt.hex), in the order old, mixed, new and never back, and a pass
  that uses another configuration than the pass before it must start at least
  23 cycles after it, because the tile holds its configuration ports for 22
  cycles after a pass start (interface specification, Force tile).
  A pass that took the softening of one transfer with the scale of another
  would match none of the sets, since the generator checks that every pass
  differs under the three.
  A second run moves the ring clock's phase by 5 ns.
* Ring packet after a ring reset.
  A read started on the third ``ring_clk`` edge after ``ring_rst_n`` rises must
  be answered, and a write started on the second must be lost, leaving no mark
  on ``ring_out_mark`` and SCALE still cleared.
* Crossing sweep.
  Each swept transfer changes one register, so the compute side goes round
  old, mixed, new, mixed and old.
  ``ring_rst_n`` is applied in each ring cycle from 46 to 58 after the write's
  first bit, twice, and the next pass must use exactly the word before or
  the word after the transfer (20 of 26 ended with the new word).
  ``rst_n`` is applied every 5 ``clk`` cycles from 44 to 58 ring cycles after
  the write's first bit (57 resets), and the next pass must use the new word,
  which the compute side fetches from the ring.
  SOFTENING and SCALE are read back after every reset.
* Tile reset.
  A reset two lines after a pass start must clear the pass strobe before the
  softening stage, so the tile keeps the previous pass's configuration.
  The bench drives that pass's lines again with inverted configuration ports
  and checks their terms (``+test=config +reset_at=209``).

The top bench has ten runs and 16.7 s of simulation in all, of which the two
crossing sweeps take about 10 s.

Mutants
-------

==========  ==============  ============  ==================
level       all (bar 26)    control       survivors
                            (bar 14)
==========  ==============  ============  ==================
top         28 of 30        18 of 20      16, 18, 99, 104
tile        30 of 30        19 of 20      101
==========  ==============  ============  ==================

The earlier draw at V = 8 left config_staged in the pass scheduler alive
(now mutant 27 at the top). With the staging enable stuck on, a pass that
started just before a transfer arrived took the new configuration without
being held back. The ring update's spacing check now catches it in both runs
("pass 125 changes configuration 10 cycles after the previous pass started,
23 at least").
The tile's strobe reset (mutant 107) is caught by the replay after the reset
at line 209 ("line 200: term_ax fffffdaf00, expected ffffff61b0").
Four top mutants were caught by hanging in the ring update, before its waits
were bounded. They now fail within the run.

The remaining survivors cannot be told apart by a test that follows the
interface specification:

* Top 18, the test enable of column 0's sum gate stuck at 1.
  The column sum register then loads every cycle.
  Its inputs are the two term registers, which also take the zero after their
  last valid term, so the sum register reloads zero whenever the gate would
  have been closed.
* Top 99 and tile 101, the reset term of the stage clock gates lost (tile n1
  at the top).
  The stage registers then miss the loads that reset opens them for.
  Their data is not used while the valid bits are clear, and the output
  register loads zeros whenever ``valid[23]`` is low, so every output
  matches.
* Top 16, the status hold-off after ``rst_n`` reset to 119 cycles instead of
  127.
  Both are far longer than the three ``ring_clk`` cycles the hold-off guards
  against. The change only moves the first status refresh, and so the first
  pass after a compute reset, by up to one ring cycle. The specification
  bounds these times but does not fix them.
* Top 104, the configuration crossing taking a new transfer while the
  acknowledge of the previous one is still returning.
  A transfer can only be waiting then when a write meets the transfer that a
  compute reset requested. The new word still arrives whole, about two ring
  cycles earlier, within the 400 ns that the specification allows.

The proofs did not settle these four within their time, so they stay counted
as survivors. Both levels pass their bars.

Coverage
--------

=====  ======  ========  =================
level  lines   branches  simulation
=====  ======  ========  =================
top    100%    100%      16.7 s, ten runs
tile   100%    100%      0.07 s, six runs
=====  ======  ========  =================

No exclusion is needed at either level.

Netlist runs
------------

The tile's gatesim passes on the synthesized and the final netlist from the
three random starts and from all ones (12 of 12 items, six runs on each netlist).

At the top, all ten runs pass on the synthesized netlist from every start.
On the routed netlist (build/hambo_fpc/final/hambo_fpc.v, written at 17:57)
all ten fail from every start, and always in the first result of the first
pass.
The tag and the cycle are right and the values are wrong, for example::

  final/test=workload: BENCH FAIL cycle 6323: pass 0 result 0:
    fffc45630800000009e51550fffffbfdee7b000000273dc3791e,
    expected fff8494d28000000138a3c10fffffb5970720000001ece94791e
  final/test=crossing,sweep=ring: pass 0 result 0:
    0000000000000000000000000000000000000000000000000415 matches none of configurations 101

The same bench passes on the synthesized netlist, so the fault lies in the
layout's netlist.
Five of the six SRAM clock pins of the routed top sit behind clock gates
(signoff/pending, latency_top), which would corrupt the first reads in just
this way.
The runs stand in signoff/pending until that is mended.

CI time
-------

The CI bench steps now run coverage and mutants at both levels, each on
``THREADS`` cores.
We timed ``make ci THREADS=4`` on a fresh copy of the checkout with an empty
build folder, first with coverage alone in both bench steps, and then the
top's bench step with mutants added:

==========================================  ========
run                                         wall
==========================================  ========
whole CI, coverage in both bench steps      223 s
top bench step with coverage alone          75 s
top bench step with coverage and mutants    462 s
whole CI, estimated                         610 s
==========================================  ========

The machine was shared with other runs, so the figures vary by about a
third between runs (the top's bench took 34 s in one and 65 s in the other).
CI stays near ten minutes, well inside the twenty we allow.

Not checked
-----------

* The crossing sweeps show only the protocol's outcome. The RTL simulator
  cannot show a word torn by metastability, and a ring reset can only clear
  the request 20 ns after it rises, by which time the compute side has taken
  the word, so the swept ring resets end either before the take or after the
  capture.
* The ring update's writes fall at one place in the one-round passes.
  Two clock phases move the arrival against the pass starts, but the arrival
  is not swept.
* The V = 4 and V = 8 cases run only through ``make bench-targets`` and are
  not in the mutant or coverage counts.
