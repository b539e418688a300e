Partition run chan-7: clock tree to GDS
=======================================

Run chan-7 took the partition of run chan-6's netlist from placement through
``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/route.tcl`` and
``flow/finish.tcl`` to a GDS and its views, with 8 threads. The detailed
route took 37 minutes and ended clean. Sign-off ran on the result as
``build/signoff/h15/dcmp_chan``.

Clock tree
----------

The tree builder gave core_clk a mean of 252.5 ps at SS. Four BUFx4 pad
buffers at the root brought it to the plan:

.. code-block:: text

   cts: clkpad_core_clk mean 252.5 ps before padding, target 390
   cts: clkpad_core_clk mean 378.6 ps after 4 pad buffers
   cts: core_clk ss 5250 pins, mean 380.0 ps, min 362.7, max 399.0
   cts: ch_clk ss 275 pins, mean 157.5 ps, min 150.2, max 167.7

Each step is about 31 ps, so the padding stopped 11 ps short rather than
20 ps over. On extracted wires the tree came out faster than its estimate,
and the mean ended outside the tolerance:

================= ============== ============== ==============
core_clk at SS    after the tree global route   final (RCX)
================= ============== ============== ==============
mean              380.0 ps       387.7 ps       363.0 ps
earliest          362.7 ps       370.0 ps       351.2 ps
latest            399.0 ps       406.3 ps       379.5 ps
================= ============== ============== ==============

The final mean is 27 ps under 390, against a tolerance of 15 ps. One more pad
buffer in an ECO would correct it. Until then the top sees the partition's
registers 27 ps early.

The four ``rclk`` pins hung on core_clk leaves 5 to 25 um from their
drivers, and the ``wclk`` pins on ch_clk leaves 12 to 21 um away.

Repair and routing
------------------

The first attempt at hold repair after the tree stopped with RSZ-0060 after
7,369 buffers, nearly all on output ports (``scan_out[3]`` at -433.9 ps,
TNS -97,855 ps). The SDC places the outside capture registers at a fixed
time after the edge at every corner, so an output launched from a 211 ps
tree at FF needs about 250 ps of hold delay. The flow now leaves outputs out
of hold repair (see the back-end guide), and hold repair then took 3,832
buffers after the tree and 167 after global routing.

=========================== ============ ============ ============
figure                      after tree   global route final
=========================== ============ ============ ============
setup WNS (both corners)    -31.5 ps     -31.5 ps     -39.9 ps
setup TNS                   -150.8 ps    -62.9 ps     -175.4 ps
hold WNS, outputs excluded  +1.3 ps      +0.4 ps      not run
overflow                                 0            0 markers
design area                 6,328 um2    6,340 um2    6,340 um2
=========================== ============ ============ ============

The worst setup path is ``scan_in[3]`` to ``u_reset/ch_up``. Its input delay
(700 ps plus the 443 ps lead of the outside register) already puts the data
at 1,312.7 ps of a 1,250 ps ch_clk period, so no repair can meet it. Global
routing used 45% of M2 and 49% of M3 and had no overflow. The detailed router
went from 15,271 markers after its first pass to 0 after eight.

Sign-off
--------

The whole run ended in ``SIGNOFF FAIL``. Layout passed: drc (no judged
marker, 12,153 markers in the 16 stock rules), lvs, routing, placement,
grid, macros and clocks (clock-pin slew 43.4 ps at TT).

======================== ==================================================
check                    result
======================== ==================================================
die, core                11,602 um2, 11,132 um2
cells                    39,067 placed, 5,165 um2, 56.9% utilization
core_clk mean            363.0 ps at SS, 202.9 ps at FF
ch_clk mean              144.7 ps at SS, 86.4 ps at FF
setup, func              -39.6 ps at SS, -59.7 ps at FF (``scan_in[3]``)
hold, func               -329.1 ps at SS, -446.6 ps at FF (outputs)
hold, shift              -319.3 ps at SS, -216.3 ps at FF
power                    37.1 mW, 24.9 mW of it in the landing macros
IR drop                  0.65% on VDD, 0.68% (4.79 mV) on VSS, limit 0.5%
======================== ==================================================

The failing checks are slack, electrical, ir, rtl, coverage, mutants and
record. The first failures in timing and electrical are these:

.. code-block:: text

   fail slew/func/SS: 5510 pins over; worst u_landing/sector_data[40]$_DFF_P_/SE 184.7 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: ch_rst_n, core_rst_n, scan_in[3]
   fail output_hold/func/FF: -0.44665 ns (at least 0), u_landing/sector_data[63]$_DFF_P_/QN to scan_out[3]; 566 of 566 endpoints miss
   fail hold/shift/SS: -0.31926 ns (at least 0), scan_in[3] to u_reset/ch_up$_DFF_P_/SI; 258 of 11349 endpoints miss
   fail removal/shift/SS: -0.25059 ns (at least 0), u_reset/release_ch$_SDFF_PN1_/QN to u_reset/u_ch_reset/stage1$_DFF_PN0_/RESETN

The scan enable drives all 5,501 scan flops without a buffer. The flow's SDC
holds ``scan_en`` at 0, and ``repair_design`` leaves a net under case
analysis alone. ``flow/cts.tcl`` now frees ``scan_en`` before its repair, so
that the net is buffered and the shift paths are repaired too. Run chan-7
predates that change. The shift-mode hold and removal misses come from the
ch_clk flops, which shift mode clocks through the core_clk pin and the
ch_clk mux, a clocking that the flow never times. The output hold misses
are the SDC's fixed outside time described above.

The IR drop peaks at the landing macro ``u_landing/g_macro[1]``, whose supply
comes through the macro grid's M4 to M5 connections. The rtl check matched
only part of the scoreboard's registers (1,533 of 5,121 next states differ,
448 RTL registers without a partner), while equiv between the synthesized
and the final netlist passed, so the difference lies between the RTL and
synthesis. Coverage, mutants and record are the bench's and the project's.

Run on the tree database in place of ``grt.odb``, ``flow/route.tcl`` stops
before routing, as it must:

.. code-block:: text

   Error: route.tcl, 9 route: no global routes in grt.odb
