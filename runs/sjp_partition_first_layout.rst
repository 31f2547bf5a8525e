First layout of sjp_partition
=============================

The partition was taken from the RTL at a probe window of 16 through
synthesis, floorplan, power grid, scan, placement, clock tree, routing and
GDS with ``make sjp_partition-views sjp_partition-gds sjp_partition-picture``.
Only the slow corner (SS, 0.63 V, 100 C) was loaded in the flow, with the
flow constraints (5% derates, 30 ps setup and 8 ps hold uncertainty, the
SRAM at 10%). Figures rest on the SRAM's typical-only view and are estimates.

Results
-------

============================  ==========  ==========  ==========  ==========
Figure                        placed      clock tree  routed      extracted
============================  ==========  ==========  ==========  ==========
worst setup slack (ps)        +98.0       +36.9       n/a         +30.0
total negative slack (ps)     0           0           n/a         0
worst hold slack (ps)         -7.4        +10.1       n/a         +14.3
utilization (%)               48.9        49.5        n/a         49.6
global route overflow         3 tracks    n/a         n/a         n/a
router violations             n/a         n/a         0           0
============================  ==========  ==========  ==========  ==========

Synthesis gave 29,425 cells and 6,672 registers, against the plan's 26,900
at this window. The reorder buffer (9,426 cells) and the window (6,888) are
the units over their estimates. The core came out at 197.7 x 175.0 um for
48% at the scanned netlist, against about 180 x 175 um in the plan. SLVT is
0.9% of the cells, and hold buffers about 3.6% of the cell area
(2,204 buffers, most of them on the scan shift paths).

The clock tree has 250 to 270 ps of insertion and 15 ps of skew among the
registers, so the partition is over the plan's 200 to 250 ps.

Worst paths
-----------

Every late path starts at the bank fields of the window slots
(``u_window.g_slot[*].bank``), runs through the grant and the count of free
slots that admits a batch, and ends at the slot clock gates, the queue's pop
(``u_queue.occupied``, ``u_queue.read_select``), ``u_reorder.tail`` or
``u_window.grant_key``::

   u_window.g_slot[4].bank[1]  ->  u_window.g_slot[8].u_gate.u_icg/ENA   +30.0 ps
   u_window.g_slot[4].bank[1]  ->  u_queue.occupied[1]                   +42.4 ps
   u_window.g_slot[0].bank[1]  ->  u_window.grant_key[166]               +98.0 ps (placed)

This is the admission rule that counts the slots granted in the same
cycle. It is met, but with the least margin of the block, and it grows with
the window.

Fixes during the run
--------------------

The tree builder first put the SRAM clock pins on leaf nets shared with
registers. Each pin loads 25 fF, so the SRAMs were clocked 374 ps after the
source against 231 ps for the earliest register. Each SRAM clock pin now has
a buffer of its own, fed from the parent of the nearest ungated leaf, and
the latest SRAM arrival fell to 299 ps (late derate) against 210 ps early
at a register.

The back-to-back SRAM columns first abutted with 0.02 um between them, which
broke the M4 spacing of their obstructions (2 router violations). They now
stand 0.54 um apart. The clock pin, placed by hand, stood half outside the
die (3 violations); it is now placed by the pin placer in a 1 um span at the
middle of the east edge. Filler placement stopped on SLVT rows (DPL-0050)
until the SLVT fillers were listed.

Checks
------

The checks of the CI flow were each seen to fail once on a bad input: an
SDC query that matches nothing, 192 outputs without an output delay
(check_setup), an SRAM moved off the site grid and left unfixed, and an
unconnected VDD pin. The sign-off command's early run on
``3_1_gplace.def`` gave SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passing. The equivalence check proved the
``3_1_gplace`` netlist equal to the RTL with ``scan_en`` held at 0.

Not checked
-----------

Hold at the fast corner was neither repaired nor timed, because the flow
loads one corner. The shift mode was timed only through the flow SDC, with
``scan_en`` free. IR drop, DRC and LVS were not run, and no whole sign-off
run was made. Extraction without ``-for_timing`` gave a hold slack of
-23.5 ps at the write registers of the build port, against +14.8 ps on the
written SPEF, so the final stage now extracts for timing.
