Top runs top-3 and top-4: scan inputs across the die
====================================================

From run top-3, placement ends with ``repair_timing -setup``. It repaired 25
endpoints and left these (top-4):

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by ch_clk3)
   Endpoint: u_chan3 (rising edge-triggered flip-flop clocked by ch_clk3)
                        1050.0 1050.0 v input external delay
        66.2 1116.2 v scan_in[15] (in)
        45.5 1161.7 v wire13858/Y (BUFx16f_ASAP7_75t_SL)
        72.7 1234.5 v rebuffer13864/Y (BUFx6f_ASAP7_75t_SL)
        70.2 1304.6 v rebuffer13863/Y (BUFx12f_ASAP7_75t_SL)
        16.5 1321.1 v u_chan3/scan_in[3] (dcmp_chan)
                               -151.1   slack (VIOLATED)

=============================== ========= =========
endpoint                        top-3     top-4
=============================== ========= =========
``u_chan3/scan_in[3]``          -151.1    -140.0
``u_chan2/scan_in[3]``          -152.3    -126.0
``scan_out[12]``                met       -11.9
``u_chan<c>/mc_rd_valid``       -0.8      -11.3
every other endpoint            met       met
WNS (ps)                        -152.3    -140.0
TNS (ps)                        -317.9    -323.0
=============================== ========= =========

The ch_clk chains of partitions 2 and 3 enter on the west edge, where the
test pins stand, and cross 200 to 300 um of die to their partition. In
functional mode the SDC gives each scan input 1,050 ps of the 1,250 ps
ch_clk period (the 450 ps port budget and the 600 ps outside clock), which
leaves about 50 ps for that wire. Buffering cannot close it.

This is open. It can be closed in the constraints (time the scan ports in
the shift mode only, or count the crossing in their functional budget) or in
the floorplan (move the pins of ``scan_in[4c+3]`` and ``scan_out[4c+3]`` to
the south edge under partition c, against the rule that test pins stand on
the west). Without the scan inputs, the top's worst slack is -11.9 ps.
