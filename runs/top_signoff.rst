Top sign-off: power grid, input hold and flat timing
====================================================

Run S3 of ``first_signoff.rst`` left the top with one failing check, the
static IR drop (2.12% on VDD against the top's 1.5%), and the project's
flat timing without a result. This record covers the runs that closed
both. Excerpts of the reports are in ``runs/signoff/``.

Static drop at the partitions
-----------------------------

The drop of S3 sat at the partitions, 14.8 mV, while no spine cell dropped
more than 4.8 mV. The drop analysis takes a hardened partition as one
instance. Its 56.7 mW enter the grid through one node, which is tied to the
middle of each of the partition's 36 supply pin shapes. 33 of them are the
partition's M6 straps, 0.288 um wide at 0.38 ohm a square, which is
1.3 ohm/um. With the top's M7 straps 10.8 um apart, the nearest one stood
2.6 um from that node, and the M6 run alone was worth about 6 mV. Each M7
strap then carried the current of a whole partition column to M8 straps
that were also 10.8 um apart.

Trial grids were drawn on the S3 database in a scratch session, with the
same bump points, and analysed with the sign-off command's own script.
They were not kept:

=====  ==========================================================  ===========
Trial  Top grid                                                    VDD drop
=====  ==========================================================  ===========
E0     as S3 (M7 and M8 at a 10.8 um pitch)                        2.12%
E1     M7 at 5.4 um                                                1.52%
E4     M8 at 5.4 um                                                1.61%
E3     M8 at 5.4 um, M7 at 5.4 um over the partitions only         1.23%
E2     M7 and M8 at 5.4 um                                         1.02%
=====  ==========================================================  ===========

E0 gave S3's figure, so the trials are comparable. E2 became the grid
(commit 2cce97b). M7 power then takes a fifth of the layer's tracks,
which the top's routing did without new congestion, and M8 carries no
signals. ``signoff run signoff/sjp_top.toml --only ir`` on that layout
read 1.02% on VDD and 1.21% on VSS, and the ``sjp_top:ir`` row left
``signoff/pending``.

Run S4 (commit 2cce97b), the top alone
--------------------------------------

The new grid passed every check up to ``rtl`` but slack::

   FAIL  slack        fail hold/func/TT: -0.00318 ns (at least 0), probe_row_base[12] to
                      u_ingress.batch_base[12]$_DFF_P_/D; 1 of 29377 endpoints miss
                      fail hold/func/FF: -0.002412 ns (at least 0), probe_row_base[12] to
                      u_ingress.batch_base[12]$_DFF_P_/D; 2 of 29377 endpoints miss

The flow had read +9.6 ps of hold at FF. Input budgets count from the
register nearest the mean clock arrival. Sign-off picks it in one session
for each corner, and the flow's two-corner session picks another, so the
input launch moved by up to 12 ps. The top's ECO stage now repairs input
hold with 15 ps more than the 10 ps kept everywhere else. The SDC applies
that margin to every input's ``-min`` delay only when the ECO stage asks
for it (commit f6be06e). The ECO stage then inserted 741 hold buffers,
against 554 before. The run was stopped after ``rtl``.

Rebuilding from that commit reproduced the partition's netlist and
database and the top's routed netlist bit for bit, but not the
partition's GDS, whose stream carries the date it was written. The
sign-off command's ``levels`` check compares that file by hash with the
partition's own run, so the first attempt at S5 counted the partitions
with no power. It was stopped, and S5 ran on the partition's GDS of S2,
whose layout is the same. The GDS step now writes the stream again
without dates.

Run S5 (commit f6be06e), the top alone
--------------------------------------

The top passed every check (SIGNOFF PASS, 29 passed): setup +48.6 ps
(func, SS), hold +5.7 ps (FF) and +14.9 ps (TT), static drop 1.02% on
VDD and 1.21% on VSS with the partitions' 56.7 mW each, 243.6 mW in all,
DRC, LVS, levels, gate-level simulation and mutants.

The flow's router, though, had left 144 spacing violations on M8, one
between each pair of VDD and VSS straps, which the sign-off deck does not
report. The technology LEF wants 1 um between M8 wires of 1 um and wider,
and the straps of commit 2cce97b stood 0.7 um apart at 2 um wide. They are
now 1.7 um wide and 1 um apart at the same pitch (commit d89dd49), and
the router leaves no violation. That layout is signed off in run S6.

Flat timing
-----------

The project's flat timing reads both levels' final netlists and one SPEF
for each corner. The timer keeps one set of parasitics per corner, and
each ``read_spef`` replaces the last, so reading the top's SPEF and then
each partition's with ``read_spef -path`` left only the last file
annotated: the earlier trial, which read hold -77.9 ps at SS, had timed
the top with no wires at all. Its check that every net carries
parasitics had misread the timer's report and passed. ``scripts/flat_spef``
now writes the top's nets, every partition net under its instance path (as
``-path`` would name it), and the 635 nets across each partition's pins
joined into one network each. The annotation check counts both sections
of the timer's report and fails on a partition without parasitics (case
``flat_bare`` of ``make checks-cases``). Each corner is timed in a
session of its own, as sign-off does.

On the outputs of S5 it passed in both modes at both corners (func at SS:
setup +49.7 ps, hold +23.0 ps; flat skew 79.7 ps at SS). The figures of
run S6 below replace these.

Run S6 (commit 51ffa40), ``make signoff``
-----------------------------------------

``make signoff SIGNOFF_RECORD=1`` rebuilt both levels from an empty build
folder, with M8 at 1.7 um, and ran both sign-off runs and the project's
own checks. Every step passed. The partition came out bit for bit as in
S2 and passed every check again (SIGNOFF PASS, 27 passed): setup
+63.6 ps, hold +4.6 ps, drop 0.57%. The top passed every check (SIGNOFF
PASS, 29 passed)::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS sjp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================  ==========  ==========  ==========  ==========
Top figure                S3          S5          S6          Limit
========================  ==========  ==========  ==========  ==========
static drop, VDD          2.12%       1.02%       1.07%       1.5%
static drop, VSS          1.89%       1.21%       1.33%       1.5%
setup, worst (SS)         +53.7 ps    +48.6 ps    +9.1 ps     0
hold, worst (FF)          +6.2 ps     +5.7 ps     +5.8 ps     0
router violations         0           144 (M8)    0           0
cell area                 7,704 um2   7,743 um2   7,770 um2
hold buffers              8.1%        8.5%        8.7%        10%
========================  ==========  ==========  ==========  ==========

The worst setup path of S6 runs from a north partition's scan end to the
top's ``scan_out[5]`` in the func mode. The top's routing on the new grid
left it 9.1 ps of slack, where the worst path of S5 had 48.6 ps. The two
levels' drops add up to 1.90% on VSS, within the 3% of the requirements.
Nothing is left in ``signoff/pending``.

Flat timing on the outputs of S6:

==========  ==========  ==========  ==========  ==========
Mode        Corner      Setup WNS   Hold WNS    TNS
==========  ==========  ==========  ==========  ==========
func        SS          +12.6 ps    +19.9 ps    0
func        FF          +190.0 ps   +5.8 ps     0
shift       SS          +473.4 ps   +21.5 ps    0
shift       FF          +681.0 ps   +9.2 ps     0
==========  ==========  ==========  ==========  ==========

Flat setup reads 3.5 ps more than the top's own run, whose worst path ends
in the partition's Liberty view, and flat hold equals it. The clock
report, over all 39,401 clock pins of ``clk`` with the 32 SRAMs:

===============================  ==========  ==========  ==============
Figure                           SS          FF          Limit
===============================  ==========  ==========  ==============
partition clock taps             258-267 ps  175-182 ps  300 ps (plan)
flat insertion, latest pin       516.1 ps    329.9 ps    600 ps
flat skew                        72.3 ps     52.3 ps     100 ps
mean, each partition's sinks     473-482 ps  301-308 ps
mean, the top's sinks            478.1 ps    301.4 ps
===============================  ==========  ==========  ==============

The taps meet the plan's 300 ps. The 310 ps noted earlier was the clock
tree stage's estimate before routing. The latest pins at both corners are
SRAM clock pins. The other own checks passed as well: floorplan and scan
targets of the top, the targets (SLVT 0.5% and 1.6%, hold buffers 7.1%
and 8.7%, channels 10.26 um), scan shift through all 21 chains and the
four-state simulation. Reports are in ``runs/signoff/``.
