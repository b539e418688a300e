Partition run chan-1: hierarchical link
=======================================

The first partition run linked the netlist with ``link_design -hier`` so that
the flow could find the flops of ``dcmp_sync`` and ``dcmp_reset_sync`` by
their module. Placement finished, but the timing report held only reset and
synchronizer paths:

.. code-block:: text

   wns max 0.0
   tns max 0.0
   Warning: There are 5529 unclocked register/latch pins.
     a_offsets[12]$_DFFE_PN_/CLK

Every logic register was unclocked. The same netlist linked flat gave one
unconstrained endpoint and all registers clocked, so OpenSTA on the
hierarchical database was at fault, not the SDC.

The flow now links flat. The floorplan stage reads the module tree from the
synthesized netlist itself (synthesis keeps every module), marks each cell
under a ``dcmp_sync`` or ``dcmp_reset_sync`` instance with a ``synchronizer``
property, and the scan swap, stitch and check read that property. Source
attributes were tried first, but OpenROAD keeps the ``src`` attribute only in
the ``file:line.col-line.col`` form, and the SystemVerilog frontend writes
``file:line.col``.

=================== ====================== ==============
figure              chan-1 (hierarchical)  chan-2 (flat)
=================== ====================== ==============
unclocked registers 5,529                  0
WNS (ps)            not valid              -85.0
synchronizer cells  52                     52
=================== ====================== ==============
