Top ECO: slow clock leaves, long wires and hold at the partitions' outputs (runs top-23 to top-26)
==================================================================================================

Starting point
--------------

Run top-22, the top of the release run (record ``release.rst``), was
SIGNOFF OPEN on five rows that were the design's own, besides the two
``tool:`` rows of the ch_clk pin edge:

* setup in func at SS, -5.3 ps on 4 endpoints, from the ECO's last detailed
  route; the VT sessions met it in run top-21v but were left out of the
  default flow;
* clock-pin slew, 74.2 ps at TT on 10 pins (limit 60 ps): the registers
  of ``u_dispatch/gen_command[3]`` (kind_q, tag_q[0], [1], [2], [9]) and
  ``gen_command[2]`` (kind_q, tag_q[0], [1], [2], [8]);
* data slew, one pin: ``wire16104/A`` at 363.2 ps at SS (limit 320 ps);
* own check flat_timing: hold in func at FF, -8.6 ps on
  ``u_rsp_merge/gen_held[3].data_q[140]`` and 19 more of entry 3.

Diagnosis
---------

Read in OpenROAD on run top-22's final database and SPEF (commands in the
session's scripts, not committed):

* clock slew: the leaf ``clknet_3_0__leaf_u_dispatch/gen_command[3].command_clk``
  has its BUFx12 driver at (228.1, 172.1) um and its 7 registers at x = 161.4
  to 193.8 um; the DEF routes the net almost wholly on M2, 67 um along the
  band. The driver's output slew is 16.5 ps at TT and the far pins read
  74.2 ps. The leaves of ``gen_command[2]`` are the same, with drivers at
  x = 224.3 um and registers from 167 to 224 um. The global router keeps
  the clock layers (M4 to M7) for clock nets that drive no register, and
  routes leaves on the signal layers;
* data slew: ``net16091`` runs from ``wire16105`` (BUFx6f at (96.0, 3.6) um,
  on the south edge) up the 10.8 um channel between partitions 0 and 1 to
  ``wire16104`` at (81.4, 140.0) um, 32.5 fF of wire, on the scan_out[9]
  route. On the route stage's wires its load read 158.9 ps at SS; after the
  ECO's detailed route, 363.2 ps. Five more single-load wires of 136 to
  175 um read 305.3 to 318.7 ps at SS in run top-22;
* flat hold: on the top's view at FF the path from ``u_chan3`` into
  ``u_rsp_merge/gen_held[3].data_q[140]`` reaches the D pin at 358.0 ps
  (the partition's arc ``core_clk`` to ``line_data[140]`` 209.1 ps), slack
  +17.7 ps; flat timing reaches it at 331.7 ps (partition clock 140.5 ps,
  clock to output 30.6 ps, one inverter 11.4 ps), slack -8.6 ps. The
  partition's Liberty at FF holds 213.8 to 216.1 ps for that arc, its late
  (x1.05) delay: the view is written with the partition SDC's derates in
  force, and the top then applies its early derate (x0.95) to that figure.
  The two derates account for about 20 ps of the 26.3 ps; the rest was not
  traced.

Trials on run top-22's route
----------------------------

Each trial ran the tree session (``flow/eco_tree.tcl``) on run top-22's
routed database in a build folder of its own (5 or 6 threads), and read the
slow leaves' loads at SS on their global route against the routed wires
before the edit:

========================================== ================== ==================== ======================
leaf edit                                  worst slew (ps)    loads' mean latency  latest pin (ps)
========================================== ================== ==================== ======================
none (run top-22's routed wires)           64.6 to 82.3       563.4 to 588.9 ps    601.7
buffer at the far loads' centre            20.2 to 25.4       23.3 to 44.0 later   634.5
driver moved to the loads' centre          26.8 to 58.5       26.9 to 35.1 later   621.8
driver moved half the way                  43.1 to 61.8       8.5 earlier to 11.5  602.5
                                                              later
driver moved 0.3 of the way (kept)         55.0 to 58.4       2.1 to 8.2 earlier   599.9
========================================== ================== ==================== ======================

With the buffer, the wire from the leaf's driver to it went round the band
(16.8 fF of wire for 56 um) and the driver and buffer stages took 96.4 ps
together. Timing the command trees' 91 clock nets on their own original
global route, with no edit, read their registers 2.6 ps earlier to 7.2 ps
later than on the routed wires, so the global route's estimate accounts for
little of these latencies.

The boundary session (``flow/eco_boundary.tcl``) ran on run top-22's hold
sessions (``eco_func_ff.odb``, 4 threads). It found 2,108 top register D
pins that a partition output reaches through buffers and inverters (and 12
other loads of partition outputs, left out). Their worst hold slack at FF
was +18.8 ps on the view. Each form below added hold uncertainty at their
clock pins or derated the partitions' early cell delays, read the worst
slack again, and repaired hold once before and once after the new cells'
global route, with the margin given:

===================================== ========== ===================== =============
form                                  worst (ps) endpoints repaired    hold buffers
===================================== ========== ===================== =============
clock pins +24 ps, margin 8 ps        -5.2       1,677                 2,547
clock pins +28 ps, margin 0           -9.2       1,423                 1,660 + 52
partition arcs x0.905, 8 ps (kept)    -1.0       133 + 38              171
===================================== ========== ===================== =============

A clock-pin uncertainty applies to every check of the register, so the
scan inputs of the held lines, fed by the chain within the top, were
repaired as well; the derate on the partition instances changes only the
arcs that leave a partition.

Run top-23
----------

Run top-23 is run top-22's routed database (the release run's build folder,
partition run chan-21) through the ECO of commit cdd98d9 (10 threads,
detailed route 11): the tree session with the two edits above, the three
hold sessions, the boundary session, the functional session and the VT
sessions, then fill and GDS. ``make -k -j3 signoff`` ran in the release
clone at that commit, and every stage before the tree session matched its
stamp, the partition's included: its databases, views and sign-off are
run chan-21's (SIGNOFF PASS, 29 checks, again in this run).

The tree session read, late at SS on the changed nets' global route:

========================================= ================== ==================
item                                      routed (top-22)    after the session
========================================= ================== ==================
slow leaves' loads (mean of each leaf)    561.6 to 588.9 ps  558.2 to 584.7 ps
slow leaves' worst clock-pin slew         64.6 to 82.3 ps    51.8 to 58.4 ps
latest register clock pin                 601.7 ps           599.4 ps
long single-load wires given a repeater   n/a                21 of 29
========================================= ================== ==================

The other eight long wires cross a partition from edge to edge, and no
point along them lies outside it. The hold sessions then added 66, 130 and
37 buffers, the boundary session 221 and 53 (its 2,108 endpoints read
-3.7 ps at worst with the partitions' arcs derated, +2.0 ps after the
first repair on the global route), and the functional session repaired
setup at 34 endpoints and found no hold miss. Its detailed route ended at
0 violations after 55 minutes. The VT sessions kept 100 swaps (func 112,
8 put back; shift 104, 4 put back). Utilization is 70% of the core
(65,181 um2 of cells and macros).

Sign-off ran twice. In ``make -k -j3 signoff`` at commit cdd98d9 the
top ended SIGNOFF FAIL with 27 checks passed: setup in func and clock-pin
slew passed under pending rows that still named them, and sign-off fails a
row under which nothing fails. Run again at commit 2205783, whose pending
rows name run top-23 (the flow's scripts are cdd98d9's), it ended
**SIGNOFF OPEN** with 28 checks passed, open on slack (the two ``tool:``
rows) and electrical (one pin):

=============================== =================================== ==================================
item                            run top-22                          run top-23
=============================== =================================== ==================================
setup, func, SS / TT / FF       -5.3 ps (4 endpoints)               +4.3 / +180.1 / +263.7 ps
output setup, func, SS          -4.4 ps (scan_out[15], tool:)       -0.1 ps (scan_out[15], tool:)
hold, func                      ch_clk read data only (tool:)       the same 1,030 endpoints (tool:)
hold, shift, SS / FF            +3.8 / +2.9 ps                      +3.0 / +0.8 ps
clock-pin slew, TT              74.2 ps on 10 pins                  55.8 ps, none over
data slew, SS                   363.2 ps (wire16104/A)              334.3 ps (wire16112/A), 1 pin
data slew, TT / FF              350.2 / 344.8 ps                    319.6 / 318.5 ps, none over
core_clk port skew, SS          30.0 ps                             30.0 ps
IR drop, VDD / VSS              2.03% / 1.78%                       2.03% / 1.78%
DRC, LVS, routing               pass                                pass
=============================== =================================== ==================================

The project's own checks (``make -k -j3 signoff``):

=============================== =================================== ==================================
item                            run top-21 or top-22                run top-23
=============================== =================================== ==================================
flat, func SS setup / hold      -5.3 / +3.8 ps                      +5.0 / +3.0 ps
flat, func FF hold              -8.6 ps (20 endpoints of entry 3    -0.3 ps (one endpoint,
                                and more)                           gen_held[2].data_q[188])
flat, shift SS / FF hold        +19.5 / +2.9 ps                     +20.1 / +1.9 ps
flat, ch_clk groups             hold +36.4 / +12.1 ps, setup        hold +36.4 / +12.1 ps, setup
                                +27.3 ps or more                    +27.3 ps or more
latest clock pin, SS            593.9 ps                            592.0 ps
core_clk skew, SS / FF          93.5 / 57.4 ps                      94.0 / 55.3 ps
hold buffers, top               6.16%                               6.43%
SLVT, top                       0.69%                               0.83%
=============================== =================================== ==================================

The one flat hold miss, -0.3 ps at FF on ``u_rsp_merge/gen_held[2].data_q[188]``
from ``u_chan2/u_line_out/line_data[188]``, is what the boundary session's
8 ps margin left after the last detailed route. The one slew miss,
``wire16112/A`` at 334.3 ps at SS, is the route from ``blockbuf_scan_out_0_``
(BUFx4, SLVT after the VT sessions) on the south edge over partition 0 to
its north edge, 136 um at x = 2.4 um on the way to scan_out[0]: 190.0 ps
on the route stage's wires, and 318.6 ps in run top-22. No repeater can
stand along it.

``signoff run --release`` on the top at commit 2205783, into
``build/signoff_release/dcmp_top``: **SIGNOFF FAIL**, 28 checks passed,
failed slack and electrical (exit 1), on the same items, since the release
bars admit no open item. The partition's release verdict is the release
run's (chan-21, PASS), whose inputs did not change.

Hand-off
--------

``make views RUN_CHAN=chan-21 RUN_TOP=top-23`` in the release clone wrote
the 33 files of the hand-off again from run top-23's final database (the
partition's from run chan-21's, unchanged), with the skew schedule of run
top-23's own clock check (30,124 clock pins). Its first call stopped at the
manifest, since the run table did not yet name run top-23; the second, at
commit 815b471, wrote the manifest (482,476,494 bytes, runs chan-21 and
top-23). The hand-off check passed, and the six user sessions timed the
top from its own views in both modes at SS, TT and FF (the views' own
figures against the check's harness, not a sign-off; func at SS: setup
-291.9 ps and hold -426.9 ps, as for run top-22's views, -292.4 ps and
-426.1 ps, since port delays count from the pin edge there).

Trial: a stronger driver on the routed database
-----------------------------------------------

A session after the VT sessions (not committed; run in build folder ``t26``
on run top-23's ``eco_vt.odb``, 5 threads) extracted the routed wires,
listed the drivers of the four nets over 300 ps at SS (``blockbuf_scan_out_0_``
at 334.3 ps, ``u_rsp_merge/place13643`` at 303.6 ps, ``wire21947`` at 312.4
ps and ``wire21950`` at 305.2 ps) and, in a second session without an
extraction, made them BUFx16f SLVT, legalized them, routed their eight nets
globally and ran the detailed router among the other wires. Timed on run
top-23's wires with that driver, wire16112/A reads 298.4 ps at SS (BUFx12f
SLVT 302.2 ps, BUFx24 SLVT 295.4 ps). The detailed route stopped after 21
minutes in its first pass with ``[ERROR DRT-1231] Pin
u_rsp_merge/gen_fill[2].data_q[85]$_DFF_P_/SE does not have access
point``, on the scan enable net, which the session had not touched; the
trial was not taken further in this run.

Trial run top-24
----------------

Run top-24 (build folder ``t27``; a worktree at commit cdd98d9 with two
changes that are not committed; 10 threads, detailed route 11) is run
top-22's routed database through the ECO again, with:

* the tree session making the driver of each long wire that crosses a
  partition from edge to edge a BUFx16f SLVT (eight drivers, BUFx4 or
  BUFx16f before; in run top-23 these wires were left alone);
* the boundary session repairing at a 14 ps margin in place of the level's
  8 ps, for the -0.3 ps that run top-23's flat timing left at FF.

Sign-off of its top (``signoff run`` from the project root at commit
6bd48e3, build paths pointed at ``t27``, the partition's report linked from
run chan-21; 27 checks passed):

=============================== =================================== ==================================
item                            run top-23                          run top-24
=============================== =================================== ==================================
setup, func, SS                 +4.3 ps                             -0.9 ps, 1 endpoint: rsp_ready
                                                                    into u_rsp_merge/u_second_gate's
                                                                    enable
output setup, func, SS          -0.1 ps (scan_out[15], tool:)       +29.4 ps
hold, shift, SS / FF            +3.0 / +0.8 ps                      +18.0 / +1.8 ps
clock-pin slew, TT              55.8 ps                             56.2 ps
data slew, SS                   334.3 ps (wire16112/A)              303.4 ps, none over
hold buffers (own shares)       6.43%                               8.18% (7,704 cells)
flat, func SS setup / hold      +5.0 / +3.0 ps                      -0.1 / +13.2 ps
flat, func FF hold              -0.3 ps                             +1.6 ps
scan shift, top                 20 of 20                            20 of 20
DRC, LVS, IR                    pass, 2.03% / 1.78%                 pass, 2.03% / 1.78%
=============================== =================================== ==================================

The stronger drivers met the slew limit, and with them scan_out[15] met
setup. The boundary session's wider margin added 2,043 hold cells (274 in
run top-23), the flat hold at FF passed, and sign-off's record check
failed on the cell area (6,867.7 um2 against the recorded 6,679.5 um2,
tolerance 134 um2). The new setup miss is the rsp_ready input path, through
two hold buffers, the port buffer, a NOR2 and an AND3 into the second
entry's clock gate enable. The func VT session made the NOR2 SLVT (setup
-0.5 ps then), and the shift session put it back at 9.5 ps of hold in
shift, under the 20 ps that cells within four stages of an input port keep
(an earlier trial swap on this path read -7.4 ps of hold in shift at FF in
sign-off; Kyllini-DCMP back end, ECO). Neither change is in the flow; run top-23 stays the run of record.

Run top-25
----------

Run top-25 (build folder ``t28``; a worktree at commit 9e0fd10, 10
threads, detailed route 11) is run top-22's routed database through the
ECO again, with both changes of run top-24 in the flow and one more in the
tree session. On run top-22's route the enable of
``u_rsp_merge/u_second_gate`` read 150.0 ps of slew and -1.5 ps of setup at
SS (AND3x1 over 9.3 fF); the shift sessions later put two hold buffers
(58 ps) ahead of rsp_ready's port buffer, and setup at SS then rested on
the VT sessions, which may not touch cells near a port. The tree session
now makes the driver of each clock-gate enable over 60 ps of slew with
under 60 ps of setup slack the strongest cell of its family and flavor up
to drive 4::

  tree: enable of u_rsp_merge/u_second_gate/u_icg (150.0 ps, slack 0.4 ps at SS): driver u_rsp_merge/_22361_ made AND3x4_ASAP7_75t_R
  tree: 12 clock-gate enable drivers made stronger

Sign-off of its top (``signoff run ... --record`` from the project root
at commit 9e0fd10, build paths pointed at ``t28``, the partition's report
linked from run chan-21): **SIGNOFF FAIL**, 28 checks passed, failed slack
on one item of the design's own besides the ``tool:`` rows::

  fail hold/shift/FF: -0.002681 ns (at least 0), rsp_ready to u_rsp_merge/rsp_valid$_SDFF_PN0_/D; 1 of 17676 endpoints miss

=============================== ============================ ============================ ============================
item                            run top-23                   run top-24                   run top-25
=============================== ============================ ============================ ============================
setup, func, SS                 +4.3 ps                      -0.9 ps, 1 endpoint          +5.1 ps
output setup, func, SS          -0.1 ps (tool:)              +29.4 ps                     +5.1 ps (scan_out[15])
hold, shift, SS / TT / FF       +3.0 / +3.9 / +0.8 ps        +18.0 / n/a / +1.8 ps        +18.9 / +6.5 / -2.7 ps
clock-pin slew, TT              55.8 ps                      56.2 ps                      56.2 ps
data slew, SS                   334.3 ps (wire16112/A)       303.4 ps                     278.0 ps
port skew, core_clk, SS         30.0 ps                      n/a                          30.2 ps
IR drop, VDD / VSS              2.03% / 1.78%                2.03% / 1.78%                2.03% / 1.78%
cells, top                      45,213                       n/a                          46,888
hold buffers (own shares)       6.43%                        8.18%                        8.01% (7,536 cells)
SLVT, top (own shares)          0.83%                        n/a                          0.74%
flat, func SS setup / hold      +5.0 / +3.0 ps               -0.1 / +13.2 ps              +5.1 / +15.9 ps
flat, func FF hold              -0.3 ps                      +1.6 ps                      +4.1 ps
flat, shift SS / FF hold        +20.1 / +1.9 ps              n/a                          +25.7 / +5.6 ps
clock schedule, latest pin SS   592.0 ps                     n/a                          591.4 ps
core_clk skew, SS / FF          94.0 / 55.3 ps               n/a                          93.3 / 54.8 ps
scan shift, top                 20 of 20                     20 of 20                     20 of 20
DRC, LVS, routing               pass                         pass                         pass
=============================== ============================ ============================ ============================

Every own check passed. The hold miss is a port path in shift: rsp_ready
(input delay -min 0 from the mean scan_clk arrival) through one hold
buffer, the port buffer, the NOR2 and a branch hold buffer into
``rsp_valid``. The shift sessions had repaired it to their 8 ps margin,
and they read it at +5.6 ps on the final wires, where sign-off reads
-2.7 ps. The difference is the outside clock: the SDC places it at the
register nearest the mean scan_clk arrival, and in the flow's sessions
OpenSTA passes no clock through the ICG cells in shift, since their
Liberty arc is conditioned on ``(ENA) + (!ENA * SE)`` with scan_en held at
1. The registers behind the clock gates then drop out of the mean
(reference pin at 444.9 ps against sign-off's 436.6 ps at FF). The
project's own flat timing read the Liberty the same way, so it too left
the gated registers untimed in shift; it now reads copies without the
condition (commit 747fa3c; hold in shift at FF 4.1 ps, passing, since flat
timing takes its mean over both levels' registers).

No cell swap closes the miss with room. Made RVT in a session on run
top-25's extraction, the port buffer took the hold from 5.6 to 10.7 ps
(about +2.4 ps at sign-off by the same difference) and the error
counters' setup from rsp_ready from 22.6 to 3.0 ps at SS. Every other cell
of the path is RVT already.

Run top-26
----------

Run top-26 (build folder ``t29``; a worktree at commit 6df9c32, 10
threads) is run top-25's ``eco_vt.odb`` through the new hold-fix stage
(``flow/eco_fix.tcl``, record of the stage in Kyllini-DCMP back end, ECO),
then fill and GDS. Its listing sessions time each mode at FF with the clock
gates' arcs unconditioned, as sign-off does, and read the miss as sign-off
had::

  fix: u_rsp_merge/rsp_valid$_SDFF_PN0_/D at -2.7 ps in shift at FF
  fix: shift: 20 register pins under 8 ps at FF
  fix: func: 0 register pins under 8 ps at FF
  fix: u_rsp_merge/rsp_valid$_SDFF_PN0_/D: 2 buffers (setup 273.6 ps at SS)
  fix: 21 hold buffers at 20 pins

The other 19 pins are D pins of ``u_req_intake`` behind the req_* ports
and two SI pins, all between +2.4 and +7.9 ps, each with 62.7 ps or more of
setup at SS. The detailed route among the other wires went from 378
violations to none in six iterations (about 25 minutes, 26 GB), with no
DRT-1231 stop and no antenna left.

Sign-off (``signoff run`` from the project root at commit 747fa3c, build
paths pointed at ``t29``, the partition's report linked from run chan-21)
ran twice. The first, with ``--record``, wrote the run's figures to
``runs/signoff.csv`` (28 checks passed, the record check not compared).
The second, without it, into ``t29/signoff_final``, with the pending rows
of the commit that records this run: **SIGNOFF OPEN**, 29 checks passed
(the record check among them), open only on the ``tool:`` row of the
ch_clk pin edge (1,030 endpoints, as in runs top-22 to top-25; tried again
with version 1.6d of the command)::

  OPEN  slack        39 of 42 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF OPEN dcmp_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same top, into ``t29/signoff_release``:
**SIGNOFF FAIL**, 29 checks passed, failed slack, on the same row, since
the release bars admit no open item. The partition's release verdict is
the release run's (chan-21, PASS), whose inputs did not change.

=============================== ============================ ============================
item                            run top-25                   run top-26
=============================== ============================ ============================
setup, func, SS / TT / FF       +5.1 / +193.4 / +279.9 ps    +5.1 / +193.8 / +280.5 ps
output setup, func, SS          +5.1 ps (scan_out[15])       +5.1 ps (scan_out[15])
hold, shift, SS / TT / FF       +18.9 / +6.5 / -2.7 ps       +18.9 / +14.6 / +5.1 ps
output hold, func, FF           +5.7 ps                      +5.8 ps
hold, func (ch_clk data, tool:) -134.6 / -106.4 / -88.6 ps   -134.6 / -106.4 / -88.6 ps
clock-pin slew, TT              56.2 ps                      56.2 ps
data slew, SS / FF              278.0 / 286.8 ps             278.0 / 286.8 ps
port skew, core_clk, SS         30.2 ps                      30.1 ps
IR drop, VDD / VSS              2.03% / 1.78%                2.03% / 1.78%
cells, top                      46,888                       46,909
hold buffers (own shares)       8.01% (7,536 cells)          8.03% (7,557 cells)
SLVT, top (own shares)          0.74%                        0.74%
flat, func SS setup / hold      +5.1 / +15.9 ps              +5.1 / +16.4 ps
flat, func FF hold              +4.1 ps                      +4.7 ps
flat, shift SS / FF hold        +25.7 / +5.6 ps (1)          +16.4 / +4.7 ps
clock schedule, latest pin SS   591.4 ps                     592.4 ps
core_clk skew, SS / FF          93.3 / 54.8 ps               93.4 / 55.8 ps
scan shift, top                 20 of 20                     20 of 20
DRC, LVS, routing               pass                         pass
=============================== ============================ ============================

(1) Before commit 747fa3c, with the clock gates' arcs conditioned, so the
registers behind them were untimed in shift.

Run top-26 is the top of record. Every own check passes on it, and the
hold buffers of the fix count in the shares from commit that records this
run on (the shares script counted only hold repair's ``hold<N>`` names
before, and read 8.01%). ``signoff run --release`` on its top and the
hand-off are recorded here.

Run top-26's hand-off: ``make views BUILD=build/t29 RUN_CHAN=chan-21
RUN_TOP=top-26`` from the project root at commit 747fa3c (its manifest
said "with local changes", since this record was not yet committed), and
again at commit 586d445, which left every view as it was and wrote the
manifest with that commit alone. It holds 33 files (484,740,484 bytes),
written from run top-26's final database and run chan-21's, with the skew
schedule of run top-26's own clock check (30,124 clock pins). The hand-off
check passed both times, and the six user sessions timed the top from its
own views in both modes at SS, TT and FF (func at SS: setup -292.3 ps and
hold -416.2 ps on the views' own figures, since port delays count from the
pin edge there; not a sign-off).
