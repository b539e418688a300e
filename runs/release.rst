Release run from a clean checkout (runs chan-21 and top-22)
===========================================================

What was run
------------

The release run rebuilt both levels in a clone of the repository with an
empty ``build/`` folder (``/var/cache/kyllini-dcmp/rel/main``, ``build``
linked to an empty folder beside it) and the locked limits beside the clone,
so that sign-off's ``lock`` check compared them. It did not run as one
``make`` command at one commit. Make was called four times, each time on a
newer commit of the same history, and resumed where the content stamps of
the stages (``scripts/stamp.py``) showed a change:

========== ============================== ================================================
commit     command                        stages built
========== ============================== ================================================
1dd30ea    ``make route-top final-chan``  partition from synthesis to GDS and views, top
                                          from synthesis to detailed route
6dae867    ``make final-top``             top ECO (tree, hold and functional sessions, then
                                          the first VT sessions, whose script was brought
                                          to 1d37e8a before they started), fill and GDS
e3ad354    ``make -k -j3 signoff``        sign-off of both levels; stopped during the own
                                          checks (see below)
8b91645    ``make -k -j3 signoff``        fill and GDS again from the ECO database, then
                                          sign-off of both levels and the own checks
========== ============================== ================================================

Between these commits the flow's scripts changed only in the ECO's VT
sessions (``flow/eco_vt.tcl``), which the final commit leaves out of the
default flow, and in the Makefile, which no stamp reads. At commit 8b91645
every stage's stamp matched its inputs, so a single ``make signoff`` at that
commit builds the same databases.

The databases match the trial runs byte for byte where their inputs match:

* the partition's databases equal run chan-20's through ``eco_func_ff.odb``;
  its ECO database (``eco.odb``) differs, since ``flow/eco.tcl`` connects
  the supplies before timing since commit b526cc4, and so do its final
  database and timing views (by under 0.01 ps in the arcs read). The
  partition of the release run is therefore run chan-21;
* the top's placed, tree, detailed-route and ECO databases equal those of
  runs top-20 and top-21, and its final database is built from the same
  ECO database as run top-21's; the top of the release run is run top-22,
  on run chan-21's views and GDS.

The VT sessions
---------------

At commit e3ad354 the top's finish stage built on the VT sessions' database
(``eco_vt.odb``), which their first form wrote after an extraction.
Sign-off of that database failed routing, DRC and LVS: 20,321 M2
minimum-area markers, 30,752 V1 enclosure markers and 4 wires missing from
the GDS, the detailed router's patches that the extraction had dropped from
the database. Run top-21v, which was timed alone, had not shown it. Commit
8b91645 finishes the top from the ECO database, as run top-21 did, and
commit 1a7d81a makes the VT sessions write lists of swaps and apply them to
the routed database without an extraction.

Results
-------

Sign-off (signoff 1.6d, from the clone at commit 8b91645, with the locked
limits compared by the ``lock`` check at both levels):

* dcmp_chan, run chan-21: **SIGNOFF PASS**, 29 checks passed. Setup in func
  at SS +23.6 ps; hold in func +30.6 / +17.7 / +10.7 ps at SS / TT / FF;
  output hold in shift at FF +4.2 ps; core_clk and ch_clk means 258.3 and
  247.7 ps at SS; clock-pin slew 37.8 ps at TT; data slew 267.4 ps at
  worst; IR VDD 0.381%, VSS 0.295%; DRC and LVS pass; die 11,662 um2;
  39,076 cells placed; 36.5 mW at TT on its bench.
* dcmp_top, run top-22: **SIGNOFF OPEN**, 27 checks passed; open: slack,
  clocks and electrical, every failing item on a row of ``signoff/pending``.
  Setup in func at SS -5.3 ps on 4 endpoints (TNS -14.4 ps,
  u_meta_cache/s2_hit into u_dispatch/gen_command[3].block_q[9]); output
  setup -4.4 ps on scan_out[15] and hold in func on 1,030 endpoints
  (-134.6 / -106.4 / -88.6 ps at SS / TT / FF), the ch_clk items on their
  ``tool:`` rows; hold in shift passes (+3.8 ps at SS, +2.9 ps at FF);
  clock-pin slew 74.2 ps at TT on 10 pins; one data pin at 363.2 ps at SS
  (350.2 at TT, 344.8 at FF); port skew core_clk 30.0 ps at SS; IR VDD
  2.03%, VSS 1.78%; DRC and LVS pass; die 95,108 um2; 44,929 cells placed;
  220.9 mW at TT on the workload. These figures equal run top-21's.

Own checks (``make own-checks`` inside ``make -k -j3 signoff``):

* scan shift, four-state reset and saturation pass at both levels; shares
  pass (partition: hold buffers 3.94%, SLVT 0.10%; top: hold buffers 6.16%,
  SLVT 0.69%, widest channel 10.81 um);
* clock schedule: PASS. Latest clock pin 593.9 ps at SS and 355.6 ps at FF,
  core_clk skew 93.5 ps at SS and 57.4 ps at FF, ch_clk means 268.3 to
  268.8 ps at SS, core_clk means 555.5 ps (top) and 562.9 to 569.8 ps
  (partitions) at SS, late-derated;
* flat timing: FAIL on its listed row. Func SS setup -5.3 ps (as in
  sign-off) and hold +3.8 ps; func FF hold -8.6 ps on the held lines of
  entry 3; shift at SS passes (setup +349.4 ps, hold +19.5 ps);
  shift at FF passes (setup +625.0 ps, hold +2.9 ps).

The make command therefore ended with an error status, from the flat
timing check alone.

Hand-off
--------

``make views RUN_CHAN=chan-21 RUN_TOP=top-22`` at commit b8dd101 (whose
flow scripts equal 8b91645's but for the VT sessions, which the default
flow does not run) wrote 33 files into ``build/handoff``: GDS, LEF, netlist
and SPEF of both levels, Liberty of both levels in both modes at SS, TT and
FF (each corner and mode written in a session of its own), the SDC of both
modes with ``constraints/outside_clock.tcl``, and the skew schedule from the
own clock check. The hand-off check passed, and the six user sessions
(``scripts/check_views.tcl``) read the top's and the partition's LEF and
Liberty into fresh OpenROAD sessions and timed the top from its own views
in both modes at SS, TT and FF; their slack figures are those of the
views against the check's own harness, not a sign-off. The manifest
(481,614,406 bytes) names runs chan-21 and top-22 and commit b8dd101.

Release bars
------------

``signoff run --release`` on each level, from the clone, into
``build/signoff_release``:

* dcmp_chan: **SIGNOFF PASS**, 29 checks passed (exit 0);
* dcmp_top: **SIGNOFF FAIL**, 27 checks passed, failed slack, clocks and
  electrical (exit 1): the release bars admit no open item, and these are
  the items that ``signoff/pending`` lists, two of them ``tool:`` rows.

Release 1.0 is declared on this run with the top not signed off; the
README's Status lists what is not.
