Top run top-10: tree and global route on run chan-12's views
=============================================================

Run top-10 took run top-9's placement (the 21.6 um band, the west pins in
it) on the views of partition run chan-12 through the tree and global
routing, stage by stage, with 8 threads.

Tree
----

The root clock mux now stands beside the core_clk port, the partition
branch is unrepeated over its 107 um, the top's pads stand beside the tree
root, and each far metadata macro hangs on a chain of buffers every 70 um
from a tap raised until the macro is no later than the register mean:

.. code-block:: text

   cts: u_core_clock_mux/_4_ moved beside port core_clk at 194.4 243.5
   cts: 0 repeaters over 107 um from the root to the partition trunk
   cts: clkblock_pad_core_clk mean 281.9 ps before padding, target 270
   cts: clkpad_core_clk mean 458.9 ps before padding, target 540
   cts: clkpad_core_clk mean 543.3 ps after 2 pad buffers
   cts: core_clk ss 7591 pins, mean 542.3 ps, min 511.6, max 581.2
   [INFO RSZ-0046] Found 3399 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5241 hold buffers.

Before padding, the sixteen metadata macros were clocked at 409 to 441 ps
against a register mean of 426 ps; in the first trees of run top-9 (on run
chan-11's views) a data macro was clocked 100 ps after the registers, fed
over 150 um by the tap's own buffer, and the partition branch reached
334 ps, because the placer and then the tree builder had moved the root
mux 143 um from its port. After the tree and its repair only the ch_clk
scan outputs missed setup at SS (scan_out[15] by 603 ps, see
``signoff/pending``), and u_chan3/scan_in[2] by 57 ps.

Global route
------------

With the partition side pins buffered and a fifth of each layer held back,
global routing ended with no overflow. On the routed wires the core_clk
tree read 70 ps later and twice as spread as on the tree stage's estimate:

.. code-block:: text

   grt_unrepaired: core_clk ss 7591 pins, mean 611.8 ps, min 548.9, max 691.3
   grt_unrepaired: core_clk ff 7591 pins, mean 348.5 ps, min 297.5, max 416.8

while the partition branch came 55 ps earlier (227 ps), so that hold repair
faced 3,967 endpoints, most of them line data from the partitions. The
partition branch is now padded again on the routed wires:

.. code-block:: text

   grt: core_clk partition pins at 296.3 ps after 1 pads, goal 340.1 (registers at 610.1)
   grt: core_clk partition pins at 328.9 ps after 2 pads, goal 340.1 (registers at 610.1)

Setup repair on the routed wires ended with 14 endpoints missing, the
worst the ch_clk scan output scan_out[15] at -523.6 ps, and -1,357.6 ps of
endpoint TNS (the run table's setup figures). Hold repair still found 3,038
endpoints (worst -70.2 ps on rsp_data[67] at
FF), and took about 80 iterations a minute; it ran 77 minutes and ended
with RSZ-0064 (not every hold check within margin). After it, on the
global-route wires:

.. code-block:: text

   worst slack max -523.6
   worst slack min -28.9
   tns max -1497.4
   tns min -1503.5
   grt: core_clk ss 7591 pins, mean 610.1 ps, min 547.2, max 689.5
   Design area 65469 um^2 70% utilization.

The setup misses are the ch_clk scan outputs (scan_out[3], [7], [11] and
[15], whose budgets count from the pin edge, see ``signoff/pending``).
Detailed routing started from this database. What is left is the top's own
skew: its earliest register ran 51 ps ahead of the mean at FF and its latest
68 ps behind. Which branches hold the early and late registers has not been
read yet. The tree is built on an estimate of M5
wires that global routing does not bear out at this size; the next step is
to calibrate that estimate against this run, or to rebalance the tree's
branches on the routed wires.

Detailed route
--------------

Detailed routing (8 threads) began at 20:12 on the global-route database.
Its first pass ended after 23 minutes with 31,412 violations, most of them
on M2 (end-of-line keep-out 7,453, shorts 3,505, recheck 2,948), and its
first optimization pass after another 29 minutes with 7,355. The run was
still converging when this record was written, so the top has no final
database, GDS or sign-off run yet; the stages after it (finish, GDS, views,
sign-off, flat timing and the clock schedule) are chained to follow.
