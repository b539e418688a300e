Top run top-7: congestion at the west edge
==========================================

Run top-7 took a new top synthesis through placement and the clock tree on
the views of partition run chan-9, stage by stage outside make. Its clock
stage showed the new branch and the macro clock fix at work:

.. code-block:: text

   cts: clkblock_pad_core_clk mean 251.7 ps before padding, target 270
   cts: clkblock_pad_core_clk mean 306.4 ps after 1 pad buffers
   cts_tree: core_clk ss 7591 pins, mean 551.9 ps, min 523.4, max 598.5
   [INFO RSZ-0046] Found 4777 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6500 hold buffers.

The branch pad stepped 55 ps, from 18 ps short of its target to 36 ps over
it, so the padding now takes the last buffer out again when it overshoots by
more than the mean fell short before it.

Global routing ran for more than 35 minutes in its overflow iterations. Two
shorter runs on the tree stage's database, with ten congestion iterations
and congestion allowed, mapped the overflow. With a layer adjustment of
0.10 it ended at:

.. code-block:: text

   M3             1301049        428800           32.96%             0 /  5 / 1564
   M4              952197        332769           34.95%             3 /  0 / 1622
   Total          6219847       1631072           26.22%            12 /  9 / 3931

Counted in 40 x 20 um tiles, nearly all of the 1,913 congested gcells of
the report lay at x below 120 um and y from 40 to 130 um: over partition 0
and beside it at the west edge. The AXI4-Lite pins stood at 0.45 to 0.95 of
the west edge and the test pins at 0.05 to 0.40, while the partition row
ends at about 0.61 of the height. Every pin beside partition 0 had only the
1 um strip between the die edge and the partition, on M2 to M4, since the
partition's abstract blocks M1 to M6.

The west pins now stand above the partition row (AXI4-Lite at 0.80 to 0.99,
test at 0.64 to 0.78). Run top-8 tests the change. Top-7 was stopped in
global routing, and its setup (-354.0 ps on scan_out[15]) and hold
(-269.1 ps on scan_out[3]) are the tree stage's on placement estimates.
