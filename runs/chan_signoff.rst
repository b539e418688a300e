Partition run chan-11: sign-off
===============================

Run chan-11 is the partition from synthesis to GDS with the revised clock
plan, the corner-scaled outside clocks, the register arrays kept as named
flops in synthesis, the landing macros' own M5 straps and a global-route
layer adjustment of 0.20. Its ECO stage crashed in detailed routing (see the
back-end document, ECO), so the final database was built from the routed
one (``CHAN_ROUTED=routed``). The full sign-off run took 16 minutes on six
cores:

.. code-block:: text

   SIGNOFF FAIL dcmp_chan (not signed off): 22 passed; failed: rtl, slack, clocks;
     open: ir, electrical, record

The rtl comparison now passes (the only failure left under it is the stale
pending row), and so do equiv, gatesim, coverage (99.4% lines, 98.0%
branches), mutants (27 of 30), drc (0 judged markers, 12,529 stock ones),
lvs, routing, crossings, constrained and exceptions.

================================ ================= =================
figure                           chan-7            chan-11
================================ ================= =================
setup WNS, func, SS              -39.6 ps          +11.3 ps
hold WNS, func, SS / FF          -0.2 / n/a ps     +10.2 / -2.7 ps
output hold, func, SS / FF       -329.1 / -446.7   +7.0 / -13.6 ps
hold WNS, shift, SS              -319.3 ps         -70.2 ps
removal, shift, SS               -250.6 ps         -89.2 ps
core_clk mean at SS / FF         363.0 / 202.9 ps  253.6 / 145.6 ps
ch_clk mean at SS / FF           144.7 / 86.4 ps   244.2 / 136.1 ps
scan_clk mean in shift, SS       377.5 ps          257.6 ps
clock-pin slew at TT             43.4 ps           62.8 ps
IR drop VDD / VSS                0.65 / 0.68%      0.56 / 0.55%
rtl registers differing          1,533             0
mutants caught                   21 of 30          27 of 30
die area                         11,602 um2        11,662 um2
utilization                      56.9%             57.4%
power (workload, TT)             37.1 mW           37.2 mW
================================ ================= =================

What is left:

- Shift. The ch_clk registers are clocked about 100 ps after the core_clk
  ones (u_reset/ch_up at 363.4 ps against a mean of 257.6 ps at SS). The
  shift input reaches the ch_clk mux through a buffer at the core_clk port
  and a long wire, which the 30 ps allowance of the plan did not cover. The
  ch_clk pad below the mux must shrink by that much, or the shift input must
  be taken from nearer the mux.
- Output hold on scan_out[3] at TT and FF, and one hold endpoint at FF, by
  up to 13.6 ps. The ECO stage is meant to close these.
- Clock-pin slew at TT: 62.8 ps on 5 pins of u_decomp/u_header against 60.
- Data slew: 34 pins over 320 ps, worst u_decomp/u_align/place1454/A at
  382.7 ps.
- IR: 0.564% on VDD, peak at a ch_clk tree buffer near the south edge. The
  landing macros no longer hold the peak.

Every item stands in ``signoff/pending`` with its figure.

Run chan-12: ch_clk pads ahead of the mux
-----------------------------------------

Run chan-12 took run chan-11's placed database (the same netlist and
floorplan) through a new tree, routing and finish, with the scripts of
commit 0dc77af: the ch_clk pads moved ahead of the ch_clk mux onto its
functional input, the shift input joined through a BUFx12, leaf clusters at
most 30 um across, and repair after global routing with 10% slew and
capacitance margin. Detailed routing ended with no violation, and the full
sign-off run took 21 minutes on six cores:

.. code-block:: text

   SIGNOFF FAIL dcmp_chan (not signed off): 23 passed; failed: slack, electrical;
     open: ir, clocks, record

Electrical fails only on its stale pending row (the 34 slew pins are gone),
and slack on three stale rows and on hold in shift.

================================ ================= =================
figure                           chan-11           chan-12
================================ ================= =================
setup WNS, func, SS              +11.3 ps          +30.9 ps
hold WNS, func, every corner     -2.7 ps (FF)      met
output hold, func, SS / FF       +7.0 / -13.6 ps   met
hold WNS, shift, SS              -70.2 ps          -29.4 ps (6 ends)
removal, shift, SS               -89.2 ps          met
clock-pin slew at TT             62.8 ps, 5 pins   99.1 ps, 57 pins
data slew over 320 ps at SS      34 pins           0
IR drop VDD / VSS                0.56 / 0.55%      0.52 / 0.55%
core_clk mean at SS              253.6 ps          258.2 ps
ch_clk mean at SS                244.2 ps          311.6 ps
scan_clk mean in shift, SS       257.6 ps          255.7 ps
power (workload, TT)             37.2 mW           35.2 mW
================================ ================= =================

In shift the ch_clk registers are now clocked with the core_clk ones, and
the scan chain and the ch_clk reset synchronizer pass. The six hold misses
left in shift are the landing's Gray write pointer into the first stage of
its synchronizer: in func these crossings carry no hold check, and the flow
repairs hold in func only. The clock-pin slew got worse: with the cluster
diameter given alone, the tool chose larger clusters, and one ch_clk leaf
drove 33 sinks in the landing buffer. The ch_clk mean came to 279.9 ps after
the tree against its 240 ps target, while the padding's own measure read
236.8 ps. The pads had been put beside the ch_clk pin, which lies between two
landing macros, and legalization moved them 11 to 22 um apart along the
south edge. Run chan-13 sets the cluster size as well and puts the pads
beside their load, the mux: its padding measure read 243.7 ps and the mean
after the tree 262.9 ps, so about 19 ps of the difference has another cause,
not yet found.

Run chan-13: cluster size and pads beside the mux
-------------------------------------------------

Run chan-13 repeated run chan-12 from the same placed database with leaf
clusters of at most 12 sinks and 30 um, and the pads beside their single
load (the ch_clk mux's functional input, and the core_clk tree's root
buffer). Its sign-off run ended SIGNOFF FAIL with 24 checks passed, slack
and the stale IR row failed, and clocks and record open. Against run
chan-12:

================================ ================= =================
figure                           chan-12           chan-13
================================ ================= =================
setup WNS, func, SS              +30.9 ps          +14.8 ps
hold WNS, func, FF               met               -1.6 ps (scan_in[3])
output hold, func, TT / FF       met               -3.7 / -14.5 ps
hold WNS, shift, SS              -29.4 ps (6)      -22.1 ps (5)
clock-pin slew at TT             99.1 ps, 57 pins  72.4 ps, 2 pins
IR drop                          0.515 / 0.545%    under 0.5%
ch_clk mean after the tree, SS   279.9 ps          262.9 ps
================================ ================= =================

The smaller clusters cut the slew misses from 57 pins to 2, and with the
pads no longer on the south edge the IR drop passes. Hold on scan_in[3] and
scan_out[3] missed again by up to 14.5 ps, as in run chan-11. The top of run
top-10 was already built on run chan-12's views, so run chan-12 stays the
partition of record, and these settings serve the next partition run.

With the pending rows brought up to date, run chan-12's databases were
signed off once more with ``--record``, which wrote the partition's figures
to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL dcmp_chan (not signed off): 24 passed; failed: record;
     open: ir, slack, clocks

The record item failed only on its pending row, now removed. Slack, clocks
and IR stay open under their pending rows.

Run chan-14: the ECO on run chan-12's routed database
-----------------------------------------------------

Run chan-14 ran the ECO of commit c046ebf on run chan-12's routed database
(6 threads): a session in mode shift at SS, then the functional session at
SS with a full new route, then finish, GDS and views. The shift session
found the Gray-pointer misses and repaired them with 7 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   min_delay/hold group scan_clk
   u_landing/g_sync[2].u_sync/stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  300.4  313.3   12.9 (MET)

The functional session found no setup or hold miss at SS (+32.3 ps and
+16.5 ps on the extracted wires), destroyed the wires of 39,274 nets and
routed the partition again: no overflow, 0 violations after the third
stubborn-tiles pass, 0 antenna violations, 48 minutes in all. The new route
changed the ch_clk tree's wires, and its mean at SS came to 286.6 ps
(311.6 ps in run chan-12). The abstract is the same as run chan-12's, pin
for pin, so the top of run top-10 takes run chan-14's GDS and views
unchanged. Its sign-off run:

.. code-block:: text

   SIGNOFF FAIL dcmp_chan (not signed off): 24 passed; failed: record;
     open: ir, slack, clocks

================================ ================= =================
figure                           chan-12           chan-14
================================ ================= =================
setup WNS, func, SS              +30.9 ps          +31.8 ps
hold WNS, shift, SS              -29.4 ps (6)      met
hold WNS, shift, FF              -20.1 ps          -3.4 ps (1)
clock-pin slew at TT             99.1 ps, 57 pins  93.7 ps, 47 pins
IR drop VDD / VSS                0.515 / 0.545%    0.513 / 0.552%
ch_clk mean at SS                311.6 ps          286.6 ps
core_clk mean at SS              258.2 ps          258.7 ps
power (workload, TT)             35.2 mW           35.2 mW
================================ ================= =================

Repaired at SS alone, shift hold still missed at FF by 3.4 ps on one
endpoint, so the flow now adds a shift session at FF (and one in func at
FF) ahead of the functional one. Record failed only on the recorded hold
slack, which had moved from -29.4 to -3.4 ps. Signed off again with
``--record``, which wrote its figures to ``runs/signoff.csv``, it ends:

.. code-block:: text

   SIGNOFF OPEN dcmp_chan (not signed off): 24 passed; open: ir, slack, clocks

Run chan-14 is the partition of record, merged into the tops of runs top-10
and top-11.

Run chan-15: the FF shift session
---------------------------------

Run chan-15 took run chan-14's SS shift database through a shift session at
FF (83 hold buffers for 80 endpoints within the 12 ps margin, worst -6.3 ps
before) and then the functional session. That session routed the partition
with no violation, and then stopped before writing its database:

.. code-block:: text

   eco: 0 antenna violations after 0 repair rounds
   Design area 6319 um^2 56% utilization.
   Error: eco.tcl, 80 invalid command name "ets"

OpenROAD reads its main script as it goes, and ``flow/eco.tcl`` was changed
on disk while the session ran it. The run has no final database; the flow's
stage scripts are not to be changed while a session runs them.

Run chan-16: the tree of run chan-13 and the ECO in four sessions
-----------------------------------------------------------------

Run chan-16 took run chan-11's placed database through the tree, global and
detailed routing and the ECO of commit 987167e (5 to 7 threads): hold in
shift at SS (7 endpoints, 10 buffers) and at FF (66, 73), in func at FF
(79, 85), then the functional session with a full new route (0 violations,
39 minutes). Its tree and clock pads are those of run chan-13, which were
in the scripts since commit b6c54ca. The first detailed route was stopped
once, 20 minutes in, to keep memory for the top's run, and run again. The
sign-off run took 19 minutes on five threads:

.. code-block:: text

   SIGNOFF FAIL dcmp_chan (not signed off): 23 passed; failed: ir, slack, record;
     open: clocks

IR failed only on its stale pending row, and slack on a stale row and one
setup endpoint:

.. code-block:: text

   fail setup/func/SS: -0.016663 ns (at least 0), scan_in[3] to u_reset/ch_up$_DFF_P_/SI;
     1 of 11343 endpoints miss
   fail slew/func/TT: 73.166 ps (at most 60), u_decomp/f_step[24]$_DFFE_PN_/CLK; 5 of 5521 pins over

================================ ================= =================
figure                           chan-14           chan-16
================================ ================= =================
setup WNS, func, SS              +31.8 ps          -16.7 ps (1)
hold WNS, every mode and corner  -3.4 ps (shift)   +3.3 ps
clock-pin slew at TT             93.7 ps, 47 pins  73.2 ps, 5 pins
IR drop VDD / VSS                0.513 / 0.552%    0.483 / 0.459%
core_clk mean at SS              258.7 ps          256.8 ps
ch_clk mean at SS                286.6 ps          247.2 ps
power (workload, TT)             35.2 mW           36.5 mW
================================ ================= =================

Hold passes in every mode at both corners, IR passes, and the ch_clk tree
meets its plan of 240 +- 15 ps. The setup miss is the ch_clk scan input
into the partition's ch_clk reset flop: the FF session's hold buffers on
scan_in[3] left it at -46.9 ps at SS, the functional session repaired it to
+6.2 ps on the old wires, and the new route took 23 ps of that. The five
slew misses are core_clk pins of u_decomp. The ECO now repairs setup with a
margin of 25 ps at the partition, and splits clock leaves there too (run
chan-17).

Run chan-17: clock leaves split and setup repaired with margin
--------------------------------------------------------------

Run chan-17 took run chan-16's routed database through the ECO of commit
49ca75a (five threads): the clock session split three leaves over 55 ps at
SS (clknet_leaf_204_core_clk_regs at 95.5 ps into four groups, and two
ch_clk leaves at 68.0 and 77.8 ps into two each), the hold sessions
inserted 12, 70 and 90 buffers, and the functional session repaired the
eight endpoints under its 25 ps setup margin and routed the partition again
(0 violations, 43 minutes). Its sign-off run, with the pending rows brought
up to date and ``--record``:

.. code-block:: text

   SIGNOFF OPEN dcmp_chan (not signed off): 26 passed; open: ir

================================ ================= =================
figure                           chan-16           chan-17
================================ ================= =================
setup WNS, func, SS              -16.7 ps (1)      +22.4 ps
hold WNS, every mode and corner  +3.3 ps           +2.4 ps
clock-pin slew at TT             73.2 ps, 5 pins   41.1 ps
IR drop VDD / VSS                0.483 / 0.459%    0.513 / 0.509%
core_clk mean at SS              256.8 ps          256.9 ps
ch_clk mean at SS                247.2 ps          270.8 ps
hold-buffer share                n/a               4.11%
power (workload, TT)             36.5 mW           36.5 mW
================================ ================= =================

Every timing, clock and electrical item passes, and so do DRC, LVS,
equivalence, the RTL comparison, gate-level simulation, crossings, coverage
and mutants. IR misses by 0.013% on VDD at the hold buffer u_landing/hold5475
in the south channel between two landing macros, and by 0.009% on VSS at
one of the split leaf's buffers. The new route moved the ch_clk tree's wires
again, and its mean came to 270.8 ps at SS against the plan's 240 +- 15 ps.
The own scan simulation shifts all four chains and the own shares script
reads 4.11% hold buffers and 0.11% SLVT cells (run chan-17's database).
Run chan-17 is the partition of record at its level; the top of run top-12
is still built on run chan-14's views, which have the same abstract pin for
pin.

Run chan-18: core M5 pairs at every row end
-------------------------------------------

Run chan-17's two IR peaks were at row ends in the channel between landing
macros 2 and 3, where the halo cuts the rows and each end is fed from one
side only. The nearest M5 pair stood 2.6 to 3.4 um away, and the M1 and M2
rails together have about 30 ohm/um, so the BUFx12 clock buffers that the
ECO placed there (clkbuf_1_0__f_ch_clk_mux at 17.8 uW on VDD, two leaf
buffers on VSS) drew their current along that stretch of rail. The grid
was rebuilt on run chan-17's routed database with sign-off's IR check run
on each variant (signal wires left as they were, so only IR was read):

======================== ================= ============ ============
core M5 pitch / offset   pairs             VDD          VSS
======================== ================= ============ ============
5.4 / 2.42 um (chan-17)  as routed         0.513%       0.509%
5.4 / 2.55 um            moved 0.13 um     0.537%       0.512%
5.4 / 0.12 um            moved 2.3 um      0.262%       0.284%
5.37 / 0.12 um           one pair more     0.262%       0.284%
2.7 / 2.42 um            twice as many     0.262%       0.284%
======================== ================= ============ ============

The last three read the landing macros' own pins, so the core grid no longer
sets the figure. The partition now uses 5.37 um from 0.12 um, which brings
a pair within 0.7 um of both ends of every row. The 5.4 um pitch at the same
offset leaves 5.2 um of rail fed from one side at the east core edge. With
the three clock buffers moved to the middle between two pairs, 5.37 um read
0.295% and 0.288%.

Run chan-18 builds the partition from the floorplan with that grid (commit
77737eb, four threads). The placer does not see the grid, and the placed
database equals run chan-11's (setup +63.6 ps, 52% utilization). The back end
and the ECO then ran as in runs chan-16 and chan-17. Its sign-off run:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 27 pins over; worst u_line_out/_1227_/C 0.3364 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL dcmp_chan (not signed off): 26 passed; failed: electrical

IR now passes with 0.262% on VDD and 0.284% on VSS, both at landing macro 0's
pins. Slack passes in every mode at every corner (setup +2.8 ps at SS, hold
+0.8 ps at FF). The 27 slew misses are the C inputs of u_line_out's AND3
gates, behind one BUFx10 (u_line_out/place1012) with 101 loads. They read
336 ps at FF and 316 ps at SS. The ECO repairs slew in its functional
session at SS only, so it never saw them.

Two fixes were tried on run chan-18's routed database from its first FF
session (run chan-19, stopped before its route) and taken out again. In a
routed session ``repair_design`` sizes on placement estimates (EST-0027),
which put this net at 135 ps against 295 ps on the flow's extracted wires
and 336 ps in sign-off, so it repaired nothing, with or without a 10%
margin. Upsizing every buffer whose loads saw over 270 ps on the extracted
wires took place1012 to BUFx12 and then BUFx12f, and moved its figure from
300 ps to 297 ps only: the wire to 101 loads sets the slew. The net needs
its loads split over a second buffer ahead of the ECO's route, which run
chan-19 does. With the miss listed in ``signoff/pending`` the sign-off run
was repeated with ``--record``:

.. code-block:: text

   SIGNOFF OPEN dcmp_chan (not signed off): 26 passed; open: electrical

================================ ================= =================
figure                           chan-17           chan-18
================================ ================= =================
setup WNS, func, SS              +22.4 ps          +2.8 ps
hold WNS, every mode and corner  +2.4 ps           +0.8 ps
data slew at FF                  met               336.4 ps, 27 pins
clock-pin slew at TT             41.1 ps           41.4 ps
IR drop VDD / VSS                0.513 / 0.509%    0.262 / 0.284%
core_clk mean at SS              256.9 ps          260.0 ps
ch_clk mean at SS                270.8 ps          258.2 ps
hold-buffer share                4.11%             4.16%
power (workload, TT)             36.5 mW           36.5 mW
================================ ================= =================

The own scan simulation shifts all four chains (154 s), and the own shares
script reads 4.16% hold buffers and 0.11% SLVT cells. Run top-13 merges run
chan-18's views and GDS.

Run chan-19: slow nets split at FF
----------------------------------

Run chan-19 takes run chan-18's routed database through the ECO again from
its first FF session (seven threads). The FF sessions now split a net whose
loads see more than 270 ps on the extracted wires: the farther half of its
loads moves to a BUFx12f at their centre (``slew_split_ps`` in the
partition's back-end settings). The shift session split three nets:

.. code-block:: text

   eco: u_decomp/u_align/net1462 split, 30 of 60 loads to a buffer at (68.3, 40.4), 280 ps at FF
   eco: u_line_out/net1012 split, 50 of 100 loads to a buffer at (71.7, 127.7), 300 ps at FF
   eco: u_scoreboard/net852 split, 48 of 95 loads to a buffer at (15.3, 20.6), 288 ps at FF

The functional FF session split two of them again, since the old wires of a
split net stay on it until the functional session's new route and the
session times them so. The ECO then routed the partition again (0
violations). Its sign-off run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        44 of 45 items passed
           fail output_hold/func/FF: -0.000467 ns (at least 0), u_landing/write_gray[5]$_SDFF_PN0_/QN to scan_out[3]; 1 of 566 endpoints miss
   SIGNOFF FAIL dcmp_chan (not signed off): 26 passed; failed: slack

Electrical now passes at every corner. Output hold at FF misses by 0.5 ps
on scan_out[3], which the flow's own timing after the route put at
+1.1 ps, under the partition's 12 ps hold margin: the hold sessions repair
ahead of the new route, which moved the path. Setup at SS is +0.5 ps, on
the ch_clk scan input into u_reset/ch_up. With the miss listed in
``signoff/pending`` the run was repeated with ``--record``:

.. code-block:: text

   SIGNOFF OPEN dcmp_chan (not signed off): 26 passed; open: slack

================================ ================= =================
figure                           chan-18           chan-19
================================ ================= =================
setup WNS, func, SS              +2.8 ps           +0.5 ps
hold WNS, every mode and corner  +0.8 ps           -0.5 ps (output)
data slew at FF                  336.4 ps, 27 pins met
clock-pin slew at TT             41.4 ps           41.4 ps
IR drop VDD / VSS                0.262 / 0.284%    0.262 / 0.284%
core_clk mean at SS              260.0 ps          259.5 ps
ch_clk mean at SS                258.2 ps          253.6 ps
hold-buffer share                4.16%             4.16%
power (workload, TT)             36.5 mW           36.5 mW
================================ ================= =================

The own scan simulation shifts all four chains, and the own shares script
reads 4.16% hold buffers and 0.11% SLVT cells (run chan-19's database).
Run chan-19 is the partition of record. It has the same abstract as runs
chan-17 and chan-18, and the top of run top-13 merges run chan-18.
