Kyllini-DCMP integration notes
==============================

``dcmp_top`` is one hard block of 388.58 x 244.62 um that serves host line
reads for a four-channel CXL memory expander. Four channel partitions
(``dcmp_chan``) stand in a row along its south edge, each over the pins of
its own DRAM controller, and the metadata cache macros and the host logic
fill the region above them. The ports, formats, registers and outcomes are
in the interface page (Kyllini-DCMP interface), and the design is in the
specification (Kyllini-DCMP specification). This page gives what you must
provide around the block and what you receive from it.

The layout of the RTL that these notes describe is finished, and the
hand-off is written from it: partition run chan-23 and top run top-33
(Kyllini-DCMP README, Status). The partition is signed off. The top is not:
sign-off leaves one check open on a limit of the command itself, and the
project's own clock schedule reads misses of the latest clock pin and of
skew. Each is listed at the end of this page as it
stands in ``signoff/pending``. Release 1.0 (commit 8bd3a06, runs chan-22
and top-27) was laid out from RTL with two function faults that this RTL
mends: a channel reset that could leave the waiters of a block unanswered,
and a livelock when more lines of one metadata set miss than the set has
ways. Do not build on release 1.0 for function.

Every measured figure below names its run. Figures that name runs
chan-21, chan-22, top-26 or top-27 are of release 1.0's layout, kept where
this layout was not measured in the same way.

Every wire between the top and the partitions is registered at both ends
(Kyllini-DCMP specification, Boundary between the top and the
partitions).

Outline and pins
----------------

The outline and every pin position below are read from run top-33's
floorplan database, whose pins no later stage moves. Positions are the pin
centres in um from the south-west corner of the block, along x on the north
and south edges and along y on the west edge. The east edge has no pins.
Against run top-13's abstract, cfg_clk and scan_clk have left the west
edge for the middle of the north edge, and the other north and south pins
stand up to 0.384 um further west.

============ ================================================ ===== ======================= =====
edge         ports                                            pins  position (um)           layer
============ ================================================ ===== ======================= =====
north        rsp_valid, rsp_ready, rsp_data, rsp_tag,         528   158.844 to 214.332      M5
             rsp_status
north        req_valid, req_ready, req_data                   66    190.428 to 271.932      M5
north        cfg_clk, core_clk, scan_clk                      3     194.172 to 194.364      M5
north        core_rst_n                                       1     213.660                 M5
south        controller ports of channels 0 to 3, table below 1,168 7.836 to 359.388        M5
west         axil_*                                           106   138.876 to 158.364      M4
west         cfg_rst_n, scan_en, test_mode                    3     145.980 to 149.628      M4
west         scan_in, scan_out                                40    146.172 to 155.388      M4
============ ================================================ ===== ======================= =====

Each channel's pins lie under its own partition, channels 0 to 3 from west
to east:

======= ============ ========================= ========================= ============
channel ch_rst_nn    mcn_req_* (33 pins)       mcn_rd_* (257 pins)       ch_clkn
======= ============ ========================= ========================= ============
0       7.836        17.532 to 20.604          36.924 to 61.692          45.372
1       104.988      116.796 to 119.868        136.188 to 160.956        144.732
2       205.980      216.060 to 219.132        235.452 to 260.220        243.900
3       303.132      315.324 to 318.396        334.716 to 359.388        343.164
======= ============ ========================= ========================= ============

The 1,915 signal pins are 0.024 um wide, reach 0.084 um into the block and
stand at least 0.096 um apart. The groups of one edge are interleaved, so
the ranges above overlap. The west pins stand in the band between the
partition row and the data macros, where their wires reach the middle of
the block without crossing a partition or a data macro.

The block uses every metal layer:

======== ===============================================================
layer    use in the block
======== ===============================================================
M1       cell pins and supply rails
M2, M3   signals, and on M2 supply rails
M4       signals, clock wires and the west pins
M5       signals, clock wires, the north and south pins and supply straps
M6       signals, clock wires and supply straps
M7       signals, clock wires and supply straps (top signal layer)
M8       supply straps only
M9       supply straps, which are the block's supply pins
======== ===============================================================

The abstract obstructs M1 to M9 over the outline, so no layer is left for
your signals over the block. You reach the supply through V9 from the Pad
layer onto the M9 straps. Note that the obstruction of run top-13's
abstract stops 1.08 um short of the east edge. That strip holds no shape
of the block (its ``final.def`` has none east of x = 387.72 um), but you
should treat the whole outline as blocked.

Clocks
------

=========== ============================ ========= ======================================== ============
clock       source                       period    relation                                 uncertainty
                                                                                            setup / hold
=========== ============================ ========= ======================================== ============
core_clk    chip clock generator         1.111 ns  main clock                               35 / 8 ps
cfg_clk     the same generator           2.222 ns  core_clk divided by 2, rising edges      70 / 8 ps
                                                   aligned
ch_clkn     PHY of channel n             1.250 ns  asynchronous to core_clk and to the      40 / 8 ps
                                                   other channels
scan_clk    tester                       10.0 ns   used in mode shift only                  35 / 8 ps
=========== ============================ ========= ======================================== ============

cfg_clk is timed as synchronous to core_clk across the register boundary,
so you must derive both from one source and keep their rising edges
aligned at the block's pins within the uncertainty above.

Clock balance at 600 ps
~~~~~~~~~~~~~~~~~~~~~~~

The block and the logic around it are balanced to one figure. Your logic on
the block's interfaces must be clocked 600 ps after the edge at the block's
clock pin, at SS. At TT and FF the figure scales as the block's own tree
does, to 432 ps and 336 ps, so your trees should be built from the same
kind of cells. This applies to:

- the transaction layer, whose req_* launch and rsp_* capture registers are
  on core_clk,
- each DRAM controller, whose request registers are on core_clk and whose
  read-data launch registers are on its ch_clkn, counted from the block's
  ch_clkn pin,
- the AXI4-Lite master, on cfg_clk.

Inside the block every core_clk and cfg_clk register is planned at a mean
of 540 ps, and no register or SRAM clock pin may be clocked later than
600 ps. A partition's ch_clk registers are planned at up to 60 ps of top
route plus 240 +- 15 ps of partition tree after the ch_clkn pin. The port
budgets below assume your 600 ps. If your clock comes earlier, the block's
inputs lose hold margin and its outputs lose setup time. If it comes later,
the block's inputs lose setup time and its outputs lose hold margin.

On run top-33 the own clock schedule measured, in mode func, from the
block's pins over the flat hierarchy on sign-off's extraction
(late-derated at SS):

=========== =============================== ============== ============== ==============
clock       clock pins                      plan (SS)      SS             FF
=========== =============================== ============== ============== ==============
core_clk    top's registers and SRAMs, mean 540 ps         558.8 ps       319.9 ps
core_clk    each partition's, mean          540 ps         569.2 to       337.6 to
                                                           575.2 ps       342.3 ps
core_clk    latest pin                      at most 600 ps 627.0 ps       402.9 ps
core_clk    skew over the hierarchy         at most 100 ps 117.2 ps       112.5 ps
cfg_clk     CSR registers, mean             540 ps         556.8 ps       320.1 ps
ch_clkn     skew                            at most 80 ps  38.4 ps        31.7 ps
=========== =============================== ============== ============== ==============

The latest pin is the metadata macro ``u_meta_cache/u_data_b0_w0/u_macro``;
the partitions' landing macros follow at 604.6 to 610.5 ps, and the latest
register is at 595.0 ps at SS. So some SRAMs are clocked up to 27.0 ps later
than your side of the balance, and the skew misses its limit by those pins.
In mode shift every pin is later than in func by scan_clk's port buffer and
the root mux's AND2: the latest pin reads 680.7 ps at SS and 431.3 ps at FF,
and the scan_clk skew 122.4 ps and 112.4 ps against 80 ps. The core_clk
port registers lie within 31.0 ps of their mean at SS (12 of 930 over the
30 ps of the specification) and 29.7 ps at FF.

Port budgets
------------

A budget is the part of the cycle that your side of the interface uses,
counted from your register's clock at 600 ps. For example, your transaction
layer may take up to 450 ps from its clock edge to bring req_data to the
block's pin, and it has 450 ps from the rsp_data pin to the setup of its
capturing register.

=================== ================================= ====== ========== ========== =========
interface           ports                             dir    clock      func       shift
=================== ================================= ====== ========== ========== =========
host request        req_valid, req_data               in     core_clk   450 ps     2.0 ns
host request        req_ready                         out    core_clk   450 ps     2.0 ns
host response       rsp_valid, rsp_data, rsp_tag,     out    core_clk   450 ps     2.0 ns
                    rsp_status
host response       rsp_ready                         in     core_clk   450 ps     2.0 ns
controller request  mcn_req_valid, mcn_req_addr,      out    core_clk   500 ps     2.0 ns
                    mcn_req_len
controller request  mcn_req_ready                     in     core_clk   500 ps     2.0 ns
controller data     mcn_rd_valid, mcn_rd_data         in     ch_clkn    560 ps     2.0 ns
AXI4-Lite           axil_*                            in and cfg_clk    1,200 ps   2.0 ns
                                                      out
scan                scan_in, scan_out                 in and chain's    none       2.0 ns
                                                      out    clock
test                test_mode, scan_en                in                held at 0  held at 1
=================== ================================= ====== ========== ========== =========

In shift every budget counts in scan_clk, with the tester's side also placed at
600 ps. Each input is timed with the driver BUFx4_ASAP7_75t_R and each
output with a 10 fF load. The block's outputs do not change before your
600 ps edge (336 ps at FF), so the hold time of your receiving registers
must be covered on your side. The block's input hold checks assume that
your outputs change no earlier than its own mean register clock, which your
600 ps edge satisfies.

The scan ports have a budget in shift only, because the tester drives and
reads them only then. In func they are timed against your clock edge itself
and leave your side no time, so you must drive scan_in from a static value
in func and must not capture scan_out in a functional register. Run top-13
was timed with an earlier func budget of 450 ps on these ports.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer inside the block. Every clock of the domains that a reset
covers must run while it is held, and test_mode must be 0, because
test_mode holds the synchronized resets inactive.

=========== ============================================= ============================== =================
reset       covers                                        minimum length                 shared with
=========== ============================================= ============================== =================
core_rst_n  the top's core_clk logic and both domains of  16 core_clk and 16 ch_clk      transaction layer,
            every partition                               cycles (20 ns)                 all four DRAM
                                                                                         controllers
cfg_rst_n   the AXI4-Lite slave and registers             16 cfg_clk cycles (35.6 ns)
ch_rst_nn   partition n, both domains                     16 ch_clk and 16 core_clk      DRAM controller n
                                                          cycles (20 ns)
=========== ============================================= ============================== =================

At power-up you assert all resets together and hold each for at least its
minimum length. The resets can be released in any order, and each can also
be used alone later. After core_rst_n rises, the block clears its metadata
tags over 64 cycles and req_ready stays low until the sweep ends
(STATUS.tag_sweep). A port never accepts a transfer while the logic behind
it is in reset, and a transfer in the first cycle after a reset ends is
allowed.

The transaction layer must be reset with core_rst_n, because that reset
discards every request in flight without a response.

Each DRAM controller must share both resets of its partition (core_rst_n
and ch_rst_nn). While either is low, the controller must accept no request,
drop every read that it has accepted and hold mcn_rd_valid low. Read data
carries no tag, so a read returned across a reset would land in the wrong
slot. When ch_rst_nn falls, mcn_req_valid can fall within four core cycles
without a transfer. This is the one exception to the valid/ready rule, and
your controller must not treat it as an error.

A channel's reset does not stop the other channels. Requests to channel n,
and to channel (n+3) mod 4, whose metadata lives in channel n, are answered
with status UNAVAIL until STATUS.chan_reset bit n clears.

Scan
----

In mode shift, test_mode and scan_en are both 1, and every register of the
block is clocked by scan_clk at up to 100 MHz through the balanced core_clk
route. Clock gates are held open and synchronized resets are held inactive.
Each chain stays inside one functional clock domain, and the chains through
a partition pass the top without a flop. The lengths below are those that
the own scan shift simulation traced and shifted on run top-13, where all
20 chains shifted (Kyllini-DCMP own sign-off checks, Scan shift
simulation). Every scan flop has only an inverted output, so a chain marked
inverting returns the complement of what it was loaded with.

================ ============== ============ ======== ===============
scan_in/scan_out level          domain       flops    inverting
================ ============== ============ ======== ===============
[4c]             partition c    core_clk     1,742    no
[4c+1], [4c+2]   partition c    core_clk     1,741    yes
[4c+3]           partition c    ch_clk       273      yes
[16], [17]       top            core_clk     2,530    no
[18]             top            core_clk     2,529    yes
[19]             top            cfg_clk      79       yes
================ ============== ============ ======== ===============

To shift:

1. Stop core_clk, cfg_clk and ch_clk0 to ch_clk3 at 0, and hold scan_clk
   at 0. The shift constraints hold the ch_clk pins at 0.
2. Set test_mode and scan_en to 1, and hold every reset pin high, as the
   scan shift simulation does.
3. Clock scan_clk. Each rising edge moves every chain one flop, so 2,530
   edges load or unload the longest chain (25.3 us at 100 MHz).

test_mode must be static. The clock muxes have no glitch protection, so you
must change test_mode only while core_clk, cfg_clk, the ch_clk clocks and
scan_clk are stopped. scan_en is held constant in both timing modes and is
not timed, so change it only while scan_clk is low. In mode func, hold
test_mode and scan_en at 0.

Only func and shift are timing modes. A capture cycle (test_mode 1,
scan_en 0) runs every register on scan_clk, but the paths between the
functional clock domains are not timed in that state. Your pattern
generator should mask captures at registers that take data from another
functional domain.

Power
-----

The supply pins are the block's M9 straps, 2.0 um wide, running from
y = 1.071 um to 243.549 um, one pair every 10 um. In run top-13's abstract
there are 39 of each, VSS centred at x = 3.08 + 10k um and VDD at
x = 5.88 + 10k um, for k = 0 to 38. M8 below them carries straps of the
same width and pitch. The grid inside the block is described in the
floorplan document (Kyllini-DCMP floorplan, The top, Power grid).

Bump model
~~~~~~~~~~

The top's IR figures assume the chip's bumps on a checkerboard centred on
the die. There are five rows 50 um apart, from y = 22.31 um, and in each
row a site every 25 um from x = 19.40 um, VDD and VSS in turn, with the
order swapped from row to row. Each supply therefore has a bump every 50 um
along a row and one in every row. Each site is moved across to the centre
line of the nearest M9 strap of its supply, at most 5 um, and its 16 um pad
footprint becomes three source points on that strap, at its centre and
8 um to either side. The sources in use (``signoff/dcmp_top.power.toml``,
written by ``scripts/power_sources.tcl`` from run top-13's grid) hold 38
VDD pads and 37 VSS pads.

You must place the block on a bump map of this pitch and phase, or run the
IR analysis again with your own sources. The script takes another pitch,
pad size or layer:

.. code-block:: sh

   ODB=build/dcmp_top/final.odb OUT=signoff/dcmp_top.power.toml \
     PITCH=50 PAD=16 openroad -no_init -no_splash -exit scripts/power_sources.tcl

It always centres the pattern on the die, so for another phase you must
write the source list yourself, in the same format.

IR drop
~~~~~~~

The static drop of the block is limited to 3% of the supply, and because
the drops of the two levels add, it is shared out between them
(Kyllini-DCMP specification, Power grid and IR drop). The top's figure is
measured from the M9 bump sources to every instance, and each partition is
drawn at the top as its own workload power over its M6 supply pins. The
partition's figure is measured from its M6 pins.

================================= =========== ========== ========== ==============================
level                             limit       VDD        VSS        run
================================= =========== ========== ========== ==============================
dcmp_chan                         0.5%        0.381%     0.295%     chan-21
dcmp_top                          2.5%        2.03%      1.78%      top-26
block, top plus partition         3.0%        2.41%      2.08%      top-26 and chan-21
================================= =========== ========== ========== ==============================

The block row adds the partition's worst drop to the top's on each rail.
Run top-26 draws each partition at the power of run chan-21's own sign-off,
and the sum is an estimate of the block's drop, since the two worst points
lie in different places.

At 0.70 V, 2.5% is 17.5 mV. Run top-26 drew 221.0 mW in sign-off's power
check, with the grid that keeps the tag macros' halo at their sides only
(Top IR drop: the tag macros' grid). Run top-13, with the earlier grid,
dropped 19.8 mV (2.83%) on VSS at the north tag macro
u_meta_cache/u_tag_b0_w0.
Your package and your chip grid above M9 are not included in any of these
figures, and you must budget them separately.

Estimates
~~~~~~~~~

The SRAM macros (fakeram_256x128, fakeram7_64x21 and fakeregfile_128x64)
have abstract layouts and typical-only timing and power views. Every figure
that rests on them is an estimate:

- timing through a macro, which the SDC derates by 10% each way, and the
  arcs through macros in both levels' Liberty views,
- every IR figure, since the macros draw the specification's power for IR
  (2.0, 0.5 and 1.5 mW each) and their typical power in the workload,
- the outline, which is sized from the macros' abstracts.

The macros have no layout, so they are empty cells in both GDS files, and
neither DRC nor LVS has seen their insides.

Hand-off views
--------------

The hand-off is written from one routed run of each level and from nothing
else. You build it from the run's folder, naming both runs as they stand in
the run table (``runs/README.rst``):

.. code-block:: text

   make -f Makefile -f scripts/checks.mk own-clock BUILD=build/run
   make views BUILD=build/run RUN_CHAN=chan-N RUN_TOP=top-N

``make views`` reads each level's ``final.odb``, ``final.spef``,
``final.v`` and ``final.gds`` in ``BUILD`` as they stand, and the skew
schedule that ``make own-clock`` wrote to ``BUILD/own``. None of them is a
prerequisite, so the target never starts a flow stage, and a missing one
stops it. It also stops without both run names, or with a name that the run
table does not list. The files go to ``BUILD/handoff``:

============================== ============ ================================================
file                           levels       contents
============================== ============ ================================================
LEVEL.gds                      both         final layout, the top with the partition merged
LEVEL.lef                      both         abstract with pins, obstructions and supply pins
LEVEL_MODE_CORNER.lib          both         late timing of mode func or shift at SS, TT and FF
LEVEL_MODE_CORNER_early.lib    both         the same with clock-to-output from the earliest paths
LEVEL.v                        both         final Verilog netlist with scan
LEVEL.spef                     both         extracted parasitics, one set for every corner
constraints/LEVEL.MODE.sdc     both         SDC of mode func and mode shift
constraints/outside_clock.tcl  both         outside clock placement, sourced by every SDC
dcmp_top.skew_schedule.csv     flat         planned and achieved latency of every clock pin
checks/\*.log                  both         the checks below, as run
MANIFEST                       both         every file with its size, SHA-256, run and commit
============================== ============ ================================================

Each pair of Liberty files is written in a session of its own, from the
final database and its SPEF under that mode's SDC. The top's sessions read
the partition views that the top was built on. ASAP7 has one set of
extraction rules, so one SPEF serves every corner. The SRAM macros have
typical views only. Their timing is derated by 10% in sign-off, so every
figure that rests on them, including the Liberty arcs through them, is an
estimate. Note that the timing views list VDD and VSS as plain input pins
without arcs.

Each clock-to-output arc of ``LEVEL_MODE_CORNER.lib`` comes from the
output's latest path, without derate, and you use that file for setup. Hold
at your registers that take a block output must be timed on
``LEVEL_MODE_CORNER_early.lib``, whose clock-to-output arcs come from the
output's earliest path, again without derate. The two files differ in
nothing else, and both hold the same input setup and hold checks. In
OpenSTA or OpenROAD you read both for each corner, here FF after
``define_corners``:

.. code-block:: tcl

   read_liberty -corner ff -max dcmp_top_func_ff.lib
   read_liberty -corner ff -min dcmp_top_func_ff_early.lib

Your own early derate then applies to the early arcs as it would to the
block's cells. A hold check on the late file alone sees every output change
later than the block makes it, by your early derate times the spread
between the output's longest and shortest path. Between the top and a
partition view this was 26.3 ps at one output in run top-22.

Both files are written without the SDC's input driver and output load,
which the model writer would otherwise count into every arc. Their
clock-to-output tables are indexed by output load alone and assume a clock
edge without slew at the block's clock pin. A real edge makes the block's
clock port buffer slower, so an output changes later than the view says,
by about 5 ps for 22 ps of slew at FF. Hold read on the early file is then
pessimistic by that much, and setup on the late file optimistic. On run
top-31's wires with run chan-23's early FF view as the flow now writes it,
the path from
``u_chan1/line_data[194]`` into the top's held line read -15.2 ps of hold,
where flat timing of the same wires read -9.5 ps.

Every SDC sources ``/opt/signoff/sdc.tcl``, which comes with the sign-off
tool and is not part of the hand-off. The SDC uses two of its procedures:
``at_mean_arrival CLOCK`` gives the options that reference a port delay to
the register nearest the mean clock arrival, and ``mean_clock_arrival
CLOCK`` gives that mean. Run the SDC from the hand-off folder, because it
sources ``constraints/outside_clock.tcl`` by that path, and set
``::clock_tree_built`` to 1 before reading it. The procedures then set every
clock propagated. On a timing view, which has no registers, they give the
bare clock and 0 ps. Every port delay then counts from the pin edge, so input
hold and output setup come out tighter than in sign-off by the block's mean
clock arrival (540 ps on core_clk and cfg_clk). If you replace the file, your
procedures must do the same. Stand-ins that return ``-clock CLOCK`` and 0 ps
and propagate every clock gave exactly the user check's figures in both modes
at SS (runs top-13 and chan-18). With ideal clocks instead, the func setup
WNS moved from -296.9 ps to -395.4 ps.

Skew schedule
~~~~~~~~~~~~~

The schedule has one row for every register and SRAM clock pin of the flat
hierarchy, the top and all four partition copies, measured by
``scripts/clock_schedule.py`` on the signed-off netlists and parasitics.

============= ================================================================
column        contents
============= ================================================================
clock         the one clock that reaches the pin in mode func
level         ``top`` or the partition copy (``u_chan0`` to ``u_chan3``)
kind          ``register`` or ``sram``
pin           hierarchical clock pin
planned_ps    planned latency from the block's clock pin, offset included
offset_ps     scheduled offset, empty where none is scheduled
tolerance_ps  how far the offset may lie from plan after route (15 ps)
ss_ps, ff_ps  achieved rise latency from the block's clock pin at SS and FF
============= ================================================================

The plan is 540 ps for core_clk and cfg_clk. For each ch_clk it is the
partition's 240 ps tree, because the top's route to the partition pin (at
most 60 ps) has no planned figure. The latency of no pin may exceed 600 ps.

Checks
~~~~~~

``make views`` writes the manifest only after these checks pass.

``scripts/check_handoff.py`` checks the hand-off against the run:

- every row of the skew schedule is complete, and its pins are exactly the
  register and SRAM clock pins of the hand-off netlists,
- each netlist's ports equal its LEF pins, and each LEF has VDD and VSS,
- the partition's LEF and func Liberty, late and early, equal the views that
  the top read,
- each early view equals its late view but for the library name and its
  clock-to-output delay tables, of which it moves at least one and makes
  none later,
- the ``dcmp_chan`` cell inside ``dcmp_top.gds`` has the same instances and
  shapes on every layer as ``dcmp_chan.gds``. This fails when the top was
  built on another partition run.

``scripts/check_views.tcl`` is the user check, run once for each mode and
corner. It reads the tech LEF, both abstracts, the platform's INVBUF cells
(for the SDC's driving cell), the two metadata macro libraries (for the SDC's
derates) and both levels' late Liberty for setup and early Liberty for hold
into a fresh OpenROAD session. It reads no
netlist, SPEF or GDS. It compares each abstract's signal pins with its
Liberty pins, wraps the top's timing view in a netlist with the same ports,
reads the mode's SDC from the hand-off and times setup and hold. It fails on
any error, a constraint that matches nothing, or a mode in which no path is
timed. The slacks that it prints are the timing view's under the caveat
above, not a sign-off figure.

Open items
----------

The block is not signed off. Each item below stands in ``signoff/pending``
with its figure and run. The limits are the specification's.

=============================================== ======================================================= ==========
item                                            figure                                                  run
=============================================== ======================================================= ==========
``dcmp_top:slack:hold/func/*`` (``tool:``)      -136.8 ps at SS, -106.1 ps at TT, -92.1 ps at FF, all   top-33
                                                on the ch_clk read data and two ch_clk scan inputs,
                                                timed from the pin edge
latest clock pin, func, SS                      627.0 ps against 600 ps (metadata macro clock pin)      top-33
latest clock pin, shift, SS                     680.7 ps against 600 ps (same pin)                      top-33
core_clk skew, SS and FF                        117.2 and 112.5 ps against 100 ps                       top-33
scan_clk skew, SS and FF                        122.4 and 112.4 ps against 80 ps                        top-33
core_clk port registers, SS                     31.0 ps from the mean against 30 ps (29.7 ps at FF)     top-33
=============================================== ======================================================= ==========

The partition of this RTL has no item left: run chan-23 passes every
check, with a worst func hold of +10.5 ps at FF and a hold in shift of
+3.4 ps at FF.

Sign-off times the ch_clk ports of the top from the ch_clk pin edge,
because the top holds no ch_clk register and the command takes a clock's
mean from the level's own registers alone. Flat timing over both levels
stands in for those ports. On run top-33 it reads the ch_clk groups met
(hold +34.5 ps at SS and +12.0 ps at FF, setup +29.3 ps or more at SS in
func); in shift every path is a scan_clk path, and the scan_clk group
holds +9.1 ps at SS and +7.4 ps at FF.
