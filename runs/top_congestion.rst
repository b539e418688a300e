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

Run top-8: the pins beside bank 0
---------------------------------

Run top-8 built the top on the views of partition run chan-11 with the west
pins above the partition row. Its global routing ran for four hours in its
overflow iterations and was stopped with the session. A trial on its tree
stage's database (layer adjustment 0.25, three congestion iterations) ended
with more overflow than run top-7's, at another place:

.. code-block:: text

   M2              894743        339708           37.97%             4 /  0 / 2680
   M4              854548        339020           39.67%             7 /  0 / 3509
   M6              710654        271088           38.15%             6 /  0 / 2775
   Total          5219426       1757791           33.68%            20 /  7 / 9453

Counted in 20 x 10 um tiles, the horizontal overflow (9,585 of 10,058) lay
at x 40 to 100 um and x 280 to 320 um, over the inner half of each metadata
bank and at its tag macros, most of it at y 170 to 190 um. The west pins
now stood beside bank 0 (AXI4-Lite at y 183 to 227 um), where their wires
had to cross four data macros on M6 alone. The banks' own wires add to
that, and so do the partitions' line wires: partitions 0 and 3 stand under
the banks, and each has 512 line pins and about 80 command pins on its
north edge, whose wires run horizontally to the middle. Under a bank their
only room was the 8.1 um band, about 390 tracks on M2, M4 and M6 after the
quarter held back, and M6 over the macros.

Fix, in run top-9: the band grows to 21.6 um (the die from 231.1 to
244.6 um high) and holds the west pins. A trial global route of run top-9's
placement, the same as above but before the tree, ended with:

.. code-block:: text

   M2             1039338        277521           26.70%             2 /  0 / 679
   M4              992971        333461           33.58%             3 /  0 / 493
   M6              799947        265692           33.21%             2 /  0 / 108
   Total          6000361       1397714           23.29%             7 /  1 / 1282

Of its 942 overflowing gcells, 765 lay over the partitions on three rows
at y 30, 50 and 80 um, where two nets that reach all four partitions'
west pins cross them (``test_mode`` and the buffered ``core_rst_n``: in
three iterations the router did not take them round through the channels
and the band), 64 in the band and 113 in the macro row.

Run top-10: nets across the partitions
--------------------------------------

Run top-10 is run top-9's placement on the views of partition run chan-12,
with the clock fixes of the tree stage. Its first global route was stopped
after 56 overflow iterations. The same three-iteration trial on its tree
stage's database ended with a total overflow of 1,412, of which 767
overflowing gcells lay over the partitions, again on ``test_mode`` and the
buffered ``core_rst_n``. Both reach all four partitions' west pins, and a
partition leaves no horizontal layer free over its outline (M7 is vertical).

Fix: before global routing each such partition pin gets a buffer of its own
in the band above the partition, beside the edge that holds the pin
(``flow/split_block_nets.tcl``, eight BUFx4). The trial then ended with:

.. code-block:: text

   M2             1039341        318796           30.67%             4 /  0 / 180
   M4              992971        344934           34.74%             4 /  0 / 266
   M6              799947        238460           29.81%             3 /  0 / 237
   Total          6000364       1484211           24.74%            13 /  0 / 687

with nothing over the partitions. What is left lies in the middle just above
the band (x 160 to 200 um, y 160 to 180 um), where the line wires from both
sides turn north toward the response merge, and on one clock net with a
non-default rule near the north edge.

The full global route with a quarter of each layer held back was stopped
after 33 overflow iterations. With a fifth held back, as in the partition,
the same trial ended with 319 overflows in 65 gcells of the middle (x 160
to 200 um, y 130 to 180 um):

.. code-block:: text

   M2             1111577        317347           28.55%             2 /  0 / 23
   M4             1000711        343692           34.34%             2 /  0 / 129
   M6              908547        243812           26.84%             2 /  0 / 165
   Total          6341328       1457728           22.99%             7 /  1 / 319

Run top-10's global route was then run again with the adjustment of 0.20.
