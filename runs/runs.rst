Runs
====

Every layout run that decided something is listed below, the latest of
each level last. Setup and hold are in the functional mode, each corner
timed alone on parasitics extracted from the routed layout (the sign-off
command's figures where a sign-off run is named, else the flow's own
``make BLOCK-judge-6_final``). Setup is the worst at SS and hold the worst
at either corner, in ps. Overflow is that of the global route, and DRC the
router's violations left after detailed routing and the ECO. Area is the
standard-cell area without fill, with the share of it taken by hold buffers.
Every SRAM timing figure rests on a typical-only view and is an estimate.

=====  =============  ============  =======  ========  =====================  ========  ===  ====================  =====================================
Run    Level          Stage         WNS      TNS       Hold                   Overflow  DRC  Area (um2, hold)      Record
=====  =============  ============  =======  ========  =====================  ========  ===  ====================  =====================================
P1     sjp_partition  routed, GDS   +94.3    0         -12.0 (FF)             0         0    5,374 (3.6%)          ``sjp_partition_first_layout.rst``,
                                                                                                                   ``sjp_partition_two_corners.rst``
P2     sjp_partition  routed, GDS   +104.3   0         +8.3 (FF)              0         0    5,674 (8.3%)          ``sjp_partition_two_corners.rst``
P3     sjp_partition  signed off    +106.3   0         +6.2 (FF)              0         0    5,578 (6.6%)          ``sjp_top_first_layout.rst``
                      but record
T1     sjp_top        global route  -40.7    -311.0    +4.7 (FF)              0         n/a  n/a                   ``sjp_top_first_layout.rst``
T2     sjp_top        routed, GDS   -47.8    -173.0    +5.5 (FF)              0         0    9,146 (18.6%)         ``sjp_top_first_layout.rst``
T3     sjp_top        routed, GDS   -0.5     -0.5      +9.8 (FF)              0         0    8,403 (13.7%)         ``sjp_top_first_layout.rst``
T4     sjp_top        routed, GDS   -2.6     -2.6      +9.0 (FF)              0         0    8,216 (11.5%)         ``sjp_top_first_layout.rst``
T5     sjp_top        routed, GDS   +12.9    0         +3.9 (FF)              0         0    8,211 (11.1%)         ``sjp_top_first_layout.rst``
T6     sjp_top        routed, GDS   -101.2   -2,954.3  +3.5 (FF)              0         0    7,837 (8.8%)          ``sjp_top_first_layout.rst``
P4     sjp_partition  signed off    +63.6    0         +4.6 (FF)              0         0    5,590 (7.1%)          ``first_signoff.rst`` (S2)
T7     sjp_top        routed, GDS   +53.7    0         +6.2 (FF)              0         0    7,704 (8.1%)          ``first_signoff.rst`` (S3)
T8     sjp_top        routed, GDS   n/a      n/a       -3.2 (TT)              0         144  7,728 (8.3%)          ``top_signoff.rst`` (S4)
T9     sjp_top        signed off    +48.6    0         +5.7 (FF)              0         144  7,743 (8.5%)          ``top_signoff.rst`` (S5)
P5     sjp_partition  signed off    +63.6    0         +4.6 (FF)              0         0    5,590 (7.1%)          ``top_signoff.rst`` (S6)
T10    sjp_top        signed off    +9.1     0         +5.8 (FF)              0         0    7,770 (8.7%)          ``top_signoff.rst`` (S6)
P6     sjp_partition  routed, GDS   +38.7    0         +12.0 (FF)             0         0    5,631 (8.0%)          ``outline_48.rst``
T11    sjp_top        routed, GDS   +16.1    0         +10.1 (FF)             0         0    8,307 (14.2%)         ``outline_48.rst``
P7     sjp_partition  routed, GDS   +31.7    0         +9.4 (FF)              0         0    5,646 (8.1%)          ``outline_48.rst``
T12    sjp_top        routed, GDS   +5.4     0         +4.9 (FF)              0         0    7,782 (8.8%)          ``outline_48.rst``
P8     sjp_partition  signed off    +31.7    0         +9.4 (FF)              0         0    5,646 (8.1%)          ``outline_48.rst`` (S7)
T13    sjp_top        signed off    +5.4     0         +4.9 (FF)              0         0    7,782 (8.8%)          ``outline_48.rst`` (S7)
P13    sjp_partition  routed, GDS   +120.0   0         +6.0 (FF)              0         0    5,387 (2.3%)          ``hold_recovery.rst``
T18    sjp_top        routed, GDS   +78.2    0         +8.2 (FF)              0         0    7,629 (4.3%)          ``hold_recovery.rst``
P14    sjp_partition  routed, GDS   +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``hold_recovery.rst``
T23    sjp_top        routed, GDS   +13.5    0         +4.1 (FF)              0         0    7,436 (4.4%)          ``hold_recovery.rst``
T26    sjp_top        routed, GDS   +17.1    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``hold_recovery.rst``
P15    sjp_partition  signed off    +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``hold_recovery.rst`` (S9)
T27    sjp_top        signed off    +17.1    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``hold_recovery.rst`` (S9)
T28    sjp_top        routed, GDS   +37.4    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``hold_recovery.rst``
P16    sjp_partition  signed off    +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``hold_recovery.rst`` (S10)
T29    sjp_top        signed off    +37.4    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``hold_recovery.rst`` (S10)
P17    sjp_partition  released      +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``release_1.1.rst`` (R2)
T30    sjp_top        released      +37.4    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``release_1.1.rst`` (R2)
P18    sjp_partition  released      +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``release_1.1.rst`` (R3)
T31    sjp_top        released      +37.4    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``release_1.1.rst`` (R3)
E1     sjp_top_outer  ECO, GDS      +24.9    0         +5.4 (FF)              0         0    n/a                   ``release_1.2.rst``
E4     sjp_top_outer  ECO, GDS      +46.6    0         +3.0 (FF)              0         0    n/a                   ``release_1.2.rst``
E5     sjp_top_outer  ECO, GDS      +48.6    0         -2.7 (FF)              0         0    n/a                   ``release_1.2.rst``
E7     sjp_top_outer  ECO, GDS      +35.5    0         +6.4 (FF)              0         0    n/a                   ``release_1.2.rst``
E8     sjp_top_outer  ECO, GDS      +48.2    0         +6.5 (FF)              0         0    7,501 (5.0%)          ``release_1.2.rst``
P19    sjp_partition  signed off    +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``release_1.2.rst`` (S12)
T32    sjp_top        signed off    +37.4    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``release_1.2.rst`` (S12)
E9     sjp_top_outer  signed off    +47.5    0         +6.5 (FF)              0         0    7,501 (5.0%)          ``release_1.2.rst`` (S12)
P20    sjp_partition  released      +145.2   0         +3.6 (FF)              0         0    5,338 (2.6%)          ``release_1.2.rst`` (R4)
T33    sjp_top        released      +37.4    0         +7.0 (FF)              0         0    7,481 (4.9%)          ``release_1.2.rst`` (R4)
E10    sjp_top_outer  released      +47.5    0         +6.5 (FF)              0         0    7,501 (5.0%)          ``release_1.2.rst`` (R4)
E11    sjp_top_outer  ECO, GDS      +38.9    0         +8.2 (FF)              0         0    n/a                   ``release_1.2.rst``
N3     sjp_top        routed, GDS   (flow)   0         (flow)                 0         0    n/a                   ``release_1.3.rst``
N7     sjp_top        routed, GDS   +86.6    0         +6.7 (FF)              0         0    n/a                   ``release_1.3.rst``
N13    sjp_top        routed, GDS   -21.9    n/a       n/a                    0         0    n/a                   ``release_1.3.rst``
P21    sjp_partition  signed off    +123.5   0         +6.8 (FF)              0         0    5,293 (1.7%)          ``release_1.3.rst`` (S14)
T34    sjp_top        signed off    +63.5    0         +6.0 (FF)              0         0    7,498 (4.8%)          ``release_1.3.rst`` (S14)
L1     sjp_top        routed, GDS   +79.5    0         +6.7 (FF)              0         0    n/a                   ``release_1.4.rst``
L2     sjp_top        routed, GDS   +82.1    0         +7.7 (FF)              0         0    n/a                   ``release_1.4.rst``
P22    sjp_partition  signed off    +123.5   0         +6.8 (FF)              0         0    5,293 (1.7%)          ``release_1.4.rst`` (S16)
T35    sjp_top        signed off    +82.1    0         +7.7 (FF)              0         0    7,436 (4.1%)          ``release_1.4.rst`` (S16)
P23    sjp_partition  released      +123.5   0         +6.8 (FF)              0         0    5,293 (1.7%)          ``release_1.4.rst`` (R6)
T36    sjp_top        released      +82.1    0         +7.7 (FF)              0         0    7,436 (4.1%)          ``release_1.4.rst`` (R6)
=====  =============  ============  =======  ========  =====================  ========  ===  ====================  =====================================

P1 and P2 were timed by ``signoff run signoff/sjp_partition.toml --only
timing,layout,logic``, the other rows by the flow. P3 then passed every
check of the partition's full sign-off run but ``record``, which has no
row in ``runs/signoff.csv`` yet. Every failing top path
of T1 to T6 is a scan port of a north partition, or a top chain's end, timed
against the 941 ps clock in the functional mode, and T3 to T6 fail on no
other path.

P4 and T7 are the sign-off command's own figures from ``make signoff``.
P4 passed every check. T7 passed every check but the static IR drop,
2.12% on VDD against the top's 1.5%.

T8 and T9 carry the top's grid with M7 and M8 at a 5.4 um pitch. T8 was
stopped after its hold miss at TT and FF on an input port, and its setup
was not read. T9 passed every sign-off check, but the router had left 144
spacing violations on its 2 um M8 straps, which the sign-off deck does not
report. P5 and T10 are ``make signoff`` at commit 51ffa40, with M8 at
1.7 um, and both passed every check. From T8 on, 21 to 26 gcell edges of
the global route exceed the adjusted capacity, all with free tracks, and
no overflow is left.

P6 to T12 are the first layouts on the 48% outline (commit cb98638 and
its first trial). P6 and T11 are the flow's figures. T11 missed the hold
buffer target with 14.2%, because the partition's clock tree of P6 had
grown by two levels. P7 and T12 were judged by full sign-off runs of the
command outside ``make signoff``, which passed every check but the record
of the moved figures and the pending row of the partition's area goal.
P8 and T13 are ``make signoff SIGNOFF_RECORD=1`` at commit eaf6269
(run S7), whose layouts are bit for bit those of P7 and T12 (same GDS
SHA-256). In T12 and T13, 30 gcell edges of the top's global route exceed
the adjusted capacity by 31 tracks in all, every one with free tracks, and
no overflow is left.

P9 to T23 are the trials of the hold, buffer and scan-chain recovery on the
frozen RTL (record ``hold_recovery.rst``), with the kit's delay cells in
hold repair, hold margins by class of path, and from T15 on the top's
balanced scan chains; the trials between them are listed in that record.
Setup and hold of P13 to T23 are the sign-off command's ``--only slack``
runs on those layouts. T23's worst setup is a scan output of a spine chain
in the func mode; its worst functional paths were not read. In T18 and
T23, 9 to 30 gcell edges of the top's global route exceed the adjusted
capacity, every one with free tracks, and no overflow is left.

Run S8 (``make signoff SIGNOFF_RECORD=1`` at commit 4ec7586, layouts of
P14 and T23) passed the partition and failed the top's crossings,
equivalence, rtl and IR checks, and its flat timing missed hold by 0.6 ps;
T24 to T26 are the top's fixes. P15 and T27 are ``make signoff
SIGNOFF_RECORD=1`` at commit 61c5ec8 (run S9), bit for bit the layouts of
P14 and T26, with every check passing.

T28 is the top of S9 with ``result_ready`` left out of the larger input
margin of the ECO; its setup and hold are the sign-off command's ``--only
slack`` figures. P16 and T29 are ``make signoff SIGNOFF_RECORD=1`` at
commit 11b23d7 (run S10), bit for bit the layouts of P14 and T28. P17 and
T30 are the first release run R2 of release 1.1, ``make signoff
SIGNOFF_RELEASE=1`` in a clean checkout of commit 1fe8cc8, and P18 and T31
its release run R3 at commit 188b9a5, both bit for bit the layouts of S10
(same GDS SHA-256).

E1 to E8 are trials of release 1.2's outer-join ECO on the routed top of
release 1.1 (T31's layout as make rebuilds it), each from that database to
GDS, with the sign-off command's ``--only slack`` figures. E2, E3 and E6
were judged by the flow's timing alone. E5 missed hold at a new scan hop
onto a gated leaf; E8 is the ECO of release 1.2. The record run S11 of
that ECO failed the parasitics check at the new flops, whose names the
netlist and the parasitics spelt differently. With the names mended (same GDS), the record run S12,
``make signoff SIGNOFF_RECORD=1`` in a clean checkout of 440d3b6, signed
off all three configurations (P19, T32, E9), and the release run R4,
``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of 034a63e, did so
under the release bars with the same layouts (P20, T33, E10;
``release_1.2.rst``). The partition's and release 1.1's top's rows are
release 1.1's layouts as make rebuilds them, the start of the ECO.

E11, after the release, is a trial of the ECO with its held clock wires
widened by a keep-out while the router runs (``ECO_CLOCK_KEEPOUT=1``),
timed by ``--only parasitics,slack,routing,frozen,electrical``; it gave
the clock skew back but moved 3,542 start nets, beyond the ECO's goal of
rerouted nets.

N1 to N22 are the layouts of release 1.3's respin with spare cells, both
levels from the folded RTL, listed with what each decided in
``release_1.3.rst``. Three record attempts at 8845df4, 4d8491f and fae8eb0
failed (a partition spare flop 4.0 ps inside the flat spread's early end
and the top's bench without the outer-join run; then moved top spare
flops over the clock slew limit at TT, twice). The record run S13 at
1fc21c6 then failed the partition's mutant check because the sign-off
command could not start its own bench script ("Text file busy"), and was
stopped; S14 at b6d6dcf, which changes documents alone, followed and
signed off both levels (P21, T34). N3, N7 and N13 are respin layouts
judged by ``--only parasitics`` or ``--only parasitics,slack`` on a copy of
the build (N3 by the flat clock report alone).

L1 and L2 are the top's layouts of release 1.4 from the mended control,
judged by ``--only parasitics,slack`` and the project's clock report,
spare-cell report and worst paths on a copy of the build; the partition is
release 1.3's layout (P21), rebuilt bit for bit. The record run S15 at
535f3dd built the same GDS files as L2 and signed off both levels, but its
targets check failed on a row listed open that passed; S16 at f6f197d,
with that row off the list, signed off both levels and passed every own
check (P22, T35). The release run R6 at 0ac59a1 did so under the release
bars with the same layouts (P23, T36).
