Release 1.1
===========

Release 1.1 is commit 188b9a5. Run R3 is ``make signoff SIGNOFF_RELEASE=1``
in a clean checkout of that commit with an empty build folder, and with the
locked limits beside the checkout, so that the lock check compared them.
``--release`` applies the release bars: nothing may stand in the command's
pending lists, and the figures must lie within 2% of the record that run
S10 wrote at 11b23d7 (commit 4cddf61 holds it). Between 11b23d7 and 188b9a5
no file that the layouts or the sign-off read changed: what changed is the
record, its excerpts, the docs, the hand-off's scripts, reports and checks,
the hook with which the top's Liberty view is written, and the tools
notes. The RTL is that of the freeze at 35012f5, with ``PROBE_WINDOW`` at
12.

R3 is the second release run. The first, R2 at commit 1fe8cc8, signed off
the same layouts, but its hand-off failed ``make check-handoff`` at the APB
ports, because the layout tool wrote the top's Liberty view with gate
delays that the flat timing does not use. Section First release run R2
gives that run, the cause and the fix, which 188b9a5 carries.

R3 ran on this machine (15 cores, 48 GiB) from 03:28 to 04:32 UTC on
2026-12-26, 63 min 50 s of wall time: both layouts in 3 minutes, the
partition's sign-off run in 8 minutes (469 s), the top's in 25 (1,511 s)
and the project's own checks in 28. It shared the machine with a report of
the hand-off's timers on one core for 7 minutes, and its own checks with
``make handoff`` on four cores for their last 10 minutes.

Verdicts
--------

::

   SIGNOFF PASS sjp_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sjp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check ran at both levels (the ``not_run`` list of each report is
empty, and each report says ``release: true``), and ``lock`` and
``record`` passed. The five checks that did not apply have nothing to judge
in this design: no frozen database, no antenna rules in the kit, no
committed view to rebuild, no hardened block inside the partition, and no
fault list. Both layouts are bit for bit those of S10 and R2 (GDS
SHA-256 ``a72e10fe...`` for the top, ``6679dd72...`` for the partition,
which is also that of S9). Excerpts of both reports, of the flat timing
and of the clock report are in ``runs/signoff/``.

=========================================  ======================  ======================
Figure                                     Release 1.0 (S7, R1)    Release 1.1 (R3)
=========================================  ======================  ======================
Partition setup (SS) / hold (FF)           +31.7 / +9.4 ps         +145.2 / +3.6 ps
Top setup (SS) / hold (FF)                 +5.4 / +4.9 ps          +37.4 / +7.0 ps
Flat setup, func, SS / TT / FF (ps)        +5.2 / +121.1 / +185.2  +41.3 / +157.5 / +195.8
Flat hold, func, SS / TT / FF (ps)         +17.5 / +15.5 / +4.9    +17.2 / +12.6 / +5.5
Flat, between functional registers (SS)    +97.9 ps                +92.9 ps
Flat, at the functional ports (SS)         +44.1 ps                +41.3 ps
Flat insertion / skew, SS                  546.0 / 82.1 ps         555.1 / 99.1 ps
Flat insertion / skew, TT                  426.5 / 76.1 ps         426.3 / 81.4 ps
Flat insertion / skew, FF                  358.6 / 72.0 ps         358.6 / 75.8 ps
Static IR drop, partition + top, VDD       0.56% + 1.30%           0.85% + 1.16%
Static IR drop, partition + top, VSS       0.58% + 1.28%           0.74% + 1.09%
Power, partition / whole block (TT)        56.8 / 244.0 mW         56.6 / 242.9 mW
Die, partition                             36,636.6 um²            36,229.6 um²
Die, top                                   184,692.0 um²           182,914.4 um²
Hold-buffer cells, partition / top         5,744 / 8,356           1,769 / 4,563
Repair buffers, partition / top            2,493 / 5,701           2,599 / 5,766
Inverters behind QN, partition / top       2,190 / 6,825           2,214 / 6,949
Cells as placed, block                     185,685                 166,529
Longest ``clk`` scan chain, shifts a load  3,424 / 3,488           1,969 / 2,033
=========================================  ======================  ======================

Own checks
----------

``make checks`` ran inside R3 and every check passed: the floorplan and
scan check of the top (20 ``clk`` chains of 1,968 to 1,969 flops, within
5% of their mean of 1,968.3), flat timing in the func and shift modes at
SS, TT and FF, the clock report at each corner, the worst functional paths
of each level and flat, the targets, the scan shift through the 4 chains of
the partition (1,669 shifts) and the 21 of the top (2,033 shifts), and the
four-state simulation. The targets check ended ``OPEN (5 listed
misses)``: every row passed but the five listed in ``signoff/pending``,
which it reports open with their reasons (section Open below). Its passing
rows: SLVT 1.4% and 1.6% of the cells, hold buffers 2.6% and 4.9% of the
cell area, the partition's hold-buffer cells 1,769 against 2,872,
utilization 47.2%, channels 10.26 um, supplies on their layers, and IR drop
of both levels 2.00% of 3%.

Shift-mode flat timing: setup +566.2 / +676.5 / +737.6 ps and hold +17.2 /
+14.6 / +7.4 ps at SS / TT / FF.

DRC samples
-----------

The sign-off command's DRC runs the flow's KLayout deck on a fifth of the
10 um windows of a die, drawn by a seed. Besides the default sample of the
full sign-off run, ``make signoff-drc-seeds`` ran both levels of R2, the
same layouts as R3's, on seeds 2 and 3, from the working tree with the
build of R2 given as ``DRC_LAYOUT``, while R2's hand-off was being
written, on 8 of the cores::

   make check-drc-seeds DRC_LAYOUT=<build folder of R2> SIGNOFF_CPUS=7-14 DRC_JOBS=8

Each run read the GDS that R2 and R3 signed off (SHA-256 ``a72e10fe...``
for the top, ``6679dd72...`` for the partition), and ``check-drc-seeds``
ended with ``4 passed, 0 failed``.

=============  =======  ============  ==========  =============  ========
Level          Seed     Windows       Violations  Stock markers  Time
=============  =======  ============  ==========  =============  ========
sjp_partition  default  76 of 380     0           39,704         398 s
sjp_partition  2        76 of 380     0           44,141         350 s
sjp_partition  3        76 of 380     0           42,009         328 s
sjp_top        default  378 of 1,890  0           554,351        1,511 s
sjp_top        2        378 of 1,890  0           556,882        2,016 s
sjp_top        3        378 of 1,890  0           556,315        1,892 s
=============  =======  ============  ==========  =============  ========

The stock markers lie in the rules that the kit's own blocks break too,
which the command does not judge. The default samples are R3's (R2's drew
the same windows, with the same markers). Their times are those from the
start of each full sign-off run to the end of its DRC, with the other
checks running beside it. The samples overlap, so the three runs of a
level checked at most 228 of the partition's 380 windows and 1,134 of the
top's 1,890.

Hand-off
--------

``make handoff HANDOFF_RUN=R3`` ran on the build of R3, in the same
checkout and with the build's own thread count, so that make laid out
nothing again (no stage stamp changed). It wrote 32 files (745 MB) with
``manifest.json``, which records commit 188b9a5 with a clean tree, both
verdicts PASS with the release bars and ``not_run`` empty, and the SHA-256
of each file. Six of the files are the very files that sign-off read (both
GDS, the partition's LEF and its three Liberty views). The top's Liberty
views were written with the inputs of a gate that carry one signal timed
one by one (section First release run R2).

``make pin-orders PIN_ORDER_RUN=R3`` wrote the three pin order tables from
R3's DEF. They differ from those of S9 in their header lines alone: every
pin has the position, layer and track that it had.

``make check-handoff`` then compared the top's Liberty view with flat
timing of the same layout at SS, TT and FF, every input driven by a 20 ps
ramp, and passed. Worst differences of the view against flat, in ps (a
negative figure is the view's pessimism):

=======  =====  ===================  ===================  ===================
Group    Ports  Setup (SS/TT/FF)     Hold (SS/TT/FF)      Clock-to-out
=======  =====  ===================  ===================  ===================
probe    1,058  -0.3 / -0.4 / -0.5   -0.3 / -0.3 / -0.2   +0.0 / +0.4 / +0.5
build    130    -1.2 / -1.0 / -0.7   -1.1 / -1.0 / -1.2   -0.0 / +0.3 / +0.4
result   1,030  -1.1 / -1.0 / -0.8   -1.4 / -0.5 / -0.4   +1.1 / +1.0 / +0.8
apb      81     -0.2 / -0.1 / -0.2   -1.4 / -1.0 / -0.8   +0.2 / +0.1 / +0.2
scan     43     -0.9 / -0.8 / -0.7   -0.9 / -0.2 / -0.3   +0.9 / +0.8 / +0.7
=======  =====  ===================  ===================  ===================

The limit is 5 ps. The largest difference is 1.4 ps, of hold at
``result_rows[145]`` and at ``apb_prdata[18]`` at SS. Against R2's view,
the APB group moved from -9.1 to -0.2 ps of setup and from -10.9 to -1.4
ps of hold at SS, and the probe group's setup from -2.8 to -0.3 ps; the
other groups kept their figures.

``make check-handoff-cases`` on the same hand-off made each bad input fail
for its own reason: the arcs of ``result_valid`` made 10 ps slower at SS,
TT and FF, a missing view at each corner, figures of one corner compared
at another, no input ramp, the partition's abstract held to M9 as its
supply layer, the partition's GDS given as the top's, and a hand-off file
that differs from its source.

First release run R2
--------------------

``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit 1fe8cc8
(run R2), from 00:29 to 01:39 UTC on 2026-12-26, alone on this machine (69
min 46 s), gave the verdicts of R3 above with the same figures and layouts,
and every own check passed as in R3. Between 11b23d7 and 1fe8cc8 only the
record, its excerpts and pictures, the README and the run record
``hold_recovery.rst`` had changed.

``make handoff HANDOFF_RUN=R2`` ran on the build of R2, in the same
checkout and with the build's own thread count, so that make laid out
nothing again. A first call was stopped after it had written the GDS of
both levels and the top's LEF, to move it onto other cores; the second call
wrote the rest. The hand-off holds 32 files (745 MB) with
``manifest.json``, which records commit 1fe8cc8 with a clean tree, both
verdicts PASS with the release bars and ``not_run`` empty, and the SHA-256
of each file. Six of the files are the very files that sign-off read (both
GDS, the partition's LEF and its three Liberty views).

``make check-handoff`` then compared the top's Liberty view with flat
timing of the same layout at SS, TT and FF, every input driven by a 20 ps
ramp, and **failed** at the APB group. Worst differences of the view against
flat, in ps (a negative figure is the view's pessimism):

=======  =====  ===================  ===================  ===================
Group    Ports  Setup (SS/TT/FF)     Hold (SS/TT/FF)      Clock-to-out
=======  =====  ===================  ===================  ===================
probe    1,058  -2.8 / -1.9 / -1.9   -0.3 / -0.3 / -0.2   +0.0 / +0.4 / +0.5
build    130    -1.2 / -1.0 / -0.7   -1.1 / -1.0 / -1.2   -0.0 / +0.3 / +0.4
result   1,030  -1.1 / -1.0 / -0.8   -1.4 / -0.5 / -0.4   +1.1 / +1.0 / +0.8
apb      81     -9.1 / -6.7 / -5.6   -10.9 / -8.0 / -6.2  +0.2 / +0.1 / +0.2
scan     43     -0.9 / -0.8 / -0.7   -0.9 / -0.2 / -0.3   +0.9 / +0.8 / +0.7
=======  =====  ===================  ===================  ===================

The limit is 5 ps. The same ten APB ports miss it at every corner: setup at
``apb_paddr[5]`` to ``[11]`` and ``apb_psel``, and hold at
``apb_pwdata[9]`` and ``[15]``. At each of them the view is the
pessimistic side: it asks an input to arrive earlier for setup, or to stay
later for hold, than flat timing does. Release 1.0's view was within 2.0 ps
at the APB group.

The cause lies in the two timers, not in the model's abstraction. The
layout tool writes the view from its own timing of both netlists, and
``make handoff-timers``, added after R2, times the paths from named ports
in the layout tool and in the flat timer, each reading both netlists, the
joined parasitics and the view's constraints with the same 20 ps ramps. On
R2's hand-off at SS the two timers report the same paths, with the same
gate delays within 1 ps but for three gates::

   apb_pwdata[15] min fall: slack 87.74 (flat timer) against 76.74 (layout tool), -11.00 ps
     u_apb._401_/Y (AO32x1_ASAP7_75t_L): 31.80 against 21.26 ps, -10.54
   apb_pwdata[9] min fall: slack 75.07 (flat timer) against 64.58 (layout tool), -10.49 ps
     u_apb._389_/Y (AO32x1_ASAP7_75t_L): 28.72 against 18.59 ps, -10.13
   apb_paddr[8] max rise: slack 4385.84 (flat timer) against 4376.81 (layout tool), -9.03 ps
     u_apb._270_/Y (AO331x1_ASAP7_75t_L): 54.89 against 63.80 ps, +8.91
   apb_psel max fall: slack 4543.20 (flat timer) against 4534.16 (layout tool), -9.04 ps
     u_apb._270_/Y (AO331x1_ASAP7_75t_L): 54.89 against 63.80 ps, +8.91

The layout tool gives these gates less delay on min paths and more on max
paths, and their differences equal the check's misses within 0.1 ps. Each
of these gates takes one signal on two of its inputs (``u_apb._401_`` has
``A2`` and ``A3`` on the same net), and the layout tool's delay report for
such an arc (``report_dcalc``) adds a term for inputs that switch
together, which the flat timer's report does not have. On the other
paths that ``make handoff-timers`` timed, the slacks differ by at most 4.4
ps, through the same three gates, and ``apb_pwdata[14]``, whose paths take
none of them, agrees within 0.5 ps. The same target also times the paths
in the sign-off command's timer (OpenROAD), which gives all 20 paths the
flat timer's slack and no gate more than 1 ps apart. The view of R2 thus
held the layout tool's delays on these paths, more pessimistic than
sign-off's by up to 10.9 ps at SS, 8.0 at TT and 6.2 at FF, against APB
budgets of 5 ns.

Since sign-off and the project's flat timing leave that term out, ``make
handoff-timers-hold``, added after R2, also reads the worst hold of the
whole block flat in the func mode with the layout tool's timer and the flat
timer, on the same sign-off parasitics and the functional constraints. The layout tool's timer
gives +6.06 ps at FF and +17.15 ps at SS, the flat timer +5.47 and +17.18
ps (the figures of R2's flat timing), so the inputs that switch together
leave the block's hold met.

The fix: the sign-off command and the flat timing are the timing that the
block is signed off with, so the view should hold their delays. The layout
tool has a setting for it (``tools/README.rst``): the hook
``tools/hooks/handoff/timing_model.tcl``, which the hand-off reads before
it writes the top's Liberty view (commits a243961 and ed39b7f), times the
inputs that carry one signal one by one. The layout stages do not read that
hook. With it, ``make check-handoff`` with the files of commit ed39b7f on
R2's layouts passed at SS, TT and FF, every port group within 1.4 ps. The
check itself was not changed. Release 1.1 is the commit after, 188b9a5,
whose pending list no longer holds the row that listed this miss; its
release run R3 and hand-off are above.


Open
----

* Five target rows, each listed in ``signoff/pending`` with its best figure
  and cause after at least three attempts (``hold_recovery.rst``): the
  top's hold-buffer cells, 4,563 against 4,178 (half of release 1.0's);
  the repair buffers, 2,599 and 5,766 against release 1.0's 2,493 and
  5,701; the inverters behind QN outputs, 2,214 and 6,949 against 2,190
  and 6,825.
* The flat skew at SS, 99.1 ps, is 0.9 ps inside its limit of 100 ps.
* The functional margins are kept: between registers +92.9 ps flat at SS
  (release 1.0: +97.9 ps), at the ports +41.3 ps (1.0: +44.1 ps), both
  within the 10 ps that release 1.1 may give away, but 5.0 and 2.8 ps
  below 1.0's.

Not run
-------

* A chip-level LVS of the hand-off netlist with supply connections, and
  any DRC or LVS deck beyond what the sign-off command runs.
* A bump plan: the static drop rests on the assumed bumps of the
  specification's section Power.
* The flat clock report in the shift mode (the timer passes no clock edge
  through clock gates whose test enable is held at 1).
