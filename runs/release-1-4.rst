..
   ==========================================================================
   release-1-4.rst : the ring crossing's mend and release 1.4
   ==========================================================================

==========================
Release 1.4 build
==========================

Release 1.4 mends the register ring's clock crossing in the top's RTL and
lays the top out again. The partition's RTL and layout did not change.

1. The fault and its mend
=========================

A held register of the crossing could change while the other side could
take it, in two places.

* Main side. During a main reset the refusal condition of the ring target
  was true in every cycle in which the ring side still held its request,
  so the response register was loaded with RETRY and zero data without
  the acknowledge rising. A SCRATCH read that the main side had
  acknowledged with OK just before the reset left as RETRY with zero data
  before ``rst_n`` rose. In silicon the ring edge that takes the 34 bits
  can meet the ``clk`` edge that rewrites them.
* Ring side. The node's held request (address, data, write flag) was
  loaded by every acceptance, also during the ring reset, where no request
  rises. With ``clk`` below its rated frequency the main side could start
  an access with those fields, so a write presented during a ring reset
  took effect.

Neither register is now loaded during its domain's reset: the response
changes only as the acknowledge rises, and the held request only as the
request rises. The top's bench holds every RETRY for a main reset that
does not leave at once to leave after the reset has ended, sweeps a main
reset over each ``clk`` cycle of a read, and ends the ring-reset test
with ``clk`` at 10 ns, ring resets into a read and a write, and writes
presented throughout the second reset. Measured with sign-off's bench
check on commit d9bd9ba and on copies of it with either change undone:

.. table:: Bench runs with and without the mend

   ===============================  ======================================
   RTL                              Sign-off bench check (12 runs)
   ===============================  ======================================
   Neither change                   ``reset_main`` fails, 15 errors
   Main side mended only            ``reset_ring`` fails, 12 errors, each a
                                    write from the ring reset
   Both (d9bd9ba)                   12 of 12 pass, 11.8 s of simulation
   ===============================  ======================================

The mutants check of the top then caught 29 of 30 mutants and 17 of 20
control mutants. The new survivor, the node's held response data loaded
in every cycle but the take, is argued in the design review, section 3.

2. Layouts
==========

The first build with the mend (P25, T28, B12, from aa0f321) was stopped
in the fixed-range ECO, because that commit's bench had 13 runs and
sign-off's design check allows 12. Its top's final report equalled that
of the next build. The clean build of d9bd9ba (P26, T29, B13, E28) was
stopped during the partitions' sign-off, because the top's figures had
moved beyond the record check's 2% (section 3); its layouts were complete.

The partition's final DEFs, before and after the fixed-range ECO, equal
those of release 1.3 (P24, E27) byte for byte. The top was placed
anew from the changed netlist.

.. table:: The top before and after the mend (flow's reports)

   ===============================  ==============  ==============
   Figure                           T27 (1.3)       T29
   ===============================  ==============  ==============
   Synthesized area                 8,628.7 um2     8,643.6 um2
   Cells placed (taps aside)        45,722          45,196
   Setup at SS, placement           -203.5 ps       -300.1 ps
   Overflow after repair            4 e             2 e
   Setup at SS, final               +48.9 ps        +23.1 ps
   Hold at FF, final                +8.1 ps         +8.1 ps
   Cells routed                     47,602          47,123
   Router violations                0               0
   Revision B, setup at SS, final   +27.6 ps (B11)  +22.1 ps (B13)
   Revision B, hold at FF, final    +7.4 ps (B11)   +7.8 ps (B13)
   ===============================  ==============  ==============

The top's worst path at the final report runs into a rate limiter's
bucket registers of the drop capture, away from the ring target. The
placement slack is with ideal clocks. Revision B resized the same 344
drivers and moved 2 lane guides into the band (7 on T27).

3. Sign-off record
==================

The top's setup slack at SS moved from +53.9 to +35.3 ps and its cell
area by 2.4%, beyond the 2% that sign-off's record check allows against
``runs/signoff.csv``. The file was written again by ``signoff run
--record`` on the layouts of d9bd9ba, each configuration in its own
checkout:

* the four tops with ``--only
  bench,size,placement,routing,power,slack,constrained,exceptions``
  (86 min each, four side by side at 3 jobs);
* the three partition configurations with ``--only constrained``, whose
  timed ends (26,499) had not been written since release 1.2.

The partitions' sign-off reports, which the tops' power check reads, were
missing in that build, so the tops' power was not written again: the
check failed at the three tops that name the report, and at ``tiv`` gave
25.8 mW without the partitions. The recorded 187.1 to 187.9 mW stand, and
the release build's record check compares its power with them.

4. Build and sign-off
=====================

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit d200036, with an empty build folder, in 2 h 31 min. It built the
partition (P27), the top (T30), revision B (B14) and the fixed-range ECO
(E29), ran the sign-off of all seven configurations, each in its own
folder and each with ``--release``, the own checks of every level, and
last the hand-off with its check and bad cases. The top's placed and
final DEFs (T30) and revision B's final DEF (B14) equal those of T29 and
B13 byte for byte, and the partition's final DEFs before and after the
ECO those of release 1.3.

The verdict lines are in ``release-1-4-signoff.txt``. The lock check is
not applicable in the clean checkout. The record check passed at every
configuration against the file of d200036.

.. table:: Sign-off of the release 1.4 build of d200036

   ==================  ==================  =====================  =====================  ============
   Configuration       Verdict             Setup (SS), hold (FF)  Shift setup (SS),      Timed ends
                                                                  hold (FF)
   ==================  ==================  =====================  =====================  ============
   ``tiv_pipe``        SIGNOFF PASS, 28    +6.2 ps, +3.9 ps       +4,957.0 ps, +3.9 ps   26,499
   ``tiv_pipe_revb``   SIGNOFF PASS, 28    +6.2 ps, +3.9 ps       +4,957.0 ps, +3.9 ps   26,499
   ``tiv_pipe_eco1``   SIGNOFF PASS, 29    +6.4 ps, +4.2 ps       +4,948.7 ps, +4.2 ps   26,499
   ``tiv``             SIGNOFF PASS, 29    +35.3 ps, +3.1 ps      +543.8 ps, +3.1 ps     42,772
   ``tiv_eco1``        SIGNOFF PASS, 29    +35.3 ps, +3.1 ps      +543.8 ps, +3.1 ps     42,772
   ``tiv_revb``        SIGNOFF PASS, 30    +24.8 ps, +3.1 ps      +543.8 ps, +3.1 ps     42,772
   ``tiv_revb_eco1``   SIGNOFF PASS, 30    +26.3 ps, +3.1 ps      +543.8 ps, +3.1 ps     42,772
   ==================  ==================  =====================  =====================  ============

The top's power at the workload was 187.3 mW (188.1 mW with the ECO's
partition), and its static drop 1.73% on VDD and 1.68% on VSS, as in
release 1.3. The mutants check of the top caught 29 of 30 and 17 of 20
(survivors 3, 91, 99 and 107), and coverage was 99.7% of lines and 99.4%
of branches. Every own check
passed on the five levels, 48 in all. The hand-off check passed with 0
faults in 3 folders and rejected both of its bad cases.

5. Not run
==========

No drc seed was drawn beyond the default draw. The tops' timing models in
the hand-off are read by no sign-off run. The hand-off check compares
files and configurations, and does not simulate the delivered netlist's
``INFO[23:16]``.
