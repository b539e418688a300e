Top runs top-1 and top-2: partition timing views
================================================

Run top-1 read the partition's SS view written straight from the placed
partition. Every path into a partition missed by about 520 ps:

.. code-block:: text

   Startpoint: mc0_rd_valid (input port clocked by ch_clk0)
   Endpoint: u_chan0 (rising edge-triggered flip-flop clocked by ch_clk0)
                        1210.0 ^ u_chan0/ch_clk (dcmp_chan)
                        -514.9  695.1   macro clock tree delay
                         -52.5  642.5   library setup time
                               -536.0   slack (VIOLATED)

The view gave ``ch_clk`` a clock tree path of 515 to 597 ps. The placed
partition has no tree, and the model writer propagates clocks anyway, so it
timed the mux output driving 273 flops and four macros as one net.

The views are now written from a copy of the placed partition with a
provisional clock tree (``view_tree.odb``, built by
``clock_tree_synthesis`` with BUFx12, BUFx8 and BUFx4), which gives 160 to
310 ps. The placed database and the abstract are unchanged. These views
stand in until the partition has its own tree, and top figures across the
boundary are estimates until then.

========================== ========== ==========
figure                     top-1      top-2
========================== ========== ==========
partition ch_clk tree (ps) 515 to 597 160 to 310
WNS (ps)                   -826.7     -280.2
TNS (ps)                   -522,175   -524.3
========================== ========== ==========

After the change, the worst paths were the scan inputs of partitions 2 and 3
(see ``top_scan_ports.rst``).
