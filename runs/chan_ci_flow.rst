Partition run chan-6: CI flow
=============================

``make ci-flow NUM_CORES=4`` took 4 min 48 s from synthesis through global
placement of the 36,366-cell partition, and failed as intended on its first
check:

.. code-block:: text

   ci checks: FAILED
     check_setup: Warning: There is 1 unconstrained endpoint.
     u_reset/u_ch_rst_seen/stage1$_DFF_P_/D

The endpoint is the first stage of the synchronizer that samples
``ch_rst_n`` in core_clk. The SDC bounds that path with ``set_max_delay
-from [get_ports ch_rst_n]`` only, and OpenSTA still counts an endpoint whose
data comes from an unclocked input as unconstrained. With a scratch copy of
the SDC that adds ``set_input_delay 0 -clock core_clk [get_ports ch_rst_n]``,
``check_setup`` reports nothing. The top has the same case at the
``core_rst_n`` and ``ch_rst_n`` pins of its four partitions. The fix belongs
in the SDC.

The rest of the checks passed: macros fixed, on grid, inside the core and
apart; placement legal; no open supply pin; both grids whole. The floorplan
and scan check met every target at both levels (runs chan-6 and top-4).

The partition meets setup at placement. Its four longest paths all start at
``u_decomp/cur_lines[3]`` in the decompressor:

================================ ==========
endpoint                         slack (ps)
================================ ==========
``u_decomp/cur_count[0]``        +33.3
``u_decomp/cur_starts[71]``      +34.5
``u_decomp/cur_starts[61]``      +42.1
``u_decomp/next_end[0]``         +54.7
================================ ==========

The first runs through 18 gates. These paths have the least room for the
clock tree and the scan and hold repairs still to come.
