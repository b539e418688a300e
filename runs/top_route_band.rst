Top runs top-18 and top-20: detailed routing in the band
========================================================

Run top-18's detailed route (``top_clock_first.rst``) still had 11,701
violations after its tenth iteration and was stopped with the session. Its
global route had no overflow, so the cause had to be read from the
detailed router's own markers.

Markers
-------

Run top-18's global-route database was routed again in detail for two
iterations in a session outside the flow (11 threads, the route stage's
layers, ``detailed_route -droute_end_iter 2 -drc_report_iter_step 1``), so
that the router wrote its markers after each. The report after the second iteration
holds 25,825 markers:

.. code-block:: text

   in the band (y 137.7 to 159.5 um)              20,723   80%
   in x 150 to 220 um of the band                 16,677   65%
   naming a net of u_rsp_merge                    22,043   85%
   Lef58EolKeepOut M2 4,598, Short M2 4,128, Lef58EolKeepOut M4 2,481,
   Lef58EolKeepOut M3 2,321, Metal Spacing M3 1,845, Short M4 1,747

The band is the 21.7 um strip between the north edge of the partition row
and the metadata macros. The nets named most often are the select nets of
the response merge's 4:1 line select, each a buffer driving 50 to 100
``OA222x2`` or ``OA22x2`` inputs within about 25 x 10 um:

.. code-block:: text

   u_rsp_merge/net11094  BUFx10  96 loads  x 154.6-182.7  y 143.2-152.7   193 markers
   u_rsp_merge/net11036  BUFx5   56 loads  x 166.7-189.7  y 146.7-153.2   181 markers
   u_rsp_merge/net11588  BUFx5   55 loads  x 169.2-187.7  y 146.5-153.0   175 markers

.. image:: top18_route_markers.png

The picture (``scripts/marker_image.py``) shows run top-18's global-route
database with the markers in black, the response merge's logic in red, its
registers in orange, the partitions and macros in blue.

Cause
-----

The placer put the line select into the band, beside the held groups of
partitions 1 and 2, whose held registers feed its data inputs. The band also carries every partition's line wires
to the held groups and from them to the middle. Read in x 150 to 220 um of
the band at global route, run top-18 had 4,687 cells there (46% of the
area, 12.2 signal pins a um2), and its global route ran 7.0, 7.8 and 7.1
wires a gcell on M2, M3 and M4 against 5.0, 2.9 and 6.2 in the band's west
end. The global router found room for that, and the detailed router did
not converge there. These counts were read from the databases and the
global route's segment files by short scripts outside the flow.

Fix
---

Global placement now holds the band to 35% density by a partial placement
blockage from the partitions' north edge to the bottom of the metadata
macros, found by query, and removes the blockage after it
(``flow/place_global.tcl``, ``band_density`` in the top's settings, commit
0148e15). The held groups stay where they were, and the line select moves
up into the open core between the banks.

Run top-20
----------

Run top-20 is the top from global placement with commit 0148e15, on run
top-18's synthesis, floorplan and grid and run chan-20's views, 10 threads
up to global route and 11 in detailed routing.

==================================== ================= =================
x 150 to 220 um of the band          top-18            top-20
==================================== ================= =================
cells after global placement         4,041 (40%)       1,398 (13%)
cells at global route                4,687 (46%)       1,950 (19%)
signal pins a um2 at global route    12.2              4.7
wires a gcell, M2 / M3 / M4          7.0 / 7.8 / 7.1   7.4 / 4.1 / 7.0
wires a gcell, M5 / M6 / M7          4.7 / 4.9 / 2.0   1.1 / 4.2 / 0.2
==================================== ================= =================

At global route the stage reads:

.. code-block:: text

   grt_unrepaired: core_clk ss 7911 pins, mean 564.6 ps, min 534.4, max 616.4
   worst slack max -175.2   u_meta_cache/u_data_b0_w0/u_macro/wd_in[54]
   worst slack min -0.7
   [INFO RSZ-0046] Found 120 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 119 hold buffers.
   grt: core_clk ss 7911 pins, mean 547.3 ps, min 517.1, max 599.1
   worst slack max -56.6    scan_out[15]
   worst slack min 8.0

=================================== ================= =================
at global route                     top-18            top-20
=================================== ================= =================
setup after repair                  -47.0 ps          -56.6 ps
                                    (scan_out[15])    (scan_out[15])
hold before repair                  -23.3 ps          -0.7 ps
hold buffers                        521               119
hold after repair                   +5.1 ps           +8.0 ps
latest clock pin, SS (schedule)     640.1 ps          636.7 ps
core_clk skew SS / FF (schedule)    100.1 / 119.1 ps  106.7 / 67.4 ps
ch_clk skew, SS (schedule)          33.4 ps           33.4 ps
overflow                            0                 0
design area                         65,033 um2        64,986 um2
=================================== ================= =================

The latest clock pin is now a register, ``u_meta_cache/u_plru/left[57]``,
at 636.7 ps (late-derated, SS), where the flow's own report reads 599.1 ps.

Detailed route
--------------

.. code-block:: text

   iteration    0       1       2       3       4       5       6       7       8
   top-13   30,480  10,534   9,392     694      76      19      14      14       0
   top-18   48,938  26,393  25,932  16,879  15,007  14,076  13,562  13,140  12,501
   top-20   21,593   5,184   4,271     416     109      16       7       4       2

Run top-20 routed clean after twelve iterations (the last three at 2, 2
and 0) in 49 min 33 s, with 840,685 um of wire and no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:57:03, elapsed time = 00:49:33, memory = 19985.90 (MB), peak = 25582.44 (MB)
   route: 0 antenna violations after 0 repair rounds
   Design area 64986 um^2 69% utilization.

Run top-13 took 1 h 48 min for the same, run top-18 was still at 11,701
violations after 4 h 19 min.

Sign-off of the route stage
---------------------------

Run top-20's routed database was finished without the ECO
(``TOP_ROUTED=routed``, 4 threads) and given to sign-off, as a fallback
and to see which misses the ECO has to repair. Sign-off read the top on
run chan-20's views (SIGNOFF FAIL, 23 passed):

.. code-block:: text

   fail setup/func/SS: -0.045906 ns (at least 0), u_rsp_merge/fill_head[0]$_SDFF_PN0_/QN to u_meta_cache/u_data_b0_w0/u_macro/wd_in[51]; 20 of 18716 endpoints miss
   fail hold/func/FF: -0.088557 ns (at least 0), mc2_rd_data[169] to u_chan2/mc_rd_data[169]; 1045 of 18708 endpoints miss
   fail hold/shift/FF: -0.15902 ns (at least 0), u_csr/clear[2]$_SDFF_PN0_/QN to u_csr/error_count[2][23]$_SDFFCE_PN0P_/D; 149 of 17676 endpoints miss
   fail output_hold/shift/FF: axil_rdata and axil_rresp, 40 endpoints (-0.1020 ns at TT)
   fail output_hold/func/FF: -0.005369 ns (at least 0), u_rsp_merge/rsp_data[158]$_DFF_P_/QN to rsp_data[158]; 36 of 715 endpoints miss
   fail slew/func/SS: 117 pins over; worst u_rsp_merge/_20135_/A2 0.3815 ns (at most 0.32)
   fail slew/func/TT: 74.683 ps (at most 60), u_dispatch/gen_command[2].tag_q[0]$_DFF_P_/CLK; 11 of 7992 pins over
   fail pending/*: nothing fails under the pending row dcmp_top:ir: remove the row
   fail pending/port_skew/func/*/core_clk: nothing fails under the pending row dcmp_top:clocks:port_skew/func/*/core_clk: remove the row
   fail pending/output_setup/func/*: nothing fails under the pending row dcmp_top:slack:output_setup/func/*: remove the row
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  lvs          7 of 7 items passed, 565 s

IR drop at the top is 1.92% on VDD and 1.62% on VSS (the grid with the tag
macros' halo at the sides only), port skew and the scan outputs' setup in
func pass. The misses that are left are the ECO's: setup at SS into a data
macro's write data, shift hold and output hold from the AXI4-Lite
registers, a few ps of output hold at FF on ``rsp_data``, data slew on the
response merge's select nets and the test nets' clock-gate pins, and 11
clock pins at TT.

ECO
---

The first ECO on run top-20's route split the clock leaves over 55 ps at
SS, as for the partition. Timed on their global route, the split leaves
came late: ``clkbuf_3_0_0_u_dispatch/gen_command[2].command_clk`` took
98.7 ps at FF and ``clkbuf_leaf_6_core_clock`` 76.6 ps, and the
functional FF session read

.. code-block:: text

   u_dispatch/gen_command[2].tag_q[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  441.2  339.6 -101.6 (VIOLATED)
   [INFO RSZ-0046] Found 1969 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2492 hold buffers.

against a route stage that sign-off read clean of own hold misses in func
at FF. Its last session then stopped on ``[ERROR EST-0104] inconsistent
parasitics state``: the session connected the supplies of the hold
buffers (``global_connect``) after it had read the parasitics. The top now
splits no leaf, and the last session connects the supplies first (commit
b526cc4).

The second ECO (commit b526cc4, 10 threads in every session, the last
session's detailed route included) ran the five sessions on run top-20's
route:

.. code-block:: text

   eco_shift_ss   141 hold endpoints, 65 + 1 hold buffers
   eco_shift_ff   181 hold endpoints, 85 hold buffers
   eco_func_ff    828 hold endpoints, 197 + 32 hold buffers
   eco            243 buffers for slew, setup and hold at SS; -62.5 ps left on scan_out[15] (the flow's view)
   [INFO DRT-0267] cpu time = 08:09:58, elapsed time = 00:55:15, memory = 22307.75 (MB), peak = 27078.95 (MB)
   eco: 0 antenna violations after 0 repair rounds

Its detailed route ended clean after nine iterations (26,791, 5,457,
4,335, 321, 137, 42, 30, 30 and 0 violations).

A trial that raised the hold uncertainty at the held lines' clock pins to
53 ps in func, so that the ECO would cover the flat hold misses below,
found 4,995 hold endpoints at FF in func against 828 without it, and was
stopped: an uncertainty at a clock pin applies to every check of that
register, the scan input among them.

Sign-off after the ECO
----------------------

Sign-off of run top-20 after its ECO, on run chan-20's views and with run
chan-20's own sign-off run beside it (SIGNOFF PASS, 28 passed), recorded
from the run's checkout at commit b526cc4:

.. code-block:: text

   SIGNOFF FAIL dcmp_top (not signed off): 23 passed; failed: ir, slack, clocks, levels; open: electrical
   fail setup/func/SS: -0.008956 ns (at least 0), u_meta_cache/s2_address[9]$_DFFE_PP_/QN to u_dispatch/gen_command[2].block_q[20]$_DFF_P_/D; 7 of 18716 endpoints miss
   fail hold/func/FF: -0.088557 ns (at least 0), mc2_rd_data[169] to u_chan2/mc_rd_data[169]; 1031 of 18708 endpoints miss
   fail hold/shift/FF: -0.003793 ns (at least 0), rsp_ready to u_rsp_merge/rsp_valid$_SDFF_PN0_/D; 2 of 17676 endpoints miss
   fail slew/func/SS: 3 pins over; worst wire16104/A 0.3654 ns (at most 0.32)
   fail slew/func/TT: 73.231 ps (at most 60), u_dispatch/gen_command[3].tag_q[2]$_DFF_P_/CLK; 10 of 7992 pins over
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  lvs          7 of 7 items passed, 592 s

The ir, levels and the output setup, output hold and port skew items fail
only on pending rows that nothing fails under any more (IR 2.03% on VDD
and 1.78% on VSS). Of the 1,031 functional hold misses at FF, 1,028 are
the controllers' read data into the partitions and two the ch_clk scan
inputs, timed from the ch_clk pin edge; the design's own are
``u_rsp_merge/second_data[275]/SI`` at -1.1 ps at FF and, in shift,
``rsp_ready`` into ``rsp_valid`` at -3.8 ps.

The project's own checks on the same run (sign-off's netlists and
extraction):

==================================== ============================ =====================
own check, run top-20                result                       limit
==================================== ============================ =====================
scan shift                           20 of 20 chains (top)
hold-buffer share                    6.35% (5,814 cells)          under 10%
SLVT share                           0.53%                        at most 35%
utilization, widest channel          69.4%, 10.81 um              12 um
flat timing, func SS                 setup -9.0, hold -38.0 ps
flat timing, func FF                 setup +275.0, hold -19.0 ps
flat timing, shift SS / FF           hold +7.9 / -6.8 ps
flat ch_clk groups, func SS / FF     hold +36.4 / +12.1 ps
latest clock pin, SS (late)          601.6 ps                     600 ps
core_clk skew, SS / FF               103.3 / 58.4 ps              100 ps
ch_clk skew, SS / FF                 33.5 / 27.9 ps               80 ps
top route to partition core_clk      240.3 to 245.2 ps            270 +- 15 ps
==================================== ============================ =====================

The flat hold misses in func are the held lines, fed straight from the
partitions' ``u_line_out`` registers, which sign-off at the top finds met on
the partitions' views. Flat timing of run top-20 finished from its route
read the launch clock at 470.6 ps (early-derated) and the held register's
at 579.2 ps (late-derated), against 77 ps of data path. The top route to
the partitions came out 26 to 30 ps faster on extracted wires than on the
global route, where it was trimmed to 271.2 ps.

Hand-off
--------

``make views BUILD=... RUN_CHAN=chan-20 RUN_TOP=top-20`` wrote both levels'
views from the final databases (scripts of commit b526cc4) and checked
them: the partition's LEF and Liberty equal the views that the top read,
the top's GDS holds the partition's, and the top timed from its own LEF and
Liberty with the partition's views passed in a fresh session for each mode
and corner (figures of the views, not a sign-off). Its first run stopped at
the manifest, since the run table of that commit had no run top-20; the
manifest was then written from commit 12cf0b2, whose scripts equal b526cc4's:

.. code-block:: text

   handoff: PASS
   user check func ss: PASS (figures above are the views' own, not a sign-off)
   user check shift ff: PASS (figures above are the views' own, not a sign-off)
   manifest: wrote .../handoff/MANIFEST: 33 files, 481178120 bytes, runs chan-20 and top-20, commit 12cf0b23e7ce316e50ae575749e4b0690f86527b

Trial: clock leaves resized
---------------------------

A trial ECO on run top-20's route (run top-20t, scripts not kept in the
repository) gave each clock leaf over 55 ps at SS a BUFx16f driver in
place of the split, and the last session a setup margin of 20 ps. Its
sign-off ended OPEN on pending rows alone (26 passed): setup at SS -0.1 ps
on one endpoint, shift hold at FF -6.5 ps on 3, the same 3 data slew pins
and the ch_clk read data, but clock-pin slew grew to 159.2 ps at TT on 24
pins (``u_dispatch/gen_command[2].skid_tag[0]``), against 73.2 ps on 10 in
run top-20. The resized leaves were not read further, and the change was
not taken.

Not run: a further ECO for the misses above, ``make signoff`` from a clean
checkout, and ``signoff run --release``.
