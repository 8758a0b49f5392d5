First synthesis and the choice of V
===================================

The first synthesis of both levels at V = 8 (slow corner, LVT with SLVT
allowed, scan flops swapped in later) gave these counts::

  tile: [FLOW-040] 13646 cells, 3243 of them registers, area 1988.1
  top:  [FLOW-040] 23290 cells, 10569 of them registers, area 12550.8 (tile as a black box, SRAMs included)

Eight tiles and the top therefore come to about 132,500 cells against the
specification's estimate of 220,000.
The tile is the larger gap: its multiplies are 12 by 12 bits and its stages
carry only the bits that later stages read, so it has about 14,000 cells
where 25,000 were estimated.
The top is near its estimate of 20,000.

V changes only the top (accumulators, target shadow and broadcast
registers, flag delay line), at about 500 cells a target, so no legal V
reaches the estimate.
We set V = 10, the largest legal value and the nearest to it, and did not
pad or cut any function.

=======  ============  ===========  ==============  ================================
V        tile cells    top cells    all levels      source
=======  ============  ===========  ==============  ================================
8        13,646        23,290       132,458         first synthesis
10       13,646        24,259       133,427         synthesis after the change
10       17,557        46,453       186,909         placed cells at sign-off (top route 3)
=======  ============  ===========  ==============  ================================

The placed counts include the scan swap, clock trees, hold and setup
buffers, port buffers and taps; sign-off's own figure for synthesized logic
at all levels is 133,385.
The vectors were regenerated for groups of up to 10 targets, and the
workload run gave 7.967 interactions a cycle at V = 10 against 7.959 at
V = 8.
