Top IR drop: the tag macros' grid
==================================

Run top-13's sign-off read 2.03% on VDD and 2.83% on VSS against the top's
2.5% share of the specification's IR limit (Kyllini-DCMP specification,
Power grid and IR drop). VSS failed at the two north tag macros alone:

.. code-block:: text

   FAIL drop/VSS  2.8261 % (at most 2.5), 19.8 mV at u_meta_cache/u_tag_b0_w0/u_macro (102.815, 237.6)
   pass drop/VDD  2.0334 % (at most 2.5), 14.2 mV at u_meta_cache/u_tag_b0_w0/u_macro (102.815, 237.6)

Drop map
--------

The worst VSS nodes in ``ir/VSS.voltage.csv`` of that run are the tag
macros and the partitions' pins. The cells around the north tags drop about
7 mV, so the extra 8 to 12 mV lies between the core grid and the north tags'
own pins.

=========================== ============ ============
instance                    VSS (mV)     VDD (mV)
=========================== ============ ============
u_tag_b0_w0 (north)         19.8         14.2
u_tag_b1_w0 (north)         18.3         14.0
u_chan3                     12.5         14.2
u_chan2                     12.3         13.6
u_tag_b0_w1 to w3           11.5 to 11.6 13.1 to 13.5
=========================== ============ ============

Cause
-----

The four tag macros of a bank are stacked 0.22 um apart. Each has a macro
grid of M5 pairs every 1.35 um that picks up its M4 supply pins and joins
the core's M6 straps, and that grid had a 2 um halo on every side. pdngen
cuts a macro's straps where another macro's grid area (outline and halo)
lies and then trims them to their last via, so the lower 2 um of each tag
inside the stack lost its straps. In run top-13's grid the north tags' VSS
pairs started at y = 234.48 um, above the M6 VSS strap at 233.65 um and
above the three lowest VSS pins. The next M6 VSS strap up would stand
outside the core, so each north tag's VSS reached M6 through one strap
(four via arrays) and 12 of its 15 pins. Its VDD pairs still met two M6
straps, which is why only VSS failed. The same cut cost every tag in the
stack two to five pins a rail.

============================================ ========== ==========
north tag macro, per rail                    VSS        VDD
============================================ ========== ==========
M4 pins on the M5 pairs, run top-13          12 of 15   12 of 14
M6 straps that the M5 pairs reach, top-13    1          2
M4 pins on the M5 pairs, ir-15               15 of 15   14 of 14
M6 straps that the M5 pairs reach, ir-15     2          2
============================================ ========== ==========

Fix
---

The tag grid keeps its 2 um halo at the sides and has none above and below
(``pdn_macro_grids`` in ``flow/dcmp_top/settings.tcl``, where a halo can
now be one value or four). Every tag's pairs then run over the whole
macro, every supply pin is strapped, and each tag reaches two M6 straps a
rail. The core's M5 straps that ended just short of the M6 VSS strap under
the stack now reach it, and the four PDN-0110 warnings (no via between M5
and M6 at y = 195.85 um) are gone. Nothing changed on M6 to M9, no source
moved, and the die is the same.

Evaluation (ir-15)
------------------

The grid was evaluated on run top-13's routed database. Its VDD and VSS
special wires and pins were removed from ``final.odb``, and
``flow/pdn.tcl`` built the grid on it again. The old settings rebuilt run
top-13's grid exactly (the same count of shapes on every layer and of every
via), and the new settings changed only the M5 straps at the tags and
the vias from M4 to M6 there. Sign-off's ir check then read that database (a copy
of run top-13's sign-off configuration with ``files.odb`` changed, the
chan-18 views that run top-13 merged, ``--only ir``). It ran its own power
check again first, with the same 222.2 mW and the same instance powers.
The check failed only because the pending row ``dcmp_top:ir`` had nothing
under it:

.. code-block:: text

   pass drop/VDD  2.032 % (at most 2.5), 14.2 mV at u_chan3 (343.389, 70.029)
   pass drop/VSS  1.7843 % (at most 2.5), 12.5 mV at u_chan3 (343.389, 69.645)

========================================= ================ ================
figure                                    top-13           ir-15
========================================= ================ ================
VDD drop, worst                           2.03%, 14.2 mV   2.03%, 14.2 mV
VDD worst instance                        u_tag_b0_w0      u_chan3
VSS drop, worst                           2.83%, 19.8 mV   1.78%, 12.5 mV
VSS worst instance                        u_tag_b0_w0      u_chan3
VSS at u_tag_b0_w0 / u_tag_b1_w0          19.8 / 18.3 mV   11.2 / 10.2 mV
VDD at u_tag_b0_w0 / u_tag_b1_w0          14.2 / 14.0 mV   13.6 / 13.4 mV
VDD / VSS with the partition (chan-18)    2.29 / 3.11%     2.29 / 2.07%
========================================= ================ ================

The last row adds the partition's own 0.262% (VDD) and 0.284% (VSS) to the
top's figure, against the specification's 3% a rail. The top's worst node
on both rails is now partition 3's supply pin, which the tag grid does not
feed.

Routing room
------------

Over the two tag columns (the tags and their side halos, north of
y = 195 um) the supply M5 straps grew from 515.9 um to 680.3 um of length
(61.9 to 81.6 um2), on the same x positions. No new M5 column is taken,
and the added lengths lie within the macros' outlines, where M1 to M4 are
obstructed. The pairs of neighbouring tags still end at their own pins,
0.58 um apart on VSS and 1.34 um on VDD. Checked against run top-13's
routed wires in ``final.def``, no M5 signal wire, VIA45 or VIA56 overlaps the new grid, and
the nearest ones stand 0.072 um from a strap that was there before. The new
vias are the same via5_6 and VIA45 arrays that the tag grid already used.
M6 to M9 and their vias are unchanged, so the cut pitches above M6 are as
before. ``check_power_grid`` passed on both nets in the rebuild (PSM-0040,
all shapes connected), and sign-off's grid and macros checks passed on the
ir-15 database (``--only grid,macros``, 7 and 15 items, every supply pin of
every macro on the grid). Sign-off's routing check on the same database
(``--only routing``, 460 s) found 0 router violations and 0 shorts in
56,645 signal nets, so run top-13's route stands as it is against the new
grid.

Not run
-------

The grid stage and the stages after it were not run with the new settings.
No GDS was streamed from the ir-15 database, so the DRC deck and LVS did
not see the new grid. The pending row ``dcmp_top:ir`` stays until a run
from the grid stage passes. The IR sources were not regenerated, since no
M9 strap moved.
