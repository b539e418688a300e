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
dcmp_dispatch   one command register toward each partition, withdrawal on reset
                or disable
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
3     The outcome is registered: a partition command in the dispatch register,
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
command register is full, or an answer with the error queue full. The wait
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
the lookup stage. ``req_ready`` is a register output.

Miss registers and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight miss registers holds a key and moves through these states:
waiting to send its metadata read, read sent, filling, and a hold of two
cycles after the fill's tag write. It matches lookups of its key in every
state, so a lookup never sees part of a fill and never starts a second read of
a line in flight. A metadata read goes to the dispatch register of partition
``(channel + 1) mod 4`` in a cycle in which stage 3 does not load that
register; the command carries the register's number in ``cmd_tag[2:0]``.

A replay entry holds the request and, if bound, its miss register. The head of
the queue is eligible once its register has completed (filled, or failed as
below), or, when unbound, once some miss register is free. Replays go through
stages 1 to 3 again and may miss again.

A metadata read fails when its line comes back with status UNAVAIL, or when
the dispatch register withdraws it. The register is then freed without a fill,
and its replays are looked up again, where the disable and reset check answers
them.

Prefetch
~~~~~~~~

With ``prefetch_enable`` set, a lookup in stage 2 of entry 0 and line 0 of a
metadata line, and every miss, queue the next line of the same channel
(``{address[38:14] + 1, channel}``) as a prefetch candidate. Two candidates
are held; a new one is dropped when both are taken. A probe reads the
candidate's tag set in an idle cycle of its bank. If the line is absent,
matches no miss register and a register is free, a register is allocated with
no replay entry bound to it. Otherwise the candidate is dropped.

Fill
~~~~

``dcmp_rsp_merge`` passes metadata lines (``line_kind = 1``) to the fill path,
one at a time, while data lines go on to the host. The fill chooses the
set's pseudo-LRU way and writes, in this order: the victim's tag with valid
0, the four data rows, and the new tag with valid 1. Invalidating first keeps
a lookup from hitting the old tag while its rows are rewritten. The miss
register then holds for two more cycles and completes. The tree pseudo-LRU is
updated on every fill and hit.

After ``core_rst_n`` the tag sweep writes valid 0 to every set of every tag
macro, one set a cycle in all eight tag macros at once, over 64 cycles.

Dispatch and responses
~~~~~~~~~~~~~~~~~~~~~~

Each partition has one command register in the top. Stage 3 loads data
commands and the miss unit loads metadata reads. When the partition is
disabled or shows ``sts_ch_reset``, the register is emptied instead of sent:
a data command becomes an UNAVAIL answer in the error queue, and a metadata
read fails its miss register.

The error queue holds eight answers. ``dcmp_rsp_merge`` chooses round-robin
among the four partitions' data lines and the error queue, one a cycle, into
a two-entry output buffer, so that ``rsp_ready`` only enables registers. The
error counters count the status of each response as it leaves the port.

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
``cmd_ready`` is a register output and is high when two or more entries are
free, the partition is enabled and no reset or clear is in progress.

The decompressor asserts a start strobe for the entry whose waiter list it
latches. From that cycle on, the entry takes no new waiter: a command that
matches it in the same cycle allocates a new entry instead.

Issue and landing
~~~~~~~~~~~~~~~~~

Sector reads return in request order with no back-pressure, so each block
reserves its landing slots when its read is issued. ``dcmp_issue`` takes the
oldest entry not yet issued, reserves ``cmd_count + 1`` consecutive slots of
the 128-slot ring when that many are free, and registers the read on
``mc_req_*``. Slots are freed in order when the decompressor finishes the
block.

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

It then latches the entry's waiter list (the start strobe) and, for each
waiter in turn, expands that waiter's line in steps of DECODE_WORDS words.
Each step takes the words' offsets from the prefix sum, shifts the 512-bit
window of two consecutive sectors to the step's first field and extracts and
expands each word. A step's fields span at most 256 bits, so the window
advances by at most one sector a step and the landing buffer's single read
port keeps up by reading each sector one cycle ahead. A step that starts a
new line not adjacent to the previous one costs one cycle to refill the
window. The bit-pointer update, which selects the next step's offset and
window sector, is a one-cycle path.

A block in error answers every waiter with DECODE and reads no slot beyond the
block. A metadata line bypasses the extractors: its two sectors go straight
to the line register. The extractors are clock-gated while the decompressor
is idle.

DECODE_WORDS is a parameter of ``dcmp_chan`` from 4 to 8. A line takes
``ceil(16 / DECODE_WORDS)`` steps.

Resets in the partition
~~~~~~~~~~~~~~~~~~~~~~~

The core side uses ``core_rst_n`` through a reset synchronizer in
``core_clk``. The ch side is reset while ``core_rst_n`` or ``ch_rst_n`` is low,
and stays reset until the core side says that its clear is done; that release
goes through a reset synchronizer in ``ch_clk``.

``ch_rst_n`` reaches the core side through a synchronizer. When the core side
sees it, it sets ``sts_ch_reset``, withdraws ``mc_req_valid``, stops issue,
abandons the line being expanded, and answers every waiter of every entry with
UNAVAIL through the line register. Then it clears the scoreboard, the slot
pointers and the synchronized write pointer, and signals the clear to the ch
side. The ch side leaves reset when ``ch_rst_n`` is high and the clear has
been seen, with its write pointer at 0. The core side waits until it sees the
ch side out of reset, and then drops ``sts_ch_reset``.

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
