Clock pins at the north edge (trials top-29a and top-29b)
=========================================================

The clock schedule's first look at mode shift, on run top-28's global
route, found every core_clk pin 276.2 ps later in shift than in func: the
``scan_clk`` pin stood on the west edge, and its wire to the core_clk mux at
the middle of the north edge took two repeaters and the mux's own AND2,
which the placer had left 93 um from the rest of the mux (record
``repair_run.rst``). The three clock pins now stand side by side at the
middle of the north edge, and the cells of both root clock muxes are held
beside their ports from global placement on (design review row F5,
``doc/floorplan.rst``).

Both trials are top runs from floorplan to global route, built outside
``make`` with the flow's own stage scripts, on partition views written with
estimated parasitics from the tree stage of the partition's rebuild (run
chan-23 at commit 5b7dbc0). Their figures are estimates and no trial is a
run of record. The clock schedule was read with ``make own-clock
OWN_PARASITICS=estimate`` on the trial's global-route database and the
partition's global-route database.

Trial top-29a
-------------

The pins were moved and the mux cells held FIRM beside their ports during
global placement only. The tree builder then moved the cfg_clk mux from its
port 170 um west toward the CSR registers and repeated both of its clock
inputs on separate routes, and the schedule read, pin by pin, shift against
func:

========================== ======= ============== ==============
clock pins                 count   SS (ps)        FF (ps)
========================== ======= ============== ==============
core_clk, top and chan     28,995  +20.3          +11.2
cfg_clk                    81      +103.9         +42.6
ch_clk, in the partitions  1,116   +291.7 to 293.3 +191.5 to 192.9
========================== ======= ============== ==============

The core_clk pins now lose only the mux's AND2 in shift, against 276.2 ps
before. The ch_clk pins are later in shift by design, since the
partition's ch_clk mux then takes the partition's core_clk pin. A trial
tree run on the placed database showed that the tree builder moves a
PLACED gate that drives a clock net and leaves a FIRM one where it stands,
so the muxes are now held FIRM from global placement to the end.

Trial top-29b
-------------

Holding the muxes FIRM from the floorplan instead changed the rows that the
tap insertion cut at the data macros, and a first trial failed its
legalization after global placement: 19 buffers of the data macros' top
write-data pins found no site within the legalizer's default reach. The
muxes are therefore held from global placement on, and the legalizer after
global placement reaches 100 um across and 30 um up
(``place_max_displacement``).
