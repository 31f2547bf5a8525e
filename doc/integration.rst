Mildura-SJP integration notes
=============================

The star-join probe engine ``sjp_top`` is delivered as one hardened block in
ASAP7. It contains the spine, the APB registers, the clock tree and the power
mesh, around four copies of the hardened partition ``sjp_partition``. In the
accelerator the scan unit sits south of the block, the gather unit north of
it across a channel, and the accelerator's clock block at its southwest
corner.

The Run column of each table names the run that made the figure. Run S16
is the record run of release 1.4 (``make signoff SIGNOFF_RECORD=1`` in a
clean checkout of f6f197d), R4 is the release run of release 1.2 and R3
that of release 1.1, each ``make
signoff SIGNOFF_RELEASE=1`` in a clean checkout of its release commit
(188b9a5 for release 1.1) with an empty build folder. The budgets, the reset lengths, the layer use and the chain
map come from the specification and the constraints, and do not depend on
the layout.

Release 1.2 adds the JOIN register, which lets a query join any of the four
tables as an outer table (section Host software). It is built as a
functional change on the routed top of release 1.1 and keeps that release's
outline, pins, partition placement and power mesh, so the outline, pin and
layer figures of release 1.1 (run R3) hold for it unchanged; the clock
figures are release 1.2's (run R4).


Outline and placement
---------------------

The block is a rectangle with its origin at the southwest corner. You place
it unrotated (R0), because the pin edges below face the neighbours in that
orientation only.

=====================================  ==============================  ====
Figure                                 Value                           Run
=====================================  ==============================  ====
Outline, width x height                444.528 x 411.480 um (1.08:1)   R3
Origin                                 (0, 0), southwest corner        R3
Partition outline                      192.240 x 188.460 um            R3
``u_partition0``, southwest, R0        at (5.022, 12.150) um           R3
``u_partition1``, northwest, R0        at (5.022, 210.870) um          R3
``u_partition2``, southeast, MY        at (247.266, 12.150) um         R3
``u_partition3``, northeast, MY        at (247.266, 210.870) um        R3
Spine                                  x from 197.262 to 247.266 um    R3
Partition utilization                  47.2% (48% is the target)       R3
=====================================  ==============================  ====

The standard-cell rows start 1.08 um inside the outline. Leave room outside
the south, north and west edges for your wires to reach the pins.


Pins
----

Every signal pin lies on the outline, on a routing track of its layer. Pins
alternate between two layers along an edge, one pin every 0.096 um, so each
layer carries one pin every 0.192 um. That leaves three free tracks between
pins on M4 and M5, and two on M6 and M7. The east edge has no pins.

==============================  =====  ========  =====  ===========================  ====
Interface                       Edge   Layers    Pins   Span along the edge (um)     Run
==============================  =====  ========  =====  ===========================  ====
Scan (``scan_*``)               south  M5, M7    43     165.276 to 169.308           R3
Probe (``probe_*``)             south  M5, M7    1,058  171.516 to 272.976           R3
Build (``build_*``)             south  M5, M7    130    275.100 to 287.504           R3
Result (``result_*``)           north  M5, M7    1,030  172.860 to 271.632           R3
Clocks and resets               west   M6, M4    4      1.030 to 1.308               R3
APB (``apb_*``)                 west   M6, M4    81     1.606 to 9.286               R3
==============================  =====  ========  =====  ===========================  ====

Spans on the south and north edges are measured from the west end, and on
the west edge from the south end. The pin shapes are 0.024 x 0.084 um on M5,
0.032 x 0.070 um on M7, 0.070 x 0.032 um on M6 and 0.084 x 0.024 um on M4.
Your wires must reach each pin from outside the outline, on the pin's layer
and track.

The position, layer and track of every pin are listed in the tables South
edge pin order, North edge pin order and West edge pin order, which
``make pin-orders`` writes from the block's final DEF. ``make
check-pin-orders`` compares the committed tables with a DEF and fails on a
missing pin, a pin on the wrong edge or off its track, and a pin that moved.
The tables were written from the DEF of run R4; against those of run R3
only their header lines differ.


Routing over the block
----------------------

You may route no chip wire over the block on any layer. Treat the whole
outline as a routing blockage on M1 to M9.

=========  ==================================================================
Layers     Use inside the outline
=========  ==================================================================
M1 to M6   partitions and spine: signals, clock and the lower power grid
M7         the top's signals and clock trunk, and power straps at 5.4 um
M8         power mesh, horizontal straps 1.7 um wide at 5.4 um
M9         power mesh, vertical straps 2.0 um wide at 21.6 um, the supply pins
=========  ==================================================================

The margins inside the outline are not free either. The 12 um south and
north margins carry the turns from the pins into the spine, and the south
margin also carries the clock trunk and the APB, clock and reset wires from
the west pins to the spine.


Clocks
------

``clk`` is the core clock, 941 ps (1.0625 GHz) at SS in functional mode.
``pclk`` is the APB clock at 10 ns, asynchronous to ``clk``. In functional
mode ``clk`` may run at any period from 941 ps to 10 ns, with ``pclk`` at
10 ns. The reset lengths hold over that range. In shift mode both come from
the tester at 10 ns. Both pins are on M6 at the southwest corner of the west
edge.

Either clock may be stopped low between its edges and restarted, alone or
with the other, except while section Resets needs it running. An access to a
clk-domain register waits with ``apb_pready`` 0 while ``clk`` is stopped.

========  =====  ===============================  ====
Pin       Layer  Centre, from the south end (um)  Run
========  =====  ===============================  ====
``clk``   M6     1.030                            R3
``pclk``  M6     1.222                            R3
========  =====  ===============================  ====

The block owns the tree from the ``clk`` pin to every flop and SRAM clock
pin. Your clock block drives the pin and must balance its own registers
against the block's insertion delay, taken as the mean arrival at the
block's registers, because every port budget below counts from that mean.
The figures are from the flat clock report over all 39,406 clock pins of
``clk`` with the 32 SRAM clock pins, in the functional mode on parasitics
extracted from the routed layout.

==================================  =============  =============  =============  ====
Figure                              SS             TT             FF             Run
==================================  =============  =============  =============  ====
Mean arrival, the top's registers   496.0 ps       377.5 ps       311.3 ps       S16
Mean arrival, each partition        497 to 502 ps  384 to 389 ps  321 to 325 ps  S16
Latest pin                          540.9 ps       412.4 ps       340.5 ps       S16
Flat skew                           83.6 ps        66.0 ps        55.9 ps        S16
==================================  =============  =============  =============  ====

The specification's limits are 600 ps of insertion and 100 ps of flat skew,
and release 1.4 keeps the flat skew within 95 ps. The figures are those of
the flat clock report of run S16, the record run of release 1.4, one corner
a session (release 1.2's run R4: latest pin 553.9 / 429.8 / 361.9 ps and
flat skew 99.1 / 85.9 / 80.0 ps). At every corner the latest pin is a flop
of the top's result FIFOs, and the earliest one of the early port
registers of the probe port, which lead the spine by at least 30 ps.
Release 1.4 has the same ports, pins, outline, partition placement and
power mesh as release 1.2, and carries spare cells in both levels, which
change no port.
``pclk`` has a tree of its own to the APB registers, with a mean arrival of
78.4 ps at SS, 56.9 ps at TT and 45.7 ps at FF (sign-off of run R3), which
its 5 ns budgets absorb.

The timing of the block assumes 30 ps of setup and 8 ps of hold
uncertainty on every clock, and 5% early and late derates on cells and
wires. Your clock block's jitter and its skew to the block must stay within
that uncertainty.


Port budgets
------------

Each input and output delay counts from the mean arrival of its clock at the
block's registers, which the constraints take at the register nearest that
mean. An input delay is the time that your logic takes from that
clock edge to the block's pin, and an output delay is the time that your logic
needs from the pin to its capturing edge, setup included. Every minimum delay
is 0. Your side must therefore hold each input until that clock edge, and
the block's outputs may change as early as that edge, so your capturing
registers must need no hold time beyond it.
The ready of each interface has the same budget as its data.

===========================================  =====  =========  ===========
Ports                                        Clock  Max delay  Output load
===========================================  =====  =========  ===========
Probe (``probe_*``)                          clk    376 ps     4 fF
Build (``build_*``)                          clk    470 ps     4 fF
Result (``result_*``)                        clk    423 ps     8 fF
``scan_en``, chains 0 to 19                  clk    470.5 ps   4 fF
Chain 20                                     pclk   5 ns       4 fF
APB (``apb_*``)                              pclk   5 ns       4 fF
Every port, shift mode                       own    5 ns       4 fF
===========================================  =====  =========  ===========

The output load is the capacitance that each output drives outside the
outline. Every input is taken as driven by ``BUFx4_ASAP7_75t_R``. No input
reaches an output without passing a register. Every crossing between
``clk`` and ``pclk`` is inside the block, so you need no synchronizer
between the APB and the other ports.


Resets
------

Both resets are active low and may be asserted asynchronously. Each passes a
two-flop synchronizer of its own clock on assertion and on release, so the
block's outputs change only just after an edge of their own clock. Both
clocks must run while either reset is asserted, and ``clk`` also for four
``pclk`` cycles after ``presetn`` rises.

=============  =====================  ========================================================
Reset          Minimum length         Alone, it does this
=============  =====================  ========================================================
``rst_n``      48 ``clk`` cycles      Drops every batch in flight, sets every seed and
                                      counter to 0 and sets JOIN to 0xF (release 1.2).
                                      The SRAMs keep their content, which counts
                                      as a table change. The APB slave stays up and ends
                                      accesses to ``clk``-domain registers with
                                      ``apb_pslverr`` until the engine is ready.
``presetn``    4 ``pclk`` cycles      Clears the APB slave and the ``pclk`` side of the
                                      crossings. The engine keeps its state, JOIN included,
                                      and its traffic. A seed or JOIN write cut by the reset
                                      is applied at most once.
=============  =====================  ========================================================

``probe_ready``, ``build_ready`` and ``result_valid`` fall at the 3rd or 4th
``clk`` edge after ``rst_n`` falls, and rise no earlier than the 9th edge
after it rises. The reasons for each minimum length, and the port behaviour
in every cycle around a reset, are given in the specification (section
Resets) and the interface (section Resets at the ports).


Host software
-------------

Release 1.2 adds the JOIN register at address 0x118. Bit t at 1 joins table
t as an inner table, which filters the rows, and bit t at 0 joins it as an
outer table, which only supplies its attribute. The interface gives the
register and the result beat (sections APB registers, Result beat, and Inner
and outer tables). JOIN is 0xF after ``rst_n``, so software that never
writes it sees the behaviour of release 1.1. In release 1.1 the address is
unmapped, and an access to it ends in its first access cycle with
``apb_pslverr`` 1. A read of 0x118 therefore tells your software which
release it drives.

Your software must keep two rules for outer tables.

* Load no entry with attribute 0 into a table that you join as an outer
  table. An outer table's field is 0 where the key was not found, and a
  found attribute 0 would look the same.

* Join a table that the query leaves out as an outer table, and ignore its
  field. Still write its seed rows, and still feed its key column with keys
  spread over the banks, for example a copy of a column that the query
  joins. A constant column or an all-zero seed sends every key of a batch to
  one bank of that table, and the block then falls to one row per cycle.

Write JOIN between queries, while no batch is in flight, and the write
completes after the APB handshake alone. A write during traffic waits like a
seed write until every batch taken has left the result FIFOs. While it waits
it holds ``probe_ready`` at 0 and the APB bus, and it cannot complete while
``result_ready`` is held at 0. Either way every batch is combined with one
JOIN value, the one in place when the batch was taken. A write completes
only once it is applied, so a read of JOIN after the write returns the value
in force. An access to JOIN while the engine is not ready ends with
``apb_pslverr`` 1, as an access to the counters does.

``rst_n`` returns JOIN to 0xF, so write it again after that reset, together
with the seeds and the tables. ``presetn`` alone leaves it as it was.


Scan
----

Every flop is on a scan chain except the reset synchronizers. The block has
21 chains, each from ``scan_in[k]`` to ``scan_out[k]``, and no chain crosses
between clocks. Chains 0 to 19 run on ``clk`` and chain 20 holds the APB
registers on ``pclk``. For k up to 15, chain k passes through chain k mod 4
of partition k div 4, with spine flops before the partition's ``scan_in``
pin and after its ``scan_out`` pin. Chains 16 to 19 hold spine flops only.

The ``clk`` chains are balanced with the partition's flops counted, so each
holds the mean length of the ``clk`` chains to within one flop. The flow and
the floorplan check hold every one of them within 5% of that mean. The
columns Before and After give the spine flops on each side of the
partition, and Total the whole chain as the tester sees it.

=====  =================================  ========  =========================  ======  =========  =====  =====  =====
Chain  Ports                              Clock     Passes through             Before  Partition  After  Total  Run
=====  =================================  ========  =========================  ======  =========  =====  =====  =====
0      ``scan_in[0]``, ``scan_out[0]``    ``clk``   ``u_partition0``, chain 0  182     1,604      182    1,968  R3
1      ``scan_in[1]``, ``scan_out[1]``    ``clk``   ``u_partition0``, chain 1  181     1,605      182    1,968  R3
2      ``scan_in[2]``, ``scan_out[2]``    ``clk``   ``u_partition0``, chain 2  182     1,604      183    1,969  R3
3      ``scan_in[3]``, ``scan_out[3]``    ``clk``   ``u_partition0``, chain 3  181     1,605      182    1,968  R3
4      ``scan_in[4]``, ``scan_out[4]``    ``clk``   ``u_partition1``, chain 0  182     1,604      182    1,968  R3
5      ``scan_in[5]``, ``scan_out[5]``    ``clk``   ``u_partition1``, chain 1  182     1,605      182    1,969  R3
6      ``scan_in[6]``, ``scan_out[6]``    ``clk``   ``u_partition1``, chain 2  182     1,604      182    1,968  R3
7      ``scan_in[7]``, ``scan_out[7]``    ``clk``   ``u_partition1``, chain 3  181     1,605      182    1,968  R3
8      ``scan_in[8]``, ``scan_out[8]``    ``clk``   ``u_partition2``, chain 0  182     1,604      183    1,969  R3
9      ``scan_in[9]``, ``scan_out[9]``    ``clk``   ``u_partition2``, chain 1  181     1,605      182    1,968  R3
10     ``scan_in[10]``, ``scan_out[10]``  ``clk``   ``u_partition2``, chain 2  182     1,604      182    1,968  R3
11     ``scan_in[11]``, ``scan_out[11]``  ``clk``   ``u_partition2``, chain 3  182     1,605      182    1,969  R3
12     ``scan_in[12]``, ``scan_out[12]``  ``clk``   ``u_partition3``, chain 0  182     1,604      182    1,968  R3
13     ``scan_in[13]``, ``scan_out[13]``  ``clk``   ``u_partition3``, chain 1  181     1,605      182    1,968  R3
14     ``scan_in[14]``, ``scan_out[14]``  ``clk``   ``u_partition3``, chain 2  182     1,604      183    1,969  R3
15     ``scan_in[15]``, ``scan_out[15]``  ``clk``   ``u_partition3``, chain 3  181     1,605      182    1,968  R3
16     ``scan_in[16]``, ``scan_out[16]``  ``clk``   none (spine)               1,968   0          0      1,968  R3
17     ``scan_in[17]``, ``scan_out[17]``  ``clk``   none (spine)               1,969   0          0      1,969  R3
18     ``scan_in[18]``, ``scan_out[18]``  ``clk``   none (spine)               1,968   0          0      1,968  R3
19     ``scan_in[19]``, ``scan_out[19]``  ``clk``   none (spine)               1,969   0          0      1,969  R3
20     ``scan_in[20]``, ``scan_out[20]``  ``pclk``  none (APB registers)       86      0          0      86     R3
=====  =================================  ========  =========================  ======  =========  =====  =====  =====

The spine flops of a partition chain are taken from those nearest the
straight line between the scan ports and the partition's scan pins, and
follow that line, so no scan wire runs the length of the spine without a
register. Each flop passes either its inverted output ``QN`` or the output
of the inverter behind ``QN`` to the next ``SI`` pin, so a hop may invert
or not. A chain whose inversions add up to an odd number returns its
pattern inverted at ``scan_out``. In run R3 these are chains 1, 3, 4, 7, 9,
10, 13, 14, 16, 17 and 20. Take the order of the flops in each chain, and
the chains that invert, from the delivered netlist, because the flow
regroups the flops inside each chain by the leaves of the clock tree.
Release 1.2 stitches its new flops into the nearest top chains of their
own clock, so some of its chains are longer than the table shows, and
their lengths also come from its netlist.

Shift at 100 MHz, with ``clk`` and ``pclk`` both at 10 ns from the tester.
The longest chain sets the load time, 1,969 shifts or 19.69 us (R3), so
the patterns of every shorter chain are padded at their start to that
length. Sign-off times ``scan_en`` as a constant in each mode (1 in shift
mode, 0 in functional mode), so its change between shift and capture is not
timed. Change it only while both clocks are stopped. In shift mode every
scan port has half the tester period, 5 ns, as its input and output delay.
In run R3 the project's scan shift simulation passed through all 21 chains
of the block, on the final netlists of both levels with 2,033 shifts, and
through the 4 chains of the partition alone.


Power
-----

The block has one supply, VDD, and one ground, VSS. Their pins are the M9
straps, which start 1.071 um above the south edge and end 410.630 um (VDD)
and 410.409 um (VSS) above it (R3). The drop figures below are percentages
of 0.7 V.

======  ======  ======================================  ====
Net     Straps  Centres from the west end (um)          Run
======  ======  ======================================  ====
VDD     20      17.880 to 428.280, every 21.6 um        R3
VSS     21      7.080 to 439.080, every 21.6 um         R3
======  ======  ======================================  ====

No bump plan was given, so the static drop assumes one that is symmetric
about the die's north-south centre line (222.264 um from the west end). In
the west half a 16 um bump lands on every second M9 strap of each net,
counted from the west edge, so the bumps of a net are 43.2 um apart. In the
east half each bump lands on the strap of the same net nearest the mirror
image of a west bump. The straps themselves are not symmetric about the
centre line, so every east bump sits 1.632 um east of the exact mirror
image. Each strap with bumps carries 9 of them, in rows 43.2 um apart from
21.6 um above the south edge, and each bump is taken as three points along
its strap, 7 um apart. That gives 90 bumps and 270 points for each net.

======  ===========================================  ===========================================  ====
Net     Straps with bumps, west half (um)            Straps with bumps, east half (um)            Run
======  ===========================================  ===========================================  ====
VDD     17.880, 61.080, 104.280, 147.480, 190.680    255.480, 298.680, 341.880, 385.080, 428.280  R3
VSS     7.080, 50.280, 93.480, 136.680, 179.880      266.280, 309.480, 352.680, 395.880, 439.080  R3
======  ===========================================  ===========================================  ====

If your bump plan is sparser, the block's drop will be higher than the
figures below.

=====================================================  ===================  ====
Figure                                                 Value                Run
=====================================================  ===================  ====
Power at the testbench's workload, whole block         242.9 mW             R3
Power of one partition                                 56.6 mW              R3
Power of the top's own cells                           16.6 mW              R3
=====================================================  ===================  ====

The specification's 3% static drop is split between the two levels, 1.5%
inside a partition and 1.5% at the top, because their drops add. The block
uses the whole 3% between its assumed bump points and its cells, so any
drop in the package or in your grid above the bumps is outside it.

======  ==============  ==============  =====  ====
Net     Partition       Top             Sum    Run
======  ==============  ==============  =====  ====
VDD     0.85% (5.9 mV)  1.16% (8.1 mV)  2.00%  R3
VSS     0.74% (5.2 mV)  1.09% (7.6 mV)  1.83%  R3
======  ==============  ==============  =====  ====


Estimates
---------

The following figures rest on models that are not sign-off grade, and are
estimates:

* Every timing path through an SRAM. The SRAM's Liberty view is typical
  only, and its delays carry a 10% derate at every corner.
* The static drop and the power. Each SRAM is taken at 3 mW at one access
  per cycle, the logic's activity comes from the testbench's workload run,
  the bump plan is assumed, and the top's analysis takes each partition as
  one current source on its supply pins.


Hand-off views
--------------

``make signoff`` rebuilds both levels from a clean build folder, runs the
sign-off of the partition and of the top, and then the project's own checks,
among them the flat timing and the clock report. ``make handoff`` then
writes the views of that build into ``build/handoff``, one folder for each
level. ``HANDOFF_BUILD`` points it at another build folder and
``HANDOFF_RUN`` names the sign-off run in the manifest.

==========================  ==============================================================
View                        What it holds and how it is made
==========================  ==============================================================
``sjp_top.gds``             The block, merged with the partition's GDS by the flow. The
                            hand-off checks that the partition is placed four times and
                            that each of its cells matches the partition's own GDS layer
                            by layer. The SRAMs are empty cells (``fakeram_256x128``).
``sjp_top.lef``             Outline, signal pins on M4 to M7, M1 to M8 obstructed over
                            the whole outline, and the VDD and VSS straps on M9 as pins,
                            with M9 obstructed between them. Your supply connects to the
                            M9 straps from above.
``sjp_top_SS.lib``,         One view for each corner, each written in a session of its
``_TT.lib``, ``_FF.lib``    own from the netlists and extracted parasitics of both
                            levels, with the same 5% derates as sign-off and no port
                            drivers. Input checks hold the wire from each pin to its first
                            cells, timed from a ramp at the pin, and each pin is one
                            lumped capacitance.
``sjp_top.v``,              The final netlist, for timing and simulation, and the same
``sjp_top.pg.v``            netlist with every cell and its supply connections, for a
                            chip-level LVS.
``sjp_top_SS.spef`` and so  The parasitics that the sign-off run of the top extracted. The
on                          kit has one set of extraction rules, so the three corners'
                            files are the same.
``sjp_top.func.SS.sdc``     The constraints of each mode at each corner, as sign-off
and so on                   applies them, with every variable resolved. They name pins
                            inside the block, so they serve the netlist with its SPEF,
                            not the Liberty view. Replace the port drivers and loads with
                            your own.
``manifest.json``           Every file with its size and SHA-256, the commit, and the
                            verdict of each level's sign-off run.
==========================  ==============================================================

The partition's folder holds the same views of ``sjp_partition``, with the
Liberty views with which the top was signed off.

``make check-handoff`` times the top's Liberty view at SS, TT and FF against
the flat timing of the same layout, with the func constraints and every
input driven by the same 20 ps ramp, and fails where setup, hold or
clock-to-output at any port group differs by more than 5 ps. With a driving
cell on the lumped pin instead, the long probe and scan input nets (up to
26 fF) read up to 13 ps pessimistic for setup and 12 ps optimistic for hold
against a distributed load (run S6), so time those pins from a ramp or a
slew limit.

On the hand-off of run R3 the check passed at SS, TT and FF, every port
group within 1.4 ps. The view is written with the inputs of a gate
that carry one signal timed one by one, as sign-off and the flat timing
time them. Timed as switching together, as the layout tool times them by
default, ten APB ports read up to 10.9 ps more pessimistic (run record
Release 1.1, section First release run R2).

``make pin-orders`` with the final DEF writes the pin order tables.
