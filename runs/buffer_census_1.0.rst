Buffer census of release 1.0
============================

Release 1.0 (commit 93eef3b, run R1) places 5,744 hold buffers in the
partition and 8,356 at the top, 8.1% and 8.8% of their standard-cell area.
This record counts them, the repair buffers and the inverters behind QN
outputs by what they serve, gives the hold slack that each class of hold
buffer was added against, and measures how far the flow's own timing and the
partition timed alone stand from sign-off and from flat timing. Every figure
below is of release 1.0, commit 93eef3b, run R1, in the functional mode.

How it was run
--------------

The census (``scripts/buffer_census``) reads each level's final netlist and
DEF with the kit's LEF, the SRAM's LEF and, at the top, the partition's
abstract. It follows each cell's input back and its output forward, through
buffers, inverters and logic, to the nearest registers, SRAMs, ports and
partition pins, counting logic cells and not buffers, since a hold path is
short. The class is taken in this order: the scan enable tree, a port or
partition pin at the end, one at the start, a crossing between ``clk`` and
``pclk``, an SRAM pin, a register's D or enable, and last a register's SI fed
from a register (a scan hop). The stage that made a cell is the first stage
DEF that holds its name.

The hold paths come from ``scripts/hold_slack.tcl``, one OpenSTA session
a level and corner on the sign-off netlist, parasitics and constraints
(read by ``scripts/flat_read.tcl``). These sessions give every endpoint's
hold slack of sign-off's ``sta.tsv`` back within 0.21 ps (partition FF),
0.64 ps (partition SS), 1.32 ps (top FF) and 2.86 ps (top SS). The flow's
own last timing comes from ``scripts/hold_flow.tcl``: the router reads
``6_final.odb`` with the flow's ``6_final.spef`` into the slow and fast
corners of one session, as the final stage does, and gives its hold WNS back
exactly (partition 18.8 ps slow and 11.9 ps fast, top 17.3 and 10.0 ps).

::

   make buffer-census hold-margins BUILD=<release build> SIGNOFF_OUT=<release build>/signoff \
     PARTITION_LIBERTY=<release build>/sjp_partition/abstract CENSUS_RUN=R1

The figures below were made with release 1.0's own flow scripts and
constraints. ``make hold-margins`` reads the block settings of the checkout
that runs it, so run it in the checkout that made the build.

Hold buffers
------------

Cells by class, the stage that made them, and the worst slack before repair
with the number of endpoints that miss zero before repair. The margins of
each stage stand on top of the 8 ps hold uncertainty. The placement stage's
setup repair mends hold misses that it meets on its way, with no margin of
the flow's. The clock tree and global routing stages use ``hold_margin``
(10 ps in the partition, 5 ps at the top), and the ECO uses
``eco_hold_margin`` (12 ps and 10 ps, and 15 ps more at the top's inputs).

Partition:

====================  =====  ========  =======  =====  =======  =======  =============  =============  =======
Class                 Cells  Area um2  3_place  4_cts  5_1_grt  5_3_eco  Before, FF     Before, SS     Misses
====================  =====  ========  =======  =====  =======  =======  =============  =============  =======
Scan hops             3,088  230.5     0        2,688  96       304      -17.1 (175)    +0.1 (0)       FF
SRAM pins             1,337  112.3     0        1,294  40       3        -63.3 (897)    -46.6 (277)    both
Column ports          962    84.4      38       910    8        6        -38.2 (1,536)  -56.2 (1,536)  both
Control ports         187    14.7      0        186    1        0        -37.9 (42)     -59.5 (41)     both
Register to register  114    9.1       0        3      107      4        -7.8 (44)      +18.2 (0)      FF
Write ports           54     3.9       0        0      13       41       -16.4 (53)     -16.5 (24)     both
Result ports          2      0.1       0        0      1        1        +2.9 (0)       +28.5 (0)      neither
Total                 5,744  455.1     38       5,081  266      359
====================  =====  ========  =======  =====  =======  =======  =============  =============  =======

Top:

======================  =====  ========  =======  =====  =======  =======  ===========  ===========  =======
Class                   Cells  Area um2  3_place  4_cts  5_1_grt  5_3_eco  Before, FF   Before, SS   Misses
======================  =====  ========  =======  =====  =======  =======  ===========  ===========  =======
Probe ports             4,484  368.0     26       4,173  48       237      -58.8 (772)  -90.6 (744)  both
Register to register    1,430  118.7     0        1,276  15       139      -17.5 (435)  -10.8 (94)   both
Build ports             926    76.1      0        912    0        14       -57.6 (126)  -71.1 (126)  both
Partition result pins   721    58.9      0        83     298      340      -3.1 (54)    -7.5 (80)    both
Scan hops               664    53.7      0        462    42       160      -28.2 (197)  -37.1 (111)  both
APB ports               107    8.1       0        38     0        69       -3.5 (13)    +12.5 (0)    FF
Scan enable             14     1.2       0        7      0        7        n/a          n/a          n/a
Scan ports              8      0.7       0        4      0        4        -55.8 (3)    -89.2 (1)    both
Partition control pins  2      0.1       0        0      0        2        +5.0 (0)     +6.9 (0)     neither
Total                   8,356  685.6     26       6,955  403      972
======================  =====  ========  =======  =====  =======  =======  ===========  ===========  =======

Most hold buffers come from the clock tree stage, which repairs on
placement estimates: 88% in the partition and 83% at the top. In the
partition the scan hops take more than half and miss only at FF, while the
SRAM pins and the column ports miss at both corners, the ports by more at
SS. At the top the probe and build inputs to the ingress registers take two
thirds and miss by up to 91 ps at SS before repair. Only two hold buffers at
the top serve an input pin of a partition, and none serves an APB crossing,
since the crossings are exempt from hold. The control ports of the
partition include ``scan_in``, which feeds the first register of each
chain.

How the slack before repair was obtained
----------------------------------------

Each endpoint's worst hold path after repair is walked on the sign-off
parasitics, and the delay of every chain of hold buffers on it, from the
pin that drives the chain to the pin that the chain drives, is taken off
its slack. A class's figure is the worst such slack among the endpoints
whose path runs through one of its buffers. This leaves out:

* the wire that would join the driver and the load without the chain, so
  the figure is pessimistic by that wire's delay;
* the driver's other load and slew once the chain goes, and the cells that
  the same repair resized;
* buffers on paths that are no endpoint's worst after repair, and the
  other paths of an endpoint;
* the shift mode: ``scan_en`` is held low, so the scan enable buffers have
  no figure;
* the difference between the estimates on which the stages repaired and
  the sign-off extraction.

Repair buffers
--------------

Partition, 2,493 cells and 258.7 um2: 2,280 of setup buffering
(``rebuffer*``, with inverter pairs), 210 of slew, capacitance and fanout
(``load_slew*``) and 3 port buffers (``port_buffer*``). Top, 5,701 cells and
486.9 um2: 2,193 of setup buffering, 3,454 of slew, capacitance and fanout
(``load_slew*``, ``max_cap*``), 4 of wire length (``max_length*``) and 50
port buffers (``port_buffer*``, ``port_buffer_eco*``).

====================  =========  =====
Class                 Partition  Top
====================  =========  =====
Register to register  1,875      3,391
Probe ports           n/a        934
Scan enable           209        550
Result ports          1          514
SRAM pins             226        n/a
Scan ports            n/a        99
Partition control     1          69
Scan hops             54         44
APB ports             n/a        45
Write ports or pins   126        24
APB crossings         n/a        21
Build ports           n/a        8
Column ports          1          n/a
Reset port            n/a        2
Total                 2,493      5,701
====================  =========  =====

Most of them come before the clock tree: 2,082 and 364 in the partition's
global placement and placement, and 1,905 and 1,433 at the top, where global
routing adds 2,340 more, nearly all ``load_slew*``.

Inverters behind QN outputs
---------------------------

The kit's flops have a QN output alone, so a register whose true value the
logic cannot take inverted drives an inverter. The partition has 2,190 (99.8 um2), of
which 141 are setup-buffering inverters also counted above. The top has
6,825 (302.4 um2).

=============================  =====  =====================================  =====
Partition unit                 Cells  Top unit                               Cells
=============================  =====  =====================================  =====
``g_bank[*].u_bank``           834    ``u_egress``                           3,053
``u_window`` (with its slots)  479    ``u_boundary0`` to ``3``               2,319
``u_hash``                     342    ``u_result_fifo0`` to ``3``            807
``u_retire``                   204    ``u_shift``                            263
``g_channel[*].u_write``       160    ``u_ingress``                          139
``u_reorder``                  151    ``u_apb`` (with its synchronizers)     85
``u_queue``                    14     ``u_control`` (with its synchronizer)  82
``u_config``                   4      ``u_row_fifo``                         42
``sjp_partition``              2      ``u_counters``                         31
                                      other                                  4
Total                          2,190  Total                                  6,825
=============================  =====  =====================================  =====

Measured differences
--------------------

Each cell gives the worst difference, the 1st percentile and the median in
ps, with the number of endpoints. Each endpoint takes the class of its worst
hold path in sign-off's table of that corner. The flow times no TT corner:
its column comes from a session of the router with the TT views (and the
partition's typical view at the top) on the same ``6_final.spef``.

Sign-off slack less the flow's own slack, partition (a negative figure means
sign-off reads less slack):

====================  ===========================  ===========================  ============================
Class                 FF                           TT                           SS
====================  ===========================  ===========================  ============================
Scan hops, inside     -4.2 / -1.8 / -0.4 (6,414)   -5.6 / -2.4 / -0.7 (6,414)   -7.1 / -3.2 / -1.0 (6,414)
Scan hops, scan_in    -2.5 / -2.5 / -2.3 (4)       +1.9 / +1.9 / +2.0 (4)       -3.8 / -3.8 / -3.8 (4)
Register to register  -6.7 / -3.4 / -1.0 (4,653)   -9.4 / -4.7 / -1.5 (4,654)   -13.1 / -6.8 / -2.4 (4,655)
SRAM pins             -6.9 / -5.5 / -1.9 (992)     -8.7 / -7.4 / -2.6 (992)     -12.3 / -10.3 / -3.8 (992)
Input ports, column   -4.5 / -3.6 / -2.4 (1,554)   -0.3 / +0.4 / +1.9 (1,553)   -7.0 / -5.6 / -3.4 (1,552)
Input ports, control  -3.6 / -3.6 / -2.0 (38)      +0.6 / +0.6 / +2.7 (38)      -5.7 / -5.7 / -3.2 (38)
Input ports, write    -5.3 / -4.7 / -1.7 (254)     -1.8 / -1.0 / +2.8 (254)     -8.7 / -7.8 / -2.9 (254)
Input ports, result   -3.4 / -3.4 / -3.4 (1)       +1.2 / +1.2 / +1.2 (1)       -5.0 / -5.0 / -5.0 (1)
Output ports          +15.4 / +16.6 / +18.1 (207)  +11.7 / +13.1 / +15.5 (207)  +24.5 / +27.3 / +30.7 (207)
Every endpoint        -6.9 / -3.6 / -0.7 (14,117)  -9.4 / -4.6 / -0.8 (14,117)  -13.1 / -6.7 / -1.6 (14,117)
====================  ===========================  ===========================  ============================

Sign-off slack less the flow's own slack, top:

=======================  =============================  =============================  =============================
Class                    FF                             TT                             SS
=======================  =============================  =============================  =============================
Scan hops                -9.1 / -2.0 / -0.3 (13,776)    -10.6 / -2.6 / -0.6 (13,776)   -13.9 / -3.3 / -0.7 (13,776)
Scan hops, scan_in       -2.7 / -2.7 / -0.4 (5)         -10.3 / -10.3 / -6.4 (5)       -9.2 / -9.2 / -4.8 (5)
Register to register     -10.2 / -6.2 / -1.8 (11,801)   -12.9 / -8.0 / -2.4 (11,801)   -18.8 / -11.9 / -3.5 (11,801)
Input ports, probe       -10.4 / -3.7 / -0.2 (1,076)    -19.8 / -10.9 / -7.1 (1,076)   -21.8 / -10.0 / -5.1 (1,076)
Input ports, build       -2.4 / -1.8 / -0.9 (130)       -9.2 / -9.0 / -7.6 (130)       -8.3 / -7.0 / -5.5 (130)
Input ports, APB         -2.3 / -2.3 / -0.8 (51)        -2.9 / -2.9 / -0.8 (51)        -4.8 / -4.8 / -1.4 (51)
Input ports, result      -2.6 / -2.6 / +0.5 (22)        -9.7 / -9.7 / -6.1 (22)        -8.3 / -8.3 / -4.4 (22)
Output ports, result     +17.8 / +20.2 / +23.0 (1,029)  +29.6 / +32.0 / +35.9 (1,029)  +33.9 / +37.3 / +43.1 (1,029)
Output ports, other      +0.6 / +0.6 / +6.2 (57)        +0.4 / +0.4 / +7.6 (57)        +0.1 / +0.1 / +10.0 (57)
Partition pins, column   -9.5 / -8.4 / -2.5 (1,028)     -11.5 / -9.6 / -3.0 (1,028)    -14.2 / -11.5 / -4.2 (1,028)
Partition pins, write    -9.1 / -8.1 / -2.5 (504)       -10.8 / -9.3 / -3.1 (504)      -13.1 / -10.9 / -4.1 (504)
Partition pins, control  -8.1 / -7.9 / -2.5 (168)       -12.7 / -11.6 / -3.3 (168)     -12.5 / -10.8 / -4.2 (168)
Partition pins, result   -7.3 / -7.3 / -3.5 (4)         -8.1 / -8.1 / -4.3 (4)         -9.1 / -9.1 / -5.8 (4)
From partition pins      -0.7 / -0.6 / +1.4 (812)       -0.8 / -0.6 / +1.5 (812)       -1.3 / -1.0 / +1.7 (812)
Every endpoint           -10.4 / -7.4 / -0.5 (30,463)   -19.8 / -8.7 / -0.9 (30,463)   -21.8 / -10.4 / -1.2 (30,463)
=======================  =============================  =============================  =============================

Flat timing less the partition alone, every partition endpoint in each of
the four instances (a positive figure means flat timing reads more slack).
The partition's output ports have no endpoint in flat timing.

====================  =============================  =============================  =============================
Class                 FF                             TT                             SS
====================  =============================  =============================  =============================
Scan hops, inside     0.0 / 0.0 / 0.0 (25,656)       0.0 / 0.0 / 0.0 (25,656)       0.0 / 0.0 / 0.0 (25,656)
Scan hops, scan_in    +33.5 / +33.5 / +54.3 (16)     +42.9 / +42.9 / +65.6 (16)     +60.0 / +60.0 / +86.1 (16)
Register to register  0.0 / 0.0 / 0.0 (18,612)       0.0 / 0.0 / 0.0 (18,616)       0.0 / 0.0 / 0.0 (18,620)
SRAM pins             0.0 / 0.0 / 0.0 (3,968)        0.0 / 0.0 / 0.0 (3,968)        0.0 / 0.0 / 0.0 (3,968)
Input ports, column   +0.1 / +17.3 / +27.7 (6,216)   +1.1 / +30.6 / +43.7 (6,212)   +1.5 / +53.5 / +72.7 (6,208)
Input ports, control  +18.9 / +19.0 / +29.3 (152)    +31.3 / +32.7 / +45.3 (152)    +54.5 / +57.6 / +73.7 (152)
Input ports, write    +22.7 / +25.3 / +36.3 (1,016)  +37.4 / +39.5 / +54.4 (1,016)  +47.8 / +65.4 / +86.3 (1,016)
Input ports, result   +25.6 / +25.6 / +28.9 (4)      +41.6 / +41.6 / +46.0 (4)      +70.9 / +70.9 / +76.3 (4)
====================  =============================  =============================  =============================

Inside the partition, flat timing equals the partition alone to 0.001 ps at
every corner, because the top's part of the clock is common to launch and
capture. At the ports, flat timing reads more slack than the zero minimum
input delay of the partition's budget. The smallest of these, +0.1 ps at
``col_valid``, is an endpoint whose worst path in flat timing starts at a
register inside the partition. Sign-off reads up to 6.9 ps less than the
flow's own extraction inside the partition at FF and up to 13.1 ps at SS,
and at the top up to 10.4 ps at FF and 21.8 ps at SS, the most on the
probe inputs.

Targets
-------

The targets check (``make check-targets``) now holds each level to half of
release 1.0's hold buffers and to no more repair buffers or inverters
behind QN outputs than release 1.0. On release 1.0's own layouts the two
hold rows fail and every other row passes:

::

   FAIL sjp_partition: hold-buffer cells 5744, limit 2872
   PASS sjp_partition: repair buffers 2493, limit 2493
   PASS sjp_partition: inverters behind QN outputs 2190, limit 2190
   FAIL sjp_top: hold-buffer cells 8356, limit 4178
   PASS sjp_top: repair buffers 5701, limit 5701
   PASS sjp_top: inverters behind QN outputs 6825, limit 6825
   targets: FAIL (2 misses)

``make check-cell-count-cases`` writes two layouts with release 1.0's hold
buffers and one repair buffer and one inverter behind QN over the limits,
and every new row must fail on them. ``make check-census-cases`` runs the
census on a small partition, which must give its classes, and on a hold
buffer that drives nothing and a missing netlist, which must fail.

Not run
-------

* The shift mode. Every figure is of the functional mode.
* Flat timing against the top timed alone: the top's own endpoints were
  compared with the flow only.
* A layout with the buffers taken out and timed on estimated wires, the
  other way to the slack before repair.
