Layout of the repaired RTL (runs chan-23 and top-28)
====================================================

What changed
------------

Two function faults were repaired in the RTL, each with a testbench case
that fails on the earlier RTL (design review rows F1 and F2):

* ``dcmp_decomp`` counts as busy while a head block that was strobed
  before its header result was taken waits in the next-block registers, so
  a partition's drain after ``ch_rst_n`` ends only when the flush has
  answered that block's waiters (commit 8c014a4). The sweep run's new
  case left 24 of 256 requests unanswered on the earlier RTL.
* A metadata miss register stays allocated until the replays bound to it
  have been looked up, a fill spares the ways of such registers, and a fill
  that finds every way kept fails its register (commit 9290556). The misses
  run's nine-line case left 9 of 27 requests unanswered on the earlier
  RTL, with 246 metadata reads for nine lines.

The flow changed in two places that the layout depends on. Each view
session also writes an early timing view, whose clock-to-output arcs come
from the earliest paths, and the top's sessions read the partition's early
view for min analysis (commit ca1aa8a). The boundary ECO no longer derates
the partitions' arcs, since the early views remove the cause it stood for.
The own clock schedule gained mode shift and the port registers (commit
2490bd2), which changes no database.

Synthesis of the repaired RTL gave 36,507 partition cells and 32,088 top
cells without the partitions (ORFS), against 36,366 and 31,251 before. The
top's growth is the miss registers' replay counts and the fill's way
choice.

Testbench, mutants and coverage
-------------------------------

``signoff run signoff/dcmp_top.toml --only lock,design,bench,mutants,coverage``
on the RTL of commit 9290556 with the testbench of that commit failed its
mutant bar: 24 of 30 caught over all modules (bar 26), with five survivors
in the new miss logic. Two new cases (chreset and misses runs, commit
409d2f0) catch five of them, and the same check then passed with 28 of 30
and 19 of 20, lines 99.5% and branches 98.7%. The three survivors left have
no effect at the ports (Kyllini-DCMP verification, Behaviour that the ports
cannot show). The partition's check passed with 27 of 30 and 18 of 20, the
same five survivors as before. The workload run keeps 57.606 GB/s and the
hit run 7 cycles. CI (``.ci/run`` from a clean clone with an empty HOME)
passed 6 of 6 steps at commit 409d2f0.

Runs
----

Both levels are built by ``make`` in a clean clone of the repository with
an empty build folder and the locked limits beside it, at the Makefile's
thread counts (4 in the partition, 10 at the top, 11 for the top's
detailed route).

The partition (run chan-23) was built by ``make final-chan views-chan`` at
commit 8c014a4, which holds the drain repair and the partition's whole
flow, from 21:16 to 01:37 (synthesis to GDS and late views, 4 threads). Each
of its two detailed routes (the route stage and the ECO's) started from
about 14,900 violations and took about 1.5 hours, twice run chan-22's
time on an earlier machine. At
01:38 ``make signoff`` was started in the same clone at commit 37521c4,
whose partition stages equal 8c014a4's, and it rewrote only the views
(late and early) before starting the top. The early view at SS moves all
1,132 clock-to-output tables, by up to 29.3 ps (``line_data[140]`` by
18.0 ps).

Sign-off of run chan-23 (signoff 1.6d, ``signoff run signoff/dcmp_chan.toml
-j 4`` in the same clone at commit 37521c4, into a folder of its own):
**SIGNOFF PASS**, 29 checks passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 633 s
   PASS  drc          3 of 3 items passed, 1836 s
   SIGNOFF PASS dcmp_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ==================== ====================
figure (ps unless given)        chan-22              chan-23
=============================== ==================== ====================
setup, func, SS / TT / FF       +23.6/+161.9/+229.2  +18.7/+201.4/+281.8
hold, func, SS / TT / FF        +28.2/+16.3/+10.7    +26.0/+17.0/+10.5
hold, shift, SS / TT / FF       +15.8/+9.7/+4.2      +16.8/+9.8/+3.4
core_clk / ch_clk mean, SS      258.3 / 247.7 ps     265.7 / 252.2 ps
clock-pin slew, TT              37.8 ps              39.0 ps
IR drop, worst rail             0.381%               0.284%
die                             11,662 um2           11,654 um2
cells placed                    39,076               39,408
synthesized cells (sign-off)    n/a                  36,503
=============================== ==================== ====================

The own checks of the partition were run on its final database in the
same clone: the scan shift simulation passes (4 chains, 186 s), and the
shares script reads hold buffers at 4.25% of cell area (3,044 cells, limit
under 8%), SLVT at 0.25% and utilization at 56.8%. The four-state reset
check and the saturation run pass on the RTL of commit 9290556.

The top (run top-28) was synthesized at commit 9290556 in a second clone
on the same build folder (32,088 cells) and is built by the ``make
signoff`` of commit 37521c4 on run chan-23's views. It was placed at 02:00
with setup met at SS (WNS 0.0 ps, TNS 0) and hold at -6.7 ps before the
clock tree, like run top-17. After the clock tree the flow's own figures
read setup +5.9 ps and hold +7.8 ps (SS and FF in one session), and the
top was in its global route when this record was written. Its route, ECO, sign-off and the own checks of both
levels are still to come in that make, which resumes at the first stage
that has not finished.

What was not run
----------------

The top has not been laid out, signed off or checked by the own scripts
on the repaired RTL. The clock schedule, flat timing and the hand-off of
both levels have not run on this layout, so the scan_clk skew, the port
registers and the early views' effect on the top's hold (and whether the
boundary ECO's 14 ps margin is still needed) are not yet known. The
clock-schedule figures of the README that name run top-27 belong to the
earlier RTL.
