Hambo-FPC interface specification
=================================

The cluster takes a stream of sources and a stream of targets at its west
edge and returns one result word per target at its east edge.
Sources arrive as lists and targets as groups of at most V targets.
The current list runs against each queued group in turn, one pass per group,
and every pass returns the group's results in target order.
Configuration and status travel on a serial register ring in the ``ring_clk``
domain.
Everything else is in the ``clk`` domain.
V is the parameter ``TARGETS`` of ``hambo_fpc`` (default 10, legal 4 to 10).

Ports
-----

=================  =====  =====  ==========  ====================================
port               dir    width  clock       function
=================  =====  =====  ==========  ====================================
``clk``            in     1                  compute clock, 1.2 GHz (833 ps)
``rst_n``          in     1      async       compute reset, active low
``ring_clk``       in     1                  ring clock, 50 MHz
``ring_rst_n``     in     1      async       ring reset, active low
``src_valid``      in     1      clk         source word valid
``src_ready``      out    1      clk         source word accepted when both high
``src_data``       in     128    clk         source word
``tgt_valid``      in     1      clk         target word valid
``tgt_ready``      out    1      clk         target word accepted when both high
``tgt_data``       in     128    clk         target word
``res_valid``      out    1      clk         result word valid, no backpressure
``res_data``       out    208    clk         result word
``ring_in_data``   in     1      ring_clk    ring data from the west neighbour
``ring_in_mark``   in     1      ring_clk    first bit of a packet
``ring_out_data``  out    1      ring_clk    ring data to the east neighbour
``ring_out_mark``  out    1      ring_clk    first bit of a packet
``scan_en``        in     1                  scan shift enable
``scan_in``        in     33                 scan chain inputs
``scan_out``       out    33                 scan chain outputs
=================  =====  =====  ==========  ====================================

Chains 0 to 31 run through the tiles (chain 4t+k through chain k of tile t,
tiles in the order n0, n1, n2, n3, s0, s1, s2, s3) and chain 32 holds the ring
domain.
``scan_en`` must be low in functional operation.

Word formats
------------

Source word (``src_data``):

=========  ===================================================
bits       field
=========  ===================================================
31:0       x, two's complement
63:32      y
95:64      z
115:96     mass, 20-bit float (see the plan, Float format)
126:116    reserved, ignored
127        end of list
=========  ===================================================

Target word (``tgt_data``):

=========  ===================================================
bits       field
=========  ===================================================
31:0       x
63:32      y
95:64      z
111:96     tag
112        end of group
113        last group of the list
127:114    reserved, ignored
=========  ===================================================

Result word (``res_data``):

=========  ===================================================
bits       field
=========  ===================================================
15:0       tag of the target
63:16      acceleration x, 48-bit two's complement
111:64     acceleration y
159:112    acceleration z
207:160    potential
=========  ===================================================

While ``res_valid`` is low, ``res_data`` is all zeros.

Lists, groups and passes
------------------------

A list is 1 to 512 source words; the word with bit 127 set ends it.
A list that reaches 512 words ends there whether or not the flag is set.
A group is 1 to V target words; the word with bit 112 set ends it, and the
V-th word ends it whatever its flag.
Bit 113 of a group's last word marks the last group of the current list.
On the group's other words it is ignored.

Lists and groups pair by order.
The first list runs against the first group, then the next, until a group
with the last-group flag; the next list then starts with the group after it.
Each list-and-group pair is a pass.
A pass has R = ceil(L/8) rounds of V cycles for a list of L sources.
A pass against a group of n < V targets still takes V cycles a round; it
returns n results.

Results
~~~~~~~

The results of a pass leave in consecutive cycles, target 0 first, with the
tag of each target.
Pass P's first result is in cycle F_P = S_P + (R_P − 1) · V + 40, where S_P
is the cycle of the first source read of the pass (defined below), and its
k-th result is in cycle F_P + k.
Passes leave in the order they were queued.
A new pass's results never meet the previous pass's, because passes are at
least V cycles apart.

A source at exactly a target's position adds nothing to that target's result,
whatever the softening, so a list that holds the target's own particle needs
no correction by the host.
In release 1.1 such a source added −m/ε to the potential when SOFTENING was
not zero.

Pass schedule
~~~~~~~~~~~~~

The start S_P of pass P is the earliest cycle that satisfies all of:

* S_P ≥ c_L + 3, where c_L is the cycle in which the list's last source was
  accepted (``src_valid`` and ``src_ready`` high);
* S_P ≥ c_G + 3, where c_G is the cycle in which the group's last target was
  accepted;
* S_P ≥ S_(P−1) + max(R_(P−1) · V, 8) for the pass before it;
* S_P ≥ S_(P−1) + 23 if a configuration arrived after pass P−1 started
  (below).

With no ring traffic, the schedule is therefore fixed by the cycles in which
words are accepted, and the testbench predicts every result's cycle from them.
The latency from the first read of a pass's final round to its first result
is 40 cycles on every pass.

Buffers and requests that meet
------------------------------

Source buffer.
Two list buffers are used in turn.
A list is filled into the free buffer while the other one is read, so a fill
never meets a read of the same list.
A buffer is released in the cycle after the last read of its list's last
pass, or in cycle c_G + ceil(V/2) + 5 if that is later, where c_G belongs to
that pass's group, because the last-group flag is known only once the group
is loaded.
While both buffers hold lists, ``src_ready`` is low.
Otherwise it is high.
A fill may start in the cycle after the release.

Target buffer.
The target buffer holds 512 target words in two single-ported SRAMs.
Each group starts at an even entry, so a group of n targets takes
2 · ceil(n/2) entries.
A group is loaded into the shadow registers while the previous pass runs, two
targets a cycle.
A group load has priority over a target fill on the same SRAM; ``tgt_ready``
is low in the cycles when a load uses the SRAM that the next fill would write.
``tgt_ready`` is also low while the buffer is full.
A load reads ceil(V/2) rows of both SRAMs whatever the group's size, so
``tgt_ready`` is low for ceil(V/2) cycles for each group.
The shadow registers hold one group more than the buffer, because a group's
entries are free once it is loaded.
A group that has been accepted is always loaded before its pass's first
broadcast, because a pass is committed only when its group is complete and
the load then takes at most ceil(V/2) + 3 cycles.

Pass boundaries and the result port.
Results and the next pass's first accumulation never use the same register,
so the order is free.

Register ring
-------------

The ring is a serial chain through every cluster of the chip.
Each cluster's segment delays ``ring_in_data`` and ``ring_in_mark`` by 49
``ring_clk`` cycles to ``ring_out_data`` and ``ring_out_mark``.
A packet is 48 bits, sent least significant bit first, with
``ring_in_mark`` high during its first bit only.
Packets may follow each other without gaps.

=========  ===================================================
bits       field
=========  ===================================================
3:0        hop count
4          write
5          done
7:6        reserved, zero
11:8       register address
15:12      reserved, zero
47:16      data
=========  ===================================================

A segment acts on a packet that is not done.
If its hop count is zero, the segment performs the access, puts the register's
value into the data field and sets done.
Otherwise it decrements the hop count.
A done packet passes unchanged.
A packet therefore reaches the cluster whose distance from the host equals
its hop count, counting the first cluster as 0.

Registers
~~~~~~~~~

======  ============  ======  ======  =============================================
addr    name          access  reset   contents
======  ============  ======  ======  =============================================
0       SOFTENING     RW      0       bits 19:0, ε² in the 20-bit float format
1       SCALE         RW      0       bits 7:0 ACC, bits 15:8 POT, signed,
                                      bits 31:16 read as zero
2       PASS_COUNT    RO      0       bits 31:0, passes completed since ``rst_n``
3       STATUS        RO/W1C  0       bits 3:0 overflow of ax (bit 0), ay (bit 1),
                                      az (bit 2) and potential (bit 3),
                                      bit 8 a configuration transfer is in flight
======  ============  ======  ======  =============================================

Other addresses read as zero and ignore writes.
A write to SOFTENING or SCALE returns the new value.

SOFTENING holds ε², which cannot be negative.
The register keeps bits 19:0 of a write (bits 31:20 read as zero) and
returns bit 19, the float's sign, as written, but the cluster ignores it:
the tile takes only bits 18:0 (exponent and fraction), so a value with the
sign bit set gives the same results as the same value with it clear.
A host that wants to reject a negative softening has to do so before it
writes the register; the cluster reports nothing.
The top's case ``top_softening_sign`` (SOFTENING 0xbf800, that is 1.0 with
the sign bit set) checks this against the model, whose results for it equal
those of 1.0.
A packet's access reads or writes the register at the ``ring_clk`` edge at
which its first bit leaves the segment.
A pass counts in PASS_COUNT from the cycle of its last result.
A read or write of PASS_COUNT or STATUS returns the ring domain's copy, which
is refreshed from the compute domain at least every 400 ns while ``rst_n`` is
high; while ``rst_n`` is low it keeps its last value.
Writing 1 to a STATUS overflow bit clears that flag in the compute domain.
A clear that arrives in the cycle in which a pass sets the same flag leaves
the flag set.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to SOFTENING or SCALE starts a transfer of the whole configuration,
with any clear bits written since the last transfer, to the compute domain.
A write to STATUS starts a transfer of its clear bits alone, and the compute
domain keeps the configuration in use.
A write during a transfer is sent by a second transfer after it.
Each write is a transfer of its own, so a host that writes SOFTENING and then
SCALE may see passes between the two that use the new softening with the old
scale; every pass still uses exactly one configuration.
A transfer arrives within 400 ns of the write.
The compute domain applies the new configuration from the first pass that
starts after its arrival.
That pass starts no earlier than S_(P−1) + 23, when the strobe of the pass
before it has passed the last stage that loads the configuration, so every
pass uses exactly one configuration.

Resets
------

Both resets are asynchronous at the port and take effect through a two-flop
synchronizer in their own domain, so each needs its clock running.

================  ==================  ==================================================
reset             minimum length      what it clears
================  ==================  ==================================================
``rst_n``         16 ``clk`` cycles   list and target buffers (contents lost), feeder,
                                      tile pipelines, accumulators' valid state, the
                                      result port, PASS_COUNT, overflow flags, and the
                                      compute domain's copy of the configuration
``ring_rst_n``    4 ``ring_clk``      ring segment and ring registers
                  cycles
================  ==================  ==================================================

``src_ready`` and ``tgt_ready`` are low in every cycle in which ``rst_n`` is
low, and rise no later than the eighth rising ``clk`` edge after ``rst_n``
rises.
``res_valid`` is low from the third ``clk`` edge after ``rst_n`` falls until
the first result of a new pass.
After ``rst_n`` the compute domain asks the ring domain for its current
configuration and starts no pass until that has arrived, so a compute reset
alone keeps the configuration that the ring registers hold.
The answer to this fetch carries the ring registers as they are when the
fetch reaches the ring domain out of reset, so registers written while
``rst_n`` is low are taken, and after both resets the answer holds the reset
values.
Until the answer has arrived, the compute domain applies neither a
configuration nor a clear from any other transfer, such as one that was held
when ``rst_n`` rose or one that the ring domain took before its own reset
acted.
The fetched configuration arrives within 400 ns of the rise of ``rst_n``, or
of ``ring_rst_n`` if that is later.
A list or group that was being filled when ``rst_n`` fell is lost, and the host
starts its streams afresh.

``ring_out_data`` and ``ring_out_mark`` are low in every cycle in which
``ring_rst_n`` is low, and the segment's registers are cleared.
Packets that were inside the segment are lost.
A packet whose access comes at one of the first two ``ring_clk`` edges after
``ring_rst_n`` falls is still performed, but its reply is lost.
The segment is in reset until the second ``ring_clk`` edge after
``ring_rst_n`` rises, so a packet is taken if its first bit is taken at the
third ``ring_clk`` edge after that rise or later; bits that enter earlier are
lost.
A ring reset alone leaves the compute domain's configuration as it was until
the next write of SOFTENING or SCALE or the next ``rst_n``, when the compute
domain takes the ring registers, so after a ring reset the host writes both
registers again.
A transfer between the domains that either reset interrupts delivers either
the whole word or nothing, and never hangs.

Throughput
----------

In the sustained workload (lists of 512 sources, each against four groups of
V targets) passes follow each other with no gap, so the cluster does 8
interactions a cycle apart from the pipeline's fill and drain.
The figure ``interactions_per_cycle`` is the number of interactions divided by
the cycles from the acceptance of the first list's last source to the last
result.

Force tile
----------

The tile is a hardened block with its own ports.
Every input is captured by a register inside the tile, and every output comes
from a register.

=====================  =====  =====  ==================================================
port                   dir    width  function
=====================  =====  =====  ==================================================
``clk``                in     1      compute clock
``rst_n``              in     1      synchronous reset from the top, active low
``src_load``           in     1      load the source register in this cycle
``src_valid``          in     1      the loaded slot holds a source
``src_x/y/z``          in     32     source position
``src_mass``           in     20     source mass, 20-bit float
``tgt_valid``          in     1      a target is broadcast in this cycle
``tgt_x/y/z``          in     32     target position
``pass_start``         in     1      this target is the first of a pass
``cfg_softening``      in     20     ε², 20-bit float; bit 19 (sign) is ignored
``cfg_scale_acc``      in     8      scale of the accelerations, signed
``cfg_scale_pot``      in     8      scale of the potential, signed
``term_valid``         out    1      the terms below belong to a valid interaction
``term_ax/ay/az``      out    40     acceleration terms, two's complement
``term_pot``           out    40     potential term
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs
=====================  =====  =====  ==================================================

In cycle c the tile pairs the target on its ports with the source held in its
source register, or with the source on its ports if ``src_load`` is high in
that cycle.
The interaction is valid when the source slot is valid and ``tgt_valid`` is
high.
Its terms are on the output ports in cycle c + 24, and the outputs are all
zeros when ``term_valid`` is low.
A valid interaction whose source and target positions are equal in all three
coordinates gives four zero terms, whatever ``cfg_softening`` holds.
Release 1.1 gave such an interaction zero accelerations but the potential
term −m/ε when the softening was not zero.
A ``pass_start`` in cycle c loads ``cfg_softening`` into the tile when the
strobe reaches the softened sum (its value in cycle c + 6 is taken) and the
two scales when it reaches the conversion to fixed point (their values in
cycle c + 21 are taken); the top keeps all three stable from cycle c to
cycle c + 22.
Interactions behind the strobe use the new values, those ahead of it the old
ones.
``rst_n`` clears the valid bits of the pipeline within two cycles; it must be
low for at least 4 cycles.
The source slot counts among them, so after a reset the tile pairs targets
with no source until the next ``src_load``, and their terms are zero.
The configuration registers keep their values through a reset.
