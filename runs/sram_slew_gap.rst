SRAM write data slew, flow against sign-off
===========================================

The source buffer's four SRAMs stand side by side in two rows, and many of
their write data bits run from one driver to the ``wd_in`` pins of two SRAMs
or more.
Hold repair in the top's ECO stage hangs delay cells on some of these bits.
On top route 10 sign-off read 437 ps of slew at the output of such a delay
cell, against a limit of 320 ps, where the flow had read 177 ps.
Since then the ECO stage puts a BUFx2 after every delay cell that drives two
macro pins or more (2 in top route 11).
We traced the gap on the released layout of top route 11 (release 1.1).
The layout is frozen, so nothing in the flow was changed, and no stage ran
again.

The net
-------

We took ``hold_drive_wire15990``, one of the two nets that the ECO stage
buffered.
Hold repair left ``hold12021`` (HB1xp67_ASAP7_75t_L) on the bit, and the ECO
stage put ``hold_drive16049`` (BUFx2_ASAP7_75t_L) at the same spot to drive
the pair.

=====================================================  ==============  ============
pin                                                    role            at (um)
=====================================================  ==============  ============
``hold_drive16049/Y``                                  driver          (88, 69)
``u_source_buffer.u_list0_odd.u_macro/wd_in[104]``     load, 5.0 fF    (52, 69)
``u_source_buffer.u_list1_odd.u_macro/wd_in[104]``     load, 5.0 fF    (87, 69)
=====================================================  ==============  ============

To see the net as hold repair left it, the report puts HB1xp67 in the
buffer's place in the timer alone (``replace_cell`` after the parasitics are
read, with nothing written back).
The buffer stands where the delay cell stood, so the wire is the one that the
delay cell drove, less a stub under a micron.

``scripts/net_report.tcl`` gives the figures on either side:

* Flow. The layout tool reads the flow's database of the final layout with
  ``open_layout``, that is, with the flow's Liberty at SS and FF (LVT, SLVT,
  the RVT buffers, the SRAM's typical view at both corners, the tile's slow
  and fast views) and both modes of the committed SDC.
  ``NET_PARASITICS`` chooses the wire. ``extract_only`` runs the flow's
  extraction as the ECO and view stages do, ``estimate`` takes the placement
  estimate, ``extract`` brings the same extraction in by ``write_spef`` and
  ``read_spef``.
* Sign-off. OpenROAD reads sign-off's database of the same DEF, the Liberty
  list of sign-off's timing script for the corner, the committed SDC in the
  functional mode with propagated clocks, and sign-off's SPEF by
  ``read_spef``.

The sign-off side runs as::

  NET_SIDE=signoff NET_CORNER=SS NET_SIGNOFF=build/signoff_hambo_fpc \
    NET_PARASITICS=build/signoff_hambo_fpc/parasitics/SS.spef NET_DRIVER_CELL=HB1xp67_ASAP7_75t_L \
    openroad -exit -no_init -threads 1 scripts/net_report.tcl

The flow side runs in the layout tool with ``NET_SIDE=flow``, with
``PNR_HOOKS`` as the make include sets it, and with ``TILE_LIB`` and
``FINAL_DIR`` pointing at the build that holds the layout.
``NET_DRIVER`` names another driver (``hold_drive16050`` for the second
net).
Each session took 10 to 50 s on one thread.

Figures
-------

The delay cell on the pair, with rising slews, which are the worse:

=================================  ===========  ===========  ==========  ==========
figure                             flow, no     flow,        flow,       sign-off
                                   wire         estimate     extracted
=================================  ===========  ===========  ==========  ==========
SRAM pin capacitance, each         5.0 fF       5.0 fF       5.0 fF      5.0 fF
wire capacitance                   0            6.35 fF      4.19 fF     3.69 fF
wire resistance, all resistors     none         1,224 ohm    547 ohm     552 ohm
total load                         10.0 fF      16.35 fF     14.19 fF    13.69 fF
input slew of the delay cell, SS   11.7 ps      18.0 ps      16.8 ps     16.4 ps
output slew, SS                    176.5 ps     302.7 ps     261.8 ps    252.9 ps
output slew, FF                    80.7 ps      139.6 ps     120.2 ps    116.1 ps
slew at the SRAM pins, SS          132.4 ps     227.8 ps     196.5 ps    189.9 ps
limit at the output                320 ps       320 ps       320 ps      320 ps
=================================  ===========  ===========  ==========  ==========

The second net, ``hold_drive_wire15991`` (``wd_in[88]`` of
``u_list0_even`` and ``u_list1_even``), reads the same way, with 176.5,
302.7, 271.4 and 267.5 ps at SS on 0, 6.35, 4.71 and 4.49 fF of wire.

The net as released, with its BUFx2:

=================================  ===========  ===========  ==========  ==========
figure                             flow, no     flow,        flow,       sign-off
                                   wire         estimate     extracted
=================================  ===========  ===========  ==========  ==========
output slew, SS                    61.9 ps      105.8 ps     91.1 ps     88.2 ps
output slew, FF                    28.9 ps      49.6 ps      42.9 ps     41.6 ps
hold slack at the pair, FF         +4.3 ps      +62.9 ps     +54.9 ps    +48.7 ps
=================================  ===========  ===========  ==========  ==========

Without any wire the flow's session reads only the two pins, and the delay
cell's own table at 10 fF gives exactly the 177 ps of top route 10::

  Net hold_drive_wire15990
   Pin capacitance: 10.000
   Wire capacitance: 0.000
   Total capacitance: 10.000
  ...
  Table value = 176.51
  ...
  Pin hold_drive16049/Y ^ (corner SS)
  max slew  320.0
  slew      176.5

Sign-off on the same wire::

   Wire capacitance: 3.693
   Total capacitance: 13.693
  Pi model C2=3.38 Rpi=0.36 C1=10.32, Ceff=13.48
  ...
  Pin hold_drive16049/Y ^
  max slew  320.0
  slew      252.9

Figures that agree
------------------

We compared these one by one, and none of them explains the gap:

* SRAM pin capacitance. Both sides read the SRAM's only view,
  ``fakeram_256x128.lib``, at every corner, and neither replaces it. Its
  ``wd_in`` pins are 0.005 pF, 5.0 fF each, on both sides.
* Cell Liberty. HB1xp67 and BUFx2 come from the same LVT files at SS and FF.
  Sign-off also reads the RVT files and its own copies of the sequential
  files, which differ from the kit's only in the clock gates' power
  conditions.
* Limits. The 320 ps is the cell library's ``default_max_transition`` and
  the limit on both sides. The SDC sets no ``set_max_transition``, no
  ``set_load`` on inner nets and no wire load. The SRAM view's default of
  0.227 ns is applied to its inputs on neither side. On the flow's estimate
  the SRAM pins read 227.8 ps and no violation was reported, and both sides
  name the driver pin as the net's worst.
* Derates. Both sides read the same SDC, whose cell and net derates (5%,
  and 10% on the SRAM) scale delays and leave slews alone.
* Thresholds. The cell libraries measure slew from 10 to 90% and the SRAM
  view from 20 to 80%, both with a slew derate of 1.0. Both timers give the
  SRAM pin 0.75 of the driver's slew (189.9 against 252.9 ps), so the pin
  figures compare with each other but not with the driver's limit.
* Wire RC by corner. The kit has one set of extraction rules, so sign-off's
  SS, TT and FF SPEF files are the same byte for byte. Both sides read one
  SPEF without ``-corner``, so the wire is the same at SS and FF.
* Extraction. The flow's own extraction, once read as a SPEF, is within
  0.5 fF and 5 ohm of sign-off's (which sets the cut resistances itself),
  and the slews are within 9 ps.
* Input slew. The delay cell's input slew moves its output slew by well
  under 1 ps between 10 and 20 ps.

Cause
-----

The flow's figure had no wire in it.
The layout tool hands its extraction to its timer only through a SPEF, and
says so in its log.
A session that extracts and then times, with no estimate made before it,
times the pins alone, and the tool warns at the first report that the placed
design has no parasitics.
This is the 177 ps, and we read it on both buffered nets.
The log excerpts (Tools, Log excerpts, section "SRAM write data slew") give
the tool's lines.

The top's ECO stage runs the extraction this way, before its repairs and
before its closing reports.
Its repairs had made a placement estimate by then, so repair_design, setup
and hold repair and the stage's setup and hold reports all time the
placement estimate, and its log says so.
The top's view stage times no wire at all in its reports, though the SPEF
files that it writes are sound.
The tile's ECO stage reads its extraction back with ``read_extracted`` and
is not affected.

The estimate is not what let the slew through.
On these nets it is the most pessimistic of the four (6.35 fF and 303 ps,
against 3.69 fF and 253 ps in sign-off).
But repair_design runs before hold repair in the ECO stage, and no later
step checks slew or capacitance, so no figure of the flow held the delay
cell to the limit.

Sign-off's 437 ps was a longer wire on top route 10.
The delay cell's SS table gives 400.7 ps at 23.04 fF and climbs about 17 ps
for each further fF, and sign-off's output slew lies about 7% above the
table value on these nets.
437 ps thus needs a load of about 23 to 25 fF, that is 13 to 15 fF of wire,
three to four times the wire of the two released nets.
On the released wires a delay cell alone would read 253 and 268 ps in
sign-off, within the limit.

Cure
----

Each step below changes the top's layout, or at least the stamps of its
stages, so it waits for a later release:

* In the top's ECO stage, take the extraction in with ``read_extracted``
  (extract, ``write_spef``, ``read_spef``) before the repairs and before
  the closing reports, as the tile's ECO stage does. The repairs then time
  the routed wires, and the nets that they change take the estimate until
  they are routed again.
* After the ECO stage's route, report the max slew and max capacitance
  violators on the extraction read back, and stop the stage on any. A delay
  cell on a long wire then fails in the flow and not at sign-off.
* With both in place, a run should show whether the buffer after delay
  cells on SRAM pairs is still needed. On the released wires it is not. A
  buffer in front of each SRAM pin before hold repair is still untried.
* The top's view stage should read its SPEF back before its reports. This
  changes no layout and no view file, but it reruns the view stage.
* The ECO stage's comment that calls the 177 ps the flow's extraction
  should be corrected along with the first step.

Figures of the ECO stage that other records give as timed on extracted
wires (run record "Top repair buffers", the table by stage) were timed on
the placement estimate.

Not checked
-----------

* Top route 10's net itself. Its database was not kept, so the wire behind
  the 437 ps was inferred from the cell's table and not measured.
* Whether the layout tool's hold repair keeps its delay cells within the
  slew limit on the estimate that it sees. Its log in the ECO stage does not
  say.
* The TT corner and the shift mode were not reported.
* No sign-off check ran again. The electrical reports of the release's
  sign-off run were read (worst max slew ``_33028_/A1``, 268.6 ps against
  320 ps, met), and the FF hold figures above are the report's own, not
  sign-off's group slack.
* The delay cell in the buffer's place is a change in the timer only. Its
  pin position and the stub between the two cells are left out.
* None of the cures was run.
