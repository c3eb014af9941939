..
   ==========================================================================
   release-1-3.rst : crosstalk cures, the hand-off and release 1.3
   ==========================================================================

==========================
Release 1.3 build
==========================

Release 1.3 mends two faults of the flow and the hand-off. The partition's
stages ran with the router's crosstalk cures off, and the hand-off carried
revision 0 of the fixed ranges. The RTL did not change.

1. Crosstalk cures in the partition
===================================

The layout hook turned the cures off wherever ``partition_names`` existed.
The partition's settings set it to an empty list, which exists, so every
partition stage from the power grid on, and the fixed-range ECO, ran with
the cures off. The decision had been measured at the top alone (run T14).
The router keeps the setting in the database and names it in each stage's
log, as in this line of the partition's global route on 3b1156f.

.. code-block:: text

   [INFO LPN-0371] Parts of set_signoff_aim that are set apart from it: -noise_cures 0.

The hook now tests for a non-empty list, and the flow checks of the placed
partition, which CI runs, fail when the placed database was saved with the
cures off or when the stages' settings turn them off. On the placed
partition of 3b1156f the check reports both faults. Its bad case, a copy
of the hooks with the old test, is rejected with the second.

The partition was laid out again with the cures on (P22, the flow of
edabbd0), and with the
same flow on 3b1156f with the cures off (P23), both at four threads, side
by side with nothing else changed. The global-route, repaired and final
DEFs and the partition's four views are equal byte for byte, and the
fixed-range ECO on each (E25 with the cures on, E26 with them off) gave
equal final DEFs, views and ECO reports. On this partition the cures
change no net and no cell, and the layouts are those that the flow of
3b1156f builds. The top keeps them off, as before.

.. table:: Partition with and without the crosstalk cures

   ===============================  ==============  ==============
   Figure                           P23, cures off  P22, cures on
   ===============================  ==============  ==============
   Setup at SS, global route        -26.8 ps        -26.8 ps
   Hold at FF, global route         -18.5 ps        -18.5 ps
   Overflow after repair            9 e             9 e
   Setup at SS, final (flow)        +6.6 ps         +6.6 ps
   Hold at FF, final (flow)         +7.8 ps         +7.8 ps
   Cells routed                     29,940          29,940
   Router violations                0               0
   ECO: changed paths, SS setup     +51.0, +45.6,   +51.0, +45.6,
                                    +85.6 ps        +85.6 ps
   ECO: view clock latency change   0.22 ps         0.22 ps
   ===============================  ==============  ==============

The negative slacks at global route are before the repair on the routed
database, which met both at the final report as in every earlier build.

2. Hand-off
===========

``make handoff`` collected the base levels, built at revision 0 of the
fixed ranges, so both tops' GDS in the hand-off held the revision-0
partition. It now collects ``tiv_pipe_eco1``, ``tiv_eco1`` and
``tiv_revb_eco1``, the configurations of the release. The tops' timing
models are written again from the ECO's partition models, and the hand-off
check holds every folder to the files that its sign-off configuration
reads (integration notes, section 7).

On the working build (P22, T26, B10, E25) the check passed with 0 faults
in 3 folders, and rejected both bad cases: the base partition's GDS and
DEF copied into the hand-off (four faults), and the partition's folder
held to the base partition's configuration (revision 0, its GDS, and the
tops reading another partition's sign-off).

3. Build and sign-off
=====================

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
commit edabbd0, with an empty build folder, in 2 h 16 min. It built the
partition (P24), the top (T27), revision B (B11) and the fixed-range ECO
(E27), ran the sign-off of all seven configurations, each in its own
folder and each with ``--release``, the own checks of every level, and
last the hand-off with its check and bad cases. The final DEFs of P24,
T27, B11 and E27 and the partition's views before and after the ECO equal
those of the working builds P22, T26, B10 and E25 byte for byte.

The verdict lines are in ``release-1-3-signoff.txt``. The lock check is
not applicable in the clean checkout, and the record check compares each
run's main figures with ``runs/signoff.csv``, which was not written
again. The table below gives each configuration's main figures, which
equal those of release 1.2.

.. table:: Sign-off of the release 1.3 build of edabbd0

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

Every own check passed on the five levels, 48 in all. The hand-off check
passed with 0 faults in 3 folders and rejected both of its bad cases.

4. Not run
==========

No drc seed was drawn beyond the default draw. The layout's inputs at
3b1156f are those of release 1.2, and further seeds on the layouts of
release 1.1 are in the run record "Release 1.1 build", section 4. The tops' timing models in the hand-off
are read by no sign-off run. The hand-off check compares files and
configurations, and does not simulate the delivered netlist's
``INFO[23:16]``.
