Kyllini-DCMP timing constraints
===============================

``dcmp_top`` and its channel partition ``dcmp_chan`` are each timed in two
modes, ``func`` and ``shift``, from one SDC a mode. The SDC files are in ps
and fF, the units of the ASAP7 libraries, while the sign-off configurations
and design files give times in ns.

=================================== ========= ======= ==========================
file                                level     mode    read by
=================================== ========= ======= ==========================
constraints/dcmp_chan.func.sdc      dcmp_chan func    flow and sign-off
constraints/dcmp_chan.shift.sdc     dcmp_chan shift   sign-off
constraints/dcmp_top.func.sdc       dcmp_top  func    flow and sign-off
constraints/dcmp_top.shift.sdc      dcmp_top  shift   sign-off
=================================== ========= ======= ==========================

Each file is self-contained, because the flow reads copies of it from its
build folders. It sources the sign-off command's ``/opt/signoff/sdc.tcl`` for
the mean clock arrival, and is laid out in the same order: clocks, mode,
drivers and loads, derates, port budgets by interface, and exceptions.

Clocks
------

========= ===== ========= ================================ ========== ===========
level     mode  clock     defined on                       period     uncertainty
                                                                      setup / hold
========= ===== ========= ================================ ========== ===========
dcmp_top  func  core_clk  port core_clk                    1,111 ps   35 / 8 ps
dcmp_top  func  cfg_clk   port cfg_clk, rising edges       2,222 ps   70 / 8 ps
                          aligned with core_clk
dcmp_top  func  ch_clkn   port ch_clkn (n = 0 to 3)        1,250 ps   40 / 8 ps
dcmp_top  shift scan_clk  port scan_clk                    10,000 ps  35 / 8 ps
dcmp_chan func  core_clk  port core_clk                    1,111 ps   35 / 8 ps
dcmp_chan func  ch_clk    port ch_clk                      1,250 ps   40 / 8 ps
dcmp_chan shift scan_clk  port core_clk                    10,000 ps  35 / 8 ps
========= ===== ========= ================================ ========== ===========

core_clk and cfg_clk are timed together as synchronous clocks, with no clock
group between them, so the CSR paths across the 2:1 boundary are timed
cycle by cycle. Each ch_clk is asynchronous to core_clk and to the other
channels. No clock group is declared for them either, since a group would
remove the delay bound on the crossings. The only paths between them are
the synchronizers listed under Exceptions, and any other path shows up as a
timing failure.

In ``shift`` the clock muxes at the top's core_clk and cfg_clk roots select
scan_clk, and each partition's ch_clk mux selects the partition's core_clk
pin. That is why the partition's scan_clk is defined on its core_clk pin,
and why neither level defines core_clk, cfg_clk or ch_clk in that mode.

Modes
-----

============ ============ =========== ==============================================
mode         test_mode    scan_en     effect
============ ============ =========== ==============================================
func         0            0           functional clocks, scan muxes pass data
shift        1            1           scan_clk everywhere, synchronized resets held
                                      inactive, clock gates open
============ ============ =========== ==============================================

Both pins are held by set_case_analysis. In ``shift`` the top also holds
ch_clk0 to ch_clk3 at 0, because each partition's ch_clk mux then selects
its core_clk pin and the channel clocks reach no register. The partition's
timing view cannot show that mux, so without the case analysis its ch_clk
pins would count as unclocked register clocks. The partition's own shift
run times its ch_clk registers on scan_clk.

Drivers, loads and derates
--------------------------

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R, and every
output carries 10 fF. Every cell and net is derated by 5%, early and late,
on clock and data paths. The fakeram_256x128, fakeram7_64x21 and
fakeregfile_128x64 macros have a typical view only, so their cell delays are
derated by 10% each way. The partition's timing views are written from a
copy of its func SDC without set_driving_cell and set_load, because
write_timing_model would add the clock driver's delay and the 10 fF output
load to every arc. With the load left in, the partition's clock-to-output
arcs at FF were 25 ps late at the top's loads of 1 to 3 fF, so that hold
into the top read 25 ps too well.

Port budgets
------------

The budgets themselves are the specification's (Clock plan, Port budgets).
This section gives how the SDC writes them. Sign-off counts a budget from
the mean clock arrival at the block's registers, while the outside register
is clocked later, at the outside clock given below. Every port delay is
therefore set against the register nearest the mean (``at_mean_arrival``),
and the difference between the outside clock and the mean is written in:

================ ================================================
delay            value
================ ================================================
input -max       budget + (outside clock - mean arrival)
input -min       0
output -max      budget
output -min      -(outside clock - mean arrival)
================ ================================================

Input -min and output -max leave the difference out, since it would only
relax them.

=========== ================================ ========= ========== ========== ============
level       ports                            clock     budget     outside    planned mean
                                                                  clock
=========== ================================ ========= ========== ========== ============
dcmp_top    req_*, rsp_*                     core_clk  450 ps     600 ps     540 ps
dcmp_top    mcn_req_*                        core_clk  500 ps     600 ps     540 ps
dcmp_top    mcn_rd_*                         ch_clkn   560 ps     600 ps     240 ps
dcmp_top    axil_*                           cfg_clk   1,200 ps   600 ps     540 ps
dcmp_top    scan_in, scan_out (func)         chain's   1 ps       600 ps     540 ps, 240
                                             clock                           on ch_clk
dcmp_top    every data port (shift)          scan_clk  2,000 ps   600 ps     540 ps
dcmp_chan   cmd_*, ctl_enable, line_*,       core_clk  600 ps     285 ps     270 ps
            sts_ch_reset
dcmp_chan   mc_req_*                         core_clk  540 ps     345 ps     270 ps
dcmp_chan   mc_rd_*                          ch_clk    600 ps     600 ps     240 ps
dcmp_chan   scan_in, scan_out (func)         chain's   250 ps     345 ps,    270 ps,
                                             clock                600 ps on  240 ps on
                                                                  ch_clk     ch_clk
dcmp_chan   every data port (shift)          scan_clk  2,500 ps   345 ps     270 ps
=========== ================================ ========= ========== ========== ============

The top has no ch_clk register of its own, since every ch_clk register is
inside a partition. Once the tree is built its ch_clk mean is therefore 0,
and mcn_rd_* count from the pin edge with the full 600 ps added. The
partitions' timing views then add their own ch_clk trees on the capture
side. Ideal clocks take those trees out of the views' input checks, so
before the tree the planned mean is the partition's ch_clk tree (240 ps),
which keeps the placed budget of these paths at what sign-off times. With a
planned mean of 0 the read data missed setup by 144 ps on placed wires
without any wire to speak of (records ``top_placement.rst``).

The tester drives scan_in and reads scan_out only in ``shift``, at
scan_clk, so the specification budgets the scan ports in ``shift`` alone. In
``func`` they carry the driver and the load and nothing else. They are still
timed there, because the ASAP7 scan flops check setup at SI whatever the
value of SE, because a scan_out is a functional register's output, and
because ``check_setup`` wants every port constrained. The top therefore
times them against the outside edge itself, which gives the wire and the
first or last register the whole cycle and keeps their hold checks. The
SDC writes this as a budget of 1 ps, because sign-off's sdc check reads an
output -max of 0 as missing (seen on the synthesized top, where 0 failed
and 1 ps passed). The project's own configuration gives these ports a bar
of 0 in ``func``, since the specification gives them none. The partition keeps 250 ps of its cycle for the top's repeated wire
from the west edge to the farthest partition, about 300 um. With the
earlier 450 ps top budget in ``func`` (700 ps in the partition), the top
needed port buffers and repeaters on its ch_clk scan outputs and still
missed output setup by 287.6 ps at SS (run top-13).

The ch_clk chain (scan_in[3] and scan_out[3]) counts from the ch_clk mean.
A shorter ch_clk tree moves the outside clock further ahead of the registers
and takes the difference from this chain and from mc_rd_*. In run chan-7 the
unpadded ch_clk tree came to 145 ps, and scan_in[3] missed setup by 39.6 ps
with no wire at all between its pin and the first flop. The tree is now
padded to 240 ps, which leaves this chain about 85 ps.

Outside clocks at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outside latencies above are SS figures. ``constraints/outside_clock.tcl``,
which every SDC sources, scales them at the other corners by the ratio at
which this block's own tree scales: 0.72 at TT and 0.56 at FF (run chan-7).
It reads the corner from ``SIGNOFF_ROLE`` in a sign-off session and from the
scene name in a flow session. Where the flow loads SS and FF together,
setup takes the larger lead (SS) and hold the smaller (FF). The SS lead at FF
asked scan_out[3] for 155 ps more hold delay than the outside logic needs,
more than its setup slack, and repair gave up on it (run chan-10). The FF
lead leaves SS hold short on the same port (20 ps in the flow in run chan-9,
more against the whole SS lead), so the ECO stage runs at SS alone, where
the lead is exact, and repairs what is left. Added hold delay only helps at
FF. A lead below zero is
taken as zero, so that no budget falls under the specification's. With constant outside latencies, run chan-7
asked every output for about 250 ps of hold delay at FF, and the flow had to
leave the outputs out of hold repair (output hold -447 ps at FF, and -329 ps
at SS on scan_out[3], whose 455 ps lead over the short ch_clk tree was never
repaired). The flow now repairs output hold like any other.

The mean arrival
~~~~~~~~~~~~~~~~

Once the clock tree is built, the mean is measured by ``mean_clock_arrival``
and the reference register is chosen by ``at_mean_arrival``, both from
``/opt/signoff/sdc.tcl``. Before the tree, with ideal clocks, the planned
mean in the table stands in, so that placement is not asked for input paths
that are 540 ps shorter than they will be. When the flow has more than one
corner loaded, setup takes the latest corner's mean and hold the earliest.

A sign-off ``--early`` run reads the SDC as after the tree, but with ideal
clocks the measured mean is 0. The full outside clock is then added, which
is stricter than the built design and passes the early check's bounds.

Exceptions
----------

Every exception is written right under the comment that gives its reason,
and every crossing keeps a delay bound: set_max_delay with
``-ignore_clock_latency`` for setup, and set_false_path ``-hold``. The
bound is 1,000 ps, the specification's longest.

=========== ============================== =============================== ==========================================
level       from                           to                              reason
=========== ============================== =============================== ==========================================
dcmp_chan   ch_clk (write_gray)            u_landing Gray synchronizers,   one bit changes per ch_clk edge, and the
                                           first stage                     bound is under one ch_clk period
dcmp_chan   ch_clk (ch_up)                 u_ch_up_seen, first stage       a level that changes only around a reset
dcmp_chan   core_clk (release_ch)          u_ch_reset, both stages         asserts the ch_clk reset asynchronously,
                                                                           released through the synchronizer
dcmp_chan   ports core_rst_n, ch_rst_n     reset synchronizers and         asynchronous resets, in both modes
                                           u_ch_rst_seen
dcmp_top    ports core_rst_n, cfg_rst_n,   reset synchronizers and the     asynchronous resets, in both modes
            ch_rst_n0 to 3                 partitions' reset pins
=========== ============================== =============================== ==========================================

In ``shift`` both sides of every synchronizer run on scan_clk, so the
crossing exceptions are left out of the shift SDCs and those paths are
timed like any other.

The flow
--------

The flow reads the func SDC of each level. After the clock tree is built it
must set ``::clock_tree_built`` to 1 and read the SDC again, ahead of timing
repair, so that the port delays move to the built tree's mean and gain their
reference register. Every later session must set the variable before it
reads the SDC, or the port delays fall back to the planned mean with the
clocks propagated, which is optimistic. Reading the SDC again in the same
session is safe.

Note that OpenSTA's check_setup lists two things that sign-off accepts. The
partition's ch_clk registers are listed as having two clocks, because the
clock mux is mapped to gates and check_setup does not apply case analysis
there, while timing does. The first stage of the ch_rst_n synchronizer is
listed as an unconstrained endpoint, although the set_max_delay from
ch_rst_n bounds it (report_checks shows the path in group path delay).

Sign-off configurations
-----------------------

signoff/dcmp_chan.toml and signoff/dcmp_top.toml include the locked limits
of their level and add what follows the implementation.

==================== =====================================================================
entry                contents
==================== =====================================================================
files                the flow's netlist (build/NAME/synth.v), and final.odb and final.gds
mode                 func and shift, each with its SDC
timing.port          the partition's budgets from the table above (the top's are locked)
macro                each SRAM with its model in rtl/models, and at the top dcmp_chan
                     with the views of its own build (``chan`` under vars)
inserted             scan ports, with scan_en and test_mode held at 0
crossing             every synchronizer, the reset synchronizers in each mode, and at the
                     top the partitions' reset pins, which each partition checks itself
power (top)          the IR sources, in signoff/dcmp_top.power.toml, which the top includes
==================== =====================================================================

A partition is fed at its M6 supply pins, which needs no setting, and each
dcmp_chan instance at the top is counted with its own run's power. The top's
IR sources are written by scripts/power_sources.tcl from the top's routed
database. The bumps form a checkerboard centred on the die: rows 50 um apart,
and in each row a bump every 25 um, VDD and VSS in turn, with the order
swapped from row to row. Each supply then has a bump every 50 um along a row
and one in every row, so that no edge of the die lies more than about 25 um
from a row of either supply. The script puts a 16 um pad footprint on the M9
strap of its supply nearest to each site, and fails if a pad covers no strap
of its net. Chip integration must place the block on a bump map of this
pitch and phase, or run the IR analysis again on its own:

.. code-block:: sh

   ODB=build/dcmp_top/final.odb OUT=signoff/dcmp_top.power.toml \
     openroad -no_init -no_splash -exit scripts/power_sources.tcl

The file must be written again whenever the top's die or grid changes. The
sources in use until run top-10 came from an earlier floorplan, 231 um tall
against the 244.6 um of run top-10, and left VDD's last row 70 um under the
north edge.

Checking the constraints
------------------------

You can check a level's constraints before routing with the sign-off
command, which reads every mode at every corner:

.. code-block:: sh

   signoff run signoff/dcmp_chan.toml --early build/dcmp_chan/place_global.odb --out build/check/early-chan
   signoff run signoff/dcmp_top.toml --early build/dcmp_top/synth.v --out build/check/early-top

CI runs both on every landing (``.ci/run``).
