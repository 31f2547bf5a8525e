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
