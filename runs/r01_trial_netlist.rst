=======================
r01: the trial netlist
=======================

The first synthesis of the whole RTL at four corrector lanes went through
floorplan, scan swap, first placement, scan stitch and the timing-driven
placement with repair. We wanted to know whether any RTL path needed to be cut
before the layout work went further.

Placement at SS with ideal clocks, the 27 ps setup uncertainty and 5% derates
met timing:

::

   worst slack max 38.0
   tns max 0.0
   Design area 21606 um^2 57% utilization.

The design area includes the 14,045 um2 of the ten SRAMs, so the standard
cells took 7,561 um2. The path report of this run was overwritten by later
runs, so the worst path is not recorded here. No RTL change was made for
timing. The clock tree and routing were not part of this
run, and hold was not timed.
