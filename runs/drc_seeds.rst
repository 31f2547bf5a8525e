DRC on other samples of windows
===============================

The sign-off command's DRC runs the flow's KLayout deck on a sample of the
die's 10 um windows, 36 of them or a fifth, whichever is more, drawn by a
seed. The partition has 380 windows and the top 1,890, so a run checks 76
and 378 of them. A full sign-off run draws its sample with the default
seed. To check other parts of the same layout, run the DRC alone with
other seeds::

   make check-drc-seeds

This runs ``signoff run --only drc --seed N`` for each level in
``DRC_LEVELS`` (both by default) and each seed in ``DRC_SEEDS`` (2 and 3),
one run after the other, each into its own folder under
``$(BUILD)/drc_seeds``. It then writes ``summary.txt`` beside them with the
level, seed, windows, violations and time of every run, and fails if a run
failed or if its report can't be read. ``SIGNOFF_CPUS`` pins the runs and
``DRC_JOBS`` gives the command's core count.

The configurations read the layouts under ``build/``. To check the layouts
of another build, such as a release's, give its folder as ``DRC_LAYOUT``.
The runs then start from a tree of links to the checkout whose ``build/``
is that folder, and nothing is written into that build.

``make check-drc-seeds-cases``, which CI runs, holds the summary to small
reports in ``tests/cases/drc_seeds/``: two clean runs must pass, and a run
with two violations, a report without its count of windows, a missing
report and a report cut short must each fail.

Release 1.0
-----------

The partition of release 1.0 was checked on seeds 2 and 3 on 2026-12-25,
on CPUs 7 and 8 with the command's core count at 2::

   make check-drc-seeds DRC_LAYOUT=<build folder of R1> DRC_LEVELS=sjp_partition \
        SIGNOFF_CPUS=7-8 DRC_JOBS=2

Both runs read the GDS and DEF that R1 signed off (SHA-256 ``42d773cd...``
and ``bd4712d6...``), as their reports' input lists show, and both passed::

   PASS  drc          3 of 3 items passed, 1208 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 76 of the die's 380 windows; --seed draws others
           note: 42011 markers lie in 11 rules that stock blocks break too, and are not judged

   level          seed  windows      violations   drc s  wall s  gds
   sjp_partition     2  76 of 380             0    1208    1209  42d773cd
   sjp_partition     3  76 of 380             0    1136    1137  42d773cd
   check-drc-seeds: 2 passed, 0 failed

The two runs took 39 minutes together. The top's runs on seeds 2 and 3
were made earlier with ``signoff run --only drc`` on the layout of T12,
whose GDS is the same file as that of S7 and R1 (same SHA-256), while
other runs shared the build machine.

=============  =======  ================================  ============  ==========  =============  ===========
Level          Seed     Run                               Windows       Violations  Stock markers  Time
=============  =======  ================================  ============  ==========  =============  ===========
sjp_partition  default  R1, full sign-off                 76 of 380     0           37,445         within R1
sjp_partition  2        ``make check-drc-seeds``          76 of 380     0           42,011         1,208 s
sjp_partition  3        ``make check-drc-seeds``          76 of 380     0           41,115         1,136 s
sjp_top        default  R1, full sign-off                 378 of 1,890  0           562,804        within R1
sjp_top        2        ``signoff run --only drc``        378 of 1,890  0           563,618        4,596 s
sjp_top        3        ``signoff run --only drc``        378 of 1,890  0           557,634        3,659 s
=============  =======  ================================  ============  ==========  =============  ===========

Stock markers are the deck's markers in the 11 rules (15 at the top) that
stock ASAP7 blocks break too, which the command counts but does not judge.
The samples overlap, so the three runs of each level together checked at
most 228 of the partition's 380 windows and 1,134 of the top's 1,890.

Not checked: the windows outside these samples, and the inside of the
SRAM macros, which the deck takes as their LEF pins. The top's runs on
seeds 2 and 3 were not repeated with ``make check-drc-seeds``.

Release 1.1
-----------

Both levels of release 1.1's first release run R2, whose layouts are bit
for bit those of its release run R3, were checked on seeds 2 and 3
on 2026-12-26, from the working tree with R2's build folder given as
``DRC_LAYOUT``, on CPUs 7 to 14 with the command's core count at 8::

   make check-drc-seeds DRC_LAYOUT=<build folder of R2> SIGNOFF_CPUS=7-14 DRC_JOBS=8

Each run read the GDS that R2 and R3 signed off (SHA-256 ``6679dd72...``
for the partition, ``a72e10fe...`` for the top), and each passed with no
violation.
The figures and the default samples of R2 are in the run record Release
1.1 (``release_1.1.rst``, section DRC samples).
