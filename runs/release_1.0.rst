Release 1.0
===========

Release 1.0 is commit 93eef3b. Run R1 is ``make signoff SIGNOFF_RELEASE=1``
in a clean checkout of that commit with an empty build folder, and with the
locked limits beside the checkout, so that the lock check compared them.
``--release`` applies the release bars: nothing may stand in the pending
lists, and the figures must lie within 2% of the record that run S7 wrote
at eaf6269 (commit 93eef3b holds it). Between eaf6269 and 93eef3b only the
Makefile's refusal of a run that both records and releases, a tools note
and the record itself changed.

Verdicts
--------

::

   SIGNOFF PASS sjp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sjp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check ran at both levels (the report's ``not_run`` list is empty), and
``lock`` and ``record`` passed. The five checks that did not apply have
nothing to judge in this design: no frozen database, no antenna rules in
the kit, no committed view to rebuild, no hardened block inside the
partition, and no fault list. Both layouts are bit for bit those of S7
(GDS SHA-256 ``fdf41374...`` for the top, ``42d773cd...`` for the
partition), so every figure of S7 in ``runs/outline_48.rst`` holds for R1.

Own checks
----------

``make checks`` ran inside R1 and every check passed: the floorplan and
scan check of the top, flat timing in the func and shift modes at SS, TT
and FF, the clock report at each corner, the worst functional paths of
each level and flat, the targets (IR drop of both levels 1.87% of 3%), the
scan shift through the 4 chains of the partition and the 21 of the top,
and the four-state simulation. Their figures equal those of S7.

DRC samples
-----------

The sign-off command's DRC runs the flow's KLayout deck on a fifth of the
10 um windows of a die, drawn by a seed. The top was checked on three
samples of the same layout:

=======  ===================================  =======  ==========  ======================
Seed     Run                                  Windows  Violations  Markers of stock rules
=======  ===================================  =======  ==========  ======================
default  S7 and R1, in the full sign-off      378      0           562,804
2        ``signoff run --only drc --seed 2``  378      0           563,618
3        ``signoff run --only drc --seed 3``  378      0           557,634
=======  ===================================  =======  ==========  ======================

Seeds 2 and 3 ran on the layout of T12, whose GDS is the same file as that
of S7 and R1 (same SHA-256), each with its own output folder. ``make
signoff-drc-seeds`` repeats them on a build. The samples overlap, so the
three runs together checked at most 1,134 of the 1,890 windows. The
partition's DRC ran on its default sample only (76 of 380 windows).

Hand-off
--------

``make handoff HANDOFF_RUN=R1`` ran on the build of R1, in the same
checkout, and wrote 32 files (757 MB) with ``manifest.json``. A first call
was given another thread count for the router than the build had used. The
stage stamps hold that count, so make laid out both levels again before it
wrote the views, and the GDS of both came out bit for bit as R1's. The
hand-off was then made again with the build's own settings, which laid
both levels out once more in the build's own thread count, again bit for
bit, and the figures below come from that second hand-off. The manifest
records commit 93eef3b with a clean tree, both verdicts PASS with the
release bars, and the SHA-256 of each file. Six of the files are the very
files that sign-off read (both GDS, the partition's LEF and its three
Liberty views), and their hashes match the sign-off reports' inputs.

``make check-handoff`` then compared the top's Liberty view with flat
timing of the same layout, every input driven by a 20 ps ramp, and passed.
Worst differences of the view against flat, in ps:

=======  =====  ===========  ===========  ===================  ===========  ===========  ===================
Group    Ports  Setup (SS)   Hold (SS)    Clock-to-out (SS)    Setup (FF)   Hold (FF)    Clock-to-out (FF)
=======  =====  ===========  ===========  ===================  ===========  ===========  ===================
probe    1,058  -4.6         -0.9         -0.0                 -2.0         -0.8         +0.3
build    130    -0.5         -0.1         +0.5                 -0.4         -0.1         +0.4
result   1,030  -1.0         -1.0         +1.0                 -0.8         -0.8         +0.8
apb      81     -0.4         -2.0         +0.4                 -0.3         -1.4         +0.3
scan     43     -0.8         -1.3         +0.8                 -0.9         -0.3         +0.9
=======  =====  ===========  ===========  ===================  ===========  ===========  ===================

The limit is 5 ps. The largest, -4.6 ps of setup at ``probe_valid`` at SS,
is pessimistic. ``make check-handoff-cases`` on the same hand-off made each
bad input fail for its own reason: the arcs of ``result_valid`` made 10 ps
slower (a clock-to-output difference at the result group), a missing view,
no input ramp given, the partition's abstract held to M9 as its supply
layer, the partition's GDS given as the top's, and a hand-off file that
differs from its source.

The TT view was compared afterwards, on 2026-12-25, on the same hand-off
views of R1 and with the check of commit 8817762,
which compares SS, TT and FF. ``make check-handoff`` passed at all three
corners. SS and FF gave the figures of the table above again, and TT gave
those below, with the largest difference -2.7 ps of setup at
``probe_valid`` against the limit of 5 ps. ``make check-handoff-cases``
made the slower arc and the missing view fail at TT as at SS and FF, and
refused figures of one corner compared at another. This covers the TT
comparison listed under Not run.

=======  =====  ===========  ===========  ===================
Group    Ports  Setup (TT)   Hold (TT)    Clock-to-out (TT)
=======  =====  ===========  ===========  ===================
probe    1,058  -2.7         -0.9         +0.3
build    130    -0.4         -0.0         +0.4
result   1,030  -0.9         -0.6         +0.9
apb      81     -0.4         -1.6         +0.4
scan     43     -1.0         -0.4         +1.0
=======  =====  ===========  ===========  ===================

Not run
-------

* A chip-level LVS of the hand-off netlist with supply connections, and
  any DRC or LVS deck beyond what the sign-off command runs.
* At the time of the release, a comparison of the TT Liberty view with
  flat timing (the check covered SS and FF); run afterwards, see above.
* At the time of the release, the partition's DRC on other samples of
  windows; run afterwards on seeds 2 and 3 with no violation
  (``runs/drc_seeds.rst``).
* A bump plan: the static drop rests on the assumed bumps of the
  specification's section Power.
