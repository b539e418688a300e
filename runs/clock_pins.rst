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

========================== ======= ================ ================
clock pins                 count   SS (ps)          FF (ps)
========================== ======= ================ ================
core_clk, top and chan     28,995  +20.3            +11.2
cfg_clk                    81      +103.9           +42.6
ch_clk, in the partitions  1,116   +291.7 to 293.3  +191.5 to 192.9
========================== ======= ================ ================

The core_clk pins now lose only the mux's AND2 in shift, against 276.2 ps
before. The ch_clk pins are later in shift by design, since the
partition's ch_clk mux then takes the partition's core_clk pin. A trial
tree run on the placed database showed that the tree builder moves a
PLACED gate that drives a clock net and leaves a FIRM one where it stands,
so the muxes are now held FIRM from global placement to the end.

Trial top-29b
-------------

Holding the muxes FIRM from the floorplan instead changed the rows that the
tap insertion cut at the data macros, and that first attempt failed its
legalization after global placement: 19 buffers of the data macros' top
write-data pins found no site within the legalizer's default reach. Trial
top-29b holds the muxes from global placement on, with the legalizer after
global placement reaching 100 um across and 30 um up
(``place_max_displacement``), and the tree stage no longer moves any gate
(commit ed34dd8). The flow's own figures:

.. code-block:: text

   place: 3 cells of u_core_clock_mux/* beside port core_clk
   place: 3 cells of u_cfg_clock_mux/* beside port cfg_clk
   cts: cfg_clk ss 81 pins, mean 541.3 ps, min 538.4, max 544.7
   cts: core_clk ss 7979 pins, mean 535.7 ps, min 503.3, max 578.9
   grt: worst slack max -46.5
   grt: worst slack min 7.9

The tree stage met setup (+7.3 ps) and hold (+7.8 ps) at SS and FF. The
clock schedule, pin by pin, shift against func:

========================== ======= ================ ================
clock pins                 count   SS (ps)          FF (ps)
========================== ======= ================ ================
core_clk, top and chan     28,995  +19.8            +11.0
cfg_clk                    81      +18.9            +10.6
ch_clk, in the partitions  1,116   +287.6 to 289.2  +189.5 to 191.0
========================== ======= ================ ================

.. code-block:: text

   schedule: FAIL  func ss: core_clk skew 129.3 ps over 28995 pins, limit 100
   schedule: FAIL  shift ss: latest clock pin 687.9 ps (u_chan0/u_landing/g_macro[3].u_sram/u_macro/rclk), limit 600
   schedule: FAIL  shift ss: scan_clk skew 129.2 ps over 30192 pins, limit 80
   schedule: FAIL  shift ff: scan_clk skew 108.1 ps over 30192 pins, limit 80

Every core_clk and cfg_clk pin is now later in shift than in func by the
mux's AND2 alone, and the scan_clk skew equals the flat core_clk skew of
the same estimate (129.3 ps at SS, 108.1 ps at FF). On these estimates the
func figures also miss (latest pin 668.2 ps at SS), as they did on run
top-28's global route (664.7 ps), ahead of the ECO's tree session, which
brought run top-27 to 592.4 ps and a flat core_clk skew of 93.4 ps on its
routed wires. The shift figures of the routed top are therefore expected
near 612 ps and 93 ps (estimate from run top-27 plus the AND2), still over
600 ps and 80 ps. Meeting them needs the tree itself tightened: about 20 ps
off the latest register, and the flat skew below 80 ps. Neither was tried
in this session.

What was not run
----------------

Neither trial was routed, and no figure above is a sign-off figure. The
top of record with these changes (run top-29) was started by ``make
signoff`` at commit ed34dd8 on the rebuilt partition and had not passed
its tree stage when this was written.
