First synthesis and the choice of window
========================================

The first synthesis of both levels was run at the planned window of 16 keys
(commit 86f0609), at SS with LVT first, every register kept by name. The
partition came to 29,425 cells (6,672 registers, 100 clock gates), against
the estimate of 24,000 in the requirements and 26,900 in the plan's unit
table. The reorder buffer is the largest unit. Each of its 64 lane entries
takes its result from any of the eight banks, so its write side alone is
about 3,000 cells over the plan's figure.

The requirements accept a window of 8 to 24. The plan took it within 12 to
24, because below 12 the sustained rate keeps little margin over 4 rows per
cycle (design review, finding 6; the testbench measured 4.096 at 10 and
4.496 at 11 in later parameter trials, specification section Size). At 12
the partition has 26,835 cells, still the nearest to 24,000 in that range, so
``PROBE_WINDOW`` was set to 12 (commit a85db91). The cycle model gives 4.85
rows per cycle there and the workload run of the testbench measured 4.885,
against the goal of 4.0.

Partition at a window of 12 (``build/sjp_partition/reports/1_synth_units.txt``,
commit a85db91):

===========================================  ======  =========
Unit                                         Cells   Registers
===========================================  ======  =========
reorder buffer and bank-to-lane crossbar      9,442      1,683
hash, eight lanes                             5,684        345
window, arbiter and lane-to-bank crossbar     4,636      1,042
input queue                                   1,599      1,555
retire and output registers                   1,024        205
seed registers                                  454        389
eight bank slices                             2,682        944
two channel write registers                     254        252
logic moved to the partition level            1,060          3
total                                        26,835      6,418
===========================================  ======  =========

The top's own logic, with the partitions as macros (commit a85db91):

===========================================  ======  =========
Unit                                         Cells   Registers
===========================================  ======  =========
egress, output and skid registers             5,173      2,062
result FIFOs, four of six entries             5,824      4,848
mask AND and prefix sum                       3,874        831
shift network                                 3,926      1,029
registers beside the partitions, four         3,532      2,500
ingress                                       1,296      1,213
row-ID FIFO                                   1,168      1,034
APB, crossings, counters and reset             1,028        268
logic moved to the top level                  3,049          0
total                                        28,870     13,785
===========================================  ======  =========

The spine is nearly twice the requirements' estimate of 15,000 and 37% over
the plan's 21,000. About 8,000 of its cells are inverters behind flip-flops,
because every ASAP7 scan flop has an inverted output only. The result FIFOs,
the compaction stages, the output and skid registers and the four hop
registers hold 11,270 of its 13,785 registers by their widths alone. The planned sizes in the
specification are corrected to these counts. Neither level was padded or cut.
