Kyllini-DCMP interface
======================

This page gives what you can see at the ports and registers of ``dcmp_top``
and of its channel partition ``dcmp_chan``. It is written so that you can
verify the block from it alone. Bit 0 is the least significant bit of every
field, and every multi-byte field is little-endian.

Data formats
------------

Host addresses
~~~~~~~~~~~~~~

A host address has 39 bits. A request names one 64-byte line, address bits
[38:6]. The fields that the block uses are:

============================== ============ ==============================================
field                          bits         use
============================== ============ ==============================================
line in block                  [7:6]        which of the block's four lines is returned
channel                        [9:8]        block interleave over the four channels
channel-local block index      [38:10]      29 bits, the scoreboard's coalescing key
metadata entry                 [13:10]      entry of the block in its metadata line
metadata line index            [38:14]      25 bits, line of the channel's metadata table
============================== ============ ==============================================

Blocks and sectors
~~~~~~~~~~~~~~~~~~

A block holds 256 bytes of host data, 64 words of 32 bits, word ``w`` being
host bytes ``4w`` to ``4w+3`` of the block. It is stored in one to eight
consecutive 32-byte sectors of its channel. Block bit ``b`` is bit ``b mod 256``
of sector ``b div 256``, and a sector travels on ``mc_rd_data[255:0]`` with
its bit 0 in bit 0.

A raw block has eight sectors and holds word ``w`` in block bits
``[32w+31:32w]``.

A compressed block has one to seven sectors. Its first 192 bits are the
header: the 3-bit code of word ``w`` is in block bits ``[3w+2:3w]``. The
payload starts at block bit 192 and holds one field for each word, in word
order, each field packed directly after the previous one, least significant
bit first.

==== ======================= ============ ====================================
code pattern                 field bits   word value
==== ======================= ============ ====================================
0    zero                    0            0
1    sign-extended 4 bits    4            field sign-extended to 32 bits
2    sign-extended 8 bits    8            field sign-extended to 32 bits
3    sign-extended 16 bits   16           field sign-extended to 32 bits
4    repeated byte           8            the field in each of the four bytes
5    raw                     32           the field
6, 7 none                    n/a          decode error
==== ======================= ============ ====================================

A compressed block is in error when any of its 64 codes is 6 or 7, or when
192 plus the sum of the 64 field lengths is more than 256 times its sector
count (payload overrun). Bits after the end of the payload are ignored.
Neither error reads any sector beyond the block.

Metadata
~~~~~~~~

Every block has a 32-bit metadata entry:

======== =================================================================
bits     meaning
======== =================================================================
[31]     valid
[30:28]  sector count less one; 7 marks a raw block
[27:0]   base sector of the block in its channel
======== =================================================================

Sixteen entries form a 64-byte metadata line, entry ``e`` in line bits
``[32e+31:32e]``. The line of channel-local blocks ``16i`` to ``16i+15`` of
channel ``c`` is stored in channel ``(c+1) mod 4`` at sectors
``0xC000000 + 2i`` and ``0xC000000 + 2i + 1``, the first holding entries 0
to 7. Sector addresses wrap at 2^28.

Host request and response
-------------------------

Both interfaces use valid/ready handshakes in ``core_clk``: a transfer takes
place at a rising edge where valid and ready are both high. Once valid is
high, it and the payload stay unchanged until the transfer.

Request ``req_data[63:0]``:

========== ==========================================================
bits       field
========== ==========================================================
[38:0]     host address; bits [5:0] are ignored
[39]       reserved, ignored
[51:40]    tag, returned with the response
[63:52]    reserved, ignored
========== ==========================================================

Every accepted request gets exactly one response, except those discarded by
``core_rst_n``. Responses come back in any order; the tag is the only link
to the request, and the block does not require tags to be unique.

============ ===== ======== ==================================================
port         dir   width    meaning
============ ===== ======== ==================================================
rsp_valid    out   1        response present
rsp_ready    in    1        host takes the response
rsp_data     out   512      the line, host byte ``k`` in bits ``[8k+7:8k]``
rsp_tag      out   12       tag of the request
rsp_status   out   2        outcome, below
============ ===== ======== ==================================================

====== ========= =================================================================
status name      cause
====== ========= =================================================================
0      OKAY      the line, decompressed
1      DECODE    the block's header has code 6 or 7, or its payload overruns
2      META      the block's metadata entry has valid = 0
3      UNAVAIL   the channel or its metadata home is disabled or in reset
====== ========= =================================================================

``rsp_data`` is zero with any status other than OKAY.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The request port accepts one request a cycle and the response port gives
one line a cycle. With every channel enabled, a sequential stream of
compressed blocks keeps both at one a cycle (57.6 GB/s), with the metadata
of each new 16 KB region prefetched while the previous one is read.

A request that hits in the metadata cache, with no other traffic, makes
``mc_req_valid`` of its channel rise at the sixth ``core_clk`` edge after the
edge at which the request was accepted (cycle 7, counting the transfer cycle
as cycle 0), and never later than cycle 8.

Request outcomes
~~~~~~~~~~~~~~~~

The status is decided in this order: UNAVAIL, META, DECODE, OKAY.

- A request whose channel ``c`` or whose metadata home ``(c+1) mod 4`` is
  disabled (``CTRL.chan_enable``) or in reset is answered UNAVAIL at lookup.
  It takes no miss register and sends no command.
- A command that waits in the top for a partition when that partition is
  disabled or enters reset is withdrawn, unless the partition takes it in
  the two cycles in which it may still do so, and it then gets its own
  status. A data command withdrawn is answered UNAVAIL, so a channel that
  stays disabled answers every waiting command UNAVAIL or with its status.
  A metadata read frees its miss register, and the requests that wait for
  it are looked up again, where the rule above answers them.
- A request already held by a partition when its ``ch_rst_n`` falls is
  answered UNAVAIL by that partition, unless its line is already in the
  partition's line register or is one of the at most four lines whose last
  step the partition began before ``sts_ch_reset`` rose. Those leave first,
  with their own status.
- A request accepted while none of this applies gets OKAY, META or DECODE
  as its block and metadata decide.

Requests that can meet
~~~~~~~~~~~~~~~~~~~~~~

==================================================== ==========================================================
case                                                 outcome
==================================================== ==========================================================
two requests to one line                             both answered, each with the line; order free
requests to several lines of one block               one sector read if they meet in the scoreboard before
                                                     the block's decompression starts; each gets its line
a request to a block whose decompression has started a new read of the block; answered after it
more than four requests to one block                 the fifth allocates a new scoreboard entry and read
a lookup during a fill of its set                    it sees the old set or the whole new line, never part of
                                                     it; a miss on the line being filled joins the fill
a miss to a metadata line already in flight          waits for that read; no second read of the line
a miss with all eight miss registers busy            waits in the replay queue for a free register
metadata line and data block with equal index        never coalesced: the scoreboard key includes the kind
a channel reset or disable with requests in flight   outcomes above; other channels go on, sharing the
                                                     response port and the error queue with the UNAVAIL
                                                     answers
==================================================== ==========================================================

DRAM controller ports
---------------------

Each channel ``n`` has its own ports, in ``core_clk`` for requests and in
``ch_clkn`` for read data.

=================== ===== ======= ===========================================================
port                dir   width   meaning
=================== ===== ======= ===========================================================
mcn_req_valid       out   1       read request present
mcn_req_ready       in    1       controller takes the request
mcn_req_addr        out   28      first sector
mcn_req_len         out   3       sector count less one
mcn_rd_valid        in    1       one sector of read data, in ``ch_clkn``
mcn_rd_data         in    256     the sector
=================== ===== ======= ===========================================================

The controller returns the sectors of each request in address order, and the
requests in the order it accepted them, one sector in each ``ch_clkn`` cycle
in which ``mcn_rd_valid`` is high. There is no back-pressure, and gaps
between sectors are allowed. Read data carries no tag, so the controller must
share both resets of its partition (``core_rst_n`` and ``ch_rst_nn``): while
either is low it accepts no request, drops every read that it has accepted,
and holds ``mcn_rd_valid`` low. This is the one exception to the handshake
rule: when ``ch_rst_nn`` falls, ``mcn_req_valid`` falls within four core
cycles without a transfer.

AXI4-Lite registers
-------------------

The register slave is AXI4-Lite with a 12-bit address and 32-bit data, in
``cfg_clk``. It takes one read and one write at a time; the write address and
write data may arrive in either order. ``axil_bresp`` and ``axil_rresp`` are
OKAY for the addresses below and SLVERR for every other address, where reads
return zero and writes do nothing. Write strobes are ignored.

======= ============ ====== ===========================================================
offset  name         access contents
======= ============ ====== ===========================================================
0x000   ID           RO     0x44434D50
0x004   CTRL         RW     [3:0] chan_enable, reset 0xF; [4] prefetch_enable, reset 1
0x008   STATUS       RO     [3:0] chan_reset, partition in reset; [4] tag_sweep busy
0x010   ERR_DECODE   RW     responses given with status DECODE
0x014   ERR_META     RW     responses given with status META
0x018   ERR_UNAVAIL  RW     responses given with status UNAVAIL
======= ============ ====== ===========================================================

Bits [31:5] of CTRL and STATUS read 0, and writes to them are ignored. While
``core_rst_n`` is low, STATUS reads 0x1F. A CTRL write acts on every request
accepted from the first ``core_clk`` edge after ``axil_bvalid`` rises. A
request accepted earlier may see either value.

The error counters are 32 bits wide, count in ``core_clk`` at the response
port (at most one a cycle) and stop at 0xFFFFFFFF. A write of any value
clears a counter. The clear takes in every response that left up to the
first ``cfg_clk`` edge after ``axil_bvalid`` rises, and later responses are
counted. A count read back includes every response that left at
least four core cycles before the read address was accepted. ``core_rst_n``
clears the counters, and ``cfg_rst_n`` leaves them alone.

With ``prefetch_enable`` at 0, a miss reads only its own metadata line, and
no line is prefetched.

Clocks, modes and resets
------------------------

========== ========== ============== =========================================
clock      period     relation       reaches
========== ========== ============== =========================================
core_clk   1.111 ns   main           all logic but the landing writes and CSRs
cfg_clk    2.222 ns   core_clk / 2,  AXI4-Lite slave and CSRs
                      rising edges
                      aligned
ch_clkn    1.250 ns   asynchronous   landing-buffer write side of partition n
scan_clk   10.0 ns    tester         every register in mode shift
========== ========== ============== =========================================

In mode ``func`` both ``test_mode`` and ``scan_en`` are 0. In mode ``shift``
both are 1, every register is clocked from ``scan_clk``, and the scan chains
shift from ``scan_in`` to ``scan_out``. Top scan bits ``[4c+3:4c]`` run
through partition ``c``, and bits ``[19:16]`` through the top's own
registers; each chain stays inside one functional clock domain.

Every reset is active low and asserted asynchronously. It must stay low for
at least 16 cycles of every clock of the domains that it resets, and every
clock must run during it.

=========== ============================ ==================================================
reset       resets                       minimum length
=========== ============================ ==================================================
core_rst_n  the top's core_clk logic and 16 core_clk and 16 ch_clk cycles (20 ns)
            all four partitions, both of
            their clock domains
cfg_rst_n   the register slave and the   16 cfg_clk cycles (35.6 ns)
            registers
ch_rst_nn   partition n, both of its     16 ch_clk and 16 core_clk cycles (20 ns)
            clock domains
=========== ============================ ==================================================

What each reset does to traffic:

- ``core_rst_n`` discards every request in flight without a response, and
  clears the metadata cache, miss registers, scoreboards, landing buffers and
  error counters. The host's transaction layer must be reset with it. After
  release the top invalidates every tag over 64 cycles (STATUS.tag_sweep),
  and ``req_ready`` stays low until that ends.
- ``cfg_rst_n`` ends any AXI4-Lite transfer in progress without a response
  and returns CTRL to its reset value, which enables every channel. Host
  traffic goes on.
- ``ch_rst_nn`` alone stops partition ``n``: it withdraws its read request,
  issues no read, and answers every request that it holds with UNAVAIL; once
  every answer has left it clears its scoreboard and landing pointers. Only
  then is its ``ch_clk`` side released from reset, which can be long after
  ``ch_rst_nn`` rises if the host holds ``rsp_ready`` low. STATUS.chan_reset
  bit ``n`` is high from the first core cycle that sees the reset until the
  partition takes commands again; requests to channel ``n`` and to channel
  ``(n+3) mod 4``, whose metadata lives in channel ``n``, are answered
  UNAVAIL meanwhile. The other channels carry on.

No port accepts a transfer while the logic behind it is in reset:
``req_ready`` is low during ``core_rst_n`` and the tag sweep, the AXI4-Lite
ready outputs are low during ``cfg_rst_n``, and a partition's ``cmd_ready``
is low while either of its resets, or its clear after ``ch_rst_n``, is in
progress.

Top ports
---------

========================== ===== ======= ========== ===========================================
port                       dir   width   clock      meaning
========================== ===== ======= ========== ===========================================
core_clk                   in    1                  main clock, north edge
cfg_clk                    in    1                  register clock
ch_clk0 to ch_clk3         in    1                  channel clocks
scan_clk                   in    1                  scan shift clock
core_rst_n                 in    1       async      core reset
cfg_rst_n                  in    1       async      register reset
ch_rst_n0 to ch_rst_n3     in    1       async      channel resets
test_mode                  in    1       static     selects scan_clk and holds resets off
scan_en                    in    1       scan_clk   shift enable
scan_in                    in    20      scan_clk   chain inputs
scan_out                   out   20      scan_clk   chain outputs
req_valid, req_ready       in,   1       core_clk   host request handshake
                           out
req_data                   in    64      core_clk   request, above
rsp_valid, rsp_ready       out,  1       core_clk   host response handshake
                           in
rsp_data                   out   512     core_clk   the line
rsp_tag                    out   12      core_clk   request tag
rsp_status                 out   2       core_clk   outcome
mcn_req_valid, _ready      out,  1       core_clk   channel n read request
                           in
mcn_req_addr               out   28      core_clk   first sector
mcn_req_len                out   3       core_clk   sectors less one
mcn_rd_valid               in    1       ch_clkn    read data valid
mcn_rd_data                in    256     ch_clkn    one sector
axil_awvalid, _awready     in,   1       cfg_clk    write address
                           out
axil_awaddr                in    12      cfg_clk
axil_wvalid, _wready       in,   1       cfg_clk    write data
                           out
axil_wdata                 in    32      cfg_clk
axil_wstrb                 in    4       cfg_clk    ignored
axil_bvalid, _bready       out,  1       cfg_clk    write response
                           in
axil_bresp                 out   2       cfg_clk
axil_arvalid, _arready     in,   1       cfg_clk    read address
                           out
axil_araddr                in    12      cfg_clk
axil_rvalid, _rready       out,  1       cfg_clk    read data
                           in
axil_rdata                 out   32      cfg_clk
axil_rresp                 out   2       cfg_clk
========================== ===== ======= ========== ===========================================

Partition ports
---------------

``dcmp_chan`` has the controller ports of one channel without the number
(``mc_req_valid`` and so on), its own ``core_clk``, ``ch_clk``,
``core_rst_n``, ``ch_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``
and ``scan_out[3:0]``, and the ports below toward the top. They are
registered on both sides: each output comes straight from a register. In
the top, ``cmd_ready`` reaches only the loads of the command registers that
drive the partition, and every other partition output goes straight into a
register.

================ ===== ======= ===============================================================
port             dir   width   meaning
================ ===== ======= ===============================================================
cmd_valid        in    1       command present
cmd_ready        out   1       partition takes the command
cmd_kind         in    1       0 data block, 1 metadata line
cmd_block        in    29      coalescing key: channel-local block index, or for a metadata
                               line its 25-bit line index, zero-extended
cmd_base         in    28      first sector
cmd_count        in    3       sector count less one; 1 for a metadata line
cmd_line         in    2       line of the block to return; 0 for a metadata line
cmd_tag          in    12      returned with the line
line_valid       out   1       line present
line_ready       in    1       top takes the line
line_data        out   512     the decompressed line, or a metadata line's two sectors
                               (the first in [255:0]); zero unless the status is OKAY
line_tag         out   12      the command's tag
line_kind        out   1       the command's kind
line_status      out   2       OKAY, DECODE or UNAVAIL, as for the host
ctl_enable       in    1       CTRL.chan_enable bit; low: take no command. It may change
                               in any cycle.
sts_ch_reset     out   1       either reset, or the clear after ch_rst_n, in progress
================ ===== ======= ===============================================================

Commands and lines move by valid/ready handshakes in ``core_clk``: a
transfer takes place at a rising edge where valid and ready are both high.
``cmd_ready`` and ``line_valid`` are register outputs, and the partition
keeps these rules, on which the top relies:

- ``cmd_ready`` is low in every cycle after a cycle in which
  ``sts_ch_reset`` is high, and in every cycle two cycles after a cycle in
  which ``ctl_enable`` is low. The top withdraws a command only in such a
  cycle, so a command is never both taken and answered UNAVAIL.
- After a cycle in which ``line_valid`` and ``line_ready`` are both high,
  ``line_valid`` is low for at least one cycle, and ``line_data``,
  ``line_tag``, ``line_kind`` and ``line_status`` keep their values in the
  first of those cycles. A partition therefore hands over at most a line
  every two cycles.

For a metadata read the top sends ``cmd_base = 0xC000000 + 2i``,
``cmd_count = 1`` and its miss register's number in ``cmd_tag[2:0]``. A
command is coalesced only with an entry of equal ``cmd_kind`` and
``cmd_block`` whose decompression has not started and that has fewer than
four waiters. A metadata line is never decoded, so it cannot give DECODE.
