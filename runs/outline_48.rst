Closure on the 48% outline
==========================

Run S6 signed off both levels with the partition routed at 50.7% of its
core, against the specification's 48%. The targets check had passed it
only because it allowed 3 points either side. This record covers the runs
that moved both levels to the outline that 48% gives and closed them
again. Excerpts of the reports are in ``runs/signoff/``.

Sizing the core for the routed layout
-------------------------------------

The floorplan had sized the partition's core at 0.485 of the cell area
after the scan swap. Placement repair, the clock tree, hold repair and the
ECO then added 16.2% to the standard cells (4,812.2 to 5,589.7 um² in S6),
so the routed partition came to 50.7%. The core is now sized on the
expected routed area, at 47.5%, and the partition is 8.64 um taller, the
next step that keeps the top's 10.26 um channel (commit cb98638). The
derivation stands in the specification's section Floorplan. The floorplan
check on the placed partition projects it to routing with the same growth
(commit 8050324)::

   FAIL utilization 49.2% placed (45.5% to 47.5% allowed), 50.7% at routing with 10.0% more cell area, target 48% within 1 point(s)
   PASS utilization 46.0% placed (45.6% to 47.6% allowed), 47.4% at routing with 10.0% more cell area, target 48% within 1 point(s)

The first line is S6's placed partition, the second P6's. On S6's routed
partition the targets check now fails as it must::

   FAIL sjp_partition: utilization 50.7%, target 48% within 1 point

The partition's clock tree
--------------------------

P6, the first partition on the new outline, routed at 47.5% with no router
violation, but its clock tree had grown from 6 to 8 levels. The views gave
a mean register latency of 256.3 ps behind the partition's pin, against
212.8 ps in S6, and 316.2 ps at the latest SRAM clock pin. The top T11 on
it then padded its spine to the later partitions. The padding loop stopped
at its limit of 40 buffers with the clock-gate roots 34 to 65 ps short of
the target, and hold repair made up the difference between the spine and
the partitions: hold buffers rose to 14.2% of the top's cell area, over the
limit of 10%.

The tree builder repeated the longer branches from the partition's
east-edge pin. Trial trees on P6's placed layout, built in a scratch
session and not kept, gave:

===========================================  ======  =================  =========
Tree options                                 Levels  Latency at SS      Skew
===========================================  ======  =================  =========
BUFx12 root (P6)                             7 - 8   257.1 - 274.4 ps   17.4 ps
BUFx12 root, skew limit 50 ps                7 - 8   257.1 - 274.4 ps   17.4 ps
BUFx12 root, 120 um between buffers          7 - 8   257.1 - 274.4 ps   17.4 ps
BUFx12 root, clusters of 50 um at most       6 - 8   252.4 - 262.1 ps   9.7 ps
BUFx12 root, clusters of 30 sinks            5 - 7   234.2 - 259.8 ps   25.6 ps
BUFx16f root                                 6 - 7   234.6 - 252.0 ps   17.5 ps
BUFx16f root and tree (P7)                   6 - 7   232.4 - 245.8 ps   13.4 ps
BUFx16f root and tree, slew ratio 0.9        5 - 6   210.6 - 237.0 ps   26.4 ps
===========================================  ======  =================  =========

BUFx16f at the root and in the tree was taken (commit cb98638): it keeps
the register slew at 33 ps and the skew lowest. P7's views give a mean
register latency of 223.7 ps and 261.0 ps at the latest SRAM clock pin.
On it, T12 padded the spine with 28 buffers and its hold buffers fell to
8.8%.

Runs
----

P6 and T11 are the flow's own figures. P7 and T12 were judged by the
sign-off command on their layouts (``signoff run`` with every check, out of
``make signoff``), before the final run.

=====  ===============================================  ==========  =========  ==========  ===============
Run    Layout                                           Setup (SS)  Hold       Hold bufs   Utilization
=====  ===============================================  ==========  =========  ==========  ===============
P6     partition, BUFx12 tree                           +38.7       +12.0      8.0%        47.5%
T11    top on P6                                        +16.1       +10.1      14.2%       n/a
P7     partition, BUFx16f tree                          +31.7       +9.4 (FF)  8.1%        47.6%
T12    top on P7                                        +5.4        +4.9 (FF)  8.8%        n/a
=====  ===============================================  ==========  =========  ==========  ===============

P7's sign-off run passed every check but ``goals``, where the pending row
of the partition's die area had nothing left to fail under (36,637 um²
against 36,100 to 37,000 um²), and ``record``, whose figures moved with
the outline. The worst setup path of P7 is a scan input in the func mode
(``scan_in[3]`` to an SI pin behind four hold buffers). The worst of T12
runs from ``scan_in[15]`` across the die to the northeast partition's
``scan_in[3]``, which the taller outline made about 17 um longer.

Run S7: make signoff at commit eaf6269
--------------------------------------

``make signoff SIGNOFF_RECORD=1`` ran in a clean checkout of eaf6269 with
an empty build folder (P8 and T13 in the table of runs). Both layouts came
out bit for bit as P7 and T12, and both sign-off runs passed::

   SIGNOFF PASS sjp_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sjp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` wrote the figures to ``runs/signoff.csv`` and compared none.
``lock`` had no copy of the locked limits beside that checkout and
compared nothing; CI and the release run R1 compare it. A first attempt
at the same commit asked for the record and the release bars together,
which the command refuses, and was stopped before any sign-off ran.

=================================  ==================  ==================
Figure                             S6 (50.7% outline)  S7 (48% outline)
=================================  ==================  ==================
Partition die                      34,248 um²          36,637 um²
Partition utilization, routed      50.7%               47.6%
Top die                            173,828 um² (1.12)  184,692 um² (1.09)
Setup at SS, partition / top       +63.6 / +9.1 ps     +31.7 / +5.4 ps
Hold, partition / top (FF)         +4.6 / +5.8 ps      +9.4 / +4.9 ps
Hold buffers, partition / top      7.1% / 8.7%         8.1% / 8.8%
Static drop VDD, partition + top   0.57% + 1.07%       0.56% + 1.30%
Static drop VSS, partition + top   0.47% + 1.33%       0.58% + 1.28%
Power at the workload              243.7 mW            244.0 mW
Flat setup / hold, func (SS / FF)  +12.6 / +5.8 ps     +5.2 / +4.9 ps
Flat insertion / skew at SS        516.1 / 72.3 ps     546.0 / 82.1 ps
=================================  ==================  ==================

The own checks passed on the outputs of both runs. The flat timing at
SS, TT and FF (``runs/signoff/flat_timing.txt``)::

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
   func   SS           5.2 ps       0.0 ps      17.5 ps       0.0 ps
   func   TT         121.1 ps       0.0 ps      15.5 ps       0.0 ps
   func   FF         185.2 ps       0.0 ps       4.9 ps       0.0 ps
   shift  SS         584.7 ps       0.0 ps      17.5 ps       0.0 ps
   shift  TT         690.0 ps       0.0 ps      15.5 ps       0.0 ps
   shift  FF         747.6 ps       0.0 ps       7.2 ps       0.0 ps

The worst setup path, flat and at the top alone, is a scan path in the
func mode, from ``scan_in[15]`` on the south edge to the northeast
partition's first scan flop. Between functional registers the flat
margin at SS is +97.9 ps (inside a partition's window) and at the
functional ports +44.1 ps (``result_ready`` to the egress counter). The
top alone has +114.3 ps between registers and +48.3 ps at its ports, the
partition alone +97.9 ps and +379.7 ps. The worst hold at FF is +4.9 ps
between the shift network and the egress register, flat and at the top.

The clock report (``runs/signoff/clock_report.txt``) gives the partition
taps at 266.1 to 279.8 ps at SS, against the plan's 300 ps, the flat
insertion at 546.0 ps (SS), 426.5 ps (TT) and 358.6 ps (FF) against
600 ps, and the flat skew at 82.1, 76.1 and 72.0 ps against 100 ps. The
latest pin at each corner is an SRAM clock pin of ``u_partition3``. The
taller partition moved the north partitions' taps 8.64 um further from
the corner pin, and the skew rose by 10 ps with the later partition
trees.

The targets check read 0.2% and 2.0% SLVT, 8.1% and 8.8% hold buffers,
47.6% utilization, 10.26 um channels and 1.87% of static drop for both
levels together. Scan shift passed through all 21 chains of the top and
the 4 of the partition, and the four-state simulation left no control
output unknown after reset.

The clock report runs in the func mode only. The clock network is the
same cells and wires in both modes, but in the shift mode ``scan_en``
holds the test enable of every clock gate at 1, which OpenSTA takes as a
gate that passes no rising edge. Run once in the shift mode at SS on the
outputs of R1, the report gave the same taps, SRAM pins and latest pin
(546.0 ps) but no arrival at the flops behind clock gates, and failed on
the skew as it must.

Not checked in S7: the lock (above), and DRC beyond the window sample of
the sign-off command; the top's DRC on two other samples is in the
release record.
