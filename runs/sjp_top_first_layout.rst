First layout of sjp_top on the partition's views
================================================

The top was taken from synthesis to a GDS merged with the partition's GDS
with ``make layout``, on the views that the partition's flow writes (LEF,
slow and fast Liberty, each corner written in a session of its own, and
the clock insertion file). Both corners are loaded in every session from
the floorplan on. The die is 440.96 x 394.20 um (aspect 1.119), with a
channel of 10.26 um between the stacked partitions and a spine of 50.0 um.

Runs T1 to T6 of the table in ``runs.rst`` were made in this order, each
with one change.

Clock
-----

The trunk of six ``BUFx16f`` at 100 um reached the partition pins at
329 to 331 ps, over the 300 ps of the clock plan, and the spine's registers
at 556 to 701 ps (mean 627 ps) against a target of 560 ps. The trunk's
stages are slowed by the input load of the next large buffer more than by
the wire. Trials at placement, one at a time:

==========================  ===============  ======================
Trunk                       Partition pins   Spine registers (mean)
==========================  ===============  ======================
BUFx16f, 82.5 um segments   328.6 to 330.6   556.1 to 701.2 (627.5)
BUFx24, 82.5 um             365.0 to 367.7   598.4 to 663.8 (624.5)
BUFx16f, 137.5 um           315.9 to 317.9   546.3 to 612.0 (571.4)
BUFx8, 137.5 um             367.6 to 368.8   614.2 to 674.4 (637.6)
BUFx12f, 137.5 um           301.6 to 303.3   532.1 to 595.3 (556.5)
==========================  ===============  ======================

The spine's free registers hung from one root at the tap, and their tree
spanned the spine's 370 um. It came 100 ps later than the gated registers.
The spine is now fed in bands from south to north, three of free registers
and three of clock gates, each from a root at the centre of its sinks. A
root far from the tap is fed from the nearest point of the trunk, with
repeaters as along the trunk, and every root is padded to the partition
pins' arrival plus the partition's own tree. With the southern band fed
from the spine tap it stayed 52 ps late (583.8 ps); fed from the trunk it
came within the padding step.

==========================  ======================  ======================
Figure (SS, placement)      One root per kind       Bands fed by the trunk
==========================  ======================  ======================
partition pins              328.6 to 330.6 ps       311.6 to 312.7 ps
spine tap                   327.3 ps                308.5 ps
spine registers             556.1 to 701.2 ps       515.5 to 581.7 ps
spine mean, target          627.5, 559.7 ps         537.3, 540.9 ps
padding buffers             0                       29
==========================  ======================  ======================

The feeds load the trunk, so the taps are 12 ps over the 300 ps of the
plan. The five taps lie within 5 ps of each other.

Hold buffers
------------

T2 took 18.6% of the cell area in hold buffers, against a limit of 10%.
Of the ends that the hold buffers drive, 6,566 were scan inputs, because
the chains were ordered by place alone and neighbours in a chain hung on
different branches of the tree. The top's chains are now ordered by the
net that clocks each flop, each group in a snake, so that a shift path
crosses branches only where a group ends. That left 626 scan inputs behind
hold buffers (T3, 13.7%).

The remaining buffers sat mostly on the probe inputs and the hops, and the
router pads ends that meet the margin narrowly of its own accord: the hold
repair at global route of T5 found 15 ends under the margin and inserted
3,331 buffers. Hold repair now pads only the ends that miss its margin,
through the router's hook, and the top's margin is 5 ps (the partitions
keep 10 ps for flat timing). T6 has 8.8% at the top and 6.6% in the
partition.

Failing paths
-------------

In T3 to T6 every path that misses setup in the functional mode is a scan
port, timed against ``clk`` with 470.5 ps outside the top and 470.5 ps
inside the partition, across about 280 um of spine. T6, on extracted
parasitics at SS::

   u_partition1/scan_out[2]  ->  scan_out[6] (output)              -101.2 ps
   u_partition3/scan_out[0]  ->  scan_out[12] (output)              -98.7 ps
   u_partition1/scan_out[0]  ->  scan_out[4] (output)               -95.6 ps
   scan_in[13] (input)       ->  u_partition3/scan_in[1]            -94.1 ps
   scan_in[5] (input)        ->  u_partition1/scan_in[1]            -93.9 ps

In the flow constraints, where ``scan_en`` is left free so that shift
paths get hold repair, ``scan_en`` is also timed at 470.5 ps into every
scan flop and into the partitions. That fails by about 150 ps
(``scan_en -> u_partition3/scan_en``), and the repair then takes the
period as out of reach and stops early on the other paths. This is why the
scan ports range from +12.9 ps (T5) to -101.2 ps (T6) between runs that
differ only in hold repair. ``result_ready`` into the egress, at -5.4 ps
at global route in T1, meets by 35 ps in T4 to T6.

First sign-off run
------------------

``make signoff`` rebuilt both levels from nothing and reproduced T6 and P3
cell for cell. The partition passed every check of the command, DRC, LVS,
the testbench, gate simulation, coverage and mutants included, and failed
only ``record``, because ``runs/signoff.csv`` has no row for it yet. The
top's run gave, before its layout, timing and deck checks had all ended::

   FAIL  structure   unread_input: apb_paddr[0], apb_paddr[1], apb_penable, build_data[127]
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   FAIL  slack       setup/func/SS: -0.10199 ns, scan_in[5] to u_partition1/scan_in[1]; 47 endpoints miss
                     output_setup/func/SS: -0.060891 ns, u_partition1/scan_out[2] to scan_out[6]; 10 endpoints miss
                     hold/func/FF and hold/shift/FF: -0.000678 ns,
                     u_control.config_valid[3]$_DFF_P_/QN to u_boundary1.col_keys[4]$_DFF_P_/SI

``presetn`` meets an inverter, which the port check counts as logic on an
input. The flow now buffers an input that meets anything but registers and
buffers. Sign-off read that hold end 4 ps worse than the flow's ECO, so
the top's ECO margin is now 5 ps. Both changes are in the flow and have not
yet been through a layout run. The unread inputs and the scan ports need
the RTL or the sign-off configuration and the constraints.

Not checked
-----------

Flat timing across both levels, the flat clock report, DRC and LVS of the
merged GDS and the IR drop with the bump sources had not ended when this
record was written.
