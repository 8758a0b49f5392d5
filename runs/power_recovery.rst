Power and area recovery (release 1.1)
=====================================

Release 1.0 met every target, so we measured where its power and cells go
on the sustained workload and fixed each large class at its cause, at the
same clock, outline rules and targets.
All power figures are sign-off's power check over the workload window
(``test=workload``, from the first pass to the last result) at TT, grouped
from its instance table (``power/instances.tsv``) by
``scripts/power_groups.py``.
The script sorts each instance by its cell: flops, clock gates, the kit's
hold delay cells (HB*), buffers and inverters on clock nets (the clock
tree), other buffers and inverters, and logic.
Buffers are also counted by the name class that the flow gave them
(``rebuffer``, ``load_slew``, ``max_length``, ``hold``, and ``synthesis``
for the inverters that synthesis puts after the kit's QN-only flops).

Baseline: release 1.0
---------------------

Read from the whole sign-off runs of the release 1.0.1 rebuild (commit
93c3162), whose layouts equal those of release 1.0 byte for byte.

Tile, 11.25 mW:

======================  ======  ========  ======
group                   cells   mW        share
======================  ======  ========  ======
flops                    3,243     5.787   51.4%
logic                    6,622     2.507   22.3%
clock tree buffers         187     1.740   15.5%
buffers and inverters    4,358     0.986    8.8%
hold delay cells         1,553     0.170    1.5%
clock gates                 27     0.064    0.6%
all own cells           15,990    11.253
======================  ======  ========  ======

Top, own cells without the tiles and SRAMs, 22.63 mW (the SRAMs' own model
adds 16.96 mW, the specification's 4 mW for each SRAM 24.0 mW and the eight
tiles 90.0 mW, for the check's 153.6 mW):

======================  ======  ========  ======
group                   cells   mW        share
======================  ======  ========  ======
flops                   11,413    11.988   53.0%
logic                    7,413     1.509    6.7%
clock tree buffers         653     4.225   18.7%
buffers and inverters   16,189     4.437   19.6%
hold delay cells         3,995     0.309    1.4%
clock gates                 90     0.164    0.7%
all own cells           39,753    22.630
======================  ======  ========  ======

Buffers, inverters and hold cells by class:

==============  ======  ======
class           tile    top
==============  ======  ======
synthesis        3,712   5,426
hold             1,480   4,130
rebuffer           297   5,973
load_slew            0   3,800
max_length           0     722
input, output      421       0
clock tree         187     653
scan_repeater        0     115
port_buffer          0      10
==============  ======  ======

What the tables show:

* A flop whose data does not change still draws about 1.24 uW at its clock
  pin, so most of the flops' power is clock power.
  In the tile, ``u_delta_delay`` (855 flops) drew 1.62 mW and
  ``u_mass_delay`` (300 flops) drew like idle flops: both lines clocked
  every stage on every valid cycle, although the mass changes once in V.
* In the top, ``u_target_broadcast`` (2,359 flops, 2.37 mW) rotated its
  1,120-bit broadcast set on every slot, ``u_flag_delay_line`` (696 flops,
  1.35 mW) shifted 22 data bits through 29 stages, and the four columns'
  configuration port registers (144 flops) loaded every cycle.
* The top carried 16,189 buffers and inverters for 7,413 logic cells at
  +122 ps of setup slack.
* Leakage is 0.026 mW in the tile, too small for the Vt mix to matter.
