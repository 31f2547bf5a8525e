Timing budgets
==============

The engine runs on two clocks. ``clk`` is the core clock at 941 ps in
functional mode, and ``pclk`` is the APB clock at 10 ns, asynchronous to
``clk``. In shift mode both clocks come from the tester at 10 ns. Every mode
has 30 ps of setup uncertainty and 8 ps of hold uncertainty, and 5% early and
late derates on cells and nets. The bucket SRAM has a typical view only, so
its cell delays carry 10%.

All port delays count from the mean clock arrival at the registers of their
clock. Before the clock tree is built the clock is ideal. After it, the SDC
names the register nearest the mean as the reference pin, so the flow must
read the SDC again once the tree is built (with ``::clock_tree_built`` set),
before timing repair.

Constraint files
----------------

==================================  ============================================
File                                Used by
==================================  ============================================
``sjp_top.func.sdc``                sign-off, functional mode
``sjp_top.shift.sdc``               sign-off, shift mode
``sjp_top.flow.sdc``                synthesis and layout of the top
``sjp_partition.func.sdc``          sign-off of the partition, functional mode
``sjp_partition.shift.sdc``         sign-off of the partition, shift mode
``sjp_partition.flow.sdc``          synthesis and layout of the partition
``sjp_partition.views.sdc``         the partition's timing views for the top
==================================  ============================================

Times in these files are in ps and loads in fF, the kit's units. The flow
files read the functional file with ``scan_en`` left free, so that the shift
paths get hold repair as well. The views file also leaves out the
port drivers, because a timing model counts the clock port's driver into
every arc, and the top drives that pin with its own tree.

The input driver ``BUFx4_ASAP7_75t_R`` is an RVT cell. Every session that
reads these files must load the RVT ``INVBUF`` Liberty of its corner beside
the LVT and SLVT sets, with the RVT cells marked dont-use, or
``set_driving_cell`` stops the read.

Clock budget
------------

The top owns the tree from the corner pin to every flop and SRAM clock pin.
A trunk runs from the southwest corner to the die center, where five matched
branches go out, one to each partition clock pin and one to the spine tree.
The common point of any two sinks in different branches is therefore the
center. About 300 ps of latency lies below it on each side at SS, and the 5%
derates open 0.05 x 300 x 2 = 30 ps between a late launch and an early
capture.

====================================  ========================  ============
Part                                  Insertion at SS           Skew
====================================  ========================  ============
Trunk, corner pin to each of 5 taps   at most 300 ps            10 ps
Partition tree, pin to flop or SRAM   200 to 250 ps             30 ps
Spine tree, tap to flop               padded to the partition   20 ps
OCV below the center                                            30 ps
Flat, corner pin to every sink        at most 600 ps            at most 100 ps
====================================  ========================  ============

The flat skew is planned at 10 + 30 + 20 + 30 = 90 ps, against the
specification's limit of 100 ps. The flat insertion is planned at 300 + 250
= 550 ps, against its limit of 600 ps.

Top-level ports
---------------

Every input is driven by ``BUFx4_ASAP7_75t_R``, every minimum delay is 0,
and every output has a 4 fF load unless the table says otherwise.

==============  =====================================  =====  ==========  ======
Interface       Ports                                  Clock  Max delay   Load
==============  =====================================  =====  ==========  ======
Probe           ``probe_*``                            clk    376 ps      4 fF
Build           ``build_*``                            clk    470 ps      4 fF
Result          ``result_*``                           clk    423 ps      8 fF
APB             ``apb_*``                              pclk   5 ns        4 fF
Scan            ``scan_en``, chains 0 to 19            clk    470.5 ps    4 fF
Scan            ``scan_in[20]``, ``scan_out[20]``      pclk   5 ns        4 fF
==============  =====================================  =====  ==========  ======

The same delay applies to inputs and outputs of an interface, ready signals
included. In shift mode every port has half the tester period, 5 ns, against
its own clock. ``scan_en`` is held at 0 in functional mode and at 1 in shift
mode by case analysis.

Resets and crossings
--------------------

``rst_n`` and ``presetn`` are asserted asynchronously and enter only the
two-flop synchronizer of their own domain. Every crossing between ``clk`` and
``pclk`` goes through the four-phase request and acknowledge handshake or the
status synchronizers. Each of these paths has a maximum delay of one core
period (941 ps) without clock latency and no hold check, so the wires stay
short without a false path.

==================================  ========================  ================
Source                              Destination               Scheme
==================================  ========================  ================
``rst_n``                           ``u_reset_sync``          synchronizer
``presetn``                         ``u_preset_sync``         synchronizer
APB ``request``                     ``u_request_sync``        synchronizer
APB ``command_*``                   core-side registers       qualified by the
                                                              synchronized
                                                              request
Core ``acknowledge``                ``u_acknowledge_sync``    synchronizer
Core ``engine_ready``               ``u_ready_sync``          synchronizer
Core ``idle``                       ``u_idle_sync``           synchronizer
Core ``read_data``                  ``apb_prdata``            qualified by the
                                                              synchronized
                                                              acknowledge
==================================  ========================  ================

Partition ports
---------------

The partition is placed four times, the west pair in R0 and the east pair in
MY. One set of port budgets holds for all four, for these reasons:

* Every partition port is driven straight from a register and every input
  goes straight into one, on both sides of the boundary.
* The spine-side register of each hop is placed beside the partition's pin,
  so the wire outside the partition is at most 20 um long in every copy.
* MY mirrors the partition about its vertical axis, so its ports stay on the
  edge that faces the spine, in the same order from south to north.
* The clock pin is at the middle of that edge, and the four branches that
  reach the clock pins are matched from the die center, so the clock offset
  between a spine register and a partition is the same in every copy.

The outside part of each hop is therefore one figure, which is counted below
from the kit's LVT Liberty at SS (setup) and FF (hold), with the 5% derates.
The spine register is ``SDFHx2`` driving 4 fF (the wire and the partition's
input pin). A spine register can be clocked up to 50 ps away from the
partition's mean arrival (10 ps between the taps, 10 ps within the spine
tree, 30 ps of OCV).

Input hop, spine register to partition pin, setup at SS:

============================================  ======
Item                                          ps
============================================  ======
Spine register clocked late                   50
Clock to output, 74 ps derated                78
Wire to the pin                               2
One hold buffer that the top may add          31
Total                                         161
Budget, 20% of the period                     188
Reserve                                       27
============================================  ======

Output hop, partition pin to spine register, setup at SS:

============================================  ======
Item                                          ps
============================================  ======
Spine register clocked early                  50
Wire from the pin                             2
Setup of the spine register, 29 ps derated    31
Two hold buffers that the top may add         53
Total                                         136
Budget, 20% of the period                     188
Reserve                                       52
============================================  ======

The partition's own side of each hop gets 941 - 188 - 30 = 723 ps, from the
pin to the capturing register or from the launching register's clock to the
pin. This is far more than the registers beside the pins need, so the input
buffer trees (``col_keys`` fans out to six queue entries) can be built
without setup concerns.

Hold is the binding side of these hops. At FF the 50 ps offset shrinks to
about 30 ps, and the spine register's clock to output is 35 ps after the
early derate. An input therefore reaches the partition pin at least 5 ps
after the partition's mean arrival, so the minimum input delay is 0. At an
output, the spine register may be clocked 30 ps late and needs 5 ps of hold
plus 8 ps of uncertainty, so the data must hold for 43 ps after the mean.
The partition is held to a minimum output delay of 0, and the top closes the
rest on the spine side with up to two hold buffers (10 to 14 ps each at FF),
which the setup figures above already include.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Max in
     - Max out
   * - ``reset_in``, ``cfg_*``, ``col_valid``, ``col_keys``, ``wr_*``,
       ``res_credit``
     - func
     - 188 ps
     -
   * - ``ready_out``, ``col_credit``, ``res_valid``, ``res_hit``,
       ``res_attr``
     - func
     -
     - 188 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 470.5 ps
     - 470.5 ps
   * - Every port
     - shift
     - 5 ns
     - 5 ns

Minimum delays are 0, inputs are driven by ``BUFx4_ASAP7_75t_R``, and
outputs carry 4 fF. The partition's sign-off configuration holds its
constraints to these figures. Because the partition is timed alone against
its own mean arrival, the flat run of the whole engine is the check that the
two levels' budgets meet, hold at FF in particular.

Figures of the signed-off layout
--------------------------------

The figures below come from run R4, the release run of release 1.2
(``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of the release
commit), whose top is release 1.1's with the outer-join ECO; the flat
table gives release 1.1's figures of run R3 beside them. The partition's views give its own tree, from its
clock pin to its registers and SRAM clock pins, at SS. The flat clock report
gives the arrival at each partition's clock pin (the tap) and at every SRAM
clock pin, from the corner pin, at each corner.

=========================================  ==========================================
Partition figure                           Value
=========================================  ==========================================
Own tree at SS, pin to registers           191.9 to 261.7 ps, 210.4 ps mean
Own tree at SS, pin to SRAM clock pins     243.0 to 261.7 ps
Skew of its own tree (sign-off, SS)        31.5 ps
Port budgets                               the table above, in every orientation
Static drop, of its 1.5% share             0.85% VDD, 0.74% VSS
Timing views                               Liberty at SS, TT and FF, each written in a
                                           session of its own from
                                           ``sjp_partition.views.sdc``, and the LEF
                                           abstract
=========================================  ==========================================

=========================================  ======================  ======================  ======================
Flat figure (clock report of R4; R3)       SS                      TT                      FF
=========================================  ======================  ======================  ======================
Partition taps, corner pin to clock pin    268.6 to 284.2          212.1 to 225.4          180.0 to 192.0
                                           (269.8 to 279.8)        (213.1 to 221.7)        (180.9 to 188.8)
Mean arrival at each partition's flops     481.4 to 497.5          373.1 to 386.8          312.5 to 324.7
                                           (482.6 to 492.9)        (374.2 to 383.0)        (313.4 to 321.4)
Mean arrival at the spine's flops          494.9 (494.4)           376.3 (376.1)           310.1 (310.1)
SRAM clock pins                            514.6 to 548.8          399.0 to 429.8          333.8 to 361.9
                                           (515.8 to 544.2)        (400.0 to 426.0)        (334.7 to 358.6)
Flat insertion (limit 600 ps)              553.9 (555.1)           429.8 (426.3)           361.9 (358.6)
Flat skew (limit 100 ps)                   99.1 (99.1)             85.9 (81.4)             80.0 (75.8)
=========================================  ======================  ======================  ======================

All figures are in ps. At SS the latest pin is a flop of the spine's
result FIFO of ``u_partition3`` (``u_result_fifo3``), and at TT and FF an
SRAM clock pin of ``u_partition0`` (in release 1.1, of ``u_partition3``,
the partition farthest from the corner pin).
The earliest is a flop of the spine's row-ID FIFO at every corner. ``make
check-clock-report`` writes the arrival at every SRAM clock pin at each
corner into ``build/checks/clock``. In release 1.1 the trunk reached the four taps
within 10.0 ps of each other at SS, as planned. On the ECO'd top they lie
within 15.6 ps, over that budget row: ``u_partition0``'s tap arrives 6.1
ps later, because new signal wires of the ECO run beside its clock branch,
whose wiring the ECO kept (run record Release 1.2, section Clock before
and after). The flat skew stays within its limit, by 0.9 ps at SS.

Release 1.4's record run S16 gives, flat at SS / TT / FF: partition taps
269.9 to 274.9, 212.9 to 217.5 and 180.6 to 184.9 ps (within 5.0 ps at SS,
inside the 10 ps budget row), SRAM clock pins 489.1 to 513.9 and 381.1 to
402.2 ps at SS and TT, flat insertion 540.9, 412.4 and 340.5 ps, and flat
skew 83.6, 66.0 and 55.9 ps, with the SRAM clock pins on ``BUFx8``, the
shallow gated trees padded and the trunk and branches at double spacing
and width (specification, section Clock distribution). The worst flat hold
in the func mode is +7.2 ps at FF and the worst flat setup +82.5 ps at SS
in S16.

The port budgets are held at each level by its own sign-off run, and the
flat timing of both levels meets them together: the worst flat hold in the
func mode is +5.5 ps at FF and the worst flat setup +47.6 ps at SS (run R4;
release 1.1's run R3: +5.5 and +41.3 ps).
