One make signoff at commit cb472bd (runs top-26r, chan-22 and top-27)
======================================================================

What was run
------------

Two runs of ``make signoff`` started at commit cb472bd, side by side, each
in a clone of the repository with the locked limits beside it, so that
sign-off's ``lock`` check compared them.

========= ============================================== ================================================
run       build folder                                   what make rebuilt
========= ============================================== ================================================
top-26r   the release run's (runs chan-21 and top-22),   the top's ECO from the tree session on, the hold
          resumed                                        fix, fill and GDS, then sign-off of both levels
                                                         and the own checks
chan-22,  an empty one                                   both levels from synthesis
top-27
========= ============================================== ================================================

In the release run's folder every stage up to the top's detailed route
matched its inputs, so make started at the ECO's tree session, whose script
changed at commit 9e0fd10. The Makefile's thread counts were kept (4 in the
partition, 10 at the top and 11 for the top's detailed route).

Databases
---------

Each database that make wrote was compared with the one of the same stage
in the earlier runs (``md5sum``):

========================================== =================================== ==================
database                                   compared with                       result
========================================== =================================== ==================
top-26r: ``eco_clock`` to ``eco``          run top-25 (same stages)            equal
top-26r: ``eco_vt``, the hold fix's lists  run top-26                          equal
top-26r: ``eco_fix``                       run top-26                          equal
chan-22: floorplan to ``grt``              run chan-21                         equal
chan-22: ``eco``, ``final``, LEF, Liberty  run chan-21                         equal
top-27: floorplan to ``cts``               run top-22                          equal
top-27: ``grt``                            run top-22                          DEF and guides equal
top-27: ``routed``                         run top-22                          equal
top-27: ``eco_clock`` to ``final``         run top-26r                         equal
========================================== =================================== ==================

Run chan-22's synthesized netlist differs from run chan-21's in its text
(the checkout's path is written into it), and every database built from it
is equal. Run top-27's global-route database differs from run top-22's in
its bytes, while the DEF and the route guides that OpenROAD writes from
the two are equal byte for byte, and so are the stage's logs but for times
and paths. The GDS files differ by their creation date. Run top-26r is therefore run top-26 rebuilt by one command, and
every figure that names run top-26 is also run top-26r's.

Results of run top-26r
----------------------

Sign-off (signoff 1.6d, from the clone at commit cb472bd, inside ``make
signoff``; the partition's is on run chan-21's databases, which make did not
rebuild):

* dcmp_chan: **SIGNOFF PASS**, 29 checks passed. Setup in func at SS
  +23.6 ps; hold in func +28.2 / +16.3 / +10.7 ps at SS / TT / FF; hold in
  shift at FF +4.2 ps; core_clk and ch_clk means 258.3 and 247.7 ps at SS;
  clock-pin slew 37.8 ps; IR 0.381%; DRC 0 judged markers; die
  11,662 um2. The release run's record gives hold in func at SS and TT
  as +30.6 and +17.7 ps for the same databases. Its report was not kept,
  so the difference was not traced, and this run's +28.2 and +16.3 ps
  stand.
* dcmp_top: **SIGNOFF OPEN** (not signed off), 29 checks passed, open on
  slack alone. Every failing item is on the ``tool:`` row of
  ``signoff/pending``: hold in func on the controllers' read data,
  mc2_rd_data[169] into u_chan2 the worst, 1,030 of 18,708 endpoints
  (-134.6 / -106.4 / -88.6 ps at SS / TT / FF). Setup in func
  +5.1 / +193.8 / +280.5 ps at SS / TT / FF; hold in shift
  +18.9 / +14.6 / +5.1 ps; setup in shift +695.9 ps at SS; clock-pin
  slew 56.2 ps; IR 2.03%; DRC 0 judged markers, LVS and routing pass;
  46,909 cells placed, utilization 69.7%; 221.0 mW at TT on the
  workload. Of the report's 99 figures only the RTL simulation time
  differs from run top-26's (12.8 against 11.0 s).

The sign-off tool's lines for the open row:

.. code-block:: text

   fail hold/func/SS: -0.13456 ns (at least 0), mc2_rd_data[169] to u_chan2/mc_rd_data[169]; 1030 of 18708 endpoints miss
   fail hold/func/FF: -0.088556 ns (at least 0), mc2_rd_data[169] to u_chan2/mc_rd_data[169]; 1030 of 18708 endpoints miss
   SIGNOFF OPEN dcmp_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

Own checks (``make own-checks`` inside ``make signoff``), all **PASS**,
and ``make signoff`` ended with exit status 0:

* flat timing of both levels on sign-off's netlists and extraction: func
  at SS setup +5.1 ps and hold +16.4 ps, func at FF hold +4.7 ps, shift at
  SS and FF hold +16.4 and +4.7 ps; the ch_clk groups meet hold by +36.4 ps
  at SS and +12.1 ps at FF;
* clock schedule: latest clock pin 592.4 ps at SS and 352.7 ps at FF,
  core_clk skew 93.4 ps at SS and 55.8 ps at FF, ch_clk skew 33.5 ps at SS and 27.9 ps at FF,
  cfg_clk 7.2 and 7.1 ps;
* scan shift through 4 chains in the partition and 20 at the top;
  four-state reset check at both levels; counter saturation;
* shares: hold buffers 3.94% (partition) and 8.03% (top), SLVT 0.10% and
  0.74%, top utilization 69.6%, widest channel 10.81 um.

Release bars (``signoff run --release``, from the same clone, into a
folder of its own for each level):

* dcmp_chan: **SIGNOFF PASS**, 29 checks passed;
* dcmp_top: **SIGNOFF FAIL**, 29 checks passed, failed slack alone (exit 1):
  the items of the ``tool:`` row, which the release bars do not admit as
  open. Its figures equal the sign-off run's above.

Hand-off
--------

``make views RUN_CHAN=chan-21 RUN_TOP=top-26r`` in the same clone, at
commit 4eb373a (the commit that names run top-26r; its flow scripts equal
cb472bd's), wrote 33 files into ``build/handoff`` (484,740,312 bytes), and
the hand-off check passed. The six user sessions read the two LEFs and the
Liberty views into fresh OpenROAD sessions and timed the top from its own
views in both modes at SS, TT and FF. Their slack figures belong to the
views against the check's own harness and are not a sign-off. The LEFs,
Liberty views and skew schedule equal run top-26's hand-off byte for byte.
The GDS and SPEF files have the same sizes and differ in their date
fields.

Run chan-22 and top-27
----------------------

Make started at 03:18 in the empty build folder. The partition went from
synthesis through its ECO, fill, GDS and views by 05:50, and the top from
synthesis through its global route by 06:35.

At 07:27 the kernel's out-of-memory killer stopped the top's detailed route
21 minutes in, at 80% of its first iteration (openroad, 25.8 GB resident).
Three other jobs shared the machine's 47 GB with it then: the own checks of
run top-26r and two sign-off runs, the top's release bars and the
partition's record. Make stopped with error 137 and left no routed
database:

.. code-block:: text

   Completing 80% with 10689 violations.
   /bin/bash: line 1: 13596 Killed   ... openroad -no_init -no_splash -exit flow/route.tcl
   make: *** [Makefile:200: build/dcmp_top/routed.odb] Error 137

The same ``make signoff`` was started again at 07:44 at the same commit,
with the route's process first in line for the killer, and resumed at the
detailed route, since every earlier stage's stamp matched its inputs. The
route ended clean at 09:00 after 13 iterations, with a database equal to
run top-22's byte for byte. Make went on into the ECO's tree session and
was stopped there at 09:04 with the working session, before the stage wrote
its database. It was started a third time at 09:23, again in the same
folder at the same commit, and resumed at the tree session. From there it
ran alone on the machine through the ECO, fill, GDS, sign-off of both levels
and the own checks, and ended with exit status 0 at 14:36.

Every database that the third start wrote equals run top-26r's of the same
stage byte for byte (``eco_clock``, the three hold sessions,
``eco_boundary``, ``eco``, ``eco_vt``, ``eco_fix``, ``final``), and so do
the VT swap lists and the hold fix's lists. Run top-27 is therefore run
top-26 built from an empty build folder.

Results of runs chan-22 and top-27
----------------------------------

Sign-off (signoff 1.6d, inside ``make signoff`` at commit cb472bd):

* dcmp_chan, run chan-22: **SIGNOFF PASS**, 29 checks passed. Of the
  report's 94 figures only the RTL simulation time differs from run
  top-26r's sign-off of run chan-21 (5.7 against 7.2 s): setup in func
  +23.6 / +161.9 / +229.2 ps at SS / TT / FF, hold in func
  +28.2 / +16.3 / +10.7 ps, hold in shift +15.8 / +9.7 / +4.2 ps, IR
  0.381%, core_clk mean 258.3 ps at SS, clock-pin slew 37.8 ps.
* dcmp_top, run top-27: **SIGNOFF OPEN** (not signed off), 29 checks
  passed, open on slack alone, on the items of the ``tool:`` row. Of the
  report's 99 figures only the RTL simulation time differs from run
  top-26r's (11.1 against 12.8 s). The tool's lines are those of run
  top-26r above, and the items are open on the pending row:

.. code-block:: text

   fail hold/func/SS: -0.13456 ns (at least 0), mc2_rd_data[169] to u_chan2/mc_rd_data[169]; 1030 of 18708 endpoints miss, by 106.1 ns in all [open: tool: ...]
   fail hold/func/FF: -0.088556 ns (at least 0), mc2_rd_data[169] to u_chan2/mc_rd_data[169]; 1030 of 18708 endpoints miss, by 77.88 ns in all [open: tool: ...]
   SIGNOFF OPEN dcmp_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

Own checks (``make own-checks`` inside ``make signoff``), all **PASS**,
with logs equal to run top-26r's but for times and paths:

* flat timing of both levels on sign-off's netlists and extraction: func
  at SS setup +5.1 ps and hold +16.4 ps, func at FF hold +4.7 ps, shift at
  SS and FF hold +16.4 and +4.7 ps; the ch_clk groups meet hold by +36.4 ps
  at SS and +12.1 ps at FF;
* clock schedule: latest clock pin 592.4 ps at SS and 352.7 ps at FF,
  core_clk skew 93.4 ps at SS and 55.8 ps at FF, ch_clk skew 33.5 ps at SS
  and 27.9 ps at FF, cfg_clk 7.2 and 7.1 ps; the skew schedule equals the
  hand-off's below byte for byte;
* scan shift through 4 chains in the partition and 20 at the top (the
  top's simulation took 1,658 s); four-state reset check at both levels;
  counter saturation;
* shares: hold buffers 3.94% (partition) and 8.03% (top), SLVT 0.10% and
  0.74%, top utilization 69.6%, widest channel 10.81 um.

Release bars (``signoff run --release`` at commit cb472bd, each level into
a folder of its own, the partition's beside the top's ECO and the top's
beside the own checks):

* dcmp_chan: **SIGNOFF PASS**, 29 checks passed;
* dcmp_top: **SIGNOFF FAIL**, 29 checks passed, failed slack alone (exit
  1), on the items of the ``tool:`` row, which the release bars do not
  admit as open. Its figures equal the sign-off run's but the simulation
  time.

Hand-off
--------

``make views RUN_CHAN=chan-22 RUN_TOP=top-27`` ran at commit 1480511
(the commit that recorded the top's route; its flow scripts equal
cb472bd's) in a second clone whose ``build/`` is the run's build folder.
It read the skew schedule from a run of the own clock schedule
(``make -f Makefile -f scripts/checks.mk own-clock``) into a folder of its
own, started once the top's sign-off had written its netlists and
extraction, while make's own checks ran beside it. That schedule equals run
top-26r's byte for byte. The views wrote 33 files into ``build/handoff``
(484,740,310 bytes), and the hand-off check passed:

.. code-block:: text

   handoff: dcmp_chan: LEF and func Liberty at ss, tt, ff equal the views in build/dcmp_chan that the top read
   handoff: PASS
   user check shift ff: PASS (figures above are the views' own, not a sign-off)
   manifest: wrote build/handoff/MANIFEST: 33 files, 484740310 bytes, runs chan-22 and top-27, commit 1480511bbf8040091def91683bbadf89dcfd2581

The six user sessions passed in func and shift at SS, TT and FF. The
netlists, LEFs, Liberty views and skew schedule equal run top-26r's
hand-off byte for byte. The GDS files have the same sizes and differ in
their date fields, and the SPEF files differ in their ``*DATE`` line
alone (two bytes shorter in the partition's).

Release 1.0
-----------

Release 1.0 was first declared on runs chan-21 and top-26 (the build folder
of the release run, with the top's ECO rebuilt as run top-26r) and is now
declared on runs chan-22 and top-27, the run from an empty build folder,
with the hand-off written from it. The layout, the views and the figures
are the same. The partition passes sign-off and its release bars. The top
ends SIGNOFF OPEN on the ``tool:`` row alone and fails its release bars on
that row, so the design is not signed off.
