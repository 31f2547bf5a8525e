Combine-stage netlist trial
===========================

The combine stage (``u_combine``, module ``sjp_s_combine``) registers the
lane mask, the count and the shift bits of every batch on QN-output scan
flops. In release 1.2 the hand-inserted gates in front of its prefix sum
left ``u_combine.stage_count`` undecided against a fresh synthesis, and a
metal-only fix there could not have been proved. Synthesis now keeps the
stage's border, ports and register names. This trial asks, before release
1.3 is taped out, whether a change at one mask bit, made by rewiring one
free spare gate in the routed top's netlist, is proved equal to the same
change made in the RTL and synthesized again. It is a trial: the RTL change
is not released.

The change
----------

=================  ============================================================
Item               Value
=================  ============================================================
Register           ``u_combine.stage_mask[3]`` (SDFHx1, QN output)
RTL change         ``stage_mask[3] <= mask[3] ~^ join_inner[3];`` after
                   ``stage_mask <= mask;`` (``eco/trials/combine_mask.patch``)
Spare gate         the free XOR2x1 nearest the register, by the placed DEF
Spare's inputs     A on the bit's old data net (``mask[3]``), B on the QN net
                   of ``u_control.join_inner[3]``
Spare's output     a new net to the register's D pin alone
=================  ============================================================

Note the polarity. Synthesis keeps every register in its own polarity, so
the flop stores ``mask[3]`` at D and its loads read the complement at QN.
At the D pin only ``mask[3]`` is at hand in true polarity, and the same net
also feeds the prefix sum and the count, so only the register's D pin may
move. Every other two-input gate of a cluster (NAND2, NOR2, AOI22, OAI22)
would store an inverted function of ``mask[3]``, which the loads would then
read inverted. The XOR2 keeps the polarity. Its second input comes from a
QN pin, so it sees ``~join_inner[3]``, and the RTL must say ``~^``, not ``^``.

``scripts/spare_rewire`` makes the edit on a copy of the netlist. It finds
the register and the source nets by name, takes the nearest spare of the
kind whose output is open and whose inputs are still on its cluster's tie
nets, and rewires only that spare's pins and the register's D pin, so that
it can be run again on the final layout.

How it runs
-----------

::

   make trial-combine
   make trial-combine-wrong

They take ``BUILD``, ``PD_CPUS`` and ``PD_THREADS`` as the flow does, and
read ``build/sjp_top/6_final.v`` and ``6_final.def`` unless
``TRIAL_NETLIST`` and ``TRIAL_DEF`` name others. The rules (tool include,
``tools/README.rst``) copy ``rtl/`` into the build folder, apply the patch,
synthesize it with the project's synthesis script and the top's settings
(29,348 cells, against 29,336 without the change), rewire the spare, take
``scan_out`` off both netlists and hold the partitions' scan inputs at 0
(``scripts/equiv_inputs``), and run the equivalence checker with
``scan_en`` held at 0, the new synthesis's stages as hints, a wall budget
of 1,800 s and four threads. ``trial-combine-wrong`` makes the same edit on
``stage_mask[4]`` against the same RTL and passes only when the checker
finds a difference.

Results
-------

Both variants were run on three successive builds of the top with spare
cells, the first two with 31 clusters and the third with 33. The third is
the latest layout.

======  ==========  ======================  =====================  ========
Build   Variant     Spare (distance)        Verdict                Time
======  ==========  ======================  =====================  ========
first   bit 3       ``spare_c25_xor2_0``    EQUIVALENT (exit 0)    46 s
                    (0.6 um)
first   bit 4       ``spare_c25_xor2_0``    NOT-EQUIVALENT         70 s
        (wrong)                             (exit 1), first at
                                            ``result_rows[128]``
second  bit 3       ``spare_c18_xor2_0``    EQUIVALENT (exit 0)    46 s
                    (2.2 um)
second  bit 4       ``spare_c18_xor2_0``    NOT-EQUIVALENT         67 s
        (wrong)     (3.2 um)                (exit 1), first at
                                            ``result_rows[101]``
third   bit 3       ``spare_c29_xor2_0``    EQUIVALENT (exit 0)    49 s
                    (15.2 um)
third   bit 4       ``spare_c29_xor2_0``    NOT-EQUIVALENT         65 s
        (wrong)     (15.8 um)               (exit 1), first at
                                            ``result_rows[0]``
======  ==========  ======================  =====================  ========

In the third build both the register (now an SDFHx2) and the clusters
stand elsewhere, and the nearest free XOR2 is 15.2 um from the register,
against 0.6 and 2.2 um before. That wire was not timed.

In the passing runs all 30,539 compare points of the new synthesis were
compared and none was left open. The pass holds with ``scan_en`` at 0 and
with glitches on clocks and resets not looked for. The checker's own lines
are in ``tools/README.rst``.

The first attempt paired the registers by name, as the release 1.2 ECO's
equivalence does. It ended INCONCLUSIVE (exit 2) after 17 s, because the
56 spare flops of the routed top have no partner in the new synthesis and
36 compare points that rest on them were not compared in full. Matching registers by behaviour, as the CI equivalence does, decided
the proof. The ECO's own equivalence before layout (``eco-equiv``) met the
same wall on the spared top and now matches registers the same way: the
same change taken through the ECO's netlist step on the third build, which
copies the bit's cone of 51 gates as new cells, ended INCONCLUSIVE (exit 2)
paired by name and EQUIVALENT (exit 0) in 24 s matched freely.

On the release layout
---------------------

The trial ran again on the top that the record run S13 signs off (the
development build at commit fae8eb0, the same layout as make rebuilds it
there, 60 clusters, 28 of them with flops), with ``make trial-combine
trial-combine-wrong`` on one core:

======  ==========  ======================  =====================  ========
Build   Variant     Spare (distance)        Verdict                Time
======  ==========  ======================  =====================  ========
S13     bit 3       ``spare_c05_xor2_0``    EQUIVALENT (exit 0)    82 s
                    (3.8 um)
S13     bit 4       ``spare_c05_xor2_0``    NOT-EQUIVALENT         133 s
        (wrong)     (7.4 um)                (exit 1)
======  ==========  ======================  =====================  ========

Verdict
-------

The combine stage can take a metal-only ECO at its mask bits where one
spare gate realizes the change in true polarity: the equivalence checker
decides it in under a minute against a fresh synthesis, and the same gate
on the wrong bit is refused. Nothing was undecided.

Not checked: the rewire exists only in the netlist, so it was neither
routed nor timed, and the sign-off command's equivalence and structure
checks were not run on the edited netlist. Only one bit and one gate kind
were tried, the count bits were not, and no variant with the wrong polarity
(``^`` in the RTL) was run.
