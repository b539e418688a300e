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

The Makefile builds every view from the repository.

================ ========================= ===================================================
view             levels                    contents
================ ========================= ===================================================
GDS              dcmp_chan, dcmp_top       final layout
LEF              dcmp_chan, dcmp_top       abstract with pins, obstructions and supply pins
Liberty          dcmp_chan, dcmp_top       timing at the slow corner (SS, 0.63 V, 100 C) and
                                           the fast corner (FF, 0.77 V, 0 C)
netlist          dcmp_chan, dcmp_top       final Verilog netlist with scan
SPEF             dcmp_chan, dcmp_top       extracted parasitics
SDC              dcmp_chan, dcmp_top       one file for mode func and one for mode shift
skew schedule    dcmp_top, flat            planned and achieved clock latency of every
                                           offset endpoint and port register
================ ========================= ===================================================

The SRAM macros have typical views only. Their timing is derated by 10% in
sign-off, so every figure that rests on them, including the block's Liberty
arcs through them, is an estimate.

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
