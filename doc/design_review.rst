Mildura-SJP design review
=========================

The plan of the engine was checked before design work by working concrete cases through it: batches, resets and accesses step by step, the budgets recomputed, and the cell counts and the clock and power plans set against the floorplan. Each fault below was shown with a failing case and is fixed in the Mildura-SJP specification and the Mildura-SJP interface. The last column names the testbench run or flow run that covers it. The testbench runs are workload, peak, backpressure, build_order, apb, reset_core, reset_apb, reset_crossing, reset_both and edges, and from release 1.2 outer_join.

.. list-table:: Faults in the plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An input queue of four batches is shorter than its credit loop. A credit spent at edge t returns for edge t + 5, so four credits give four batches in five cycles, 6.4 rows per cycle against a peak of 8.
     - high
     - A queue of six batches, one for each cycle of the RTL's six-cycle loop.
     - peak (8 rows per cycle on a conflict-free stream). The cycle model gives 6.4 with four entries.
   * - 2
     - A single alignment register cannot line up the four partitions. With three keys of column 3 in one bank, partition 3 retires batch N two cycles after partition 0, whose next two batches overwrite N before the masks are ANDed. One cycle of ``result_ready`` low at full rate loses data the same way.
     - high
     - A six-entry result FIFO for each partition with credits back to its retire stage, the four heads popped together, and a skid register so that ``result_ready`` is registered before use.
     - workload and backpressure, with every batch checked against the reference model.
   * - 3
     - A ``rst_n`` of 16 cycles (15 ns) is shorter than one ``pclk`` period plus its synchronizer. A seed write cut by it can land in the core while the APB side reports ``apb_pslverr``.
     - high
     - A ``rst_n`` minimum of 48 cycles, longer than four ``pclk`` periods. After either reset each side acts on a request only after it has seen it low.
     - reset_crossing, with ``rst_n`` at its minimum started in each cycle of an APB transfer and the outcome of that access checked.
   * - 4
     - A synchronous reset does not reach flops behind a closed clock gate. With ``result_ready`` low the output bank's gate is off, so ``result_valid`` stays 1 through reset, or X in a four-state simulation.
     - medium
     - Every clock gate ORs the synchronous reset into its enable.
     - reset_core with ``result_ready`` held low, and the four-state simulation after reset.
   * - 5
     - A port can take a transfer while the logic behind it is in reset. A registered ready falls only at the first edge after the reset arrives, and rises before the north partitions leave their pipelined reset.
     - medium
     - An engine-ready flag, set only when every partition reports out of reset, gates ``probe_ready``, ``build_ready`` and ``result_valid``.
     - reset_core and edges, with a batch and a build beat offered in the cycle ``rst_n`` falls and in the first cycle after it rises.
   * - 6
     - The planned rates were for one partition alone. With four partitions admitting independently, a window of 10 gives about 4.1 rows per cycle, which leaves no margin for build beats or back-pressure.
     - medium
     - The cell count chooses the window only within 12 to 24 of the 8 to 24 that the requirements accept (4.85 rows per cycle at 12). Testbench trials at 10 and 11 measured 4.096 and 4.496 (specification, section Size).
     - workload (at least 4 rows per cycle on uniformly random keys at half table load), and the cycle model.
   * - 7
     - The hash was estimated below its gate count. Eight lanes of 11 bits need 5,544 gates and 344 flops, about 5,900 cells against 4,000, which would push the window to its floor.
     - medium
     - The size table is corrected, and the window is set from the cell count of the first synthesis.
     - First synthesis, cells by unit against the size table, in the run records.
   * - 8
     - With 5% OCV below the common point, the flat skew budget left about 16 ps for the spine tree. A tree of its size behind clock gates gives 109 ps or more of flat skew against 100.
     - medium
     - The spine tree (20 ps) and OCV (30 ps) are budgeted rows, 10 + 30 + 20 + 30 = 90 ps in all.
     - Flat clock report, insertion at each partition tap and SRAM clock pin against the flat skew, at SS and FF.
   * - 9
     - The SRAM has no write mask, so a build write needs the whole bucket at its data pins, and about 900 wires cross the SRAM columns rather than the few the plan assumed.
     - low
     - A 128-bit write bus to a write register in each channel, shared by its four banks, and M6 tracks kept free over the SRAM columns.
     - build_order, and the partition's global route with no overflow over the SRAM columns.

A second reading of the plan found four more cases. Each holds for the plan as written and is settled in this design.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - The SRAMs are cleared by nothing. A bucket that the host does not write keeps the valid entries of an earlier table, so a host that writes only occupied buckets gets stale matches.
     - high
     - The host writes every bucket, empty ones with both valid bits 0, after power-up and at every table change.
     - build_order, which loads a full table over one with other entries.
   * - b
     - A build write can overtake keys that were taken and still wait in a window, because column credits return when a batch leaves the input queue, not when its keys are read.
     - high
     - ``build_ready`` is 1 only while no batch is in flight up to the result FIFOs.
     - build_order, with every key of a stream on one bank followed by a build beat to those buckets.
   * - c
     - A seed write changes the hash of batches that were already taken and wait in the input queues.
     - high
     - Seed writes wait in the ``clk`` domain until no batch is in flight, ``probe_ready`` is held at 0 meanwhile, and STATUS has an idle bit.
     - apb, with ``result_ready`` held low during a seed write.
   * - d
     - An engine-ready flag cleared asynchronously drops ``probe_ready`` and ``result_valid`` inside the neighbours' setup window, so the scan unit or the gather unit can lose or repeat a transfer.
     - high
     - Resets are synchronized on assertion as well as release. The flag clears on a ``clk`` edge and the internal reset starts one cycle later.
     - edges, asserting that these outputs change only just after ``clk`` edges.


The plan of release 1.2, which adds the JOIN register as a functional ECO on the routed top of release 1.1, was checked in the same way against the requirements, the plan and the released specification, interface and README. Each fault below is fixed in the Mildura-SJP specification and the Mildura-SJP interface. The check also found the ordering safe, because a JOIN write waits on exactly the condition that holds a seed write.

.. list-table:: Faults in the plan of release 1.2
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - JOIN flops placed beside their loads land on a gated leaf (the result FIFO entries and the combine stage, whose gates have no reset term). A write applied while no batch is in flight gets no clock edge, so JOIN keeps its old value while the access completes without error, and ``rst_n`` never sets it to 0xF. Equivalence and gate simulation from a random start fail.
     - high
     - The JOIN flops are clocked from an ungated leaf, and the path from JOIN into edge 13 is timed as one cycle.
     - outer_join, with a JOIN write while the engine is idle, read back, then batches checked against the reference model, and ``rst_n`` with JOIN at another value and 0xF read after it. Gate simulation of the ECO netlist from random starts, and equivalence of the ECO netlist.
   * - 11
     - An outer table's attribute 0 cannot be told from a missing key. A found key with attribute 0 and a missing key both give 0 in the field.
     - high
     - Attribute 0 is reserved in a table joined as an outer table, and the interface says so.
     - outer_join, in which a missing key in an outer table gives 0 with the row kept, and in which the reference model and the table loads keep attribute 0 out of outer tables.
   * - 12
     - The flat skew at SS has 0.9 ps left, and its latest sinks (result FIFO entries at 555.1 ps) are the leaves beside the ORs. The new clock pins and a rerouted leaf add 2 to 5 ps, and an ECO route can move other clock wiring.
     - high
     - The leaf is chosen by its arrival, ungated, with every sink at least 5 ps inside both ends of the spread at SS. Only the changed nets are routed, and the other clock nets keep their wiring. Flat skew of at most 100 ps before and after is a target of the ECO.
     - The flat clock report at SS, TT and FF on release 1.1's top and on the ECO'd top, with the chosen leaf's arrivals before and after.
   * - 13
     - ORs inserted by hand before the old prefix-sum logic, proved against a fresh synthesis, would leave ``u_combine.stage_count`` undecided, as it was against the RTL in 1.0 and 1.1, and equivalence fails on an undecided point.
     - high
     - The ECO copies the fan-in cones of the changed registers from the new synthesis and sweeps the old ones. The patched netlist is proved against that synthesis before layout.
     - Equivalence of the patched netlist before layout, and the sign-off equivalence of the ECO'd top.
   * - 14
     - A query on three tables that leaves the fourth key column constant, or its seed at 0, sends every key of that table to one bank. A batch then takes 8 cycles, which gives 1 row per cycle against 4.
     - medium
     - The interface requires seed rows and a spread key column, such as a copy of a joined column, for a table left out of a query.
     - The outer-join workload at JOIN = 0x7 with random keys, which prints ``outer_rows_per_cycle`` against at least 4 rows per cycle.

What release 1.2's runs gave for each fault (record run S12 and release run R4, the same layouts; run record Release 1.2):

.. list-table:: Results for the faults of release 1.2
   :header-rows: 1
   :widths: 4 96

   * - 
     - Result
   * - 10
     - The ``join_inner`` flops are clocked from ``clknet_leaf_14_clock_root_registers_2_out`` and ``seed_join`` from ``clknet_leaf_5_clock_root_registers_0_out``, both with no clock gate up to the root; ``command_join`` sits on ``command_seed``'s ``pclk`` leaf. The patched testbench's ``outer_join``, ``apb`` and reset runs pass on the RTL and, in sign-off's gate simulation, on the synthesized netlist and on the ECO'd top's final netlist, each from three random starts and from all ones. The ECO's patched netlist was proved equal to the new synthesis before layout, and sign-off proved the ECO'd top's netlist equal to it (13,791 of 13,791 registers). The path from JOIN into edge 13 is timed as one cycle, with +83.8 ps flat at SS.
   * - 11
     - The ``outer_join`` run (seed 12) passes, with missing keys in outer tables giving 0 in the field and the row kept; the bench keeps attribute 0 out of tables that it joins as outer and checks that no batch finds one.
   * - 12
     - Each chosen leaf lay at least 5 ps inside the SS spread of 456.0 to 555.1 ps. The flat clock report before (release 1.1, run R3) and after (S12, R4): insertion 555.1 / 426.3 / 358.6 ps against 553.9 / 429.8 / 361.9 ps and skew 99.1 / 81.4 / 75.8 ps against 99.1 / 85.9 / 80.0 ps at SS / TT / FF, within 600 and 100 ps. The leaves arrive at 488.6 to 489.9 ps (``join_inner``, 1.1: 487.9 to 488.6) and 509.9 to 510.9 ps (``seed_join``, 1.1: 493.3 to 494.1) at SS. The ECO rewired three clock leaves and kept every other clock net's wiring (``make check-eco-wires``, sign-off's ``frozen`` clock_tree). New signal wires beside held clock nets still moved some arrivals by up to 17 ps, which raised the skew at TT and FF.
   * - 13
     - The ECO copied the cones of 148 changed registers (563 gates) from the new synthesis and removed 478 cells; the patched netlist was proved EQUIVALENT before layout, and sign-off's equivalence of the ECO'd top passed. The comparison with the RTL leaves ``u_combine.stage_count[0]`` to ``[2]`` on 20,000 random cycles, as in releases 1.0 and 1.1.
   * - 14
     - The outer-join workload at JOIN = 0x7 printed ``outer_rows_per_cycle`` 4.832, a goal of ``sjp_top_outer`` (at least 4), and passed.

The plan of release 1.3, a new base-layer layout of release 1.2's function with spare cells in both levels, was checked in the same way against the requirements, the plan and the released README and specification. Each fault below is fixed in the Mildura-SJP specification.

.. list-table:: Faults in the plan of release 1.3
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A 40 um grid over the rows that skips the SRAMs puts no cluster in the partition's two SRAM channels, which hold every bank's request, compare, result and write registers: a register mid-channel is about 71 um from the nearest spare. In the top, the trunk's repeaters on the south margin and the west-edge APB logic were 50 to 195 um from the spine's clusters.
     - high
     - Clusters go where the cells are, from a trial placement with repair, and cover the rows within 30 um of them (every row in the top). The count follows from the rule, which is measured.
     - The spare-cell report of each level (clusters and cells by kind, the largest distance from any standard cell to its nearest cluster, at most 30 um), which fails on the placed partition with a cluster removed (a bad input in CI).
   * - 16
     - A metal-only ECO can add no hold buffer. A south-spine spare flop on the early-clocked root feeding a register on a gated leaf is about 30 ps short of hold at FF, and a cluster's BUFx4 and INVx2 give about 10 ps. A spare flop on a ``pclk`` leaf cannot serve a ``clk`` fix.
     - high
     - Two delay cells and a second buffer in each cluster. Spare flops on ungated ``clk`` leaves near the middle of the arrivals, never the early port registers' root, and a ``pclk`` cluster beside the APB slave. Each spare flop's leaf and arrival at SS and FF is published.
     - The spare-flop table in the specification, from the flat clock report at SS and FF, and the spare-cell report, which fails on a spare flop on a gated leaf, on the early root or within 5 ps of either end of the flat spread at SS.
   * - 17
     - Reaching 95 ps by moving the early-clocked port registers costs about one delay cell on each of some 500 input bits and setup on the 270 um hauls, against the floor of release 1.2's figures.
     - medium
     - The early clocking stays. The margin comes from the late end and the taps' spread: SRAM clock pins on ``BUFx8``, shallow gated trees padded, the trunk and branches at double spacing and width.
     - The flat clock report at SS, TT and FF, which fails above 95 ps, with the taps' arrivals and the earliest and latest sinks, before (release 1.2) and after.
   * - 18
     - A metal-only fix at the combine stage hand-inserts gates in front of the prefix sum, where ``u_combine.stage_count`` was undecided against a fresh synthesis, and equivalence fails on an undecided point.
     - medium
     - Synthesis keeps the combine stage's border, ports and register names. A netlist trial (one spare gate rewired by hand into a mask bit, against the resynthesized RTL change) shows whether the stage can take a metal-only ECO.
     - The netlist trial through the equivalence checker, recorded with its result (run record Combine-stage netlist trial).
   * - 19
     - About 240 unscanned spare flops break full scan, and stitching one later needs three metal cuts per flop in every chain of all four partition copies.
     - medium
     - Spare flops are scan flops on their leaf's chain, only D tied low.
     - The scan shift simulation through every chain, with the spare flops in the chain lengths, and the floorplan and scan check's chain balance.
