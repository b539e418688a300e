Top run top-13: placement
=========================

Run top-13 builds the top again from the floorplan, with the committed power
grid (M8 and M9 straps of 2.0 um every 10 um, M5 pairs over the tag macros)
and run chan-17's partition views. Timing below is the place stage's own
report (``build/dcmp_top/place_timing.rpt``): SS, mode ``func``, 5% OCV, the
full uncertainty, placed wires and ideal clocks, with scan flops and clock
gates in the netlist. The stage was run five times on one global placement
while its script was changed, and each change came from the worst paths of
the run before.

Before the changes, the placed top of run top-10 (the same floorplan, on
run chan-14's views) read -268.6 ps. Its misses were all at the ports:

.. code-block:: text

   u_chan3/scan_in[3] (dcmp_chan)       1121.6 1390.2 -268.6 (VIOLATED)
   scan_out[15] (output)                 760.0 1027.6 -267.6 (VIOLATED)
   u_chan0/mc_rd_data[16] (dcmp_chan)   1027.2 1171.5 -144.3 (VIOLATED)
   scan_out[14] (output)                 626.0  682.0  -56.0 (VIOLATED)
   u_meta_cache/s2_entry[31]$_DFFE_PP_/D 1047.5 1041.2   6.4 (MET)

Causes and fixes
----------------

The read data and the ch_clk scan inputs were budgeted against the ch_clk
pin edge, with the full 600 ps of outside clock added, because the top has
no ch_clk register. Ideal clocks also take each partition's ch_clk tree out
of its timing view's input checks, so the partition's registers stood at
the pin edge too, 254 ps earlier than the view puts them once clocks are
propagated. Before the tree the SDC now takes the partition's planned ch_clk
tree (240 ps) as the ch_clk mean. After the tree nothing changes, and the
ports still count from the pin edge as sign-off counts them.

The ports had no buffer until the ECO, and ``repair_design`` leaves alone a
net that a port or a partition's pin drives. The scan wires between the west
pins and the far partitions were therefore placed unrepaired (864 ps of slew
at partition 3's scan_in[3]). The place stage now buffers every port that
meets logic beside the port, and every output that a partition drives
beside the partition. Slew is checked at cell pins only, so a buffer that
drove the 300 um wire to an output port broke no limit. ``repair_design``
now also repeats every wire over 100 um (``max_wire_length``).

The repeaters are placed on the straight line between their pins, often
over a partition or a macro. Legalization took them up to 69 um away, and
setup repaired on their first sites came back as a 120 ps miss. The new
buffers are now legalized before setup repair, in two rounds of
``repair_design`` and legalization, so that the second round mends the long
wires which the moves leave. The partitions' scan pins face channels
without rows, and legalization took partition 3's output buffer to the strip
under it, away from its west port. The buffer now stands past the end of the
partition's edge nearer the port.

================================================ =========== ========== ===========
placement                                         WNS (ps)    TNS (ps)   worst
================================================ =========== ========== ===========
run top-10, before any change                     -268.6      -79,510    scan_in[15]
port buffers, ch_clk planned mean                 -291.4      -678.2     scan_out[15]
and wires repeated at 100 um                      -120.5      -301.1     scan_out[11]
and legalized before setup repair                 -85.7       -95.2      scan_out[15]
and the buffer past the partition's edge          -72.6       -77.7      scan_out[15]
and a second round of repair (run top-13)         -50.0       -53.2      scan_out[15]
================================================ =========== ========== ===========

Run top-13's placement
----------------------

Only two endpoints miss, the ch_clk scan outputs of partitions 3 and 2:

.. code-block:: text

   u_chan3/scan_out[3] (dcmp_chan)      480.0  480.0 v
   blockbuf_scan_out_15_/Y (BUFx12f)     45.7  525.7 v
   wire16342/Y (BUFx12f)                 80.6  606.4 v
   wire16341/Y (BUFx16f)                109.6  715.9 v
   wire16269/Y (BUFx16f)                 63.3  779.2 v
   scan_out[15] (out)                    30.8  810.0 v
   output external delay                -450.0  760.0
                                               -50.0   slack (VIOLATED)
   scan_out[11]                                 -3.2   slack (VIOLATED)

Every other endpoint meets, the core_clk scan outputs of partition 3 among
them (-178.7 ps before the repeaters). The worst hold slack is -4.4 ps
(scan_in[19] into u_csr), before any hold repair. The design area is
64,440 um2 (69% of the core, macros and partitions included). The check of
the floorplan and scan targets passes (``scripts/check_floorplan.tcl``,
which now follows the controller ports through their buffers to find the
partitions).

The ch_clk scan outputs stay tight. Their budget counts from the ch_clk pin
edge, while the partition launches them after its own ch_clk tree of about
270 ps (480 ps from the pin on placed wires), and the wire to the west pins
is 300 to 450 um long. Sign-off times these ports from the pin edge too
(README, sign-off tool limits).

The partition's place stage was run again with the same script on run
chan-11's global placement (4 threads). It adds no buffers there, and its
worst setup slack is +63.6 ps, as in run chan-11.

.. image:: dcmp_top_placed.png
