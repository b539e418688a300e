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
