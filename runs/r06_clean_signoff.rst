=========================
r06: clean sign-off
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
6e78f2f, with an empty build folder. It synthesized the RTL, built the layout
to GDS and ran the sign-off command over every group, then the project's own
checks. The whole run took 24 minutes on this machine, of which 17 were the
sign-off command. The final DEF is byte for byte the one of r05, so the
pictures of r05 show this layout too.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 554 of 38461 compare points rest on 20000 random cycles
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 96 of the die's 480 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS venosa_hdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where the locked limits are not beside it, so the lock check
had nothing to compare there. The same comparison passes in the working
checkout (``signoff lock``) and runs in CI at every landing. The other groups
that did not apply have nothing to judge in this design: no frozen start, no
antenna rules in the kit, no committed views, no hardened block, no planted
fault, and the first record of the figures, which this run wrote to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT and FF, func
     - +55.5, +269.5 and +320.2 ps
   * - setup slack at SS, shift
     - +209.3 ps
   * - hold slack at SS, TT and FF (both modes)
     - +29.6, +17.6 and +12.1 ps
   * - clock latency and skew (sign-off's reading)
     - 285 ps and 18.5 ps
   * - port register skew
     - 7.4 ps
   * - clock slew at registers, TT
     - 23.9 ps
   * - power, workload
     - 61.6 mW (43.8 mW of it the SRAMs' stated 1.2 mW each and their Liberty)
   * - static IR drop
     - 0.58% (4.1 mV)
   * - synthesized cells, placed cells
     - 56,757 and 67,747
   * - die and core
     - 296.35 x 151.2 um and 292.03 x 146.88 um
   * - utilization (cells, taps and SRAMs over the core, final)
     - 56.5%
   * - wire length
     - 525,473 um
   * - lines and branches covered
     - 99.7% and 99.2%
   * - mutants caught, all and control
     - 93.3% and 95%

The project's own checks passed with the figures of r05: all 16 scan chains
deliver, no control output unknown after reset on either netlist, 53.97%
utilization at the floorplan, insertion delay 306.8 ps (SS) and 184.4 ps
(FF), register skew 19.1 and 13.7 ps, skew schedule within 8.1 ps of plan, 5.09%
SLVT and hold buffers at 3.16% of cell area. The clock-path slew check does not
apply, because no constraint sets a clock-path slew limit.

Figures that rest on the SRAMs (their paths, power and the drop) are estimates,
because the SRAM has a typical-only timing view and no power model beyond the
1.2 mW that the limits give. DRC ran on the windows that the sign-off command
draws, 96 of 480, as it does by default.
