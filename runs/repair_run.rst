Layout of the repaired RTL (runs chan-23, top-28 and top-29)
============================================================

What changed
------------

Two function faults were repaired in the RTL, each with a testbench case
that fails on the earlier RTL (design review rows F1 and F2):

* ``dcmp_decomp`` counts as busy while a head block that was strobed
  before its header result was taken waits in the next-block registers, so
  a partition's drain after ``ch_rst_n`` ends only when the flush has
  answered that block's waiters (commit 8c014a4). The sweep run's new
  case left 24 of 256 requests unanswered on the earlier RTL.
* A metadata miss register stays allocated until the replays bound to it
  have been looked up, a fill spares the ways of such registers, and a fill
  that finds every way kept fails its register (commit 9290556). The misses
  run's nine-line case left 9 of 27 requests unanswered on the earlier
  RTL, with 246 metadata reads for nine lines.

The flow changed in two places that the layout depends on. Each view
session also writes an early timing view, whose clock-to-output arcs come
from the earliest paths, and the top's sessions read the partition's early
view for min analysis (commit ca1aa8a). The boundary ECO no longer derates
the partitions' arcs, since the early views remove the cause it stood for.
The own clock schedule gained mode shift and the port registers (commit
2490bd2), which changes no database.

Synthesis of the repaired RTL gave 36,507 partition cells and 32,088 top
cells without the partitions (ORFS), against 36,366 and 31,251 before. The
top's growth is the miss registers' replay counts and the fill's way
choice.

Testbench, mutants and coverage
-------------------------------

``signoff run signoff/dcmp_top.toml --only lock,design,bench,mutants,coverage``
on the RTL of commit 9290556 with the testbench of that commit failed its
mutant bar: 24 of 30 caught over all modules (bar 26), with five survivors
in the new miss logic. Two new cases (chreset and misses runs, commit
409d2f0) catch five of them, and the same check then passed with 28 of 30
and 19 of 20, lines 99.5% and branches 98.7%. The three survivors left have
no effect at the ports (Kyllini-DCMP verification, Behaviour that the ports
cannot show). The partition's check passed with 27 of 30 and 18 of 20, the
same five survivors as before. The workload run keeps 57.606 GB/s and the
hit run 7 cycles. CI (``.ci/run`` from a clean clone with an empty HOME)
passed 6 of 6 steps at commit 409d2f0.

Runs
----

Both levels are built by ``make`` in a clean clone of the repository with
an empty build folder and the locked limits beside it, at the Makefile's
thread counts (4 in the partition, 10 at the top, 11 for the top's
detailed route).

The partition (run chan-23) was built by ``make final-chan views-chan`` at
commit 8c014a4, which holds the drain repair and the partition's whole
flow, from 21:16 to 01:37 (synthesis to GDS and late views, 4 threads). Each
of its two detailed routes (the route stage and the ECO's) started from
about 14,900 violations and took about 1.5 hours, twice run chan-22's
time on an earlier machine. At
01:38 ``make signoff`` was started in the same clone at commit 37521c4,
whose partition stages equal 8c014a4's, and it rewrote only the views
(late and early) before starting the top. The early view at SS moves all
1,132 clock-to-output tables, by up to 29.3 ps (``line_data[140]`` by
18.0 ps).

Sign-off of run chan-23 (signoff 1.6d, ``signoff run signoff/dcmp_chan.toml
-j 4`` in the same clone at commit 37521c4, into a folder of its own):
**SIGNOFF PASS**, 29 checks passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1836 s
   SIGNOFF PASS dcmp_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ==================== ====================
figure (ps unless given)        chan-22              chan-23
=============================== ==================== ====================
setup, func, SS / TT / FF       +23.6/+161.9/+229.2  +18.7/+201.4/+281.8
hold, func, SS / TT / FF        +28.2/+16.3/+10.7    +26.0/+17.0/+10.5
hold, shift, SS / TT / FF       +15.8/+9.7/+4.2      +16.8/+9.8/+3.4
core_clk / ch_clk mean, SS      258.3 / 247.7 ps     265.7 / 252.2 ps
clock-pin slew, TT              37.8 ps              39.0 ps
IR drop, worst rail             0.381%               0.284%
die                             11,662 um2           11,654 um2
cells placed                    39,076               39,408
synthesized cells (sign-off)    n/a                  36,503
=============================== ==================== ====================

The own checks of the partition were run on its final database in the
same clone: the scan shift simulation passes (4 chains, 186 s), and the
shares script reads hold buffers at 4.25% of cell area (3,044 cells, limit
under 8%), SLVT at 0.25% and utilization at 56.8%. The four-state reset
check and the saturation run pass on the RTL of commit 9290556.

The top (run top-28) was synthesized at commit 9290556 in a second clone
on the same build folder (32,088 cells) and is built by the ``make
signoff`` of commit 37521c4 on run chan-23's views. It was placed at 02:00
with setup met at SS (WNS 0.0 ps, TNS 0) and hold at -6.7 ps before the
clock tree, like run top-17. After the clock tree the flow's own figures
read setup +5.9 ps and hold +7.8 ps (SS and FF in one session).

The same ``make signoff`` was started again at 03:11 in that clone, at
commit 6cdf4ae (flow unchanged), and took up the detailed route, the first
stage without a finished stamp. Its figures so far:

.. code-block:: text

   grt: worst slack max -72.8        (scan_out[15], ch_clk3, func)
   grt: worst slack min 8.0
   Total          6295586       1432050           22.75%             0 /  0 /  0
   [INFO DRT-0267] cpu time = 23:28:34, elapsed time = 02:40:15, memory = 21165.13 (MB), peak = 25879.82 (MB)
   route: 0 antenna violations after 0 repair rounds
   tree: routed: partition core_clk pins 261.1 to 265.1 ps, mean 263.1 ps (late, SS)
   tree: routed: latest clock pin 597.3 ps (u_meta_miss/u_replay_queue/gen_entry[8].tag_q[11]$_DFF_P_/CLK), ...
   tree: partition branch at 263.1 ps, goal 290.0 ps: 1 pads added
   boundary: the early views' arcs: 2108 endpoints, worst hold slack 21.0 ps, 0 below zero (FF, func)
   eco_groute: worst slack max -61.2  (scan_out[15] again; met by the VT sessions in run top-27)

The global route has no overflow, and its two setup misses are the
``scan_out[15]`` path in func (-72.8 ps), which the VT sessions met in run
top-27, and one path into ``u_meta_cache/s2_entry[31]`` (-23.2 ps). The
detailed route took 2 h 40 min on 11 threads and ended with no violation
and no antenna violation. The ECO's tree session padded the partition
branch by one stage, the three hold sessions added 22, 16 and 191 hold
buffers (shift SS, shift FF, func FF), and the boundary session found the
2,108 top registers that take a partition output at +21.0 ps of hold on
the early views, above its 14 ps margin before any repair. Its repair
still added 1,650 and 24 hold buffers, which can only have gone to other
endpoints between the level's 8 ps margin and 14 ps, because
``repair_timing -hold`` works on the whole design. On this layout the
early views alone hold the boundary, and the session's margin costs hold
buffers elsewhere; whether flat timing needs any of them is to be read
after the route. The functional ECO then destroyed
the wires of 45,920 nets, kept their guides and detailed-routed them from
06:54 to 09:07 (2 h 31 min on 11 threads) to no violation and no antenna
violation. The func VT session swapped 135 cells to SLVT and put one back,
and left one setup miss at SS:

.. code-block:: text

   vt: func: 135 cells swapped to SLVT, 1 put back
   Startpoint: u_chan3 (rising edge-triggered flip-flop clocked by ch_clk3)
   Endpoint: scan_out[15] (output port clocked by ch_clk3)
                                -32.2   slack (VIOLATED)

``scan_out[15]`` is timed in func against the ch_clk3 edge (Kyllini-DCMP
timing constraints, Port budgets), and its path runs from the east partition
through six repeaters to the west edge. In run top-27 the stronger drivers
of the tree session met it; here they leave 32.2 ps. The hold misses in
the same report are the ``mc*_rd_*`` inputs timed from the ch_clk pin edge
(Tools in the README).

Clock schedule on estimates
---------------------------

While the top was routed, the clock schedule was run on its global-route
database with estimated parasitics (``make own-clock OWN_PARASITICS=estimate``
on a build folder whose top database was ``grt.odb`` and whose partition
was run chan-23's final one). In func it read a latest pin of 664.7 ps and
a core_clk skew of 133.1 ps at SS, which the ECO's tree session exists to
bring down, as it did from 636.7 and 106.7 ps in run top-20. Mode shift
is another matter, since no stage of the flow looks at it:

.. code-block:: text

   schedule: FAIL  shift ss: latest clock pin 940.9 ps (u_meta_cache/u_data_b0_w0/u_macro/clk), limit 600
   schedule: shift ss: scan_clk top mean 855.7 ps over 8076 pins
   schedule: FAIL  shift ss: scan_clk skew 307.1 ps over 30192 pins, limit 80
   schedule: ok    shift ff: latest clock pin 592.3 ps (u_meta_cache/u_data_b0_w0/u_macro/clk), limit 600
   schedule: FAIL  shift ff: scan_clk skew 270.8 ps over 30192 pins, limit 80

Pin by pin, shift against func at SS, the core_clk pins are 276.2 ps
later, the cfg_clk pins 62.3 ps later, and the partitions' ch_clk pins
526 ps later (their ch_clk mux takes the partition's core_clk pin in
shift). The cause is the path from the ``scan_clk`` pin on the west edge
to the core_clk mux at the middle of the north edge: two repeaters
(``u_core_clock_mux/wire4587`` and ``wire16788``) carry it 190 um east to
the mux's AND2, which the placer left at (189.2, 149.6), and the AND2
itself drives the last 93 um up to the mux's AO21 beside the core_clk pin.
The cfg_clk mux stands beside the west pins, so the two clocks reach their
muxes 214 ps apart. A repeated clock route with the mux's AND2 kept beside
its AO21 would take about 80 to 100 ps (estimate), so the latest pin in
shift would still be about 50 ps over 600 ps. The register tree behind
the mux already reaches 590 ps in func, so any wire from a west-edge pin
adds to it. Meeting 600 ps in shift needs the ``scan_clk`` pin beside
``core_clk`` at the north edge, against the floorplan's west test pins,
and a pad on the cfg_clk mux's scan input to balance the two muxes. The
scan_clk skew would then be the flat skew of the core_clk tree over
every register, which was 93.4 ps at SS in run top-27, so 80 ps needs the
tree itself tightened. Neither change was made in this run, whose layout
is the one of record, and both items stand in ``signoff/pending``.

Run top-29
----------

Run top-29 is the top of record for the repaired RTL: the same netlist as
run top-28 (32,088 cells), on run chan-23's views as rebuilt, with the
three clock pins at the middle of the north edge and both root clock muxes
held beside them (record ``clock_pins.rst``, commits 5b7dbc0 and ed34dd8).
It is built by ``make`` in the run clone on the rebuilt build folder: the
floorplan to the tree stage by the ``make signoff`` of commit ed34dd8, and
from the global route on by ``make final-top`` at commit 2683ed7, which
runs the top's two detailed routes on 14 threads instead of 11 and 10 and
changes no other input of any stage. The flow's own figures:

.. code-block:: text

   place: wns max 0.0, tns max 0.0, worst slack min -6.3
   tree:  worst slack max 1.3, worst slack min 7.8          (SS and FF)
   grt:   worst slack max -67.8 (scan_out[15]), tns max -76.0, worst slack min 7.9
   grt:   core_clk ss 7979 pins, mean 548.7 ps, min 514.2, max 591.7
   grt:   cfg_clk ss 81 pins, mean 552.5 ps, min 549.2, max 556.2
   Total          6295393       1427886           22.68%             0 /  0 /  0
   [INFO DRT-0267] cpu time = 22:14:13, elapsed time = 01:57:58, memory = 20248.61 (MB), peak = 26994.89 (MB)
   route: 0 antenna violations after 0 repair rounds

The global route has no overflow. Its setup misses are ``scan_out[15]``
(-67.8 ps) and one path into ``u_meta_cache/s2_entry[5]`` (-8.2 ps). The
detailed route took 1 h 58 min on 14 threads, against 2 h 40 min on 11 for
run top-28, and ended with no violation and no antenna violation.

The ECO's sessions, on the routed wires:

.. code-block:: text

   tree: routed: partition core_clk pins 282.2 to 290.4 ps, mean 286.2 ps (late, SS)
   tree: routed: latest clock pin 597.4 ps (u_error_queue/entry_tag[74]$_DFFE_PP_/CLK), worst clock-pin slew 104.0 ps
   tree: partition branch at 286.2 ps, goal 290.0 ps: 0 pads added
   tree: repaired, changed nets on the global route: latest clock pin 599.1 ps (u_error_queue/entry_tag[74]$_DFFE_PP_/CLK)
   boundary: the early views' arcs: 2108 endpoints, worst hold slack 25.1 ps, 0 below zero (FF, func)
   boundary: repaired, on the global route: 2108 endpoints, worst hold slack 25.2 ps, 0 below zero (FF, func)
   eco: eco_groute: worst slack max -95.0, worst slack min 16.0
   eco: wires of 45835 nets destroyed, guides kept

Unlike run top-28, the partition branch already met its goal on the routed
wires, and the tree session padded nothing. It made the four held-line
gates ICGx2, made one BUFx8 stage BUFx12 (above
``u_dispatch/cmd_valid[0]``, at 595.9 ps against the session's 590 ps), gave 26
long single-load wires a repeater or a stronger driver, and repaired slew
and setup. The hold sessions added 0, 19 and 54 hold buffers (shift SS,
shift FF, func FF). The boundary session found the 2,108 top registers
that take a partition output at +25.1 ps of hold on the early views,
above its 14 ps margin, and still added 419 hold buffers elsewhere (1,674
in run top-28), as ``repair_timing -hold`` works on the whole design.

The setup miss that the ECO carries to its detailed route is
``scan_out[15]`` in func, -105.4 ps on the routed wires and -95.0 ps on the
ECO's global route. Its wire leaves partition 3's west pin at y = 71.6 um
for a port buffer in the strip under the partition and then runs west and
up to the port on the west edge, about 514 um where 376 um would reach
(back-end document, Ports: the side-pin rule misses). The port's budget is
counted from the ch_clk3 pin edge, since sign-off finds no ch_clk register
at the top, while the partition's registers are clocked about 250 ps after
it (README, Tools). The miss is therefore carried to sign-off as it comes
out of the VT sessions; flat timing, which counts the budget from the
partitions' registers, reads the same path.

The ECO's detailed route took 2 h 14 min on 14 threads (peak 29.9 GB) and
ended with no violation and no antenna violation. The VT sessions swapped
193 cells to SLVT in func and put 3 back, and 190 were applied. The hold
fix found no register pin under 8 ps at FF in either mode and added no
buffer. ``make final-top`` then wrote the final database and GDS at 03:07.
The finish stage's own report (SS and FF in one session, partition late
views) reads:

.. code-block:: text

   worst slack max -60.5     (scan_out[15], ch_clk3, func, SS)
   tns max -60.5             (that endpoint alone)
   worst slack min -136.8    (the controllers' read data, the class of the tool: row)

So the one setup miss left is ``scan_out[15]``, and every other endpoint
meets setup at SS.

What was not run
----------------

At the time of writing, run top-29's final database and GDS exist, and its
sign-off (``signoff run signoff/dcmp_top.toml -j 10``) and the own checks
had been started on them but had not finished. The top is therefore not
signed off, flat timing and the clock schedule (shift, scan_clk skew, port
registers) have not been read on the routed top, and the hand-off has not
been written. The pending rows of the clock schedule still give trial
top-29b's estimates. Run top-28's figures above were read before its build
folder was lost and are not those of the top of record.
