Kyllini-DCMP verification
=========================

The top-level testbench ``dcmp_tb`` instantiates ``dcmp_top`` once as
``dut`` and tests the four partitions where they stand. It is written from
the interface and specification pages alone. Every response is checked
against the reference model in ``model/dcmp_model.py``, whose images and
expected blocks ``model/gen_cases.py`` writes into ``tests/cases/``.

Testbench
---------

============================ ================================================================
file                         contents
============================ ================================================================
tb/dcmp_tb.sv                clocks, resets, the DUT, the agents and the common steps
tb/dcmp_tb_tests.svh         the runs, one task each
tb/dcmp_tb_host.sv           request driver with random reserved bits, rsp_ready policy
tb/dcmp_tb_scoreboard.sv     host port monitor, expected and given answers, outcome windows
tb/dcmp_tb_controller.sv     DRAM controller model, one per channel
tb/dcmp_tb_axil.sv           AXI4-Lite master
tb/dcmp_tb_pkg.sv            record layouts and block classes shared with the generator
tb/dcmp_saturation_tb.sv     ``dcmp_tb`` with the error counter preload, for the saturation run
============================ ================================================================

The clock process raises ``core_clk`` and toggles ``cfg_clk`` on the same
step, so the two keep their rising edges aligned. The four channel clocks run
at 1.25 ns from phases of 0.17, 0.49, 0.83 and 1.07 ns and drift against
``core_clk``. ``scan_clk`` stays low and ``test_mode`` and ``scan_en`` are
0 in every run. The testbench drives its outputs 0.2 ns after the clock edge
and samples the DUT at the falling edge, so zero-delay netlists see no race.

Every run starts with all resets low together for their minimum lengths
(20.1 ns for ``core_rst_n`` and ``ch_rst_n0-3``, 35.7 ns for ``cfg_rst_n``).
In gate-level runs this is the reset from a random state. The checks are
armed after three core cycles of reset and never judge an output earlier.

Reference model and images
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model encodes each word with its shortest code, packs the header and
payload, decodes blocks with the error rules of the interface page, and
builds the metadata lines in their home channels. ``gen_cases.py`` decodes
every block it wrote and stops if a status differs from the one it
intended. It also stops if a block of a class with a fixed size has any
other sector count, because a seven-sector block that spills into an eighth
sector is stored raw and is then limited by the channel instead of the
decompressor. Rebuild the images with::

    python3 model/gen_cases.py

=============== ============ =========================================================
metadata lines  channels     blocks
=============== ============ =========================================================
0 to 5          all          workload: compressed blocks of 1 to 7 sectors, about
                             one in thirteen raw
8 to 11         0            seven-sector blocks for the partition rate
16              all          one block per entry: mixed codes, codes 0 to 4 alone,
                             code 5 in three words of four, raw, exact fit in two
                             sectors, code 6 and code 7 (in word 63) in three
                             sectors, overrun by 4 bits, all codes 5 in one sector,
                             invalid entry, four sectors from base 0xFFFFFFD
                             (wraps), incompressible data
17 to 20        all          pool: entries 0 to 11 mixed, 12 to 15 seven sectors
21 and 22       all          raw blocks in every entry, for the landing ring
32 to 34        0            equal-index and prefetch cases
64 + 32k        2            five lines of one cache set, entries 0 to 3 valid
=============== ============ =========================================================

Invalid entries carry random count and base fields. Bits after the end of a
payload are random. A request to a metadata line that is not in the images
reads zero entries and expects META.

Checks
~~~~~~

The scoreboard keeps every accepted request by tag and checks, for each
response:

* the tag belongs to an outstanding request, and it gets exactly one response;
* the status matches the model, and ``rsp_data`` equals the model's line for
  OKAY and is zero otherwise;
* UNAVAIL is accepted only for a request to channel ``c`` or ``(c+3) mod 4``
  while channel ``c`` is in reset, in its clear or disabled, or when such a
  window opened while the request was outstanding;
* a request accepted from 4 cycles after the fall of a channel reset, or from
  the first cycle after the write response that disables a channel, to 40
  cycles before the end of either must get UNAVAIL;
* ``req_ready`` is low from the second edge of ``core_rst_n`` until 64 cycles
  after its release.

The start of the strict window follows from the cycle counts of the
specification. A partition raises ``sts_ch_reset`` within four core cycles
of the fall of ``ch_rst_n``, and the top registers it once before stage 1
reads it, so a request accepted at the fourth edge after the first edge that
follows the fall finds it in stage 1. CTRL holds its new value by the time its
write response is given, so a request accepted after the response finds the
channel disabled. The end keeps 40 cycles, because a request waits in stage
0 for as long as stage 3 waits on a full error queue or skid register, which
the host's ``rsp_ready`` can stretch without bound.

A ``core_rst_n`` discards every outstanding request, and a response for one
of them fails the run. At the end of every run the testbench waits up to 4,000
cycles for the outstanding requests and fails if any remain.

The controller model accepts requests in order, returns each read after a
latency drawn from a per-run range of core cycles, one sector per ``ch_clk``
cycle, with optional random gaps and no back-pressure. It checks that:

* every read starts a valid block with that block's length, or is a
  metadata read at an even sector from 0xC000000 with length 1;
* a request is held unchanged until its transfer, except that
  ``mc_req_valid`` may fall within four core cycles of ``ch_rst_n``;
* a read named as forbidden after a channel reset is never taken.

While either reset of its partition is low it accepts nothing, drops its
reads and holds ``mc_rd_valid`` low.

The read data behave as a real controller's outputs would at the partition's
registers. ``mc_rd_valid`` and ``mc_rd_data`` carry random values from 0.2 ns
to 0.7 ns after each rising edge of ``ch_clk`` and settle to the sector only
then, holding it until 0.2 ns after the next rising edge. This follows from the
port budgets of the specification: the controller's register is clocked
600 ps after the pin and may take 560 ps more, so with the partition's ch_clk
tree at its planned 240 ps the data may settle up to 920 ps after the
partition's own edge, later than its falling edge. A partition that sampled on the falling edge would take
the random values. The scramble has its own generator, so the run's random
sequence and its figures do not change. The model records the core cycle in which
it took each read and the cycle in which it drove the read's last sector, and
a run can move the data of a pending read to a chosen time.

The AXI4-Lite master times out after 64 ``cfg_clk`` cycles. The testbench
fails when a ready output is high from the second edge of ``cfg_rst_n`` or
when a response appears with no transfer open.

Runs
----

Each run is one plusargs entry. ``+period_ns`` sets the ``core_clk`` period
(1.111 ns by default). ``+decode_words`` gives the DECODE_WORDS value that the
rate run expects (8 by default).

=================== =================================================================
run                 what it checks
=================== =================================================================
test=workload       1,536 sequential lines over six 16 KB regions from a cold cache,
                    one request offered each cycle, host always ready, controller
                    latency 40 to 80 cycles with 5% gaps. Prints ``host_gbps``
                    and every empty response cycle of its window.
test=hit            one warm metadata line per channel, then 16 single hits with
                    idle gaps. Prints ``hit_issue_cycles``.
test=codes          every block of line 16 in every channel with random
                    ``rsp_ready``, coalescing in every partition and in each of its
                    16 scoreboard entries, matching requests swept across the
                    landing of a block's last sector, equal index in every
                    partition, all codes 5 in one sector, the landing ring
                    filled under a host stall at two ring positions, a strobed
                    block held behind a stalled host with a metadata read next
test=registers      every register, unmapped addresses, an error burst, counters
                    against the responses, clear by write, ``cfg_rst_n`` in traffic
test=chreset        each ``ch_rst_nN`` alone in traffic, a sector read pending at
                    a 200 ns ``ch_rst_n2`` with the host stalled for about 1 us,
                    ``ch_rst_n1`` with both command registers of partition 1
                    loaded and the error queue full, and with a metadata read
                    in its output register; each ``ch_rst_nN`` held 300 ns with
                    requests in the first edges after its release
test=isolation      channel 0 disabled and channel 2 held in reset during streams,
                    ``ch_rst_n1`` held low while partition 1 blocks the lookup,
                    channel 1 disabled with both of its command registers loaded
                    and the error queue full, and with a metadata read in its
                    output register
test=corereset      ``core_rst_n`` alone in traffic, all resets together from a
                    random point three times, ``cfg_rst_n`` alone
test=sweep          ``ch_rst_n`` swept over the landing of a seven-sector block and
                    over its completion, and in half cycles over the sector of a
                    one-sector block with four waiters; ``core_rst_n`` over the
                    landing
test=fill           lookups during a fill, an eviction under lookups, replay queue
                    overflow, all miss registers busy, prefetch disabled, a replay
                    queue of bound and unbound entries behind a held prefetch
test=misses         the counterexamples of the protocol models, each step from a
                    cache emptied by ``core_rst_n``: two misses to one line, a
                    miss behind a probe of its line, two fills into a full set,
                    lookups in each cycle of a fill, a cold burst with its
                    metadata read held, prefetch of an absent line and none of a
                    present one, the pseudo-LRU victim after hits; nine lines of
                    one set with three requests each, 12 random rounds of 5 to
                    12 lines of one set, and fills whose replays wait behind held
                    reads while two registers of the set fail, twice
test=random +seed=1 2,400 random requests with back-pressure on both sides, random
                    disables and prefetch changes
test=rate           channel 0 alone with back-to-back seven-sector blocks, then
                    with back-to-back raw blocks
test=saturation     each error counter preloaded near 0xFFFFFFFF, taken to its
                    limit and past it by errors of its status, then cleared. It
                    runs only in ``dcmp_saturation_tb``, outside the sign-off
                    bench (Counter saturation below)
=================== =================================================================

The figures are measured as follows:

* ``host_gbps`` counts the responses that leave between the acceptance of
  the first request of the fourth region (request 768) and that of the last
  request, a window of three regions, and divides lines x 64 bytes by the
  window's cycles x ``period_ns``. The first three regions are left out
  because the latency spread of the controllers and of the block sizes is
  absorbed there. The workload's controllers keep a latency of 56 to 64
  cycles with no gaps, so that the figure measures the block. The host
  offers one request a cycle and takes at most one line a cycle, so a
  response cycle lost in the window is never made up. The fourth region's
  metadata is never requested before the window, so only prefetch can bring
  it in.
* The rate run asks for all four lines of 64 seven-sector blocks in
  channel 0 and measures from request 96 to the last request, after the
  partition has reached its steady rate. It fails
  below 97% of one line every ``ceil(16 / DECODE_WORDS)`` cycles.
* It then asks for all four lines of 32 raw blocks in channel 0, whose
  metadata is already cached. The channel delivers a raw block's eight
  sectors in 8 ``ch_clk`` cycles (10 ns, 9 core cycles), so the limit is
  one line every 2.25 cycles, or ``ceil(16 / DECODE_WORDS)`` where that is
  slower. The requests run ahead of the data here, so the run measures
  between responses, from the first line of the fifth block to the first
  line of the last block, and fails below 97% of the limit. The
  partition's answers trail the landing of a block by 16 to 21 cycles in a
  slow beat against ``ch_clk``, so the figure can come out slightly faster
  than the channel over a window that starts at a late point of the beat.
* ``hit_issue_cycles`` is the largest number of cycles from the edge at
  which a hit is accepted to the edge that first samples ``mc_req_valid``
  of its channel high. The pipeline of the specification gives 7.

When a check fails, the run prints ``ERROR`` lines with the core cycle,
the tag, the address, the edge at which the request was accepted and the
expected and seen values, and stops after 20 errors. The workload and rate
runs also list every cycle of their window in which a port stalled.

Partition runs
~~~~~~~~~~~~~~

The partition is signed off with the same testbench, and ``dcmp_chan`` is
checked where it stands as ``dut.u_chan0``. Its coverage and mutants count
only the partition's RTL, and its gate-level simulation repeats every run on
both of the partition's netlists from four start states, so the partition's
design file lists ten of the twelve runs:

* workload, hit, codes, registers, chreset, isolation, corereset, sweep,
  random with seed 1, and rate.

The fill and misses runs are left out because they test the metadata
cache, the miss registers and the replay queue, which are all in the top.
The misses run is also the longest, with 63 us of simulated time. The
partition's sign-off run of ``lock,design,bench,mutants,coverage``
(``signoff run signoff/dcmp_chan.toml -j 4``), made from the same checkout
as the top's run under Results, gave the figures below. Its ten runs took
14.3 s together, four at a time on a loaded machine.

=========================== ============ ==================================
measure                     partition    bar
=========================== ============ ==================================
line coverage               99.4 %       90 %
branch coverage             98.0 %       90 %
mutants, all modules        27 of 30     26 of 30
mutants, control logic      18 of 20     14 of 20
=========================== ============ ==================================

Three of the five survivors act in test mode only: the ``ch_clk`` mux
select and the test enable of the decompressor's clock gate (two mutants).
The testbench keeps ``test_mode`` and ``scan_en`` at 0 and the RTL has no
scan chains, so only the scan shift simulation on the netlist reaches them.
The fourth holds ``release_ch`` high, so the ch side leaves reset with
``ch_rst_n`` instead of after the clear. No read is issued until the clear
has ended, and the controller holds ``mcN_rd_valid`` low while
``ch_rst_nN`` is low, as the interface requires, so no sector lands in
between. After a reset longer than the clear, the release is the same as
with the clear. The fifth inverts bit 0 of an entry number where the
scoreboard records a new entry's first line. A first line stored in the
wrong entry fails the codes and random runs, so this survivor stays open
until its effect at the ports is understood.

Counter saturation
~~~~~~~~~~~~~~~~~~

A count of 2^32 responses takes 4.8 s of ``core_clk`` at one response a
cycle, far beyond the bench's time, and a write can only clear a counter, so
no port can bring a counter near its limit. The saturation run therefore
starts each counter from a value written straight into its register
(``error_count`` in ``dcmp_csr``). This is a white-box preload. The sign-off
bench may not reach inside the design and already has its maximum of twelve
runs, so the run has a bench of its own, ``dcmp_saturation_tb``. It
instantiates ``dcmp_tb`` and writes the register whenever the run raises
``preload_request``. Every preload is read back over AXI4-Lite, so under
``dcmp_tb`` alone, where nothing answers the request, the run fails.

Run it with::

    make own-saturation

The target builds the saturation bench on the RTL with Verilator, runs
``+test=saturation`` and fails unless the run prints ``BENCH PASS`` and no
``ERROR`` or ``BENCH FAIL``. CI runs it as a step of its own, and ``make signoff``
runs it with the other own checks. The sign-off command never runs it. As an
extra bench of the sign-off configuration it would also run in the mutant
check, which builds the benches against a flattened copy of the design. The
register has another name there, so the bench did not build and the check
failed (sign-off run of lock, design, bench, mutants and coverage on this
testbench with the saturation bench listed as an extra bench).

For each counter in turn, all three counters are read after every step and
compared with the responses that the scoreboard saw:

=================================== ==========================================
step                                counter under test reads
=================================== ==========================================
preload 0x7FFFFFFF, one error       0x80000000
preload 0xFFFFFFFD, one error       0xFFFFFFFE
a second error                      0xFFFFFFFF
a third error                       0xFFFFFFFF
two errors of each status           0xFFFFFFFF, the other two count from 0
write, then one error               0x00000001
=================================== ==========================================

The errors come through the ports as in the other runs. DECODE is the
one-sector block with all codes 5, META a metadata line that is not in the
images, and UNAVAIL a request to a channel that CTRL disables for that
request. The requests rotate over the four channels.

To see the run fail, the saturation guard was removed from a copy of
``dcmp_csr``, so that the counter wraps, and the saturation bench was built
and run on that copy. The run failed at the third error::

    ERROR cycle 825: counter 010 reads 00000000, expected ffffffff (start fffffffd, 3 responses)

Directed cases
--------------

Each case below answers a fault found in the plan before design work, or a
case that the sign-off rules name.

================================================================ ==============
case                                                             run
================================================================ ==============
A stream crossing a 16 KB region boundary keeps one line a       workload
cycle, because the next line of every channel is prefetched
The partition returns a line every ``ceil(16 / DECODE_WORDS)``   rate, workload
cycles on seven-sector blocks, and the workload keeps 57.6 GB/s
A request that meets a block in the cycle its decompression      codes
starts is answered. Two requests to other lines of a
seven-sector block are sent from 6 cycles before to 23 cycles
after its last sector lands, 31 steps on each channel, and the
run fails if any offset from 0 to 20 was not tried
A lookup in every cycle of a fill gets correct data and causes   misses, fill
no second metadata read, and a full set is evicted under
lookups
Each reset alone in traffic with reads outstanding, and an       chreset,
access in the first cycle after each reset ends                  corereset,
                                                                 registers
A disabled or resetting channel does not stop the other          isolation
channels, and its requests and those of its metadata client
get UNAVAIL
More requests to one missing line than the replay queue holds,   fill, misses
with that line's read delayed by 400 cycles, or held for 100
cycles by ``mcN_req_ready``
Errors on consecutive cycles from all partitions, with the       registers
counters compared with the responses during and after the burst
Each error counter stops at 0xFFFFFFFF under more errors of its  saturation
status while the others keep counting, and a write clears it
A sector read pending when ``ch_rst_n`` falls is never taken     chreset
later, the host stalls for about 1 us, and later blocks decode
A metadata read and a data block of equal index in one           codes
partition are not coalesced, in both orders, in every partition
Two lines of one block sent 1 to 8 cycles apart take one read,   codes
in 16 consecutive blocks of every partition, so that each of
the 16 scoreboard entries coalesces once
A miss prefetches the next line once, and a hit on entry 0 and   misses
line 0 does not read a next line that is present. Before each
case line 18 takes the last free miss register and leaves its
key there, so a probe that compared with a free register would
drop the prefetch
Fills of A, B, C and D into one set, then hits on A, C and B:    misses
the fifth line evicts A, where an exact LRU would evict D
Nine lines of one set (prefetch off, controllers at 38 cycles),  misses
three requests each in round-robin order, then 12 rounds of 5
to 12 lines of one set with 1 to 4 requests each in random
order, random latency and prefetch on in some rounds: every
request is answered. The metadata reads of the nine-line case
are printed, not bounded
ch_rst_n falls at every half cycle from 8 cycles before to 24    sweep
after the sector of a one-sector block with four waiters is
due (64 resets): every request is answered
A prefetch is held in partition 1, seven misses take the other   fill
registers and 13 more queue unbound. Every request is answered
within 1,500 cycles while partition 1 is stalled, and the held
line is read once after it
Metadata reads wait in partition 1, which then stays in reset:   isolation
channels 2 and 3 finish within 856 cycles
A one-sector block with all codes 5 answers DECODE on every      codes
line
With the host stalled, every partition issues reads of raw       codes
blocks until its 128-slot ring is full, takes the same number
of reads when its ring pointers stand one slot further on, and
takes at least 16
A block that has been strobed and waits behind a stalled host,   codes
with a metadata read as the next scoreboard entry, is answered
to the host with its own tag, and the metadata read fills the
cache
Partition 1 holds 16 blocks behind a stalled controller, its     isolation,
output and skid command registers are loaded, and 14 UNAVAIL     chreset
answers fill the error queue and output buffer behind a
stalled host when channel 1 is disabled, or reset at minimum
length. Every request is answered once, the two commands in the
top get UNAVAIL and their blocks are never read, the held
blocks keep their own status while the channel stays disabled,
and the withdrawn answers leave ahead of the four answers that
waited in stage 3 and before it
A metadata read waits in partition 1's output register while     isolation,
its scoreboard is full, when channel 1 is disabled or reset.     chreset
The replays of six misses of channel 0 get UNAVAIL, no
metadata read is taken, and each line is read once after the
channel returns, so every miss register was freed
A request accepted 4 cycles after a channel reset falls, or      every run
just after the write that disables a channel, gets UNAVAIL
Raw blocks back to back in one channel keep one line every       rate
2.25 cycles, the rate of the channel
Resets at minimum length together from a random state, and       corereset,
swept over every cycle of a landing and of a completion          sweep
================================================================ ==============

Model counterexamples
~~~~~~~~~~~~~~~~~~~~~

The misses run holds the counterexamples of the protocol models, listed in
Kyllini-DCMP protocol models, section Testbench cases. Every step starts from
a cache emptied by a ``core_rst_n`` of minimum length, with the controllers'
latency fixed at 40 cycles and no gaps. A metadata line ``i`` counts as read
once when the home channel's controller takes sector ``0xC000000 + 2i``
exactly once in the step. The scoreboard checks statuses and data as in every
other run.

=================== ============================================================ ===============================
step                sequence                                                     fails when
=================== ============================================================ ===============================
two misses          on every channel, blocks of one of lines 17 to 20 requested  the line is read twice, or the
                    with 0 to 3 idle cycles between the two requests, prefetch   spacing differs
                    off
probe and miss      on every channel, prefetch on, a miss to line 17, then line  line 18 is read twice
                    18 accepted 1 to 8 cycles later
full set            lines 224, 256, 288 and 320 of channel 2 fill one set, then  line 64 or 96 is read twice,
                    four requests each to lines 64 and 96, whose reads are held  or a line of the full set is
                    until both are taken and released 0 to 8 cycles apart        read again
lookups in a fill   the same full set, a miss to line 64, then one request to    line 64 is read twice, an
                    entries 1 to 3 of line 64 a step, accepted from 0 cycles     offset is missing, or no
                    after the line's last sector to 3 cycles after the first     lookup hits within 40 cycles
                    lookup that hits
cold burst          20 requests to line 20 of channel 1 with ``mc2_req_ready``   a request is lost, or the line
                    held low for 100 cycles, prefetch off                        is read twice
=================== ============================================================ ===============================

Lines 224 to 320 are not in the images, so their entries are invalid and
their requests get META. They only occupy the ways, and a lookup that read
their rows in place of line 64's would get META instead of OKAY.

The tag write of a fill cannot be seen at the ports. A lookup is taken as a
hit when the controller takes its block read within 8 cycles of acceptance,
which is the limit for a hit. Because ``ch_clk`` drifts against ``core_clk``,
the run corrects each wait by the offset it measured and tries an offset up
to four times.

The controller returns reads in order and a metadata line has two sectors,
so the second line of the full-set step lands at least two core cycles after
the first. Releases 0 to 2 cycles apart therefore give the same landing.

Request scripts
~~~~~~~~~~~~~~~

``test=script +script=NAME`` runs ``tests/cases/NAME.hex``. A script line
holds an 8-bit operation and a 56-bit argument in hex:

========= ========== ===========================================
operation name       argument
========= ========== ===========================================
0x01      request    host address
0x02      idle       cycles after the queued requests are sent
0x03      drain      none
0x04      rsp_ready  percentage of cycles with rsp_ready high
0xFF      end        none
========= ========== ===========================================

The codes run starts with ``script_codes.hex``.

Results
-------

These figures are from the RTL at DECODE_WORDS 8, the images of the
current generator and seed 1.

========= ========================= ===========================================
run       figure                    window
========= ========================= ===========================================
workload  ``host_gbps`` 57.606      768 lines in 768 cycles, no empty
                                    response cycle
rate      2.00 cycles a line        one line every two cycles
rate      2.24 cycles a line,       108 lines in 242 cycles, from the fifth
          raw blocks                block to the last
hit       ``hit_issue_cycles`` 7    n/a
misses    first hit 26 cycles       lookups at every offset from 0 to 29
          after the last sector of  cycles, 50 steps
          line 64
========= ========================= ===========================================

The bench runs seed 1 only. With seeds 1 to 8 of the same run, four seeds
give 57.606 and four lose one response cycle in 768 (57.531), so the design
meets 57.6 GB/s with no margin. The lost cycle comes when no partition has a
line ready: the four partitions together are paced by data arrival at
exactly one line a cycle, and a change of phase of a few cycles in the
request stream shows as one empty cycle. With the controllers at a spread of
40 to 80 cycles and 5% data gaps, seed 1 loses one to four cycles in the
window.

The sign-off run of ``lock,design,bench,mutants,coverage`` (``signoff run
signoff/dcmp_top.toml -j 4``) was made from a checkout of commit ec7b176,
whose RTL is that of commit 9290556, with two cases added to the testbench
of that commit: the kept-way case at the end of the misses run and the long
``ch_rst_n`` case at the end of the chreset run. It gave the figures below,
and the three survivors are listed under Behaviour that the ports cannot
show.

=========================== ============ ==================================
measure                     top          bar
=========================== ============ ==================================
line coverage               99.5 %       90 %
branch coverage             98.7 %       90 %
mutants, all modules        28 of 30     26 of 30
mutants, control logic      19 of 20     14 of 20
=========================== ============ ==================================

Without the two cases, the same check on commit 9290556 caught 24 of 30
mutants over all modules. The kept-way case catches four of the six that
survived there and one of the control draw, which no earlier case fails: a
failed miss register that keeps its old way, a fill of register 6 that
marks register 4 filled, the replay count of register 6 held at 0, and the
left bit of one pseudo-LRU set that ``core_rst_n`` does not clear. The last
shows because the fill's fallback order (victim XOR 1, 2, 3) does not
follow the tree, so the starting state decides which of two free ways a
fill takes when both ways of the victim's half are kept. The long-reset case catches a partition
whose ch side leaves reset with the clear alone, because ``sts_ch_reset``
then falls at the third edge after ``ch_rst_n`` rises, where the two
synchronizers and the status register need at least four.

The 12 runs took 20.5 s together in that run, four at a time on a loaded
machine: misses 4.3 s, codes 2.9 s and 1.0 to 1.5 s for each other run.
Each of the three changes below was applied
to a copy of the RTL and the 12 runs repeated. The first two passed every
run before the withdrawal cases were added, and the third passed with a
strict window that started 8 cycles after a reset or disable.

* ``blocked = sts_q`` in the dispatch, with which a disable never withdraws
  a command. The isolation run stops with two requests unanswered.
* ``out_from_skid = skid_valid & taken``, with which the skid register does
  not move up after a withdrawal. The isolation and chreset runs stop with
  the skid register's request unanswered.
* A stage-1 check that reads the channel enables and resets three cycles
  late. The isolation and random runs fail on a request accepted inside the
  present window that gets OKAY or META.

Limits of the testbench
-----------------------

* Scan shift is not simulated here, and ``scan_out`` is not checked.
* Counter saturation is tested from a preload only. The saturation run
  writes each counter register directly, so no counter is seen to reach
  0xFFFFFFFF by its own increments. The other runs give at most 566
  responses of one status (UNAVAIL in the isolation run), so below the
  preloads only the counter's low ten bits ever change.
* The saturation run is on the RTL alone. It is not repeated on a netlist,
  and the sign-off command's bench, coverage and mutant checks do not run
  it, so a mutant of the saturation guard can survive there.
* The rate run cannot read DECODE_WORDS from the DUT. Pass
  ``+decode_words`` if the value differs from 8.
* The strict UNAVAIL check ends 40 cycles before a reset or disable ends,
  and either outcome passes after that. How long a request waits in stage 0
  depends on stage 3's waits, which the ports do not show, so no cycle count
  of the specification bounds it.
* The withdrawal cases keep ``cmd_ready`` low with a full scoreboard, so
  they never meet the two cycles after a disable in which the partition may
  still take a waiting command. Only the random run meets them, by chance,
  and either outcome passes there. The AXI4-Lite write cannot be placed on
  a chosen core cycle relative to a command.
* Coalescing is checked by read counts only where the requests reach the
  scoreboard well before the block's data can return (latency 40 or 80
  cycles).
* A prefetch is checked only from a quiet cache, where the probe finds an
  idle bank. Under a stream a candidate may be dropped, which the
  specification allows, so the workload figure is the only evidence there.
* The landing reservation is checked at its limit only by comparison. How
  many blocks a stalled host leaves unfreed depends on the decompressor's
  pipeline, which the ports do not show, so the codes run fills the ring
  twice with the pointers one slot apart and requires equal read counts
  (20, 20, 19 and 19 in partitions 0 to 3 with the current RTL). A rule
  that lost one slot at every pointer position would pass.
* The decompressor's start strobe is not visible at the ports, so no run
  shows that a request met it in exactly its cycle. The codes run relies
  on the sweep covering every cycle from the landing of the last sector to
  20 cycles after it, and checks only that every request is answered once
  with its line.
* ``host_gbps`` depends on the controller's random latencies, and the
  bench runs the workload with one seed only.
* A prefetch probe's tag read cannot be seen at the ports. The misses run
  accepts line 18 from 1 to 8 cycles after line 17, which places its stage 3
  at 0 to 4 cycles after the probe only if the probe reads its set 1 to 4
  cycles after the miss's stage 3. A probe in the miss's own stage-3 cycle
  leaves offsets 1 to 4.

Behaviour that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check draws some changes that no port can ever show.
They are listed here so that you do not write a test for them.

* The stage-2 copy of the miss-register match while stage 1 does not
  advance. Stage 2 then holds either no operation or one that waits in
  stage 3, and stage 3 waits only on a hit or an answer. Neither binds to a
  miss register, so there the match only keeps a completed register from
  being freed during the wait. A wrong copy frees that register a few
  cycles early or late, which changes only the timing of later misses. A
  miss always leaves stage 2 in the cycle after it entered.
* Which free miss register a probe takes when stage 3 allocates in the same
  cycle (the RTL gives it the second lowest). Register numbers reach only
  ``cmd_tag`` toward the partition, so the choice shows only in the order of
  metadata reads to one partition, which the interface leaves free.
* The step plan's valid bit while the current block has no active line and
  no waiter left. The extra operation is a bubble with no read and no
  window load, and it is dropped before the extractors.
* The wrap bit of the header unit's entry pointer. The pointer is compared
  with the scoreboard tail, and the two can differ by 16 only with 16
  entries in use. The argument given for this item held that at most 14
  can be, which is wrong: ``cmd_ready`` is a register, so commands that
  arrive back to back fill all 16, as the withdrawal tests do. The item is
  kept until its mutant is drawn again and a test for 16 entries in use
  decides it. When the header unit has caught up, a wrong wrap bit makes it
  wait for a sector 0 that lands only after the entry is allocated, so it
  decodes the same block.
