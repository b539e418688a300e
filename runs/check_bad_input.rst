Floorplan and scan check on bad inputs
======================================

``scripts/check_floorplan.tcl`` was run on three bad inputs made from the
globally placed partition of run chan-3, each in a scratch folder under
``build/``.

A settings copy with ``max_routing_layer M7`` and ``macro_halo 1.0``:

.. code-block:: text

   check: FAIL  signal layers end at M7, target M6
   check: FAIL  macro halo 1.0 um
   check: 2 failures

A database copy in which the first landing macro was turned to R0 and moved
4 um west, one scan flop lost its scan input and one flop lost its VDD pin:

.. code-block:: text

   check: FAIL  132 rows inside a macro halo
   check: FAIL  4 landing macros in facing pairs, 2 not
   check: FAIL  chain 0: 604 flops in core_clk, 0 in another domain, 0 synchronizers broken at u_decomp/_01007_
   check: FAIL  1148 scan flops outside every chain
   check: 4 failures

The CI checks failed on the same database:

.. code-block:: text

   ci checks: FAILED
     macro u_landing/g_macro\[0\].u_sram/u_macro is PLACED
     check_placement: DPL-0033
     1 supply pins are unconnected

A database path that does not exist:

.. code-block:: text

   [ERROR ORD-0007] build/h5/badcheck/missing.odb does not exist.

Each run exited with status 1. The open VDD pin is not a target of the
floorplan check, and the CI checks found it.
