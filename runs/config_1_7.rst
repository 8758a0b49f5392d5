Configuration after resets
==========================

Three legal sequences of resets and register writes left the passes of
release 1.6 with a softening and scales that the interface specification
does not allow (Resets, Configuration transfer).
Both pairs carry the same top RTL, so both tops were laid out again.
The tiles do not hold the configuration path, and their layouts are
unchanged.

Cause
-----

* Writes during ``rst_n``.
  The ring side took the first write's word and raised its request while
  the compute side was in reset.
  The compute side captured it as soon as its reset ended, and any arrival
  set ``config_valid``, so no fetch was sent and the first passes used the
  new softening with the old scale.
* Both resets together at their shortest.
  The compute side left its reset after 16 ``clk`` cycles (13.3 ns), while
  the ring side's synchronized reset took up to three ``ring_clk`` edges
  (60 ns) to clear ``request_q`` and ``transfer_pending``.
  A word held or taken in that time was captured and, again, stood in for
  the fetch.
* A STATUS write after a ring reset alone.
  Every transfer carried the whole configuration and the compute side
  applied it, so the ring registers' reset values replaced the host's
  settings when the host only cleared flags.

Fix
---

The ring segment marks each word with two flags, both since the word
before: ``config_written`` for a SOFTENING or SCALE write and
``answer_pending`` for a fetch.
A fetch now starts a transfer even while another is in flight.
The status crossing reports when the ring side has acknowledged a status
word that carries the fetch (``config_request_delivered``), and the compute
side keeps that in ``fetch_seen``.
Until the configuration is loaded, the compute side acknowledges every
word but applies only an answer captured after ``fetch_seen``.
A word that the ring side took before that acknowledge raised its request
at least one ``ring_clk`` cycle earlier, through the same two stages, so it
is captured first and dropped.
Once loaded, only a word with ``config_written`` changes the configuration.
The arrival flag now depends on the held word, so its D pin joins the
bounded crossing endpoints in the SDC (constraints notes, Exceptions).
``pass_scheduler`` is unchanged, so the formal comparisons of the
configuration path and the mutant proofs read the same module.

Tests
-----

The extra bench ``hambo_fpc_config_reset_tb`` (``tb/extra``) has one run
for each case, on the new top case ``reset_values`` (SOFTENING 0 and SCALE 0
against a written pair) and on ``ring_update``.
Each run checks every result against the model for the pair that its pass
must use, that no pass starts before a fetch could be answered, and that
the first pass comes within 400 ns (and 8 cycles) of the later rise.
The both-resets run sweeps the fall of both resets over 29 points, 7 ns
apart, around the write's transfer.
We ran it with the simulator on release 1.6's RTL (commit 4a2486a) and on
the mended RTL:

================  ===========================================  ==========================================
run               release 1.6 RTL                              mended RTL
================  ===========================================  ==========================================
write_in_reset    FAIL, first pass 13 cycles after the rise,   PASS, first pass 291 cycles (242 ns) after
                  14 passes with the new softening and old     the rise, every pass after the reset with
                  scale                                        the new pair
both_resets       FAIL, 12 of 29 trials used a written value   PASS, 0 of 29, first pass 152 to 175
                                                               cycles after ``ring_rst_n`` rose
status_clear      FAIL, 217 passes with 0 and 0 after the      PASS, 605 passes with the host's pair
                  clear
================  ===========================================  ==========================================

::

  BENCH FAIL cycle 8638: pass 19 started in cycle 8598 with SOFTENING 0004be00 with SCALE 00002438, expected SOFTENING 0004be00 with SCALE 00001e3a
  BENCH FAIL cycle 44710: pass 0 started in cycle 44667 with SOFTENING 00047c00 with SCALE 00000000, expected SOFTENING 00000000 with SCALE 00000000
  BENCH FAIL cycle 14065: pass 25 started in cycle 14025 with SOFTENING 00000000 with SCALE 00000000, expected SOFTENING 00047c00 with SCALE 0000fc06

In Verilator, under sign-off's coverage check, all three runs fail on
release 1.6's RTL at their first error and pass on the mended RTL.
Every other bench and extra bench passes on the mended RTL unchanged,
the refetch bench among them.
Lines and branches stay at 100%, by the design's own bench alone as well.
Mutants: 29 of 30 and 19 of 20 in control logic are caught with the extra
benches, 28 of 30 and 18 of 20 by the design's own bench.
The two survivors are those of "Proofs for the surviving mutants of the
top" (survivor 28, and the reset inverter of ``force_tile.sv:59``, there
numbered 98 and now 100 in the draw).

Weaknesses of the tests:

* From outside the design the both-resets run cannot show that a trial on
  the mended RTL hit the window.
  It relies on the sweep that hit it 12 times on release 1.6's RTL.
* The earliest start that the runs allow is the synchronizers' floor (two
  ``ring_clk`` and two ``clk`` edges), not the 127-cycle hold-off of the
  status crossing, because the specification sets no hold-off.
* No pass of ``reset_values`` sets an overflow flag, so the STATUS run
  checks that the configuration stays, and a clear only as STATUS reading 0.
* Only V = 10, one ring phase and one ``clk`` period are run.

Layouts
-------

Top route 39 (2:1) and square top route 6 are the stock flows on the new
RTL, with release 1.6's tiles and their views.
Each equals the clean clone's layout byte for byte (SHA-1 0c011e53... and
5758cdf5...), and the figures below come from the clone's whole sign-off
runs and own checks:

====================================  ===============  ===============  ===============  ===============
figure                                2:1, 1.6         2:1, 1.7         square, 1.6      square, 1.7
====================================  ===============  ===============  ===============  ===============
setup at SS, top / flat               +35.4 / +21.0    +36.1 / +27.6    +44.2 / +32.2    +44.3 / +32.2
hold at FF, top / flat                +5.7 / +5.7      +5.5 / +5.5      +4.5 / +4.4      +4.3 / +4.3
cluster mean at SS                    266.8 ps         260.6 ps         243.4 ps         244.3 ps
cluster skew, flat                    44.7 ps          44.7 ps          49.0 ps          43.2 ps
top hold cells                        2,175            3,052            1,834            2,660
cluster power at TT                   135.4 mW         135.2 mW         137.1 mW         136.6 mW
top cells (synthesis)                 24,447           24,490           24,447           24,490
wire length                           439,667 um       431,862 um       426,219 um       430,843 um
====================================  ===============  ===============  ===============  ===============

The 43 new cells are the two flags in the segment, their two bits in the
held word, the compute side's fetch flag and their logic.
Excepted endpoints rose from 348 to 356 with the arrival flag's new
bounded path, and sign-off's crossings check passes at both tops.

Hold cells
~~~~~~~~~~

The own check ``hold-cells-top`` fails on both new tops: 3,052 hold cells
at the 2:1 top and 2,660 at the square top, against its bound of 2,385
(release 1.6: 2,175 and 1,834).
Release 1.6's top, rebuilt from commit 4a2486a with the same tools, gives
its 2,175 again, so the rise comes from the new layout and not from the
tools.
At the 2:1 top the zero-logic class between gated registers rose from 363
to 1,353 cells, nearly all on the source buffer's capture registers into
the source transport's first stage:

::

  hold cells hambo_fpc.odb: 3052, input port registers 868, delay lines 0, scan 301, block pins 20, other 1863
    no logic, gated to gated          1353
    u_source_buffer.u_capture_odd_gate.u_icg_copy4 -> u_source_transport.g_stage\[0\].u_odd_gate.u_icg_copy2    40
  FAIL hold cells 3052, more than 2385

The capture gates' copies stand at x = 89 to 92 um, beside the midpoint
between the SRAM zone's tap and column 0's tap (about 92 um), where each
sink goes to the nearer tap.
In release 1.6 most of them stood east of it, on column 0's branch with the
transport's first stage, and shared its leaf nets.
In the new layout all but one fall on the zone's branch, which hangs on the
feed and is aimed 15 ps early, so each zero-logic transfer into the
transport pays for the lead and for the OCV of two separate branches.

One trial in the working build kept the source path's gates (the capture
gates and the transport's) off the zone's tap.
The zero-logic class at the 2:1 top fell to 838, but the input port class
rose to 934 and the total was still 2,832 (square top 2,430), and the 2:1
top's setup at SS fell to +10.7 ps in the flow.
We did not take it, and the released layouts are the stock flow's.
The hold cells cost little power (release 1.5 counted 0.160 mW for 2,175
at the top), and hold is met at every level, but the bound is missed, and
a choice of tap that follows the zero-logic transfers rather than the
place is left open.
