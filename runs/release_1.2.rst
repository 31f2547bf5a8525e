Release 1.2
===========

Release 1.2 adds the JOIN register (0x118), which makes each of the four
tables an inner or an outer join, as a functional ECO on the routed top of
release 1.1. The partition, with its netlist, layout, GDS and sign-off,
stays release 1.1's, and so do the top's ports, pins, outline, placement of
the start cells, clock tree and power grid. The register and the host rules
are in the Mildura-SJP interface, the logic and the ECO as built in the
Mildura-SJP specification, section Release 1.2 as a functional ECO.

Release 1.2 is commit 034a63e. Run R4 is ``make signoff SIGNOFF_RELEASE=1``
in a clean checkout of that commit with an empty build folder and the
locked limits beside the checkout. It compares its figures with the record
that run S12 wrote at 440d3b6 (commit 034a63e holds it): the release
commit is the record's own commit. Between 440d3b6 and 034a63e only the
record, the ECO'd top's picture and sign-off excerpt, and the reasons of
the open target rows in ``signoff/pending`` changed; no file that the
layouts read.

How the ECO is built
--------------------

The ECO is a chain of make stages (``mk/eco.mk``) on release 1.1's routed
top database as make rebuilds it, each saving its database under
``build/sjp_top_outer``:

=================  ==========================================================
Stage              What it does
=================  ==========================================================
``eco-patch``      copies ``rtl/``, ``tb/``, ``model/`` and ``tests/cases`` to
                   ``build/sjp_top_outer/src`` and applies
                   ``eco/outer_join.patch``; fails if the patch does not apply
synthesis          the patched RTL with release 1.1's synthesis script and
                   settings; this netlist is the ECO's ``files.synth``
``eco_1_netlist``  copies the fan-in cones of every changed register from the
                   new synthesis into the routed top (found by query, from
                   the register list that ``scripts/eco_cones`` writes),
                   sweeps the old cones, makes the new flops scan flops in the
                   nearest chain on their own leaf, and writes the patched
                   netlist
``eco-equiv``      proves the patched netlist equal to ``files.synth`` with
                   the equivalence checker, before any layout work
``eco_2_place``    places the new cells in free sites beside their loads with
                   every start cell locked, and gives the 157 new gates on
                   JOIN's paths into edge 13 their SLVT flavour
``5_2_route``      routes the changed nets alone, every other clock net held
                   as a special net with its own wiring
``5_3_eco``        timing repair as in release 1.1's top ECO step, the clock
                   nets held the same way
``6_final``        fill, final reports and DEF, with release 1.1's final
                   script; then the GDS and the picture
=================  ==========================================================

The new registers are clocked from leaves chosen by their arrival in release
1.1's flat clock report at SS (``eco/clock_leaves_SS.txt``, written by the
clock report of ``make checks`` on release 1.1's top): a leaf with no clock
gate between it and the root, whose every sink lies at least 5 ps inside
both ends of the flat spread of 456.0 to 555.1 ps, and of those whose
driver stands within 20 um of the register, the one with the earliest
latest arrival.
``command_join`` sits in the APB clock domain beside ``command_seed``, on
that flop's leaf.

Figures of the ECO, from the stage reports of S12 (R4 rebuilt the same
layout, section Verdicts):

=========================================  ==========================================
Step                                       Figure
=========================================  ==========================================
Synthesis of the patched RTL               28,728 cells (release 1.1: 28,858)
Changed registers (``scripts/eco_cones``)  148, whose cones hold 563 gates, with 476
                                           input nets (44 ports, 432 registers)
Netlist step                               6 flops and 563 gates added, 23 buffers for
                                           far new loads of start nets, 478 cells
                                           removed (423 gates of the old cones, 37
                                           hold buffers and 18 repair buffers on their
                                           nets), 142 data inputs moved
Equivalence before layout                  EQUIVALENT (exit 0), the patched netlist
                                           against ``files.synth``
Placement                                  50,148 start cells locked, 592 new cells
                                           placed; 157 of the 172 gates on JOIN's
                                           paths into edge 13 in SLVT
Routing of the changed nets                1,076 nets (3 clock leaves), 1,188 other
                                           clock nets held; 0 violations
Timing repair                              39 buffers and 27 new cells resized for
                                           setup and slew, 158 hold buffers for 148
                                           endpoints, 11 new cells resized; 397 nets
                                           routed again, 1,191 clock nets held;
                                           0 violations
Sign-off's count against the start         789 cells added (goal at most 797), 478
                                           removed (at most 788), 0 moved and 0
                                           resized (at most 0), 2,073 nets rerouted
                                           (at most 2,500)
Wiring check (``make check-eco-wires``)    41,146 nets kept with their wiring, 798
                                           rewired (3 clock, each listed), 186 signal
                                           nets whose wires the router moved, 794
                                           added, 481 removed: PASS
Standard-cell area                         7,501.0 um² (release 1.1: 7,480.7)
=========================================  ==========================================

The 789 added cells are the 6 flops, 563 gates and 23 buffers of the
netlist step and the 39 repair and 158 hold buffers of timing repair. The
goals were written from the synthesized difference before the ECO ran
(specification, section Release 1.2 as a functional ECO).

The detailed placer moved 48 new cells more than 12 rows from where the
netlist step put them, one by 82.7 um, because the start cells around
their loads leave few free sites (cells, taps and the partitions fill
84.3% of the top's core).

The leaves, from release 1.1's flat clock report at SS (130 leaves met the
rule):

=====================  ==================================================  =====================
New registers          Leaf                                                Release 1.1 at SS
=====================  ==================================================  =====================
``join_inner[0..3]``   ``clknet_leaf_14_clock_root_registers_2_out``       487.9 to 488.6 ps
``seed_join``          ``clknet_leaf_5_clock_root_registers_0_out``        493.3 to 494.1 ps
``command_join``       ``clknet_leaf_4_pclk`` (beside ``command_seed``)    (``pclk``, not reported)
=====================  ==================================================  =====================

Each new flop is stitched into the scan chain ahead of the nearest scan flop
on its own leaf. The ``join_inner`` flops stand at the median of the
combine stage's registers as ``SDFHx4``; the other new flops stand at the
median of their loads.

Trials
------

Each trial ran the ECO from release 1.1's routed top to GDS and was timed
by the sign-off command's ``--only slack`` (setup at SS, hold at FF), and
from E4 on by the project's flat timing at SS, whose worst functional paths
release 1.1 gave as +92.9 ps between registers and +41.3 ps at the ports
(release 1.2 may give away 10 ps of each: at least +82.9 and +31.3 ps).

=====  ===============================================  ===============  =================
Trial  What it changed                                  Sign-off, setup  Flat at SS,
                                                        SS / hold FF     registers / ports
=====  ===============================================  ===============  =================
E1     the first ECO: cones copied, new gates at the    +24.9 / +5.4     not run
       mean and new flops at the median of their
       pins, changed nets routed, repair
E2     judged by the flow's own setup slack alone       (flow -1.0)      not run
       and not kept
E3     judged by the flow's own setup slack alone       (flow -33.9)     not run
       and not kept
E4     the gates on JOIN's paths into edge 13 in        +46.6 / +3.0     +13.0 / +52.9
       their SLVT flavour
E5     a step between E4 and E7 whose settings were     +48.6 / -2.7     +61.6 / +54.1
       not kept; a new flop's scan hop ran onto a
       gated leaf and missed hold at FF
E6     judged by the flow's own setup slack alone       (flow +7.4)      not run
       and not kept
E7     each new flop's scan hop on its own leaf         +35.5 / +6.4     +64.3 / +34.6
E8     the ``join_inner`` flops at the median of the    +48.2 / +6.5     +83.8 / +47.6
       combine stage's registers as ``SDFHx4``, and a
       buffer at the driver for new loads of a start
       net more than 20 um away
S12    E8 with the new registers' names mended          +47.5 / +6.5     +83.8 / +47.6
=====  ===============================================  ===============  =================

E4 and E7 missed the flat register margin of +82.9 ps on the path from
JOIN into edge 13, where the ``join_inner`` flops stood at the median of
all their loads rather than beside the combine stage, and the path carried
that distance as wire. In S12 that path still launches from a leaf that
arrives 48 ps after the capturing register's (489.7 against 441.4 ps at
SS, before the reconvergence credit), the leaf that the rule chose. E7
also lost port margin: start nets that gained new loads far away carried
the new wire on their own paths, and the buffers of E8 give those loads a
net of their own. E8 was timed with 11 nets of the new flops unannotated,
which the record run S11 then failed (section Record run S11); with the
names mended, the same layout (the same GDS) reads +47.5 ps.

Verdicts
--------

::

   SIGNOFF PASS sjp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sjp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sjp_top_outer: 31 passed; not applicable: antenna, rebuilt, faults

Every check ran in all three configurations (the ``not_run`` list of each
report is empty, and each report says ``release: true``), and ``lock`` and
``record`` passed, the latter comparing 19, 20 and 21 figures with the
record of S12. ``sjp_top_outer`` passed its ``frozen`` check against
release 1.1's routed top (0 changes to ports, pins, pin order, outline,
placement, clock tree and the M8 and M9 grid with their vias, beside the
484 listed exceptions) and its goals. The checks that did not apply have
nothing to judge: no antenna rules in the kit, no committed view to
rebuild, no fault list, no frozen database for the two release 1.1
configurations, and no hardened block inside the partition.

The layouts of R4 are bit for bit those of S12, and the partition and the
ECO's start those of release 1.1's R3 (GDS SHA-256 ``6679dd72...`` for the
partition, ``a72e10fe...`` for release 1.1's top, ``6b28bd58...`` for the
ECO'd top). Excerpts of the three reports, of the flat timing and of the
clock report of R4, with release 1.1's flat timing and clock report of R3
and the edge 13 report, are in ``runs/signoff/``.

=========================================  ========================  ========================
Figure, ECO'd top                          Release 1.1 (R3)          Release 1.2 (S12, R4)
=========================================  ========================  ========================
Top setup (SS) / hold (FF), sign-off       +37.4 / +7.0 ps           +47.5 / +6.5 ps
Flat setup, func, SS / TT / FF (ps)        +41.3 / +157.5 / +195.8   +47.6 / +159.2 / +194.0
Flat hold, func, SS / TT / FF (ps)         +17.2 / +12.6 / +5.5      +18.3 / +12.6 / +5.5
Flat, between functional registers (SS)    +92.9 ps                  +83.8 ps
Flat, at the functional ports (SS)         +41.3 ps                  +47.6 ps
Static IR drop, top, VDD / VSS             1.16% / 1.09%             1.16% / 1.09%
Power, whole block (TT, workload)          242.9 mW                  243.0 mW
Standard-cell area, top                    7,480.7 um²               7,501.0 um²
Wire length, top                           655,527 um                665,207 um
Cells as placed, block                     166,529                   166,840
Hold-buffer cells, top                     4,563                     4,684
Repair buffers, top                        5,766                     5,787
Inverters behind QN, top                   6,949                     7,046
SLVT share, top                            1.6%                      2.4%
Longest ``clk`` scan chain, shifts a load  1,969 / 2,033             1,973 / 2,037
Coverage (lines / branches)                100% of 499 / 162         100% of 506 / 165
                                                                     (patched RTL)
Mutants                                    29 of 30, control         29 of 30, control
                                           20 of 20                  20 of 20
=========================================  ========================  ========================

The slowest slew on the ECO'd top is 262.4 ps at SS, at an input of a new
gate (limit 320 ps). The bench's outer-join workload at JOIN = 0x7 gave
4.832 rows per cycle (goal at least 4), and every rate and latency of
release 1.1 is unchanged: 4.885 rows per cycle sustained, 8 at peak, 15
cycles of conflict-free latency.

Own checks
----------

``make checks TOP_CONFIG=sjp_top_outer`` ran inside S12 and R4 on the
ECO'd top, with release 1.1's partition, and every check passed: the
floorplan and scan check on the ECO's placed database (20 ``clk`` chains
of 1,968 to 1,973 flops, within 5% of their mean of 1,968.6, and the
``pclk`` chain of 87), flat timing in the func and shift modes at SS, TT
and FF, the clock report at each corner, the worst functional paths of
each level and flat, the targets, the scan shift through the 4 chains of
the partition (1,669 shifts) and the 21 of the ECO'd top (2,037 shifts),
the four-state simulation of the patched RTL, and the wiring check of the
ECO (``make check-eco-wires``). The targets check ended ``OPEN (5 listed
misses)``, the five rows of release 1.1 (section Open).

Flat timing, worst slack in ps (release 1.1 from R3, release 1.2 from S12
and R4):

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, 1.1       Setup, 1.2       Hold, 1.1        Hold, 1.2
=====  ======  ===============  ===============  ===============  ===============
func   SS      +41.3            +47.6            +17.2            +18.3
func   TT      +157.5           +159.2           +12.6            +12.6
func   FF      +195.8           +194.0           +5.5             +5.5
shift  SS      +566.2           +205.4           +17.2            +21.3
shift  TT      +676.5           +403.6           +14.6            +14.6
shift  FF      +737.6           +513.7           +7.4             +7.4
=====  ======  ===============  ===============  ===============  ===============

Worst functional paths flat at SS: +83.8 ps between registers, from
``join_inner[3]`` into edge 13 (release 1.1: +92.9 ps, floor +82.9), and
+47.6 ps at the ports, from ``u_reset.engine_ready`` to ``result_valid``
(release 1.1: +41.3 ps, floor +31.3).

The shift mode's worst setup path is new: the crossing from
``u_apb.command_join`` (``pclk``) to ``u_control.read_data[0]``, timed by
``set_max_delay`` at one ``clk`` period, which arrives at 717.4 ps through
six buffers of timing repair over the distance from the APB slave to the
control's read data. It has +205.4 ps at SS. In the func mode the same
path is not among the worst, and the crossing check of sign-off passes it
as a qualified command.

Targets on the ECO'd top (``scripts/targets --top-config sjp_top_outer``):
SLVT 2.4% of the top's cells (990 of 40,616; release 1.1: 1.6%), hold
buffers 5.0% of the top's cell area (374.5 of 7,501.0 um²), hold-buffer
cells 4,684, repair buffers 5,787, inverters behind QN outputs 7,046,
channels 10.26 um, supplies on their layers, IR drop of both levels 2.00%
of 3% (partition 0.85%, top 1.16%).

DRC samples
-----------

The sign-off command's DRC runs the flow's KLayout deck on a fifth of the
10 um windows of a die, drawn by a seed. Besides R4's default sample,
``make check-drc-seeds`` ran the ECO'd top of R4's build on seeds 2 and 3,
from the working tree, after R4, beside the hand-off and trial E11, on 9
of the cores::

   make check-drc-seeds DRC_LAYOUT=<build folder of R4> DRC_LEVELS=sjp_top_outer SIGNOFF_CPUS=0-8 DRC_JOBS=8

Each run read the GDS that R4 signed off (SHA-256 ``6b28bd58...``), and
``check-drc-seeds`` ended with ``2 passed, 0 failed``.

=============  =======  ============  ==========  =============  ========
Level          Seed     Windows       Violations  Stock markers  Time
=============  =======  ============  ==========  =============  ========
sjp_top_outer  default  378 of 1,890  0           554,885        1,571 s
sjp_top_outer  2        378 of 1,890  0           557,891        1,793 s
sjp_top_outer  3        378 of 1,890  0           556,729        1,754 s
=============  =======  ============  ==========  =============  ========

The stock markers lie in the rules that the kit's own blocks break too,
which the command does not judge. The default sample is R4's, its time
that from the start of the sign-off run to the end of its DRC. The samples
overlap, so the three runs checked at most 1,134 of the top's 1,890
windows. The partition's GDS is release 1.1's, whose seeds 2 and 3 were
run in release 1.1 (``release_1.1.rst``).

Clock before and after
----------------------

The project's flat clock report (``scripts/clock_report.tcl``, one corner
a session, func mode) on release 1.1's top in R3 and on the ECO'd top in
S12 and R4. The leaf arrivals of release 1.1 come from the same report
run on release 1.1's top in S12's build (``make check-clock-report
TOP_CONFIG=sjp_top``), the layout of R3; at SS it reproduced
``eco/clock_leaves_SS.txt`` line for line, and its insertion and skew
equal R3's. The ECO'd top has 39,406 ``clk`` sinks, five more than 1.1.

======  =========================  =========================  =========================  =========================
Corner  Flat insertion / skew,     Flat insertion / skew,     ``join_inner`` leaf,       ``seed_join`` leaf,
        release 1.1                release 1.2                1.1 / 1.2                  1.1 / 1.2
======  =========================  =========================  =========================  =========================
SS      555.1 / 99.1 ps            553.9 / 99.1 ps            487.9-488.6 /              493.3-494.1 /
                                                              488.6-489.9 ps             509.9-510.9 ps
TT      426.3 / 81.4 ps            429.8 / 85.9 ps            374.3-375.0 /              373.9-374.7 /
                                                              374.7-375.9 ps             386.2-387.3 ps
FF      358.6 / 75.8 ps            361.9 / 80.0 ps            310.9-311.6 /              307.0-307.9 /
                                                              311.2-312.4 ps             317.1-318.2 ps
======  =========================  =========================  =========================  =========================

The limits (600 ps of insertion, 100 ps of skew) hold at every corner
before and after. At SS the spread moved from 456.0-555.1 to 454.9-553.9
ps, so the skew kept its 0.9 ps to the limit, and both leaves stay more
than 40 ps inside it.

Two shifts come from wiring next to clock nets, not from the clock tree,
whose cells and wires the ECO kept (``frozen`` clock_tree: 0 changes; the
wiring check: only the three listed leaves rewired):

* ``u_partition0/clk`` arrives 6.1 ps later at SS (5.5 at TT, 5.0 at FF),
  and partition 0's SRAMs became the latest sinks at TT and FF, which
  raised the skew there by 4.5 and 4.2 ps. The net
  ``clock_branch_u_partition0_out`` on its path kept its wiring, but its
  extracted capacitance at SS rose from 21.9 to 26.2 fF (coupling from 9.4
  to 16.1 fF). Its largest new neighbours are two nets of timing repair
  into the new logic of the control (``net11908``, ``net11887``).
* The eleven leaves below ``clknet_1_0_0_clock_root_registers_0_out``,
  ``seed_join``'s among them, arrive 11 to 17 ps later at SS. That trunk
  net and ``clknet_2_1__f_clock_root_registers_0_out`` below it kept their
  wiring, while their coupling rose from 6.1 to 12.4 fF and from 4.6 to
  11.2 fF.

The ECO keeps every clock net's wires, but not the tracks around them:
held as special nets while the router runs, they are obstacles at the
LEF's spacing, so new signal wires of the ECO and of its timing repair may
take free tracks right beside them. Two of these trunk nets carry the
tree's non-default rule of double spacing, which the start's own wires
kept; the new wires beside them were not measured one by one. Sign-off
and flat timing include these delays and pass (the worst flat hold of
the whole block is +5.5 ps at FF, inside a partition), but the ECO gives
away 4 to 5 ps of release 1.1's skew at TT and FF. A routing blockage of
the rule's spacing around the held clock wires would keep those tracks
free; trial E11 tried a form of it after the release (section Trial after
the release).

The other leaves arrive 0.9 to 1.3 ps earlier than in release 1.1 at SS.

Edge 13 before and after
------------------------

``make report-edge13`` times the worst setup paths into the combine
stage's registers (edge 13, ``u_combine.stage_*``) flat at SS, on release
1.1's top and on the ECO'd top, from the sign-off parasitics of S12 (the
same layouts as R3's and R4's):

==================================  ========  ============================================================
Layout                              Slack     Worst path
==================================  ========  ============================================================
release 1.1, into the stage         +109.4    ``u_result_fifo1.hit_pointer[1]`` to
                                              ``u_combine.stage_shift_two[7]``
release 1.2, into the stage         +83.8     ``u_control.join_inner[3]`` to ``u_combine.stage_shift_two[7]``
release 1.2, from ``join_inner``    +83.8     the same path
==================================  ========  ============================================================

The path from JOIN is the worst between functional registers of the whole
block, flat at SS: +83.8 ps against release 1.1's +92.9 ps (at most 10 ps
may be given away, so at least +82.9 ps), met by 0.9 ps. It has 23 cell
stages, all of the new gates in SLVT. The largest delay is the inverter
behind the flop's QN output, an ``INVx1`` that drives five loads in 116.3
ps; timing repair left it, since the path met timing in the flow by more
than its margin.

Record run S11
--------------

The first record run of the ECO, S11 at dc53da2, failed the parasitics
check of ``sjp_top_outer`` at 11 nets of the new flops, whose names the
netlist and the parasitics spelt differently: the ECO had named the new
registers with plain brackets (``join_inner[0]``), where the database
names the start's registers with escaped brackets. Commit 7c0abb2 names
the new registers as the database names the start's; the GDS stayed the
same (``6b28bd58...``), and the next record run S12 passed.

Trial after the release: a keep-out around the held clock wires
----------------------------------------------------------------

Trial E11 ran after R4, on the same start, with ``make
ECO_DIR=build/sjp_top_outer_keepout ECO_CLOCK_KEEPOUT=1
build/sjp_top_outer_keepout/6_final.gds`` (commit f539551). While the
router runs, every held wire shape of the top's trunk (``clock_trunk_*``,
``clock_branch_*``, ``clock_end_*``) and of a clock net with the tree's
non-default rule, on M4 and above, is held wider by the rule's extra
spacing on each side (one more minimum spacing on the trunk), so that new
wires keep that distance; the nets get their own wires back unchanged.
With the option off (the default), the same commit rebuilt the ECO'd top's
GDS bit for bit (``6b28bd58...``). E11 was timed by the sign-off command
(``--only parasitics,slack,routing,frozen,electrical``, all passing, from a
copy of ``signoff/sjp_top_outer.toml`` pointed at E11's files) and by the
project's clock report, flat timing and worst paths on those parasitics:

=========================================  ======================  ======================  ======================
Figure                                     Release 1.1 (R3)        Release 1.2 (R4)        Trial E11
=========================================  ======================  ======================  ======================
Flat insertion / skew, SS (ps)             555.1 / 99.1            553.9 / 99.1            550.6 / 96.7
Flat insertion / skew, TT (ps)             426.3 / 81.4            429.8 / 85.9            422.3 / 79.5
Flat insertion / skew, FF (ps)             358.6 / 75.8            361.9 / 80.0            352.5 / 71.6
Partition taps at SS (ps)                  269.8 to 279.8          268.6 to 284.2          267.6 to 272.6
``seed_join``'s leaf at SS (ps)            493.3 to 494.1          509.9 to 510.9          492.1 to 493.1
Sign-off setup (SS) / hold (FF) (ps)       +37.4 / +7.0            +47.5 / +6.5            +38.9 / +8.2
Flat, registers / ports at SS (ps)         +92.9 / +41.3           +83.8 / +47.6           +85.4 / +41.4
Hold buffers of the ECO's repair           (none)                  158                     44
Cells added / nets rerouted (sign-off)     (none)                  789 / 2,073             675 / 5,200
Start nets whose wires the router moved    (none)                  186                     3,542
=========================================  ======================  ======================  ======================

The keep-out gives release 1.1's clock back and more: the taps lie within
5.0 ps and every leaf arrives 0.7 to 5.3 ps earlier than in release 1.1
at SS. But the widened shapes break the kit's width-table and
rectangle-only rules and their spacing to the supply straps and to the
start's own wires beside the trunk: the router's last check counted
12,710 violations against the widened shapes and left them (they vanish once the
nets get their wires back, and the routing check of the final layout found
0), and it moved 3,542 start signal nets off their tracks. That is 5,200
rerouted nets against the ECO's goal of at most 2,500, so E11 fails that
goal and was not released. A keep-out that widens a held wire only over
tracks that the start leaves free would keep the gain without moving the
start's wires; that was not tried. E11's shift mode, scan shift and the
rest of sign-off were not run.

Hand-off
--------

``make handoff HANDOFF_RUN=R4`` ran on the build of R4, in the same
checkout and with the build's own thread count, so that make laid out
nothing again (no stage stamp changed). It wrote the views of the ECO'd
top, under the module's name ``sjp_top``, with release 1.1's partition: 32
files (715 MB) with ``manifest.json``, which records commit 034a63e with a
clean tree, the verdicts PASS of ``sjp_top_outer`` and ``sjp_partition``
with the release bars and ``not_run`` empty, and the SHA-256 of each file.
Six of the files are the very files that sign-off read (both GDS, the
partition's LEF and its three Liberty views); the top's GDS is the ECO'd
top's (``6b28bd58...``).

``make pin-orders PIN_ORDER_RUN=R4`` wrote the three pin order tables from
the ECO'd top's final DEF. They differ from release 1.1's in their header
lines alone: every pin has the position, layer and track that it had.

``make check-handoff`` then compared the top's Liberty view with flat
timing of the same layout at SS, TT and FF, every input driven by a 20 ps
ramp, and passed. Worst differences of the view against flat, in ps (a
negative figure is the view's pessimism):

=======  =====  ===================  ===================  ===================
Group    Ports  Setup (SS/TT/FF)     Hold (SS/TT/FF)      Clock-to-out
=======  =====  ===================  ===================  ===================
probe    1,058  -0.4 / -0.4 / -0.5   -0.3 / -0.3 / -0.2   +0.0 / +0.4 / +0.5
build    130    -1.3 / -1.0 / -0.7   -1.2 / -1.0 / -1.2   -0.0 / +0.4 / +0.4
result   1,030  -1.0 / -1.0 / -1.0   -1.4 / -0.5 / -0.4   +1.0 / +1.0 / +1.0
apb      81     -0.2 / -0.1 / -0.1   -0.6 / -0.3 / -0.3   +0.2 / +0.1 / +0.1
scan     43     -1.1 / -0.8 / -0.7   -1.0 / -0.3 / -0.3   +1.1 / +0.8 / +0.7
=======  =====  ===================  ===================  ===================

The limit is 5 ps. The largest difference is 1.4 ps, of hold at
``result_rows[145]`` at SS, as in release 1.1. ``make check-handoff-cases``
on the same hand-off made each of its 12 bad inputs fail for its own
reason (figures of one corner compared at another, the arcs of
``result_valid`` made 10 ps slower and a missing view at each corner, no
input ramp, the partition's abstract held to M9 as its
supply layer, the partition's GDS given as the top's, and a hand-off file
that differs from its source).

Open
----

* Release 1.1's five target rows, each listed in ``signoff/pending`` with
  its best figure and cause (``hold_recovery.rst``), now with the ECO'd
  top's counts: the top's hold-buffer cells 4,684 against 4,178 (the ECO's
  hold repair added 158 and its sweep removed 37), the repair buffers 2,599
  and 5,787 against 2,493 and 5,701, and the inverters behind QN outputs
  2,214 and 7,046 against 2,190 and 6,825 (97 more in the copied cones).
* The register margin flat at SS, +83.8 ps, is 0.9 ps above its floor of
  +82.9 ps, on the path from JOIN into edge 13; the inverter behind the
  JOIN flop's QN output (``INVx1``, 116.3 ps) is where more would come
  from.
* The flat skew at SS, 99.1 ps, is 0.9 ps inside its limit, as in release
  1.1. At TT and FF it rose by 4.5 and 4.2 ps, and the trunk's taps now lie
  15.6 ps apart at SS against the plan's 10 ps, from new signal wires
  beside clock nets that kept their wiring. Trial E11, run after the
  release, held those wires wider while the router ran and gave the skew
  back (96.7 / 79.5 / 71.6 ps), but moved 3,542 start nets and missed the
  goal of rerouted nets (section Trial after the release).
* The shift mode's worst setup path, the crossing from ``command_join`` to
  the control's read data, has +205.4 ps at SS against release 1.1's
  worst shift path of +566.2 ps.
* 48 new cells were placed more than 12 rows from their start point, one
  82.7 um away, for want of free sites near their loads.
* The slowest slew is at an input of a new gate of the APB slave,
  ``eco_u_apb._291_/B2``, 262.4 ps at SS against the limit of 320 ps.

Not run
-------

* A chip-level LVS of the hand-off netlist with supply connections, and
  any DRC or LVS deck beyond what the sign-off command runs.
* A bump plan: the static drop rests on the assumed bumps of the
  specification's section Power.
* The flat clock report in the shift mode (the timer passes no clock edge
  through clock gates whose test enable is held at 1).
* The ECO's mutants run in ``make signoff``, not in CI, whose other steps
  already take about 17 minutes.
