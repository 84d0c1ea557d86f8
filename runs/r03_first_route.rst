=====================
r03: first route
=====================

The four-lane layout was taken through the clock tree, global and detailed
routing and fill, and its timing was read by the sign-off command on extracted
parasitics in both modes at SS, TT and FF.

Setup was met everywhere (+29.2 ps at SS). Two groups failed:

::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 47 ports meet logic with no buffer or pad between:
           reg_addr[0], reg_addr[1], reg_addr[3], reg_addr[4], reg_addr[6] and 42 more
   FAIL  slack        30 of 36 items passed
           fail hold/shift/SS: -0.17451 ns (at least 0),
           u_reg_port.core_req$_DFFE_PP_/QN to u_reg_file.u_request_sync.stage1$_DFF_P_/D;
           332 of 19798 endpoints miss, by 29.34 ns in all
           fail output_hold/shift/SS: -0.10992 ns (at least 0),
           u_reg_reset_sync.stages[1]$_DFF_P_/QN to scan_out[15]

In shift mode both clock ports carry the same 10 ns clock, so the paths
between the clk_reg and clk_core registers are timed as one clock there. The
clk_reg tree was about 175 ps shorter than the clk_core tree, and the scan
flops time their functional D input in shift too. We first built the tree
under the shift constraints, but the hold repair that followed cost 660 ps of
functional setup, so that was taken back. The fix that stayed puts a delay
chain ahead of the clk_reg tree to match clk_core's insertion delay and runs a
hold repair in each mode. The 47 ports got buffers at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup WNS at SS (ps)
     - +29.2
     - +37.2
   * - hold WNS, worst mode and corner (ps)
     - -174.5
     - +12.0
   * - hold endpoints missing in shift at SS
     - 332
     - 0
   * - ports without a buffer
     - 47
     - 0

The run after the fix passed placement, grid, macros, electrical, slack,
routing and clocks. DRC, LVS, power and IR were not run on this layout.
