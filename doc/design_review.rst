Kyllini-DCMP design review
==========================

The plan was reviewed before any design work. Each fault below was shown
with a concrete failing case worked through the plan, and the plan was
changed to fix it. Rows R1 to R12 are the faults of that review. Rows L1 to
L5 are later cases against the specification, rows D1 to D7 are changes
that the design made to the plan, reviewed the same way, and rows M1 and M2
are faults that the protocol models found in the specification. Rows P1 to
P6 are the faults of the first full layout of both levels, rows B1 to B6
come from the review of the changed boundary between the top and the
partitions, and rows F1 to F4 are faults found at the ports and in the
hand-off after the first release. Row F5 is the change to the clock pins
that the first measurement of mode shift called for, row F6 a fault of
the top's port buffers found in the first top of the mended RTL, rows
F7 and F8 faults that sign-off found in a top built by ``make signoff``,
and row F9 a fault of the timing views that flat timing found.

The last column names the testbench run or the check that covers each row,
and says whether it has been run. Testbench runs are those of
``signoff run signoff/dcmp_top.toml --only bench``, which pass 12 of 12 on
the landed RTL. Full sign-off runs of the partition's layout are recorded
in ``runs/chan_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A sequential stream enters a new 16 KB region every 256 host lines.
       With prefetch only on a miss and four miss registers, every region
       began with demand misses on all four channels, and the host got
       about 49 GB/s.
     - misses the 57.6 GB/s target
     - Eight miss registers. The first lookup of entry 0 of a metadata line,
       and every miss, prefetch the next line of the same channel unless it
       is present or in flight.
     - run, passes: testbench ``workload`` over six regions, cold at the
       start of the window's region (57.606 GB/s at seed 1; four of eight
       seeds give 57.531)
   * - R2
     - The per-block header read and prefix sum, and the neighbour's metadata
       lines, took extractor cycles. That gave about 50 GB/s at the host at
       DECODE_WORDS 4 and about 23 GB/s a partition at 8.
     - misses throughput
     - The next block's header work overlaps the current expansion, and
       metadata lines bypass the extractors. The partition rate is stated
       for compressed blocks of up to 7 sectors. DECODE_WORDS is chosen
       among values that keep 57.6 GB/s.
     - run, passes: testbench ``workload`` at DECODE_WORDS 8 (57.606 GB/s)
       and ``rate`` (back-to-back 7-sector blocks into one partition, a line
       every 2.00 cycles)
   * - R3
     - A command matched scoreboard entry A in the cycle in which the
       decompressor latched A's waiter list. It was appended too late, the
       entry was freed, and the request never got a response.
     - host hang
     - An entry takes no new waiter from the cycle in which its start strobe
       is asserted. A matching command allocates a new entry.
     - run, passes: testbench ``codes`` (matching requests swept from 6
       cycles before to 23 after the block's last sector lands, on every
       channel)
   * - R4
     - A fill wrote its set over several cycles and freed its miss register
       with the tag write. A lookup of the same line one cycle later read the
       old tag, found no miss register and sent a second metadata read.
       Writing the tag first let a lookup hit rows still being written.
     - wrong data or lost bandwidth
     - Data rows first and the new tag last. The miss register keeps
       matching until two cycles after the tag write.
     - run, passes: testbench ``misses`` and ``fill`` (lookups of the filled line
       in every cycle of a fill), and the Murphi model of lookup and fill
       (``make model``)
   * - R5
     - ch_rst_n alone reset the write pointer while the core side kept its
       own. The Gray pointer jumped by several bits, stale slots looked
       complete, beats still owed landed on live slots, and the partition
       hung. A core reset alone let a late read land in a new block's slot.
     - corruption and hang
     - The partition is reset as a unit. On ch_rst_n the core side answers
       every waiter UNAVAIL and clears before the ch side is released. The
       DRAM controller shares both resets and drops its reads.
     - run, passes: testbench ``chreset``, ``corereset``, ``sweep`` (each reset alone in mid
       traffic with reads outstanding, and an access in the first cycle
       after each reset)
   * - R6
     - A disabled or resetting channel refused its neighbour's metadata
       reads. Miss registers filled with lines that never came back, the
       in-order lookup stalled, and all four channels stopped.
     - deadlock
     - The top answers UNAVAIL at lookup for a request whose channel or
       metadata home is disabled or in reset. Such a request takes no
       command and no miss register.
     - run, passes: testbench ``isolation`` (a stream to three channels
       while the fourth is disabled, then held in reset)
   * - R7
     - From a cold cache, requests filled the 16-entry replay queue in about
       20 cycles. The next miss held the lookup stage that the replays and
       the fill needed, and nothing drained.
     - deadlock
     - A request is accepted only with a replay-queue credit, and a fill
       cannot be held off the bank indefinitely (see D1).
     - run, passes: testbench ``fill`` and ``misses`` (more requests to one
       metadata line than the replay queue holds, with the line's read
       delayed)
   * - R8
     - In shift each partition took scan_clk at its own pin, on routes with
       no latency budget. Partition line registers up to about 100 ps early
       against the top gave about 2,100 hold misses at FF.
     - blocks sign-off (hold, hold-buffer share)
     - Only the top has scan_clk, entering at its core_clk and cfg_clk
       roots. Each partition's ch_clk mux selects its core_clk pin in shift.
     - run, not met: on the routed top, sign-off's shift hold went from
       -112.2 ps at FF (run top-10, u_csr's registers across cfg_clk and
       core_clk) to -29.4 ps after the ECO's shift sessions (run top-12,
       u_rsp_merge's held-data scan inputs), none on the partitions' line
       registers; flat timing reads -40.5 ps at FF; run top-13, finished
       without the ECO, reads -138.2 ps at FF on the same held data; the
       partition passes shift hold at every corner (runs chan-17 and
       chan-18), and the own scan simulation shifts every chain at both
       levels (runs chan-18 and top-13)
   * - R9
     - Error counters clocked by cfg_clk saw core_clk strobes only on every
       other core edge and added at most one a cfg cycle, so counts read
       low.
     - wrong counts
     - The counters count in core_clk at the response port and are read
       across the synchronous 2:1 boundary.
     - run, passes: testbench ``registers`` (errors on consecutive core
       cycles from several partitions, counters checked against the
       responses)
   * - R10
     - Port budgets counted from a 450 ps register mean while the outside
       logic is clocked at 600 ps. Inputs had 150 ps of credit that does not
       exist, and outputs changing at about 520 ps missed hold at the
       receivers. Sign-off could not see it.
     - breaks integration
     - A 540 ps mean at every level. The SDC adds 600 ps less the mean to
       every input -max and sets every output -min to its negative. Useful
       skew is taken only as early launch.
     - run, partly met: sign-off sdc, constrained and port budgets pass at
       both levels (runs chan-18 and top-13); the partition's port-register
       skew passes, the top's core_clk port skew is 65.2 ps against 55.6
       (run top-13); the ch_clk ports at the top are timed from the pin edge
       by sign-off (see the README's tool limits) and by flat timing to the
       partitions' registers
   * - R11
     - About 1.6 W/mm2 over the partition row, fed by one source point per
       bump 50 um apart, gave about 2.7% at the top against a 2% share, 3.7%
       in all.
     - blocks sign-off
     - The 3% shared as 0.5% in a partition and 2.5% at the top. Each supply
       connection modeled as its pad footprint on the M9 straps. All eight
       256x128 macros counted at 2.0 mW.
     - run, partition met: 0.262% on VDD and 0.284% on VSS (run chan-18,
       0.5% bar), with core M5 pairs within 0.7 um of every row end (0.513%
       in run chan-17); top not met: 2.03% on VDD and 2.83% on VSS (run
       top-13, 2.5% bar; 5.40% in run top-12) with M8 and M9 straps of 2.0 um
       every 10 um and M5 pairs over the tag macros, worst at the north tag
       macro u_meta_cache/u_tag_b0_w0 (records ``chan_signoff.rst``,
       ``top_route.rst``)
   * - R12
     - The partition tree had a 300 ps cap and no floor while the top was
       fixed at 450 ps. A 240 ps tree put partition registers 60 ps early,
       flat core_clk skew near 120 ps and about 4,000 hold buffers on the
       line ports.
     - blocks sign-off (skew, hold-buffer share)
     - Partition tree 390 +- 15 ps, padded at its root and read from its
       timing view. Top route 150 +- 15 ps, top registers 540 ps.
     - run, not met: the partition tree came to 260.0 ps for core_clk
       (run chan-18, after the split of D3); the top's hold-buffer share is
       9.24% (run top-13, before any ECO; 13.06% after the ECO of run
       top-12), and in the flat hierarchy the top's registers average
       559.6 ps and the partitions' 551.2 to 585.4 ps at SS, while
       u_rsp_merge's gated leaves reach 803.6 ps and flat core_clk skew is
       324.5 ps (run top-13)
   * - L1
     - A sector read held on mc_req across a channel reset could be accepted
       by the controller after its reset while the core side was still
       answering waiters. Its data landed in slots the cleared pointers no
       longer expected, and the landing buffer stayed misaligned.
     - corruption
     - On seeing ch_rst_n the partition withdraws mc_req_valid and stops
       issue. The ch side stays in reset, writing nothing, until the core
       side has answered every waiter and cleared its pointers.
     - run, passes: testbench ``chreset`` (ch_rst_n while a read is
       held with mc_req_ready low, released while rsp_ready holds the
       answers back)
   * - L2
     - A metadata read could coalesce in the scoreboard with a data block of
       equal 29-bit index.
     - wrong data
     - The key includes cmd_kind. A metadata read's cmd_block is its 25-bit
       line index, zero-extended.
     - run, passes: testbench ``codes`` (a data block and a
       metadata read of equal index in one partition at once)
   * - L3
     - Resetting one channel could stop host traffic to all four. Metadata
       reads waiting in the top for a partition in reset held their miss
       registers and the replay credits.
     - deadlock
     - A command waiting in the top for a disabled or resetting partition is
       withdrawn. A data command is answered UNAVAIL. A metadata read fails
       its miss register, and its replays are answered at lookup.
     - run, passes: testbench ``isolation`` (as R6, with metadata reads
       in the top's command register when the reset arrives)
   * - L4
     - The top's IR analysis left out the partitions' current.
     - blocks sign-off (drop understated)
     - The top's IR run loads each dcmp_chan instance with its own workload
       power (cells plus 6 mW of landing SRAM) over its supply pins, and
       fails without it.
     - run: sign-off ir at the top counts each partition at its own
       35.18 mW (run top-10, note of the power check); the run with a
       partition's power missing has not been made
   * - L5
     - A compressed block whose payload ran past its sectors returned another
       block's data with status OKAY.
     - wrong data
     - Payload overrun (192 plus the field lengths more than 256 times the
       sector count) is a decode error. Every waiter gets DECODE and no slot
       beyond the block is read.
     - run, passes: testbench ``codes`` (a one-sector block of all codes 5,
       DECODE on every line)
   * - D1
     - The plan gave a bank to a fill first, then a replay, then a new
       request. A 16 KB region of 256 sequential requests brings 4 fills of
       6 writes, so the stream lost 24 request cycles, 256 requests took
       280 cycles and the host got about 52.7 GB/s.
     - misses the 57.6 GB/s target
     - A fill waits up to 8 cycles for a cycle in which the lookup does not
       use its bank, and goes first after that. The stream's fills fit in the
       other bank's idle cycles, and a fill is still never held off for
       long, which keeps the R7 guarantee.
     - run, passes: testbench ``workload`` (no lookup stall in the
       window), and the R7 cases of ``fill`` and ``misses``
   * - D2
     - A fill rewrote the victim's rows while the victim's tag was still
       valid, so a lookup of the old line could hit on half-rewritten rows.
     - wrong data
     - The fill writes the victim's tag with valid 0 first, then the four
       data rows, then the new tag.
     - run, passes: the ``tag_first`` variant of the lookup pipeline model
       fails and the model passes; testbench ``misses`` looks up in every
       cycle of a fill
   * - D3
     - The clock plan split core_clk into a 150 +- 15 ps top route and a
       390 +- 15 ps partition tree. Core_clk enters at the middle of the
       north edge and passes the root clock mux (about 100 ps at SS) before
       it turns south, and the outer partitions' pins lie about 240 um
       away. Run top-6 reached the partition pins at 254.6 ps at the
       earliest, which put partition registers at about 618 ps, over the
       600 ps cap, and 65 ps late against the top's registers.
     - breaks the insertion cap, hold across the boundary
     - The split moves to 270 +- 15 ps for the top route and 270 +- 15 ps
       for the partition tree (252.5 ps unpadded in run chan-7), which still
       sum to the 540 ps mean. The partition SDC places the outside clocks
       from the shortest route of 255 ps (285 ps for the top's registers,
       345 ps for the controllers).
     - run, partly met: the partition tree came to 258.7 ps at SS (run
       chan-14), inside 270 +- 15 ps; on the routed top (run top-10) the
       top's registers read a 556.5 ps mean at SS, the flat clock schedule
       is in the top's record
   * - D4
     - The SDCs placed the outside registers at their SS latency at every
       corner. At FF the block's own tree runs at about 0.56 of its SS
       insertion, so every output asked for about 250 ps of hold delay that
       the outside logic, whose tree scales alike, does not need. Run
       chan-7 had to leave outputs out of hold repair and missed output
       hold by 447 ps at FF.
     - outputs unrepaired, false hold misses
     - The outside latencies scale with the corner (0.72 at TT, 0.56 at FF,
       ratios of run chan-7), and the flow repairs output hold.
     - run, partly met: sign-off output hold of run chan-11 is +7.0 ps at
       SS and -13.6 ps at FF, on scan_out[3] only (was -329 ps and
       -447 ps in run chan-7)
   * - D5
     - The ch_clk tree was left unpadded (145 ps in run chan-7). The
       controller is clocked at 600 ps, so scan_in[3] had 37 ps from its pin
       to the first flop in func and missed setup by 39.6 ps with no wire.
       In shift the ch_clk mux's core_clk input got twelve delay buffers
       from the tree builder, the ch_clk registers were clocked at 690 ps,
       and the chain and the reset crossing missed hold by up to 319 ps.
     - setup and hold misses in func and shift, shift insertion over the cap
     - The ch_clk tree is padded to 240 ps, and the mux's shift input is
       kept out of the tree builder and joined at the core_clk port through
       a BUFx12. The pads stand ahead of the mux on its functional input, so
       that shift does not pass them (below the mux, in run chan-11, the
       ch_clk registers sat 100 ps after the core_clk ones in shift).
     - run, partly met: in run chan-12 func setup is met (+30.9 ps at SS),
       func hold, output hold and the shift removal check pass, and the
       scan chain from scan_in[3] passes in shift; six hold misses in
       shift remain, from the landing's Gray write pointer into its
       synchronizer's first stage (-29.4 ps at SS), which the flow does not
       repair since it repairs hold in func only. The ECO now repairs
       shift hold first, at SS and FF (run chan-17: every mode and corner
       met, setup +22.4 ps at SS)
   * - D6
     - The plan left an 8.1 um band between the partition row and the
       metadata macros for each partition's line and command wires, and put
       the AXI4-Lite and test pins on the west edge beside the partitions
       or the west bank. Partitions 0 and 3 stand under the banks, where
       only M6 runs horizontally over the macros, and a partition leaves no
       horizontal layer over its outline. Global routing of runs top-7 and
       top-8 overflowed by 3,931 and 9,453 and did not converge.
     - no routed top
     - The band grows to 21.6 um and holds the west pins; nets that reach
       several partitions' side pins get a buffer per pin in the band; a
       fifth of each layer is held back, as in the partition.
     - run, met: run top-10 routed globally with no overflow and in detail
       with no violation (records ``top_congestion.rst``,
       ``top_route.rst``)
   * - D7
     - The clock plan balanced the top on placement estimates. The placer
       and the tree builder moved the root clock mux 143 um from its port,
       the far metadata macros were clocked up to 100 ps after the
       registers, and on global-route wires the top's registers came 69 ps
       later while the partition branch came 55 ps earlier (run top-10).
     - hold across the partition boundary, setup into the macros
     - The root mux is moved beside its port after the tree; far macros
       get a repeated buffer chain from a tap raised until the macro is
       no later than the register mean; the partition branch is padded
       again on the global-route wires.
     - run, not met: macros within 409 to 441 ps against a 426 ps
       register mean before padding, branch at 281 ps against 270 after
       the tree (run top-10); after detailed routing the top's registers
       spread from 488.2 to 651.4 ps at SS and the port skew is 68.3 ps
       against 55.6 (run top-10, sign-off); the ECO keeps the route stage's
       guides, and run top-12 reads 487.9 to 652.7 ps and 67.2 ps
   * - M1
     - Found by the lookup pipeline model: requests to one missing line
       accepted one cycle apart compared with the miss registers before the
       first had allocated one, so the second allocated another register
       and the line was read twice. A probe had the same gap.
     - lost bandwidth, two fills of one line
     - A register allocated after a lookup's compare is forwarded to it,
       and a probe compares with stage 3's allocation of the same cycle.
     - run, passes: the ``plan_allocation`` model variant fails and the
       model passes; testbench ``misses`` (two misses 0 to 3 idle cycles
       apart, probe and miss 1 to 8 cycles apart, one read each)
   * - M2
     - Found by the lookup pipeline model: a replay that waited through the
       two-cycle hold after its fill lost the line to the next fill of the
       set and read it again, a livelock with one way.
     - livelock, lost bandwidth
     - A bound replay is eligible from its register's tag write; the hold
       serves only new lookups.
     - run, passes: the ``plan_replay`` model variant fails and the model
       passes; testbench ``misses`` (full set, two more lines released 0 to
       8 cycles apart, no third read)

   * - P1
     - The routed top missed setup at SS by 175.3 ps on 1,091 endpoints
       (run top-13): a partition's registered cmd_ready crossed 150 to 300
       um of wire into stage 3's wait, the withdrawal logic and the error
       queue in one cycle.
     - blocks sign-off
     - Every wire between a partition and the top is register to register.
       The top has an output and a skid command register for each
       partition, and cmd_ready reaches only their loads. line_valid is
       registered before the response merge reads it. The interface was
       changed and reviewed again before its RTL (rows B1 on).
     - run, passes in the testbench: 12 of 12 runs, 57.606 GB/s, hit to
       sector read 7 cycles (commit fbd918f); the top meets setup at SS
       after placement (0.0 ps) and global route (+3.6 ps) with no
       cmd_ready path among the worst (run top-16); routed and after its
       ECO, sign-off reads setup at SS -9.0 ps on 7 endpoints from
       u_meta_cache into u_dispatch, none from cmd_ready (run top-20);
       with the VT sessions, setup in func is met at SS, TT and FF
       (+3.6 ps at SS, run top-21v), and with them in the default flow
       (+4.3 ps at SS, run top-23); with the drivers of slow clock-gate
       enables made stronger, +5.1 ps at SS with every item of the design's
       own met (run top-26)
   * - P2
     - Each u_rsp_merge entry's gated clock drove registers in a band 75 to
       127 um wide and 2 to 12 um high: leaves at 803.6 ps, flat core_clk
       skew 324.5 ps, clock-pin slew 245.1 ps, hold at FF -138.2 ps (run
       top-13).
     - blocks sign-off
     - Each entry's registers and its clock gate are placed as a compact
       group near the partition they serve, and the gated trees are
       clustered and balanced at the tree stage.
     - run, partly met: with the held lines grouped and leaves of 16 pins
       within 20 um, the widest held leaf is 17.9 um (103 um in run
       top-13), and at global route the latest clock pin is 611.9 ps and
       flat core_clk skew 132.6 ps at SS (own clock schedule on estimates,
       run top-15); with only the held data grouped, the tree stage reads
       80.9 ps of skew at SS and 85.1 ps at FF and a latest pin of 610.2 ps
       (run top-17); on global-route wires with the clock nets routed
       first, the latest pin is a data macro at 640.1 ps and skew 100.1 ps
       at SS and 119.1 ps at FF (run top-18, own clock schedule); routed
       and after its ECO, the latest pin is 601.6 ps and skew 103.3 ps at
       SS and 58.4 ps at FF, clock-pin slew 73.2 ps at TT on 10 pins, and
       hold passes in sign-off except 1.1 and 3.8 ps at FF, with 6.35% hold
       buffers (run top-20); flat timing still finds -38.0 ps of hold at SS
       on the held lines. With the ECO's tree session (a pad on the
       partition branch, ICGx2 held gates, BUFx12 above the latest pins),
       the own clock schedule passes: latest pin 593.9 ps, core_clk skew
       93.5 ps at SS and 57.4 ps at FF, partition pins 266.9 to 272.4 ps;
       the design's own hold passes in sign-off in both modes, with 6.16%
       hold buffers; flat hold on the held lines is +3.8 ps at SS and
       -8.6 ps at FF (entry 3, listed), and clock-pin slew 74.2 ps at TT on
       10 pins stays listed (runs top-21 and top-21v). With the slow
       leaves' drivers moved towards their registers and a hold session at
       FF into the registers that a partition feeds, clock-pin slew is
       55.8 ps at TT with no pin over, the latest pin 592.0 ps, core_clk
       skew 94.0 ps at SS and 55.3 ps at FF, hold buffers 6.43%, and flat
       hold on the held lines +3.0 ps at SS and -0.3 ps at FF on one
       register (run top-23); with the boundary session at 14 ps and the
       hold fix, flat timing passes in both modes at SS and FF (func hold
       +16.4 ps at SS, +4.7 ps at FF), the latest pin 592.4 ps, core_clk
       skew 93.4 ps at SS and 55.8 ps at FF, clock-pin slew 56.2 ps at TT,
       hold buffers 8.03% (run top-26)
   * - P3
     - test_mode and scan_en are constant under the func case analysis, so
       repair left them unbuffered and their split buffers reached 1.04 ns
       of slew on 503 pins at SS (run top-13).
     - blocks sign-off
     - Repair lifts the case analysis on the test enables at placement,
       at the tree stage and at global route, so they are built as buffer
       trees for shift.
     - run, passes at placement: test_mode a tree of 15 buffers and scan_en
       of 145, no slew, capacitance or fanout violator at SS in either mode
       (run top-15); sign-off's electrical check on run top-20 after its
       ECO finds no pin of test_mode or scan_en over the limits (3 other
       pins over the slew limit at SS, on a scan output's route and a
       command output, listed); in run top-21v one pin is over (356.7 ps
       at SS, at the end of 136 um of wire to scan_out[9], listed); with a
       repeater on each long single-load wire one pin is over (334.3 ps
       at SS, 136 um over partition 0 on the way to scan_out[0], listed;
       run top-23), and no pin of test_mode or scan_en; with the drivers of
       the wires that cross a partition made BUFx16f, no pin is over (worst
       278.0 ps at SS, run top-26)
   * - P4
     - The top's VSS drop was 2.83% at the north tag macros, whose M4
       supply pins are farthest from the source rows (run top-13); with the
       partition's 0.284% the block is at 3.11%.
     - blocks sign-off
     - The grid or the macro placement is changed at the cause. The
       source rows keep the bump pitch.
     - run, passes: the tag macros keep their halo at the sides only, and
       sign-off's ir check on run top-13's database with the grid rebuilt
       reads VSS 1.78% and VDD 2.03% (run ir-15); run top-20, built from
       the grid stage with it, passes sign-off's ir at VDD 2.03% and VSS
       1.78%
   * - P5
     - The limits held the scan ports to a 450 ps budget in func, where the
       tester never uses them. The ch_clk scan outputs then needed port
       buffers and repeaters, and missed output setup by 287.6 ps at SS
       (run top-13).
     - over-constrained
     - The scan ports are budgeted in shift only. In func the top times them
       against the outside edge and the partition keeps 250 ps for the
       top's wire, with the reason in the SDCs.
     - run, passes: early sign-off of the synthesized top (sdc,
       constrained, exceptions), the partition's full sign-off (run
       chan-20, SIGNOFF PASS), and the routed top's output setup in func
       (run top-20)
   * - P6
     - The hand-off target copied one SPEF under three corner names and
       skipped the skew schedule silently when it was missing.
     - breaks hand-off
     - One extraction, named once, and a missing view fails the target.
     - run, passes: ``make views`` on runs top-13 and chan-18 writes and
       checks 33 files with a manifest, and fails on a missing skew
       schedule, a missing Liberty view, a missing run name and a top
       built on another partition run (top-13 with chan-19)

   * - B1
     - With the command and held-line state placed beside the partitions,
       stage 3's wait and the withdrawal would read those registers over
       the same 131 ps wire that run top-13's failing path crossed, and
       about 914 ps of logic would follow it: an estimated -170 ps.
     - blocks sign-off
     - The registers that the top's logic reads stand with that logic, and
       only the held line's data registers and their clock gates stand
       beside the partition. The long wire from a partition ends at a
       register or the few gates ahead of one, within the top's 600 ps of
       those ports.
     - run, passes: the routed top meets setup at SS by 5.1 ps after its
       ECO, with the worst path from u_rsp_merge into a data macro and none
       from a partition output (run top-26)
   * - B2
     - The held registers loaded again in the cycle after a transfer, the
       cycle in which the partition may load its next line. Run top-13
       misses hold on this path at FF by 138.2 ps, which would then mix the
       next line into the held one.
     - wrong data
     - The held gate opens only while the slot is offered and empty, so
       the line is loaded once and the gate stays shut until it leaves.
     - run, passes in the testbench (12 of 12); hold on the routed top not
       yet run
   * - B3
     - No run withdrew a command from the skid register, withdrew a
       metadata read, or waited on a full error queue. A skid register not
       moved up on a withdrawal (a lost command) and a disable that never
       withdraws both passed every run.
     - untested hang
     - Tests that fill the output and skid registers and the error queue,
       then disable or reset the channel and drain while it stays down,
       with every request answered once.
     - run, passes: testbench ``isolation`` and ``chreset`` (output and skid
       registers and error queue full at the disable or reset, metadata
       reads withdrawn from the output register); both mutants now fail
       ``isolation``, the skid one ``chreset`` too
   * - B4
     - A command that waits in the top at a disable can still be taken in
       the two cycles before it can be withdrawn, and after a short disable
       with a full error queue it is sent normally. The interface said such
       a command is answered UNAVAIL.
     - wrong document
     - The interface gives the outcome as UNAVAIL or the command's own
       status, and UNAVAIL for a channel that stays disabled.
     - document changed; the stays-disabled case is B3's test
   * - B5
     - The plan's wording did not match the RTL: the withdrawal cycle
       after sts_ch_reset, the output register also loading when withdrawn,
       and every partition output said to be registered before any logic,
       which cmd_ready is not.
     - wrong document
     - The specification and the interface say what the RTL does.
     - document changed
   * - B6
     - The held registers' clock gates are open whenever the slot is empty,
       idle cycles included, where they opened once per transfer before.
       About 1 to 1.5 mW more on a 56 mW top, estimated from run top-13's
       power report, where VSS drop is already over its share.
     - power, IR drop
     - Kept, since an enable derived from line_valid is what the boundary
       rule forbids. The IR check of the next top run includes it.
     - run, passes: on the new RTL the top draws 221.0 mW in sign-off's
       power check and drops 2.03% on VDD and 1.78% on VSS (limit 2.5%,
       run top-26)
   * - F1
     - ch_rst_n falls 4.5 to 8 core cycles after the sector of a one-sector
       block lands. The block is strobed while its header is still decoded,
       so its four waiters sit only in the decompressor's next-block
       registers, which the drain did not count. The clear reset them, and
       the four requests were never answered (24 of 256 at the top).
     - breaks function (host hang)
     - The decompressor counts as busy while a strobed head waits for its
       header, so the drain ends only after the flush has answered its
       waiters.
     - run, passes: testbench ``sweep``, ch_rst_n swept in half cycles
       from 8 cycles before to 24 after a one-sector block's sector (64
       resets, 256 requests), which fails on the earlier RTL
   * - F2
     - Nine metadata lines of one set (a 512 KB stride in one channel),
       three requests each. A replay was bound to its miss register by
       number. The register filled the replay's line, was freed and taken
       by another line, so the replay was released by that line's fill,
       while its own line had been evicted by a later fill of the set. It
       missed again, and 9 of 27 requests were never answered while the
       block read the same lines over and over.
     - breaks function (host hang)
     - A miss register stays allocated until the replays bound to it have
       been looked up, and its line is kept from later fills of the set
       meanwhile. A fill that finds every way kept fails like a refused
       read, and an unbound replay head also goes when a register is held
       for replays.
     - run, passes: testbench ``misses``, the nine-line case and 12 random
       rounds of 5 to 12 lines of one set, which fail on the earlier RTL;
       lookup pipeline model with the new rules and invariants
   * - F3
     - The clock schedule timed mode func only, so the scan_clk skew
       (80 ps) and the latest pin in shift were measured by nothing, and
       the core_clk port registers were held to sign-off's 55.6 ps bar
       instead of the specification's 30 ps.
     - unchecked target
     - The clock schedule times shift at SS and FF and holds every port
       register within 30 ps of its clock's mean.
     - own check ``clock_schedule``, shown failing on prepared bad tables;
       its figures on a layout are in the run that names them
   * - F4
     - The timing views' only clock-to-output arc comes from each output's
       latest path without derate, so a hold check on them sees every
       output change late, by the early derate times the spread between
       the longest and shortest path (26.3 ps at one output in run top-22).
     - hides hold misses at integration
     - Each view has an early file beside it whose clock-to-output arcs
       come from the earliest paths. The top's sessions and the hand-off
       read it for min analysis.
     - hand-off check (early views present, equal to the late ones but for
       moved clock-to-output tables); flat timing of the top (run top-33,
       after the mend of row F9)

   * - F5
     - In shift, scan_clk entered on the west edge and reached the core_clk
       mux at the middle of the north edge through two repeaters and the
       mux's own AND2, which the placer had left 93 um from the rest of the
       mux. On run top-28's global route (estimated parasitics) every
       core_clk pin came 276.2 ps later in shift than in func, the latest
       pin read 940.9 ps at SS and the scan_clk skew 307.1 ps.
     - misses the 600 ps insertion and 80 ps skew targets in shift
     - The three clock pins stand side by side at the middle of the north
       edge, and the cells of both root clock muxes are held beside their
       ports from global placement on. cfg_clk stays beside core_clk, since
       both come from one generator. This moves cfg_clk and scan_clk off
       the west edge that the plan gave the AXI4-Lite and test pins.
     - own check ``clock_schedule`` in shift at SS and FF. On trial top-29b
       (global route, estimated parasitics) every core_clk and cfg_clk pin
       is later in shift than in func by the mux's AND2 alone (19.8 and
       18.9 ps at SS), against 276.2 and 62.3 ps before. On run top-31's
       routed wires, with scan_clk's port buffer, every pin in shift is
       later than in func by that buffer and the AND2 (53.8 ps at the
       latest pin at SS), and the latest pin (679.3 ps) and the scan_clk
       skew (119.0 ps at SS) still miss (``signoff/pending``)
   * - F6
     - The top's place stage buffers each partition output beyond the
       partition's edge. A pin counted as a side pin only when its centre
       lay on or outside the outline, while a side pin's centre lies
       0.042 um inside it, so the buffers of all 16 partition scan
       outputs went to the strip under their partitions. In run top-29
       ``scan_out[15]`` ran about 514 um from partition 3's west pin to
       its port where 376 um would reach, and missed output setup in func
       by 67.8 ps at SS on the global route and by 60.5 ps after the ECO.
     - misses setup at a port
     - The outline edge nearest the pin's centre is the pin's edge, so a
       side pin's buffer stands past the end of its edge nearer the port
       (back-end document, Ports).
     - run: run top-30's place log puts every scan output's buffer at its
       pin's west edge, above the partition, and its global route meets
       ``scan_out[15]`` by +69.1 ps at SS; run top-31's sign-off meets it
       by +46.9 ps at SS
   * - F7
     - scan_clk is no clock in the functional SDC, and the top's settings
       exempted it from the port buffers. Once the root clock muxes were
       held beside the clock pins, nothing buffered it, and sign-off's port
       check found it meeting logic bare.
     - breaks the specification's port rule (a buffer at every port)
     - No port is exempt: scan_clk gets its port buffer at placement like
       every other port that meets logic.
     - run, passes: run top-31's place log (``port scan_clk buffered by
       portbuf_scan_clk``) and sign-off's ``electrical:port_buffers``
   * - F8
     - A register at the far end of a clock leaf, 17.1 um from the centre
       of the leaf's loads, read 98.9 ps of clock-pin slew at TT (limit
       60 ps). The tree session moves a leaf's driver only when the centre
       lies over 20 um away.
     - misses the clock-pin slew limit
     - After its repairs the tree session puts a BUFx4 beside every
       register clock pin still over 65 ps at SS on the edits' global
       route, fed from its leaf.
     - run, passes: run top-31's tree session buffered
       ``u_dispatch/chan_reset[1]`` (103.1 ps at SS), and sign-off reads
       the worst clock-pin slew at TT at 42.7 ps
   * - F9
     - The timing views were written from the func SDC without its
       driving cell but with its 10 fF output load, which the model writer
       adds into every clock-to-output arc. At the top's loads of 1 to
       3 fF the partition's arcs at FF were about 25 ps late, so the top's
       sessions read hold into the held lines too well. Flat timing of
       run top-31 found partition 1's held line at -9.5 ps at FF, where
       the early view read +8.7 ps.
     - hides hold misses at the top and at integration
     - The views' SDC drops ``set_load`` as well, at both levels and in
       the hand-off.
     - run, passes: run top-33, built on views so written. Its flat
       timing meets hold at FF by +8.7 ps in func and +7.4 ps in shift,
       and on run top-31's wires the early view reads the held-line path
       at -15.2 ps against flat timing's -9.5 ps (record
       ``runs/top33_run.rst``)

Fixes not taken
---------------

A metadata home selectable by register was proposed for R6 and not taken,
because the requirements fix the home as the next channel over. A floor of
6 on DECODE_WORDS was proposed for R2 and replaced by the overlap and by
choosing the value on the workload run, because the requirements accept 4.
