=====================
r04: five lanes
=====================

With ``CORRECTOR_LANES`` at five the layout grew to 9,979 um2 of standard
cells. The sign-off command passed placement, grid, macros, electrical, slack
(setup +33.1 ps, hold +12.5 ps), routing and clocks. The project's own checks
and the power and IR groups found three misses.

* Utilization read 56.19% at the floorplan against the 54% start. The outline
  had been sized on the netlist before the scan swap, which grows every
  flip-flop, so the floorplan's own cells were 9,107 um2 where 8,210 had been
  planned for.
* The skew schedule check read 16.7 ps of error. Pool banks 0, 1, 4 and 5 were
  116 to 117 ps early at SS against the planned 100 ps.
* Power and IR first stopped with an error. The SRAM clock trunk's net and its
  buffer shared the name ``sram_clk_trunk``, and the parasitics reader dropped
  265 nodes on it. Once renamed, IR failed on its figure:

::

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.9364 % (at most 2.5), 20.6 mV at rebuffer7001 (115.101, 139.59)

The worst drop sat near the top of the die at x = 115 um, in the pin channel
between pool banks 2 and 3. The fixes went into r05.
