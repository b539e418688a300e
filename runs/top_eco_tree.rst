Top ECO on the routed clock tree and by threshold voltage (runs top-21 and top-21v)
===================================================================================

Starting point
--------------

Run top-20 after its ECO (record ``top_route_band.rst``) left, among the
design's own misses, two in the clock tree that its ECO did not touch:

* flat timing read the held lines' hold at -38.0 ps at SS and -19.0 ps at
  FF. Read again from run top-20's sign-off netlists and parasitics, the
  worst paths of the four held entries were -21.2, -12.0, -38.0 and
  -20.2 ps at SS and -10.8, -6.0, -18.8 and -19.0 ps at FF. The worst path
  (u_chan2/u_line_out/line_data[144] into
  u_rsp_merge/gen_held[2].data_q[144]) is launched at 469.1 ps, early-derated,
  through the partition branch (partition pin 224.4 ps early, 255.8 ps
  late) and captured at 575.8 ps, late-derated, through an ICGx1 gate of
  38 ps and three BUFx12 stages. Only the clock mux is common to both
  clocks, so the 5% derates on about 1,040 ps of clock path cost about
  52 ps, which the 76 ps of data path (clock to output and one inverter)
  cannot cover while the capture clock stands 55 ps after the launch;
* the latest clock pin, u_meta_cache/u_plru/root[32] at 601.6 ps at SS
  (cap 600), sat below a BUFx8 stage (clkbuf_3_7_0_core_clock_regs) of
  55 ps and a leaf of 84 ps. The core_clk skew of 103.3 ps ran from a data
  macro at 498.3 ps to that pin.

The partition pins were read in flat timing as the mean of the early and
late arrivals (240.3 to 245.2 ps at SS), the figure that the clock plan
gives (270 +- 15 ps). The late arrival there is 255.8 to 260.9 ps.

The fix: ``flow/eco_tree.tcl``
------------------------------

A first ECO session of the top (commit af6527e, final form c8ef296 and
cc3b733; doc/backend.rst, ECO) replaces the partition's clock-leaf session
at the top. On the extracted routed wires it adds one clock pad ahead of the
partition trunk (its goal, 290 ps late, stands for about 272 ps nominal),
makes the held lines' four gates ICGx2 (LVT), and makes the BUFx8 stage
above every register of the ungated tree later than 590 ps a BUFx12. It then
routes the changed nets globally, times them there, and repairs slew at a
margin of 20% and setup at 20 ps.

Trials on run top-20's route that were not kept, read in the same session
on the changed nets' global route:

* the held entry gen_held[2]'s gate moved off the delay buffer
  delaybuf_0_core_clk onto its input net: its registers came 58 ps
  earlier, but gen_held[3]'s gate on that net came 8.5 ps later, so the
  move was dropped;
* slow clock leaves moved to the middle of their registers: the leaf of
  gen_command[2] moved 28 um lengthened its parent's net, and the sibling
  leaf clkbuf_3_1_0 then took 97.9 ps against 42.9 ps, the registers
  reaching 629.4 ps;
* the same leaf made BUFx12 in place: it got a new global route through
  the band, and its registers read 104.8 ps of slew and 626.2 ps at SS,
  against 82.3 ps and about 580 ps. Clock leaves are therefore left as they
  are, and the ten clock pins of gen_command[3] over 60 ps at TT stay a
  listed miss.

Run top-21
----------

Run top-21 is run top-20's routed database (run chan-20's views, build
``t24``) through the ECO of commit c8ef296 (10 threads, detailed route
11), fill and GDS. The tree session read, late at SS:

======================================= ================== ==================
item                                    routed (top-20)    after the session
======================================= ================== ==================
partition core_clk pins                 258.5 to 263.2 ps  291.3 to 296.1 ps
held registers, entries 0 to 3 (mean)   565.7, 557.3,      537.8, 534.7,
                                        578.6, 572.0 ps    556.6, 550.4 ps
latest register clock pin               601.7 ps           599.3 ps
======================================= ================== ==================

Its repair inserted 498 buffers for slew in 302 nets and repaired setup at
141 endpoints. The hold sessions then added 66, 4 and 29 buffers (run
top-20: 66, 85 and 229), and the detailed route ended at 0 violations after
58 minutes.

Sign-off (signoff 1.6d, scripts of commit c8ef296): SIGNOFF FAIL, 26 checks
passed, failed slack, open clocks and electrical.

* Setup in func at SS -5.3 ps on 4 endpoints (u_meta_cache/s2_hit into
  u_dispatch/gen_command[3].block_q[9]); output setup -4.4 ps on
  scan_out[15] from u_chan3/scan_out[3], timed from the ch_clk3 pin edge.
* Hold in func: 1,030 endpoints at SS, TT and FF (-134.6, -106.4 and
  -88.6 ps), every one of them the controllers' read data into the
  partitions or the ch_clk scan inputs scan_in[3] and scan_in[7], timed
  from the ch_clk pin edge. The design's own miss of run top-20
  (u_rsp_merge/second_data[275]/SI, -1.1 ps at FF) is gone.
* Hold in shift passes at SS, TT and FF.
* Clock-pin slew 74.2 ps at TT on 10 pins (u_dispatch/gen_command[3]).
* Data slew: one pin, wire16104/A at 363.2 ps at SS (350.2 at TT, 344.8 at
  FF), the end of 136 um of wire on the route to scan_out[9].
* Port skew core_clk 30.0 ps at SS (limit 55.6); IR VDD 2.03%, VSS 1.78%;
  DRC and LVS pass; die 95,108 um2; 220.9 mW at TT on the workload.

Own checks on sign-off's extraction:

* clock schedule: **PASS**. Latest clock pin 593.9 ps at SS
  (u_meta_cache/s1_address[35]) and 355.6 ps at FF; core_clk skew 93.5 ps
  at SS and 57.4 ps at FF; ch_clk 33.5 and 27.9 ps, cfg_clk 7.5 and 7.3 ps;
  top registers 555.5 ps and partitions 562.9 to 569.8 ps at SS
  (late-derated).
* partition pins in flat timing: 266.9 to 272.4 ps at SS, the mean of the
  early and late arrivals (249.6 to 254.8 ps early, 284.2 to 290.0 ps late),
  within the 270 +- 15 ps plan.
* flat timing: func SS setup -5.3 ps (as in sign-off), hold +3.8 ps; func
  FF setup +270.8 ps, hold **-8.6 ps** on the held lines of entry 3
  (gen_held[3].data_q[140], 376.7 ps in all); shift SS setup +349.4 ps,
  hold +19.5 ps; shift FF setup +625.0 ps, hold +2.9 ps. The held lines
  went from -38.0 to +3.8 ps at SS and from -19.0 to -8.6 ps at FF.
* shares: hold buffers 5,673 cells, 6.16% of the top's cell area; SLVT
  0.69%; utilization 69.4%; widest channel 10.81 um.

Run top-21v: ``flow/eco_vt.tcl``
--------------------------------

The last few ps of setup came from the ECO's detailed route, after its last
repair. ASAP7's threshold-voltage flavors of a cell share its outline and
pins, so a cell swapped for its SLVT twin keeps every wire. The VT stage
(commits 8523f8f, 64b5812, 6dae867) loads SS and FF on the extracted wires
of eco.odb, swaps the cells of every path within 5 ps of setup at SS and
the driver of every pin over the slew limit, and puts back a swap after
which a pin of the cell misses hold, in func and then in a session of its
own in shift. Run top-21v is run top-21's eco.odb through it, finished
and timed by sign-off (``--only slack,electrical,clocks``):

* first form, one session in func (8523f8f): 33 cells swapped, setup at SS
  +13.6 ps on core_clk in the session; sign-off found setup in func met,
  but hold in shift missed on rsp_ready into u_rsp_merge/rsp_valid (-2.9 ps
  at TT, -7.4 ps at FF), a port path whose hold the two-corner session had
  read at +5 ps or more;
* second form, with the shift session and port paths left alone (64b5812):
  22 cells swapped, none put back; sign-off: hold in shift passes, setup
  at SS -3.1 ps on 2 endpoints from rsp_ready into u_csr/error_count, the
  port paths that it left alone; the slew pin at 356.7 ps;
* third form (6dae867, with 1d37e8a, which finds the ports' reach through
  the database): port paths are swapped again, with a hold margin of 20 ps
  for cells within four stages of an input port (9,799 cells). The func
  session swapped 39 cells and put back 2 (hold22116 and hold22515, at
  16.3 and 18.8 ps of hold); the shift session put back 1
  (u_rsp_merge/_22360_, 7.4 ps of hold in shift). Sign-off (``--only
  slack,electrical,clocks``, with the pending rows of commit 921bee9 in
  place): setup in func met at SS, TT and FF; hold in shift met at every
  corner; output setup -4.4 ps on scan_out[15] and the 1,030 ch_clk hold
  endpoints, both timed from the ch_clk pin edge, on their ``tool:`` rows;
  the slew pin wire16104/A at 356.7 ps at SS, 346.9 ps at TT and 343.0 ps
  at FF. This form wrote its database after the extraction, which dropped
  the detailed router's patches; run top-21v was timed alone and did not
  show it, and the release run's first finish on such a database failed
  DRC and LVS (record ``release.rst``). Its successor, run top-21w, writes
  lists of swaps and applies them without an extraction.
