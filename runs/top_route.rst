Top run top-10: tree, routing and sign-off on run chan-12's views
=================================================================

Run top-10 took run top-9's placement (the 21.6 um band, the west pins in
it) on the views of partition run chan-12 through the tree and global
routing, stage by stage, with 8 threads.

Tree
----

The root clock mux now stands beside the core_clk port, the partition
branch is unrepeated over its 107 um, the top's pads stand beside the tree
root, and each far metadata macro hangs on a chain of buffers every 70 um
from a tap raised until the macro is no later than the register mean:

.. code-block:: text

   cts: u_core_clock_mux/_4_ moved beside port core_clk at 194.4 243.5
   cts: 0 repeaters over 107 um from the root to the partition trunk
   cts: clkblock_pad_core_clk mean 281.9 ps before padding, target 270
   cts: clkpad_core_clk mean 458.9 ps before padding, target 540
   cts: clkpad_core_clk mean 543.3 ps after 2 pad buffers
   cts: core_clk ss 7591 pins, mean 542.3 ps, min 511.6, max 581.2
   [INFO RSZ-0046] Found 3399 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5241 hold buffers.

Before padding, the sixteen metadata macros were clocked at 409 to 441 ps
against a register mean of 426 ps; in the first trees of run top-9 (on run
chan-11's views) a data macro was clocked 100 ps after the registers, fed
over 150 um by the tap's own buffer, and the partition branch reached
334 ps, because the placer and then the tree builder had moved the root
mux 143 um from its port. After the tree and its repair only the ch_clk
scan outputs missed setup at SS (scan_out[15] by 603 ps, see
``signoff/pending``), and u_chan3/scan_in[2] by 57 ps.

Global route
------------

With the partition side pins buffered and a fifth of each layer held back,
global routing ended with no overflow. On the routed wires the core_clk
tree read 70 ps later and twice as spread as on the tree stage's estimate:

.. code-block:: text

   grt_unrepaired: core_clk ss 7591 pins, mean 611.8 ps, min 548.9, max 691.3
   grt_unrepaired: core_clk ff 7591 pins, mean 348.5 ps, min 297.5, max 416.8

while the partition branch came 55 ps earlier (227 ps), so that hold repair
faced 3,967 endpoints, most of them line data from the partitions. The
partition branch is now padded again on the routed wires:

.. code-block:: text

   grt: core_clk partition pins at 296.3 ps after 1 pads, goal 340.1 (registers at 610.1)
   grt: core_clk partition pins at 328.9 ps after 2 pads, goal 340.1 (registers at 610.1)

Setup repair on the routed wires ended with 14 endpoints missing, the
worst the ch_clk scan output scan_out[15] at -523.6 ps, and -1,357.6 ps of
endpoint TNS (the run table's setup figures). Hold repair still found 3,038
endpoints (worst -70.2 ps on rsp_data[67] at
FF), and took about 80 iterations a minute; it ran 77 minutes and ended
with RSZ-0064 (not every hold check within margin). After it, on the
global-route wires:

.. code-block:: text

   worst slack max -523.6
   worst slack min -28.9
   tns max -1497.4
   tns min -1503.5
   grt: core_clk ss 7591 pins, mean 610.1 ps, min 547.2, max 689.5
   Design area 65469 um^2 70% utilization.

The setup misses are the ch_clk scan outputs (scan_out[3], [7], [11] and
[15], whose budgets count from the pin edge, see ``signoff/pending``).
Detailed routing started from this database. What is left is the top's own
skew: its earliest register ran 51 ps ahead of the mean at FF and its latest
68 ps behind. Which branches hold the early and late registers has not been
read yet. The tree is built on an estimate of M5
wires that global routing does not bear out at this size; the next step is
to calibrate that estimate against this run, or to rebalance the tree's
branches on the routed wires.

Detailed route
--------------

Detailed routing (8 threads) ran from the global-route database in 1 hour
41 minutes and ended with no violation and no antenna violation, at a peak
of 24.4 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31412.   first pass
   [INFO DRT-0199]   Number of violations = 7355.    first optimization pass
   [INFO DRT-0199]   Number of violations = 6439.
   [INFO DRT-0199]   Number of violations = 470.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 843491 um.
   route: 0 antenna violations after 0 repair rounds

Finish wrote the final database, DEF, netlist and SPEF in 4 minutes. The
GDS merges the partition's GDS of run chan-14 (the ECO of run chan-12's
routed database, whose abstract is the same as chan-12's); the views of
the top were written one corner a session.

Sign-off
--------

The full sign-off run on the final top (8 cores, 46 minutes, the DRC deck
on 195 of the die's 975 windows) ended:

.. code-block:: text

   SIGNOFF FAIL dcmp_top (not signed off): 10 passed; failed: gatesim, equiv, rtl,
     crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners,
     parasitics; open: structure, ir, slack, clocks, electrical, levels, record

Each of the fourteen failed checks failed only on its own stale pending row
(written while the top was still routing): gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, antenna, power, DRC (0 judged markers,
127,727 in the 19 rules that stock blocks break too), LVS, corners and
parasitics pass on the routed top. What is open:

================================== ==================================================
item                               figure (run top-10)
================================== ==================================================
setup, func, SS                    -76.8 ps, 405 endpoints: partition outputs into
                                   u_error_queue, u_meta_miss and the PLRU
output setup, func, SS / TT / FF   -520.5 / -196.7 / -19.7 ps: the ch_clk scan
                                   outputs, and scan_out[12] to [14] (-105.6 ps)
hold, func, SS / TT / FF           -174.2 / -130.6 / -107.5 ps: 1,032 ch_clk
                                   partition inputs at SS, the rest up to -35.2 ps
hold, shift, SS / TT / FF          -81.1 / -98.6 / -112.2 ps, u_csr
output hold, shift, SS / FF        -72.8 / -95.6 ps, scan_out[19]
core_clk port skew, SS / TT        68.3 / 59.8 ps (limit 55.6)
clock-pin slew, TT                 195.5 ps on 45 pins (limit 60), u_rsp_merge
data slew over 320 ps, SS          413 pins, worst 1.307 ns on test_mode's net
ports without a buffer             17
IR drop, VDD / VSS                 7.33 / 5.54% (limit 2.5%), metadata tag macros
structure                          50 unread inputs and 2 constant outputs, all
                                   of them unused or constant by the interface
                                   (now listed under [[allow]] with their reason)
levels                             the partition's run reads SIGNOFF FAIL
record                             no recorded row for the top yet
================================== ==================================================

Figures of the run: 34,956 synthesis cells (top logic), die 95,108 um2,
standard-cell area 7,020.9 um2, wire 843,490 um, workload power 216.7 mW
(each partition at its own 35.18 mW), host_gbps 57.606 and
hit_issue_cycles 7 from the bench.

The ch_clk ports, inputs and scan outputs alike, are timed by sign-off
from the ch_clk pin edge, since the top holds no ch_clk register of its own
and sign-off places the outside clock from the level's own register mean
(see the README's sign-off tool limits). The flat timing over both levels
(own script, SS and FF, both modes) sees the partitions' registers and
stands in:

.. code-block:: text

   func SS   setup -208.3 ps (scan_in[14] into partition 3's chain)   hold -24.5 ps
   func FF   setup +16.7 ps                                           hold -37.5 ps
   shift SS  setup +516.5 ps                                          hold -81.1 ps
   shift FF  setup +699.3 ps                                          hold -112.2 ps

In flat timing the ch_clk scan output scan_out[15] misses setup by
206.3 ps at SS and cmd_ready from partition 2 into u_error_queue by
115.7 ps; the 1,032 ch_clk input hold misses are gone, and func hold is
left with u_rsp_merge's held-data registers.

Diagnosis:

- After detailed routing the top's core_clk registers read a 556.5 ps mean
  at SS (488.2 to 651.4 ps) against 610.1 ps (547.2 to 689.5 ps) on
  global-route wires, while the partition branch kept its padding. The
  partitions' outputs lost about 50 ps into the top's registers, and the
  early registers (u_rsp_merge/rsp_data at 488 ps) break the 55.6 ps port
  skew bar.
- The flow repairs hold in func only until its ECO; in shift, u_csr's
  counters and enables and the cfg_clk chain cross between cfg_clk and
  core_clk, which are one clock there.
- test_mode is held by case analysis in both modes, so repair never saw its
  net: one port buffer drives the four partitions, the clock muxes and the
  reset synchronizers.
- The hold-buffer share (own script) is 10.99% of standard-cell area
  against the 10% bar, with 10,584 hold buffers, most of them inserted at
  the tree stage on the partitions' line data.
- The IR drop is spread: 41% of the top's own rail nodes are over 2.5%,
  nearly all on the rows north of y = 130 um and on the south edge row. On
  the 50 um bump grid that the IR sources model (``signoff/dcmp_top.power.toml``,
  generated by ``scripts/power_sources.tcl``), VDD's last row of bumps lies
  at y = 175 um, 56 um under the north edge where the metadata tag macros
  stand (worst at u_tag_b0_w0, y = 237.6 um), and VSS's at y = 200 um, which
  matches VDD's larger drop. Neither the grid nor the die height has been
  changed for it yet.

Run top-11 takes this routed database through the ECO (flow/eco_hold.tcl
in shift at SS and FF and in func at FF, then flow/eco.tcl: port buffers,
repair_design with the case analysis lifted, setup and hold at SS and a
full new route).

Run top-11: the ECO on run top-10's routed database
---------------------------------------------------

Run top-11 took run top-10's routed database through the ECO of the
scripts in commit b6c54ca (10 threads), on run chan-14's views. The hold
sessions inserted 138 buffers in shift at SS (worst -81.1 ps before), 366
in shift at FF (-136.2 ps) and 685 in func at FF (556 endpoints, -107.5 ps;
the ch_clk ports are exempt), each ending with every endpoint within its
8 ps margin on top-10's extracted wires. The functional session buffered 6
ports, lifted the case analysis on test_mode and scan_en for
``repair_design`` (241 slew misses, 173 buffers in 240 nets), and repaired
setup from 349 endpoints to 8 (the ch_clk scan outputs and their
neighbours; WNS -517.9 ps on scan_out[15]) with 49 resized cells. No hold
miss was left at SS. It then destroyed the wires of 56,463 nets and routed
the top again: no overflow, 36,371 violations after the first pass and 0
after the eighth, 851,158 um of wire, 1 hour 39 minutes.

On the new wires the flow's own report after finish read:

.. code-block:: text

   worst slack max -655.7
   worst slack min -177.9
   tns max -121886.0
   final: core_clk ss 7591 pins, mean 561.6 ps, min 488.8, max 736.7

and the sign-off run, stopped after slack, electrical and IR had reported,
read setup -196.2 ps in the top's core_clk logic on 2,313 endpoints
(-76.8 ps on 405 in run top-10), hold in func at FF -116.3 ps inside
u_rsp_merge, hold in shift -116.3 ps on 1,113 endpoints at FF, and 666 data
slew misses at SS. The worst setup path runs from u_rsp_merge's
gen_held[2] registers, whose gated clock reached its leaf buffer
clkbuf_leaf_31 through a wire of 205 ps into 11.5 fF: the new route moved
the top's clock wires, and its latest register went from 651.4 ps to
736.7 ps at SS. The repairs of the ECO's sessions were all made on run
top-10's wires, and none ran on the new ones. At the partition (run
chan-14) the same full route left setup within 1 ps; at the top, with
56,000 nets over the band and the metadata macros, it did not.

The run also showed two faults of the ECO's own port step. The 6 ports
that it buffered were moved onto new nets, and since the netlist writer
names a port's net after the port, the final netlist joined each
buffer's output back to the flop that fed it: sign-off's structure and RTL
comparison failed on 6 loops through axil_rdata bits. And its rule left
partition pins alone, while sign-off counts them as logic. The step now
keeps the port on its net and moves the cells behind the buffer, and
counts as bare an output driven by a cell other than a buffer, an inverter
or a flop (partition pins included) and an input read by such a cell; on
run top-10's routed database it buffers exactly the 17 ports that sign-off
listed (a test session that writes the netlist only, not a routed run).
The sign-off run's size, equivalence and gate-level checks could not run,
since ``synth.v`` had not been copied into the run's folder.

Run top-10 stays the top of record. The ECO at the top must keep the
clock wires and repair again on the new route, or route incrementally;
neither has been run yet.

IR on run top-10's database: sources and grid
---------------------------------------------

The IR sources in ``signoff/dcmp_top.power.toml`` had been written from an
earlier floorplan, 230.9 um tall, so run top-10's 244.6 um die had no VDD
bump row above y = 175 um. Written again from run top-10's database, the
sources brought VDD from 7.33% to 5.44% (sign-off's ir check alone, 628 s).
The script now lays the bumps out as a checkerboard centred on the die
(``doc/constraints.rst``, Sign-off configurations), which gives both
supplies a row 22 um under the north edge. Two further runs of the ir check
alone read run top-10's database with its grid ripped up and built again
(``pdngen -ripup``) from changed settings. They are analyses only: the
rebuilt grids were not routed against, nor checked for DRC, and the second
one's M5 straps cross top-10's M5 signal wires over the tag macros.

=============================================== ========= ========= ============== =========
grid and sources                                VDD       VSS       partition pins tag macros
=============================================== ========= ========= ============== =========
run top-10 as signed off (stale sources)        7.33%     5.54%     n/a            51.3 mV
sources from run top-10's own die               5.44%     5.54%     n/a            38.8 mV
checkerboard sources                            4.62%     5.40%     23.6 / 29.7 mV 37.8 mV
and M8, M9 straps of 2.0 um every 10 um         3.57%     3.04%     13.7 / 12.0 mV 25.0 mV
and M5 pairs every 1.35 um over the macros      under 2.5 2.81%     n/a            19.7 mV
=============================================== ========= ========= ============== =========

With the checkerboard sources the top's own cells pass on VDD (56 nodes
over 2.5%, all at the tag macros and partition pins), and on VSS 5.3% of
the nodes are over, most of them the partitions' pins and the south row of
port buffers under them. The M8 and M9 straps, 1.6 um wide every 25 um at
the layers' 0.4 ohm a square, carried the partitions' current with too much
resistance; pdngen refuses straps wider than 2.0 um there, so the pitch
went to 10 um. The tag macros are 5.5 um wide, and their M4 supply pins met
one pair of the core's M5 straps. With both changes, only the two northmost
tag macros miss, on VSS, by 0.31%.

The top's settings now hold both changes (the M5 pairs over the tag macros
alone, not over the data macros, which passed without them). They apply
from the grid stage on, so run top-12, built on run top-10's routed
database, keeps the old grid. M8 and M9 lie above the top's signal
layers, but rebuilding the grid on the routed database also lengthened 36
VSS straps on M7, a signal layer, so no grid ECO was made.

Run top-12: the ECO that keeps the route stage's guides
-------------------------------------------------------

Run top-12 took run top-10's routed database, on run chan-14's views,
through the ECO of commit ae4408f (clock and hold sessions) and commit
f1442a7 (functional session), on 8 to 10 threads. The clock
session split 19 leaves (the worst clknet_3_2__leaf of u_dispatch's
gen_command[2] clock at 201.6 ps and clknet_leaf_42 of u_rsp_merge's
gen_fill[1] clock at 203.3 ps at SS) into groups at most 30 um across. The
hold sessions inserted 177 buffers in shift at SS (143 endpoints, worst
-81.1 ps), 215 in shift at FF (172) and 2,344 in func at FF (1,080
endpoints, worst -107.5 ps, the ch_clk ports exempt). That is three times
the func FF repair of run top-11: the split leaves are timed unrouted from
the clock session on, and the registers under them launch up to about
100 ps earlier than on run top-10's long leaf wires. The functional session
buffered the 17 bare ports, lifted the case analysis for
``repair_design`` (238 slew misses, 171 buffers in 237 nets) and repaired
setup from 497 endpoints to the five ch_clk scan outputs that the flow's
own SDC still misses.

Its route took three attempts:

- A detailed route of the 5,587 listed nets among the old wires, after an
  incremental global route, reached 2,575,930 violations at 80% of its
  first pass and was stopped.
- With every signal wire destroyed and the guides of the route stage kept
  for the nets that had not changed, detailed routing ran like the route
  stage (33,564 violations after the first pass, 0 after the ninth, 1 hour
  37 minutes) and the session then failed its own check,
  ``eco: unrouted nets are left``. The incremental global route gives no
  guide to a net whose pins share one routing cell, and 2,761 such nets,
  the earlier sessions' hold buffers and the split clock leaves among
  them, had none; the detailed router left them unrouted without a word.
  The session wrote no database.
- The session now makes a guide over the pins of each net that has none
  (M1 to M5), and keeps its database when nets are left unrouted.

The third attempt routed with 0 violations after nine passes (33,564
after the first, 1 hour 33 minutes on 10 threads) and every net routed.
The top's clock wires kept the route stage's guides: the core_clk
registers read a 555.1 ps mean at SS, from 487.9 to 652.7 ps (556.5 ps,
488.2 to 651.4 ps in run top-10; 561.6 ps, up to 736.7 ps in run top-11).
Its sign-off run (figures recorded with ``--record``,
33 minutes of it in DRC) ended:

.. code-block:: text

   SIGNOFF FAIL dcmp_top (not signed off): 24 passed; failed: electrical, record;
     open: ir, slack, clocks, levels

Electrical and record failed only on the pending rows of run top-10's bare
ports and missing record, which the run had read before they were removed;
DRC passed (0 judged markers) and so did LVS. Run again with the rows
brought up to date and ``--record`` (the figures did not move):

.. code-block:: text

   SIGNOFF OPEN dcmp_top (not signed off): 24 passed; open: ir, slack, clocks,
     electrical, levels

================================ ================= =================
figure                           top-10            top-12
================================ ================= =================
setup WNS, func, SS, own logic   -76.8 ps (405)    -141.7 ps (297)
output setup, SS (ch scan out)   -520.5 ps         -817.0 ps
scan_out[12] to [14], SS         -105.6 ps         -553.6 ps (flow)
hold, func, FF, own logic        -35.2 ps          -29.4 ps
hold, shift, SS / FF             -81.1 / -112.2 ps -22.4 / -29.4 ps
output hold, shift, FF           -95.6 ps          -39.9 ps
clock-pin slew at TT             195.5 ps, 45 pins 69.6 ps, 6 pins
core_clk port skew, SS           68.3 ps           67.2 ps
data slew pins over, SS          413               108
ports without a buffer           17                0
IR drop VDD / VSS                7.33 / 5.54%      4.62 / 5.40%
hold-buffer share                10.99%            13.06%
flat setup / hold, func, SS      -208.3 / -24.5 ps -564.1 / -22.4 ps
flat hold, shift, FF             -112.2 ps         -40.5 ps
scan shift (own)                 20 of 20 chains   20 of 20 chains
================================ ================= =================

IR drop in the two runs rests on different sources (the stale ones for
run top-10, the checkerboard for run top-12). The ECO closed the port
buffers and most of the clock-pin and data slew, and cut shift hold to
under 30 ps, but it lost setup. Its functional session repaired setup and
slew on the extracted wires of the routed nets, and timed every net that
it or the earlier sessions had changed either without wires or on its old
ones: ``repair_design`` and ``repair_timing`` reported EST-0027 (no
estimated parasitics, wire load models used) for them. The scan output
port buffers stand beside their west-edge pins, so partition 3's scan
outputs now drive a wire across the die to them, which the session saw
with no load and left unbuffered: 1.82 ns of slew at ``portbuf_scan_out_14_``
and -553.6 ps on scan_out[14]. The 2,736 hold buffers of the earlier
sessions, placed on the partitions' command and line outputs, were timed
the same way, and setup inside the top fell from -76.8 ps to -141.7 ps.
Hold-buffer share rose from 10.99% to 13.06%; 2,344 of the new buffers
came from the func session at FF, whose split clock leaves, timed without
wires, clock their registers earlier than run top-10's long leaf wires
did.

The next ECO must time the changed nets on estimates before it routes
them: an incremental global route, ``estimate_parasitics -global_routing``
and a second repair before the detailed route, and port buffers placed
beside the driving partition pin rather than the port. Run top-12 is the
top of record, since it holds the recorded sign-off and closes or narrows
more items than run top-10; its setup and scan output misses stand in
``signoff/pending`` with run top-10's figures beside them.

Run top-13: the top again from the floorplan
--------------------------------------------

Run top-13 builds the top from the floorplan with the committed grid (M8
and M9 straps of 2.0 um every 10 um, M5 pairs over the tag macros) and the
new placement (records ``top_placement.rst``), on run chan-17's views
through the route stage. Run chan-18's abstract equals run chan-17's line
for line, so finish, the GDS, the views and sign-off use run chan-18's
views and GDS. The ECO was not run on it, so its final database is
finished from the route stage (``TOP_ROUTED=routed``). Stages ran with 10
threads: the tree 8 minutes, global route 39 minutes (0 overflow, 1,352
hold buffers), detailed route 1 hour 51 minutes (0 violations). The IR
sources were written again from this grid (``signoff/dcmp_top.power.toml``).

================================ ================= =================
figure (sign-off)                top-12            top-13
================================ ================= =================
setup, func, SS                  -141.7 ps, 297    -175.3 ps, 1,091
output setup, func, SS           -817.0 ps         -287.6 ps, 4
hold, func, FF                   -107.5 ps         -138.2 ps
hold, shift, FF                  -29.4 ps          -138.2 ps
output hold, shift, FF           -39.9 ps          -81.9 ps
IR drop, VDD / VSS               4.62 / 5.40%      2.03 / 2.83%
core_clk port skew, SS           67.2 ps           65.2 ps
clock-pin slew at TT             69.6 ps, 6 pins   245.1 ps, 55 pins
data slew over 320 ps at SS      108 pins          503 pins
DRC, LVS                         pass              pass
flat setup / hold, func, SS      -564.1 / -22.4    -190.0 / -155.4 ps
flat hold, func / shift, FF      -37.0 / -40.5     -158.8 / -114.0 ps
================================ ================= =================

The grid closes VDD and brings VSS from 5.40% to 2.83%, worst at the
north tag macro u_meta_cache/u_tag_b0_w0, as the analysis of run top-10's
database foresaw (2.81%). The port buffers and repeaters of the new
placement took the ch_clk scan outputs from -817.0 ps to -287.6 ps at SS
and closed them at FF; what is left is partition 3's ch_clk tree counted
from the pin edge. Flat setup moved from -564.1 ps (scan_out[14]) to
-190.0 ps.

The rest is what the ECO repairs, and the ECO did not run: hold at the
u_rsp_merge held data and in shift, the 503 data-slew pins (worst the
split buffers of the constant test nets, 1.04 ns, which repair leaves
alone under case analysis), and the clock leaves of u_rsp_merge's gated
held-data clocks. On global-route wires those leaves reached 776.9 ps at
SS against 574.0 ps on the tree stage's estimate, and routing kept them
late (755.3 ps, clock-pin slew 245.1 ps at TT on 55 pins). Setup inside
the top misses on the partitions' command outputs into u_dispatch and
u_error_queue (u_chan0/cmd_ready, 446 ps from the partition's core_clk pin
with 40 fF of wire, to u_error_queue/entry_tag[3]). Its sign-off run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2409 s
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 2.8261 % (at most 2.5), 19.8 mV at u_meta_cache/u_tag_b0_w0/u_macro (102.815, 237.6)
   SIGNOFF OPEN dcmp_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels

Run top-13 is the top of record. It holds the recorded sign-off, meets the
placed setup target, passes IR on VDD and runs on the current scripts and
the current partition; run top-12 kept more of the ECO's repairs, and the
ECO on run top-13's routed database is the next step.
