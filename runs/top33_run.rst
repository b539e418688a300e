Partition views without the port load (run top-33)
===================================================

What changed
------------

Flat timing of run top-31 missed hold at FF by 9.5 ps on 104 D pins of
the held line ``u_rsp_merge/gen_held[1].data_q``, fed by ``u_chan1``'s
line registers through one inverter. The top's sessions read the same
paths on the partition's early view at +8.7 ps, so none of them buffered
these pins.

The cause is in the views. ``write_timing_model`` adds the SDC's port load
into every clock-to-output arc, as it adds the input driver, and the views
were written from the partition's func SDC without ``set_driving_cell``
but with its ``set_load 10 [all_outputs]``. Every table entry is thus the
delay at 10 fF more than its index. A session on run chan-23's final
database at FF shows it at ``line_data[194]``, whose inverter drives
0.2 fF of the partition's own wire:

.. code-block:: text

   early view, cell_fall at 0.72 fF:   201.4 ps   (SDC with set_load 10)
   early view, cell_fall at 0.72 fF:   176.2 ps   (SDC without set_load)
   partition alone, min path, no derate, 10.2 fF at the inverter: 199.6 ps

At the top this output drives 2.0 fF (1.5 fF of wire and the D pin), and
the early arc was about 25 ps late there. Commit 6652ff0 writes the views,
the hand-off's too, from an SDC without ``set_load``. On run top-31's
wires, the partition's early view written that way reads the same path at
-15.2 ps, where flat timing reads -9.5 ps. The view is now about 5 ps
pessimistic there, because its arcs assume a clock edge without slew at
the partition's clock pin, while the top's tree delivers about 22 ps at
FF, which slows the partition's clock port buffer by about 5 ps.

The ``tool:`` row was tried again first, on run top-31 (``signoff run
signoff/dcmp_top.toml --only slack``, signoff 1.6d): the same 1,030
endpoints at -136.8 ps at SS.

How the run was built
---------------------

Run top-33 is ``make final-top`` at commit 6652ff0, in a clone whose
build folder held run chan-23's final stages and the top's synthesis from
the run of top-31 (content stamps unchanged). Make wrote the partition's
views again, which changed their content, and rebuilt every top stage from
the floorplan, at the Makefile's thread counts. No stage was run by hand.
The name top-32 was given to a trial on run top-31's VT database (record
``top31_run.rst``), which is not this run.

Run top-33
----------

The flow's own figures (SS and FF in one session):

.. code-block:: text

   place: wns max 0.0, tns max 0.0, worst slack min -6.3       (design area 64,455 um2)
   tree:  worst slack max 1.3, worst slack min 5.9             (65,184 um2)
   grt:   worst slack max -4.1, tns max -4.1, worst slack min 8.0  (65,252 um2)
   route: 55 min 12 s on 14 threads, 0 violations
   final: worst slack max 6.6, worst slack min -136.8, tns max 0.0  (65,429 um2)
   final: core_clk ss 7979 pins, mean 523.4 ps, min 478.5, max 557.6

Placement equals run top-31's. The tree stage's hold repair, which reads
the early views, put in 5,304 hold buffers against run top-31's 3,401: the
partitions' outputs now reach the top's registers as early as they do on
the wires. The ECO's hold sessions added 0, 15 and 82 buffers (shift SS,
shift FF, func FF), and the boundary session read the early views at
+20.2 ps before its own repair (2,108 endpoints, FF, func; run top-31:
+18.4 ps) and put in 1,042 buffers at its 14 ps margin (run top-31:
1,142). The tree session read the latest clock pin at 598.8 ps after its
edits (SS, on the changed nets' global route). The ECO's detailed route
took 53 min 23 s and ended with no violation; the VT sessions swapped 228
cells to SLVT in func (one put back) and 227 in shift.

The hold fix listed four pins of ``u_rsp_merge/second_data`` in each mode
(6.2 to 7.9 ps at FF) and buffered each with one BUFx2. Its first detailed
route stopped with DRT-1231 at ``u_meta_cache/u_plru/left[2]/SI``, a net
that it had not changed, as in run top-31; the stage unrouted that net and
the second attempt ran to the end (27 min 54 s) with the same 326 markers
of the router's own spacing checks at clock nets with non-default rules as
in run top-31.

Sign-off
--------

``signoff run signoff/dcmp_top.toml -j 8 --record`` (signoff 1.6d), in
the run's build folder:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 634 s
   OPEN  slack        39 of 42 items passed, 637 s
   PASS  clocks       13 of 13 items passed, 1500 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dcmp_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS: 0.006509 ns (at least 0), rsp_ready to u_csr/error_count[0][11]$_SDFFCE_PN0P_/D
   hold/shift/FF: 0.008066 ns (at least 0), axil_wdata[1] to u_csr/w_data[1]$_DFFE_PP_/D
   clocks slew/func/TT: 42.023 ps (at most 60), u_rsp_merge/gen_fill[0].data_q[59]$_DFF_P_/CLK; 0 of 8060 pins over
   electrical port_buffers: 0 ports meet logic with no buffer or pad between

The three failing items are hold in func at SS, TT and FF on the
controllers' read data, the class of the ``tool:`` row, with run top-31's
figures: 1,030 endpoints at -136.8, -106.1 and -92.1 ps. Setup in func
reads +6.5, +169.4 and +260.3 ps at SS, TT and FF; hold in shift +9.1,
+11.4 and +8.1 ps; output setup of ``scan_out[15]`` in func at SS
+73.9 ps; core_clk port skew 31.5 ps at SS (bar 55.6 ps); IR drop 2.04% on
VDD and 1.80% on VSS; worst data slew 286.7 ps at SS; DRC 0 judged
markers (258 rules) and LVS passes. The synthesis record (32,068 cells)
and the outline are unchanged.

The partition's sign-off was run again in the same build folder on run
chan-23's database (``signoff run signoff/dcmp_chan.toml -j 4``): SIGNOFF
PASS, 28 checks, with ``lock`` passing in a run of its own, and its record
check compares equal.

Hand-off
--------

``make views RUN_CHAN=chan-23 RUN_TOP=top-33`` wrote the hand-off of both
levels from the run's build folder, each corner and mode in a session of
its own, with the late and the early view of each, all from SDC copies
without ``set_driving_cell`` and ``set_load``:

.. code-block:: text

   handoff: dcmp_chan: LEF and func Liberty, late and early, at ss, tt, ff equal the views in build/dcmp_chan that the top read
   handoff: PASS
   user check func ss: PASS (figures above are the views' own, not a sign-off)

The user check passes in both modes at SS, TT and FF. The partition's
early views move 1,132 clock-to-output tables in func, by up to 29.1 ps at
SS and 17.3 ps at FF, and the top's 1,430, by up to 29.6 ps at SS and
16.6 ps at FF. The hand-off is in the build folder and is not committed;
its manifest names runs chan-23 and top-33 and the commit that lands this
record.

Own checks
----------

* Scan shift (``make own-scan``): 20 of 20 chains shift (1,359 s); the
  partition's 4 of 4.
* Shares (``make own-shares``): hold buffers 8.96% of the top's cell area
  (8,613 cells, 627.9 um2, limit under 10%), SLVT 1.18%, utilization 69.8%,
  widest channel 10.81 um; the partition's 4.25%, 0.25% and 56.8%. The
  share rose from run top-31's 5.66%, since the top's sessions now buffer
  the paths from the partitions' outputs that they had read too well.
* Four-state run after reset (``make own-xcheck``): no control output
  unknown at either level.
* Flat timing (``make own-flat``), on sign-off's netlists and parasitics:

  .. code-block:: text

     func ss:  setup +3.8 ps, hold +9.1 ps      PASS
     shift ss: setup +314.3 ps, hold +9.1 ps    PASS
     func ff:  setup +258.6 ps, hold +8.7 ps    PASS
     shift ff: setup +578.9 ps, hold +7.4 ps    PASS

  Run top-31 read -9.5 ps of hold at FF in both modes. The ch_clk groups,
  which stand in for the ``tool:`` row, hold +34.5 ps at SS and +12.0 ps
  at FF in func, and meet setup by +29.3 ps or more at SS (cfg_clk hold
  +29.2 and +12.5 ps). Setup in func at SS fell from +7.6 to +3.8 ps, on
  the path from the input ``rsp_ready`` to an error counter of ``u_csr``.
* Clock schedule (``make own-clock``), on sign-off's parasitics:

  ======================================== ============ ============ ===========
  item                                     SS           FF           target
  ======================================== ============ ============ ===========
  latest clock pin, func                   627.0 ps     402.9 ps     600 ps
  latest clock pin, shift                  680.7 ps     431.3 ps     600 ps
  core_clk skew, func                      117.2 ps     112.5 ps     100 ps
  scan_clk skew, shift                     122.4 ps     112.4 ps     80 ps
  core_clk port registers from the mean    31.0 ps      29.7 ps      30 ps
  cfg_clk skew / ch_clk skew               7.0 / 38.4   5.9 / 31.7   80 ps
  ======================================== ============ ============ ===========

  The latest pin in both modes is again the metadata macro
  ``u_meta_cache/u_data_b0_w0/u_macro/clk``; the landing macros' ``rclk``
  pins follow at 604.6 to 610.5 ps, and the latest register is at
  595.0 ps at SS. These misses are of the same kind as run top-31's
  (record ``top31_run.rst``) and stand in ``signoff/pending``.

CI
--

``.ci/run`` in a fresh clone of commit a97835d with an empty HOME passed 6
of 6 steps: bench 290 s (57.606 GB/s, 7 cycles from hit to sector read,
mutants and coverage passing), saturation 130 s, the partition's flow
296 s, both levels' early sign-off and the top's synthesis. The hand-off
manifest was written again at that commit, with its checks passing and no
view written anew.

What was not run
----------------

The release bars (``signoff run --release``) were not run. The clock
schedule's misses were not worked on in this run: the metadata and landing
macros' clock pins, which the tree session does not time, and the
core_clk and scan_clk skew that they set.
