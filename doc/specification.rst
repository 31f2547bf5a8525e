Mildura-SJP specification
=========================

The Mildura-SJP engine probes the four dimension tables of a star join for a stream of fact rows. Each cycle it can take a batch of eight rows from the scan unit, look up each row's four foreign keys in four hash tables, keep the rows whose keys match in every table that the query joins as an inner table, and send those rows to the gather unit, left-justified, with one attribute from each table. The accelerator carries 16 engines, one for each query pipeline. The engine is built in ASAP7 for a 941 ps core clock (1.0625 GHz) at SS, 0.63 V and 100 C.

What you see at its ports and registers is given in the Mildura-SJP interface.


Levels and instances
--------------------

The design has two levels. The partition ``sjp_partition`` holds one dimension's hash table and its probe path. It is hardened once and placed four times. The top ``sjp_top`` contains the spine, which feeds the partitions and merges their results, together with the APB registers, the clock distribution and the power mesh. The two level names are also the names of the sign-off configurations.

=================  ==========  ==========  ===========
Instance           Key column  Place       Orientation
=================  ==========  ==========  ===========
``u_partition0``   0           southwest   R0
``u_partition1``   1           northwest   R0
``u_partition2``   2           southeast   MY
``u_partition3``   3           northeast   MY
=================  ==========  ==========  ===========


Data flow
---------

A probe batch enters the spine at its south end, next to the scan unit. The spine sends each key column to its partition, where it waits in a six-batch input queue. The partition hashes the eight keys, places them in its probe window, and grants each bank to one key per cycle. The granted keys cross the lane-to-bank crossbar, read their buckets, and compare both entries of each bucket in the same cycle. The results cross back to their lanes in the reorder buffer, which retires whole batches in batch order.

The partitions finish a batch at different times. Each partition therefore feeds a six-entry result FIFO at the north end of the spine, and the four FIFO heads are popped together. The spine ANDs the hit masks of the inner tables, computes a prefix sum of the surviving lanes, and packs them with a three-stage shift network. The result beat leaves at the north edge through an output register and a skid register.


Pipeline
--------

A batch passes the registers below. The edge numbers are those of a conflict-free batch that meets no queue.

====  =====================================================================  =========
Edge  Register                                                               Level
====  =====================================================================  =========
0     input register, batch taken                                            spine
1     column register beside the partition                                   spine
2     input queue (six batches, credit return)                               partition
3     hash                                                                   partition
4     window slot                                                            partition
5     grant                                                                  partition
6     bank request, driving the SRAM pins (lane-to-bank crossbar)            partition
7     SRAM read                                                              partition
8     compare result (hit, attribute, tag)                                   partition
9     reorder buffer (bank-to-lane crossbar)                                 partition
10    retire, partition output                                               partition
11    result register beside the partition                                   spine
12    result FIFO of the partition                                           spine
13    mask AND and prefix sum, FIFO heads popped                             spine
14    three-stage shift network                                              spine
15    output register, ``result_valid``                                      spine
====  =====================================================================  =========

A conflict-free batch reaches the output after 15 edges, against the requirement's bound of 18 cycles. The three spare cycles are not for the buses between spine and partitions, which must close in one cycle each. Every partition boundary is registered on both sides, and the spine-side register of each hop sits beside that partition's pins. All four instances therefore see the same wire, and one set of partition budgets holds for all of them. The long hauls, from the south end of the spine to the north partitions and from the south partitions to the north end, are spine-to-spine paths of about 270 um.


Hash
----

Each lane has its own H3 hash, as defined in the interface (section Hash and buckets). The 11 address bits of a lane are parity trees over the key ANDed with the seed rows, 5,544 two-input gates for eight lanes, with 344 flops in the hash register. The seed rows of a table are held in its partition and written over the configuration bus.


Probe window and arbiter
------------------------

The probe window holds ``PROBE_WINDOW`` keys. Each key carries its bank, row, key value, lane and the reorder-buffer slot of its batch. Each cycle the arbiter grants every bank to the oldest key in the window that wants it. Keys of one batch are of the same age, and among them the lower lane is older. A key leaves the window when it is granted.

A batch enters the window from the hash register when eight slots are free, counting the slots granted in the same cycle, and when the reorder buffer has a free slot. A slot that the head batch leaves at its retire edge counts as free at that edge, so when all eight slots are busy the waiting batch enters the window at the edge at which the head batch retires.

With a window of 8 a batch waits until the last of its keys is granted, so the rate falls to that of the most loaded bank. A larger window lets the next batch fill the banks that the older one leaves idle.


Queues and credits
------------------

The spine takes a batch only when every partition's input queue has a free entry. It keeps a column credit counter for each partition, spends a credit when it takes a batch, and gets it back with the partition's ``col_credit`` pulse. The loop takes six cycles, because the credit passes the spine's register beside the partition and then the credit register.

======  =====================================================
Edge    Step
======  =====================================================
t       batch taken, credit spent
t + 2   batch written into the input queue
t + 3   batch leaves the queue for the hash register, ``col_credit`` register set
t + 4   spine's register beside the partition
t + 5   credit register in the ingress
t + 6   credit spent again
======  =====================================================

Six credits keep a conflict-free stream at one batch per cycle, so the queue's six entries leave none spare. The result credits take six cycles as well, in the other direction. A batch retired at edge r is written into its FIFO at r + 2 and popped at r + 3 at the earliest. Its credit passes the spine's register beside the partition at r + 4 and the partition's credit register at r + 5, and the next retire can spend it at r + 6. Each FIFO has six entries.

The spine also stops taking batches when 32 are in flight, the depth of its row-ID FIFO. This limit does not bind, because the credits already hold a partition to at most 21 batches (six in the queue stage, one in the hash register, eight in the reorder buffer and six in the result stage).


Reorder buffer, result FIFOs and egress
---------------------------------------

The reorder buffer has 8 slots. It gives each batch one slot from its entry into the window to its retire. A batch retires when all eight of its lanes have their results and the retire stage holds a result credit. Batches retire in the order in which they entered the window, which is batch order.

The four result FIFOs are popped together when all four heads hold the same batch and the egress can take it. In the cycle model the four partitions finish one batch up to about a dozen cycles apart (18 at a window of 8), which the six-entry FIFOs and their credits absorb.

The egress has an output register and a skid register. ``result_ready`` is registered before it stops anything, and the compaction stages stall from registered state.


Builds and seed writes
----------------------

A build beat is decoded in the spine by its table number and sent to one partition over ``wr_valid``, ``wr_addr`` and ``wr_bucket``. Inside the partition, a 128-bit write bus reaches a write register in each of the two SRAM channels, shared by that channel's four banks. The SRAM has no write mask, so the whole bucket is written.

Build beats and seed writes wait until no batch is in flight, which keeps them from overtaking keys in a window or batches in a queue. A seed write comes from the APB side through a request and acknowledge handshake, and reaches the partition over the configuration bus (``cfg_valid``, ``cfg_addr``, ``cfg_data``). The ordering that you see at the ports is given in the interface (section Where requests meet).


Inner and outer joins
---------------------

Release 1.2 adds the JOIN register, one bit for each table. A table whose bit is 1 is an inner table and filters the lanes, as every table does in release 1.1. A table whose bit is 0 is an outer table. It filters nothing, and its attribute field carries the partition's attribute, which is already 0 on a miss. The partitions do not change. The register and the rules that host software keeps are given in the interface (sections APB registers, and Inner and outer tables).

The APB slave decodes 0x118 as ``join_hit``, a ``clk``-domain access like BATCHES (``core_hit``). A write sets ``command_seed`` as a SEED write does, and the command bit ``command_join`` marks the access as a JOIN access. On the ``clk`` side the control takes a JOIN write exactly as a seed write. It sets ``seed_hold``, which holds ``probe_ready`` at 0, captures the command with ``seed_join``, and applies it at the first edge with ``in_flight_zero``, unless the synchronized request falls first, as after ``presetn``, which drops the write. At the edge that applies it ``join_inner`` takes ``config_data[3:0]``, and no ``config_valid`` pulse goes to the partitions. A JOIN read returns ``{28'd0, join_inner}`` through the read-data register.

The four ``join_inner`` flops stand in ``u_control`` beside the seed and CLEAR decode, and the core's synchronous reset sets them to 0xF. In the layout they must take an ungated leaf of the clock tree, although their loads sit on the gated leaves of the combine stage and the result FIFOs. A JOIN write is applied only while no batch is in flight, when those gates are closed, and the gates have no reset term, so a flop on such a leaf would miss both the write and the reset.

At edge 13 each partition's head hit mask is ORed with the inverted JOIN bit of its table before the four-way AND.

.. code-block:: systemverilog

   mask = (head_hit0 | {8{~join_inner[0]}})
        & (head_hit1 | {8{~join_inner[1]}})
        & (head_hit2 | {8{~join_inner[2]}})
        & (head_hit3 | {8{~join_inner[3]}});

The prefix sums, the count and the shift bits follow the mask as in release 1.1. The path from ``join_inner`` into the edge-13 registers is an ordinary one-cycle path and carries no timing exception. JOIN changes only while no batch is in flight, so every batch is combined with the value in place when it was taken.


Memories
--------

Each partition has eight ``fakeram_256x128`` (16.72 x 84 um, single port, every pin on M4 on the left edge, obstruction on M1 to M4). They stand behind the wrapper ``sjp_sram``. The kit's behavioural model ORs a write into the old word and drives X on ``rd_out`` after a cycle with ``ce_in`` low. The compare therefore uses ``rd_out`` only in the cycle after a read, and simulation uses a plain-overwrite model of the same ports.

The Liberty view of the SRAM is typical only, so every SRAM timing figure in this document and in the run records is an estimate. The read path is 218 ps from clock to output, 240 ps with the 10% derate used for a typical-only view. Of the 911 ps left after the setup uncertainty, that leaves about 640 ps for the two 32-bit compares, the hit select and the wire inside the channel before the compare register.


Throughput
----------

The cycle model ``model/cycle/throughput.py`` follows the window, the arbiter, the six-batch input queues, the credit loops, the four partitions admitting independently, the reorder buffer, the result FIFOs and the egress, cycle by cycle. Keys are uniformly random 32-bit values, hashed by H3 with random seed rows for each table. The conflict-free stream steers the eight keys of every batch onto the eight banks of each table. The rate counts rows probed, eight for each batch taken, over 20,000 cycles after 1,000 cycles of warm-up. ``result_ready`` is held at 1, and no build beats or seed writes are mixed in. The table's load does not enter the model, because every probe is one bucket read whether it matches or not. The model's credit loops take five cycles (a credit delay of 2), one cycle shorter than the RTL's. Note also that the model frees a reorder-buffer slot one edge after its batch retires, one edge later than the RTL does (section Probe window and arbiter). At the window of 12 this changes no figure (4.85 rows per cycle either way, with the model changed in a scratch copy), but from a window of 14 up the model understates the rate, for example 5.59 against 5.70 rows per cycle at 16.

You can run it with the Python 3 standard library, on two processes, in about 25 seconds:

.. code-block:: sh

   python3 model/cycle/throughput.py > build/cycle/throughput.rst

Its output with seed 1 is below. The column for one partition gives the rate of partition 0 fed alone, and the column for 16 reorder slots gives the four partitions with a larger reorder buffer. Latencies are in cycles from the batch being taken to its result beat, and the retire spread is the largest gap, over one batch, between the first and last partition to retire it.

======  ==============  =============  ================  ====  =============  ======================  =============
Window  Rows per cycle  One partition  16 reorder slots  Peak  Latency, mean  Latency, conflict-free  Retire spread
======  ==============  =============  ================  ====  =============  ======================  =============
8       3.04            3.08           3.04              8.00  29.1           15                      18
9       3.67            3.71           3.67              8.00  26.0           15                      15
10      4.13            4.18           4.13              8.00  24.5           15                      13
11      4.53            4.60           4.53              8.00  23.6           15                      11
12      4.85            4.94           4.85              8.00  23.1           15                      12
13      5.13            5.23           5.13              8.00  22.8           15                      11
14      5.35            5.46           5.37              8.00  22.7           15                      11
15      5.50            5.61           5.56              8.00  22.8           15                      11
16      5.59            5.70           5.73              8.00  22.9           15                      12
17      5.62            5.75           5.88              8.00  23.0           15                      12
18      5.64            5.77           6.00              8.00  23.1           15                      12
19      5.65            5.78           6.11              8.00  23.1           15                      12
20      5.65            5.79           6.21              8.00  23.2           15                      12
21      5.66            5.79           6.30              8.00  23.2           15                      12
22      5.66            5.79           6.38              8.00  23.2           15                      12
23      5.66            5.79           6.46              8.00  23.2           15                      12
24      5.66            5.79           6.52              8.00  23.2           15                      12
======  ==============  =============  ================  ====  =============  ======================  =============

The peak is 8 rows per cycle at every window, with a conflict-free latency of 15 cycles. Over seeds 1 to 3 the sustained figures move by 0.03 at most. With a four-entry input queue, or four-entry result FIFOs, the model's peak falls to 6.4 rows per cycle, and with five entries it holds at 8. The RTL's six-cycle loops need all six entries for the peak.

The planning figures for this design were about 3.0 rows per cycle at a window of 8, 4.1 at 10, 4.7 at 12, 5.7 at 16 and 6.5 at 24. With 16 reorder slots the model matches them within 0.05 at 8, 10, 16 and 24 (3.04, 4.13, 5.73 and 6.52), so the planning figures did not include the limit of an 8-slot reorder buffer. With the planned 8 slots the reorder buffer, not the window, sets the rate above a window of 15. The model gives 5.59 at 16, and about 5.65 from 18 to 24 where the plan expected 6.5. At a window of 12 the model gives 4.85, 0.15 above the planning figure, which is more than the spread over seeds. The assumptions behind that one planning figure are not recorded, so the difference cannot be traced further. It does not change the choice of window.

The four partitions together lose 0.05 to 0.15 rows per cycle against one partition alone, because the input queues and result FIFOs absorb most of the drift between them. The sustained target of 4 rows per cycle is met from a window of 10 (4.13), with little margin for build beats and back-pressure, and with 21% margin at 12.


Size
----

The cell counts below are estimates at the planned window of 16. The flop counts follow from the widths in the interface and from the pipeline above.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Unit
     - Level
     - Cells
     - Flops
   * - input queue (six batches), seed registers, configuration
     - partition
     - 2,600
     - 1,930
   * - hash, eight lanes
     - partition
     - 5,900
     - 344
   * - window and arbiter at 16 keys
     - partition
     - 4,500
     - 800
   * - lane-to-bank crossbar and grant register
     - partition
     - 2,500
     - 376
   * - eight bank slices (request, compare, result) and write registers
     - partition
     - 3,300
     - 1,200
   * - bank-to-lane crossbar and reorder buffer
     - partition
     - 6,500
     - 1,700
   * - build writer, retire and control
     - partition
     - 1,600
     - 340
   * - spine ingress, row-ID FIFO, column and result registers
     - top
     - 7,800
     - 4,720
   * - result FIFOs, six entries for each partition
     - top
     - 5,000
     - 4,820
   * - mask combine, prefix sum and shift network
     - top
     - 4,200
     - 1,860
   * - egress with skid register, APB, crossings, counters
     - top
     - 4,000
     - 2,400

That is about 26,900 cells and 6,700 flops for each partition, and 21,000 cells and 13,800 flops for the spine, against the requirement's estimates of 24,000 and 15,000. The spine's flop count alone shows that its estimate is low. Each key of the window costs about 50 flops and 280 cells.

Synthesis is run once at the planned window and the cells are counted. The requirements accept a ``PROBE_WINDOW`` from 8 to 24 keys, and the window is set within that range to come nearest 24,000 cells for each partition while the sustained rate keeps a margin over 4 rows per cycle for build beats and back-pressure. Because the 8-slot reorder buffer caps the rate above a window of 16, a window above 16 is taken only together with a larger reorder buffer. Where a level is still off its estimate, the planned size is corrected in this specification, and the design is neither padded nor cut. The chosen window is recorded in section Figures from the layout.

The first synthesis gave 29,425 cells per partition at a window of 16 and 26,835 at 12. The reorder buffer came to 9,400 cells, about 3,000 over its estimate, because each of its 64 lane entries takes its result from any of eight banks. The spine came to 28,870 cells with 13,785 flops, of which about 8,000 cells are inverters behind flops, since every ASAP7 scan flop has an inverted output only. The planned sizes are therefore corrected to about 27,000 cells for each partition and about 29,000 for the spine. The run record First synthesis and the choice of window gives the count by unit.

The window is 12. An earlier version of this section gave the accepted range as 12 to 24, so the first synthesis took 12 as the smallest window and did not try 10 or 11. The table below gives the sustained rates from 8 to 12. Windows of 8 and 9 miss the target of 4 rows per cycle in the cycle model, so the testbench was not run at them. For 10 and 11 the testbench ran as parameter trials on a copy of the package ``sjp_pkg`` with ``PROBE_WINDOW`` changed, compiled in place of the RTL's, so the RTL stays at 12.

.. list-table::
   :header-rows: 1
   :widths: 13 21 33 33

   * - Window
     - Cycle model
     - Testbench, ``result_ready`` high
     - Testbench, back-pressure
   * - 8
     - 3.04
     - not run
     - not run
   * - 9
     - 3.67
     - not run
     - not run
   * - 10
     - 4.13
     - 4.096, passed
     - 3.492, passed
   * - 11
     - 4.53
     - 4.496, passed
     - 3.719, passed
   * - 12
     - 4.85
     - 4.812, passed
     - 3.859, passed

The cycle model's column was made at commit a9a2171 in ``build/window_model`` by ``taskset -c 4 python3 model/cycle/throughput.py --windows 8:12 --jobs 1``, and it equals the table in section Throughput. The testbench columns come from the ``workload`` run (``+test=workload +seed=1``) and the ``backpressure`` run (``+test=backpressure +seed=3``), each with ``+period_ns=0.941``, on the RTL and testbench of commit a9a2171, whose RTL is that of the freeze at 35012f5. Each run went through the simulator's ``SIM_RTL`` line of the tool include with ``PD_CPUS=4``, in ``build/window_10``, ``build/window_11`` and ``build/window_12``, where ``workload.cmd`` and ``backpressure.cmd`` hold the command lines and the logs lie beside them. Every run ended with BENCH PASS, so every result beat matched the reference model and every port check held.

With ``result_ready`` high the figure is the testbench's own, rows probed per cycle over batches 200 to 2,200. The back-pressure run holds ``result_ready`` high on 10% to 100% of cycles and leaves the probe port idle in about 10% of cycles, and it prints no rate. Its figure is therefore the rows probed per cycle in which a batch was presented, counted at the ports by a monitor compiled beside the testbench, and the target does not apply to it. The same monitor gives the workload figures within 0.01. Over seeds 1 to 5 the workload figures move by at most 0.06, from 4.09 to 4.12 at a window of 10, 4.48 to 4.52 at 11 and 4.79 to 4.84 at 12. At 12 the sign-off run of the testbench measures 4.885 instead of 4.812, because Verilator, in which the sign-off command runs it, draws other keys and another clock phase from the same seed.

These figures decide the window. A window of 10 meets the target by 2.4% in the workload run, which leaves nothing for build beats, since each one waits until no batch is in flight, or for ``result_ready`` low. A window of 11 meets it by 12%, and 12 by 20%. The first synthesis shows about 650 cells for each key of the window (2,590 cells between 16 and 12), so 11 would save about 650 cells and 10 about 1,300. These two counts are estimates, because 10 and 11 were not synthesized. Against 11, a window of 12 gives 7% more rate in the workload run and 4% more with back-pressure for about 2.5% more cells, and the layout and sign-off were done at 12, so the window stays at 12.

The requirements' 111,000 cells count the cells as placed. Release 1.0 (run S7, commit eaf6269, and the release run R1, bit for bit the same layouts) placed 185,685 standard cells, taps and fill left out, against 136,121 after synthesis (four partitions of 26,835 and a spine of 28,781), and most of the growth was hold buffers: 31,332 in the block. Release 1.1 recovers most of them in the implementation alone, with the RTL still frozen at 35012f5 and ``PROBE_WINDOW`` at 12: hold margins by class of path from measured differences, the kit's delay cells in hold repair, scan hops regrouped by clock leaf, the top's input registers that feed the far boundary registers clocked early, and the top's scan chains balanced (section Clock distribution, section Test, and the run record Hold, buffer and scan-chain recovery).

The table compares release 1.0 with release 1.1, whose figures come from its release run R3 (``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit 188b9a5). Cells are counted by their instance names in the final DEF of each level and classified by ``scripts/buffer_census`` (hold buffers, repair buffers, inverters behind QN outputs); areas, die areas and power are the sign-off command's figures. The block counts four partitions and the top; its power is the top's sign-off figure, which includes the four partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - Partition, 1.0
     - Partition, 1.1
     - Top, 1.0
     - Top, 1.1
     - Block, 1.0
     - Block, 1.1
   * - Hold buffers (delay cells among them in 1.1)
     - 5,744
     - 1,769
     - 8,356
     - 4,563
     - 31,332
     - 11,639
   * - Repair buffers (slew, capacitance, fanout, setup, ports)
     - 2,493
     - 2,599
     - 5,701
     - 5,766
     - 15,673
     - 16,162
   * - Clock tree, trunk and spine padding
     - 387
     - 339
     - 1,042
     - 1,076
     - 2,590
     - 2,432
   * - Inverters behind QN outputs
     - 2,190
     - 2,214
     - 6,825
     - 6,949
     - 15,585
     - 15,805
   * - Cells as placed
     - 35,440
     - 31,556
     - 43,925
     - 40,305
     - 185,685
     - 166,529
   * - Standard-cell area
     - 5,646.2 um²
     - 5,338.2 um²
     - 7,781.7 um²
     - 7,480.7 um²
     - 30,366.6 um²
     - 28,833.4 um²
   * - Die area
     - 36,636.6 um²
     - 36,229.6 um²
     - 184,692.0 um²
     - 182,914.4 um²
     -
     -
   * - Sign-off power (workload, TT)
     - 56.8 mW
     - 56.6 mW
     - 244.0 mW
     - 242.9 mW
     -
     -

The hold buffers of the block fall by 63%, and the partition's by 69%, under half of release 1.0's. The top's fall by 45%. Its probe and build inputs keep 1,931 hold cells (about 1.6 for each input bit), because their hold counts from the mean clock arrival and sign-off picks the launch register of each corner in a session of its own, which the flow's repair, with both corners loaded, must allow for (section Clock distribution). The paths between its own registers keep 1,422, about as many as in release 1.0 (1,430), because the spread of the spine's clock arrivals between the trees of its roots and of its clock gates, about 80 ps at SS, was left as it was. The repair buffers rise by 3% and the inverters behind QN outputs by 1%: the delay cells are weak drivers and slower at SS, so setup repair buffers a little more after them, and setup repair clones and rebuilds inverters behind QN outputs by a number that moves with each layout. These three rows miss their targets of half of release 1.0's hold buffers at the top and no more repair buffers and inverters than release 1.0, and stand open in the pending list with their best figures and causes. The cell estimate of the requirements was a plan figure and is not a target; the design was neither padded nor cut to meet it.


Floorplan
---------

The die is a rectangle of about 420 x 384 um, with the spine running north to south at its centre. The two west partitions are stacked, and the east pair mirrors them. The sizes are derived from the SRAMs, the cell estimates and the wiring, and the first synthesis and floorplan settle them.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Figure
     - Derivation
     - Planned
   * - Partition height
     - two SRAMs of 84 um in each column, and 3.5 um at each end for the rows' halo
     - 175 um
   * - SRAM field width
     - four SRAM columns of 16.72 um and two 14 um channels
     - 95 um
   * - Partition width
     - the SRAM field and a band of about 85 um for the probe logic
     - 180 um
   * - Partition utilization
     - eight SRAMs (11,240 um²) and 24,000 cells at about 0.16 um² on average (3,900 um²), over 31,500 um²
     - 48%
   * - Spine width
     - about 1,250 wires run its length, against about 3,200 vertical tracks on M3, M5 and M7
     - 50 um
   * - Channel between the stacked partitions
     - no signal crosses it, because every partition pin faces the spine
     - 10 um
   * - South and north margins
     - 250 M4 and 187 M6 tracks for the pins beyond the spine's width, the APB wires and the clock trunk
     - 12 um
   * - West and east margins
     - edge clearance only
     - 5 um
   * - Die width
     - 5 + 180 + 50 + 180 + 5
     - 420 um
   * - Die height
     - 12 + 175 + 10 + 175 + 12
     - 384 um

The aspect ratio is 1.09, and the 10 um channel is within the 12 um limit for plain channels. Partition utilization counts standard cells, taps and SRAMs over the partition's core, which is the figure the partition's sign-off reports. About a quarter of the cells are scan flops of 0.36 um², hence the average of 0.16 um².

The first layouts on these figures routed the partition at 50.7% of its core, because the core was sized on the cells of the synthesized netlist. Placement repair, the clock tree, hold repair and the ECO add cells after the floorplan, so the partition's core is now sized on the cell area expected after routing, at 47.5% utilization. The growth comes from the recorded stages of run S6 (standard cells without taps and SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Stage of run S6
     - Cell area
     - Growth
   * - Synthesis
     - 4,344.3 um²
     -
   * - Scan swap, at the floorplan
     - 4,812.2 um²
     - 1.000
   * - Global placement, with design repair and port buffers
     - 5,080.0 um²
     - 1.056
   * - Clock tree and hold repair
     - 5,551.3 um²
     - 1.154
   * - Global route repair
     - 5,561.4 um²
     - 1.156
   * - ECO on the routed layout
     - 5,589.7 um²
     - 1.162

Release 1.0 multiplied the cell area after the scan swap by 1.162, added the SRAMs (11,235.8 um²) and an estimate of the taps, and divided by 0.475 to get the core area. The partition height is the next height that the top's 8.64 um stack step admits with a channel of at most 12 um: 188.46 um, in a step of 198.72 um that leaves 10.26 um. Its core was then 192.24 x 186.30 um and its die 194.40 x 188.46 um, or 36,636 um². The taller partition keeps the top's outline at about 1.1:1, where a wider one would have taken it to 1.18:1.

Release 1.1 adds fewer cells after the floorplan: in its first trial layout (P9, run record Hold, buffer and scan-chain recovery) the standard cells grew from 4,812.2 um² after the scan swap to 5,076.5 um² by global placement (1.055) and to 5,399.1 um² routed (1.122). The floorplan script now multiplies by 1.122, which gives a core of 190.08 x 186.30 um and a die of 192.24 x 188.46 um, or 36,230 um², within the 34,000 to 37,000 um² of the specification's limits; run S9 and the release runs R2 and R3 of release 1.1 routed it at 47.2% (5,338.2 um² of standard cells; the same layout). The top's die follows at 444.528 x 411.480 um (1.08:1, 182,914 um²).

The same growth sets the tolerance of the floorplan check on the placed partition. The check projects the placed layout to routing by adding 6.4% (1.122 / 1.055) to its standard cells and holds the projection to 48% within 1 point, the same as the targets check on the routed partition. In S9 the placed partition's 46.5% projects to 47.4%. With release 1.0's growth, the placed layout of S6, at 49.2%, projected to 50.7% and failed, which is what it routed to.

Inside a partition, drawn for the west orientation, the SRAMs stand in four columns of two along the outer edge. They are grouped in facing pairs, MY then R0, so that each pair's pins face a 14 um channel. The channel holds the request, compare and result registers of its four banks and their shared write register. The probe logic takes the band along the spine-facing edge, where the ports are. The read words never leave the channels.

About 930 wires cross the SRAM column next to the band: the bank requests (about 50 bits for each bank), the compare results (about 35 bits) and the two write buses. Above the SRAM obstruction, M6 is the only horizontal layer, with about 2,600 tracks over the 168 um of a column. The M6 power straps over the SRAM columns therefore leave at least half of the tracks free, so that these wires use no more than about 70% of the free tracks.

Each partition has about 634 pins. On M4 and M6 at every second track they fill about 35 um of the 175 um spine-facing edge, centred on the partition's clock pin at the middle of that edge. The pins lie beside the spine registers that drive and take them.

The spine's width is set by its long wires. About 1,250 wires run the length of the spine: the key columns, write buses and configuration of the two north partitions (about 840) and the results of the two south partitions (about 400). The 50 um width gives about 3,200 vertical tracks on M3, M5 and M7, so the long hauls take under half of them. The spine's own cells, about 21,000 with 13,800 flops, fill about a third of its area.

The south edge holds 1,231 pins (probe, build and scan) and the north edge 1,030 (result). On M5 and M7 at every second track they fill about 68 um and 57 um of edge, centred on the spine. The pins beyond the spine's width turn into it within the 12 um margin. The APB, clock and reset pins (85) sit on the west edge within the south margin, and their wires run east along the margin beside the clock trunk.

Partitions route on M1 to M6. The top routes on M1 to M7, and uses M7 over the partitions too. M8 and M9 carry power.


Clock distribution
------------------

The top owns the tree from the corner pin to every flop and SRAM clock pin. A trunk runs from the southwest corner along the south margin to the spine, and up the spine to the die's centre, about 400 um in all. Five matched branches start at the centre. Four go to the partition clock pins, each about 118 um away, and one goes to the spine's own tree, padded to the partitions' internal insertion. Each partition builds its own balanced tree, with its SRAM clock pins on the register tree rather than on a separate macro tree.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion at SS
     - Skew
   * - trunk, corner pin to a partition clock pin or the spine tap
     - at most 300 ps
     - 10 ps across the five taps
   * - partition, clock pin to flop or SRAM pin
     - 200 to 250 ps
     - 30 ps
   * - spine, tap to flop
     - padded to the partition's
     - 20 ps
   * - 5% OCV below the common point
     -
     - about 30 ps
   * - flat, corner pin to every sink
     - at most 600 ps
     - at most 100 ps (90 planned)

The common point of two sinks in different partitions, or of the spine and a partition, is the die's centre. Below it lie about 70 ps of branch and up to 250 ps of partition tree. At 5% late on one path and 5% early on the other, that gives about 30 ps. The budget is therefore 10 + 30 + 20 + 30 = 90 ps of flat skew, and 300 + 250 = 550 ps of flat insertion.

The partition tree has about 6,700 flops and eight SRAM clock pins, and the spine tree about 13,800 flops, most of them behind clock gates. The buses between the spine and the partitions are one-cycle hops between registers on different branches. Their setup and hold margins depend on the skew between a partition's tree and the spine's, which is why the spine is padded to the partitions' insertion rather than built short.

The project's clock report gives, from the flat timing, the insertion at each partition tap and at each SRAM clock pin, and every leaf net with its arrivals, against the flat skew. From release 1.3 it holds the flat skew to 95 ps at SS, TT and FF, 5 ps inside the limit, on every flop, SRAM clock pin and spare flop.

Three measures of release 1.3 keep that margin. Each SRAM clock pin is driven by a ``BUFx8`` of its own, beside the pin, from the parent of the nearest ungated leaf: its 25 fF took 78 to 97 ps through the ``BUFx4`` of the earlier releases and left the SRAMs the latest sinks of the flat tree. In the top, each clock gate whose registers see the clock more than 20 ps before the spine's target is padded at its output, since a gate over a few dozen registers has a tree of one level. The trunk and the five branches are routed at double spacing, and double width from M5 up, because the branches, alike in length and layers, took 16 to 28 ps by their neighbours' coupling and spread the taps by 14 ps with the default rule.

The top's input ports count from the mean clock arrival, and 5% OCV on about 270 ps of clock at FF on each side leaves their registers tens of picoseconds of hold to make up (up to 58.8 ps before repair in release 1.0). The registers that take an input port straight from the pin and pass it only to boundary registers at least 120 um away, up the spine, are therefore clocked about 30 ps (at SS) before the spine's target, on a root of their own; the long haul that follows keeps their own hold. Sign-off holds the registers on port paths to the mean within its window, and release 1.1 keeps them within it.

Hold is repaired at both corners, with the kit's delay cells (``HB1xp67`` to ``HB4xp67``, LVT) freed for the hold repair alone, and with margins by class of path taken from the differences that release 1.0 measured between the flow's own timing and sign-off's (record Buffer census of release 1.0). The partition repairs at 4 ps on placed and routed estimates and at 9 ps in the ECO on extracted wires (7 ps up to release 1.2), since sign-off read its hold up to 6.9 ps below the flow's extraction at FF, and the first layouts of release 1.3 read +3.1 ps with 7; flat timing read the partition's paths as the partition alone does, and its boundary paths with more slack, so the ports take no margin of their own. The top repairs at 4 ps and at 10 ps in the ECO (sign-off read up to 10.4 ps below the flow), with 4 ps more on its inputs, whose launch register sign-off picks in each corner's own session. All of this comes on top of the 8 ps hold uncertainty.


Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each passes a two-flop synchronizer of its own domain on assertion as well as on release, so no flop is cleared asynchronously. Inside, resets are synchronous and active high, because ASAP7's scan flops have no reset pin. The clock gates of the partitions OR the synchronous reset into their enables, so that a bank behind a closed gate is still reset. The spine's gates of the row and result FIFOs, the combine stage, the shift stage and the output register take no reset term, because the registers behind them hold data only and are never read before they are written.

In the ``clk`` domain, the engine-ready flag is cleared at the edge after the synchronizer's output rises, and the spine's internal reset starts one cycle later. No transfer is therefore taken by logic that is already in reset. The reset then passes a register beside each partition and the partition's own input register. Each partition returns ``ready_out`` through a register, and the spine registers it again. The flag is set when the spine is out of reset and all four registered ``ready_out`` bits are 1.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 48 ``clk`` cycles
     - spine, partitions, ``clk`` side of the crossings
   * - ``presetn``
     - 4 ``pclk`` cycles
     - APB slave, ``pclk`` side of the crossings

**Why 48 cycles for rst_n.** The synchronizer and the reset pipeline to the partitions need only a few cycles, because every stage repeats the reset for as long as ``rst_n`` is low, delayed by at most seven edges. The length is set by the APB crossing. The engine-ready flag reaches the ``pclk`` side through a two-flop synchronizer, which may miss the first ``pclk`` edge, so the ``pclk`` side sees the flag low by the third ``pclk`` edge after it falls. At the fourth edge the APB side ends a waiting access with ``apb_pslverr`` and drops its request. That is four ``pclk`` periods (40 ns), and the dropped request then needs two ``clk`` cycles to pass the ``clk`` side's synchronizer. 48 cycles (45.2 ns) cover both with about three cycles to spare. The ``clk`` side therefore always leaves reset with the request already low, and the ``pclk`` side always sees the core's reset, so a handshake cut by ``rst_n`` is neither completed twice nor left waiting.

**Why 4 cycles for presetn.** The synchronizer may miss the first ``pclk`` edge, so the reset reaches the APB slave by the third ``pclk`` edge after ``presetn`` falls, and the fourth edge applies it to every ``pclk`` register. The ``clk`` side needs no longer reset, only ``clk`` running, so that it sees the request fall. It sees the request fall and drops its acknowledge within a few ``clk`` cycles. A seed or JOIN write that is still waiting for the batches in flight is dropped at the first edge at which the synchronized request is low, or applied at that edge if no batch is in flight then, so no write outlives its request. After the reset, the ``pclk`` side ignores the acknowledge until it has seen it low, and the ``clk`` side raises the acknowledge only for the request that is up, so an acknowledge never completes another access.

**rst_n alone.** Every batch in flight is dropped, every seed and counter returns to 0, and JOIN returns to 0xF. The SRAMs keep their content. The APB slave stays up, answers STATUS and CONFIG, and ends every access to a ``clk``-domain register with ``apb_pslverr`` until the engine is ready again.

**presetn alone.** The APB slave and the ``pclk`` side of the crossings are cleared. The core keeps its state, JOIN included, and its traffic. A seed or JOIN write cut by the reset is applied at most once, and the probe port resumes either way.

What the ports show during and after each reset is given in the interface (section Resets at the ports).


Power
-----

The partition grid is M1 and M2 rails with M5 and M6 straps, and M5 straps over the SRAMs to reach their M4 pins. Its supply pins are on M6. The top adds M7 straps, which land on the partitions' M6 pins and on the spine's grid, and an M8 and M9 mesh, whose M9 straps are the block's supply pins.

=====  ==============  ==========  ==========  ================================================
Layer  Direction       Width       Pitch       Purpose
=====  ==============  ==========  ==========  ================================================
M5     vertical        0.12 um     5.4 um      both levels; 2.16 um over the SRAMs
M6     horizontal      0.288 um    5.4 um      both levels; the partition's supply pins
M7     vertical        0.544 um    5.4 um      top, over the whole die
M8     horizontal      1.7 um      5.4 um      top
M9     vertical        2.0 um      21.6 um     top; the block's supply pins
=====  ==============  ==========  ==========  ================================================

Each pitch holds one VDD and one VSS strap. A partition's current enters through its M6 pins at 1.3 ohm/um, so the M7 and M8 straps stand at the same 5.4 um pitch as M6, and the static drop at the partitions' pins is set by the short M6 and M7 runs to the next strap above. M9 is at its maximum width of 2 um, and M8 at 1.7 um keeps the 1 um spacing that wires of 1 um and wider need.

Each SRAM is taken at 3 mW, one access per cycle, which is 24 mW for each partition. The power of the logic comes from the activity of the testbench's workload run. Because the drops of the two levels add, the 3% static drop is split evenly, 1.5% inside a partition and 1.5% at the top. Every IR figure rests on these power estimates and is an estimate too.


Test
----

Every flop is scanned except the reset synchronizers. Each partition has four chains. The top has 21 chains at its ports, 20 in the ``clk`` domain and one in the ``pclk`` domain, and chains never cross between clocks. Chains 0 to 15 each pass through one chain of a partition (chain k through chain k mod 4 of partition k div 4), with spine flops before the partition's scan input and after its scan output, taken along the route from the scan ports on the south edge to the partition's pins; chains 16 to 19 hold spine flops only. The ``clk`` chains are balanced with the partitions' flops counted: about 1,600 flops in each partition chain and 39,367 ``clk`` flops in all give about 1,968 flops a chain, and the flow and the floorplan check hold every one within 5% of the mean. The ``pclk`` chain holds the 86 APB flops. A load then takes about 2,000 cycles, about 20 us at the 100 MHz shift clock. A spine flop beside each partition's scan pins also keeps the scan wires short that would otherwise cross the die.

A hop takes its scan input from the inverter that follows the previous flop's QN where that inverter stands within 10 um, so that its delay serves the hop's hold, and from QN itself otherwise. Once the clock tree is built, the flops of each run of a chain are regrouped by the leaf that clocks them, so that a hop crosses between leaves only where a group ends.

Clock gates are ``ICGx1`` behind the wrapper ``sjp_clock_gate``, with their test enable on ``scan_en``. They gate the banks of the input queue, the window, the reorder buffer, the result FIFOs and the output register.


Thresholds
----------

Flops and clock buffers are LVT. Logic is LVT, with SLVT where timing repair needs it. SLVT stays at or below 32% of the cells at each level, and hold buffers stay under 10% of the cell area.


RTL freeze
----------

The RTL is frozen at commit 35012f5, after the peak run of the testbench found the seven-cycle result-credit loop. Both levels were laid out and signed off from it. A later change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, named in its commit. Release 1.2 left ``rtl/`` at the freeze and carried its change as a patch. Release 1.3 folds that patch into ``rtl/``, ``tb/`` and ``model/``, and lays both levels out again from them. Release 1.4 changes ``sjp_s_control`` for the failing ``reset_apb`` cases of a write cut by ``presetn`` (commit 2f8114a) and lays the top out again (section Releases and ECOs).


Figures from the layout
-----------------------

The right-hand column gives the figures of run R3, the release run of release 1.1 (``make signoff SIGNOFF_RELEASE=1`` in a clean checkout of commit 188b9a5), from the sign-off command's reports and the project's own checks (run record Release 1.1). The planned column is that of the sections above.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Planned
     - From the layout run
   * - ``PROBE_WINDOW``
     - 16
     - 12 (commit a85db91)
   * - Cells, partition
     - 26,900 (24,000 aimed)
     - 26,835 after synthesis, 31,556 placed with buffers, taps and fill excluded
   * - Cells, spine
     - 21,000
     - 28,858 after synthesis, 40,305 placed
   * - Flops, partition and spine
     - 6,700 and 13,800
     - 6,418 and 13,785
   * - Die outline
     - 420 x 384 um
     - 444.53 x 411.48 um (1.08:1, 182,914 um²), channel 10.26 um
   * - Partition outline
     - 180 x 175 um
     - 192.24 x 188.46 um (36,230 um²)
   * - Partition utilization
     - 48%
     - 47.2% routed (46.5% placed)
   * - Trunk insertion at SS
     - at most 300 ps
     - 269.8 to 279.8 ps at the partition pins, flat
   * - Partition insertion at SS
     - 200 to 250 ps
     - 192 to 262 ps, 210 ps mean to the registers
   * - Flat insertion and skew
     - 600 ps and 90 ps
     - 555.1 ps and 99.1 ps at SS, 426.3 ps and 81.4 ps at TT, 358.6 ps and 75.8 ps at FF, flat
   * - SLVT share, partition and top
     - at most 32%
     - 1.4% and 1.6%
   * - Hold buffer area
     - under 10%
     - 2.6% and 4.9%
   * - Static IR drop, partition and top (estimate)
     - 1.5% each
     - 0.85% and 1.16% VDD, 0.74% and 1.09% VSS
   * - Longest scan chain
     - 3,400 flops (planned before the chains were balanced)
     - 1,969 flops (every top clk chain 1,968 or 1,969); 1,605 in a partition


Releases and ECOs
-----------------

Release 1.2 (commit 034a63e) was built as a functional ECO on the routed top of release 1.1: the patched RTL was synthesized, the fan-in cones of every register whose next state the patch changed were copied from that synthesis into release 1.1's routed database, the old cones were swept, and only the changed nets were routed, with every other clock net held. Gates inserted by hand in front of the combine stage's prefix sum would have been smaller, but the equivalence checker left ``u_combine.stage_count`` undecided against the new synthesis. The ECO'd top had a sign-off configuration of its own (``sjp_top_outer``), and release 1.2 stays buildable from its own commit, as releases 1.0 and 1.1 do.

Release 1.3 is a new base-layer layout of the same function. The patch is folded into ``rtl/``, ``tb/`` and ``model/``, both levels are laid out again from that RTL on release 1.2's outlines, pins and pin orders, and both carry spare cells (section Spare cells), so that a change after masks can be made in metal alone.

Release 1.4 drops a SEED or JOIN write whose request falls before it is applied (section Resets). Its top is laid out again from the mended RTL on release 1.3's outline, pins, pin orders and spare-cell rule, and its partition, whose RTL is unchanged, is release 1.3's layout as make rebuilds it. ``make signoff`` lays out and signs off ``sjp_partition`` and ``sjp_top``.

The ECO stages are kept for such a change (``mk/eco.mk``, ``flow/eco/``): a patch applied to a copy of the RTL and synthesized, the netlist patched on the routed top by fan-in cones, its equivalence with the new synthesis proved before any layout work, placement of new cells, routing of the changed nets with the others held, repair and final, and the check that every clock net outside the ECO's list keeps its wiring. The ECO's name, patch, register list and start database come from make variables, and nothing of it runs in ``make signoff``. The stages that add cells serve a base-layer ECO. A metal-only ECO rewires free spares instead (``scripts/spare_rewire``), and its equivalence matches registers by behaviour, since the spare flops have no partner in a new synthesis.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a change after masks can be made in the metal layers alone. The mix serves small control fixes, such as a gate into an enable, a sticky flag or a counter bit, and not datapath changes.

.. list-table::
   :header-rows: 1
   :widths: 18 28 10 44

   * - Kind
     - Cell
     - Per cluster
     - Inputs tied to, and use
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D to the cluster's TIELO, SE and SI on the scan chain of its leaf; a sticky flag or a counter bit
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - TIELO, TIEHI; a gate into an enable
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - TIELO, TIEHI; a two-way select
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - TIELO; an inversion in true polarity
   * - ``inv``, ``buf``
     - ``INVx2``, ``BUFx4``
     - 2 each
     - TIELO; polarity and drive
   * - ``delay``
     - ``HB2xp67``, ``HB4xp67``
     - 1 each
     - TIELO; hold, since a metal-only ECO can add no hold buffer
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's own constants, so that an ECO changes only wires and vias

A cluster holds 17 cells (all LVT) named ``spare_cNN_<kind>_<k>``, and its tie nets are ``spare_cNN_lo`` and ``spare_cNN_hi``. Every data input is on one of them and every output is open. A spare is free while its output is open, or, for a flop, while its D is still on the cluster's TIELO. The gates and the tie nets are under dont_touch, so that no repair resizes, buffers or removes them. The flops are not, because the tree builder must connect them.

Placement
~~~~~~~~~

The flow inserts the clusters in the floorplan stage, after the scan swap and before global placement, and fixes them there. It first places and repairs a copy of the level in a session of its own, as global placement and the placement stage will, and reads where its cells land. It then covers the rows within 30 um of those cells (every row in the top, whose margins and channels hold the repair buffers of the edge pins' long nets) with a greedy cover of 2 um bins, each cluster reaching 27 um, and places each cluster's cells side by side in the free sites of the rows nearest its centre. The 3 um between the reach and the 30 um rule cover the bins' size and the cluster's own extent. No cluster is placed by hand, so the count follows from the placement.

.. list-table:: Spare cells in run S16 (spare-cell report)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``sjp_partition``
     - ``sjp_top``
   * - Clusters
     - 29 (in every copy)
     - 60, of which 28 with flops
   * - Spare cells, against the level's other standard cells
     - 493 (1.6%)
     - 956 (2.4%)
   * - Spare flops
     - 58 (232 in the four copies)
     - 56 (2 on ``pclk``)
   * - Largest distance from a standard cell to its nearest cluster
     - 27.3 um
     - 27.7 um


The spare-cell report (``make check-spares``, and ``make check-spares-placed`` on the placed partition in CI) gives the clusters and cells by kind, the largest distance from any standard cell to the centroid of its nearest cluster, each spare flop's leaf and its scan connections, and fails above 30 um, on a missing cell of the mix, on a free spare whose input has left its cluster's ties, and on a spare flop on a gated leaf, on the early port registers' root or less than 5 ps inside either end of the flat spread at SS. Spare cells are counted apart from the function's cells in the targets check and the buffer census, and never as hold, repair or QN cells. A spare whose output an ECO has connected counts as the function's.

Spare flops
~~~~~~~~~~~

Each spare flop is a scan flop on the chain of its clock leaf, with only D tied, so that full scan holds and an ECO that uses one rewires only its D and Q. The chains are balanced with them, and no chain ends on a spare flop. The tree builder clocks them with the level's registers. After the tree is built, a spare flop whose leaf lies more than 20 ps from the mean arrival of the level's ungated leaves (the flow's own estimate at SS) moves onto the nearest leaf within that window, which is never behind a clock gate and never under the early port registers' root (``clock_root_ports_0_out``). The cluster beside the APB slave has its flops on a ``pclk`` leaf instead.

In the top, the clusters beyond the spine's trees (centroid outside 167.0 to 277.6 um in x: the west and east margins, the channels between the partitions and the outer ends of the north and south margins) carry no flops. A tree that reached a flop in a margin, 200 um from the spine, came out 130 to 150 ps late for all the registers of its band, and such a flop could not be clocked inside the spread. A metal-only ECO that needs a flop there takes one from a spine cluster or from the ``pclk`` cluster.

The tables below give every spare flop's leaf and the leaf's arrival at SS and FF from the flat clock report of run S16 (``make check-spares`` writes them). A partition's flops are listed once for each of the four copies. Every clk spare flop lies at least 5 ps inside both ends of the flat spread at SS (457.3 to 540.9 ps in S16).

.. include:: spare_flops.rst

Metal-only changes
~~~~~~~~~~~~~~~~~~

``make spare-nearest LEVEL=top INSTANCE=name`` (or ``LEVEL=partition``) lists the nearest free spares of each kind to an instance, with their distance and, for flops, their leaf and arrival at SS and FF. A metal-only ECO can add no hold buffer, so a fix that needs hold delay takes the cluster's two delay cells and two buffers, in series where needed, or those of a neighbouring cluster.

Synthesis keeps the combine stage's border, ports and register names (``u_combine``, module ``sjp_s_combine``), so that a metal-only change in front of its mask and count registers can be proved against a fresh synthesis of the changed RTL. A netlist trial rewired one free ``XOR2x1`` in front of ``u_combine.stage_mask[3]`` in the routed top's netlist (``stage_mask[3] <= mask[3] ~^ join_inner[3]``) and the equivalence checker proved it equal to the resynthesized RTL change in under a minute, with no compare point left undecided, and refused the same gate on bit 4 (run record Combine-stage netlist trial). The combine stage can therefore take a metal-only ECO at a mask bit where one spare gate realizes the change in true polarity. The other gates of the mix would store an inverted function of the bit, since only its true value is at hand at the register's D pin. The border costs about 600 inverters behind QN in synthesis, since the stage's registers must drive its output ports in true polarity.
