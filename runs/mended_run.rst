Layout of the mended RTL with the side-pin rule (runs chan-23 and top-30)
=========================================================================

What changed
------------

Run top-29, the top of the mended RTL, missed output setup on
``scan_out[15]`` in func at SS (-60.5 ps after its ECO, -67.8 ps at its
global route). The port buffer of every partition scan output stood in the
strip under its partition: ``buffer_block_outputs`` took a pin for a side
pin only when its centre lay on or outside the partition's outline, while a
side pin's centre lies 0.042 um inside it. Commit a2a30f2 takes the outline
edge nearest the pin's centre as the pin's edge, so a side pin's buffer
stands past the end of its edge nearer the port (back-end document, Ports).
The partition's place stage does not call the procedure, so its layout
does not change. Nothing else changed in the RTL or the flow; the top is
synthesized from the same RTL (32,088 cells, ORFS).

Both levels are built by ``make`` in a clean clone of the repository at
commit 17d5d9c, with an empty build folder on a new machine and the
locked limits beside it, at the Makefile's thread counts.

Run chan-23, rebuilt
--------------------

``make final-chan views-chan`` ran from 01:22 to 03:43 (synthesis to GDS
and the late and early views, 4 threads). The detailed route took 47 min
51 s and the ECO's 52 min 18 s, both ending with no violation. The flow's
final figures equal run chan-23's:

.. code-block:: text

   worst slack max 18.7
   worst slack min 10.5
   final: core_clk ss 5246 pins, mean 265.7 ps, min 252.7, max 281.0
   final: ch_clk ss 275 pins, mean 252.2 ps, min 245.5, max 274.8
   Design area 6401 um^2 57% utilization.
   views: wrote build/dcmp_chan/dcmp_chan_ss_early.lib, 1132 clock-to-output tables moved to the earliest arrival, by up to 29.3 ps

Sign-off (signoff 1.6d, ``signoff run signoff/dcmp_chan.toml -j 4 --out
build/signoff/dcmp_chan``, 22 minutes with drc at 1,074 s):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 482 s
   PASS  drc          3 of 3 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1224 s
   SIGNOFF PASS dcmp_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run chan-23's: setup +18.7, +201.4 and +281.8 ps at SS, TT
and FF in func, hold +26.0, +17.0 and +10.5 ps in func and +16.8, +9.8 and
+3.4 ps in shift, IR drop 0.284%, die 11,654 um2. The own checks on its
final database pass: the scan shift simulation (4 chains, 141 s) and the
shares script (hold buffers 4.25% of cell area, 3,044 cells; SLVT 0.25%;
utilization 56.8%). So the rebuild is run chan-23, and the row of the run
table stands for both builds.

Run top-30
----------

``make final-top`` was started at 03:44 in the same clone on the rebuilt
run chan-23's views, at 10 threads a stage and 14 for the two detailed
routes. The place stage now buffers every partition scan output at the
pin's west edge, and the buffers stand just above the partitions' north
edges (read from ``placed.odb``):

.. code-block:: text

   place: output scan_out[15] buffered beside u_chan3/scan_out[3] by blockbuf_scan_out_15_ at the pin's west edge
   u_chan3: (298.9, 6.0) to (387.4, 137.7)
   scan_out[15]: pin (298.99, 71.58), buffer at (299.4, 139.9), port at (0.0, 148.3)

In run top-29 the same buffer stood at (299.4, 3.5), so the wire ran about
68 um down to the strip and back up again (about 514 um from pin to port);
it now runs 68 um up and 299 um west, about 376 um.

The flow's own figures (SS and FF in one session):

.. code-block:: text

   place: wns max 0.0, tns max 0.0, worst slack min -6.3
   tree:  worst slack max 1.3, worst slack min 7.8
   grt:   worst slack max -4.8 (u_meta_cache/s2_entry[27]), tns max -4.8, worst slack min 7.7
   grt:   scan_out[15] slack 69.1 ps (ch_clk3, func, SS)
   grt:   core_clk ss 7979 pins, mean 548.8 ps, min 514.2, max 591.7
   Total          6295413       1420309           22.56%             0 /  0 /  0

=============================== ============= =============
figure at the global route      top-29        top-30
=============================== ============= =============
``scan_out[15]`` setup, SS      -67.8 ps      +69.1 ps
worst setup, SS (after repair)  -67.8 ps      -4.8 ps
TNS, SS                         -76.0 ps      -4.8 ps
worst hold                      +7.9 ps       +7.7 ps
overflow                        0             0
design area                     65,020 um2    65,007 um2
=============================== ============= =============

The one setup miss left at the global route is a path into
``u_meta_cache/s2_entry[27]`` (-4.8 ps), of the class that run top-29's
global route also carried (``s2_entry[5]``, -8.2 ps) and its ECO met.

Clock schedule on the global route
----------------------------------

``make -f Makefile -f scripts/checks.mk own-clock OWN_PARASITICS=estimate
OWN_STAGE=grt OWN_DIR=build/own_grt`` on run top-30's global-route database
and the partition's global-route database (estimated parasitics, ahead of
the ECO's tree session, 664 s) fails 8 items:

.. code-block:: text

   schedule: pending clock_schedule/insertion/ss 671.8 ps
   schedule: pending clock_schedule/skew/core_clk/ss 127.3 ps
   schedule: pending clock_schedule/port_registers/core_clk/ss 52.5 ps
   schedule: pending clock_schedule/skew/core_clk/ff 124.4 ps
   schedule: pending clock_schedule/port_registers/core_clk/ff 41.2 ps
   schedule: pending clock_schedule/insertion/shift/ss 691.5 ps
   schedule: pending clock_schedule/skew/scan_clk/ss 127.3 ps
   schedule: pending clock_schedule/skew/scan_clk/ff 124.3 ps

The latest pin in shift at FF reads 443.9 ps (met). These are the same
kind of estimates as trial top-29b's (687.9 ps latest in shift, scan_clk
skew 129.2 and 108.1 ps, port registers 43.0 and 43.8 ps), read before the
ECO's tree session brings the tree to its plan on the routed wires; on
run top-29 that session read the latest clock pin in func at 599.1 ps.
They are not the run's figures of record.

The route and the ECO's sessions
--------------------------------

The detailed route took 58 min 21 s on 14 threads (peak 26.8 GB) and ended
with no violation and no antenna violation. The ECO's sessions, on the
routed wires:

.. code-block:: text

   tree: routed: partition core_clk pins 284.6 to 287.1 ps, mean 285.8 ps (late, SS)
   tree: routed: latest clock pin 599.9 ps (u_error_queue/entry_tag[74]$_DFFE_PP_/CLK), worst clock-pin slew 104.8 ps
   tree: partition branch at 285.8 ps, goal 290.0 ps: 0 pads added
   tree: repaired, changed nets on the global route: latest clock pin 598.2 ps (u_error_queue/entry_tag[74]$_DFFE_PP_/CLK)
   boundary: the early views' arcs: 2108 endpoints, worst hold slack 22.5 ps, 0 below zero (FF, func)
   boundary: repaired, on the global route: 2108 endpoints, worst hold slack 22.5 ps, 0 below zero (FF, func)
   eco: eco_groute: worst slack max 9.5, worst slack min 14.4
   eco: wires of 45876 nets destroyed, guides kept

As in run top-29, the tree session made the four held-line gates ICGx2
and one BUFx8 stage BUFx12 (above ``u_dispatch/cmd_valid[0]``) and padded
nothing on the partition branch. The hold sessions added 0, 19 and 62
hold buffers (shift SS, shift FF, func FF), and the boundary session 102
(419 in run top-29). The boundary session reads hold into the top from the
partitions on their early views: the 2,108 top registers that take a
partition output meet it by +22.5 ps at FF in func, on the routed wires
with the earlier sessions' changed nets on their global route.
The ECO carries no setup miss to its detailed route (+9.5 ps on its global
route, where run top-29 carried -95.0 ps on ``scan_out[15]``).

The ECO's detailed route took 1 h 0 min 22 s on 14 threads (peak 28.5 GB)
and ended with no violation and no antenna violation. The VT sessions
swapped 226 cells to SLVT in func and put none back, and 226 were applied.

The hold fix
------------

The hold fix's list sessions found two register pins under its 8 ps
margin at FF, both in shift, and the check session kept both:

.. code-block:: text

   fix: u_meta_cache/u_plru/right[11]$_SDFFE_PN0P_/SI at 7.3 ps in shift at FF
   fix: u_meta_cache/u_plru/right[91]$_SDFFE_PN0P_/SI at 7.4 ps in shift at FF
   fix: 2 hold buffers at 2 pins

Its detailed route then stopped in the second iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_meta_miss/u_replay_queue/gen_entry\[14\].address_q\[25\]$_DFF_P_/SE does not have access point
   Error: eco_fix.tcl, 206 fix: detailed route stopped: DRT-1231

The pin's net (scan enable) was not changed by the fix. The stage is
written to destroy such a net's wires and route again, but it read the pin
from the error that ``detailed_route`` raises, which holds only the code
``DRT-1231``, so it stopped on the first attempt. A probe of the logger
(``utl::error`` inside ``utl::redirectStringBegin``) gave the raised
message ``DRT-1231`` and the full line in the captured text. Commit
8113493 captures the router's messages for each attempt, prints them when
the attempt ends, reads the pin from them and finds its net by the
instance and pin names in the database (on run top-30's VT database the
pin above gives net ``net16826``). Changing the script invalidates the
hold fix's list, check and apply sessions, and ``make final-top`` was
started again at 08:09 at that commit to run them.

What was not run
----------------

At the time of writing, run top-30's hold fix is running again, and the
top has no final database, GDS, views or sign-off. Flat timing, the
clock schedule on the routed wires, the scan shift simulation and the
shares script have not been run on it, and its hand-off has not been
written. CI (``.ci/run`` from a clean clone with an empty HOME) passed 6
of 6 steps at commit 394a8ae (bench 392 s, with 57.606 GB/s and 7 cycles)
and again at commit c552dc2 (bench 324 s).
