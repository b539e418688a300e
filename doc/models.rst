Kyllini-DCMP protocol models
============================

The metadata miss path of ``dcmp_top`` is checked by two small Murphi models
before its RTL is written. The message model (``model/meta_protocol.m``)
follows a metadata read from the miss through the home partition and back to
the fill, with channel disable and reset taking commands away at any point.
The pipeline model (``model/lookup_pipeline.m``) follows the lookup pipeline
of the specification (section Lookup pipeline) cycle by cycle, with the bank
arbitration, the fill writes, the miss registers, the replay queue, the
prefetch probes and the data partition's scoreboard. Both are cut to the
smallest sizes at which requests collide.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``) and a C compiler. Run::

    make -C model            # both models, each limited to 5 minutes
    make -C model variants   # every check made to fail once

The verifiers are generated with two threads and compiled with
``cc -O2 -mcx16`` under ``build/model/``. A run fails on any error, on a time
limit and on a log without ``No error found``. The models are not part of CI.

=================== ========= ============ ======== ==========
model               states    rules fired  time     result
=================== ========= ============ ======== ==========
meta_protocol       2,392,016 17,131,728   45 s     no error
lookup_pipeline     1,493,922 59,756,880   223 s    no error
=================== ========= ============ ======== ==========

The figures are from ``make model`` at commit 9290556, with two threads of
this machine. The pipeline model passes only with the three rules of the
Findings section, which it carries as the constants ``StageThreeRecheck``,
``ReplayAtTagWrite`` and ``HoldForReplays``.

Message model
-------------

A request is looked up in one atomic step in the order of the
specification's outcomes. A miss allocates a miss register and queues the
next line as a prefetch candidate. The register's read goes to the dispatch
register of the home partition, which either withdraws it (partition disabled
or in reset) or hands it to the partition's scoreboard. The partition returns
the line with OKAY, or with UNAVAIL when it is in reset. The fill path
invalidates the tag, writes the rows and writes the new tag, and the register
then holds and frees. Replays wait in a FIFO and are looked up again when
their register is free. Either partition can be disabled, enabled, put in
reset and released at any time. Every handler checks the state of the miss
register it names and stops with an error on a message that state does not
expect.

=========================== ============== =================================
item                        design         model
=========================== ============== =================================
requests in flight          any            3
metadata lines              any            2, on channel 0
partitions                  4              2 (channel 0 and its home, 1)
miss registers              8              2
replay queue                16             2
prefetch candidates         2              1
home scoreboard entries     16             2
=========================== ============== =================================

Pipeline model
--------------

Every rule firing is one ``core_clk`` cycle. The inputs of a cycle are a new
host request (line and data row) or none, whether the oldest metadata read
returns, whether the oldest scoreboard entry's block is complete and whether
the data partition is busy for reasons outside the model. The stages are those
of the specification: stage 0 is the intake register, stage 1 reads the bank,
stage 2 registers the tag compare and the miss-register compare, and stage 3
registers the outcome. The bank serves, in this order, a fill write that has
waited ``FillDeferral`` cycles, the main operation, a fill write and a probe.
A fill writes the victim's tag with valid 0, two data rows and the new tag,
one bank cycle each, and its register then holds for ``HoldCycles``. A
request is accepted only when the replay queue has more free entries than
there are operations in stages 0 to 2. Hits go through the dispatch register
and the partition's command register to a scoreboard that matches or
allocates, latches the oldest complete entry's waiters on the start strobe
and answers one waiter a cycle.

A miss register is free, waiting to send its read, sent, filling, holding or
held for replays. A replay counts as bound to its register while it waits in
the queue or stands in stage 1, and so does a lookup that has matched the
register in stage 2 and is not yet queued. When its hold ends, a register
with a bound replay is held for replays. It then matches no lookup or probe,
and it is freed in the cycle after its last bound replay leaves stage 1. A
register that holds, or is held for replays after its own fill, keeps its
line in the way. A line that returns while the only way is kept is not
written, and its register completes as if its read had failed, held for its
own replays if it has any. The head of the replay queue is eligible when its
register holds or is held for replays, or, if it is unbound, when some
register is free or held for replays.

=========================== ============== =================================
item                        design         model
=========================== ============== =================================
requests in flight          any            3
metadata lines              any            2, both in one set
banks                       2              1
sets x ways                 64 x 4         1 x 1
data rows per line          4              2
miss registers              8              2
replay queue                16             2
prefetch candidates         2              1
scoreboard entries          16             3
waiters per entry           4              2
fill deferral               8 cycles       2 cycles
miss register hold          2 cycles       2 cycles
=========================== ============== =================================

The fill deferral is scaled to 2 because eight cycles of lookups in a row
cannot be made with three requests. The deferred write, the re-read after a
stage 3 wait, coalescing into an entry, a full scoreboard, eviction of a line
half way through a fill and a probe that allocates were each shown reachable
with a temporary invariant before the model was accepted.

What the models check
---------------------

================= ====================================================================
property          how it is checked
================= ====================================================================
ownership         no two busy miss registers that match lookups hold one line
                  (invariant, both models); a line return, fill write or withdrawal
                  must find its register in the state that expects it (message
                  model)
replay binding    a bound replay names a busy register of its own line, both in the
                  queue and in stage 1 (invariants ``a queued replay names the
                  register of its own line`` and ``a replay in stage 1 keeps its
                  register``, pipeline model)
data              a hit must read rows written for its own line, never rows of the
                  evicted line or of a fill in progress (assertion at stage 2); a
                  register that holds, or is held for replays after its own fill,
                  finds its line in the way with a valid tag (invariant ``a kept
                  line stays in the way``)
order             a request is answered only while it is outstanding, so a second
                  answer stops the run; a replay never overflows its queue; the
                  scoreboard never takes a waiter after its start strobe
deadlock          message model: from every reachable state a state with every
                  request answered and every miss register free can be reached
                  (``liveness``, no fairness needed); pipeline model: from every
                  reachable state, with no new requests, every metadata line
                  returned at once, every block complete and the partition never
                  busy, the same state is reached within 48 cycles
================= ====================================================================

The deadlock checks show that the design can always drain. They do not show
that a request is answered under a stream that never stops, so starvation
under load is left to the testbench and the workload run.

What the models leave out
-------------------------

- Pseudo-LRU, the second bank and the other sets. With one way, every fill
  evicts the other line, which is the case of a full set, and a kept line
  refuses every fill, which is the case of four kept ways. The order in which
  a fill tries the other ways of its set is not modelled.
- The error queue and the META outcome. Channel disable and reset are only in
  the message model.
- The skid buffer and the registered ``req_ready``. The model decides
  acceptance in the cycle from the current counts.
- The skid command register in front of each partition, added after the
  first full layout. The models keep the single command register of the
  plan, which the skid register only lengthens by one entry.
- The home partition's scoreboard in the pipeline model. Its reads return in
  the order they were sent, after any delay.
- A metadata read and a data command competing for one dispatch register,
  because both modelled lines are on channel 0 and their home is channel 1.
- Replay entries without a register. Two lines never need more than the two
  registers, so the model never queues an unbound replay. The rule that lets
  an unbound head go while a register is held for replays is checked only by
  the testbench (misses run).
- A replay that loses its line for good. That needs more lines of one set in
  flight than the set has ways, and at two lines and one way the pipeline
  model drains even with ``HoldForReplays`` false (see Replays bound to a
  freed register, below). The testbench's misses run holds the case, with
  nine lines of one set and three requests to each.
- The landing buffer and decompressor, which are reduced to the block
  complete input and one answer a cycle.
- Core reset, the tag sweep and the ``sts_ch_reset`` synchronizer delay.
- The entry-0 prefetch trigger is approximated by a lookup of data row 0.

Decisions on the specification
------------------------------

The specification leaves the following open. Each model follows the choice
given here, and the RTL must do the same or show that its choice is also safe.

- A replay entry bound to a register becomes eligible from the register's
  state (holding after the tag write, or held for replays), not from a
  completion event. A replay bound in the cycle its register completes is
  then never lost. The register is never reallocated while a replay is bound
  to it, because it stays held for replays until the last one has left
  stage 1.
- A fill decides whether its way is kept once, when it takes the returned
  line, and does not look again before its first write. No way can become
  kept in between, because only a fill starts a hold.
- The miss-register compare in stage 2 uses the registers as they stand at
  the start of the cycle. A probe compares and allocates in the cycle after
  its tag read. When stage 3 and a probe allocate in one cycle, stage 3 takes
  the lowest free register and the probe the next.
- When stage 2 is held, the operation in stage 1 loses its macro output and
  reads the bank again in the cycle the hold ends, at the main operation's
  priority.
- The fill deferral counts the cycles that the pending fill write has
  waited, and each write clears it.
- Metadata reads are sent one a cycle, lowest register first.
- A disabled partition that is not in reset keeps serving the commands it
  holds. Only a reset answers them with UNAVAIL.
- A command is withdrawn only from the dispatch register. Once the partition
  has captured it, the partition answers it.

Findings
--------

The message model found no fault in the specification. The pipeline model
found the first two faults below in the rules of the plan, and their fixes
are rules of the specification (section Lookup pipeline) and of the RTL.
The section Replays bound to a freed register covers the third rule, which
the model checks but cannot show to be needed at its size. The figures below
come from copies of the pipeline model at commit 9290556 with the constants
and invariants named, built and run as ``make model`` does.

Second miss register for one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two requests to one metadata line accepted in consecutive cycles both
allocate a miss register, so the line is read twice. The interface promises
that a miss to a line in flight waits for that read. The cause is that the
compare is made in stage 2 and the allocation in stage 3, a cycle later, with
no bypass between them. A probe that compares in the cycle in which stage 3
allocates the same line has the same gap. With ``StageThreeRecheck`` false
the model stops after five cycles:

===== ======================================= ======================================
cycle request A (line L)                      request B (line L)
===== ======================================= ======================================
1     accepted
2     reads the bank                          accepted
3     compare: miss, no register              reads the bank
4     allocates register 0                    compare: miss, no register
5                                             allocates register 1 for line L
===== ======================================= ======================================

The smallest fix is for stage 3 to compare the key again with the registers
allocated since its stage 2 compare, and to join such a register instead of
allocating one. A probe must likewise compare with the register that stage 3
allocates in the same cycle.

Replays lose their line during the hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay waits until its register is free, which is two cycles after the tag
write. The bank is idle in those cycles, so the next fill of the same set
writes its invalidation first and the replay misses again. With
``ReplayAtTagWrite`` and ``HoldForReplays`` both false (and the three
invariants that depend on the second removed), the pipeline model never
drains. Requests A (line L0) and B (line L1) of one set both miss, and their
lines return at once:

====== =================================================================
cycle  event
====== =================================================================
6      fill of L0 writes its tag; register 0 holds
8      fill of L1 invalidates the way (register 0 still holds)
9      register 0 is free and replay A is eligible
10-11  replay A reads an invalid tag and allocates a new read of L0
12     fill of L1 writes its tag
14     fill of L0 invalidates the way before replay B is eligible
====== =================================================================

The pattern then repeats every 12 cycles. At the model's size of one way this
is a livelock. With four ways and pseudo-LRU the next fill chooses another
way, so the hold alone cannot lose a line, but a replay head that waits for
another register lets four more fills of the set pass and has the same
effect, which the kept ways of the next section prevent. The fix is to make a
bound replay eligible from its register's tag write. The register keeps
matching new lookups for its two hold cycles, which is what the hold is for.
With this fix the model drains from every state. It does not remove the
waiting behind the replay head, which the workload run must measure. With
``ReplayAtTagWrite`` false alone, the register is held for the replay that
waits for it to be free, so the queue stops (variant ``plan_replay``).

Replays bound to a freed register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay is bound to its register by number. With ``HoldForReplays`` false,
a register is freed when its hold ends even while a replay bound to it waits
in the queue behind another replay. The register can then be allocated to
another line, and the waiting replay becomes eligible from that line's fill
instead of its own. The verifier stops on ``a replay in stage 1 keeps its
register`` (variant ``hold_replays``). With that invariant also removed, it
stops on ``a queued replay names the register of its own line`` after 19
steps (108,833 states). In that trace, request 1 (line 0) waits at the head
for register 0, request 2 (line 1) waits behind it for register 1, and
register 1 is freed two cycles after its tag write.

At two lines and one way, a replay released by the wrong fill only misses
again and the model drains, even with the three invariants removed
(1,524,798 states, 193 s). With more lines of one set in flight than the set
has ways, the replay's own line can be evicted each time before the replay
looks it up, and its request is never answered. The rule is therefore that a
register is held for replays, matching no lookup, until its last bound replay
has left stage 1, and that a register in its hold, or held for replays after
its own fill, keeps its way. A fill that finds every way of its set kept
writes nothing and fails its register like a refused read, so the kept
lines' replays go first. A binding then always names the register of the
request's own line, and that line is still in the cache when the replay
looks it up.

Miss register hold
~~~~~~~~~~~~~~~~~~

The pipeline model also passes with ``HoldCycles`` at 0 (1,330,802 states),
because the miss-register compare is made exactly one cycle after the bank
read that it pairs with. The hold of two cycles is therefore margin for
timing that the model does not have, such as a compare moved to stage 3. It
costs no throughput once replays are eligible from the tag write, so it is
kept.

Checks shown to fail
--------------------

``make -C model variants`` edits one rule of a model and requires the run to
stop with the message given. The variants ``plan_allocation``,
``plan_replay`` and ``hold_replays`` each turn off one of the three rules of
the Findings section.

================ ================= ================================================= =====
variant          model             rule broken                                       steps
================ ================= ================================================= =====
plan_allocation  lookup_pipeline   no recheck in stage 3                             5
plan_replay      lookup_pipeline   replay waits for the register to be free          3
strobe           lookup_pipeline   a match may join an entry in its strobe cycle     3
tag_first        lookup_pipeline   new tag written before the rows                   9
pipeline_credit  lookup_pipeline   acceptance with one credit fewer                  4
protocol_credit  meta_protocol     acceptance without a replay credit                6
line_twice       meta_protocol     scoreboard entry kept after its line left         14
fill_lost        meta_protocol     a returned line never starts its fill             9
hold_replays     lookup_pipeline   register freed while a replay bound to it waits   18
================ ================= ================================================= =====

The step count is the length of the trace that the verifier prints. With two
threads it can differ from run to run. In the pipeline variants the trace ends
at the state from which the 48-cycle drain failed, so some steps of the
hazard fall inside the drain.

Testbench cases
---------------

Each counterexample becomes a directed case of the top-level testbench. The
prefetch is off unless stated, so that the reads on the home channel's
``mc_req`` port can be counted. The run column names the testbench run that
holds the case (Kyllini-DCMP verification, section Runs).

============================= ============================================================ =========
case                          sequence and expected result                                 run
============================= ============================================================ =========
two misses, one line          cold cache. Two requests to blocks of one metadata line      misses
                              (equal ``address[38:14]`` and channel), with 0, 1, 2 and 3
                              idle cycles between them. Exactly one read of sector
                              ``0xC000000 + 2i`` on the home channel, both requests
                              answered OKAY.
probe and miss, one line      prefetch on. A miss to line i, then a request to line i+1    misses
                              timed so that its stage 3 falls in each cycle from 0 to 4
                              after the probe of line i+1 reads its set. Exactly one read
                              of line i+1.
replay against the next fill  the four ways of one set hold other lines. Misses to two     misses
                              further lines of that set (same channel and
                              ``address[18:14]``, different ``address[38:19]``) with the
                              second line returned 0 to 8 cycles after the first. Every
                              request answered OKAY, and no third read of either line.
more lines of one set than    cold cache, controllers answering after 38 cycles. Three     misses
ways                          requests to each of nine lines of one set of channel 0
                              (equal ``address[18:14]``) in round-robin order, then 12
                              random rounds of 5 to 12 lines of one set. Every request
                              answered.
join in the strobe cycle      two requests to one block whose commands reach the           codes
                              scoreboard in consecutive cycles, with the block's last
                              sector landing so that the start strobe is asserted in the
                              cycle the second command is matched, and in the cycles
                              either side. Both answered, the second from a new entry
                              when it meets the strobe.
lookup during a fill          a miss to line L, then a request to L in every cycle from    misses
                              the line's return to three cycles after the tag write. Each
                              is answered OKAY with L's entry, none from the old line.
cold burst beyond the         cold cache, 20 requests to one metadata line, its read held  misses,
credits                       for 100 cycles. No request is lost and all are answered      fill
                              OKAY after the return.
============================= ============================================================ =========

The case of more lines than ways repeats design review case F2, which the
model cannot reach. The last three cases repeat design review cases R3, R4
and R7, which the variants ``strobe``, ``tag_first`` and ``pipeline_credit``
reproduce. The codes run already held the strobe case in full, and the fill
run the cold burst with the read delayed in the controller. The misses run
adds the burst with the read held at the controller's request port.
