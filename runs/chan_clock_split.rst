Partition runs chan-8 to chan-10: clock split, ch_clk padding and outside clocks
================================================================================

These runs took the partition through the revised clock plan (core_clk tree
at 270 ps, ch_clk padded below its mux to 240 ps) and the corner-scaled
outside clocks of ``constraints/outside_clock.tcl``. Each changed one thing
that the one before showed to be wrong.

Run chan-8: mux input on the port net, port buffers at placement
----------------------------------------------------------------

The ch_clk mux's shift input was taken off the core_clk net before the tree
and joined straight to the port net afterwards. The padding measured the
core_clk mean before that join, and the tree report after it:

.. code-block:: text

   cts: clkpad_core_clk mean 243.6 ps before padding, target 270
   cts: clkpad_core_clk mean 275.5 ps after 1 pad buffers
   cts_tree: core_clk ss 5250 pins, mean 315.2 ps, min 296.8, max 333.6

The wire from the port to the mux, on the port's BUFx4 driver, slowed every
core_clk register by about 40 ps. The join now goes through a buffer beside
the port.

The placement stage had also given every input port that met logic directly
a buffer at the core edge (344 ports). Global routing then ended with
congestion where run chan-7 had none:

.. code-block:: text

   M6              187292         14140            7.55%             1 /  0 / 29
   Total          1355803        424582           31.32%             5 /  2 / 46
   [ERROR GRT-0116] Global routing finished with congestion.

The buffers moved to the end of the clock-tree stage, after repair, where
only the ports still without one get it (6 ports in run chan-9). The run was
stopped at global route.

Run chan-9: to GDS
------------------

With both fixes the run went to GDS and views, which the top's trial run
top-7 used.

.. code-block:: text

   cts_tree: core_clk ss 5250 pins, mean 277.3 ps, min 259.9, max 295.8
   cts_tree: ch_clk ss 275 pins, mean 250.1 ps, min 245.5, max 263.4
   Total          1355755        415872           30.67%             0 /  0 /  0
   final: core_clk ss 5250 pins, mean 255.5 ps, min 235.0, max 278.8
   final: ch_clk ss 275 pins, mean 245.1 ps, min 241.4, max 257.5

On extracted wires the core_clk tree came out 22 ps under its estimate,
255.5 ps against the 270 +- 15 ps plan. At global route, setup was +6.3 ps
(the decompressor's clock gate enable) and scan_in[3], which missed setup by
39.6 ps in run chan-7, had 19.1 ps. The flow then took the smaller (FF)
outside lead for output hold, and after extraction scan_out[3] missed hold
by 20.1 ps at SS in the flow's own report, against a lead that sign-off
takes larger at SS.

Run chan-10: SS lead for hold, new power grid
---------------------------------------------

This run took the larger (SS) lead for setup and hold alike, and the power
grid with three M5 strap pairs on each landing macro. Global routing first
ended with 29 overflows, all one track short in single gcells along the
mc_rd_data pins at the south edge:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:17 usage:18 overflow:1
       bbox = (35.9100, 0.5700) - (36.4800, 1.1400) on Layer -
   Total          1365183        427888           31.34%             4 /  1 / 29

The layer adjustment went from 0.25 to 0.20, and the next global route had
no overflow. Its hold repair, however, could not meet the SS lead at FF on
scan_out[3]:

.. code-block:: text

   grt: worst setup and hold endpoints at ss
   scan_out[3] (output)                  597.3  476.0 -121.3 (VIOLATED)
   grt: worst setup and hold endpoints at ff
   scan_out[3] (output)                  487.2  256.1 -231.0 (VIOLATED)

At FF the SS lead asks for about 155 ps more than the outside logic needs,
more than the port's setup slack, and repair stopped with RSZ-0064. Neither
single lead serves both corners of one session, so the flow now takes the FF
lead for hold and the ECO stage repairs the rest at SS alone, where the lead
is exact. The run was stopped after global route (a script edited while the
stage was running ended it as well).

================================ ========== ========== ========== ==========
figure                           chan-7     chan-8     chan-9     chan-10
================================ ========== ========== ========== ==========
core_clk mean after tree (SS)    380.0 ps   315.2 ps   277.3 ps   276.7 ps
ch_clk mean after tree (SS)      157.5 ps   250.2 ps   250.1 ps   252.7 ps
global route overflow            0          46         0          29, then 0
setup WNS at global route        n/a        n/a        +6.3 ps    +5.2 ps
hold WNS at global route         n/a        n/a        -2.8 ps    -231.0 ps
hold buffers (tree and global)   n/a        n/a        3,891      n/a
================================ ========== ========== ========== ==========

Runs chan-8 to chan-10 used the RTL of commit 5b617d4, as every earlier
partition run since chan-6 did. No sign-off run was made on them.
