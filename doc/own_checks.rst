Kyllini-DCMP own sign-off checks
================================

Kyllini-DCMP is signed off by ``signoff`` at both levels and by five short
scripts of its own. The scripts cover what ``signoff`` does not: they flush
the scan chains, look for unknown outputs after reset, time the partitions and
the top as one netlist, measure the clock plan and count hold buffers and SLVT
cells. Each prints its progress, ends with a
``PASS`` or ``FAIL`` line and exits 1 on failure. A script that cannot run
(a missing tool, database, netlist, parasitics file or report line, an
unreadable statement, a time-out) fails in the same way.

Running the checks
------------------

The checks are make targets in ``scripts/checks.mk``, which the main
Makefile includes. ``make own-checks`` runs them all.

================ ============================================ ======================
target           script                                       reads
================ ============================================ ======================
own-scan         ``scripts/scan_shift_sim.py``                both levels' databases
own-xcheck       ``scripts/xcheck_reset.py``                  the RTL of each level
own-shares       ``scripts/cell_shares.tcl``                  both levels' databases
own-flat         ``scripts/flat_timing.tcl``                  netlists and SPEF
own-clock        ``scripts/clock_schedule.py``                netlists and SPEF
================ ============================================ ======================

These variables select the inputs:

================ ============ =====================================================
variable         default      meaning
================ ============ =====================================================
OWN_STAGE        final        database read at each level, ``build/LEVEL/STAGE.odb``
OWN_DIR          build/own    folder for logs, reports and the skew schedule
OWN_PARASITICS   extracted    ``extracted`` reads signoff's ``layout/final.v`` and
                              ``parasitics/SS.spef`` or ``FF.spef`` under
                              ``build/signoff/LEVEL``; ``estimate`` writes netlists
                              and estimates from the OWN_STAGE databases (from their
                              global routes where they hold guides, else placement)
OWN_THREADS      4            threads of each timing session
================ ============ =====================================================

A figure that fails prints a line such as
``flat: pending flat_timing/hold/func/ff -12.5 ps``. Its key has no colon, so
it can stand in ``signoff/pending`` as one of the project's own rows until
the target is met.

Scan shift simulation
---------------------

The script writes a Verilog netlist of each level from its database with
``write_verilog`` and traces every chain from ``scan_in`` through the ``SI``
and ``QN`` pins of the scan flops to ``scan_out``. It passes through buffers
and inverters on the way, and at the top it follows each chain into its
partition and uses the partition's own trace for the part inside. Because
``SDFHx1`` has only ``QN``, every flop inverts. The trace counts the
inversions, and the expected output is the input pattern delayed by the
chain's length and inverted when the count is odd.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and the resets high,
and clocks ``scan_clk`` at the top or ``core_clk`` at the partition, which is
the partition's shift clock. Each chain gets a walking one, a walking zero and
random bits, for the longest chain's length plus 64 cycles, and every bit
that reaches ``scan_out`` is compared. Icarus runs the kit's own cell models
from a copy in the work folder, with ``rtl/models`` for the macros.

Note that the copy gives every flop and latch output a delay of 50 ps. With
zero delay, a flop behind a clock gate or the clock muxes sees its edge a few
delta cycles late and captures the value that its ungated neighbour has just
launched, which breaks a correct chain in simulation.

The check fails when a chain is broken or branches, when a scan flop is on no
chain or on two, when ``scan_out`` has more than one driver, and when any bit
that reaches ``scan_out`` is wrong or unknown.

Before writing the netlist, the script renames every net that has a port's
name without being connected to that port, and prints a warning for each.
``write_verilog`` would otherwise print such a net under the port's name and
short its driver onto the port. Both placed databases have such nets: stale
port buffers fed by tie cells on ``scan_out[0-3]`` of the partition and
``scan_out[16-19]`` of the top, and chain nets behind repair buffers on the
top's ``scan_out[8-15]``. A final netlist written without the renaming shows
the short, and the script then fails on the second driver.

Four-state reset check
----------------------

The script elaborates the level's RTL (the ``files`` of
``designs/LEVEL.json``, ``rtl/models`` and a model of ``ICGx1_ASAP7_75t_R``
in ``scripts/xcheck/``) with yosys and simulates the result in Icarus. Every
register starts unknown, and every input without a value in the table below
stays unknown throughout. Icarus cannot read some of the SystemVerilog of
``dcmp_header_decode`` and ``dcmp_decomp``. The elaborated form also writes
every branch as a multiplexer, which passes an unknown select on instead of
taking the ``else`` branch, so the check is stricter than a simulation of the
source would be.

================================================ ===========================
inputs                                           value
================================================ ===========================
``test_mode``, ``scan_en``                       0
request valids (host, command, AXI4-Lite)        0
``mcN_rd_valid``, ``mc_rd_valid``                0
readies (response, line, write response, read    1
data, controller request), ``ctl_enable``
data, addresses, ``scan_in``                     unknown
================================================ ===========================

Every clock runs from the start, the channel clocks at phases of their own.
Each reset is held low for its minimum length (20 ns for ``core_rst_n`` and
the channel resets, 35.6 ns for ``cfg_rst_n``). After the last reset rises,
the control outputs are sampled at every falling ``core_clk`` edge for 200
cycles, which covers the tag sweep.

========= =====================================================================
level     control outputs
========= =====================================================================
top       ``req_ready``, ``rsp_valid``, ``mc0_req_valid`` to ``mc3_req_valid``,
          ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``,
          ``axil_rvalid``, ``scan_out``
partition ``cmd_ready``, ``line_valid``, ``mc_req_valid``, ``sts_ch_reset``
========= =====================================================================

The check does not sample outputs during reset, nor between the release of
``core_rst_n`` and that of ``cfg_rst_n``. It drives no traffic, so it shows
only that reset alone leaves every control output known.

Flat timing
-----------

``flat_timing.tcl`` runs in ``sta`` with one corner (``FLAT_CORNER``, ``ss``
or ``ff``) and one mode (``FLAT_MODE``, ``func`` or ``shift``) per session. It
reads the corner's cells and macros, links ``dcmp_top`` over the partition's
netlist rather than its timing view, reads the top's SPEF and the
partition's SPEF once for each copy (``read_spef -path u_chanN``) and reads the
top's SDC with propagated clocks. It reports setup and hold WNS and TNS, the
worst endpoints and the worst paths through the partitions' command and line
pins, and fails on any negative slack.

The sequential libraries are read from copies, written for each session
into ``FLAT_LIBERTY_DIR``, in which the clock gates' clock arc has lost its
condition ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 in shift,
OpenSTA passes no clock through a gate with that condition, and the
registers behind the gates would go untimed and out of the outside clock's
mean arrival. Sign-off times them in the same way. On run top-25 in shift
at FF the hold WNS went from 5.6 ps to 4.1 ps with the copies. A library
without the condition stops the check.

The top's SDC says nothing about the crossings inside a partition. The
loader therefore reads the exceptions of the partition's own SDC and applies
each to every copy, with the copy's cells and its ``ch_clkN``. It fails on an
exception that it cannot move this way. The partition's reset-pin bounds are
left out, because the top's SDC bounds the same pins from its ports.

The script reads the same netlists and parasitics as a whole ``signoff`` run
and fails while they do not exist, which is the case until the levels are
routed.

Clock schedule
--------------

``clock_schedule.py`` loads the flat hierarchy in the same way as flat
timing, in four sessions: mode func and mode shift, each at SS and FF. Each
session reads the early and late rise latency of every register clock pin
and SRAM clock pin from the top's clock pins. The planned latency is 540 ps
for every ``core_clk`` and ``cfg_clk`` endpoint, at either level, plus the
endpoint's scheduled offset, and 240 ps for the channel clocks, the
partition's ch_clk tree. An offset is read from the variable
``clock_offsets`` of ``flow/LEVEL/settings.tcl``, a list of pin patterns and
offsets in ps (relative to the level, so a partition's patterns apply to all
four copies). Without that variable no endpoint carries an offset.

In func every pin must be reached by exactly one functional clock. In shift
the root muxes and each partition's ch_clk mux pass ``scan_clk`` into the
core_clk route, and every pin must be reached by ``scan_clk`` alone. Shift
has no planned latency of its own, so only the cap and the skew are checked
there.

=================================== ===== ======= ===========================================
quantity                            mode  corners limit
=================================== ===== ======= ===========================================
latest clock pin, offsets included  func  SS, FF  600 ps
core_clk skew over the hierarchy    func  SS, FF  100 ps beyond scheduled offsets
cfg_clk and each ch_clkN skew       func  SS, FF  80 ps beyond scheduled offsets
each scheduled offset               func  SS, FF  within 15 ps of its planned latency
port registers                      func  SS, FF  no offset, within 30 ps of their clock's mean
latest clock pin, offsets included  shift SS, FF  600 ps
scan_clk skew over the hierarchy    shift SS, FF  80 ps beyond scheduled offsets
=================================== ===== ======= ===========================================

Skew is taken from the late latencies of one corner, less each endpoint's
offset. The late latencies carry the SDC's 5% OCV derate, so every figure
of the schedule reads above the flow's own clock reports, which are
nominal: on run top-18's global route the top's registers average 577.1 ps
here and 543.3 ps in the flow (about 6% apart), and their latest pin reads
624.9 ps here and 587.6 ps in the flow. Note that a nominal mean of 540 ps
therefore leaves less room under the 600 ps cap in this check than the
specification's budget (Why 540 ps) assumes. The script also prints the
mean latency of each clock at the top and in each partition.

Port registers
~~~~~~~~~~~~~~

A port register captures from an input port of ``dcmp_top``, or launches
to one of its output ports, through combinational logic only. The func
sessions find them as sign-off does: the endpoints of the timed paths from
every input that is not a clock, and the startpoints in the fan-in of every
output that has an output delay. Paths under ``set_max_delay`` (the reset
pins) are left out. In the flat hierarchy the partition registers behind the
top's pass-through wires are port registers as well. These are the
controller request registers and the first and last flops of each scan
chain, and on ``ch_clkN`` the landing registers behind ``mcN_rd_valid`` and
``mcN_rd_data``. The top budgets those ports at its own pins
(specification, Port budgets), so they count here. The script prints how
many each clock has, and a functional clock with none fails.

The mean is the one that the port budgets count from: the mean arrival of
the clock over all of its register clock pins in the flat hierarchy, at the
top and in the four partitions. SRAM clock pins are left out of it, as they
are from sign-off's mean arrival. A ``ch_clkN`` mean is therefore that of
partition N's ch_clk registers. For this check each latency is taken midway
between the early and the late figure, as sign-off takes it, and not from
the late figure that the skew uses. Sign-off's own bar for these registers
on ASAP7 is 5% of the period (55.6 ps on ``core_clk``), so this check is the
one that holds them to the specification's 30 ps.

Outputs and failures
~~~~~~~~~~~~~~~~~~~~

The script writes the skew schedule to ``OWN_DIR/dcmp_top.skew_schedule.csv``,
one row for every register and SRAM clock pin, each listed once, with the
columns clock, level, kind (register or SRAM), pin, planned latency, offset,
tolerance (15 ps where an offset is scheduled) and the late latencies at SS
and FF. The schedule covers mode func only, because ``scan_clk`` has no
planned latency and the hand-off check reads exactly these columns and the
functional clocks. Two more tables go to ``OWN_DIR/clock``:

======================= =====================================================
file                    contents
======================= =====================================================
``port_registers.csv``  each port register at each corner, with its latency,
                        its clock's mean and the distance, farthest first
``shift_latency.csv``   the ``scan_clk`` latency of every pin at SS and FF
======================= =====================================================

Each item that misses prints a line ``schedule: pending KEY FIGURE``, once
for each key, with one of these keys:

============================================== ===============================================
key                                            cause
============================================== ===============================================
``clock_schedule/insertion/CORNER``            latest pin in func over 600 ps
``clock_schedule/insertion/shift/CORNER``      latest pin in shift over 600 ps
``clock_schedule/skew/CLOCK/CORNER``           skew of a functional clock or of ``scan_clk``
``clock_schedule/offsets/CORNER``              an offset more than 15 ps from its plan
``clock_schedule/port_registers/CLOCK/CORNER`` a port register more than 30 ps from the mean,
                                               or no port register found
``clock_schedule/port_offset/CLOCK``           a port register with a scheduled offset
``clock_schedule/clocks``                      a pin without exactly one functional clock
``clock_schedule/clocks/shift``                a pin not reached by ``scan_clk`` alone
``clock_schedule/tree/CORNER``                 no clock tree (``--without-tree``)
============================================== ===============================================

It fails at once on a design without a clock tree, which it recognizes by
the absence of ``clkbuf_*`` cells. ``--without-tree`` measures such a design
anyway and keeps the verdict at FAIL. A session that cannot run, or a table
or log line that is missing, fails the whole check. ``--threads`` sets the
timer's thread count, and ``--reuse`` judges the tables and logs that an
earlier run left in ``OWN_DIR/clock`` without starting ``sta``.

Cell shares
-----------

``cell_shares.tcl`` reads one level's database (``DESIGN`` and
``SHARES_DB``). Standard cells are the instances with a signal pin, so taps,
fillers and decaps are left out.

======================= ========================================== ============
figure                  counted as                                 limit
======================= ========================================== ============
hold-buffer share       area of cells named ``hold<N>``, the names under 8% in a
                        that ``repair_timing -hold`` gives, and    partition,
                        ``holdfix_<N>`` (the top's hold fix), over 10% at the
                        standard-cell area                         top
SLVT share              cells ending in ``_ASAP7_75t_SL`` over     35%
                        standard cells
channel width           gap between neighbouring partitions        12 um
utilization             cells and macros over the core area        reported
======================= ========================================== ============

Because each level is held to 35% of its cells, the whole block is too. A
hold buffer inserted under another name is not counted, so an own repair
must use one of these two names. Before the commit that records run
top-26 the script counted ``hold<N>`` alone, and read that run's share as
8.01% without its 21 ``holdfix_<N>`` buffers (8.03% with them).

Failing on purpose
------------------

Each check was seen to fail once on a bad input, made in a scratch folder as
follows.

========================= ====================================================== ===============================
check                     bad input                                              result
========================= ====================================================== ===============================
scan shift                partition netlist with the ``SE`` pin of one flop      chain 1: 66 of 66 bits wrong
                          tied to 0 (``--netlist``)
scan shift                partition netlist with the ``SI`` pin of one flop      chain 2 leads to nothing after
                          left open                                              714 flops
four-state reset          ``dcmp_scoreboard`` with the reset of ``head`` and     388 unknown samples of
                          ``tail`` removed (``--replace``)                       ``cmd_ready``, ``mc_req_valid``
flat timing               ``FLAT_TOP_NETLIST`` naming a missing file             FAIL before linking
flat timing               ``FLOW_HOME`` at a copy of the platform whose SLVT FF  FAIL before linking
                          sequential library lacks the clock-gate condition
clock schedule            placed netlists without a clock tree                   FAIL, no clock tree
clock schedule            tables read by ``--reuse`` with a ``core_clk`` port    FAIL, port_registers/core_clk/ss
                          register 31 ps from the mean at SS                     31.0 ps
clock schedule            tables read by ``--reuse`` with a ``scan_clk`` skew    FAIL, skew/scan_clk/ff 81.0 ps
                          of 81 ps at FF
clock schedule            tables read by ``--reuse`` without the shift table at  FAIL before judging
                          SS
clock schedule            a small test netlist whose partition ch_clk mux never  FAIL, 12 pins without
                          selects the core_clk pin                               ``scan_clk`` in shift
cell shares               top database with ``u_chan3`` moved 5 um east          widest channel 15.79 um
========================= ====================================================== ===============================

Results on the placed databases
-------------------------------

These figures come from the placed databases, before the clock tree and
routing. Flat timing used netlists written from them with placement
estimates of the parasitics and ideal clocks, so its slack shows only that
the script runs, and the clock schedule could not run.

==================== ===================================== ======================
check                figure                                verdict
==================== ===================================== ======================
scan, partition      chains of 1743, 1743, 1742 (core_clk) PASS
                     and 273 (ch_clk) flops
scan, top            chains 0 to 15 through the partitions PASS
                     and 2530, 2530, 2529 (core_clk) and
                     79 (cfg_clk) flops in the top's own
four-state reset     no unknown sample, either level       PASS
shares, partition    hold 0%, SLVT 0%, utilization 52.2%   PASS
shares, top          hold 0%, SLVT 0.01%, utilization      PASS
                     72.2%, widest channel 10.84 um
flat timing, func    setup -165.4 ps (SS), hold -534.7 ps  FAIL, ideal clocks
                     (FF)
flat timing, shift   setup 243.1 ps (SS), hold -13.0 ps    FAIL, ideal clocks
                     (FF)
clock schedule       no clock tree                         FAIL, not yet runnable
==================== ===================================== ======================
