=========================
r05: grid and outline
=========================

Three changes followed r04. The floorplan now sizes the core with each
flip-flop counted at its scan twin's area, because the swap happens in the
floorplan stage. The strap pitches were halved, to 5.4 um for M5 and M6 and
10.8 um for the M8 and M9 mesh, to feed the SRAM pin channels. The SRAM clock trunk's
delay buffers are tuned in finer steps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - utilization at the floorplan (%)
     - 56.19
     - 53.97
   * - static IR drop, VDD (%)
     - 2.94
     - 0.58
   * - skew schedule, worst error (ps)
     - 16.7
     - 8.1
   * - setup WNS at SS (ps)
     - +33.1
     - +55.5
   * - hold WNS (ps)
     - +12.5
     - +12.1
   * - die area (um2)
     - 43,084
     - 44,808

The sign-off command passed placement, grid, macros, electrical, slack, power,
routing, IR and clocks, and in a second call DRC and LVS:

::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 96 of the die's 480 windows; --seed draws others
   figures: die_area_um2=44808 core_area_um2=42894 cell_area_um2=10030
   power_mw=61.573 setup_slack_ns=0.055524 hold_slack_ns=0.012062

The project's own checks all passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - scan shift through all 16 chains
     - 16 of 16 deliver
   * - reset from an unknown start, both netlists
     - no control output unknown
   * - utilization at the floorplan
     - 53.97%
   * - insertion delay, SS and FF
     - 306.8 ps and 184.4 ps
   * - register skew, SS and FF
     - 19.1 ps and 13.7 ps
   * - port registers from the mean, SS and FF
     - 7.7 ps and 6.5 ps
   * - skew schedule, worst error
     - 8.1 ps (SRAMs 97 to 108 ps early at SS, 55 to 61 ps at FF)
   * - SLVT share of cells
     - 5.09%
   * - hold-buffer area
     - 3.16% of standard-cell area

Not run on this layout: the function group (bench, gate simulation, coverage,
mutants) and the logic group (equivalence, RTL match, structure, crossings).
Both belong to the whole run in r06. Paths into and out of the SRAMs rest on
their typical-only timing view, and the power and IR figures on the 1.2 mW per
SRAM that the limits give, so those figures are estimates.

.. image:: r05_layout.png

.. image:: r05_congestion.png

The second picture marks in yellow the 83 gcell edges that the first global
route of this layout filled past their adjusted capacity, all in the pin
channel between pool banks 4 and 5 (the SRAMs are blue). Every one still had free tracks, and
detailed routing ended with no violation.
