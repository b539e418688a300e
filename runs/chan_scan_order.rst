Partition runs chan-2 and chan-3: scan chain order
==================================================

Run chan-2 stitched each chain through vertical columns of the core in a
serpentine of 5.4 um bands. Every violating path in the report ran to or from
a scan port:

.. code-block:: text

   u_landing/sector_data[50]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1168.10 1225.29  -57.19 (VIOLATED)
   u_landing/write_pointer[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 1029.78 1114.76  -84.97 (VIOLATED)
   scan_out[2] (output)                  126.00  199.67  -73.67 (VIOLATED)

The SDC gives the scan ports almost the whole cycle outside the partition
(an input delay of 1,160 ps on ch_clk), so only a short wire fits between a
port and its flop. The chains started and ended wherever the column order
put them, up to 60 um from their pins. The worst functional path had
+106 ps.

The stitch now gives each chain a horizontal stripe of its domain's flops,
runs east through the lower half and back west through the upper half, and
assigns the stripes to the chains in the order of their input pins on the
west edge (the column headed stripes, same netlist). The flop nearest each
port then opens or closes its chain (chan-3).

========================== ======== ======== ========
figure                     chan-2   stripes  chan-3
========================== ======== ======== ========
WNS (ps)                   -85.0    -57.2    -32.4
TNS (ps)                   -402.0   -120.5   -49.0
worst functional path (ps) +106     +106     +106
========================== ======== ======== ========

The remaining -32.4 ps was ``scan_in[3]`` into its first flop. The SDC was
revised before run chan-4, and from then on the partition meets setup at
placement.
