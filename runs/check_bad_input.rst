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

Clock schedule on prepared tables
---------------------------------

``tests/cases/clock_schedule_cases.py`` writes latency tables of a small
flat hierarchy (a top with four partition copies) for func and shift at SS
and FF, one folder per case, and runs ``scripts/clock_schedule.py --reuse``
on each, which judges the tables without starting the timer. It was run at
commit 476ed7a into a scratch folder, and all ten cases came out as
expected (exit status 0 of the generator):

.. code-block:: text

   ok   good: exit 0, schedule: PASS (0 s)
   ok   port_31: exit 1, schedule: FAIL: 1 items (0 s)
          schedule: pending clock_schedule/port_registers/core_clk/ss 31.0 ps
   ok   port_ch: exit 1, schedule: FAIL: 1 items (0 s)
          schedule: pending clock_schedule/port_registers/ch_clk2/ff 31.0 ps
   ok   scan_81: exit 1, schedule: FAIL: 1 items (0 s)
          schedule: pending clock_schedule/skew/scan_clk/ff 81.0 ps
   ok   shift_601: exit 1, schedule: FAIL: 1 items (0 s)
          schedule: pending clock_schedule/insertion/shift/ss 601.0 ps
   ok   no_shift: exit 1, schedule: FAIL
          schedule: error: no latency_shift_ss.log or latency_shift_ss.csv in ...
   ok   shift_clocks: exit 1, schedule: FAIL: 2 items (0 s)
   ok   func_clock: exit 1, schedule: FAIL: 1 items (0 s)
   ok   no_port: exit 1, schedule: FAIL: 2 items (0 s)
   ok   port_offset: exit 1, schedule: FAIL: 6 items (0 s)

The good case has its port registers 29 ps from the mean and a scan_clk
skew of exactly 80 ps. The port_offset case also fails the offsets at FF
(191.0 ps), since the check compares FF latencies with the SS plan, which
is wrong once an offset is scheduled. No offset is scheduled in the design
today, so this does not act, and it is listed as a weakness of the check.
The timer sessions themselves (``scripts/clock/latencies.tcl`` in func and
shift) were run only on a small linked test netlist in a scratch folder,
not on a layout.
