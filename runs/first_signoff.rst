First sign-off runs of both levels
==================================

``make signoff`` rebuilds both levels from a clean build folder, runs the
sign-off command on the partition and then on the top, and then the
project's own checks. Three runs decided the state that this repository
holds. Excerpts of the reports are in ``runs/signoff/``.

Run S1 (commit f47c709)
-----------------------

The partition failed two checks that its earlier runs had passed::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: wr_valid
   FAIL  slack        fail hold/func/FF: -0.000536 ns (at least 0), col_keys[55] to
                      u_queue.g_entry[1].value[55]$_DFF_P_/D; 2 of 13910 endpoints miss

A repair after placement had taken out the buffer that the flow puts
behind ``wr_valid``, and the ECO stage read the hold of the ``col_keys``
inputs at +6.4 ps where sign-off read -0.5 ps. The ECO stage now buffers
such ports again, and repairs hold to 12 ps in the partition and 10 ps at
the top (commit 92d9853). The run was stopped before the top's sign-off.

Run S2 (commit 92d9853)
-----------------------

The partition passed every check (SIGNOFF PASS): setup +63.6 ps, hold
+4.6 ps, 56.7 mW in the workload, static drop 0.57%. Its figures are the
partition's rows in ``runs/signoff.csv``.

The top passed slack in both modes at both corners, which the scan ports
had failed in run T6 of ``runs.rst``. The scan ends of the partition now
get 75% of the period outside it, so that the partition keeps its chain
ends near its pins and the top has room for the 280 um to the north
partitions. Two checks failed::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   FAIL  ir           fail drop/VDD: 2.96 % (at most 1.5), 20.7 mV at u_partition3 (344.404, 297.979)
                      fail drop/VSS: 3.468 % (at most 1.5), 24.3 mV at u_partition3 (344.404, 297.659)

``presetn`` goes straight into its synchronizer, which no repair had
buffered. The drop lies at the partitions' supply pins. With the bump
model of ``signoff/sjp_top.toml`` (a 16 um pad on every second M9 strap,
rows 43.2 um apart), current reaches a partition along M9 straps of
1.6 um at 0.4 ohm a square. The run was stopped after ``ir``.

The top's ECO stage now buffers every input that still drives a cell other
than a buffer, the M9 straps are 2 um wide (the layer's maximum) and the
M8 straps stand at twice the density (commit b7c71c0).

Run S3 (commit b7c71c0), the top alone
--------------------------------------

The top passed every check but ``ir`` (SIGNOFF FAIL, 28 passed): setup
+53.7 ps and hold +6.2 ps, DRC, LVS, levels (the partition's PASS of run
S2 on the same GDS and RTL), gate-level simulation and mutants. The drop
fell by a third with the wider M9 straps::

   FAIL  ir           fail drop/VDD: 2.1167 % (at most 1.5), 14.8 mV at u_partition2 (344.404, 107.899)
                      fail drop/VSS: 1.8934 % (at most 1.5), 13.3 mV at u_partition3 (344.404, 297.659)

========================  ==========  ==========  ==========
Top figure                S2          S3          Limit
========================  ==========  ==========  ==========
static drop, VDD          2.96%       2.12%       1.5%
static drop, VSS          3.47%       1.89%       1.5%
presetn port buffer       missing     present
setup, worst (func, SS)   pass        +53.7 ps    0
hold, worst (FF)          pass        +6.2 ps     0
========================  ==========  ==========  ==========

The drop is still over the top's half of the 3% budget. It is listed in
``signoff/pending`` with this figure. The next steps are a bump plan from
the package, in place of the assumed one, and M9 straps at half the pitch
with each pad spanning two of them.
