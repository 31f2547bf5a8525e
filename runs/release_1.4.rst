Release 1.4
===========

Release 1.4 mends the APB reset crossing of release 1.3. A SEED or JOIN
write that waits for the batches in flight is now dropped when ``presetn``
cuts its access, so it can no longer complete the next access with its own
acknowledge. The partition is release 1.3's, bit for bit, and the top is
laid out again from the mended RTL on release 1.3's outline, pins, pin
orders and spare-cell rule. Release 1.3 was never released, because its
hand-off check failed, so no masks hold its layout, and a new layout costs
no more than a metal-only change on its spare cells.

The fault
---------

``sjp_s_control`` set ``seed_hold`` when it took a SEED or JOIN write and
cleared it only when it applied the write (``seed_apply``) or on
``rst_n``. With batches held in flight by ``result_ready`` at 0, a write
cut by ``presetn`` therefore stayed in the control. When the batches
drained, the control applied the old write and raised ``acknowledge``,
which then followed the synchronized request. The APB slave had seen the
acknowledge low during the wait, raised the next access's request, and
completed that access on the old write's acknowledge
(``core_done = request & acknowledge_sync``), while the control never took
the new request, since ``take`` needs ``seed_hold`` and ``acknowledge``
low.

At the ports, the access that followed the cut write completed with
``apb_pready`` 1 and ``apb_pslverr`` 0 and was lost: a later SEED or JOIN
write left the old value in place, a CLEAR left the counters, and a
counter read returned the read data of an earlier access. In service this
follows the usual recovery from an APB time-out while the gather unit holds
``result_ready`` low.

The fix and its test
--------------------

The control drops a waiting write at the first edge at which the
synchronized request is low, unless it applies the write at that edge
(commit 2f8114a, ``rtl/sjp_s_control.sv``). In normal operation the
request stays high until the acknowledge is seen, so only a cut write takes
the new branch. An acknowledge raised by a write applied at that edge falls
with the request, many cycles before the next request can rise, so every
acknowledge answers the request that is up. ``sjp_s_apb`` is unchanged.

The testbench's run ``reset_apb`` gained eight cases: a SEED write and a
JOIN write, each waiting behind ``result_ready`` low with 8 batches in
flight, cut by ``presetn`` of its minimum 4 ``pclk`` cycles, then a SEED
write, a JOIN write, a CLEAR or a BATCHES read started in the first cycle
after release, with its effect checked.

==================================  ==============================================  ===============
Case (seed 7)                       Release 1.3's control                           Mended control
==================================  ==============================================  ===============
SEED write cut, then SEED write     a batch's rows differ from the model            pass
SEED write cut, then JOIN write     JOIN read 0xF, expected 0x7                     pass
SEED write cut, then CLEAR          BATCHES read 8, expected 0                      pass
SEED write cut, then BATCHES read   read 0, 8 batches counted                       pass
JOIN write cut, then SEED write     a batch gave 0 rows, expected 8                 pass
JOIN write cut, then JOIN write     JOIN read 0x5 (the cut value), expected 0x4     pass
JOIN write cut, then CLEAR          BATCHES read 8, expected 0                      pass
JOIN write cut, then BATCHES read   read 15, 8 batches counted                      pass
==================================  ==============================================  ===============

Seeds 1 to 9, 13 and 21 gave the same: eight errors on release 1.3's
control and none on the mended one. ``reset_apb`` takes 2.8 s instead of
2.5 s in the sign-off command's bench. On the mended RTL the top's lock,
design, bench, coverage and mutant checks pass (coverage 508 of 508 lines and
166 of 166 branches; mutant 26 survives as in every release since 1.1), and so do the
partition's.

The sign-off configuration's reasons for the crossings of
``u_apb.command_*`` and ``u_control.read_data``, and the matching comments
in the constraints, now name what they rest on: the control takes a
command only under the synchronized request, drops a waiting write once
that request falls, and raises the acknowledge only for the request that is
up.

Layouts
-------

The partition's RTL did not change, and make rebuilt its release 1.3
layout (GDS SHA-256 ``4646d3ac...``). Each top layout ran from synthesis to
GDS in about 4 minutes and was judged by the sign-off command's ``--only
parasitics,slack`` and the project's clock report, spare-cell report and
worst-path check on a copy of the build.

=====  ============================================  ==================  ==========================================
Run    What changed                                  Flat skew SS/TT/FF  What it decided
=====  ============================================  ==================  ==========================================
L1     the mended control, release 1.3's flow        66.4 / 47.1 / 53.1  sign-off +79.5 / +6.7 ps; the spare-cell
                                                                         report failed at eight partition spare
                                                                         flops (below)
L2     the port registers' root stops one pad short  83.6 / 66.0 / 55.9  sign-off +82.1 / +7.7 ps, every check
       of passing its goal                                               passed; the layout of the record run
=====  ============================================  ==================  ==========================================

In L1 the early port registers' root took its eleventh padding buffer at
499.4 ps, against a goal of 509.7 ps, and ended at 516.4 ps (the flow's
estimate at SS), 23 ps before the spine's target instead of the 30 ps
lead. The flat spread then began at 475.1 ps, at
``u_ingress.batch_key3[79]``, and the spare flops of clusters 3 and 17 on
``clknet_leaf_35_clk`` of ``u_partition1`` and ``u_partition3`` lay 4.7
and 2.9 ps inside it, against the 5 ps of the spare-cell rule:

.. code-block:: text

   FAIL leaf u_partition3/clknet_leaf_35_clk of u_partition3/spare_c03_sdfh_0 spans 478.0 to 478.8 ps at SS,
        2.9 ps inside the flat spread 475.1 to 541.5 ps, margin 5 ps
   spare_cells: sjp_partition FAIL (8 misses)

Each pad adds about 17 ps, so the padding loop, which stops at the first
arrival within 10 ps of the goal, left the port registers anywhere from 23
to 40 ps early. The port registers' root now stops before a pad that would
take it past its goal (commit b0f2884), so they keep at least their lead.
In L2 the root stops at 499.7 ps and the spread begins at 457.3 ps. The
flat skew at SS grows by the same 17 ps to 83.6 ps, inside the project's
goal of 95 ps. The other roots pad as before.

Record runs S15 and S16
-----------------------

``make signoff SIGNOFF_RECORD=1`` ran in a clean checkout of 535f3dd with
an empty build folder (run S15, 1 h 43 min, beside CI and the netlist
trial below). It gave SIGNOFF PASS for ``sjp_partition`` (28 checks
passed) and ``sjp_top`` (29 passed), with the GDS files of the
development build of L2 (SHA-256 ``4646d3ac...`` partition,
``9cd276eb...`` top), and every own check passed but the targets:

.. code-block:: text

   PASS sjp_top: hold-buffer cells 3829, limit 4178
   FAIL sjp_top: hold-buffer cells listed open in signoff/pending, but the row passes: remove it
   targets: FAIL (1 misses, 4 listed open)

The top's hold-buffer row, open since release 1.1, passes on the new
layout, so it left ``signoff/pending`` (commit f6f197d), and the record
ran again in a clean checkout of f6f197d (run S16).

S16 gave SIGNOFF PASS for ``sjp_partition`` (28 checks passed) and
``sjp_top`` (29 passed), with the same GDS files as S15, and every own
check passed: floorplan and scan, flat timing in both modes at SS, TT and
FF, the clock report, the spare-cell report of both levels, the worst
paths, the targets (OPEN, with four listed rows), the scan shift through
every chain and the four-state simulation. Excerpts are in
``runs/signoff/`` (``sjp_partition.txt``, ``sjp_top.txt``,
``clock_report.txt``, ``flat_timing.txt``; release 1.3's as
``*_1.3.txt``).

==========================================  ======================  ======================
Figure                                      Release 1.3 (S14)       Release 1.4 (S16)
==========================================  ======================  ======================
Partition setup (SS) / hold (FF), sign-off  +123.5 / +6.8 ps        +123.5 / +6.8 ps
Top setup (SS) / hold (FF), sign-off        +63.5 / +6.0 ps         +82.1 / +7.7 ps
Flat, between functional registers (SS)     +112.5 ps               +123.2 ps
Flat, at the functional ports (SS)          +60.6 ps                +82.8 ps
Flat hold (FF)                              +6.0 ps                 +7.2 ps
Shift mode setup, top sign-off (SS)         +591.0 ps               +529.4 ps
Flat insertion / skew, SS                   528.5 / 68.5 ps         540.9 / 83.6 ps
Flat insertion / skew, TT                   400.7 / 52.9 ps         412.4 / 66.0 ps
Flat insertion / skew, FF                   337.1 / 52.5 ps         340.5 / 55.9 ps
Partition taps at SS                        268.9 to 273.3 ps       269.9 to 274.9 ps
Earliest / latest sink at SS                460.0 / 528.5 ps        457.3 / 540.9 ps
Hold-buffer cells, partition / top          1,232 / 4,687           1,232 / 3,829
Repair buffers, partition / top             2,558 / 5,765           2,558 / 5,762
Inverters behind QN, partition / top        2,247 / 7,516           2,247 / 7,463
Hold-buffer area, partition / top           1.7% / 4.8%             1.7% / 4.1%
SLVT share, partition / top                 1.3% / 2.0%             1.3% / 2.0%
Static IR drop, partition / top (worst)     0.71% / 1.16%           0.71% / 1.16%
Power, partition / whole block              56.8 / 244.0 mW         56.8 / 244.2 mW
Synthesized cells, top (ceiling 30,000)     29,336                  29,340
Rates, random / JOIN = 0x7 / peak           4.885 / 4.832 / 8.000   4.885 / 4.832 / 8.000
Latency, conflict-free batch                15 cycles               15 cycles
Longest clk chain, shifts a load            1,983 / 2,047           1,983 / 2,047
==========================================  ======================  ======================

Spare cells are left out of every count above, and their report is
release 1.3's: 29 clusters and 493 spare cells in the partition (largest
distance 27.27 um), 60 clusters and 956 spare cells in the top (27.65 um),
288 spare flops in the block. Every clk spare flop lies on an ungated leaf
at least 5 ps inside the flat spread at SS (457.3 to 540.9 ps).

The earliest sinks are the early port registers, which now lead the
spine's target by 40 ps, so the flat skew at SS is 15 ps larger than in
S14 and keeps 16 ps of the 100 ps limit. The worst flat setup at SS moves
from the ports (+60.6 ps in S14) to a scan output in the func mode
(``u_shift.stage_rows[211]`` to ``scan_out[18]``, +82.5 ps), and the top's
shift-mode setup is set by the ``command_read`` to ``read_data`` crossing,
a maximum-delay path, at +529.4 ps. The top's hold-buffer cells meet their
row for the first time since release 1.0; the other four open rows keep
about release 1.3's counts.

Hand-off
--------

``make handoff HANDOFF_RUN=S16`` on S16's build, in its clean checkout
pulled to 0ac59a1, wrote 32 files with ``manifest.json`` (sign-off PASS
for both levels). ``make check-handoff`` passed at SS, TT and FF, every
port group within 4.1 ps of flat timing (APB setup at SS; limit 5 ps).
Release 1.3's miss at ``probe_valid`` is gone: the probe group now lies
within 0.8 ps at every corner. ``make check-handoff-cases`` failed each bad
input for its own reason. ``make pin-orders`` from S16's DEF changed the
tables' headers alone.

Release run R6
--------------

``make signoff SIGNOFF_RELEASE=1`` ran in a clean checkout of 0ac59a1, the
commit of S16's record, with an empty build folder (run R6, 1 h 42 min,
beside the hand-off for its first 36 minutes). Under the release bars both
levels gave SIGNOFF PASS (``sjp_partition`` 29 checks, ``sjp_top`` 30, the
record check among them), with GDS files bit for bit those of S16, and
every own check passed as in S16 (targets OPEN with the four listed rows).

ECO stages on the new top
-------------------------

No ECO is part of release 1.4. To show that the ECO stages and the
netlist trial still run on the new layout, they ran at commit 535f3dd on
S15's build, which has S16's layouts:

* ``make eco-gds ECO_NAME=combine_trial`` with the combine-stage trial's
  patch and the register ``u_combine.stage_mask[3]``: 51 gates copied
  from the new synthesis, EQUIVALENT to it (matched freely), placed, 95
  nets routed with no violation, 59 nets repaired, and written to GDS, at
  +60.5 ps setup (SS) and +10.1 ps hold (FF) in the flow's own timing. It
  was not signed off.
* ``make trial-combine``: ``spare_c05_xor2_0``, 9.2 um from the register,
  rewired in front of ``stage_mask[3]``, EQUIVALENT in 110 s;
  ``make trial-combine-wrong`` on bit 4, NOT-EQUIVALENT in 148 s.
* ``make check-eco-wires-cases``: the bad input failed and the listed
  case passed.

Not run or unchecked
--------------------

* ``reset_apb`` with the new cases passed on the mended RTL with ``clk``
  at 4 and 10 ns (seeds 7 and 21), periods that the integration notes
  allow; the cases were not run against release 1.3's control at those
  periods.
* The new cases were not run in the four-state simulator.
* The report of the worst paths into edge 13 (``make report-edge13``).
* DRC on more samples of windows than the sign-off command's own.
* The pclk spare flops' arrivals: the flat clock report covers clk only.
