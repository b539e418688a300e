Kyllini-DCMP floorplan
======================

``dcmp_top`` holds four copies of the channel partition ``dcmp_chan`` in a
row along its south edge, with the metadata cache macros above them. Each
level is built by ORFS synthesis followed by the project's own Tcl stages in
``flow/``: floorplan, power grid, scan flop swap, global placement with scan
stitching, and repair with a timing report. The stages find macros by master
name and ports by name pattern, so the figures below follow from the netlist
and the settings in ``flow/dcmp_chan/settings.tcl`` and
``flow/dcmp_top/settings.tcl``.

Running the flow
----------------

You build the levels from the project root:

===================== ==================================================================
target                result
===================== ==================================================================
``synth-chan``        ``build/dcmp_chan/synth.v`` and its cell count
``floorplan-chan``    outline, landing macros, taps and pins (``floorplan.odb``)
``pdn-chan``          power grid (``pdn.odb``)
``scan-chan``         scan flops in place of the logic flops (``scan.odb``)
``place-chan``        global placement, scan chains, repair, timing (``place_global.odb``,
                      ``placed.odb``, ``place_timing.rpt``)
``views-chan``        abstract LEF and SS, TT and FF timing views of the final partition
``synth-top`` and on  the same stages for the top, ending in ``place-top``
``ci-flow``           the partition through global placement, then its checks
``check-chan``,       the floorplan and scan check on a placed level
``check-top``
===================== ==================================================================

Every stage is rerun when the content of one of its inputs changes, not its
date: ``scripts/stamp.py`` writes a hash of the inputs, and the stamp file
changes only with it. ``NUM_CORES`` (4 by default) sets the threads of every
tool. All output goes to ``build/dcmp_chan`` and ``build/dcmp_top``.

The partition
-------------

Outline
~~~~~~~

The partition is 1.5:1, height to width, at 54% starting utilization. The
floorplan stage sums the synthesized cell area, adds the growth of the scan
swap (an SDFH flop is 0.27 um2 larger than the DFFHQN it replaces) and the
four landing macros, and sizes the core from that sum. From the floorplan
stage of run chan-23:

============================== ==============
item                           area (um2)
============================== ==============
standard cells after synthesis 4,502.4
scan swap growth (5,497 flops) 400.7
four fakeregfile_128x64        1,123.6
total                          6,026.7
core at 54%                    11,160.6
============================== ==============

A core of 11,160.6 um2 at 1.5:1 is 86.26 um wide, rounded up to 86.292 um
(the 0.054 um site) and 129.600 um high (the 0.27 um row), which gives 53.9%.
A margin of 1.08 um on each side makes the outline 88.452 x 131.760 um
(1.49:1). The
outline is derived again at each synthesis until RTL freeze, when you fix it
with ``core_size`` in the settings, because the top is built around it.

Landing macros
~~~~~~~~~~~~~~

The four landing macros stand upright on the south edge of the core, close to
the ``mc_rd_data`` pins that feed them. Their pins are all on one edge on M4,
so they are placed as two pairs whose pin edges face a shared logic channel:

========= ============ ================ ======================================
slice     orientation  x (um)           pin edge faces
========= ============ ================ ======================================
0         MY           core west edge   channel 0, to its east
1         R0           0 + 8.36 + c     channel 0, to its west
2         MY           back to back     channel 1, to its east
                       with slice 1
3         R0           core east edge   channel 1, to its west
========= ============ ================ ======================================

Each channel ``c`` is ``(86.076 - 4 x 8.36) / 2``, rounded down to the site,
26.298 um. The outer slices are flush with the core edges and the middle two
stand back to back, so no row beside a macro is shorter than 14 um and every
row gets taps. The floorplan stops if the channel drops below 14 um plus both
halos. A keep-out of 2 um around each macro removes the rows there.

The write-side registers and the read multiplexers are placed in the two
channels. The scoreboard and issue logic sit at the south-west, near the
``mc_req`` pins, the decompressor fills the middle, and the line register
lies along the north edge under the line and command pins. These follow from
timing-driven placement and the pin sides; no region is fenced.

Pins
~~~~

=============================================================== ====== ==============
ports                                                           edge   stretch
=============================================================== ====== ==============
``line_*``, ``cmd_*``, ``ctl_enable``, ``sts_ch_reset``         north  5% to 95%
``core_clk``                                                    north  middle
``mc_req_*``                                                    south  2% to 22%
``ch_clk``                                                      south  middle
``mc_rd_*``                                                     south  25% to 98%
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,          west   20% to 80%
``core_rst_n``, ``ch_rst_n``
=============================================================== ====== ==============

Pins are on M5 on the north and south edges and on M4 on the west edge, at
least two tracks apart. The floorplan stops on a port that is in no group or
in two.

Power grid
~~~~~~~~~~

========= ============ =========== =========== ============ ====================
layer     use          width (um)  pitch (um)  offset (um)  connects to
========= ============ =========== =========== ============ ====================
M1, M2    rails        0.018       0.54        0            each other, M5
M5        straps       0.12        5.37        0.12         M2, M6, macro M4
M5        macro straps 0.12        2.7         1.2          macro M4, M6
M6        straps, pins 0.288       5.4         0.513        M5
========= ============ =========== =========== ============ ====================

The M6 straps are the partition's supply pins, and the top joins them from
M7. Signals route on M2 to M6.

Each landing macro draws about 9 mA in sign-off's power (its Liberty's
power and the 1.5 mW that the specification gives it for IR), all through
its M4 pins, and only M5 reaches them. With the core straps alone one or two
M5 pairs crossed each macro, and run chan-7 dropped 0.65% on VDD and 0.68% on
VSS at macro 1 against the partition's 0.5%. Each macro therefore has a grid
of three M5 pairs of its own, with no halo, joined to the M6 straps. The core
M5 straps moved to an offset of 2.42 um, which puts a pair within 3 um of
each end of the M2 rails in the two channels beside the macros, where the
rails had ended 5 um past the last strap. Rebuilt this way on chan-7's
routed database (signal wires left as they were), the grid read 0.392% on
VDD and 0.362% on VSS, for about 23 more M5 tracks.

That left up to 3.4 um of rail past the last pair at the row ends in the
channels, fed from one side only, and the M1 and M2 rails together have
about 30 ohm/um. Run chan-17's ECO put BUFx12 clock buffers near those ends,
and the partition dropped 0.513% on VDD and 0.509% on VSS. The core pairs
now stand every 5.37 um from 0.12 um, which brings a pair within 0.7 um of
both ends of every row, in the channels and at both core edges. Rebuilt so
on run chan-17's routed database, the grid read 0.262% on VDD and 0.284% on
VSS, at the landing macros' own pins, for one more M5 pair across the core.
With the three clock buffers moved to the middle between two pairs, the
worst case for them, it read 0.295% and 0.288%. A pitch of 5.376 um, a whole
number of M5 tracks, would push the last pair out of the core, and the
5.4 um pitch at the new offset leaves 5.2 um of rail fed from one side at the
east core edge.

The top
-------

Outline
~~~~~~~

The top is sized from the partition row and the metadata macros rather than
by utilization:

=============================== ===================================================
item                            figure (um)
=============================== ===================================================
core width                      4 x 88.452 + 3 x 10.8 channels + 0.2 = 386.408,
                                386.424 on the site grid
core height                     4.86 strip + 131.760 partition + 21.6 band + 84.0
                                data macro + 0.2 = 242.420, 242.460 in rows
outline                         388.584 x 244.620
=============================== ===================================================

The figures are those of the floorplan stage of run top-30 (equal to run
top-29's), on the partition outline of run chan-23.

The 0.2 um in each direction leaves room for ``place_macro``, which moves a
macro by up to half a track to put its pins on the routing tracks. The
outline is larger than the planned 336 x 220 um because the partition came
out of synthesis at 165% of its planned cell count (36,366 cells against
22,000).

Macro places
~~~~~~~~~~~~

The partitions stand 5.94 um above the south die edge, in channel order from
west to east. Each is found by the controller port that it drives
(``mc<c>_req_valid``), so partition ``c`` always sits over its own stretch of
the south edge. The channels between them are 10.8 um, within the 12 um
limit, and carry only routing, because rows that narrow are removed.

The eight fakeram_256x128 data macros stand against the north edge of the
core. Bank 0 (the first four by name) is at the west flank in orientation MY,
and bank 1 at the east flank in R0, so every pin edge faces the middle. Each
data macro is followed, toward the middle, by an 8 um pin channel that holds
no rows. The four fakeram7_64x21 tag macros of each bank are stacked on the
inner side of the bank, in the same orientation as its data macros, under the
north edge. The middle region between the banks is 177.9 um wide and holds
request intake, the lookup pipeline, dispatch and the response merge.

The band of 21.6 um between the partitions and the data macros carries the
command and line wiring of each partition toward the middle, and the west
pins. Partitions 0 and 3 stand under the banks, where the macros block M1 to
M4 and leave only M6 for horizontal wires, and a partition blocks M1 to M6
over its whole outline. Each partition's 512 line wires and about 80
command wires therefore run horizontally in the band, up to 100 um for the
outer two. At 8.1 um the band held about 390 horizontal tracks on M2, M4 and
M6 after the quarter held back, fewer than partition 0's wires and the west
pins need together; global routing of runs top-7 and top-8 overflowed there
and over bank 0 (records ``top_congestion.rst``). At 21.6 um, a trial global
route of run top-9's placement (three congestion iterations) ended with 1,282
overflows, against 9,453 for run top-8's tree in the same trial. Of the
trial's 942 overflowing gcells, 765 lay over the partitions on three rows,
where nets to the partitions' west pins cross them, 64 in the band and 113
in the macro row.

Pins
~~~~

=============================================================== ====== ==============
ports                                                           edge   stretch
=============================================================== ====== ==============
``req_*``, ``rsp_*``                                            north  30% to 70%
``core_clk``, ``cfg_clk``, ``scan_clk``                         north  49% to 51%
``core_rst_n``                                                  north  45% to 55%
``axil_*``, ``cfg_rst_n``, ``scan_en``, ``scan_in``,             west   the band, less
``scan_out``, ``test_mode``                                            1 um each end
``mc<c>_*``, ``ch_clk<c>``, ``ch_rst_n<c>``                     south  under partition c
=============================================================== ====== ==============

The three clock pins stand side by side at the middle of the north edge,
and the cells of both root clock muxes are placed beside them before global
placement and held there (``clock_mux_cells``). In mode shift scan_clk therefore reaches
each mux over a few um through its port buffer, as core_clk and cfg_clk do
in func, and every clock pin in shift is later than in func only by that
buffer and the mux's AND2 on its scan input. With scan_clk on the west edge, its wire to the core_clk mux at the
north edge took two repeaters and 93 um from the mux's AND2, which the
placer had left far from the rest of the mux, and the latest clock pin in
shift read 940.9 ps at SS on run top-28's global route (design review
row F5). cfg_clk comes from the same generator as core_clk and stays
beside it, so that its tree starts where the core_clk tree does.

Power grid
~~~~~~~~~~

The top's grid is set in ``flow/dcmp_top/settings.tcl``. Every strap from
M5 up is a VDD and VSS pair, and the pitch is that of the pairs.

========= ================ =========== ============ =========== ============ =======================
layer     use              width (um)  spacing (um) pitch (um)  offset (um)  connects to
========= ================ =========== ============ =========== ============ =======================
M1, M2    rails            0.018                    0.54        0            each other, M5
M5        straps           0.12        0.072        5.4         0.300        M2, M6, data macro M4
M5        tag macro straps 0.12        0.072        1.35        0.3          tag macro M4, M6
M6        straps           0.288       0.096        5.4         0.513        M5, M7
M7        straps           0.544       0.192        10.8        1.0          M6, partition M6, M8
M8        straps           2.0         0.8          10.0        2.0          M7, M9
M9        straps, pins     2.0         0.8          10.0        2.0          M8
========= ================ =========== ============ =========== ============ =======================

M8 and M9 carry the partitions' current from the bumps, at the layers'
0.4 ohm a square. In IR analyses on run top-10's database, straps 1.6 um
wide every 25 um left the partitions' supply pins 24 to 30 mV down. With
the grid rebuilt with straps of 2.0 um, the widest that pdngen accepts on
these layers, every 10 um, the pins read 12 to 14 mV (Top run top-10:
tree, routing and sign-off on run chan-12's views). Run top-13 is the first
top built with this grid, and its 39 M9 straps of each supply are the
supply pins of its abstract.

A tag macro (fakeram7_64x21) is 5.5 um wide, so the core's M5 pairs met its
M4 supply pins with one pair. Each tag macro therefore has M5 pairs of its
own every 1.35 um, joined to its M4 pins and to the M6 straps. The tag
grid's halo is 2 um at the sides and none above and below. The four tags of
a bank stand 0.22 um apart, and pdngen cuts a macro's straps where the next
macro's halo lies. Run top-13 was built with a 2 um halo on every side, so
the pairs of the north tags lost their three lowest VSS pins and the M6 VSS
strap under them, and u_tag_b0_w0 dropped 19.8 mV (2.83%) on VSS. With the
halo at the sides only, the grid rebuilt on run top-13's routed database
(run ir-15) reached every supply pin of every tag and two M6 straps a rail,
and VSS read 1.78% (Top IR drop: the tag macros' grid). No run has built
this grid from the grid stage yet.

The data macros (fakeram_256x128) have no straps of their own, and the
core's M5 straps join their M4 pins, with a 2 um halo around each macro.
The partitions have no halo, and the M7 straps join their M6 supply pins.

Vias from M6 to M7, the partitions' included, use a cut pitch of 0.078 um
and vias from M8 to M9 a cut pitch of 0.114 um. pdngen's default arrays
there break the via spacing rules of the ASAP7 deck. Signals route on M2 to
M7, and M8 and M9 carry only power. The M9 straps are the top's supply pins.

Scan
----

Register arrays (the scoreboard's entries, the header unit's line bases and
the top's miss registers) are mapped to flops before Yosys's memory passes,
by ``flow/synth_arrays.tcl``. Otherwise memory_share widened the scoreboard's
16 x 29 block array into 2 x 232 words, the flops took the merged words'
names, and sign-off's comparison with the RTL paired the wrong registers
(1,533 of 5,121 differed in run chan-7). On a trial synthesis of the
partition, this cost 48 cells (0.6% of cell area) and the comparison passed.

Synthesis maps every flop to DFFHQN with DFFHQx4 barred, since DFFHQx4 has no
scan twin. After the power grid, each DFFHQN outside a synchronizer is
replaced by the SDFH flop of the same drive, with its scan enable on
``scan_en``. The stage stops on any other register type outside a
synchronizer. Flops of ``dcmp_sync`` and ``dcmp_reset_sync`` are found from
the netlist's module tree, marked in the database and never swapped or
chained.

After global placement each chain is stitched by location inside one clock
domain. A domain's flops are split into horizontal stripes, one a chain, and
each chain runs east through the lower half of its stripe and back west
through the upper half, in 5.4 um columns of alternating direction. The
flops nearest the chain's two ports open and close it, because the port
budgets leave little time for wire. SDFH has only QN, so every chain inverts
at each flop, and a buffer drives each ``scan_out`` port.

========= ========================================= ============ ==========================
level     chains                                    domain       flops
========= ========================================= ============ ==========================
dcmp_chan ``scan_in[2:0]`` to ``scan_out[2:0]``     core_clk     about 1,740 each
dcmp_chan ``scan_in[3]`` to ``scan_out[3]``         ch_clk       273
dcmp_top  ``scan_in[18:16]`` to ``scan_out[18:16]`` core_clk     about 2,530 each
dcmp_top  ``scan_in[19]`` to ``scan_out[19]``       cfg_clk      79
dcmp_top  ``scan_in[4c+3:4c]``                      partition c  through its own chains
========= ========================================= ============ ==========================

Partition views
---------------

``views-chan`` writes the abstract LEF of the final, routed partition and
one Liberty view for each of the SS, TT and FF corners, each in a session of
its own, on the extracted parasitics. The views are written from the
partition's functional SDC without its ``set_driving_cell`` and
``set_load``, since the model writer would count the input driver and the
10 fF output load into every arc. The top is therefore placed only after
the partition has been routed, as the Kyllini-DCMP back end guide describes.

Checks
------

``flow/ci_checks.tcl`` runs in ``ci-flow`` on the globally placed partition.
It fails on an unconstrained endpoint or unclocked register
(``check_setup``), a constraint that matches nothing (every stage reads its
SDC this way), a macro that is not fixed, off the manufacturing grid, outside
the core or overlapping another, an illegal standard cell, an unconnected
supply pin, or a supply net that ``check_power_grid`` rejects.

``scripts/check_floorplan.tcl`` holds a placed database and its settings to
these targets, and fails on any miss or on a file that it cannot read:

================================ =================================================
target                           rule
================================ =================================================
routing layers                   signal pins and the signal layer limit at the
                                 limits file's ``top_layer``; supply shapes and
                                 supply pins at its ``top_supply_layer``
utilization (partition)          setting 54%, and the recorded starting value
                                 within one point of it
outline (partition)              1.5:1 within 2%
keep-outs                        halo of at least 2 um, no row inside a macro's
                                 halo, no row shorter than 14 um
pin sides                        each port group on its edge, as in the tables
                                 above
macro orientation                landing macros in facing pairs; metadata macros
                                 with their pins toward the middle
partition channels (top)         partitions found by their controller ports, in
                                 channel order, at most 12 um apart
scan chains                      the required count, each traced from its input
                                 port to its output port inside its one domain,
                                 with no synchronizer flop in it and no scan flop
                                 left out; at the top, bits 15 to 0 through their
                                 own partition
================================ =================================================

You run it with ``make check-chan`` or ``make check-top``. To judge another
settings file, set ``CHECK_SETTINGS``.
