Partition at both corners and its outline for the top
=====================================================

The first layout of the partition at a window of 12 was repaired at SS
alone. Its sign-off run (``--only timing,layout,logic``) failed on two
checks::

   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_valid, col_valid, res_credit
   FAIL  slack        fail hold/func/FF: -0.01204 ns (at least 0), g_bank[4].u_bank.request_row[3]$_DFF_P_/QN
                      to g_bank[4].u_bank.u_sram.u_ram/addr_in[3]; 151 of 13910 endpoints miss

Hold into the SRAMs binds at FF. The SRAM's hold time is 50 ps at every
corner in its typical-only view, while the request registers' clock-to-output
falls from 75 ps at SS to 39 ps at FF, and each SRAM clock pin sits about
30 ps later than the registers that drive it.

Fixes
-----

Every layout session from the floorplan on now loads the slow and the fast
libraries as two corners (``CORNERS = slow fast``), with the SRAM's view in
both. Hold is repaired at both corners with a margin of 10 ps after the
tree and at global route, because flat timing reads hold inside a block
4 to 6 ps worse than the block's own timing. The ECO stage on the routed
database repairs hold only where either corner is under 6 ps.

Inputs that meet logic other than registers, buffers and inverters get a
buffer of their own at placement, kept from later repairs. In the partition
these are ``cfg_valid``, ``col_valid`` and ``res_credit``.

The outline was changed for the top at the same time. The top stacks two
partitions on a step of 8.64 um, where its rows and M6 tracks meet. A
height of 177.12 um left a channel of 4.32 um, so the height is now set to
179.82 um, which leaves 10.26 um in a step of 190.08 um. The width follows
from the utilization target of 0.485 on the synthesized cells, the scan
swap and the taps, and came to 190.46 um. The SRAM columns, their facing
pairs and the pins are placed as before.

Results
-------

Sign-off figures are from ``signoff run signoff/sjp_partition.toml --only
timing,layout,logic``. SRAM timing rests on a typical-only view, so these
figures are estimates.

==============================  ===============  ===============
Figure                          SS alone         both corners
==============================  ===============  ===============
die (um)                        195.32 x 177.12  190.46 x 179.82
utilization, final              49.6%            51.0%
cells after routing             32,283           35,524
setup slack, sign-off           +94.3 ps         +104.3 ps
hold slack, sign-off            -12.0 ps (FF)    +8.3 ps
hold buffers, share of area     3.6%             8.3%
SLVT share of cells             0.9%             0.5%
router violations               0                0
electrical                      FAIL (3 ports)   PASS
sign-off verdict                FAIL             PARTIAL, no check failed
==============================  ===============  ===============

The flow's own figures at the final stage are +87.3 ps setup at SS and
+8.4 ps hold at FF. The clock reaches the registers 204 to 263 ps after the
partition's clock pin (mean 214.5 ps, late derate), and the SRAM clock pins
at 246 to 263 ps. This file (``abstract/sjp_partition_clock.txt``) is what
the top pads its spine to.

The first ECO pass added 769 hold buffers to ends that already met its
margin, because the router pads narrow ends for coupling of its own accord.
The ECO now repairs only where an end misses, and every hold repair pads
only the ends under its margin (run P3 in ``runs.rst``). That brought the
hold buffers from 8.3% to 6.6% of the cell area and the utilization to
50.7%, with +106.3 ps of setup at SS and +6.2 ps of hold at FF in the
flow's final timing.

Not checked
-----------

DRC, LVS, the testbench, gate simulation and the power checks were not
part of these runs. P3 has not yet been through the sign-off command.
