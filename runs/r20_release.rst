===================================================================
r20: release 3.0 signed off again, with its power by unit and macro
===================================================================

r20 takes run r19's layout of release 3.0 through three additions and signs
it off again from a fresh clone:

- ``make power-breakdown`` (scripts/power_breakdown.py), which runs in ``make
  signoff`` and ``make release`` after the sign-off command and reads each
  grade's workload power by part, by SRAM macro and by unit;
- timing models of both grades: ``make views`` writes each mode's model at
  SS, TT and FF from each grade's constraints and holds each to the block's
  own timing;
- the gates' enable paths timed at 0.909 ns as well as at 0.833 ns.

No input of the layout changed, so the layout is run r19's, and the clone
built it again byte for byte.

.. image:: r19_layout.png
   :width: 600

The routed layout of run r19, which this run built again (the netlists and
the DEF are byte-identical, and the GDS has the same shapes on every layer).

Power by macro and by unit
--------------------------

``make power-breakdown`` read the sign-off outputs of release 2.1's layout
(the working build of ``make release-2.2``, whose configurations
``venosa_hdr`` and ``venosa_hdr_1200mhz`` are run r14's layout, signed off as
in run r15) and of release 3.0's (run r19's working build), with each
layout's final netlist. It passed on all four: the per-instance table adds up
to the sign-off's ``power_mw``, macro and leakage figures within 0.01 mW, and
every cell found a unit. The clock network that it traces from the clock
ports draws exactly the sign-off's clock figure in all four (3.984, 4.025,
4.327 and 4.371 mW). Release 3.0 at 1.1 GHz, from the clone's ``make
signoff``::

   Part
     SRAM macros, limits' figures included      20.268
     clock tree                                  4.025
     sequential cells                            9.622
     combinational cells                         4.837
     total (power_mw)                           38.752
     of which leakage                            1.455
     standard cells (total less macros)         18.484
     macro leakage                               1.289

     Macro                                          internal switching   leakage       own    limits     total
     u_align.u_even_bank.u_macro                       0.796     0.005     0.129     0.929     1.200     2.129
     u_align.u_odd_bank.u_macro                        0.796     0.002     0.129     0.926     1.200     2.126
     u_back_end.u_pool.g_bank[0].u_bank.u_macro        0.621     0.073     0.129     0.823     1.200     2.023
     ...
     u_back_end.u_pool.g_bank[7].u_bank.u_macro        0.621     0.053     0.129     0.803     1.200     2.003

     Unit (standard cells)                           cells registers     logic   leakage     total
     alignment buffer (u_align)                        225     0.003     0.068     0.000     0.071
     framer (u_framer)                                 762     0.311     0.038     0.003     0.349
     HDR merge (u_merge)                             16723     1.337     0.553     0.078     1.890
     pool scheduler (u_scheduler)                      892     0.256     0.103     0.002     0.359
     line pool (u_pool)                               2882     0.384     0.654     0.007     1.038
     defect corrector (u_corrector)                  26070     4.947     2.465     0.040     7.412
     binner (u_binner)                               11698     1.122     0.875     0.017     1.997
     statistics (u_statistics)                        1161     0.377     0.034     0.002     0.411
     ...
     register file (u_reg_file)                       2256     0.548     0.004     0.008     0.552
     spare cells                                       935     0.158     0.002     0.001     0.159
     clock tree                                        784     0.000     4.025     0.003     4.025
     all standard cells                              66282                                  18.484
   PASS power breakdown: the per-instance table adds up to the report's 38.752 mW, 10 macros and 66282 cells in 17 rows

(rows left out as ``...``; the whole tables are in build/signoff/ as
venosa_hdr.power_breakdown.txt and venosa_hdr_1200mhz.power_breakdown.txt).
For the clock tree the "logic" column holds its buffers and the SRAM gates.

Each macro's own power against release 2.1 (mW), and the limits' IR figure
that the sign-off adds to each (1.2 and 1.31 mW):

.. list-table::
   :header-rows: 1

   * - Macro
     - 1.1 GHz, 2.1
     - 1.1 GHz, 3.0
     - 1.2 GHz, 2.1
     - 1.2 GHz, 3.0
   * - u_align.u_even_bank.u_macro
     - 3.110
     - 0.929
     - 3.382
     - 0.996
   * - u_align.u_odd_bank.u_macro
     - 3.101
     - 0.926
     - 3.372
     - 0.992
   * - u_back_end.u_pool.g_bank[0].u_bank.u_macro
     - 3.235
     - 0.823
     - 3.517
     - 0.881
   * - u_back_end.u_pool.g_bank[1].u_bank.u_macro
     - 3.232
     - 0.820
     - 3.514
     - 0.877
   * - u_back_end.u_pool.g_bank[2].u_bank.u_macro
     - 3.198
     - 0.801
     - 3.477
     - 0.857
   * - u_back_end.u_pool.g_bank[3].u_bank.u_macro
     - 3.184
     - 0.801
     - 3.462
     - 0.856
   * - u_back_end.u_pool.g_bank[4].u_bank.u_macro
     - 3.159
     - 0.781
     - 3.434
     - 0.834
   * - u_back_end.u_pool.g_bank[5].u_bank.u_macro
     - 3.166
     - 0.784
     - 3.443
     - 0.838
   * - u_back_end.u_pool.g_bank[6].u_bank.u_macro
     - 3.206
     - 0.801
     - 3.485
     - 0.856
   * - u_back_end.u_pool.g_bank[7].u_bank.u_macro
     - 3.222
     - 0.803
     - 3.503
     - 0.859
   * - ten macros, own
     - 31.813
     - 8.268
     - 34.590
     - 8.845
   * - ten macros with the IR figures (``macro_power_mw``)
     - 43.813
     - 20.268
     - 47.690
     - 21.945

Each macro against its derived enabled cycles, from the clone's ``make
signoff`` (``make sram-enables``, 1.1 GHz; at 1.2 GHz every row reads the
same cycles, with duties 0.2642 and 0.2064 and clock pins at 0.853 and
0.667 mW)::

   macro                                            derived     derived       ce_in       ce_in     clocked     clocked    internal       clock    clock at
                                                     cycles        duty        duty      cycles       share      cycles          mW          mW  derived mW
   u_align.u_even_bank.u_macro                        12288      0.2663      0.2663     12288.0      0.2663     12288.1       0.796       0.788       0.788
   u_align.u_odd_bank.u_macro                         12288      0.2663      0.2663     12288.0      0.2663     12288.1       0.796       0.788       0.788
   u_back_end.u_pool.g_bank[0].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[1].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[2].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[3].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[4].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[5].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[6].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   u_back_end.u_pool.g_bank[7].u_bank.u_macro          9600      0.2081      0.2081      9600.0      0.2081      9600.0       0.621       0.616       0.616
   venosa_hdr: macro internal power 6.562 mW, of which the clock pins 6.502 mW
   PASS sram-enables venosa_hdr: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges

The standard cells' units changed by under 0.1 mW between the two layouts
at either grade (the corrector 7.428 to 7.412 mW at 1.1 GHz, the clock tree
3.984 to 4.025 mW). The Venosa-HDR specification, section Power, gives the
table by unit and the reasons that no further cut is made.

The gates' enable paths at both periods
---------------------------------------

``make path-classes SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc
PATH_REPORTS=...`` timed run r19's layout with the 1.1 GHz constraints on the
own extraction, in four sessions, in the working build::

   framer_to_align_gates  func  SS     setup           +241.9  u_framer.offset[0]$_DFF_P_/QN                    u_align.u_even_bank.u_clock_gate.u_icg/ENA
   framer_to_align_gates  func  FF     hold            +127.7  u_framer.align_read_word[0]$_DFF_P_/QN           u_align.u_even_bank.u_clock_gate.u_icg/ENA
   grant_to_pool_gates    func  SS     setup           +444.6  u_back_end.u_scheduler.bank_enable[7]$_DFF_P_/QN u_back_end.u_pool.g_bank[7].u_bank.u_clock_gate.u_icg/ENA
   grant_to_pool_gates    func  FF     hold            +130.6  u_back_end.u_scheduler.bank_enable[3]$_DFF_P_/QN u_back_end.u_pool.g_bank[3].u_bank.u_clock_gate.u_icg/ENA

Setup is 76.0 ps above run r19's +165.9 and +368.6 ps at 0.833 ns, the
difference of the periods, on the same paths, and hold at FF is the same.

Timing models of both grades
----------------------------

``make views`` now writes twelve models, venosa_hdr_1100mhz_func_SS.lib to
venosa_hdr_1200mhz_shift_FF.lib, each in a session with one corner loaded
and from its grade's constraints without the set_driving_cell lines, and
holds each to the block's own timing under the same constraints: 44 arcs
compared in each model, the largest difference 0.54 ps (``func`` SS at both
grades). The check then reports how far the two grades' models
differ; from the clone::

   liberty func SS: the models of 1200mhz, 1100mhz hold the same tables, values within 0.00000
   liberty func TT: the models of 1200mhz, 1100mhz hold the same tables, values within 0.00006
   liberty func FF: the models of 1200mhz, 1100mhz hold the same tables, values within 0.00010
   liberty shift SS: the models of 1200mhz, 1100mhz hold the same tables, values within 0.00000
   liberty shift TT: the models of 1200mhz, 1100mhz hold the same tables, values within 0.00000
   liberty shift FF: the models of 1200mhz, 1100mhz hold the same tables, values within 0.00000
   PASS views
   PASS LEF comparison: outline and every pin's layer and rectangle equal to reference/venosa_hdr_1.2_pins.tsv

Sign-off from a fresh clone
---------------------------

A clone of commit 271ccd1, with the specification's locked limits and
testbench provided beside it (rsync of the lock changed no file), ran ``make
signoff`` from an empty build folder in 56 minutes on 8 threads, CI running
beside it for the first 19, and ended with status 0::

   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS sram-enables venosa_hdr: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges
   PASS sram-enables venosa_hdr_1200mhz: every macro's ce_in within 8 cycles of its derived 12288 or 9600 cycles, clocked in no more cycles than enabled, and charged for those clock edges
   PASS power breakdown: the per-instance table adds up to the report's 38.752 mW, 10 macros and 66282 cells in 17 rows
   PASS power breakdown: the per-instance table adds up to the report's 41.979 mW, 10 macros and 66282 cells in 17 rows
   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist
   PASS utilization: 54.81% against 54.0%
   PASS clock tree: insertion, skew, port registers and SRAM clock slew within limits at every corner
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS Vt share: 11.46% SLVT of 66282 cells
   PASS hold buffers: 0.87% of the standard-cell area
   PASS spare cells: 59 groups and 16 revision ties in both netlists as planned, fixed in place, revision 0x03 on its ties
   PASS sram-clocks-open: 24 runs at 0.909 and 0.833 ns end in BENCH PASS with every macro clocked in every idle cycle
   hold cells: 1424 new (665 reach an SI pin), 1829 HB cells (681 reach an SI pin), written to build/flow/reports/hold_cells.txt

Lock and record were compared (29 passed each, against 28 in run r19's
working build, where the record was being written). The clone's synthesized
netlist, final DEF and final netlist are byte-identical to the working
build's, and the project's GDS comparison (scripts/gds_layer_diff.py) finds
no layer whose shapes differ between the two GDS files.

The same clone then ran ``make release``, in 46 minutes. No stage was run
again (each stage's stamp matched its inputs), and the sign-off command ran
with the release bars for both grades, followed by the same own checks. It
ended with status 0::

   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

(the lock and record lines are ``venosa_hdr``'s; ``venosa_hdr_1200mhz``'s
read the same), with ``make sram-enables``, ``make power-breakdown``, every
own check and the hold-cell report giving the lines above once more.

CI
--

CI's test command (``.ci/run``, which calls ``make ci``) ran in a fresh clone
of commit 271ccd1 with an empty environment and HOME, beside the clone's
layout, in 18.9 minutes, and ended with ``ci: 10 passed, 0 failed``. Its unit
tests now include the power breakdown's case (11 passed, 0 failed: the good
case with each cell in its expected unit, and ten faults refused) and the
views cases with the second grade's model missing, misnamed and 5 ps late
(71 passed, 0 failed).

Not run or not checked
----------------------

- The power breakdown gives a cell that synthesis left without a unit's name
  to the unit that most of its loads belong to, ties going to the first unit
  in its order. A gate that serves two units counts for one of them, so the
  split between neighbouring units is approximate; the totals are exact.
- The 0.909 ns path classes were run by hand with the 1.1 GHz constraints on
  the make command line. ``make signoff`` runs them at 0.833 ns only.
- The two grades' models differ by at most 0.0001 ps. Both sets are shipped,
  and each is held to the block's timing under its own constraints.
- As in every earlier run, the activity comes from a simulation without cell
  delays, so glitch power is left out, and the SRAM figures rest on the
  typical-only SRAM view and the limits' SRAM power, so every power figure is
  an estimate.
