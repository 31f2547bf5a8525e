Mildura-SJP interface
=====================

The star-join probe engine takes batches of eight fact rows on its probe port, looks up each row's four foreign keys in four hash tables, and returns the rows whose keys match on its result port. A row is kept when its key is found in every table that the query joins as an inner table, and a table joined as an outer table only supplies its attribute. Tables are loaded through the build port, and the hash seeds, the join mode, status and counters are reached over APB. The probe, build and result ports and the scan chains run on ``clk``. The APB slave runs on ``pclk``, which is asynchronous to ``clk``.

This document gives what you see at the ports and registers of ``sjp_top`` and of the partition ``sjp_partition`` in releases 1.2 and 1.3, which have the same ports, pins and registers (release 1.3 lays both levels out again with spare cells). Release 1.1 differs only in that it has no JOIN register and joins every table as an inner table (section APB registers). How the engine is built is given in the Mildura-SJP specification.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, at any period from 941 ps to 10 ns in functional mode and at 10 ns in shift mode. The reset lengths hold over that range.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously. Its minimum length is given in the specification, section Resets.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``probe_valid``
     - in
     - 1
     - clk
     - A probe batch is offered
   * - ``probe_ready``
     - out
     - 1
     - clk
     - The engine takes a probe batch at this edge
   * - ``probe_row_base``
     - in
     - 32
     - clk
     - Row ID of lane 0
   * - ``probe_key0`` to ``probe_key3``
     - in
     - 256 each
     - clk
     - Key column c of the batch, probed in table c
   * - ``build_valid``
     - in
     - 1
     - clk
     - A build beat is offered
   * - ``build_ready``
     - out
     - 1
     - clk
     - The engine takes a build beat at this edge
   * - ``build_data``
     - in
     - 128
     - clk
     - Build beat
   * - ``result_valid``
     - out
     - 1
     - clk
     - A result beat is offered
   * - ``result_ready``
     - in
     - 1
     - clk
     - The gather unit takes the result beat at this edge
   * - ``result_count``
     - out
     - 4
     - clk
     - Number of surviving rows, 0 to 8
   * - ``result_rows``
     - out
     - 1024
     - clk
     - Surviving rows, left-justified
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Access failed, valid when ``apb_pready`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     -
     - Scan chains, mapped as in section Scan chains


Port timing
-----------

Delays count from the mean clock arrival at the port registers. The ready of each interface has the same budget as its data. Minimum input and output delays are 0, every input is driven by ``BUFx4_ASAP7_75t_R``, and no input reaches an output without passing a register.

=========  ======  =====================================  ====
Interface  Edge    Input and output delay                 Load
=========  ======  =====================================  ====
Probe      south   376 ps                                 4 fF
Build      south   470 ps                                 4 fF
Result     north   423 ps                                 8 fF
APB        west    5 ns of ``pclk``                       4 fF
Scan       south   half the shift period                  4 fF
Clocks     west    at the southwest corner
=========  ======  =====================================  ====


Transfers
---------

A transfer takes place at a rising ``clk`` edge at which valid and ready are both 1. The rules below hold for the probe, build and result ports.

* ``probe_ready`` and ``build_ready`` are functions of registered state. They never depend on an input in the same cycle, and they are never 1 together.
* The engine takes what is offered at the edge of the transfer. It does not need the scan unit to hold ``probe_valid`` or ``build_valid`` until they are taken, but it never takes a beat without its valid.
* Once ``result_valid`` is 1, it stays 1 and ``result_count`` and ``result_rows`` stay stable until the beat is taken.
* ``result_ready`` can change in any cycle. The engine registers it before it stops anything.
* Every output changes only just after a rising ``clk`` edge (or ``pclk`` edge for APB outputs), resets included.


Probe batch
-----------

A probe batch holds eight rows in lanes 0 to 7. Key r of column c sits at ``probe_keyc[32*r +: 32]``. Lane r has the row ID ``probe_row_base + r`` modulo 2\ :sup:`32`.

``probe_ready`` is 1 when every partition's input queue has room, fewer than 32 batches are in flight, no build beat or seed write holds the port off, and the engine is ready. Every batch taken gives exactly one result beat, and result beats leave in the order in which their batches were taken.


Hash and buckets
----------------

Table t is held in partition t as 2,048 buckets of two entries. The bucket address of key k in table t is the H3 hash of k under the seed matrix of table t. Bit i of the address is the parity of ``k & SEED[t][i]``, for i from 0 to 10. Address bits [2:0] select one of eight banks and bits [10:3] the row in that bank.

An entry is 57 bits.

==========  =======  ============================
Bits        Field    Meaning
==========  =======  ============================
[56]        valid    The entry holds a key
[55:32]     attr     Attribute returned on a match
[31:0]      key      Dimension key
==========  =======  ============================

A probe of key k in table t reads the bucket at its address. Entry e matches when its valid bit is 1 and its key equals k. When both entries match, entry 0 wins. A hit returns the attribute of the winning entry, and a miss returns attribute 0.


Build beat
----------

A build beat writes one whole bucket, both entries, of one table.

===========  ==========================================
Bits         Field
===========  ==========================================
[56:0]       Entry 0
[113:57]     Entry 1
[124:114]    Bucket address (bank in [116:114], row in [124:117])
[126:125]    Table number
[127]        Reserved, ignored
===========  ==========================================

The host computes the hash, places the entries, and keeps the keys whose bucket is full. The SRAMs are neither cleared by reset nor by any other operation, and their content is random at power-up. You must therefore write all 2,048 buckets of a table, the empty ones with both valid bits 0, after power-up and at every table change. A new seed for a table is a table change, and so is ``rst_n``, which sets every seed to 0. A bucket that is not written keeps the entries of an earlier table, and a probe can match them.

The build port has priority over the probe port. If ``build_valid`` is 1 at an edge, ``probe_ready`` is 0 in the next cycle, and it stays 0 in every cycle that follows an edge at which ``build_valid`` is 1. ``build_ready`` is 0 while any batch that was taken is still in flight. A batch is in flight until its results have left the result FIFOs, which can be before its result beat is taken at the port. While no batch is in flight and the engine is ready, ``build_ready`` is 1 in every cycle that follows an edge with ``build_valid`` 1, so a stream of build beats is taken at one per cycle.


Result beat
-----------

Lane r of a batch survives when its key hits in every table whose JOIN bit is 1. With JOIN at its reset value 0xF, and always in release 1.1, that means all four tables. With JOIN at 0 every lane survives and every batch gives 8 rows. The surviving lanes are packed in lane order into rows 0 to ``result_count`` - 1, and every row at and above ``result_count`` is zero. Row j sits at ``result_rows[128*j +: 128]``.

==========  =================================================
Bits        Field
==========  =================================================
[127:96]    Row ID (``probe_row_base`` plus the original lane)
[95:72]     Attribute from table 3
[71:48]     Attribute from table 2
[47:24]     Attribute from table 1
[23:0]      Attribute from table 0
==========  =================================================

The attribute field of table t holds the attribute of the entry that the lane's key hit in table t, and 0 where it missed. For an inner table every surviving lane has a hit, so the field always holds a found attribute. For an outer table the field is 0 where the key was not found, and the lane is kept.

A batch with no survivors gives a beat with ``result_count`` 0 and all rows zero.


Inner and outer tables
----------------------

Each bit of JOIN sets how its table is joined. A table with its bit at 1 is an inner table and filters the lanes. A table with its bit at 0 is an outer table. It filters nothing and only fills its attribute field, as given in section Result beat. The two rules below let you use outer tables.

**Attribute 0 is reserved in outer tables.** A missing key and a found entry with attribute 0 both give 0 in the field, so you must load no entry with attribute 0 into a table that you join as an outer table. A 0 in an outer table's field then means that the key was not found.

**Tables left out of a query.** A table that a query leaves out is joined as an outer table, and you ignore its field. Its seed rows must still be written, and its key column must still carry keys spread over the eight banks. A copy of a column that the query joins serves. The table is still probed for every lane, and a constant column or an all-zero seed sends every key of the batch to one bank. That bank reads one key a cycle, so a batch takes 8 cycles and the engine falls to one row per cycle, where random keys give at least 4.

With these rules kept, the rates and latencies do not depend on JOIN, and ROWS still sums ``result_count``.


APB registers
-------------

The slave follows APB3 timing on ``pclk``. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1
   :widths: 26 12 8 8 10 36

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Meaning
   * - 0x000 + 0x40 t + 4 i (t 0 to 3, i 0 to 10)
     - SEED[t][i]
     - write
     - clk
     - 0
     - Row i of the seed matrix of table t. Reads return 0.
   * - 0x100
     - STATUS
     - read
     - pclk
     - 0
     - Bit 0 ready: the engine is out of reset. Bit 1 idle: no batch in flight, no build beat offered or in progress, and no seed write waiting. Both are synchronized copies of the core's state.
   * - 0x104
     - BATCHES
     - read
     - clk
     - 0
     - Batches taken, wrapping at 2\ :sup:`32`
   * - 0x108
     - ROWS
     - read
     - clk
     - 0
     - Sum of ``result_count`` over the result beats taken, wrapping
   * - 0x10C
     - STALLS
     - read
     - clk
     - 0
     - ``clk`` cycles with ``probe_valid`` 1, ``probe_ready`` 0 and the engine ready, wrapping
   * - 0x110
     - CLEAR
     - write
     - clk
     -
     - Any write clears BATCHES, ROWS and STALLS. Reads return 0.
   * - 0x114
     - CONFIG
     - read
     - pclk
     - fixed
     - Bits [7:0] PROBE_WINDOW, [15:8] input queue depth (6), [23:16] result FIFO depth (6)
   * - 0x118
     - JOIN
     - read, write
     - clk
     - 0xF
     - From release 1.2. Bit t (0 to 3) is 1 when table t is joined as an inner table and 0 when it is joined as an outer table. Bits [31:4] read 0 and ignore writes.
   * - any other
     - unmapped
     -
     -
     -
     - Reads return 0, writes are ignored, ``apb_pslverr`` is 1

Unused bits read as 0. A write to a read-only register and a read of a write-only register have no effect, and they complete like any other access to their domain.

JOIN exists from release 1.2. In release 1.1 address 0x118 is unmapped, so an access to it completes in the first access cycle with ``apb_pslverr`` 1, a read returns 0 and a write is ignored. A read of 0x118 therefore tells the two releases apart.

.. list-table:: APB access outcomes
   :header-rows: 1
   :widths: 34 30 10 26

   * - Access
     - Completes
     - ``apb_pslverr``
     - Effect
   * - STATUS or CONFIG
     - in the first access cycle
     - 0
     - read
   * - unmapped address
     - in the first access cycle
     - 1
     - none
   * - clk-domain address, STATUS.ready 1 in the access phase and while it waits
     - after wait states
     - 0
     - applied once
   * - clk-domain address, STATUS.ready already 0 when the access starts
     - in the first access cycle
     - 1
     - none that outlasts the reset, and read data 0
   * - clk-domain address, STATUS.ready falling while it waits
     - once the ready copy is seen low
     - 1
     - none that outlasts the reset, and read data 0

An access to a clk-domain address crosses into the ``clk`` domain through a request and acknowledge handshake, and ``apb_pready`` stays 0 until the handshake is done. A SEED write also waits in the ``clk`` domain until no batch is in flight. From the cycle after that side sees the request, it holds ``probe_ready`` at 0, and it releases it once the seed row is written to its partition, or once the write is dropped because ``presetn`` cut the access. A counter read returns the counter's value at one ``clk`` edge during the access.

While ``result_ready`` is held at 0 with batches in flight, a SEED write cannot complete, and it holds the APB bus.

A JOIN write is taken in the ``clk`` domain exactly as a SEED write is. It waits until no batch is in flight, holds ``probe_ready`` at 0 while it waits, keeps STATUS.idle at 0, and holds the APB bus in the same way. Its new value is applied at the edge at which a seed row would be written, and the access completes only after that edge. A JOIN read returns the value in place at one ``clk`` edge during the access, so a read that follows a completed write returns the written value. Like any ``clk``-domain access, an access to JOIN while STATUS.ready is 0 ends with ``apb_pslverr`` 1, as in the table of access outcomes.


Resets at the ports
-------------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each passes a two-flop synchronizer of its own domain on assertion and on release, so every output changes only just after an edge of its own clock. An engine-ready flag gates ``probe_ready``, ``build_ready`` and ``result_valid``, and it is 0 from shortly after ``rst_n`` falls until every partition has left reset.

**rst_n falls.** Until the flag clears, the ports work as before. A batch or build beat taken at those edges is taken at the port and then lost in the reset: no result beat appears for the batch, and the build beat may or may not be written. A result beat taken at those edges is a normal beat of an earlier batch. From the flag's clearing edge on, ``probe_ready``, ``build_ready`` and ``result_valid`` are 0. Every batch that has no result beat by then is dropped, and no result beat of it appears after the reset.

**rst_n rises.** The three outputs stay 0 in the first cycle after the release and until the engine is ready again. BATCHES, ROWS, STALLS and every seed are then 0, and JOIN is 0xF. The SRAM content is kept, but it is treated as a table change, as given in section Build beat.

**rst_n alone.** The APB slave stays up. STATUS and CONFIG answer as usual. JOIN returns to 0xF, and no JOIN write cut by the reset outlasts it. An access to a clk-domain address ends with ``apb_pslverr`` 1 while STATUS.ready is 0, as in the table of access outcomes. An access cut by the reset is never completed twice or half, because after either reset each side of the handshake acts on a request or acknowledge only after it has seen it low.

**presetn falls.** An access whose completing edge comes before the synchronized reset reaches the slave completes normally. After that, ``apb_pready`` is 0 and nothing is read or written until the reset has ended. A SEED or JOIN write cut by ``presetn`` is applied at most once, either in full or not at all. The core keeps its state and its traffic, JOIN included, and ``probe_ready`` resumes whichever way the cut write ends.

**presetn rises.** An access started in the first cycles after the release is held with ``apb_pready`` 0 until the synchronized reset has ended, and then completes normally. ``presetn`` does not clear the synchronized copies of ready and idle, so STATUS reads the core's state as soon as the reset has ended, and an access held over the release completes as in the table of access outcomes.

**Both resets.** Each domain acts as under its own reset, and the core's registers read as after ``rst_n`` alone once STATUS.ready is 1. JOIN is then 0xF.

The edges below depend on the depth of the synchronizers and of the reset pipeline to the partitions. The planned figures follow from the specification (section Resets). The right-hand column gives the figures of the RTL at commit 35012f5, and the testbench checks them.

.. list-table:: Reset timing at the ports
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Planned
     - From the RTL
   * - ``probe_ready``, ``build_ready`` and ``result_valid`` fall, counted in ``clk`` edges after ``rst_n`` falls
     - 3rd edge, 4th if the first synchronizer flop misses
     - 3rd edge (two synchronizer stages, then the flag register), 4th if the first stage misses
   * - The same outputs may rise, counted in ``clk`` edges after ``rst_n`` rises
     - not before the 8th edge
     - not before the 9th edge (10th if the first synchronizer stage misses), with the partitions' two-register reset pipeline
   * - ``apb_pslverr`` window for clk-domain accesses, in ``pclk`` edges: STATUS.ready falls after ``rst_n`` falls, and rises after ``rst_n`` rises
     - rule only
     - STATUS.ready falls 2 to 3 ``pclk`` edges after the flag clears, so within 3 ``pclk`` cycles and 4 ``clk`` cycles of ``rst_n`` falling, and rises 2 to 3 ``pclk`` edges after the flag sets, within 4 ``pclk`` cycles of ``rst_n`` rising
   * - A read or CLEAR write completes, in ``pclk`` cycles after its setup phase, with STATUS.ready 1
     - rule only
     - 6 ``pclk`` cycles with the engine idle (bench run ``reset_crossing``, seed 8), more for a SEED write while batches are in flight (8 in run ``apb``)


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A build beat, then a probe of the same bucket
     - A batch taken after the build beat sees the new bucket.
   * - A probe, then a build beat for its bucket
     - A batch taken before the build beat sees the old bucket. The build beat is taken only once no batch is in flight.
   * - A build beat offered while keys wait in a partition's window
     - Cannot happen. ``build_ready`` stays 0 until every batch taken has left the result FIFOs, and ``probe_ready`` is 0 from the cycle after ``build_valid`` is seen.
   * - Two build beats for one bucket
     - The later one wins.
   * - Two lanes of a batch with one key
     - Both lanes get the result of that key. They read the bucket one after the other, and the order is free.
   * - Two keys on one bank of one table, in one batch or in two
     - The older key is read first, and within a batch the lower lane. The order changes only the timing, never the results.
   * - Both entries of a bucket match
     - Entry 0 wins and its attribute is returned.
   * - A SEED write during probe traffic
     - A batch taken before the access's setup phase is hashed with the old seed, and a batch taken after the access completes with the new one. A batch taken during the access uses either the old or the new seed row for every lane. Because the 11 rows of a table are written one at a time, you change seeds only between queries and then reload the table.
   * - A JOIN write during probe traffic
     - The write waits until no batch is in flight, as a SEED write does. Every batch taken before it is applied is combined with the old value and every later batch with the new one, so no batch sees two values. At the port, a batch taken before the access's setup phase uses the old value, and a batch taken after the access completes uses the new one. A batch taken during the access uses one of the two.
   * - A SEED or JOIN write and a build beat waiting together
     - They touch different state. The order is free.
   * - A table reload
     - Every bucket must be written, as given in section Build beat. Otherwise probes can match entries left from an earlier table.
   * - A counter read during traffic
     - Returns the value at one ``clk`` edge during the access.
   * - A CLEAR write during traffic
     - Counters restart from 0 at one ``clk`` edge during the access. An event at that edge may or may not be counted.
   * - An APB access while the core is in reset
     - As in the table of access outcomes, with the window in the table of reset timing.
   * - A transfer in the cycle a reset starts, or in the first cycle after it ends
     - As in section Resets at the ports.


Cycle-exact and outcome-only behaviour
--------------------------------------

The testbench checks the following against every cycle.

* A transfer takes place exactly at an edge with valid and ready both 1.
* ``probe_ready`` and ``build_ready`` are never 1 together.
* ``probe_ready`` is 0 in every cycle that follows an edge at which ``build_valid`` is 1.
* The result beat is stable while ``result_valid`` is 1 and ``result_ready`` is 0.
* Outputs change only just after an edge of their own clock.
* ``apb_pready`` is 1 only in the access phase of a transfer, never in a setup phase or between transfers, except in the first three ``pclk`` cycles after ``presetn`` falls, when the slave can still complete the access that the reset cut. Ignore ``apb_pready`` while ``presetn`` is low.
* STATUS and CONFIG complete in the first access cycle, and unmapped addresses fail there, as does a clk-domain access that starts while STATUS.ready is 0.
* A conflict-free batch taken while the engine holds no other batch, with ``result_ready`` at 1, is offered on the result port just after the 15th edge after it is taken. The requirement's bound is 18 cycles.
* A batch that finds all eight reorder-buffer slots of its partition busy enters the window at the edge at which the oldest batch there retires (the edge that sets ``res_valid``), so the full buffer costs it no cycle. With ``result_ready`` held at 1 and no build beat or seed write in the stream, each result beat is then offered just after the edge that follows from this rule and from the pipeline, the arbiter and the credits given in the specification (sections Pipeline, Probe window and arbiter, and Queues and credits).

In these rules and in those below, a JOIN write counts as a seed write.

The rest is defined only as an outcome: the content and order of result beats, the number of cycles any other batch takes while ``result_ready`` is 0 at some edge or a build beat or seed write is in the stream, how long a build beat or seed write waits, the order in which lanes share a bank, the wait states of clk-domain accesses, the edges around a reset (within the bounds in the table of reset timing), and the counter values seen by a read during traffic.


Partition ports
---------------

``sjp_partition`` holds table p when placed as ``u_partitionp``. Every output is driven straight from a register and every input goes straight into a register. Every port lies on the edge that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``reset_in``
     - in
     - 1
     - Synchronous reset, active high, from the spine's reset pipeline
   * - ``ready_out``
     - out
     - 1
     - 1 when the partition is out of reset
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Four scan chains. ``scan_out`` is tied to 0 in the RTL and stitched in the flow.
   * - ``cfg_valid``
     - in
     - 1
     - One seed-row write. The spine decodes the table number, so only the addressed partition sees it.
   * - ``cfg_addr``
     - in
     - 4
     - Seed row, 0 to 10. Rows 11 to 15 are ignored.
   * - ``cfg_data``
     - in
     - 32
     - Seed row value
   * - ``col_valid``
     - in
     - 1
     - One batch of this partition's key column
   * - ``col_keys``
     - in
     - 256
     - Key of lane r at ``[32*r +: 32]``
   * - ``col_credit``
     - out
     - 1
     - One-cycle pulse when a batch leaves the input queue
   * - ``wr_valid``
     - in
     - 1
     - One bucket write. The spine decodes the table number.
   * - ``wr_addr``
     - in
     - 11
     - Bucket address
   * - ``wr_bucket``
     - in
     - 114
     - Entry 1 in [113:57], entry 0 in [56:0]
   * - ``res_valid``
     - out
     - 1
     - One result per batch, in batch order
   * - ``res_hit``
     - out
     - 8
     - Hit of each lane
   * - ``res_attr``
     - out
     - 192
     - Attribute of lane r at ``[24*r +: 24]``, 0 on a miss
   * - ``res_credit``
     - in
     - 1
     - One-cycle pulse when the spine pops one entry of this partition's result FIFO

The spine and the partition keep these rules between them.

* The spine starts with six column credits for each partition. It sends ``col_valid`` only with a credit, and gets one back with each ``col_credit`` pulse.
* The partition starts with six result credits. It sends ``res_valid`` only with a credit, and gets one back with each ``res_credit`` pulse.
* The spine sends ``wr_valid`` and ``cfg_valid`` only while no batch is in flight in the engine. A batch given on ``col_valid`` at a later edge than a write sees the write, and a batch given after a ``cfg_valid`` pulse is hashed with the new seed row.
* ``ready_out`` follows ``reset_in`` through two registers. The spine sends nothing to a partition while its engine-ready flag is 0.
* A conflict-free batch given on ``col_valid`` at edge n gives ``res_valid`` at edge n + 9 when the partition holds a result credit.


Scan chains
-----------

======================  ==========================================
Chains                  Domain
======================  ==========================================
4p to 4p + 3            partition p (p from 0 to 3), ``clk``
16 to 19                top, ``clk``
20                      top, ``pclk``
======================  ==========================================

Chains never cross between clocks. In the RTL the top's own ``scan_out[20:16]`` are tied to 0, and ``scan_out[4p+3:4p]`` come from partition p. The flow stitches the chains.
