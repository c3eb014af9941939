..
   ==========================================================================
   release-1-2.rst : the clean build of release 1.2 and its sign-off
   ==========================================================================

==========================
Release 1.2 build
==========================

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit 6459c21, with an empty build folder, in 2 h 27 min. It built the
partition (run P21), the top (T25), revision B on the top (B9) and the
fixed-range ECO on the partition (E24), and ran the sign-off of all seven
configurations, each in its own folder and each with ``--release``, and
the own checks of every level. The partitions ran three at a time at four
jobs, and the tops two at a time at six jobs, beside the own checks.

The databases of P21, T25, B9 and E24 equal those of release 1.1 (P19,
T23, B7, E22) byte for byte, and so do the partition's views. The GDS
files differ only in their time stamps.

1. Sign-off
===========

The verdict lines of each console are in ``release-1-2-signoff.txt``.
The lock check is not applicable in the clean checkout, which has no lock
beside it, and the record check compares each run's main figures with
``runs/signoff.csv``, which was not written again.

.. table:: Sign-off of the release 1.2 build of 6459c21

   ==================  ==================  =====================  =====================  ============
   Configuration       Verdict             Setup (SS), hold (FF)  Shift setup (SS),      Timed ends
                                                                  hold (FF)
   ==================  ==================  =====================  =====================  ============
   ``tiv_pipe``        SIGNOFF PASS, 28    +6.2 ps, +3.9 ps       +4,957.0 ps, +3.9 ps   26,499
   ``tiv_pipe_revb``   SIGNOFF PASS, 28    +6.2 ps, +3.9 ps       +4,957.0 ps, +3.9 ps   26,499
   ``tiv_pipe_eco1``   SIGNOFF PASS, 29    +6.4 ps, +4.2 ps       +4,948.7 ps, +4.2 ps   26,499
   ``tiv``             SIGNOFF PASS, 29    +53.9 ps, +3.1 ps      +528.8 ps, +3.1 ps     42,772
   ``tiv_eco1``        SIGNOFF PASS, 29    +53.9 ps, +3.1 ps      +528.8 ps, +3.1 ps     42,772
   ``tiv_revb``        SIGNOFF PASS, 30    +23.4 ps, +3.1 ps      +528.8 ps, +3.1 ps     42,772
   ``tiv_revb_eco1``   SIGNOFF PASS, 30    +23.0 ps, +3.1 ps      +528.8 ps, +3.1 ps     42,772
   ==================  ==================  =====================  =====================  ============

Every check of the release bars passed. The functional figures equal
release 1.1's. In shift, the worst setup of the partition is now the
port's path to a clock gate's test enable, which the 1.1 constraints did
not time, and at the top a crossing from the ring node under its 888 ps
bound; the worst shift hold at each level is a scan input, equal to the
functional figure on the same end. The gates' test enables add 35 timed
ends to the partition.

2. Own checks
=============

Every own check passed on the five levels, 48 in all: 14 on the base
(with both levels' clock edge counts), 10 on revision B, 5 on the ECO's
partition, 9 on ``tiv_eco1`` and 10 on ``tiv_revb_eco1``. The flat
timing of T25 in shift gives +529.4 ps of setup at SS and +7.7 ps of hold
at FF, +2,673.5 ps and +84.8 ps at the clock gates' test enables, and
+2,726.8 ps and +8.7 ps at the enables of the scan flops of ``clk`` with
their case off; revision B gives +529.4 ps and +7.4 ps, and +84.5 ps and
+8.4 ps of hold at those enables. Every register clock pin gets a rising
edge in both modes, in both timers, at every level.

The count of the gates' test enables that ``scan_en`` reaches was added
after this build (commit 5d4b9b6), and ran on its layouts at all six
levels: 35 of 35 gates in the partition and in the ECO's partition, and
188 of 188 in each top.

3. Decap
========

The decap capacitance of the build, from ``scripts/decap_capacitance.py``
on the final DEFs of P21 and T25, is given below. The figures equal those
of the earlier build of 52c0b91 (P16, T19) to the picofarad.

.. table:: Decap capacitance, P21 and T25

   ==========================  ========  ========  ========  ========
   Level                       Cells     TT (pF)   SS (pF)   FF (pF)
   ==========================  ========  ========  ========  ========
   ``tiv_pipe``                31,338    108.1     93.9      128.5
   ``tiv``, its own rows       50,440    201.0     174.5     239.1
   ``tiv`` with four copies    175,792   633.4     549.9     753.0
   ==========================  ========  ========  ========  ========

4. Not run
==========

No drc seed was drawn beyond the default draw, since the layouts equal
those of release 1.1, whose seeds 2 and 3 are in the run record "Release
1.1 build", section 4.
