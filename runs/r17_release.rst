=======================================
r17: release 2.2, four configurations
=======================================

r17 is the sign-off of release 2.2 from a fresh clone, with ``make signoff``
and then with the release bars in ``make release``: release 2.1's layout
as ``venosa_hdr`` and ``venosa_hdr_1200mhz``, and the frame-done fix's layout
of run r16 as ``venosa_hdr_frame_done`` and ``venosa_hdr_frame_done_1200mhz``.
The run also rebuilt release 2.1 with ``make release-2.1`` and ran CI's test
command from a clone of its own. Run r16's pictures stand, since both layouts
came out byte for byte the same.

Sign-off from a fresh checkout
------------------------------

The clone was made at commit f0527b9 with the specification's locked limits
and testbench provided beside it, and ``make final`` there built release
2.1's layout from the RTL in 3 minutes on 8 threads, with a synthesized
netlist and final DEF byte-identical to those of run r14. The clone was then
brought to commit c3e958f, whose changes leave release 2.1's layout inputs as
they were (``make final`` reran no stage), and ran ``make signoff`` in 111
minutes on 8 threads, while CI and ``make release-2.1`` ran beside it.
Release 2.2's patched synthesis and its final DEF came out byte-identical to
run r16's. All four configurations ended in SIGNOFF PASS, with the lock and
the record compared (22 of 22 figures each against runs/signoff.csv), and
``make signoff`` ended with status 0, every own check passing on both
layouts::

   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fix's checks in ``venosa_hdr_frame_done``::

   PASS  frozen       15 of 15 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  rtl          7 of 7 items passed, 1003 s
   PASS  routing      6 of 6 items passed, 795 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

and the project's own checks on the fix's layout, among them::

   PASS eco nets: 12 rerouted nets in M1 M2 M3 M4 M5 V1 V2 V3 V4, 2 revision nets spliced locally
   PASS scan shift: all 16 chains deliver their pattern after exactly their length
   PASS skew schedule: every listed latency within 15.0 ps of plan at every corner
   PASS spare cells: 59 groups and 16 revision ties in both netlists as planned with the 15 changes
        of eco/frame_done/changes.tsv, fixed in place, revision 0x03 on its ties

The same clone then ran ``make release``, which rebuilt no stage, in 85
minutes on 8 threads with nothing else running. All four configurations
ended in SIGNOFF PASS under the release bars, with nothing open, and the
target ended with status 0::

   SIGNOFF PASS venosa_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS venosa_hdr_frame_done_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.1 and CI
------------------

``make release-2.1`` checked commit ab08cf6 out under build/release-2.1 and
ran its own ``make signoff`` there, in 69 minutes beside the clone's run.
Both configurations ended in SIGNOFF PASS, 28 passed each (the lock is not
compared under build/), every own check passed, and its final DEF is
byte-identical to release 2.1's in the working build.

``.ci/run`` with an empty HOME, in another clone of commit c3e958f, ended
with ``ci: 13 passed, 0 failed`` in 27 minutes. It ran beside the two
sign-offs above, on a machine loaded to about twice its cores, so the time
is not CI's own. The fix configurations' lock, design and bench passed, and
``venosa_hdr_frame_done``'s mutants and coverage with them.

Not run
-------

The fix's layout was not made at another thread count, and the timing of
each run was taken on a shared machine.
