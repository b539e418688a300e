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
