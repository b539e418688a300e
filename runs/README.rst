Kyllini-DCMP runs
=================

Each row is one run of the flow at one level. Timing is at SS (0.63 V,
100 C) with the functional SDC, 5% OCV and the full uncertainty, on placed
wires with ideal clocks. Hold is the worst hold slack before any hold repair,
which follows the clock tree. Nothing is routed yet, so overflow and DRC are
not measured. Areas are OpenROAD's design area (cells and macros). Top-level
figures across the partition boundary rest on the partition's provisional
timing view and on typical-only macro models, so they are estimates.

======== ========= ========================= ========= ========== ========== ========== ======= ====== ============ ===========================
run      level     netlist                   stage     WNS (ps)   TNS (ps)   hold (ps)  overfl. DRC    area (um2)   record
======== ========= ========================= ========= ========== ========== ========== ======= ====== ============ ===========================
chan-1   dcmp_chan 34,605 cells              placed    not valid  not valid  not valid  n/a     n/a    5,691        ``chan_hier_link.rst``
chan-2   dcmp_chan 34,605 cells              placed    -85.0      -402.0     -94.0      n/a     n/a    5,707        ``chan_scan_order.rst``
chan-3   dcmp_chan 34,605 cells              placed    -32.4      -49.0      -93.2      n/a     n/a    5,707        ``chan_scan_order.rst``
chan-4   dcmp_chan 35,700 cells              placed    met        0          -93.1      n/a     n/a    5,836
chan-5   dcmp_chan 34,798 cells              placed    met        0          -93.5      n/a     n/a    5,755
chan-6   dcmp_chan 36,366 cells              placed    +33.3      0          -92.0      n/a     n/a    5,857        ``chan_ci_flow.rst``
top-1    dcmp_top  28,995 cells, chan-3      placed    -826.7     -522,175   -973.4     n/a     n/a    61,629       ``top_partition_views.rst``
top-2    dcmp_top  28,995 cells, chan-4      placed    -280.2     -524.3     -453.2     n/a     n/a    62,447       ``top_partition_views.rst``
top-3    dcmp_top  35,116 cells, chan-5      placed    -152.3     -317.9     -451.6     n/a     n/a    62,796       ``top_scan_ports.rst``
top-4    dcmp_top  34,921 cells, chan-6      placed    -140.0     -323.0     -444.3     n/a     n/a    63,749       ``top_scan_ports.rst``
chan-7   dcmp_chan chan-6                    GDS       -39.6      -166.1     -446.7     0       0      6,340        ``chan_route.rst``
top-5    dcmp_top  top-4, chan-6 views       tree      -266.5     -65,159    -415.6     n/a     n/a    63,989       ``top_clock_tree.rst``
top-6    dcmp_top  top-4, chan-7 views       tree      -464.2     -141,550   -436.8     n/a     n/a    64,727       ``top_clock_tree.rst``
chan-8   dcmp_chan chan-6 RTL, clock plan    grt       n/a        n/a        n/a        46      n/a    6,360        ``chan_clock_split.rst``
chan-9   dcmp_chan chan-8, two fixes         GDS       +17.2      0          -20.1      0       0      6,416        ``chan_clock_split.rst``
chan-10  dcmp_chan chan-9, SS hold lead      grt       +5.2       0          -231.0     29, 0   n/a    6,434        ``chan_clock_split.rst``
chan-11  dcmp_chan 36,410 cells              GDS       +11.3      0          -89.2      0       0      6,428        ``chan_signoff.rst``
top-7    dcmp_top  on chan-9 views           grt       -354.0     n/a        -269.1     3,931   n/a    64,683       ``top_congestion.rst``
top-8    dcmp_top  on chan-11 views          grt       -525.7     n/a        met        9,453   n/a    65,058       ``top_congestion.rst``
top-9    dcmp_top  band of 21.6 um           tree      n/a        n/a        n/a        1,282   n/a    n/a          ``top_congestion.rst``
chan-12  dcmp_chan chan-11 placement         GDS       +30.9      0          -29.4      0       0      6,312        ``chan_signoff.rst``
chan-13  dcmp_chan chan-11 placement         GDS       +14.8      0          -22.1      0       0      6,384        ``chan_signoff.rst``
top-10   dcmp_top  top-9 placement, chan-12  GDS       -520.5     -8,643     -174.2     0       0      65,469       ``top_route.rst``
chan-14  dcmp_chan chan-12, ECO               GDS       +31.8      0          -3.4       0       0      6,313        ``chan_signoff.rst``
chan-15  dcmp_chan chan-14, FF shift ECO      droute    n/a        n/a        n/a        0       n/a    n/a          ``chan_signoff.rst``
top-11   dcmp_top  top-10 routed, ECO        GDS       -655.7     -121,886   -177.9     0       n/a    65,571       ``top_route.rst``
chan-16  dcmp_chan chan-11 placement         GDS       -16.7      -16.7      +3.3       0       0      6,396        ``chan_signoff.rst``
chan-17  dcmp_chan chan-16 routed, ECO        GDS       +22.4      0          +2.4       0       0      6,398        ``chan_signoff.rst``
top-12   dcmp_top  top-10 routed, ECO        GDS       -817.0     -8,775     -173.9     0       n/a    65,691       ``top_route.rst``
chan-18  dcmp_chan new M5 pitch, chan-11 pl. GDS       +2.8       0          +0.8       0       0      6,350        ``chan_signoff.rst``
chan-19  dcmp_chan chan-18 routed, ECO       GDS       +0.5       0          -0.5       0       0      6,351        ``chan_signoff.rst``
top-13   dcmp_top  on chan-17 views          placed    -50.0      -53.2      -4.4       n/a     n/a    64,440       ``top_placement.rst``
top-13   dcmp_top  routed, chan-18 views     GDS       -287.6     -31,470    -139.1     0       0      65,519       ``top_route.rst``
chan-20e dcmp_chan chan-18 routed, new ECO   GDS       +31.5      0          +3.2       0       n/a    6,349        ``chan_eco.rst``
chan-20  dcmp_chan 36,410 cells, margin 20   GDS       +23.6      0          +3.3       0       0      6,330        ``chan_eco.rst``
top-16   dcmp_top  31,251 cells, chan-19     placed    0.0        0          -5.7       n/a     n/a    64,330       ``top_boundary.rst``
top-16   dcmp_top  31,251 cells, chan-19     grt       +3.6       0          -16.6      0       n/a    65,450       ``top_boundary.rst``
top-15   dcmp_top  register groups, chan-19  grt       -160.1     -16,924    -7.5       0       n/a    65,298       ``top_clock_groups.rst``
top-17   dcmp_top  held groups, chan-20      placed    0.0        0          -6.9       n/a     n/a    64,354       ``top_clock_groups.rst``
top-17   dcmp_top  held groups, chan-20      tree      +1.2       0          +8.0       n/a     n/a    64,866       ``top_clock_groups.rst``
top-17   dcmp_top  held groups, chan-20      grt (1)   -25.4      n/a        -80.6      0       n/a    n/a          ``top_clock_first.rst``
top-18   dcmp_top  top-17 tree, clock first  grt       -47.0      -47.0      +5.1       0       n/a    65,033       ``top_clock_first.rst``
top-19   dcmp_top  macro chain at the pin    grt       -25.1      -59.9      +6.9       0       n/a    65,055       ``top_clock_first.rst``
chan-20r dcmp_chan clean checkout, f79d52b   views     +23.6      0          +3.3       0       0      6,330        ``chan_rebuild.rst``
top-18   dcmp_top  top-17 tree, clock first  droute    n/a        n/a        n/a        0       11,701 n/a          ``top_route_band.rst``
top-20   dcmp_top  band at 35%, chan-20      grt       -56.6      -56.6      +8.0       0       n/a    64,986       ``top_route_band.rst``
top-20   dcmp_top  routed, no ECO            GDS       -45.9      -236.4     -159.0     0       0      64,986       ``top_route_band.rst``
top-20   dcmp_top  routed, ECO               GDS       -9.0       -34.2      -134.6     0       0      65,128       ``top_route_band.rst``
top-20t  dcmp_top  ECO trial, leaves resized GDS       -0.1       -0.1       -134.6     0       0      65,135       ``top_route_band.rst``
top-21   dcmp_top  top-20 routed, tree ECO   GDS       -5.3       -14.4      -134.6     0       0      65,158       ``top_eco_tree.rst``
top-21v  dcmp_top  top-21 ECO, VT sessions   GDS       +3.6       0          -134.6     0       n/a    65,158       ``top_eco_tree.rst``
top-21w  dcmp_top  top-21 ECO, VT swap lists GDS       +3.6       0          -134.6     0       0      65,158       ``release.rst``
chan-21  dcmp_chan release, clean checkout   GDS       +23.6      0          +4.2       0       0      6,330        ``release.rst``
top-22   dcmp_top  release, on chan-21       GDS       -5.3       -14.4      -134.6     0       0      65,158       ``release.rst``
top-23   dcmp_top  top-22 route, ECO cdd98d9 GDS       +4.3       0          -134.6     0       0      65,181       ``top_eco_boundary.rst``
top-24   dcmp_top  top-23, 2 trial changes   GDS       -0.9       -0.9       -134.6     0       0      65,316       ``top_eco_boundary.rst``
top-25   dcmp_top  top-22 route, ECO 9e0fd10 GDS       +5.1       0          -134.6     0       0      65,305       ``top_eco_boundary.rst``
top-26   dcmp_top  top-25 ECO, hold fix      GDS       +5.1       0          -134.6     0       0      65,306       ``top_eco_boundary.rst``
top-26r  dcmp_top  top-26 by make, cb472bd   GDS       +5.1       0          -134.6     0       0      65,306       ``make_signoff.rst``
chan-22  dcmp_chan clean checkout, cb472bd   GDS       +23.6      0          +4.2       0       0      6,330        ``make_signoff.rst``
top-27   dcmp_top  clean checkout, chan-22   GDS       +5.1       0          -134.6     0       0      65,306       ``make_signoff.rst``
chan-23  dcmp_chan repaired RTL, 8c014a4     GDS       +18.7      0          +3.4       0       0      6,401        ``repair_run.rst``
top-28   dcmp_top  repaired RTL, on chan-23  placed    0.0        0          -6.7       n/a     n/a    64,470       ``repair_run.rst``
top-28   dcmp_top  repaired RTL, on chan-23  tree      +5.9       0          +7.8       n/a     n/a    n/a          ``repair_run.rst``
top-28   dcmp_top  repaired RTL, on chan-23  grt       -72.8      -96.0      +8.0       0       n/a    65,052       ``repair_run.rst``
top-28   dcmp_top  repaired RTL, on chan-23  droute    n/a        n/a        n/a        0       0      n/a          ``repair_run.rst``
top-28   dcmp_top  repaired RTL, on chan-23  ECO, VT   -32.2      -32.2      n/a        0       0      n/a          ``repair_run.rst``
top-29a  dcmp_top  clock pins north, trial   grt       -58.1      n/a        +7.5       n/a     n/a    n/a          ``clock_pins.rst``
top-29b  dcmp_top  muxes held, trial         grt       -46.5      n/a        +7.9       n/a     n/a    n/a          ``clock_pins.rst``
top-29   dcmp_top  clock pins north, chan-23 placed    0.0        0          -6.3       n/a     n/a    64,466       ``repair_run.rst``
top-29   dcmp_top  clock pins north, chan-23 tree      +1.3       0          +7.8       n/a     n/a    64,945       ``repair_run.rst``
top-29   dcmp_top  clock pins north, chan-23 grt       -67.8      -76.0      +7.9       0       n/a    65,020       ``repair_run.rst``
top-29   dcmp_top  clock pins north, chan-23 GDS       -60.5      -60.5      n/a        0       0      65,217        ``repair_run.rst``
top-30   dcmp_top  side-pin rule, chan-23    placed    0.0        0          -6.3       n/a     n/a    64,455       ``mended_run.rst``
top-30   dcmp_top  side-pin rule, chan-23    tree      +1.3       0          +7.8       n/a     n/a    64,935       ``mended_run.rst``
top-30   dcmp_top  side-pin rule, chan-23    grt       -4.8       -4.8       +7.7       0       n/a    65,007       ``mended_run.rst``
top-31   dcmp_top  scan_clk buffer, chan-23  placed    0.0        0          -6.3       n/a     n/a    64,455       ``top31_run.rst``
top-31   dcmp_top  scan_clk buffer, chan-23  grt       -4.8       -4.8       +7.7       0       n/a    65,007       ``top31_run.rst``
top-31   dcmp_top  scan_clk buffer, chan-23  GDS       +7.6       0          -136.8     0       0      65,197       ``top31_run.rst``
top-33   dcmp_top  views without load        placed    0.0        0          -6.3       n/a     n/a    64,455       ``top33_run.rst``
top-33   dcmp_top  views without load        grt       -4.1       -4.1       +8.0       0       n/a    65,252       ``top33_run.rst``
top-33   dcmp_top  views without load        GDS       +6.5       0          -136.8     0       0      65,429       ``top33_run.rst``
======== ========= ========================= ========= ========== ========== ========== ======= ====== ============ ===========================

Rows chan-7 to chan-17 and top-5 to top-12 come from the back end and are
read differently. Runs chan-12, chan-13, chan-14, chan-16 to chan-20, top-10 and routed top-13 give sign-off's
figures (chan-20e from its timing groups alone, with the area from the own shares script) like runs chan-7 and chan-11 (their DRC column is sign-off's judged
markers; top-10's WNS is the ch_clk scan output, see its record). Runs
top-11 and top-12 give the flow's own figures after finish (SS and FF in one
session; top-12's WNS is the ch_clk scan output scan_out[15]).
Runs top-8 and top-9 give the tree stage's setup and the overflow of a
three-iteration trial global route. Runs chan-9 and chan-10 give the flow's own figures on
global-route or extracted wires (setup and hold WNS over SS and FF); runs
chan-7 and chan-11 give sign-off's. Run chan-7's timing is sign-off's on extracted wires with
propagated clocks (WNS and TNS of setup in mode func at SS, hold as the worst
of every mode and corner, output hold at FF), its overflow is global
routing's and its DRC count is sign-off's judged markers. Runs top-5 and
top-6 give the top's figures after the tree on placement estimates, top-5
before repair and on provisional views of the placed partition, top-6 after
repair and on the views of chan-7.
Run top-15 gives the flow's own figures after global routing and its repair
(setup and hold over SS and FF in one session, on global-route wires), as
do runs top-16 and top-18 (whose WNS is the ch_clk scan output
scan_out[15]). Row (1) of run top-17 is the global-route stage that was
stopped in hold repair: its WNS is setup after repair, its hold the worst
slack that repair was still working on.
Row droute of run top-18 gives the detailed router's violation count after
its tenth iteration, when it was stopped. The grt row of run top-20 gives
the flow's own figures like top-18's (its WNS is ``scan_out[15]``), and its
GDS rows give sign-off's: setup at SS in func, hold as the worst of every
mode and corner (shift at FF without the ECO; with it, the ch_clk read data
at SS, which sign-off times from the pin edge), DRC as judged markers.
Rows top-21 and top-21v give sign-off's figures like run top-20's GDS
rows; top-21v was timed alone (``--only slack,electrical,clocks``), so its
DRC column is empty, and its hold column, like top-21's, is the ch_clk read
data that sign-off times from the pin edge (hold in shift passes in both).
Rows top-21w, chan-21, top-22 and top-23 give sign-off's figures too
(chan-21's hold is its output hold in shift at FF, like chan-20's). Runs
chan-21 and top-22 are the release run (record ``release.rst``); run top-23
is its routed top through the ECO of commit cdd98d9 in the same build
folder, on run chan-21 (record ``top_eco_boundary.rst``). Run top-24 is a
trial on the same routed database with two changes that are not in the
flow (the record gives them); it is not a run of record. Run top-25 is the
same routed database through the ECO of commit 9e0fd10, and run top-26 its
VT database through the hold fix of commit 6df9c32; both give sign-off's
figures, and top-26's hold column is the ch_clk read data like top-23's
(top-25's worst design item was hold in shift at FF, -2.7 ps). Run top-27
repeats run top-26 from an empty build folder and is the top of record.
Run top-26r is run top-26 rebuilt by one ``make signoff`` at commit
cb472bd in the release run's build folder, signed off and checked by the
own scripts. Its databases equal run top-26's byte for byte, and its row
gives its own sign-off's figures, which equal run top-26's. Rows chan-22
and top-27 are the run from an empty build folder at the same commit, the
run of record, and give their own sign-off's figures. Their databases and
views equal runs chan-21 and top-26's byte for byte, and so do their
sign-off figures (record ``make_signoff.rst``).
Rows chan-23 and top-28 are the layout of the repaired RTL from a clean
checkout with an empty build folder (record ``repair_run.rst``). Run
top-28's build folder was lost with its machine before the top was
finished, and run chan-23 was rebuilt on the next machine with the same
final figures. Rows top-29a and top-29b are trials of the clock pins at the
north edge, built by the stage scripts outside ``make`` on partition views
with estimated parasitics; they give the flow's global-route figures
(record ``clock_pins.rst``).
Run top-30 is the top of the same netlist on run chan-23's views with
the side-pin rule of the port buffers (commit a2a30f2), built by ``make
final-top`` at commit 17d5d9c on run chan-23 rebuilt at the same commit
with equal figures and sign-off (record ``mended_run.rst``); its rows give
the flow's own figures like run top-29's.
Run top-31 is the top of the same netlist with scan_clk's port buffer
and the tree session's clock-pin buffers (commit 25a35c3), built by
``make`` from an empty build folder on run chan-23 rebuilt in the same
folder (record ``top31_run.rst``); its placed and grt rows give the flow's
own figures like run top-30's, and its GDS row sign-off's (setup in func
at SS, hold as the worst of every mode and corner, which is the ch_clk
read data that sign-off times from the pin edge, DRC as judged markers,
and the flow's final design area).
Run top-33 is the top of the same netlist on run chan-23's views written
again without the SDC's port load (commit 6652ff0), built by ``make
final-top`` in a build folder that held run chan-23 (record
``top33_run.rst``); its rows are read like run top-31's.
Row chan-20r is run chan-20 rebuilt from a clean checkout. Its databases
equal chan-20's byte for byte, so the row repeats chan-20's sign-off
figures; sign-off was not run on the rebuild.

The RTL changed between most partition runs, as its units were still
landing. Runs chan-5, chan-6, top-3 and top-4 include ``repair_timing`` after
placement. ``check_bad_input.rst`` records the floorplan and scan check
failing on bad inputs.

How the levels closed
---------------------

The RTL was frozen at commit dc031b8 and changed once since, for a reason
from a report: run top-13 missed setup at SS by 175.3 ps on 1,091 endpoints
from a partition's ``cmd_ready`` through 150 to 300 um of wire into stage
3's wait, the withdrawal logic and the error queue. Commit fbd918f makes
every wire between the top and a partition register to register. The top
has an output and a skid command register for each partition, stage 3
waits only on the skid register, ``line_valid`` goes straight into a
register, and the held line registers load only while their slot is empty
(Kyllini-DCMP specification, Boundary between the top and the partitions).
The plan was reviewed before the RTL, and the findings (rows B1 to B6 of
the design review) each have a test or a run. The bench passes its twelve
runs with the hit path unchanged at 7 cycles and 57.606 GB/s. The error
counters' saturation at 0xFFFFFFFF is tested from a preload in a bench of
its own on the RTL (``make own-saturation``), since the sign-off bench may
not reach inside the design. The partition's
RTL did not change.

On the new RTL the top meets setup at SS after placement (0.0 ps, TNS 0,
run top-16, where run top-13 read -50.0 ps). The held lines are placed as
groups over their partitions' line pins, the clock nets are routed first
(``flow/clock_first.tcl``), and global placement holds the band between
the partition row and the metadata macros to 35% density. Without that
last step the response merge's line select filled the band, and run
top-18's detailed route stalled at about 12,000 violations, four fifths of
them in the band. Run top-20 routed clean in twelve iterations and 50
minutes (``runs/top_route_band.rst``).

The top's ECO opens with a session that brings the clock tree to its plan
on the routed wires (``flow/eco_tree.tcl``). After it (runs top-21 and
top-22) the project's clock schedule passes: the latest clock pin is
593.9 ps at SS and core_clk skew 93.5 ps at SS and 57.4 ps at FF, and the
partitions' clock pins stand at 266.9 to 272.4 ps against their 270 +- 15
ps plan (run top-20: 601.6 ps, 103.3 ps and 240.3 to 245.2 ps). Flat
timing of the held lines, which sign-off at the top cannot see on the
partitions' views, went from -38.0 to +3.8 ps at SS and from -19.0 to
-8.6 ps at FF (``runs/top_eco_tree.rst``).

Run top-23 (``runs/top_eco_boundary.rst``) adds three things to the ECO,
each at the cause read on run top-22. The tree session moves the drivers of
the command registers' clock leaves, which the global router had routed
67 um on M2, 0.3 of the way to their registers (clock-pin slew 74.2 ps at
TT on 10 pins, now 55.8 ps and none over), and puts a repeater on each long
single-load wire (21 of them; run top-22's 363.2 ps pin is gone). A
session of its own (``flow/eco_boundary.tcl``) repairs hold at FF into the
2,108 top registers that a partition output feeds, with the partitions'
arcs read early: their timing views hold the late delay alone, which read
26.3 ps later than flat timing on the worst held line (flat hold at FF
-8.6 ps, now -0.3 ps on one register). The VT sessions (``flow/eco_vt.tcl``)
are in the default finish (setup at SS -5.3 ps, now +4.3 ps). IR drop,
port skew, DRC and LVS pass.

Runs top-25 and top-26 (same record) close what run top-23 left. The tree
session makes the drivers of the long wires that cross a partition from
edge to edge BUFx16f (data slew 334.3 ps at SS, now 278.0 ps) and the
drivers of slow clock-gate enables stronger (rsp_ready into a gate's enable
missed setup by 0.9 ps in trial run top-24, now +36.7 ps). The boundary
session repairs at 14 ps (flat hold at FF -0.3 ps, now +4.7 ps), and a
last stage (``flow/eco_fix.tcl``) buffers the register pins that miss the
level's hold margin at FF on the routed wires, timed with the clock gates'
arcs as sign-off times them (21 buffers at 20 pins in run top-26).

The scan ports have a budget in shift only. In func they are timed against
the outside edge (``doc/constraints.rst``). The test enables are built as
buffer trees at placement, the tree stage and global route. The tag macros'
grid reaches every supply pin, and run top-26 drops 2.03% on VDD and 1.78%
on VSS (2.83% on VSS in run top-13). ``make views`` writes and checks the
hand-off with a manifest and requires the skew schedule (record
``runs/release.rst`` for runs chan-21 and top-22; the hand-offs of runs
top-23 and top-26 in ``runs/top_eco_boundary.rst``).

Run top-33 (``runs/top33_run.rst``) is the mended RTL's top on views
written without the SDC's port load. With the 10 fF load in the views, the
partition's clock-to-output arcs at FF were about 25 ps late at the top's
loads, and flat timing of run top-31 missed hold into partition 1's held
line by 9.5 ps at FF. On the new views the top's sessions buffer those
paths, and flat timing reads +8.7 ps at FF in func and +7.4 ps in shift.

Runs named in the README
------------------------

Runs chan-23 and top-33 are the layout of record of the RTL at this
commit. Run top-33 was built by ``make final-top`` at commit 6652ff0 in a
clone whose build folder held run chan-23's final stages and views from
the build of run top-31 (commit 25a35c3, ``make final-chan views-chan``
from an empty build folder); make wrote the partition's views again and
built every top stage, at the Makefile's thread counts. Both levels were
signed off with signoff 1.6d in that build folder (the top with
``--record``), checked by the own scripts, and handed off by ``make views
RUN_CHAN=chan-23 RUN_TOP=top-33`` there (record ``top33_run.rst``). Run
top-31, built the same way at commit 25a35c3 on the views with the port
load, is the previous layout (record ``top31_run.rst``).

Run chan-23 of the mended RTL was built by ``make final-chan views-chan``
at commit 8c014a4 and signed off and checked by the own scripts at commit
37521c4 (record ``repair_run.rst``); the README's figures of it were read
again on its rebuild by the same make at commit 17d5d9c, from a clean clone
with an empty build folder on a new machine, whose final figures and
sign-off equal it (record ``mended_run.rst``). Run top-30 is built by
``make final-top`` at commit 17d5d9c in that clone and build folder, on
that rebuild's views, at the Makefile's thread counts; the README's
figures of it are the flow's own and the clock schedule's on its global
route (``OWN_PARASITICS=estimate``, record ``mended_run.rst``).

Runs chan-22 and top-27 are the run of record: one ``make signoff`` at
commit cb472bd from a clean checkout with an empty build folder, started
three times in that folder, each start resuming at the stage that had not
finished, at the Makefile's thread counts, signed off and checked by the
own scripts inside the same make (record ``make_signoff.rst``). Their
databases equal runs chan-21 and top-26's, so the README's figures that
name those runs hold for them too.

Runs chan-21 and top-22 are the release run: both levels rebuilt from a
clean checkout with an empty build folder, make resuming on newer commits
of the same history where the stages' content stamps changed (commits
1dd30ea to 8b91645, record ``runs/release.rst``), at the Makefile's thread
counts. Run top-23 is run top-22's routed database through the ECO of
commit cdd98d9 in the same build folder, at the same thread counts, signed
off at commit 2205783, whose pending rows name it (the flow's scripts are
cdd98d9's), and checked by the own scripts (record
``runs/top_eco_boundary.rst``). Run top-25 is run top-22's routed database
through the ECO of commit 9e0fd10, and run top-26 run top-25's VT database
through the hold fix of commit 6df9c32, fill and GDS, each built by make in
a build folder of its own whose earlier databases were linked from the
release run's and top-25's, at the same thread counts; run top-26 was
signed off at commit 747fa3c with the pending rows of the commit that
records it, and checked by the own scripts of that commit. Run top-26r is run top-26 rebuilt and
signed off by one ``make signoff`` at commit cb472bd (record
``make_signoff.rst``). Run chan-21's databases equal run chan-20's up to its ECO, and run
top-22's equal run top-21's up to its final database. Run top-21 is run
top-20's routed database through the ECO of commit c8ef296 (tree session
first), fill and GDS on run chan-20's views, signed off and checked by the
own scripts; figures that name it stand for run top-22's identical layout
where run top-22's own figure was not read. Run top-21v is run top-21's ECO
database through the first VT sessions (commit 1d37e8a), timed by sign-off
alone, and run top-21w the same through their final form (commit 1a7d81a),
signed off in full. The top route to the partition pins was read with
OpenSTA on sign-off's SS extraction in a session of its own, outside the
flow's scripts, as the mean of the early and late arrivals at the
partitions' first clock buffer; it was not read again on runs top-23 to top-26, whose
tree session adds the same single pad on that branch (291.2 to 295.8 ps
late on the global route, against 291.3 to 296.1 ps in run top-21). In the hold row, ch_clk data is the
controllers' read data into the partitions, which sign-off times from the
ch_clk pin edge (see Tools below). Run top-20 and the earlier runs are
described in the run table and their records.

The bench, mutant and coverage figures come from the RTL of commit fbd918f
and the testbench of commit 81d31e1 (the top's sign-off groups), and from
run chan-21's sign-off for the partition's own mutant and coverage figures.
Run chan-20 is the partition from synthesis through the ECO, GDS and views
with the scripts of commit e80c95e (the ECO reworked after its route), and
it was signed off and recorded from the project root at commit 7a8a70c.
Run top-16 is the top of commit fbd918f through global route on run
chan-19's views, and run top-15 the same with the groups of commit 9a1d935
on the scripts then in progress (its record gives the details). Run ir-15
is run top-13's database with the grid of commit 7393930 rebuilt. Run chan-11 ran on that RTL with
the scripts of commit 12cf45b, runs chan-12 and chan-13 on its placed
database with the scripts of commit 0dc77af and the partition settings of
the commit that records them. Run chan-14 is run chan-12's routed database
through the ECO scripts of commit c046ebf; run top-10 is the top through the
tree and global route with the scripts of commit fedda28, detailed routing
and finish with those of commit 154643a, on run chan-12's views, and its GDS
and sign-off on run chan-14's. Run chan-16 is run chan-11's placed database
through the back end of commit 987167e, and run chan-17 its routed database
through the ECO of commit 49ca75a. Run top-12 is run top-10's routed
database through the clock and hold sessions of commit ae4408f and the
functional session of commit f1442a7, on run chan-14's views and GDS; its IR
figures rest on the bump sources of commit 4e6dad7. Run chan-18 is the
partition from the floorplan through the ECO, GDS and views with the
scripts of commit 77737eb, and run chan-19 its routed database through
the ECO with the scripts of commit ecc76c6. Run top-13 is the top from the floorplan through
detailed routing, finish, GDS and views with the scripts of commit 6d162e5,
on run chan-17's views through routing and run chan-18's views and GDS from
finish on; its IR figures rest on the bump sources of that commit. The run
table in ``runs/README.rst`` names the netlist behind each flow run.
The macros have typical views only, so every figure that rests on them is an
estimate.

Pictures
--------

The placed levels of runs chan-6 and top-20 (scan flops orange, other cells
grey, macros blue, partitions light blue):

.. image:: dcmp_chan_placed.png

.. image:: dcmp_top_placed.png

The routed partition of run chan-7, with fill:

.. image:: dcmp_chan_route.png

The routed partition of run chan-23 and the routed top of run top-33 (the
mended RTL), M2 to M7 of their GDS:

.. image:: dcmp_chan_gds.png

.. image:: dcmp_top_gds.png

The placed and chan-7 pictures are drawn by ``scripts/layout_image.py``
from the placed and final databases, the GDS pictures by
``scripts/gds_image.py`` under KLayout.
