Top run top-15: held lines and command registers placed as groups
=================================================================

Run top-15 builds the top from synthesis with the RTL that registers every
wire between the top and a partition: the held lines load whenever
``line_ready`` is high, ``line_valid`` is registered in ``arrived_q``, and
the dispatcher has an output and a skid command register for each
partition. It runs on run chan-19's views through placement, the tree and
global routing, with 8 threads. Detailed routing was not run.

Cause
-----

In run top-13 the placer spread each held line of the response merge (527
registers under ``gen_held[N].u_gate``) along the band over the
partitions' line pins, and the registers of ``gen_command[N]`` over up to
134 um. Read on run top-13's tree database with placement estimates:

.. code-block:: text

   u_rsp_merge/gen_held[0] u_gate   527 sinks, 40 leaves, registers 245.6 x 18.9 um, widest leaf 79.5 um
   u_rsp_merge/gen_held[3] u_gate   527 sinks, 40 leaves, registers 268.1 x 20.8 um, widest leaf 103.3 um
   u_dispatch/gen_command[3] u_gate  75 sinks,  8 leaves, registers 134.5 x 19.7 um, widest leaf 105.8 um

(The leaf width is the half perimeter of the leaf net's pins.) The tree
builder chose clusters of up to 30 pins within 50 um under those gates.
The leaves met the clock-pin slew limit on the tree stage's estimate (5
register pins over 60 ps at TT), but on global-route wires 59 were over,
the worst at 191.3 ps (``gen_command[3]``), and the held-line leaves reached
776.9 ps at SS.

Fixes
-----

- Placement (``flow/place_global.tcl``, ``register_groups`` in
  ``flow/dcmp_top/settings.tcl``). Before global placement each held line
  fills a block of 36 rows by 30.24 um centred over its partition's line
  pins, its cells in the order of the pins that feed them. The command
  and skid registers of the same partition, with ``cmd_valid`` and
  ``skid_valid`` and their two gates, fill 20 rows by 16.2 um above it,
  over the command pins. The cells are held fixed while the placer spreads
  the rest, and are placed as usual from then on.
- Tree (``flow/backend/dcmp_top.tcl``, ``flow/cts.tcl``). Leaf clusters of
  at most 16 pins within 20 um. A BUFx12 beside the root clock mux drives
  the wire to the partition trunk, and the branch is padded again after the
  register pads. A pad chain that ends more than 15 ps from its target gets
  a BUFx12 trim pad (``clock_trim_cell``). The response head and second
  entry and the eight command gates are padded at their clock input up to
  the register mean (``clock_gate_targets``).
- Global route (``flow/branch_pad.tcl``). The register pads and then the
  partition branch are trimmed both ways on the routed wires: a late chain
  has its BUFx4 pads made BUFx12, an early one gets a pad.

The placed groups and their trees, on the tree database of run top-15:

.. code-block:: text

   u_rsp_merge/gen_held[0] u_gate      527 sinks, 33 leaves, registers 28.5 x 10.5 um, widest leaf 15.7 um (16 pins)
   u_rsp_merge/gen_held[2] u_gate      527 sinks, 33 leaves, registers 28.0 x 10.0 um, widest leaf 17.9 um (16 pins)
   u_dispatch/gen_command[3] u_gate     75 sinks,  8 leaves, registers 14.0 x 5.4 um, widest leaf 8.7 um (8 pins)
   u_dispatch/gen_command[3] u_skid_gate 75 sinks, 8 leaves, registers 6.0 x 5.4 um, widest leaf 7.7 um (7 pins)

Placement met setup (no negative slack at SS on placed wires, hold -8.9 ps
before repair). The test enables come as buffer trees: ``test_mode`` has
15 buffers and ``scan_en`` 145 (largest fanout 77), and neither the func
nor the shift SDC leaves a slew, capacitance or fanout violator at SS.

Tree and global route
---------------------

The tree stage, as the flow reports it (SS, placement estimates):

.. code-block:: text

   cts: clkpad_core_clk mean 443.9 ps before padding, target 540
   cts: clkpad_core_clk mean 551.0 ps after 4 pad buffers
   cts: clkblock_pad_core_clk mean 196.5 ps before padding, target 270
   cts: clkblock_pad_core_clk mean 258.9 ps after 2 pad buffers
   cts: core_clk ss 7911 pins, mean 556.2 ps, min 518.7, max 636.1
   [INFO RSZ-0032] Inserted 4580 hold buffers.

On global-route wires the registers came 56 ps later and the branch 25 ps
later, and both were trimmed back:

.. code-block:: text

   grt_unrepaired: core_clk ss 7911 pins, mean 612.1 ps, min 535.6, max 710.7
   grt: core_clk registers pad clkpad_core_clk_015837 made BUFx12_ASAP7_75t_L
   grt: core_clk registers at 546.3 ps after 4 changes, goal 540.0
   grt: core_clk partition pins at 284.0 ps after 0 changes, goal 276.3

Repair on the routed wires then ended (SS and FF in one session, figures
over both):

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -160.1
   worst slack min -7.5
   tns max -16924.3
   tns min -23.6
   grt: core_clk ss 7911 pins, mean 546.3 ps, min 469.9, max 645.0
   grt: core_clk ff 7911 pins, mean 333.2 ps, min 274.1, max 404.6

Global routing ended with no overflow (1,022,471 um of wire). Every setup
miss but the ch_clk scan output ``scan_out[15]`` (-48.5 ps) ends at
``gen_command[3]``, on paths that start at ``cmd_valid[3]``, cross to the
dispatcher's logic in the middle and come back. ``cmd_valid[3]`` is
launched at 626.3 ps on the tree's slowest branch (``clkbuf_leaf_70``, fed
through ``clkbuf_3_5_0`` at 77.8 ps of slew and a repair buffer). That leaf
also clocks ``skid_valid[3]``, ``arrived_q[3]`` and ``line_ready[3]``, which
stand in partition 3's groups far from the other ungated registers.

Results
-------

Tree figures are the flow's own on placement estimates, global-route
figures on global-route wires after repair, SS unless marked. The clock
schedule is the project's own (``make -f Makefile -f scripts/checks.mk
own-clock`` with ``OWN_PARASITICS=estimate``), flat over both levels with
the late derate, and was read for run top-15 only.

=========================================== ======================== ========================
figure                                      top-13                   top-15
=========================================== ======================== ========================
held line, widest block at the tree         268.1 x 20.8 um          28.5 x 10.5 um
widest leaf, held line / command            103.3 / 105.8 um         17.9 / 9.1 um
registers at the tree, mean (min to max)    513.3 (480.4 to 574.0)   556.2 (518.7 to 636.1)
registers at the tree, FF                   283.3 (261.3 to 324.9)   313.4 (285.3 to 377.2)
registers on routes before trim             577.4 (514.8 to 776.9)   612.1 (535.6 to 710.7)
registers after global route                577.4 (514.8 to 776.9)   546.3 (469.9 to 645.0)
registers after global route, FF            329.5 (279.2 to 504.8)   333.2 (274.1 to 404.6)
partition pins, tree / global route         281.6 / 317.7 ps         258.9 / 284.0 ps
port-side registers at the tree             n/a                      519.0 to 577.1 (mean 556.2)
clock-pin slew over 60 ps at TT, tree       5 registers (68.6 ps)    13 registers (84.4 ps)
clock-pin slew over 60 ps at TT, routes     59 registers (191.3 ps)  55 registers (142.3 ps)
SRAM clock pins over 60 ps at TT, routes    16                       14 (264.6 ps)
setup WNS / TNS after the tree              -334.8 / -1,042.6 ps     -45.9 / -1,383.9 ps
hold WNS after the tree                     +7.2 ps                  +7.9 ps
setup WNS / TNS after global route          -303.2 / -4,496.0 ps     -160.1 / -16,924.3 ps
hold WNS / TNS after global route           -106.6 / -3,870.4 ps     -7.5 / -23.6 ps
hold buffers, tree / global route           5.36% / 9.24%            4.94% / 8.29%
overflow after global route                 0                        0
schedule, latest pin SS / FF, tree          not read                 679.5 / 402.1 ps
schedule, core_clk skew SS / FF, tree       not read                 145.0 / 98.3 ps
schedule, latest pin SS / FF, global route  not read                 611.9 / 381.2 ps
schedule, core_clk skew SS / FF, route      not read                 132.6 / 98.3 ps
schedule, means top / partitions, route     not read                 527.0 / 562.8 ps
=========================================== ======================== ========================

The held lines and the command registers are now compact and their leaves
short, and on routed wires their clock pins are no longer among the
slowest: the worst register pins at TT are the fill entries of
``gen_fill[0]`` (142.3 ps), which were not grouped, and the SRAM clock pins
fed over long wires by the macro buffers. The register mean and the
partition pins are within their 15 ps tolerances after global routing, and
the cfg_clk and ch_clk skews pass. What is open:

- core_clk skew at SS (132.6 ps after global route) and the latest pin
  (611.9 ps), both at ``arrived_q[3]`` and the other registers of
  ``clkbuf_leaf_70``. The few ungated registers of partitions 2 and 3's
  groups (``arrived_q``, ``line_ready``, ``cmd_valid``, ``skid_valid``)
  should stay with the other ungated registers, or their branch be driven
  from higher up the tree by a stronger buffer.
- Setup at ``gen_command[3]`` (-160.1 ps), from the same late launch.
- The schedule reads late-derated arrivals. On the tree database it put
  the top's registers at 594.7 ps against the flow's 556.2 ps, so a mean at
  540 ps on the flow's own figure leaves little of the 600 ps cap at SS. On
  the global-route database it read 527.0 ps, since it estimates wires from
  placement while the pads were trimmed on the routes.
- Clock-pin slew at TT on the fill entries and on the SRAM clock pins.

What failed
-----------

The tree stage ran four times on one placement, and global routing four
times, twice on the third tree and twice on the fourth.

- The first tree had no gate pads: its core_clk registers spread from 499.9
  to 638.6 ps at SS (flow report), with the second entry of the response
  merge at 515.7 ps and the command registers down to 502.8 ps against a
  mean of 554.9 ps.
- The second tree also fed every register leaf that was more than 40 ps
  after the mean from one tree stage higher. The far leaves beside
  partitions 2 and 3 came later instead (clknet_leaf_70 from 525.3 to
  574.5 ps), since the upper buffer then drove their long wire, and the
  registers spread from 494.0 to 657.0 ps. That step was taken out and the
  stage stopped.
- The third tree (gate pads, no leaf step) spread from 521.2 to 638.6 ps.
  Its branch was padded at 258.9 ps but stood at 197.1 ps once the
  register pads had taken the wire to the tree's root off the mux, so that
  the project's clock schedule put the partitions' registers 106 ps ahead
  of the top's at SS (skew 215.4 ps). The fourth tree pads the branch a
  second time and is the one above.
- Global routing stopped three times with ``[ERROR EST-0104] inconsistent
  parasitics state``: at the branch's ``insert_buffer`` after pads had been
  swapped in odb, and twice at ``repair_design`` after pads swapped in odb
  or by ``replace_cell`` and estimated on the routes alone. With an
  estimate from placement ahead of the one from the routes after each
  change it ran through.

What was not run
----------------

Detailed routing, sign-off and the ECO were not run. Clock-pin slew was
measured with the flow's own libraries at TT (every register and SRAM clock
pin), on placement estimates for the tree and on a fresh global route of
the database for the global-route stage, not with sign-off's extraction.
The project's clock schedule (``own-clock``) read the top's netlist with
placement estimates from the stage database and the partitions from run
chan-19's final netlist and SPEF, since the partition folder holds no tree
or global-route database. The port-register spread was not measured as
sign-off measures it; the figure in the table is the spread of the
registers behind ``rsp_*`` and in ``u_req_intake`` against the register
mean, on the flow's own figures. Run top-13's schedule, shares and slew were
not read again at its own stages, except the slew and the group spans.

Next run
--------

Every setup miss at global route but scan_out[15] ends at the command
registers of partition 3, launched by ``cmd_valid[3]`` at 626 ps from the
slow leaf that also carries ``arrived_q[3]``, ``line_ready[3]`` and
``skid_valid[3]``. Those registers are read by stage 3 and the response
merge, so grouping them beside the partition put the long wire ahead of
that logic, as the boundary review predicted (review row B1; run top-16,
without groups, met setup at global route). The next run groups only the
held data and its clock gate and leaves the command registers and the
valid bits to the placer.

Run top-17
----------

Run top-17 is the top of commit 9a1d935 (held lines grouped, command
registers free, the tag grid of commit 7393930) on run chan-20's views,
10 threads, from synthesis. Placement meets setup at SS (WNS 0.0, TNS 0,
hold -6.9 ps before repair). After the tree and its repair, setup is +1.2
ps and hold +8.0 ps on placement estimates, with 4,345 hold buffers, and the
tree reads:

.. code-block:: text

   cts: core_clk ss 7911 pins, mean 526.2 ps, min 500.8, max 569.7
   cts: core_clk ff 7911 pins, mean 296.5 ps, min 276.3, max 336.4

The project's clock schedule on the tree database (placement estimates for
the top, run chan-20's final netlist and SPEF for the partitions):

.. code-block:: text

   schedule: FAIL  ss: latest clock pin 610.2 ps (u_meta_miss/state[1][1]$_SDFFE_PP0P_/CLK), limit 600
   schedule: ok    ss: core_clk skew 80.9 ps over 28927 pins, limit 100
   schedule: ok    ff: core_clk skew 85.1 ps over 28927 pins, limit 100
   schedule: ok    ss: ch_clk0 skew 33.5 ps over 279 pins, limit 80

=============================== ============= =============
at the tree stage (schedule)    top-15        top-17
=============================== ============= =============
latest clock pin, SS            679.5 ps      610.2 ps
core_clk skew, SS / FF          145.0 / 98.3  80.9 / 85.1
top / partition mean, SS        594.7 / 559   563.2 / 558
=============================== ============= =============

Global route read the top's registers at 592.4 ps and the partition pins at
378.1 ps before the trim (the tree stage had them at 526.2 and 259.1 ps).
The trim made three register pads BUFx12 (542.9 ps). Two branch pads made
BUFx12 took the partition pins only to 359.4 ps, and the trunk buffer made
BUFx16f took them to 264.1 ps (goal 272.9), so most of the branch's extra
delay on the routed wires was that buffer's drive. The first attempt of the
stage stopped there with GRT-0116, since the trim's incremental route ended
with overflow, and the trim's routes now accept congestion (commit of this
record). Setup repair then left one endpoint, scan_out[15] at -25.4 ps,
which sign-off times from the ch_clk pin edge. Hold repair found 3,381
endpoints and was still working on the fill queue's scan inputs
(gen_fill[2].data_q[464]/SI, -80.6 ps) when this record was written. The
fill queue's four entries are gated the same way as the held lines and are
not grouped; they are the next candidates for a group.

Not run for top-17 at the time of this record: the end of the global-route
stage, the clock schedule at global route, detailed routing, the ECO,
sign-off and flat timing.
