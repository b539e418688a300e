Kyllini-DCMP back end
=====================

Each level continues from its placed database (``placed.odb``) through the
clock tree, global route, detailed route, fill and GDS, and ends in the views
that the next level and the hand-off need. The stages are Tcl scripts in
``flow/`` that share the loading code of the earlier stages, and the settings
of each level are in ``flow/backend/dcmp_chan.tcl`` and
``flow/backend/dcmp_top.tcl``. The top is built on the views of the routed
partition, so you finish the partition first.

Running the back end
--------------------

=================== ==============================================================
target              result
=================== ==============================================================
``cts-chan``        clock tree, root padding, setup and hold repair (``cts.odb``)
``grt-chan``        global route with repair on routed wires (``grt.odb``)
``route-chan``      detailed route and antenna check (``routed.odb``)
``eco-chan``        hold repair in shift at SS and FF and in func at FF, then
                    repair at SS, each timed again and repaired on the global
                    route of its changes, and a detailed route (``eco.odb``), which
                    ``final-chan`` builds on (``CHAN_ROUTED=routed`` skips it)
``final-chan``      fill, ``final.odb``, DEF, netlist, SPEF and ``final.gds``
``views-chan``      abstract LEF, and late and early Liberty at SS, TT and FF of the
                    final partition
``cts-top`` and on  the same stages for the top, ending in ``final-top``; its ECO
                    opens with the tree session, has a boundary hold session
                    before the last one and ends in the VT sessions
                    (``TOP_ROUTED=eco`` leaves them out)
``views``           both levels' hand-off files in ``BUILD/handoff``, checked,
                    with a manifest (``RUN_CHAN`` and ``RUN_TOP`` name the runs)
``signoff``         ``signoff run`` on both levels, then ``own-checks``
=================== ==============================================================

Every stage is redone when the content of one of its inputs changes, as in
the earlier stages. The tree and the repair stages load the SS and FF
libraries together (``CORNERS="ss ff"``), while each timing view is written
in a session that holds its own corner alone, because with several corners
loaded every view gets the slow corner's clock-to-output.

Each corner has two timing views, both written by ``flow/views.tcl`` in the
same session. OpenSTA's ``write_timing_model`` builds every clock-to-output
arc from the output's latest path and sets the SDC's derates aside, so its
file (``dcmp_chan_ff.lib``) is the late view and serves setup alone. The
early view (``dcmp_chan_ff_early.lib``) is a copy of it in which each
clock-to-output delay table is moved by the output's earliest less its
latest arrival from that clock edge. Both arrivals are timed as the writer
times them, from registers only and with neither derate nor port load.
Both files come from a copy of the SDC without ``set_driving_cell`` and
``set_load``, because the writer counts the input driver and the output
load into every arc. With the 10 fF load left in, the partition's arcs at
FF were about 25 ps late at the top's loads of 1 to 3 fF (run top-31). The
top's sessions read the late view with ``read_liberty -max`` and the early
view with ``-min`` at each corner (``flow/common.tcl``), so a hold path from
a partition starts on the partition's shortest path and takes the top SDC's
early derate as flat timing does. The input checks and the clock pin's arcs
are the same in both files. A view with an arc from an input to an output
has no early figure, and the session stops on it.

You can build into another folder with ``BUILD=build/NAME``. The ``signoff``
target then reads copies of ``signoff/*.toml`` whose build paths point into
that folder, and writes its runs to ``BUILD/signoff`` unless you give
``SIGNOFF_OUT``.

Clock tree
----------

The tree follows the Clock plan of the specification. Before the tree is
built, the SRAM clock pins (``wclk`` and ``rclk`` of the landing macros,
``clk`` of the metadata macros) are disconnected, because the tree builder
would otherwise put them on a macro tree of their own that is clocked about
150 ps before the registers. After the tree, each pin is connected to the
nearest leaf net of its own clock's register tree.

Leaf clusters of the partition's tree are at most 30 um across
(``clock_tree_options``). With the tool's default a ch_clk leaf of run
chan-11 drove 63 fF, and its pins' slew reached 62.8 ps at TT, over the
60 ps limit. At the top a leaf holds at most 16 clock pins within 20 um.

The top's gated registers that serve one partition are placed as blocks
beside it before global placement (``register_groups`` in the top's
settings). Each held line of the response merge (527 registers under one
clock gate) fills 36 rows by 30.24 um over the partition's line pins, and
the partition's command and skid registers with their two gates fill 20
rows by 16.2 um above it, over the command pins. The cells are ordered by
the partition pin that feeds them and set fixed while the placer spreads the
rest. Each gated tree is then built inside its block: in run top-13 the
placer had stretched the held lines along the band, and a gated tree spanned
up to 127 um.

The band between the partition row and the metadata macros is held to 35%
density during global placement (``band_density``), by a partial placement
blockage that the stage finds by query and removes after it. Every
partition's line wires run through the band, and without the blockage the
placer put the response merge's 4:1 line select there too, beside the held
groups that feed its data inputs. Run top-18
then had 46% of the band's middle in cells at 12.2 signal pins a um2, and
its detailed route stalled at about 12,000 violations, four fifths of them
in the band, although its global route had no overflow. With the blockage
the line select stands in the open core above, and run top-20 routed clean
in twelve iterations (record ``top_route_band.rst``).

At the top, the cells of the root clock muxes are placed beside their ports
ahead of global placement and held FIRM from then on (``clock_mux_cells``),
because the tree builder moves a gate that is only PLACED toward its
registers. In a trial tree it took the cfg_clk mux 170 um west, and
scan_clk, which enters that mux through its AND2 at the port, then reached
the cfg_clk registers 103.9 ps later than cfg_clk did at SS (trial
top-29a). Before the muxes were held, the tree stage moved the gate that
each clock port drives back beside its port once the tree was built
(``clock_gates_at_port``, now empty at both levels). The placer had put the
core_clk mux 80 um below its port, and the tree builder moved it 80 um
further west, so that the port's wire took 86 ps and the branch to the
partitions reached 334 ps in the first tree of run top-9; beside the port,
281 ps.

The mean register arrival is then brought to its target at the slow corner
by buffers in series at the root (``clkpad_*`` cells). Each buffer is put
between the root net and the previous one, and padding stops at the buffer
count that leaves the mean closest to the target. When that is still more
than the tolerance (15 ps) away, the newest pad is made a faster cell
(``clock_trim_cell``), or a fast pad is added. The gates listed in
``clock_gate_targets`` (the response head and second entry, the command
registers) are padded the same way at their clock input until their
registers reach the register mean. At the top the pads stand
beside the tree's root buffer (``clock_pad_at_load``), so that the mux drives
the long wire and each pad a short one; beside the mux, one BUFx4 pad took
88 ps. In the partition the ch_clk pads stand on the port's net, ahead of the
ch_clk mux's functional input, so that mode shift does not pass them (see
below). The targets are in the level's settings:

========= ========= ==================================== ==============
level     clock     measured at                          target at SS
========= ========= ==================================== ==============
dcmp_chan core_clk  partition registers                  270 ps
dcmp_chan ch_clk    partition registers, below the mux    240 ps
dcmp_top  core_clk  top registers                        540 ps
dcmp_top  cfg_clk   CSR registers                        540 ps
dcmp_top  core_clk  each partition's ``core_clk`` pin    270 ps
========= ========= ==================================== ==============

At the top, the partitions' ``core_clk`` pins are taken off the net before
the tree as well. Afterwards they are fed from the root through a branch of
their own (``clkblock_*`` cells): a buffer beside the root clock mux that
drives the wire south, a trunk buffer between the partitions, one buffer for
each neighbouring pair of pins, and a repeater every 200 um from the root to
the trunk. Without the buffer at the root, the mux drove that wire and the
register tree's root together at 135 ps of slew, and the pins stood at
281.6 ps before padding in run top-13. The branch is padded twice, before
and after the register pads: those pads take the long wire to the tree's
root off the mux, and in run top-15 the branch, padded at 258.9 ps, then
stood at 196.5 ps. A metadata macro clock pin farther than 20 um from its
leaf driver gets a buffer of its own beside it. The leaves are listed
before any macro is joined, since a macro hung on another macro's buffer
starts a chain (run top-6 clocked a tag macro through six such buffers at
1,354 ps).

In the partition, the ch_clk mux's shift input (the core_clk pin, through
``u_ch_clk_mux``) is taken off the core_clk net before the tree and joined
again once both trees are padded, through a buffer beside the port. Joined
straight to the port net, its wire slowed every core_clk register by 40 ps
(run chan-8). Left on, the tree builder
balanced it as a gate of core_clk and put twelve delay buffers ahead of it,
so that ch_clk registers were clocked at 690 ps in shift (run chan-7). The
joining buffer is a BUFx12: a BUFx4 took 52 ps into the 93 um wire to the
mux in run chan-11.

In run chan-11 the ch_clk pads sat between the mux and its tree, so both
modes passed them. The shift path (the buffer, its wire and the mux's test
gate) takes about 130 ps to the mux output, against the 30 ps that the plan
assumed, and in shift the ch_clk registers were clocked about 100 ps after
the core_clk ones: 153 hold misses in shift and two removal misses at
sign-off. The pads now stand ahead of the mux on the functional input only.
After the tree of run chan-12 the ch_clk registers are clocked at 268 ps in
shift against a scan_clk mean of 275 ps, and the removal check of the
ch_clk reset synchronizer and the hold check from ``scan_in[3]`` that
failed by 89 and 70 ps pass by 77 and 71 ps on placement estimates.

Clock nets are routed on M5 and M6 in the partition and on M4 to M7 at the
top, and are estimated with the M5 resistance before routing. The top takes
M4 as well because its only other horizontal clock layer, M6, is filled by
the partitions' line wires in the band: with M5 to M7, global routing of run
top-10 sent small clock nets there on long detours (a 14-pin leaf over
28 um took 113 ps at FF), and hold repair after global routing faced 3,142
endpoints. The tree uses LVT buffers (BUFx12, BUFx8 and BUFx4).

After the tree, the SDC is read again with ``clock_tree_built`` set, so that
the port delays count from the measured mean. The scan enable is then freed
from its case analysis, because ``repair_design`` leaves a net under case
analysis unbuffered and ``scan_en`` reaches every scan flop. Setup is then repaired with a
margin of 20 ps in the partition and 5 ps at the top, and hold with a
margin of 12 ps in the partition and 8 ps at the top. With 5 ps the
partition left global route at +5.5 ps and signed off at +0.5 ps at SS
(runs chan-18 and chan-19), and with 20 ps at +19.7 ps and +23.6 ps (run
chan-20). The partition keeps the larger hold margin because hold inside a
block reads 4 to 6 ps worse in flat timing than alone. When hold repair runs
out of buffers (RSZ-0060), the stage prints the message and still writes its
database, so that the misses can be read.

Ports
~~~~~

In the partition, the tree stage gives every input port that still meets
logic directly a BUFx4 beside it. The scan stitcher joins scan inputs
straight to flops, and synthesis leaves the reset pins on their
synchronizers, so these would otherwise have none.

At the top, the place stage buffers the ports before its first repair
(``placement_port_buffers``). An output that a partition drives gets a BUFx4
outside the partition. For a pin on the partition's north or south edge
the buffer stands just beyond that edge. For a pin on a side edge, which
faces a channel without rows, it stands at the corner of that edge nearer
the port's height, so a partition's scan outputs, whose ports are on the
west edge above the partitions, leave from the north-west or north-east
corner. The pin's edge is taken as the outline edge nearest the pin's
centre, because a side pin's centre lies 0.042 um inside the outline.
Every other port that meets logic gets a buffer beside the port. That
includes scan_clk, which is no clock in the functional SDC that the flow
reads, so its buffer feeds the scan inputs of both root clock muxes and
adds one stage to every clock path in shift.
``repair_design`` leaves alone a net that a port or a partition's pin
drives, and checks slew at cell pins only, so without these buffers the
scan wires between the west pins and the far partitions stay unrepaired.
The stage also repeats every wire over 100 um (``max_wire_length``) and
legalizes the repeaters before setup repair.

At the top, the ch_clk ports (``mcn_rd_*`` and the scan bits 3, 7, 11 and
15) stay out of hold repair in the flow sessions. The top has no ch_clk
register of its own, and sign-off leaves hardened partitions out when it
finds a clock's mean arrival, so these ports count their budgets from the
pin edge, while the controller is clocked 600 ps after it. The read data
then have 90 ps at the top's pins for the partitions' setup, hold and
uncertainty, and the ch_clk scan outputs 152 ps for that and the wire to the
west edge. Repair would only add buffers that break setup. Flat timing, which
sees the partitions' registers, checks these paths.

Output hold is repaired like any other hold check. The outside clocks of the
SDC scale with the corner (see the constraints document, Outside clocks at
each corner), so the outputs no longer ask for hold delay at FF that the
outside logic does not need.

Routing
-------

Global routing holds back a fifth of every signal layer (a layer adjustment
of 0.20; M2 to M7 at the top, M2 to M6 in the partition) and fails on
overflow. With a quarter, the partition overflowed in a few gcells beside
its south pins (run chan-10), and the top's trial route of run top-10 ended
with 687 overflows against 319 (records ``top_congestion.rst``). Repair after global routing works on the
routed wires and reroutes only the nets that it changed. It keeps a margin
of 10% on slew and capacitance, since detailed routing adds to the global
route's estimate: without it, 34 pins of run chan-11 were over the 320 ps
slew limit at sign-off.

At the top the clock nets are routed first (``flow/clock_first.tcl``). The
router's congestion passes rip up and reroute clock nets like any other,
and in the band over the partitions, where the line wires fill the
horizontal layers, they came out on long detours. In run top-17 a 31 um net
of one command register tree went 49 um north over the metadata macros and
back, and the registers spread from 544.8 to 753.7 ps (late, SS) on
global-route wires against 529 to 610 ps on the tree stage's estimates.
Hold repair then faced 3,381 endpoints and did not converge. The stage
therefore routes the clock nets alone on an empty grid, takes one track off
every gcell edge that a clock wire runs along, routes the other nets
(including any clock net that the first pass left without a route) in what
is left, and loads both route sets, so that the incremental routes and
parasitics that follow see every net. It fails if any net of two or more
pins has no route. On the same tree database, run top-18 read the
registers at 515.4 to 587.6 ps (mean 542.0 ps) and the partition pins at
268.6 ps before any trim, with no overflow.

After global routing at the top, the register pads and then each partition
branch are trimmed again on the routed wires (``flow/branch_pad.tcl``), one
change at a time, each rerouted incrementally. A late chain has its pads
made the faster trim cell and then taken out, and a late branch without pads
has its buffers made BUFx16f. An early chain gets a pad ahead of its head.
The registers are brought to within the tolerance of 540 ps, and the
partition pins to the register mean less the partition's planned 270 ps. On
global-route wires run top-10's registers came 69 ps later than on the tree
stage's estimate (612 ps at SS) and its branch 55 ps earlier (227 ps), which
left about 4,000 hold misses on the line data. In run top-13 both came
later, the branch from 281.6 to 317.7 ps with no pad to take away.

At the top, before global routing, each partition pin on a partition's west
or east edge that shares its net with another partition's pin gets a BUFx4
of its own (``flow/split_block_nets.tcl``), placed in the band just above
the partition beside that edge. A partition blocks M1 to M6 over its whole
outline, and the Steiner trees of such nets (``test_mode`` and the buffered
``core_rst_n``) ran straight across the partitions between their west pins.
In trial global routes of runs top-9 and top-10 (three congestion
iterations) these two nets held about 765 of the overflowing gcells; with
the buffers, the trial on run top-10's tree ended with none over the
partitions and a total overflow of 687, against 1,412. Judge a run at this stage: detailed routing is worth
starting only without overflow and with setup within a few tens of ps.

Detailed routing runs up to 64 iterations. ASAP7 has no antenna rules, so
the antenna repair loop normally does nothing. Each antenna check still
takes minutes on a partition, and a check with a report file runs on one
thread (18 minutes in run chan-7), so the stage asks for the count alone.

ECO
---

The ECO runs in five sessions on the routed database, each with one mode
and one corner loaded, so that the SDC places the outside clocks exactly
for that corner (see Ports). The top has a sixth, for hold into the
registers that a partition output feeds, and ends in three more that change
no wire.

The first session writes ``eco_clock.odb``. In the partition it is
``flow/eco_clock.tcl``, which repairs clock-pin slew. It extracts the
routed wires, finds each clock leaf whose register pins see more than 55 ps
at SS (``clock_leaf_split``), groups the leaf's sinks from west to east into
clusters at most 30 um across (width plus height), and gives every group but
the one nearest the driver a copy of the leaf buffer at its centre, fed from
the driver's input net. In run top-10 the gated clocks of u_rsp_merge and
u_dispatch reached registers up to 90 um apart from one leaf buffer, and 45
clock pins saw up to 195.5 ps at TT against the limit of 60 ps. The new and
changed nets are routed globally in the same session.

At the top the first session is ``flow/eco_tree.tcl``, which brings the
clock tree to its plan on the routed wires, where the tree stage could only
estimate them. On the detailed route of run top-20 every clock came 20 to
30 ps earlier than the global route had shown, so the partitions' core_clk
pins stood at 240.3 to 245.2 ps at SS against 270 +- 15 ps, and flat timing
found the held lines' hold missed by up to 38.0 ps at SS and 19.0 ps at FF
(launch in the partitions' ``u_line_out``, capture in
``u_rsp_merge/gen_held[].data_q`` behind an ICGx1 gate). The session
extracts the routed wires and then:

* adds clock pads (``clock_pad_cell``) ahead of the partition trunk until the
  partitions' pins reach ``branch_goal_ps``, read as the late arrival at
  SS. The plan of 270 +- 15 ps is nominal, the mean of the early and late
  arrivals, which lies about 16 ps under the late one there, so the goal
  of 290 ps stands for about 272 ps nominal. In flat timing on sign-off's
  extraction one pad took the pins from 240.3 to 245.2 ps (run top-20) to
  266.9 to 272.4 ps nominal (run top-21);
* makes the held lines' gates ICGx2 (LVT), which moved their registers 22
  to 28 ps earlier at SS in the session of run top-21;
* makes the BUFx8 stage above each register of the ungated register tree
  that is later than 590 ps at SS a BUFx12 (the cap is 600 ps);
* moves the driver of each clock leaf whose register pins read more than
  60 ps at SS 0.3 of the way towards its loads' centre, where that centre
  lies more than 20 um away. The global router keeps the clock layers (M4
  to M7) for clock nets that drive no register and routes leaves on the
  signal layers: in run top-22 the command registers' leaves of
  u_dispatch/gen_command[3] and [2] ran up to 67 um on M2 from drivers
  east of their registers, and 10 pins read up to 74.2 ps at TT (limit
  60 ps);
* gives each single-load signal net whose load reads more than 290 ps at SS,
  or stands more than 120 um from its driver, a BUFx12f repeater on an L
  from driver to load, halfway along or at the nearest point tried outside
  the partitions. In run top-22 the scan_out[9] route read 363.2 ps at SS at
  the end of 136 um of wire up the channel between partitions 0 and 1
  (limit 320 ps), and five more such wires 305.3 to 318.7 ps; the same wire
  had read under 290 ps on the route stage's wires, so length counts as
  well as slew;
* makes the driver of a long wire that crosses a partition from edge to
  edge, where no point tried lies outside the partitions, a BUFx16f
  (SLVT). In run top-23 the route from the south edge over partition 0 to
  scan_out[0] read 334.3 ps at SS at the end of 136 um; with the stronger
  driver the worst data pin read 303.4 ps (run top-24);
* makes the driver of each clock-gate enable that reads more than 60 ps of
  slew and less than 60 ps of setup slack at SS the strongest cell of its
  family and flavor up to drive 4. A gate is clocked about 240 ps ahead of
  its registers, so its enable has that much less of the cycle, and the
  gate's setup time grows with the enable's slew. In run top-24 the path
  from rsp_ready into ``u_rsp_merge/u_second_gate``'s enable, through an
  AND3x1 that drove 9.8 fF at 113 ps of slew, missed setup at SS by 0.9 ps
  (36.7 ps of slack with an AND3x4 in run top-25, where 12 drivers were made
  stronger);
* routes the changed nets globally and times them there. Each register
  clock pin that still reads more than 65 ps at SS then gets a BUFx4 (LVT)
  beside it, fed from its leaf, so that the long branch ends in the
  buffer's input and the register sees a short wire, one stage later.
  Sign-off's limit is 60 ps at TT, where a pin at the end of a long leaf
  wire reads about 0.9 of its slew at SS;
* repairs slew at a margin of 20% (case analysis lifted) and setup at 20 ps, wider than the
  last session's 10% and 5 ps, since the last session's detailed route of
  run top-20 left three data pins up to 365.4 ps of slew and setup at
  -9.0 ps.

It does not split or resize clock leaves, and moves them only part of the
way. Split, the leaves of run top-20 came up to 100 ps later at FF on their
global route, and the functional FF session found 1,969 hold misses and
added 2,698 hold buffers; in trials on the same route, a BUFx12 in place of
a BUFx8 leaf of gen_command[2] got a new global route through the band
(104.8 ps of slew and 626.2 ps of latency at SS there, against 82.3 and
about 580 ps), and a leaf moved to the middle of its registers lengthened
its parent's net by 55 ps (record ``top_eco_tree.rst``). In trials on run
top-22's route, read on the global route at SS (record
``top_eco_boundary.rst``), a buffer at the far loads' centre took their
slew to 20.2 to 25.4 ps but their latency 23.3 to 44.0 ps later (632.9 ps
against the 600 ps cap), the driver moved all the way 26.9 to 35.1 ps
later, half the way up to 11.5 ps later, and 0.3 of the way 2.1 to 8.2 ps
earlier with 55.0 to 58.4 ps of slew.

The next three (``flow/eco_hold.tcl``) repair hold alone: in mode shift
at SS (``eco_shift_ss.odb``), in shift at FF (``eco_shift_ff.odb``) and in
func at FF (``eco_func_ff.odb``), each on the last one's result. In shift
every clock pin carries scan_clk, so the crossings between the core_clk,
ch_clk and cfg_clk registers become paths of one clock with a hold check,
which the functional SDC leaves without one and which no earlier stage
repairs. Each mode needs a session of its own, since the sign-off SDC
helpers refuse a second mode's port delays in one session.

At the top a session of its own follows (``flow/eco_boundary.tcl``,
``eco_boundary.odb``), in func at FF. It finds the 2,108 top registers whose
D pin a partition output reaches through buffers and inverters, leaves the
output ports out (the ch_clk ports are timed from the pin edge, and flat
timing checks them) and repairs hold at a margin of 14 ps, again on the new
cells' global route. On a partition's late view alone, such a hold path
starts on the partition's longest path and the top's early derate (x0.95)
scales that arc, so the view reads 0.95 of the spread between the
partition's longest and shortest path late. In run top-22 the held line
``u_rsp_merge/gen_held[3].data_q[140]`` met hold at FF by 17.7 ps on the
view and missed it by 8.6 ps in flat timing. The partition's arc read
209.1 ps against 182.5 ps through its registers, which are 0.95 of 220.1 ps
and 192.1 ps, so the whole difference is the derated spread of 28.0 ps. The
early views give the shortest path, which the SDC's early derate scales as
flat timing scales the partition's cells and nets, so the session adds no
derate of its own. The margin of 14 ps was set on runs in which this
session derated the late arcs by a further 0.95/1.05, which left 6.7 ps of
that spread (189.2 ps against 182.5 ps): at the level's 8 ps, flat timing of run top-23 read
-0.3 ps at FF on one held line register, and at 14 ps it read +1.6 ps (run
top-24). Flat timing of run top-33, the first top built on early views
written without the port load, reads +8.7 ps at FF into the held lines,
and the margin is kept. In its first form a hold uncertainty of 24 ps more on
the registers' clock pins asked for 2,547 hold buffers, at the scan inputs
of the held lines as well.

The last session (``flow/eco.tcl``, ``eco.odb``) reads the functional SDC
at SS. It gives every port that meets logic a buffer of its own where the
level names a cell for it (``port_buffer_cell``, the top only;
``flow/port_buffers.tcl``), repairs
slew and capacitance with the SDC's case analysis lifted, since a port held
constant in both modes, such as test_mode, is otherwise left out of repair,
then repairs setup with the level's ``eco_setup_margin`` (25 ps at the
partition) and hold with its hold margin. It then routes the level in
detail.

At the top three more sessions follow (``flow/eco_vt.tcl``), and the
finish builds on their ``eco_vt.odb`` (``TOP_ROUTED=eco`` leaves them out). The detailed route moves a few paths by some ps after the last
repair (setup -9.0 ps in run top-20, -5.3 ps in runs top-21 and top-22).
ASAP7's threshold-voltage flavors of a cell share its outline and pins, so
a cell swapped for its SLVT twin keeps every wire and these sessions change
no route. With SS and FF loaded on the extracted wires, the func session
lists swaps for the cells of each path within 5 ps of setup at SS (launch
register included; clock gates and paths to output ports left out) and the
driver of each pin over the slew limit, and puts back a swap after which a
pin of the cell has less than 5 ps of hold, or 20 ps within four stages of
an input port: the SDC places the outside clock for the worst corner only in
a two-corner session, and a trial swap on rsp_ready's path, at +5 ps there,
read -7.4 ps of hold in shift at FF in sign-off. The shift session makes the
listed swaps again and puts back each that misses the same margins in
shift. The apply session makes the kept swaps on ``eco.odb`` and writes
``eco_vt.odb`` with no extraction, since an extraction drops the detailed
router's patches from the database: the release run's first finish, on a
database written after one, failed DRC and LVS. On run top-21's ECO
database the sessions kept 36 of 39 swaps, and sign-off met setup in func
and hold in shift at every corner (run top-21v) and passed DRC, LVS and
routing (run top-21w; records ``top_eco_tree.rst`` and ``release.rst``).

The top's ECO ends in a hold fix on the routed database
(``flow/eco_fix.tcl``, ``eco_fix.odb``), from which the finish builds
(``TOP_ROUTED=eco_vt`` leaves it out). Two sessions, one a mode, load FF
alone, extract the wires of ``eco_vt.odb`` and list every register D or SI
pin under the level's 8 ps of hold. They read the clock gates' Liberty from
run-time copies without the condition ``(ENA) + (!ENA * SE)`` on the clock
arc, as sign-off does. With that condition and scan_en held at 1, OpenSTA
passes no clock through an ICG in shift, so the registers behind the gates
are untimed in the earlier shift sessions and drop out of the mean clock
arrival at which the SDC places the outside clock. In run top-25 those
sessions read the path from rsp_ready to ``u_rsp_merge/rsp_valid`` at
+5.6 ps of hold in shift at FF, and sign-off at -2.7 ps (outside clock at
444.9 against 436.6 ps). A third session, at SS in func, keeps the pins
with at least 40 ps of setup slack for each buffer that they need. The last
puts that many BUFx2 (RVT, about 10 ps each at FF) ahead of each kept pin,
legalizes them with every other cell held, routes their nets globally and
in detail among the other wires, and writes its database without an
extraction. A detailed route that stops on a pin without an access point
(DRT-1231) gets the net of every pin that the stop names unrouted and runs
again, up to four attempts in all; a stop that names only nets already
unrouted ends the stage. The pins are read from the router's messages,
which the session captures for each attempt and prints when it ends, since
the error that ``detailed_route`` raises holds only the code.
In run top-26 it listed 20 pins in shift and none in func, and added 21
buffers, which routed clean in one detailed route. In run top-31 it
listed six scan inputs in shift; the first attempt stopped on two pins of
unchanged nets, and the second ended after 64 iterations with 326 markers
of the router's own spacing checks on M1 and M2, each between a clock net
that carries the tree's non-default rule and a rail or a neighbouring pin.
In run top-33 it listed four pins of ``u_rsp_merge/second_data`` in each
mode; the first attempt stopped on one pin of an unchanged net, and the
second ended with the same 326 markers.
The stage does not stop on router markers; sign-off's deck, which judges
the GDS, found no violation there.

Timing in the sessions
~~~~~~~~~~~~~~~~~~~~~~

Every session after the first times the design in the same way
(``flow/eco_nets.tcl``):

1. It loads the database's guides as the global route
   (``load_global_route``), before any edit.
2. The nets that the earlier sessions changed lose their old wires, which
   no longer reach their pins. The other nets are extracted with the
   platform's rules, every net is estimated from its global route
   (``estimate_parasitics -global_routing``), and the SPEF of the extracted
   nets is then read over that estimate (``time_on_global_route``). The
   changed nets are timed on their global route, the rest on their wires.
3. It repairs. Since the parasitics come from the global route, each net
   that a repair changes is routed again globally and estimated from its
   new route.
4. It legalizes the new and resized cells with every other cell held in
   place (``LOCKED``) and routes the nets of the moved cells again inside
   ``global_route -start_incremental`` and ``-end_incremental``
   (``place_changed_cells``).
5. It times the design again as in step 2, with this session's changes
   added, repairs again with the same margins and legalizes again.

Each session lists the nets whose pins it changed or moved in
``STAGE.nets``, on top of the list of the session before. The global router
reroutes a net only when its pins change after the guides are loaded, so a
session must route its own changes before it writes its database. A net
whose pins share one routing cell gets no guide from the incremental
router, so each such net gets a guide over its pins on M1 to M5 with 1 um
around them (``guide_unguided_nets``) before the guides are loaded and
before the detailed route. Without it, 2,761 nets of run top-12's second
attempt stayed unrouted, and the guides fail to load.

Before these scripts, the sessions timed the nets that they or the earlier
sessions changed without wire (EST-0027, wire load models), and
``repair_design`` in a routed session sized on placement estimates. In run
chan-18 a BUFx10 with 101 loads in u_line_out read 135 ps there, 295 ps on
the extracted wires and 336 ps in sign-off. In run chan-19 the hold
sessions repaired scan_out[3] to 12 ps at FF, and sign-off read -0.5 ps
after the new route. Run chan-20e took the same routed database through
these scripts and passed every slack item in sign-off, with setup at
+31.5 ps at SS and hold at +3.2 ps at worst (run record of runs chan-20e
and chan-20).

The FF sessions split a net whose loads see more than ``slew_split_ps``
(270 ps at the partition): its farther half of loads moves to a BUFx12f at
their centre. Neither ``repair_design`` nor upsizing the driver of the
u_line_out net above (300 to 297 ps at BUFx12f) mended it, since the wire
sets the slew. Note that ``insert_buffer`` stops on a floating point
exception in a session whose parasitics come from the global route until
the detailed placer has run once, so the session legalizes once with every
cell held before it splits.

Detailed route
~~~~~~~~~~~~~~

The routing of the last session depends on the level's ``eco_route``:

- With ``incremental`` (both levels), every signal wire is destroyed and
  the level routed in detail along the guides, which are those of the
  route stage for unchanged nets and those of the sessions' global routes
  for changed ones. A full new global route (run top-11) moved the top's
  clock wires: its latest register went from 651.4 to 736.7 ps at SS, and
  setup fell from -76.8 to -196.2 ps inside the top, since every repair had
  been made on the old wires. At the partition the full new route moved
  output hold on scan_out[3] at FF by 11 ps (run chan-19). A detailed route
  of the listed nets alone among the old wires (run top-12's first attempt)
  reached 2.6 million violations in its first pass and was stopped.
- Without it, every signal wire is destroyed and the whole level routed
  again, globally and in detail, with the same antenna rounds as the route
  stage.

OpenROAD reads a stage's main script as it runs it, so a stage script must
not change on disk while a session runs it (run chan-15 stopped so). Runs
by hand therefore use a checkout of their own.

Fill and GDS
------------

Fill uses the ``FILLER`` and ``FILLERxp5`` cells of every threshold voltage
in the level, because each implant needs fillers of its own. Decap cells
placed after routing can break spacing to the wires, so none are placed.
The final database and the DEF are written before extraction, which drops
the router's patches.

The GDS is streamed by KLayout with ORFS's ``def2stream.py`` and a run-time
copy of the platform's ``asap7.lyt`` in the level's build folder, since the
LEF paths of a ``.lyt`` count from the DEF's folder. The fakeram and
fakeregfile macros have no layout and stay empty cells
(``GDS_ALLOW_EMPTY='fake.*'``). At the top, the partition's ``final.gds`` is
merged in.

Hand-off
--------

``make views BUILD=... RUN_CHAN=chan-N RUN_TOP=top-N`` writes, for each
level, the GDS as built, an abstract LEF and late and early Liberty views
for func and shift at SS, TT and FF (each pair in a session of its own) from
the final database, the netlist (``final.v``), one SPEF (ASAP7 has one set of
extraction rules), and both SDCs with ``constraints/outside_clock.tcl``
into ``BUILD/handoff``, with the skew schedule that ``own-clock`` wrote. A
missing input, the schedule included, stops the target. It reads the run's
files as they stand and never starts a flow stage.
``scripts/check_handoff.py`` then compares the schedule's pins with the
netlists' clock pins, the netlists' ports with the LEFs, the partition's
views with those the top read, each early view with its late view and the
partition cell inside the top's GDS with the partition's GDS, and
``scripts/check_views.tcl`` times the top from its own LEF and Liberty with
the partition's views in a fresh session for each mode and corner, hold on
the early views. ``scripts/manifest.py`` writes ``MANIFEST`` last,
naming each file with its size, checksum, run and commit.
