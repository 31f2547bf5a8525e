Release 1.3
===========

Release 1.3 is a new base-layer layout of release 1.2's function, with
spare-cell clusters in both levels, so that the next change can be made in
the metal layers alone. Release 1.2's outer-join patch is folded into
``rtl/``, ``tb/`` and ``model/`` (commit 9197710, the locked files), and
both levels are laid out again from that RTL on release 1.2's outlines,
pins and pin orders. The spare cells, their placement rule and the spare
flops' leaves are given in the Mildura-SJP specification, section Spare
cells.

What changed
------------

==========================================  ==================================================
Change                                      Why
==========================================  ==================================================
Patch folded into ``rtl/``, ``tb/``,        main builds release 1.2's function; the ECO of
``model/``; ``sjp_top_outer`` and its       release 1.2 started from release 1.1's top,
ECO stages from release 1.1's top leave     which main no longer builds (release 1.2 builds
main                                        from its own commit 034a63e)
ECO stages generalized (``mk/eco.mk``,      kept for a later change: name, patch, registers
``flow/eco``)                               and start from make variables
Combine stage keeps its border, ports and   a metal-only change there can be proved against a
register names in synthesis                 fresh synthesis (finding 18)
Spare clusters inserted in the floorplan    a metal-only ECO needs cells (findings 15, 16, 19)
stage, sited by a trial placement with
repair
SRAM clock pins on ``BUFx8``; shallow       5 ps of clock margin at every corner (finding 17)
gated trees padded; trunk and branches at
double spacing and width
Partition ECO hold margin 9 ps              +3.1 ps at sign-off with 7 ps on the first spared
                                            layouts, against release 1.1's +3.6 ps
Dead buffers removed after each repair      repair left unloaded buffers that the census
                                            could not classify
Partition ``scan_en`` tree timed from the   a tighter partition tree cost 220 repair buffers;
edge, the top's haul to the partition pins  the haul is used in the shift mode alone
over two periods in the flow
Top sign-off runs the ``outer_join`` bench  the locked goal ``bench_outer_rows_per_cycle``
run
==========================================  ==================================================

Respin layouts
--------------

Each layout of the respin ran both levels from the new RTL to GDS (about 2
to 4 minutes with six threads), and the ones that decided something were
judged by the sign-off command's ``--only parasitics`` or
``--only parasitics,slack`` and the project's flat clock report on a copy
of the build. N1 also ran ``--only equiv,rtl,structure,design,coverage,mutants``
on both levels before any closure work: every check passed with the
clusters in place, so the spares are inserted as planned. The top's ``rtl``
check left five compare points (``u_combine.stage_count``) on 20,000
random cycles, as in releases 1.0 to 1.2.

=====  ==============================================  ====================  ======================================
Trial  What it changed                                 Flat skew SS/TT/FF    What it decided
=====  ==============================================  ====================  ======================================
N1     first clusters (partition 27, top 31), flops    97.0 / 86.4 / 79.4    spares pass every sign-off check; the
       on the level's clock before the tree                                  late end is the partitions' SRAM clock
                                                                             pins (556.6 ps), the early end shallow
                                                                             gated trees in the top (459.6 ps)
N2     SRAM clock pins on ``BUFx8``; shallow gated     82.2 / 61.5 / 61.9    the taps spread to 14.3 ps (partition
       trees padded at the gate                                              2's branch 28 ps against 16 ps)
N3     trunk and branches at double spacing and        63.2 / 56.7 / 55.1    taps within 7.7 ps, insertion 531.5 ps
       width from M5
N4-N6  clusters sited from a trial placement with      not run               a west-margin cell 144 um from a
       repair; every row of the top covered                                  cluster, then none beyond 27.8 um;
                                                                             the top's flow missed the scan_en haul
                                                                             by 79 ps (the partition's scan_en tree
                                                                             465 ps long)
N7     partition scan_en tree timed to a third of      78.9 / 65.4 / 58.9    sign-off +104.6 / +5.0 ps (partition),
       the period                                                            +86.6 / +6.7 ps (top), but 235 repair
                                                                             buffers on the partition's scan_en and
                                                                             13 top spare flops within 5 ps of the
                                                                             late end
N9     scan_en tree from the edge again, the top's     not run               partition repair 2,557; one east-margin
       haul to the partitions over two periods                               cell 76.9 um from a cluster
N10    clusters fit narrow row stretches               not run               an east-margin flop in a band's tree made
                                                                             its root 134 ps late (hold -108 ps in the
                                                                             flow)
N11-   spare flops hung on buffers of their own from   259.6 / 211.4 /       given up: the far clusters' flops came out
N14    a leaf's parent, climbing a level per repeater  185.5                 at 675 ps and 415 ps, sign-off setup
                                                                             -21.9 ps in N13
N15    partition ECO hold margin 7 to 9 ps             not run               N14's partition read +3.1 ps at sign-off
N16    spare flops back in the tree, moved onto a      not run               a margin flop again made band 2's root
       leaf by arrival                                                       late (691 ps)
N17    the top's clusters beyond the spine's trees     53.3 (SS)             first record attempt: two partition
       without flops                                                         spares 4.0 ps inside the early end, and
                                                                             the top's bench lacked the outer-join run
N19    leaf window 12 ps, moves up to 60 um            not run               second attempt: eight moved top spare
                                                                             flops over the clock slew limit at TT
N20    a second window of 24 ps, moves up to 40 um     not run               third attempt: ten moved top spare flops
                                                                             over the clock slew limit at TT
N22    the top's window 20 ps, moves up to 20 um       S13                   the release layout
=====  ==============================================  ====================  ======================================

Record run S14
--------------

``make signoff SIGNOFF_RECORD=1`` in a clean checkout of b6d6dcf with an
empty build folder and the locked limits beside it, 72 min 47 s on this
machine (CI ran beside it for its first 14 minutes): SIGNOFF PASS for
``sjp_partition`` (28 checks passed) and ``sjp_top`` (29 passed), and
every own check passed: floorplan and scan, flat timing in both modes at
SS, TT and FF, the clock report, the spare-cell report of both levels,
the worst paths, the targets (OPEN, with the five listed rows below), the
scan shift through every chain and the four-state simulation. Its GDS files
are bit for bit those of the development build of layout N22 (SHA-256
``4646d3ac...`` partition, ``ca01914c...`` top). Excerpts are in
``runs/signoff/`` (``sjp_partition.txt``, ``sjp_top.txt``,
``clock_report.txt``, ``flat_timing.txt``; release 1.2's as ``*_1.2.txt``).

==========================================  ======================  ======================
Figure                                      Release 1.2 (R4)        Release 1.3 (S14)
==========================================  ======================  ======================
Partition setup (SS) / hold (FF), sign-off  +145.2 / +3.6 ps        +123.5 / +6.8 ps
Top setup (SS) / hold (FF), sign-off        +47.5 / +6.5 ps         +63.5 / +6.0 ps
Flat, between functional registers (SS)     +83.8 ps                +112.5 ps
Flat, at the functional ports (SS)          +47.6 ps                +60.6 ps
Flat hold (FF)                              +5.5 ps                 +6.0 ps
Worst setup into edge 13, flat (SS)         +83.8 ps (from JOIN)    +117.5 ps (from JOIN)
Shift mode setup, top sign-off (SS)         +205.4 ps               +591.0 ps
Flat insertion / skew, SS                   553.9 / 99.1 ps         528.5 / 68.5 ps
Flat insertion / skew, TT                   429.8 / 85.9 ps         400.7 / 52.9 ps
Flat insertion / skew, FF                   361.9 / 80.0 ps         337.1 / 52.5 ps
Partition taps at SS                        268.6 to 284.2 ps       268.9 to 273.3 ps
Earliest / latest sink at SS                454.9 / 553.9 ps        460.0 / 528.5 ps
Hold-buffer cells, partition / top          1,769 / 4,684           1,232 / 4,687
Repair buffers, partition / top             2,599 / 5,787           2,558 / 5,765
Inverters behind QN, partition / top        2,214 / 7,046           2,247 / 7,516
Hold-buffer area, partition / top           2.6% / 5.0%             1.7% / 4.8%
SLVT share, partition / top                 1.4% / 2.4%             1.3% / 2.0%
Static IR drop, partition / top (worst)     0.85% / 1.16%           0.71% / 1.16%
Power, partition / whole block              56.6 / 243.0 mW         56.8 / 244.0 mW
Synthesized cells, top (ceiling 30,000)     28,728                  29,336
Die areas, channel                          36,230 / 182,914 um²,   the same
                                            10.26 um
Rates, random / JOIN = 0x7 / peak           4.885 / 4.832 / 8.000   4.885 / 4.832 / 8.000
Latency, conflict-free batch                15 cycles               15 cycles
Longest clk chain, shifts a load            1,973 / 2,037           1,983 / 2,047
==========================================  ======================  ======================

Spare cells are left out of every count above. The spare-cell report of
S14 gives 29 clusters and 493 spare cells in the partition (1.59% of its
other standard cells, largest distance 27.27 um) and 60 clusters and 956
spare cells in the top (2.33%, 27.61 um), 288 spare flops in the block
(58 in each partition copy and 56 in the top, two of them on ``pclk``);
release 1.2 had none. Every clk spare flop lies on an ungated leaf at
least 5 ps inside the flat spread at SS. The flat skew at SS, TT and FF
keeps at least 26 ps of the 100 ps limit, against the 5 ps that the plan
asked for.

Worse than release 1.2, spare cells aside:

* Top hold-buffer cells 4,687 against 4,684, and the limit of 4,178; the
  count moved from 3,060 to 6,684 over the respin's layouts with no change
  of the hold settings, and met the limit in two layouts whose spare flops
  failed other checks (``signoff/pending``).
* Inverters behind QN: the top's 7,516 against 7,046 come from the combine
  stage's kept border (7,940 synthesized against 7,336 without it, three
  forms of the border tried); the partition's 2,247 against 2,214 move with
  each layout (2,245 to 2,253).
* Power of the whole block 244.0 against 243.0 mW, and of the partition
  56.8 against 56.6 mW. The share of the spare flops' clock pins and of the
  top's gate padding was not separated.
* Partition setup +123.5 against +145.2 ps, and the top's hold +6.0 against
  +6.5 ps; both within their limits, and not rows of the targets table.

Combine-stage netlist trial
---------------------------

On the release layout, one free ``XOR2x1`` (``spare_c05_xor2_0``, 3.8 um
from the register) rewired in front of ``u_combine.stage_mask[3]`` was
proved EQUIVALENT to the resynthesized RTL change in 82 s, and the same
gate on bit 4 was refused (NOT-EQUIVALENT, 133 s). The combine stage can
take a metal-only ECO at a mask bit where one spare gate gives the change
in true polarity (record Combine-stage netlist trial).

Release run R5 and hand-off
---------------------------

``make signoff SIGNOFF_RELEASE=1`` ran in a clean checkout of c9c8dbc, the
commit of S14's record, with an empty build folder (run R5). Under the
release bars both levels gave SIGNOFF PASS (``sjp_partition`` 29 checks,
``sjp_top`` 30, the record check among them), with GDS files bit for bit
those of S14, and every own check passed as in S14 (flat timing, clock
report, spare-cell report, worst paths, targets OPEN with the five listed
rows, scan shift, four-state simulation), in 77 min 9 s.

``make handoff HANDOFF_RUN=S14`` on S14's build (32 files, manifest at
9845fa5, a clean tree whose design files are those of b6d6dcf) passed, and
``make pin-orders`` from S14's DEF changed the tables' headers alone.
``make check-handoff`` FAILED at SS on one port: the top's Liberty view
gives ``probe_valid``'s setup 6.9 ps away from flat timing, against the
check's 5 ps; TT and FF passed, and every other port group lay within
the limit. The cause was not looked into.

Not run or unchecked
--------------------

* The cause of the hand-off check's miss at ``probe_valid``.
* The pclk spare flops' arrivals: the flat clock report covers clk only.
* DRC on more samples of windows than the sign-off command's own.
* The rewired netlist of the trial was neither routed nor timed.
