Kyllini-DCMP specification
==========================

Kyllini-DCMP serves host line reads for a four-channel CXL memory expander
whose memory is stored compressed. The top level, ``dcmp_top``, accepts host
requests, looks up each block's sector count and base in a metadata cache,
and sends the request to the partition of the block's channel. Each of the
four partitions, ``dcmp_chan``, reads the block's sectors from its DRAM
controller, lands them in a two-clock buffer, decompresses the block and
returns the requested 64-byte line. The ports, formats, registers and
outcomes are in the interface page (Kyllini-DCMP interface); this page gives
the design behind them.

Top level
---------

Units
~~~~~

=============== ==================================================================
unit            function
=============== ==================================================================
dcmp_req_intake request register and skid buffer, credit check, address split
dcmp_meta_cache two banks of four ways, tag read, compare and way select, fill
                writes, tree pseudo-LRU, tag sweep after reset
dcmp_meta_miss  eight miss registers, replay queue of 16, prefetch candidates
                and probes, metadata read commands
dcmp_dispatch   an output and a skid command register toward each partition,
                withdrawal on reset or disable
dcmp_rsp_merge  round-robin choice of one data line a cycle from the partitions
                and the error queue, metadata lines to the fill path, response
                register
dcmp_csr        AXI4-Lite slave and registers in cfg_clk, error counters in
                core_clk
=============== ==================================================================

Lookup pipeline
~~~~~~~~~~~~~~~

The metadata cache has two banks. A metadata line's key is
``{address[38:14], channel}``, 27 bits. Key bit 0 selects the bank, key bits
[6:1] the set, and key bits [26:7] form the 20-bit tag. Each bank has four
ways, and each way has one 64 x 21 tag macro (valid in bit 20) and one
256 x 128 data macro. A line of 16 entries fills four data rows: row
``4 x set + entry[3:2]`` holds entries ``4 x (entry[3:2])`` to
``4 x (entry[3:2]) + 3``, entry ``k`` of the row in bits ``[32k+31:32k]``.

A request moves through four stages:

===== ============================================================================
cycle stage
===== ============================================================================
0     The request is accepted into the intake register (stage 0).
1     Stage 1 chooses the operation, checks the channel enables and resets, and
      drives the address of the bank's four tag macros and four data macros.
2     The macros' outputs are compared with the tag, the hit way's entry is
      selected, and the result is registered (stage 2). Miss registers are
      compared with the key in the same cycle.
3     The outcome is registered: a partition command in the command registers,
      an answer in the error queue, or an entry in the replay queue.
4     The partition captures the command.
5     The scoreboard matches and allocates.
6     The sector read is registered, so ``mc_req_valid`` is high in cycle 7.
===== ============================================================================

Stage 1 takes one main operation a cycle: the replay queue's head when it is
eligible, otherwise the request in stage 0. Because the macros are single
ported, a bank serves one of these in a cycle:

1. a fill write that has waited 8 cycles or more,
2. the main operation, if it is for this bank,
3. a fill write,
4. a prefetch probe.

A fill therefore uses the cycles in which the lookup does not need its bank
and cannot be held off for longer than 8 cycles. A sequential stream changes
bank every four requests, so the fills and probes that it causes fit in the
idle cycles of the other bank and the stream keeps one request a cycle. When
a fill takes the bank from the main operation, the main operation waits in
stage 1.

Stage 3 waits when its outcome cannot be registered: a hit whose partition's
skid register is full, or an answer with the error queue full. The wait
holds stages 0 to 2 and re-reads the macros when it ends, since a macro's
output is not relied on after a cycle without a read. Fills and probes go on
during the wait.

Outcomes in stage 3, in this order:

- the channel or its metadata home is disabled or in reset: UNAVAIL to the
  error queue;
- the key hits: the entry's valid bit is 0, META to the error queue;
  otherwise a data command with ``cmd_base`` and ``cmd_count`` from the entry;
- the key misses and matches a miss register: to the replay queue, bound to
  that register;
- the key misses and a miss register is free: the register is allocated for
  the key and the request goes to the replay queue bound to it;
- otherwise: to the replay queue, unbound.

Credits
~~~~~~~

A request is accepted only when the replay queue has more free entries than
there are operations in stages 0 to 2 and the skid buffer. A miss or a
replayed miss therefore always finds a replay entry, and a miss never holds
the lookup stage. ``req_ready`` is a register output. The credit is kept as
one counter of requests accepted and not yet answered or queued for replay,
which is the same rule.

A wait in stage 3 depends only on the top's own registers (whether the
partition's skid register is full, and the error queue), never on a
partition's output in the cycle it arrives (Boundary between the top and the
partitions, below). It drives only register enables. The macros' read enable follows the previous cycle's wait,
so a wait costs the read in flight and one re-read.

Miss registers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight miss registers holds a key and moves through these states:
waiting to send its metadata read, read sent, filling, a hold of two cycles
after the fill's tag write, and held for replays. It matches lookups of its
key in every state but the last, so a lookup never sees part of a fill and
never starts a second read of a line in flight. A metadata read goes to the
output command register of partition ``(channel + 1) mod 4`` when that
register is empty and stage 3 does not load it in the same cycle. The command
carries the miss register's number in ``cmd_tag[2:0]``.

A miss register allocated by stage 3 or by a probe after a lookup's cycle-2
compare is forwarded to that lookup, so stage 3 joins it instead of
allocating a second register for the same line. A probe also compares with
the register that stage 3 allocates in the same cycle. A probe that loses the last free
register to stage 3 keeps its candidate and tries again.

A replay entry holds the request and, if bound, its miss register. The head of
the queue is eligible from its register's tag write (or its failure, as
below), or, when unbound, once some miss register is free or held for
replays. It does not wait for the two-cycle hold, which serves only new
lookups: a replay that waited through the hold could lose its line to the
next fill of the set and read it again, which the lookup pipeline model
showed as a livelock. Replays go through stages 1 to 3 again and may miss
again.

Each register counts the replays bound to it, from the stage 3 push until
the replay leaves stage 1. The count runs to the end of stage 1 because a
wait in stage 3 makes stage 1 read the bank again. When its hold ends, or
when its read fails, a register with a count above zero, or with a lookup in
stage 2 or 3 about to bind to it, is held for replays, and it is freed in the
cycle after the count reaches zero. A binding therefore always names the
register of the request's own line, and a register is never allocated to
another line while a replay waits for it. A register in its hold, or held for
replays after its own fill, keeps its line in the cache (Fill, below), so its
replays hit. The rule for an unbound head lets the replays of held registers,
which may stand behind that head, reach it when every register is taken.

A metadata read fails when its line comes back with status UNAVAIL, when the
top withdraws it from its command register, or when its fill finds every way
of the set kept. The miss register then completes without a fill, and its
replays are looked up again, where the disable and reset check answers them
or a miss makes a new read.

Every wait of a miss therefore ends. A bound replay waits only for its own
register's read to complete or fail. A fill is refused only while all four
ways of its set are kept, and a way is kept only for the two cycles of a hold
and until the replays bound to its register, which the in-order queue brings
to the head, have been looked up.

Prefetch
~~~~~~~~

With ``prefetch_enable`` set, a lookup in stage 2 of entry 0 and line 0 of a
metadata line, and every miss, queue the next line of the same channel
(``{address[38:14] + 1, channel}``, where the line after 2^25 - 1 is line 0)
as a prefetch candidate. A lookup answered UNAVAIL queues no candidate. Two candidates
are held; a new one is dropped when both are taken. A probe reads the
candidate's tag set in an idle cycle of its bank. If the line is absent,
matches no miss register and a register is free, a register is allocated with
no replay entry bound to it. Otherwise the candidate is dropped.

Fill
~~~~

``dcmp_rsp_merge`` passes metadata lines (``line_kind = 1``) to a fill queue
of four lines, while data lines go on to the host. The queue takes a line in
the cycle after it reaches the top, so a fill never holds a partition's line
port, and the fills are written one at a time. The fill chooses the
set's pseudo-LRU way and writes, in this order: the victim's tag with valid
0, the four data rows, and the new tag with valid 1. Invalidating first keeps
a lookup from hitting the old tag while its rows are rewritten. The miss
register then holds for two more cycles and completes. The tree pseudo-LRU is
updated on every fill that writes and on every hit, through one update port:
when a fill and a hit of one set update in the same cycle, the fill wins and
the hit's update is lost, which changes only the victim order.

Each miss register records the way that its fill wrote. A way is kept while
the register that filled it is in its hold or held for replays. The fill
takes the first way that is not kept in the order victim, victim XOR 1,
victim XOR 2 and victim XOR 3, comparing its bank and set with the eight
registers in the cycle before its first write, apart from the lookup's tag
compare. When all four ways are kept, the fill writes nothing, leaves the fill
queue and fails its miss register (Miss registers and replay, above).

After ``core_rst_n`` the tag sweep writes valid 0 to every set of every tag
macro, one set a cycle in all eight tag macros at once, over 64 cycles.

Dispatch and responses
~~~~~~~~~~~~~~~~~~~~~~

Each partition has two command registers in the top: an output register,
which drives its ``cmd_*`` ports, and a skid register behind it. Stage 3
loads data commands and the miss unit loads metadata reads. A new command
goes to the output register when that is empty, taken or withdrawn in the
same cycle, and otherwise to the skid register, which moves up when the output
register empties. Stage 3 waits only while the skid register is full, so a
partition takes a command every cycle while its ``cmd_ready`` stays high. A
metadata read loads only an empty output register.

When the partition is disabled or shows ``sts_ch_reset``, the output
register is emptied instead of sent, in a cycle in which the partition
cannot take it: a cycle in which the top's registered copy of
``sts_ch_reset`` is high, or the second cycle after one in which
``ctl_enable`` is low (the partition keeps this rule, Kyllini-DCMP
interface, Partition ports). Until then the partition may still take the
command and answer it with its own status. A data command
becomes an UNAVAIL answer in the error queue, and a metadata read fails its
miss register. A command in the skid register then moves up and is emptied
the same way.

The error queue holds eight answers and takes one a cycle, withdrawn
commands ahead of stage-3 answers. ``dcmp_rsp_merge`` chooses round-robin
among the four partitions' data lines and the error queue, one a cycle, into
a two-entry output buffer, so that ``rsp_ready`` only enables registers. The
error counters count the status of each response as it leaves the port.

Boundary between the top and the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every wire between the top and a partition is register to register. No
partition output enters logic of the top's pipeline in the cycle it
arrives, and every top output toward a partition comes straight from a
register: ``cmd_*`` from the output command register, ``line_ready`` from
``dcmp_rsp_merge``, ``ctl_enable`` from CTRL. The reason is the first full
layout of the top (flow run top-13), where a partition's registered
``cmd_ready`` crossed 150 to 300 um of wire into stage 3's wait, the
withdrawal logic and the error queue in one cycle and missed setup at SS by
175.3 ps on 1,091 endpoints.

- ``cmd_ready`` reaches only the loads of its partition's output and skid
  command registers: the next state of their valid bits, their clock gates'
  enables and the output register's select. Stage 3's wait and the
  withdrawal read only these registers and the dispatch's status registers,
  never ``cmd_ready``.
- ``line_valid`` goes straight into a register (``arrived_q``). Each
  partition's held line registers load while the top's ``line_ready``
  register is high and the slot is empty, and a line counts as held from
  the next cycle when that cycle offered the slot and ``line_valid`` was
  high. The held registers' gate then stays shut until the line leaves.
  Since the partition keeps ``line_valid`` low in the cycle after a
  transfer, the slot is offered again at once and the line is counted once.
  ``line_data``, ``line_tag``, ``line_kind`` and ``line_status`` go straight
  into the held registers.
- ``sts_ch_reset`` goes straight into the dispatch's status register.

The registers that the top's logic reads (the command registers' valid bits
and data, ``arrived_q`` and the held line's state) stand with that logic, so
the long wire from a partition ends at a register or at the few gates ahead
of one. The wire and those gates must fit the 600 ps that the top keeps of
these ports (Partition budgets). The held line's data registers and their
clock gates stand beside their partition, since their only logic is the
response merge's selects and they have one gated tree each.

Neither change costs a cycle on the hit path: the output register loads in
stage 3 as the single command register did, and mc_req_valid still rises at
the sixth edge after the edge that accepts an uncontended hit (cycle 7 of
the Lookup pipeline). A partition still takes a
command a cycle and hands over a line every two cycles.

Partition
---------

Units
~~~~~

=============== ==================================================================
unit            function
=============== ==================================================================
dcmp_scoreboard 16 entries keyed by kind and block, up to four waiters each,
                match-and-allocate in one cycle, allocation order
dcmp_issue      one sector read a block in allocation order, landing slot
                reservation
dcmp_landing    128 sectors of 256 bits in four 128 x 64 macros, write side in
                ch_clk at a Gray-coded write pointer, read side in core_clk
dcmp_decomp     header decode, prefix sum, 512-bit window, DECODE_WORDS
                extractors, metadata bypass
dcmp_line_out   line register with data, tag, kind and status
=============== ==================================================================

Scoreboard
~~~~~~~~~~

The command register captures a command from the top. In the next cycle the
scoreboard compares ``{cmd_kind, cmd_block}`` with every open entry (valid,
not started, fewer than four waiters) and either appends the command's line
and tag as a waiter or allocates a free entry. At most one open entry has a
given key, because a new entry is allocated only when the old one is closed.
``cmd_ready`` is a register output. It is high when the entries in use,
counting a command in the command register, whether it allocates an entry or
joins one, are at most 14, the partition is enabled and no reset or clear is
in progress. An entry is freed at its start
strobe, because its waiters are copied into the decompressor then.

The decompressor asserts a start strobe for the entry whose waiter list it
latches. From that cycle on, the entry takes no new waiter: a command that
matches it in the same cycle allocates a new entry instead. The strobe is
raised once the head block is complete and the current block has at most one
waiter left to start, so an entry closes a few cycles before its expansion
begins.

Issue and landing
~~~~~~~~~~~~~~~~~

Sector reads return in request order with no back-pressure, so each block
reserves its landing slots when its read is issued. ``dcmp_issue`` takes the
oldest entry not yet issued, reserves ``cmd_count + 1`` consecutive slots of
the 128-slot ring when that many are free, and registers the read on
``mc_req_*``. Slots are freed in order, one cycle after the block's last
step is planned. A block in error still waits until all its sectors have
landed, so that its slots can be freed safely, but only sector 0 is read.

Read data is registered in ``ch_clk`` before it is written to the macros.

The write side counts sectors in ``ch_clk`` with an 8-bit pointer (slot and
wrap bit), writes each sector at the pointer's slot, and passes the Gray code
of the pointer to the core side through two-stage synchronizers. A block is
complete when the synchronized pointer has passed its last slot.

Decompressor
~~~~~~~~~~~~

The decompressor takes the blocks in allocation order. For a complete block it
reads sector 0 and decodes the 64 codes into field lengths, checks for codes 6
and 7, forms the prefix sum of the lengths (the bit offset of every word), and
checks for payload overrun. This header work for the next block overlaps the
expansion of the current one. A raw block skips it, with word ``w`` at offset
``32w``.

It then latches the entry's waiter list (the start strobe) and expands the
waiters' lines in ascending line order, waiters of one line in arrival order,
in steps of DECODE_WORDS words. Waiters of the same line share one expansion,
and each later one takes the line register's data again with its own tag.
Each step takes the words' offsets from the prefix sum, shifts the 512-bit
window of two consecutive sectors to the step's first field and extracts and
expands each word. A step's fields span at most 256 bits, so the window
advances by at most one sector a step and the landing buffer's single read
port keeps up by reading each sector one cycle ahead. A step that starts a
new line not adjacent to the previous one costs one cycle to refill the
window. The bit-pointer update, which selects the next step's offset and
window sector, is a one-cycle path.

A block in error answers every waiter with DECODE and reads no slot beyond the
block. A metadata line bypasses the extractors: its two sectors go from the
window straight to the line register. The window, the extractor and assembly
registers, the three copies of sector 0 (header unit, next block, current
block) and the line data register are behind seven clock gates, closed while
their group is idle. Window reads take the landing read port ahead of header
reads.

Answers that need no expansion (a repeated line, DECODE, UNAVAIL) leave the
line register at one every two cycles, because its stall looks only at
registered state. Expanded lines are not slowed by this.

DECODE_WORDS is a parameter of ``dcmp_chan`` from 4 to 8. A line takes
``ceil(16 / DECODE_WORDS)`` steps.

Resets in the partition
~~~~~~~~~~~~~~~~~~~~~~~

The core side uses ``core_rst_n`` through a reset synchronizer in
``core_clk``. The ch side is reset while ``core_rst_n`` or ``ch_rst_n`` is low,
and stays reset until the core side says that its clear is done; that release
goes through a reset synchronizer in ``ch_clk``.

``ch_rst_n`` reaches the core side through a synchronizer. When the core side
sees it, it sets ``sts_ch_reset``, withdraws ``mc_req_valid`` and stops issue.
The operations already in the decompressor's step pipeline finish, so the
lines whose last step began before ``sts_ch_reset`` rose, at most four, enter
the line register with their own status. The line being expanded is
abandoned, and every other waiter of every entry is answered UNAVAIL through
the line register after those lines, in no set order. Then it clears the scoreboard, the slot
pointers and the synchronized write pointer, and signals the clear to the ch
side. The ch side leaves reset when ``ch_rst_n`` is high and the clear has
been seen, with its write pointer at 0. The core side waits until it sees the
ch side out of reset, and then drops ``sts_ch_reset``.

The drain ends only when the line register is empty too. A head block that
was strobed before the reset is taken by the flush, so its waiters are
answered UNAVAIL like the others. The ch side's reset synchronizer is also
asserted by the core side's release register, which is a reset crossing from
``core_clk``. After ``core_rst_n`` ends, ``sts_ch_reset`` stays high for about
six cycles, until the core side sees the ch side out of reset. The core side
ignores ``ch_rst_n`` while ``test_mode`` is high.

Clocks, resets and scan
-----------------------

Every register other than a synchronizer stage resets synchronously from its
domain's synchronized reset, so that it maps to a scan flop. In ``test_mode``
the clock muxes at the top's ``core_clk`` and ``cfg_clk`` roots select
``scan_clk``, each partition's ``ch_clk`` mux selects the partition's
``core_clk`` pin, clock gates are forced open by ``scan_en | test_mode``, and
synchronized resets are held inactive. Scan ports are in the RTL with
``scan_out`` driven low. Scan flops are swapped in and stitched after
synthesis, by location and inside one functional clock domain per chain;
synchronizer stages stay out of the chains.

========= ================================ ===============================================
level     chains                           domain
========= ================================ ===============================================
dcmp_chan scan_in[2:0] to scan_out[2:0]    core_clk
dcmp_chan scan_in[3] to scan_out[3]        ch_clk
dcmp_top  scan_in[18:16] to [18:16]        core_clk
dcmp_top  scan_in[19] to scan_out[19]      cfg_clk
========= ================================ ===============================================

The SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind wrapper modules (``dcmp_sram_*``, ``dcmp_clock_gate``,
``dcmp_clock_mux``, ``dcmp_sync``, ``dcmp_reset_sync``).

Clock plan
----------

Latency
~~~~~~~

The transaction layer, the DRAM controllers and the AXI4-Lite master are
clocked 600 ps after the edge at the block's clock pins. The block is held to
the same figure as a cap, so no register or SRAM clock pin may be clocked
more than 600 ps after the top's clock pin, scheduled offsets included. Every
core_clk register, at either level, is built to one mean of 540 ps.

========= ========================================== ==================
clock     segment                                    latency
========= ========================================== ==================
core_clk  top pin to each partition's core_clk pin   270 +- 15 ps
core_clk  partition pin to partition registers       270 +- 15 ps
core_clk  top pin to top registers                   540 ps
cfg_clk   top pin to CSR registers                   540 ps
ch_clkn   top pin to partition n's ch_clk pin        at most 60 ps
ch_clk    partition pin to registers and macros      240 +- 15 ps
========= ========================================== ==================

The partition tree is padded at its root to reach 270 ps. The top pads its
route to each partition pin to 270 ps as well, so partition registers land on
the top's 540 ps mean. cfg_clk is balanced to core_clk at the CSR boundary,
where the two are timed as synchronous clocks.

The split between the top's route and the partition tree follows from the
top's floorplan. Core_clk enters at the middle of the north edge and passes
the root clock mux (about 100 ps at SS with the port's driver) before it
turns south, and the outer partitions' pins lie about 240 um away. Run top-6
measured 254.6 ps to the partition pins with one buffer stage for each pair
of pins, so the 150 ps route of the first plan cannot be built. The
partition tree, 252.5 ps before padding in run chan-7, takes the rest of the
540 ps.

ch_clk crosses into core_clk only through synchronizers, so its mean has no
bound from the core side. In mode func the controller is clocked at 600 ps,
and the shorter the ch_clk tree, the less of the 1,250 ps cycle is left for
mc_rd_data and the ch_clk scan chain (see Port budgets), so the tree is
padded to 240 ps. The pads stand on the ch_clk pin's net, ahead of the
partition's ch_clk mux, so that they delay the functional input only. In
mode shift the core_clk pin reaches the mux through a buffer, its wire
across the partition and the mux's test gate, about 130 ps at SS, and the
unpadded tree below the mux then brings the ch_clk registers to the
core_clk registers' mean. With the pads below the mux, as first built, both
modes passed them, and in shift the ch_clk registers were clocked about
100 ps after the core_clk ones (run chan-11).

In mode shift, scan_clk enters through the clock muxes at the top's core_clk
and cfg_clk roots, and each partition's ch_clk mux selects the partition's
core_clk pin. Every register is then clocked through the balanced core_clk
route, and shift needs no tree of its own. The scan_clk pin stands beside
the core_clk and cfg_clk pins at the middle of the north edge, with both
muxes beside it, so that a pin in shift is later than in func only by
scan_clk's port buffer and the mux's gate on its scan input.

Why 540 ps
~~~~~~~~~~

The mean is squeezed from two sides. Sign-off counts port budgets from the
mean arrival at the block's registers, while the outside logic is clocked at
600 ps. The gap between the two is credit that an input does not have and
hold margin that an output loses, and it must be written into the SDC (see
Port budgets). With the earlier 450 ps mean the gap was 150 ps. From above,
the 600 ps cap limits the latest register, not the mean. Registers spread by
up to 100 ps of core_clk skew, so a mean of 540 ps leaves room for the late
half of that spread with 10 ps to spare.

The same arithmetic is why useful skew is taken only as early launch. A late
capture offset would spend the 60 ps between the mean and the cap, so
offsets are placed on launching registers (the metadata macros' clock pins
and the decompressor's window registers) and never on capturing ones.

The partition tree needs a floor as well as a cap. A partition tree shorter
than planned puts every partition register early against the top. At 240 ps
under a 450 ps top, partition registers ran 60 ps early, flat core_clk skew
came to about 120 ps and the line ports needed about 4,000 hold buffers.
With the floor, the two 15 ps tolerances add to at most 30 ps between a
partition's mean and the top's.

Skew and offsets
~~~~~~~~~~~~~~~~

=================================== =============================================
quantity                            limit
=================================== =============================================
core_clk skew, flat hierarchy       100 ps, beyond scheduled offsets
cfg_clk, ch_clk and scan_clk skew   80 ps, beyond scheduled offsets
latest clock pin, offsets included  600 ps from the top's pin
each scheduled offset after route   within 15 ps of its plan
port registers                      no offset, within 30 ps of the mean
=================================== =============================================

The skew schedule is handed off with the views. It has one row for every
endpoint that carries an offset and for every port register, giving the
clock, the pin, the planned latency and the achieved latency after route at
the slow and fast corners.

SRAM clock pins are taken off the macro tree and hung on the register tree,
so that a macro is balanced with the registers it exchanges data with. Clock
wires are routed on M5 and M6 in a partition and on M4 to M7 at the top.
The plan put the top's clock wires on M5 and above; M4 was added because
the partitions' line wires fill M6, the only other horizontal layer, in the
band above the partition row (see the back-end document, Clock tree).

Port budgets
------------

Top budgets
~~~~~~~~~~~

=================== ======================= ========== ========== ==============
interface           ports                   clock      budget     direction
=================== ======================= ========== ========== ==============
host request        req_valid, req_data     core_clk   450 ps     in
host request        req_ready               core_clk   450 ps     out
host response       rsp_valid, rsp_data,    core_clk   450 ps     out
                    rsp_tag, rsp_status
host response       rsp_ready               core_clk   450 ps     in
controller request  mcn_req_valid, _addr,   core_clk   500 ps     out
                    _len
controller request  mcn_req_ready           core_clk   500 ps     in
controller data     mcn_rd_valid, _data     ch_clkn    560 ps     in
AXI4-Lite           axil_*                  cfg_clk    1,200 ps   in and out
test (shift)        scan_in, scan_en,       scan_clk   2.0 ns     in and out
                    test_mode, scan_out
test (func)         scan_in, scan_out       chain's    none       in and out
                                            clock
=================== ======================= ========== ========== ==============

The tester drives scan_in and reads scan_out only in shift, so in func the
scan ports carry the driver and the load alone. They are timed there
against the outside clock's edge, with no budget, since the SI pins' setup
and a scan_out's register are timed in every mode.

Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with 10 fF.

Because sign-off counts a budget from the mean arrival at the registers and
the outside register is clocked at 600 ps, the SDC adds 600 ps less the mean
arrival to every input's -max and sets every output's -min to the negative of
that difference. At the 540 ps mean of core_clk and cfg_clk the difference is
60 ps. For example, req_data gets an input -max of 510 ps, and rsp_data gets
an output -max of 450 ps and an output -min of -60 ps. Input -min stays at 0
and output -max at the budget, since the difference would only relax them.
The ch_clk difference is taken from the built tree. Note that a short ch_clk
tree leaves less of the 1,250 ps cycle for mc_rd_data.

The 600 ps is the outside logic's latency at SS. Its trees are built from the
same cells as the block's, so at the other corners it is scaled as the
block's own tree scales: by 0.72 at TT and 0.56 at FF, the ratios of the
partition's core_clk insertion in run chan-7 (261 ps and 203 ps against
363 ps). At FF the outside register is therefore clocked at 336 ps. A
constant 600 ps would ask every output for about 250 ps of hold delay at FF,
where the block's own registers sit near 300 ps.

Partition budgets
~~~~~~~~~~~~~~~~~

A partition's outside registers are the DRAM controller behind the top's
pass-through wire, the top's own registers on the command, line and control
ports, and the tester in shift. Its budget on each port is the top's budget
plus the top's share of the path. The partition SDC applies the same rule as
the top, with the outside clock placed at the outside register's latency as
seen from the partition's pin. It assumes the shortest top route (255 ps for
core_clk, 0 ps for ch_clk), because a shorter route makes the outside clock
later relative to the partition and so is the worse case for both input
setup and output hold.

=================== ============================ ========= =========== ======== ========= ============================
group               ports                        clock     outside     outside  budget    derivation
                                                           register    clock
=================== ============================ ========= =========== ======== ========= ============================
controller request  mc_req_valid, mc_req_addr,   core_clk  controller  345 ps   540 ps    top's 500 ps plus 40 ps of
                    mc_req_len (out),                                                     port buffer and wire
                    mc_req_ready (in)
controller data     mc_rd_valid, mc_rd_data (in) ch_clk    controller  600 ps   600 ps    top's 560 ps plus 40 ps
from the top        cmd_*, line_ready,           core_clk  top         285 ps   600 ps    top's register and up to
                    ctl_enable (in)                                                       210 um of repeated wire
to the top          cmd_ready, line_*,           core_clk  top         285 ps   600 ps    top's wire and setup
                    sts_ch_reset (out)
test (shift)        scan_in, scan_en, test_mode  scan_clk  tester      345 ps   2.5 ns    top's 2.0 ns plus 0.5 ns of
                    (in), scan_out (out)                                                  wire from the west edge
test (func)         scan_in (in), scan_out (out) chain's   top         345 ps;  250 ps    top's none plus 250 ps of
                                                 clock                 ch_clk             wire from the west edge
                                                                       600 ps
=================== ============================ ========= =========== ======== ========= ============================

The outside clock is 600 ps less the 255 ps shortest route for the controller
and test ports, and the top's 540 ps mean less the same 255 ps for the
registered ports. With the partition's mean near 270 ps, the SDC adds about
75 ps on the controller ports and about 15 ps on the registered ports.

The 40 ps on the controller ports covers the top's port buffer and the 6 um
strip between the partition's south edge and the die edge. The 600 ps on the
registered ports covers the top's register and the repeated wire from the
middle of the top to the farthest partition's north edge. That leaves the
partition 476 ps of the 1,111 ps cycle (after 35 ps of uncertainty), which
is more than a port buffer and a short wire to a register at the north edge
need. The flat timing across the hierarchy checks these shares against the
real wires.

Resets
------

Minimum lengths
~~~~~~~~~~~~~~~

The interface page gives each reset's minimum length, 16 cycles of every
clock of the domains that it resets, with every clock running. A reset is
asserted asynchronously at its reset synchronizer, so every register of the
domain clears at its next edge, and it is released through the
synchronizer's two stages.

The longest sequence that has to finish while a reset is held is four cycles
of the slower clock of a pair. The source register clears at the first edge,
and the two-stage synchronizer that carries its value into the other domain
(the Gray write pointer, the ch_rst_n indication and the clear handshake)
passes it in two or three more. Sixteen cycles are four times that, so a
reset may begin in any cycle of a transfer between clocks.

For ch_rst_n the length has one more purpose. The core side sees ch_rst_n
only through a synchronizer, and the pulse must be long enough to be seen
there, because a pulse that resets the ch side alone is the failure that the
clear prevents. Once seen, the clear runs to its end and holds the ch side in
reset until then, whatever the pulse length.

The 64-cycle tag sweep starts when core_rst_n is released, and req_ready
stays low until it ends. It needs no reset time.

What each reset does
~~~~~~~~~~~~~~~~~~~~

=========== ======================================== ======================================== ==========================
reset       cleared                                  answered                                 unaffected
=========== ======================================== ======================================== ==========================
core_rst_n  every core_clk register of the top,      nothing, and requests in flight are      the AXI4-Lite slave and
            both domains of every partition, the     discarded without a response             CTRL
            miss registers, the replay and error
            queues and the error counters, then
            every tag by the sweep
cfg_rst_n   the AXI4-Lite slave, and CTRL to every   no response to an AXI4-Lite transfer     host traffic and the
            channel enabled with prefetch on         in progress                              error counters
ch_rst_nn   partition n's scoreboard, slot           every waiter in partition n and every    the other partitions and
            pointers, synchronized write pointer     command waiting in the top for it, with  the metadata cache
            and ch side, and the top's command       UNAVAIL, after the at most four lines
            registers for partition n                that finish with their own status
=========== ======================================== ======================================== ==========================

On ch_rst_nn the partition withdraws mc_req_valid within four core cycles
(two or three for the synchronizer, one for the register), which is the one
case where a valid falls without a transfer. A metadata read withdrawn from
the top's command registers, or answered UNAVAIL by the partition, fails its
miss register, and the requests that waited for it are answered UNAVAIL when
they are looked up again. A line that is already in the partition's line
register when the reset is seen, or whose last step has begun (Resets in the
partition), keeps its status and leaves normally, since line_valid is never
withdrawn. Until STATUS.chan_reset bit n clears, requests
to channel n and to channel (n+3) mod 4 are answered UNAVAIL at lookup.

Power grid and IR drop
----------------------

========= ========= ============================================================
level     layers    use
========= ========= ============================================================
dcmp_chan M1, M2    standard-cell rails
dcmp_chan M5, M6    straps, with the supply pins on M6
dcmp_top  M7        straps that join the partitions' M6 pins and the top's own
                    grid
dcmp_top  M8, M9    straps, with the supply connections on M9
========= ========= ============================================================

The IR sources of the top stand for the chip's bumps. Each supply net has a
connection on a 50 um grid on M9. A connection is modeled as its pad
footprint, several source points on the M9 straps of its net that lie under
the pad, because a single point concentrates the current in one strap and
overstates the drop next to it.

The drops of the two levels add, so the static limit of 3% per rail is
shared out between them.

========= ================= ================== ===================================
level     share of supply   at 0.70 V          measured from
========= ================= ================== ===================================
dcmp_chan 0.5%              3.5 mV             the partition's M6 supply pins
dcmp_top  2.5%              17.5 mV            the M9 supply connections
total     3.0%              21.0 mV
========= ================= ================== ===================================

The IR runs take the cells' power from the workload run and add the macros
as follows.

======================= ============================================================
instance                power for IR
======================= ============================================================
fakeram_256x128         2.0 mW each, all eight (16 mW)
fakeram7_64x21          0.5 mW each (4 mW)
fakeregfile_128x64      1.5 mW each (6 mW a partition)
dcmp_chan, at the top   its own workload power, cells plus 6 mW of landing SRAM,
                        drawn over its M6 supply pins
======================= ============================================================

The requirements count 2.0 mW only for active 256x128 macros. Counting all
eight is stricter. The top's IR run must fail if any dcmp_chan instance has
no power value, because without it the run leaves out most of the load
below the top's grid.

Sizes
-----

Estimates
~~~~~~~~~

============ ========= ===========================================================
level        cells     macros
============ ========= ===========================================================
dcmp_chan    22,000    four fakeregfile_128x64
dcmp_top     15,000    eight fakeram_256x128 and eight fakeram7_64x21
block        103,000   32, counting the four partitions' own
============ ========= ===========================================================

The partition outline follows from these estimates. 22,000 cells at about
0.15 um2 each after scan insertion take about 3,330 um2, and the four
8.36 x 33.6 um macros take 1,124 um2. At 54% starting utilization the
4,450 um2 need about 8,240 um2, which at 1.5:1 is about 74 x 111 um.

The top's width is set by the row of partitions. Four 74 um partitions with
three 12 um channels span 332 um, so the die is about 336 um wide. Its
height is the 6 um pin strip, the 111 um partitions and about 103 um above
them for the 84 um metadata macros and the north pin band, about 220 um.
Both outlines are recomputed from the first synthesis. The floorplan
document gives the built outlines: the top is 388.6 x 244.6 um, with a band
of 21.6 um between the partition row and the data macros that carries each
partition's line and command wires toward the middle and the west pins.

DECODE_WORDS
~~~~~~~~~~~~

DECODE_WORDS may be 4 to 8. After the first synthesis it is set to the value
that brings the partition nearest 22,000 cells, among the values at which
the workload run keeps 57.6 GB/s at the host port.

First synthesis
~~~~~~~~~~~~~~~

The first ORFS synthesis at DECODE_WORDS 8 gave 34,605 partition cells and
28,995 top cells without the partitions (flow runs chan-1 and top-1 of the
run table), against the estimates of 22,000 and 15,000. Most of the excess
is registers that the specification asks for: about 5,500 flops in a
partition (scoreboard, three copies of sector 0, the window, the aligned,
assembly and line registers) and about 7,700 at the top (the four top-side
line registers, the output buffer, the fill queue, the replay queue and the
pseudo-LRU). No function was cut and nothing was added to reach a size.

The sweep below was made on the RTL after the metadata gap fix, with Yosys
mapping to the RVT SS library (macros and clock gates as black boxes) for
the cells, and the bench's workload run at seeds 1 to 6 for the throughput,
with its window then opening after two regions (it now opens after three,
where DECODE_WORDS 8 gives 57.606 at seed 1).
ORFS gives more cells than this mapping (36,366 at 8 in flow run chan-6).

============= ================ ========================================== ==========
DECODE_WORDS  dcmp_chan cells  host_gbps, workload seeds 1 to 6           chosen
============= ================ ========================================== ==========
4             25,184           57.156 on every seed
5             26,334           57.156 on every seed
6             26,797           57.550 57.606 57.493 57.493 57.550 57.606
7             27,829           57.550 57.606 57.493 57.493 57.550 57.606
8             28,382           57.606 57.606 57.437 57.550 57.550 57.550  yes
============= ================ ========================================== ==========

At 4 and 5 a partition gives a line every four cycles, so every metadata
block after a region boundary costs the host port a cycle in all four
partitions at once. No value keeps 57.6 GB/s on every seed, because the
design has no margin at the host port. DECODE_WORDS is set to 8, the only
value that keeps 57.6 GB/s on the bench's own workload run (seed 1). The
partition stays above its estimate at every value.

Throughput
----------

=================================== ============================================= ==========
case                                derivation                                    rate
=================================== ============================================= ==========
host port                           64 B x 900 MHz                                57.6 GB/s
partition, DECODE_WORDS 8           16 words at 8 a cycle, a line every 2 cycles  28.8 GB/s
partition, raw block                32 B a ch_clk cycle at 800 MHz, 2.25 core     25.6 GB/s
                                    cycles a line
partition, DECODE_WORDS 4           a line every 4 cycles                         14.4 GB/s
four partitions, DECODE_WORDS 4     4 x 14.4 GB/s                                 57.6 GB/s
=================================== ============================================= ==========

The 28.8 GB/s holds for compressed blocks of up to 7 sectors with all four
lines requested. Such a block's four lines take 8 core cycles (8.9 ns), and
its 7 sectors arrive in 7 ch_clk cycles (8.75 ns), so the channel keeps up.
A raw block's 8 sectors take 10 ns, which is 9 core cycles for four lines.
The next block's header read and prefix sum overlap the current expansion
and metadata lines bypass the extractors, so neither takes an extractor
cycle. At DECODE_WORDS 4 the four partitions fill the host port only when
nothing else takes an extractor cycle, such as a window refill for a line
that is not adjacent to the previous one.

The metadata cache must accept one request a cycle for a sequential stream.
The stream changes channel every block, so its bank (key bit 0, which is
channel bit 0) changes every four requests, and each bank is idle for four
of every eight cycles. Each 16 KB region of 256 requests brings four
metadata lines, one a channel. A fill is six writes (the victim's tag
invalidated, four data rows, the new tag), so a region causes 24 writes,
plus the prefetch probes. They all fit in the idle cycles of the other bank.
Because a bank is never busy for more than four cycles in a row, a fill
never reaches the 8-cycle wait that would give it priority over the
lookup, and the stream keeps one request a cycle.

An uncontended hit raises mc_req_valid at the sixth core_clk edge after the
edge that accepts it, in cycle 7 of the Lookup pipeline (the transfer cycle
is cycle 0), one cycle inside the limit of cycle 8.
