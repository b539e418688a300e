Top runs top-5 and top-6: clock tree
====================================

Run top-5 took the top through placement and ``flow/cts.tcl`` outside make,
on the provisional views of the placed partition, to try the top's clock
scripts while the partition was still routing. It stopped in hold repair and
is not a candidate for sign-off.

The register trees reached their targets at the root, but the partitions'
own branch did not:

.. code-block:: text

   cts: 1 repeaters over 79 um from the root to the partition trunk
   cts: clkblock_pad_core_clk mean 278.0 ps before padding, target 150
   cts: clkpad_core_clk mean 546.0 ps after 4 pad buffers
   cts: clkpad_cfg_clk mean 555.0 ps after 13 pad buffers
   cts_tree: core_clk ss 7591 pins, mean 549.6 ps, min 527.5, max 620.3
   cts_tree: cfg_clk ss 81 pins, mean 567.0 ps, min 564.2, max 568.3

The core_clk mux output is already 96 ps after the port edge at SS (43 ps
for the port with its driving cell, 53 ps for the AO21x2 of the mux). The
trunk buffer, the buffer beside each pin and about 240 um of M5 to the outer
partitions add the rest. The partitions' registers therefore sit about
128 ps after the top's, and every top-to-partition path misses hold by about
that much. Hold repair found 5,442 endpoints, inserted 7,991 buffers and
stopped with RSZ-0060.

A second fault showed in the worst setup path. Seven metadata macros were
hung on one leaf net (``clknet_leaf_93``, 236 fF), up to 157 um from its
buffer, and ``u_meta_cache/u_tag_b1_w0/u_macro/clk`` was clocked at
1,008.7 ps. ``flow/cts.tcl`` now gives every macro clock pin farther than
``macro_buffer_distance`` (20 um at the top) a buffer of its own beside it.
That change was not yet run.

=========================== ============== ==============
figure (SS, placement RC)   top-5          plan
=========================== ============== ==============
partition core_clk pin      278.0 ps       150 +- 15 ps
top core_clk mean           549.6 ps       540 ps
top core_clk latest         620.3 ps       600 ps at most
cfg_clk mean                567.0 ps       540 ps
setup WNS before repair     -266.5 ps
hold WNS before repair      -415.6 ps
=========================== ============== ==============

Two other shapes of the branch were tried on the same placement, with the
tree stopped after the branch:

===================================================== ==================
branch                                                partition pins (SS)
===================================================== ==================
trunk, a buffer beside each pin, repeater every 50 um 278.0 ps
trunk, a buffer for each pair of pins                 271.6 ps
trunk, a buffer for each pair, a buffer beside each   288.1 ps
===================================================== ==================

The second is kept in ``flow/cts.tcl``. The mux output is at 109 ps, the
trunk at 181 ps and the pair buffers at 245 ps, so each BUFx12 stage with its
wire costs 40 to 70 ps at SS. The 150 ps branch is not reachable from a root mux that is placed beside the
north port while the partition pins lie 240 um away. Either the branch must
be taken ahead of the mux with its own test-mode path, or the split between
the top's route and the partition tree must move (a shorter branch budget
with a partition tree padded less).

Run top-6
---------

Run top-6 is the top from synthesis through ``make final-top`` on the views
of the routed partition of run chan-7, with the macro clock buffers and the
freed scan enable. Its clock tree lines:

.. code-block:: text

   cts: 0 repeaters over 78 um from the root to the partition trunk
   cts: clkblock_pad_core_clk mean 254.6 ps before padding, target 150
   cts: clkpad_core_clk mean 550.2 ps after 3 pad buffers
   cts: clkpad_cfg_clk mean 534.6 ps after 13 pad buffers
   cts: core_clk ss 7591 pins, mean 552.7 ps, min 520.3, max 594.0
   cts: cfg_clk ss 81 pins, mean 544.5 ps, min 542.6, max 546.9

With the partition's final mean of 363.0 ps, the partition registers sit at
about 618 ps against the top's 553 ps, over the 600 ps cap. Hold repair found
6,144 endpoints, inserted 8,064 buffers and stopped with RSZ-0060.

=========================== ============== ==============
figure after the tree stage top-5          top-6
=========================== ============== ==============
partition core_clk pin      271.6 ps       254.6 ps
top core_clk latest         620.3 ps       594.0 ps
setup WNS                   -266.5 ps      -464.2 ps
setup TNS                   -65,159 ps     -141,550 ps
hold WNS                    -415.6 ps      -436.8 ps
design area                 63,989 um2     64,727 um2
=========================== ============== ==============

Top-5's setup and hold are before repair, top-6's after it. The worst setup
path of top-6 ends at ``u_meta_miss/state[0][9]`` inside the top's own
logic, which arrives at 2,090.4 ps against 1,626.2 ps. Global and detailed
routing of top-6 had not finished when this record was written.
