Partition runs chan-20e and chan-20: ECO repairs on the global route
=====================================================================

Cause
-----

Run chan-19 ended SIGNOFF OPEN on one output hold miss at FF:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail output_hold/func/FF: -0.000467 ns (at least 0), u_landing/write_gray[5]$_SDFF_PN0_/QN to scan_out[3]; 1 of 566 endpoints miss, by 0.000467 ns in all

The ECO's hold sessions timed the routed wires of run chan-18, but every
net that they or an earlier session changed was timed without wire:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The functional FF session repaired scan_out[3] to the 12 ps hold margin on
that view, and the last session then routed the partition again from a
new global route. The flow's own FF timing after that route read +1.1 ps
on the path and sign-off read -0.5 ps. Setup at SS was +0.5 ps, on the
ch_clk scan input into u_reset/ch_up.

Fix
---

Each ECO session now routes its own changes globally and repairs a second
time on that route, ahead of the detailed route (see the back-end document,
ECO). A session loads the database's guides as the global route, times the
nets that the earlier sessions changed on their global route and every
other net on its extracted wires, repairs, legalizes and routes the changed
nets incrementally, times again and repairs again. The last session routes
the partition in detail along the guides (``eco_route incremental``), as
the top does, instead of routing it again from scratch.

Two traps were met on the way:

- The global router reroutes a net only when its pins change after the
  guides are loaded. Loaded after the clock session's leaf splits, the
  guides gave the new leaf nets no route, and the first trial stopped in
  the next session:

  .. code-block:: text

     [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  With a guide made for each net that had none, the split leaves' parents
  were still missing their new pins
  (``[WARNING EST-0026] Missing route to pin clkbuf_leaf_5_ch_clk_mux_split1/A``).
  Every session, the clock session included, now loads the guides before
  its first edit.
- ``insert_buffer`` in the FF session's slew split crashed once the
  parasitics came from the global route
  (``Signal 8 received`` in ``dpl::Opendp::pointOffMacro`` under
  ``rsz::Resizer::insertBufferPostProcess``). The session now legalizes
  once with every cell held before it splits.

Note that a net which the incremental router routes again loses its
detailed wire there, so the extraction after each repair leaves it to the
global route's estimate (``0 old wires destroyed`` in the session logs).

The partition's ``setup_margin`` for the tree and global-route stages also
went from 5 to 20 ps, so that setup keeps tens of ps at SS through the
detailed route and the ECO. Run chan-18 left global route at +5.5 ps with
the 5 ps margin and signed off at +0.5 ps after the ECO.

Run chan-20e: the reworked ECO on run chan-18
---------------------------------------------

Run chan-20e takes run chan-18's routed database, the input of run chan-19,
through the reworked ECO, finish, GDS and views (four threads), and reads
the current SDC, in which the scan ports keep 250 ps in func instead of
700 ps. The session reports show the second repair at work:

.. code-block:: text

   eco_func_ff_before: worst slack min -13.5
   [INFO RSZ-0032] Inserted 108 hold buffers.
   eco: eco_func_ff_groute, 386 changed nets on the global route, 0 old wires destroyed
   eco_func_ff_groute: worst slack min 11.9
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco_before: worst slack max 8.5
   eco_groute: worst slack max 32.8

The functional FF session no longer splits the slow nets of the shift FF
session a second time (``eco: 0 nets split for slew at FF``), since it
times them on their new global route. The detailed route along the guides
ended with no violation. Sign-off's timing groups on the result:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 85 s
   FAIL  slack        45 of 46 items passed, 85 s
           fail pending/output_hold/func/FF: nothing fails under the pending row dcmp_chan:slack:output_hold/func/FF: remove the row
   PASS  clocks       13 of 13 items passed, 240 s
   FAIL  sdc          21 of 23 items passed, 241 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2]: [0, 0.337] ns against the mean clock arrival at SS (min at most 0, max at least 0.7); ...

Every slack item passes, and the pending row of run chan-19 is removed.
The ``sdc`` failures come from the scan port budgets of the sign-off
configuration, which still ask for 700 ps in func while the SDC gives
250 ps. Sign-off's timing on run chan-19's final database with the current
SDC reads setup +28.4 ps at SS (mc_rd_data[23] into u_landing) and the
same -0.5 ps output hold miss, so that is the baseline below.

Run chan-20: the partition from synthesis
-----------------------------------------

Run chan-20 builds the partition from synthesis with the current SDC, the
20 ps setup margin and the reworked ECO (four threads, about 2 h 15 min to
views). Synthesis ran again because the SDC changed, and the netlist has
36,410 cells as before. The global-route stage ended with no overflow:

.. code-block:: text

   Total          1415653        425220           30.04%             0 /  0 /  0
   grt_unrepaired: worst slack max -5.6
   grt: worst slack max 19.7
   grt: worst slack min 12.0
   grt: core_clk ss 5246 pins, mean 282.3 ps, min 265.7, max 305.2
   grt: ch_clk ss 275 pins, mean 262.3 ps, min 253.9, max 294.9

The clock means at global route are on the global route's estimate, which
read 11 to 24 ps above the extracted figures in run chan-18. The detailed
route ended with no violation and setup at +17.0 ps at SS on the extracted
wires. The ECO split three clock leaves and four slow nets at FF, added 154
hold buffers and swapped six cells to a faster threshold voltage for setup
(+17.0 to +28.2 ps on the global route), and its detailed route along the
guides ended with no violation. The full sign-off run
(``build/c20/signoff/dcmp_chan``, from a configuration copy, not recorded):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 92 s
   PASS  clocks       13 of 13 items passed, 238 s
   FAIL  sdc          21 of 23 items passed, 239 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2]: [0, 0.3367] ns against the mean clock arrival at SS (min at most 0, max at least 0.7); ...
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2]: [-0.08666, 0.25] ns against the mean clock arrival at SS (min at most 0, max at least 0.7); ...
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.023559, recorded as 0.000468 (within 0.0222)
   SIGNOFF FAIL dcmp_chan (not signed off): 26 passed; failed: sdc, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every slack, clock, electrical, IR, DRC and LVS item passes. The ``sdc``
failure is the scan port budget of the sign-off configuration (700 ps in
func), which the SDC no longer gives. The ``record`` failure is the setup
figure, which moved from +0.5 ps to +23.6 ps and is not recorded. The lock
check was not applicable, since the run was made from a checkout without
the lock folder beside it.

Signed off again from the project root with the configuration of commit
e80c95e, whose scan entry bars the ports at 250 ps in func as the SDC gives
them (``signoff run`` on a copy pointing at ``build/c20``, ``--record``),
the same database passes every check:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 324 s
   PASS  slack        45 of 45 items passed, 129 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmp_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run also gives mutants 27 of 30 and 18 of 20, coverage 99.4% of lines
and 98.0% of branches, and 57.01% utilization by sign-off's count. Run
chan-20 is the partition of record.

Results
-------

Sign-off figures, worst over the modes' endpoints. Run chan-19's setup is
given as recorded and, in parentheses, with the current SDC. Run chan-20e
ran sign-off's timing groups alone.

================================ ================= ================= =================
figure                           chan-19           chan-20e          chan-20
================================ ================= ================= =================
setup WNS, func, SS              +0.5 (+28.4) ps   +31.5 ps          +23.6 ps
setup WNS, func, TT / FF         +144.1 / +225.0   +179.1 / +252.9   +161.9 / +229.2
setup WNS, shift, SS             +890.8 ps         +889.5 ps         +886.4 ps
setup TNS, every mode            0                 0                 0
hold WNS, func, SS / TT / FF     +24.4 / +8.4 /    +25.7 / +17.7 /   +28.2 / +16.3 /
                                 -0.5 ps           +8.6 ps           +10.7 ps
hold WNS, shift, SS / TT / FF    +20.4 / +9.7 /    +19.8 / +10.5 /   +15.8 / +9.7 /
                                 +4.4 ps           +3.2 ps           +3.3 ps
hold TNS, every mode             -0.5 ps           0                 0
data slew, worst (320 ps)        295.1 ps          268.8 ps          271.4 ps
IR drop VDD / VSS                0.262 / 0.284%    not run           0.381 / 0.295%
DRC judged markers, LVS          0, pass           not run           0, pass
core_clk mean at SS              259.5 ps          258.0 ps          258.3 ps
ch_clk mean at SS                253.6 ps          251.1 ps          247.7 ps
clock skew                       77.5 ps           75.5 ps           70.2 ps
port skew, func core_clk, SS     15.9 ps           16.7 ps           14.0 ps
port skew, func ch_clk, SS       13.5 ps           9.0 ps            12.4 ps
clock-pin slew at TT             41.4 ps           40.9 ps           37.8 ps
hold-buffer share                4.16%             4.13%             3.94%
utilization (own script)         56.8%             56.7%             56.6%
standard cells                   39,284            39,260            39,076
die area                         11,662 um2        11,662 um2        11,662 um2
power (workload, TT)             36.5 mW           not run           36.5 mW
================================ ================= ================= =================

The worst hold in both new runs is output hold in shift at FF on a
line_data port (+3.2 ps on line_data[274] in run chan-20e, +3.3 ps on
line_data[307] in run chan-20, +4.4 ps on line_data[274] in run chan-19).
The ECO's shift FF session reported no endpoint under 12 ps, and run
chan-19 read about the same on that port, so the figure does not come from
the new route. The flow's timing of these output ports in shift was not
compared with sign-off's. Output hold on scan_out[3] at FF is now at least
13.0 ps in run chan-20e. The die stays 88.506 x 131.76 um, within the
11,700 um2 goal, and both clock means meet the plan at SS. The own scan
simulation shifts all four chains of run chan-20 (109 s), and the own
shares script passes run chan-20 and run chan-20e.

Not run
-------

- Run chan-20e had no full sign-off, so its IR drop, DRC, LVS and power
  were not measured. Its own scan simulation was not run.
- Run chan-20e was not recorded, and neither new run has run through a
  top. The own flat timing, clock schedule and reset checks need the top
  and were not run.
- Sign-off's lock check was not applicable from the worktree. The
  recorded run from the project root passed it.
- The ECO's new scripts were run at the partition alone. The top's ECO uses
  the same sessions and was not run with them.
