Kyllini-DCMP integration notes
==============================

``dcmp_top`` is one hard block of 387.72 x 230.85 um (flow run top-4) that serves host line
reads for a four-channel CXL memory expander. Four channel partitions
(``dcmp_chan``) stand in a row along its south edge, each facing its own
DRAM controller, and the metadata cache and host interface fill the region
above them. The ports, formats, registers and outcomes are in the interface
page (Kyllini-DCMP interface), and the design is in the specification
(Kyllini-DCMP specification). This page lists what you must provide around
the block and what you receive from it.

Pins and edges
--------------

=========== =========================================================================
edge        pins
=========== =========================================================================
north       core_clk at the middle of the edge, host request and response
south       mcn_req_* and mcn_rd_* of each channel on its partition's own stretch,
            channels 0 to 3 from west to east
west        AXI4-Lite, scan_clk, test_mode, scan_en, scan_in, scan_out
=========== =========================================================================

The LEF view gives the exact pin positions and the sides of the remaining
clock and reset pins. Signals are routed on M1 to M7 and power on M8 and M9,
so the block leaves no layer free for chip-level signals over it.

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
scan_clk    tester                       10.0 ns   used in test_mode only                   35 / 8 ps
=========== ============================ ========= ======================================== ============

cfg_clk is timed as synchronous to core_clk across the register boundary, so
you must derive both from one source and keep their rising edges aligned at
the block's pins within the uncertainty above.

Your logic on the block's interfaces (the transaction layer, the DRAM
controllers and the AXI4-Lite master) must be clocked 600 ps after the edge
at the block's clock pin. The block's own registers see core_clk and cfg_clk
at a mean of 540 ps, and none later than 600 ps. The ch_clk registers are at
most 450 ps from the pin, and the ch_clk port budget is counted from where
they are in the built tree.

Resets
------

Every reset is active low, asserted asynchronously and released through a
synchronizer inside the block. Every clock of the domains that a reset
covers must run while it is held.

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

The transaction layer must be reset with core_rst_n, because that reset
discards every request in flight without a response. After core_rst_n rises
the block clears its metadata tags over 64 cycles, and req_ready stays low
until that ends.

Each DRAM controller must share both resets of its partition (core_rst_n
and ch_rst_nn). While either is low the controller must accept no request,
drop every read it has accepted and hold mcn_rd_valid low. This is needed
because read data carries no tag, so a read returned across a reset would
land in the wrong slot. When ch_rst_nn falls, mcn_req_valid can fall within
four core cycles without a transfer. This is the one exception to the
valid/ready rule, and your controller must not treat it as an error.

A channel's reset does not stop the other channels. Requests to channel n,
and to channel (n+3) mod 4 whose metadata lives in channel n, are answered
with status UNAVAIL until STATUS.chan_reset bit n clears.

Port budgets
------------

=================== ============================ ========== ============ ==============
interface           ports                        clock      budget       direction
=================== ============================ ========== ============ ==============
host request        req_valid, req_data          core_clk   450 ps       in
host request        req_ready                    core_clk   450 ps       out
host response       rsp_valid, rsp_data,         core_clk   450 ps       out
                    rsp_tag, rsp_status
host response       rsp_ready                    core_clk   450 ps       in
controller request  mcn_req_valid, _addr, _len   core_clk   500 ps       out
controller request  mcn_req_ready                core_clk   500 ps       in
controller data     mcn_rd_valid, mcn_rd_data    ch_clkn    560 ps       in
AXI4-Lite           axil_*                       cfg_clk    1,200 ps     in and out
test (shift)        scan_in, scan_en,            scan_clk   2.0 ns       in and out
                    test_mode, scan_out
=================== ============================ ========== ============ ==============

A budget is the part of the cycle that your side of the interface uses,
counted from your register's clock at 600 ps. Each input is timed with the
driver BUFx4_ASAP7_75t_R and each output with a 10 fF load. The block's
outputs do not change before your 600 ps edge, so the hold time of your
receiving registers must be covered on your side. The block's input hold
checks assume that your outputs may change from 540 ps on, which your
600 ps edge satisfies.

Power
-----

The block's supply connections are on its M9 straps. You must give each
supply net a connection on a 50 um grid over the whole block, such as a bump
or a via stack from the bump layer. The static IR analysis of the block
stands in for those connections by sources under each pad's footprint on
the M9 straps, so a sparser grid or a smaller pad than that is not covered
by it.

The static drop inside the block is limited to 3% of the supply, 2.5% in
the top's grid and 0.5% in a partition's. Your package and chip grid above
M9 are not included, and you must budget them separately.

Hand-off views
--------------

The hand-off is written from one routed run of each level and from nothing
else. You build it from the run's folder, naming both runs as they stand in
the run table (``runs/README.rst``):

.. code-block:: text

   make own-clock BUILD=build/t13
   make views BUILD=build/t13 RUN_CHAN=chan-19 RUN_TOP=top-13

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
LEVEL_MODE_CORNER.lib          both         timing of mode func or shift at SS, TT and FF
LEVEL.v                        both         final Verilog netlist with scan
LEVEL.spef                     both         extracted parasitics, one set for every corner
constraints/LEVEL.MODE.sdc     both         SDC of mode func and mode shift
constraints/outside_clock.tcl  both         outside clock placement, sourced by every SDC
dcmp_top.skew_schedule.csv     flat         planned and achieved latency of every clock pin
checks/\*.log                  both         the checks below, as run
MANIFEST                       both         every file with its size, SHA-256, run and commit
============================== ============ ================================================

Each Liberty file is written in a session of its own, from the final
database and its SPEF under that mode's SDC. The top's sessions read the
partition views that the top was built on. ASAP7 has one set of extraction
rules, so one SPEF serves every corner. The SRAM macros have typical views
only. Their timing is derated by 10% in sign-off, so every figure that rests
on them, including the Liberty arcs through them, is an estimate. Note that
the timing views list VDD and VSS as plain input pins without arcs.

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
- the partition's LEF and func Liberty equal the views that the top read,
- the ``dcmp_chan`` cell inside ``dcmp_top.gds`` has the same instances and
  shapes on every layer as ``dcmp_chan.gds``. This fails when the top was
  built on another partition run.

``scripts/check_views.tcl`` is the user check, run once for each mode and
corner. It reads the tech LEF, both abstracts, the platform's INVBUF cells
(for the SDC's driving cell), the two metadata macro libraries (for the SDC's
derates) and both levels' Liberty into a fresh OpenROAD session. It reads no
netlist, SPEF or GDS. It compares each abstract's signal pins with its
Liberty pins, wraps the top's timing view in a netlist with the same ports,
reads the mode's SDC from the hand-off and times setup and hold. It fails on
any error, a constraint that matches nothing, or a mode in which no path is
timed. The slacks that it prints are the timing view's under the caveat
above, not a sign-off figure.

Scan and test
-------------

In mode shift, test_mode and scan_en are both 1 and every register of the
block is clocked by scan_clk at up to 100 MHz. Clock gates are held open and
synchronized resets are held inactive while test_mode is 1. Each chain stays
inside one functional clock domain.

============== ============== ============== ==============================
scan_in        scan_out       level          domain
============== ============== ============== ==============================
[4c+2:4c]      [4c+2:4c]      partition c    core_clk
[4c+3]         [4c+3]         partition c    ch_clk
[18:16]        [18:16]        top            core_clk
[19]           [19]           top            cfg_clk
============== ============== ============== ==============================

Chain lengths are fixed by scan insertion and have not been measured yet.

test_mode must be static. The clock muxes have no glitch protection, so you
must change test_mode only while core_clk, cfg_clk, the ch_clk clocks and
scan_clk are stopped. In mode func, hold test_mode and scan_en at 0.

Only shift is a timing mode. A capture cycle (test_mode 1, scan_en 0) runs
every register on scan_clk, but the paths between the functional clock
domains are not timed for hold in that state. Your pattern generator should
mask captures at registers that take data from another functional domain.
