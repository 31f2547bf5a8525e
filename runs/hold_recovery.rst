Hold, buffer and scan-chain recovery
====================================

Release 1.0 (commit 93eef3b, run R1) placed 185,685 standard cells against
the requirements' estimate of about 111,000. Most of the growth was
buffers: 5,744 hold buffers in the partition and 8,356 at the top, 31,332
in the block. This record follows the layout changes that took them down,
each judged on a trial layout before the sign-off run, and the balancing of
the top's scan chains. The RTL stays frozen at commit 35012f5 and
``PROBE_WINDOW`` at 12.

Where the buffers came from
---------------------------

``runs/buffer_census_1.0.rst`` counts release 1.0's buffers by what they
serve. In the partition, scan hops took 3,088 hold buffers (a flop's SI fed
straight from the previous flop's QN, across the skew between leaves of the
tree), SRAM pins 1,337 and the column ports 962. At the top, the probe and
build inputs took 5,410, paths between registers 1,430 and the partitions'
result pins 721. The clock-tree stage made 88% of the partition's and 83%
of the top's. Every one of them was a ``BUFx2`` or ``BUFx4`` of about 10 to
14 ps at FF, because the platform bars the kit's delay cells with the
fractional drives.

The same record measured how far sign-off stands from the flow's own last
timing, per class of endpoint: sign-off read hold up to 6.9 ps lower in the
partition (SRAM pins; 6.7 ps between registers, 5.3 ps at the inputs, 4.2
ps on scan hops) and up to 10.4 ps lower at the top (probe inputs; 10.2 ps
between registers), at FF. Flat timing read the paths inside the partition
exactly as the partition alone, and its boundary paths with more slack.
Release 1.0's margins (10 ps on placed and routed estimates and 12 ps in the
ECO in the partition; 5 and 10 ps at the top, with 15 ps more on its inputs)
were therefore larger than the differences, and in the partition they were
taken for a flat difference that does not exist.

Changes
-------

Each change is in ``flow/`` and ``constraints/``:

* Hold repair may use the kit's LVT delay cells ``HB1xp67`` to ``HB4xp67``
  (about 11 to 30 ps at FF in the area of one ``BUFx2`` to ``BUFx4``), freed
  for the hold repair alone (``repair_hold`` in ``flow/common/procs.tcl``);
  every other repair still sees them barred. On release 1.0's placed top,
  the clock-tree stage alone then placed 3,179 hold cells instead of 6,834,
  and its setup WNS rose from -38.5 to -1.7 ps.
* Margins by class from the measured differences: the partition repairs
  at 4 ps on placed and routed estimates and at 7 ps in the ECO; the top at
  4 and 10 ps, with 4 ps more on its inputs in the ECO. The partition's
  ports can take a margin of their own through their minimum delays in the
  flow's constraints; it is 0, since flat timing reads them with more slack.
* Scan hops: each flop's SI is taken from the inverter that follows QN
  where there is one, and once the tree is built the runs of each chain are
  regrouped by the leaf that clocks them (``scan_group_by_leaf``), keeping
  each run's first and last flop. In the partition that cut the hops
  between leaves from 4,325 to 687.
* Partition scan ports: half the period outside (was three quarters), now
  that the top registers each chain end beside the partition's pins.
* Top port registers: registers that take an input port straight from the
  pin and pass it only to boundary registers at least 120 um away are
  clocked 30 ps (at SS) before the spine's target, on a root of their own.
  Their input hold counts from the mean arrival, with 5% OCV on about 270 ps
  of clock at FF on each side, and missed hold by up to 58.8 ps at FF before
  repair in release 1.0.
* Top scan chains balanced on ``clk``, with spine flops on the 16 partition
  chains (section below).
* Partition core sized again for the smaller growth of the standard cells
  (x1.122 from the scan swap to routing, was x1.162), so that the routed
  partition stays at 47.5%.

Trials
------

Hold cells are the cells named by the router's hold repair, delay cells
included. Setup and hold are the flow's own figures at its last stage
(SS setup, FF hold), or the sign-off command's ``--only slack`` run where
marked. Each trial was one layout from the floorplan (partition) or from
synthesis (top) to the routed database.

=====  ====================================================  ==========  ========  =================  ==========================================
Run    Change against the run before                         Hold cells  Util.     Setup / hold (ps)  Outcome
=====  ====================================================  ==========  ========  =================  ==========================================
P9     delay cells, margins 4 / 5 ps and 6 ps on the ports,  2,131       46.9%     +8.1 / +5.1        routed below 47%: core too large
       SI from the inverter, hops regrouped by leaf
P10    core sized with growth 1.122                          1,438       47.2%     +13.5 / +3.4       sign-off slack: the worst setup is a
                                                                                   (sign-off)         partition scan input, 705.75 ps outside
P11    scan ports at half the period                         1,772       47.4%     +102.8 / +5.2
T14    release 1.0's stitching, delay cells, margins 4 /     4,389       n/a       +44.2 / +7.7       over the top's 4,178
       8 ps and 6 ps more on inputs, on P10
T15    balanced chains, 1,146 port registers 30 ps early,    3,486       n/a       +92.2 / +2.4       sign-off slack and clocks pass; port
       on P11                                                                      (sign-off)         skew 23.2 ps; hold at a build input
P12,   partition ECO at 7 ps; top ECO at 10 ps, inputs 4     1,788 and   47.4%     +102.8 / +7.2,     the early port registers moved about 600
T16    ps more (the measured differences)                    4,088                 +60.3 / +10.0      buffers to the near boundary registers
T17    only port registers whose loads lie 120 um away or    3,852       n/a       +52.5 / +10.1      125 registers early
       more are early, on P12
P13,   partition ports without a margin of their own         1,580 and   47.4%     +120.0 / +6.0,     repair buffers 2,982 and 7,819, over
T18                                                          3,989                 +78.2 / +8.2       release 1.0's 2,493 and 5,701
                                                                                   (sign-off)
T19    delay cells count as buffers at the ports; legs of    4,845       n/a       +48.3 / +10.0      port buffers 739 to 50, repair 6,657;
       a route in lanes side by side                                                                  hops between leaves rose, hold cells too
T20    as T19, every scan hop from QN                        4,943       n/a       -39.9 / +9.8       repair 5,483; scan-hop repair 894 to 62;
                                                                                                      a flow-only scan_en path misses
T21    as T20, legs in pieces of 24 again                    4,742       n/a       +18.6 / +9.6       repair 5,449; partition 1,510 hold cells
                                                                                                      and 2,554 repair buffers
T22    as T18, with delay cells counted as port buffers      4,710       n/a       +80.3 / +10.1      repair 6,804: the port buffers had been
                                                                                                      standing in for hold cells
P14,   hops take the inverter after QN within 10 um only;    1,769 and   47.2%     +145.2 / +3.6,     run S8; repair 2,599 and 5,741, QN
T23    the leaf regrouping mended (it had stopped after      4,036                 +13.5 / +4.1       inverters 2,214 and 6,950
       the first run)                                                              (sign-off)
T24    chain ends, partition scan inputs held, symmetric     n/a         n/a       n/a                crossings, equiv, rtl and ir pass (1.16%)
       bump map
T25    scan inputs 8 ps more in the flow                     n/a         n/a       n/a / -5.5         hold missed at a probe input (sign-off)
                                                                                   (sign-off)
T26    every input 12 ps more in the ECO                     4,563       n/a       +17.1 / +7.0       flat timing passes; run S9
                                                                                   (sign-off)
=====  ====================================================  ==========  ========  =================  ==========================================

Run S8, ``make signoff SIGNOFF_RECORD=1`` at commit 4ec7586 (P14 and T23
bit for bit), passed the partition with every check and failed four of the
top's, and its own flat timing read one hold miss:

* crossings: the APB chain ended on a synchronizer's first stage
  (``u_apb.u_acknowledge_sync.stage1`` feeding ``scan_out[20]``). The end
  fix of release 1.0 swapped the last two flops, and here both were first
  stages; the last flop that may end a chain now moves to the end.
* equiv and rtl: 16 of 1,712 macro inputs differed from the RTL, the
  partitions' ``scan_in`` pins, which spine flops now feed. They are held
  at 0 as inserted scan logic, since a partition reads them only while
  ``scan_en`` is 1. In S9, as in release 1.0, three compare points
  of ``u_combine.stage_count`` rest on the random runs.
* ir: 1.53% on VDD at the northeast partition (limit 1.5%), against 1.13%
  at the same spot of the west pair. The bump map, an assumption since no
  bump plan is given, was anchored on the west edge, and the mirrored east
  pair's hot spot fell midway between two VDD pads. The map is now
  symmetric about the die's centre line, as the floorplan is: 1.16% on the
  layout of T24.
* flat timing: hold -0.6 ps at SS (-2.0 ps in the shift mode) at
  ``scan_in[13]`` into the head of its chain, which the top alone read at
  +5.6 ps.

T24 is the top with the first three fixes. T25 also gave the scan inputs
8 ps more in the flow's constraints and missed hold at sign-off by 5.5 ps
at a probe input (``probe_key3[32]``, at FF), which the flow's own timing
read 15.4 ps higher: sign-off picks the launch register of each corner in a
session of its own, and the flow's pick, made with both corners loaded,
can stand that far off. T26 gives every input 12 ps more in the ECO (22 ps
in all) in place of the scan inputs' own margin: sign-off hold +7.0 ps and
flat timing passing in both modes at SS, TT and FF, for 4,563 hold cells at
the top, over its target of 4,178. Run S9 is ``make signoff
SIGNOFF_RECORD=1`` on that tree (commit 61c5ec8).

T19 to T22 were run from the same partition and differ at the top only,
but for T20 and T21, whose partition took its scan hops from QN too. A
trial of the top with every port register early (none held back by the
120 um reach) gave 4,871 hold cells, more than T19; it ran with the leaf
regrouping stopped after the first run, as did P14's first attempt, which
gave 3,114 hold cells in the partition and was discarded.

T18 was also run with ``repair_clock_tree`` after the spine's trees: it
changed no clock cell, since each tree's own skew was 12 to 13 ps. The
spread of the spine's registers (about 80 ps at SS) lies between the trees
of the roots and of the clock gates, which the padding of each root matches
only in its mean.

Inverters behind QN outputs
---------------------------

ASAP7's scan flop has a QN output only, so a register whose true value
feeds logic needs an inverter (6,825 at the top and 2,190 in the partition
in release 1.0). Synthesis keeps every register in its own polarity, so that
the scan swap, the sign-off structure check and the equivalence check find
the RTL's registers. A trial synthesis of the top without that rule, which
lets synthesis store a register inverted, gave 7,532 inverters against
7,535 with it, so nothing was to be gained and no equivalence run was made;
the rule stays and the inverters stay.

Scan chains of the top
----------------------

Release 1.0's top had the 16 partition chains passed straight through (1,604
to 1,605 flops) and four spine chains of 3,423 to 3,424 flops. The top's
stitching now gives each partition chain about 182 spine flops before the
partition and 182 after it, chosen nearest the straight route from its scan
port to the partition's pins and taken in pieces of 24 along the route,
and the four spine chains the rest. Every ``clk`` chain holds 1,968 or
1,969 flops, so a load takes 2,033 shift cycles in the scan shift
simulation instead of 3,488. Pieces of 12 left half again as many hold
buffers on scan paths, and an order nearest-first inside a piece shortened
the scan wires by 13% but left functional setup misses that were not
followed up. The scan wires that crossed the die, such as ``scan_in[15]`` to
the northeast partition (the top's worst setup path in release 1.0, +5.4
ps), now end on a spine flop beside the partition. In a trial routing of the
new stitching on release 1.0's partition views, the top's routed wire grew
by about 15% (742 against 646 mm), mostly on the partition legs, where a hop is about
22 um against about 6 um on the spine chains.

Run S9
------

``make signoff SIGNOFF_RECORD=1`` at commit 61c5ec8 (run S9), in a clean
clone with an empty build folder, gave SIGNOFF PASS for ``sjp_partition``
(28 checks) and ``sjp_top`` (29), and every own check passed, the targets
with five rows listed open in ``signoff/pending``. Its layouts are those of
P14 and T26. Figures (excerpts in ``runs/signoff/``):

===========================================  ======================  ======================
Figure                                       Release 1.0 (S7, R1)    S9
===========================================  ======================  ======================
Partition setup (SS) / hold (FF)             +31.7 / +9.4 ps         +145.2 / +3.6 ps
Top setup (SS) / hold (FF)                   +5.4 / +4.9 ps          +17.1 / +7.0 ps
Flat setup (SS) / hold (FF), func            +5.2 / +4.9 ps          +18.7 / +5.5 ps
Flat, between functional registers (SS)      +97.9 ps                +92.9 ps
Flat, at the functional ports (SS)           +44.1 ps                +18.7 ps
Flat insertion / skew (SS)                   546.0 / 82.1 ps         555.1 / 99.1 ps
IR drop, partition + top, VDD                0.56% + 1.30%           0.85% + 1.16%
Hold-buffer cells, partition / top           5,744 / 8,356           1,769 / 4,563
Repair buffers, partition / top              2,493 / 5,701           2,599 / 5,766
Inverters behind QN, partition / top         2,190 / 6,825           2,214 / 6,949
Cells as placed, block                       185,685                 166,529
Longest clk scan chain                       3,424                   1,969
===========================================  ======================  ======================

The functional ports lost 25.4 ps of setup margin at SS, against the 10 ps
that release 1.1 may give away. The worst port path runs from
``result_ready`` through a hold delay cell (``HB2xp67``, 40 ps at SS) that
the ECO put on the port for the larger input margin of T26, to the enable
of a copy of the output register's clock gate. In S8, with the smaller input
margin, the same check read +81.3 ps. Trial T28 leaves ``result_ready`` out
of the larger input margin in the flow's constraints (its hold sign-off read
at +50 ps in release 1.0 and +33.7 ps in S9): sign-off setup +37.4 ps and
hold +7.0 ps on that layout (``--only slack``), flat timing passing in both
modes at SS, TT and FF, and the worst functional paths flat at SS +92.9 ps
between registers and +41.3 ps at the ports (``probe_valid``), within
10 ps of release 1.0; hold cells, repair buffers and QN inverters as in S9
(4,563, 5,766, 6,949 at the top). T28 went through run S10 below. The flat skew at SS, 99.1 ps, is 0.9 ps
inside its limit of 100 ps.

Run S10
-------

``make signoff SIGNOFF_RECORD=1`` at commit 11b23d7 (run S10, with the
``result_ready`` change of T28), in a clean clone with an empty build
folder, gave SIGNOFF PASS for ``sjp_partition`` (28 checks, the layout of
S9) and ``sjp_top`` (29: setup +37.4 ps at SS, hold +7.0 ps at FF, IR
1.16%, 242.9 mW), and every own check passed, the targets with the same
five rows listed open (4,563 hold cells, 5,766 repair buffers and 6,949 QN
inverters at the top). Flat timing: func setup +41.3 / +157.5 / +195.8 ps
and hold +17.2 / +12.6 / +5.5 ps at SS / TT / FF; worst functional paths
flat at SS +92.9 ps between registers and +41.3 ps at the ports, within
10 ps of release 1.0; flat insertion 555.1 ps and skew 99.1 ps at SS. The
record ``runs/signoff.csv`` is S10's; the excerpts in ``runs/signoff/``
are those of the release run R3 below, whose figures equal S10's.

Release runs R2 and R3
----------------------

``make signoff SIGNOFF_RELEASE=1`` in clean checkouts of commit 1fe8cc8
(run R2) and of commit 188b9a5 (run R3, release 1.1) compared every figure
with S10's record and gave SIGNOFF PASS at both levels, on layouts bit for
bit those of S10. R2's hand-off failed its check at ten APB ports, which
188b9a5 mends in the hand-off alone. The release, its hand-off views and
its DRC samples are recorded in ``release_1.1.rst``.
