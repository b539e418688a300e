Top boundary: registers on both sides of every partition wire
=============================================================

Run top-13 missed setup at SS by 175.3 ps on 1,091 endpoints after
detailed routing. The worst path started at a partition's registered
``cmd_ready``, crossed 131 ps of wire from the partition to ``u_dispatch``
and then ran through stage 3's wait and the withdrawal logic into
``u_error_queue``:

.. code-block:: text

   u_chan0/cmd_ready CLK                       560.9
   QN, INVx4 driving 40 fF                      681.2   partition's output stage
   u_dispatch/wire16260 (BUFx16f)               812.1   131 ps of top wire
   AOI211, BUFx3, AO32, BUFx2, BUFx3           1105.5   withdraw, withdraw_index
   u_dispatch/wire21914 (BUFx16f)              1259.5   a second long wire
   AOI221, BUFx2, OA33, AO21                   1726.1   error tag and push
   required                                    1536.1

The RTL was changed at the cause (commit fbd918f, Kyllini-DCMP
specification, Boundary between the top and the partitions). Each
partition has an output and a skid command register in the top, stage 3
waits only on the skid register, and ``cmd_ready`` reaches only the two
registers' loads. A command is withdrawn only in a cycle in which the
top's own registers show that the partition cannot take it.
``line_valid`` goes straight into a register, and the held line registers
load while the slot is offered and empty.

Run top-16
----------

Run top-16 is the top of commit fbd918f (31,251 cells at synthesis, against
34,921 in run top-4 on the frozen RTL, a difference that was not analysed)
through placement, the tree and global route, on run chan-19's views, 4 threads for placement and 3 for the rest.
It has no placement groups and the grid of run top-13. Every stage ran
with the scripts of that commit.

After placement, repair closes setup at SS, where run top-13's placement
left -50.0 ps on the ch_clk scan outputs. The scan ports now carry no
budget in ``func``, and the worst core_clk path is stage 3's command into
the new output register:

.. code-block:: text

   place: wns max 0.0, tns max 0.0, worst slack min -5.7
   u_meta_cache/s2_entry[31] -> u_dispatch/gen_command[2].block_q[7]    0.0

At global route, before repair, no path from a partition's ``cmd_ready``
is among the worst. The worst is now a held line register behind its gated
leaf (659 ps at SS) into the fill queue's clock gate, which repair then
closes:

.. code-block:: text

   grt_unrepaired: worst slack max -133.0   u_rsp_merge/gen_held[0].kind_q -> gen_fill[0].u_gate
   grt_unrepaired: core_clk ss 7911 pins, mean 609.9 ps, min 572.2, max 720.4
   grt: worst slack max 3.6, tns max 0.0
   grt: worst slack min -16.6, tns min -1788.2   gen_held[3].data_q[73]/D
   grt: core_clk ss 7911 pins, mean 608.3 ps, min 570.4, max 718.6

=============================== ========================= =========================
figure                          run top-13                run top-16
=============================== ========================= =========================
RTL                             dc031b8                   fbd918f
placed setup at SS, WNS / TNS   -50.0 / -53.2 ps          0.0 / 0.0 ps
global route, setup after       -523.6 ps, ch_clk scan    +3.6 ps, TNS 0
repair                          outputs
global route, hold after repair -28.9 ps                  -16.6 ps
hold buffers, tree and global   3,967 endpoints at the    4,927 and 2,827 buffers
route                           global route
core_clk latest pin, global     689.5 ps                  718.6 ps
route, SS
global route overflow           0                         0
routed setup at SS              -175.3 ps (cmd_ready)     not run
=============================== ========================= =========================

The boundary's own paths meet at global route. The routed setup, which is
where run top-13 showed the miss, has not been run on the new RTL. What
remains at global route is the held line registers' gated clocks: their
leaves reach 718.6 ps at SS, beyond the 600 ps cap, and they take most of
the 7,754 hold buffers. That is review row P2, which placement groups and
the tree's clustering address (``top_clock_groups.rst``).

Not run: detailed routing, the ECO, sign-off and flat timing of run top-16,
and the IR drop of its grid. The held registers' gates now open whenever
the slot is empty (review row B6), which no power or IR run has measured.
