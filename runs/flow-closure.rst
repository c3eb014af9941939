..
   ==========================================================================
   flow-closure.rst : closing the sign-off misses of both routed levels
   ==========================================================================

=============================================
Run record: sign-off closure of both levels
=============================================

1. What was run
===============

``make layout`` took both levels from synthesis to the merged GDS in runs
P5 and T5 to T8 of the table of runs, each stage with 4 threads, and
``signoff run`` judged the results in whole runs. The first whole runs (P4
and T4) had failed on the partition's maintenance inputs, the top's scan
port buffers, the top's VSS drop, 3,504 V6 spacing markers and one
capture-bus path. The partition takes about 3 minutes to GDS and its
views, and the top about 7.

2. Partition: maintenance inputs
================================

Sign-off read -6.1 ps on 65 ``mnt_data`` inputs where the flow read
-0.9 ps. Port budgets count from the register whose clock arrives nearest
the mean. With both corners in one session, the constraints named one
register for both corners, while sign-off picks one at each corner alone.
On these inputs the registers differed by 8 to 15 ps. The path report
shows why the inputs are so sensitive to it.

.. code-block:: text

   SS:  reference register   216.6 ps   arrived_data[32] clock   191.7 ps
   FF:  reference register   120.4 ps   arrived_data[32] clock   143.4 ps
   hold7085  BUFx2_ASAP7_75t_R   32.9 ps at SS   13.6 ps at FF

The capture register is 25 ps early at the slow corner and 23 ps late at
the fast one, so a path must take at most about 118 ps at SS and at least
about 38 ps at FF. RVT hold buffers are 2.4 times slower at SS, which
fills that window. The constraints now take the register nearest each
corner's mean when the flow supplies it (the flow then read -8.1 ps where
sign-off read -6.1 ps on the same layout), and the repair on the routed
database moves hold buffers on failing paths to LVT and then SLVT, whose
delays scale 1.4 times between corners. A swap that leaves hold under 3 ps
is taken back.

3. Top: supply, spacing and ports
=================================

The VSS drop peaked at 2.47% near (581.1, 148.5) um, in the north of the
east region. The grid's via stacks from M5 to M8 stood in the whole top
but there: the M6 blockage of the revision-B band was made before the
grid, and no stack crossed it. The table below counts the VSS stacks by
rows of the die before the change.

.. table:: VSS via stacks per 40 um of width, pipe 3 and the east region

   ===============  ========  ========  ========  ========
   Row (um)         400-440   440-480   480-520   520-560
   ===============  ========  ========  ========  ========
   140 to 160       31        12        7         8
   120 to 140       24        4         0         0
   100 to 120       24        22        20        22
   ===============  ========  ========  ========  ========

The band is now closed after the grid, as the plan sized it (344 lane
tracks plus those under the M8 straps). The track check counts 493 free
tracks of 516 in the band for the 344-bit lane.

The 3,504 V6 markers lay in those stacks, whose default arrays put cuts
34 nm apart against 45. The stacks now have a cut pitch of 78 nm.

Repair at placement took out the buffers that the scan stitch puts at the
top's scan inputs. They are now held. The stitch also sweeps the nets that
it empties, so the routed top has no undriven buffer, and the fill stage
needs no clean-up.

4. Top: capture bus
===================

With the grid fixed (T5), sign-off read -1.8 ps from ``u_pipe0/cap_data``
to its capture register, where the flow read +28.2 ps.

.. code-block:: text

   0.2973  u_pipe0/clk                        0.6185  u_pipe0/cap_data[318]
   0.7439  capture_repeater_0_182_0 (BUFx4_R) 0.9205  capture_repeater_0_182_1
   1.0499  capture_repeater_0_182_2           1.2888  capture register D (8 buffers)
   slack -0.001802 ns

The three held repeaters take 431 ps of the path and the repaired last leg
over pipe 3 another 239 ps. The repeaters are now LVT, with the same
footprint (T6).

5. Top: drop at the partitions
==============================

T6 passed every check at the top but the drop. Once the partition's own
run passed, sign-off counted each copy with its 28.2 mW, and the drop
moved to the partitions' centres.

.. code-block:: text

   FAIL  ir    drop/VDD: 2.8846 % (at most 2), 20.2 mV at u_pipe0 (68.68, 79.92)
               drop/VSS: 2.5991 % (at most 2), 18.2 mV at u_pipe1 (202.368, 79.92)

Sign-off puts each partition supply pin's current at the middle of the
pin, a 0.12 um M5 strap. The current files show about 0.8 mA on the 2.9 um
of strap to the nearest landing, and the same through its via stack.

.. code-block:: text

   M5  (70.428, 77.000) to (70.428, 79.920)   0.755 mA
   M5  (70.428, 77.000) to M6                  0.607 mA

With 0.463 ohm a square on M5 and 28.2 ohm through V5, V6 and V7 for one
cut, the strap and a two-row stack take about 15 mV of the 20. Four attempts
were made on that path, and the last is kept.

.. table:: Attempts on the drop at the partitions

   ========================================  ==========  ==========  =====================================
   Attempt                                   VDD         VSS         Result
   ========================================  ==========  ==========  =====================================
   T6, M9 every 40 um, stacks of two rows     2.88%       2.60%       as routed
   T7, M9 every 20 um, stacks of three rows   2.26%       2.01%       M6 use over pipe 3 75.8%
   Partition straps 0.216 um wide             not run     not run     8 M4 spacing markers at an SRAM edge,
                                                                      18 and a hold miss with the straps
                                                                      moved off it
   Partition straps every 2.7 um              not run     not run     180 router violations
   T8, M9 every 10 um, stacks of four rows    1.98%       1.72%       kept; M6 use over pipe 3 76.9%,
                                                                      480 free tracks in the band
   ========================================  ==========  ==========  =====================================

The partition's own analysis, with its cells' current where the cells
are, gives 0.33%. T8 meets the 2% with 0.02% to spare on VDD. The wider
and denser partition straps were not kept.

6. Results
==========

The table below gives the flow's final report and sign-off's figures for
each run, setup at the slow corner and hold at the fast corner.

.. table:: Routed runs, flow and sign-off

   =====  ========  ==============  ==============  ==========  ===========  ==================================
   Run    Level     Setup (ps)      Hold (ps)       IR drop     DRC          Sign-off
   =====  ========  ==============  ==============  ==========  ===========  ==================================
   P4     tiv_pipe  -0.9 / -6.1     +4.3 / +6.2     0.65%       0            FAIL, setup on ``mnt_data``
   P5     tiv_pipe  -0.6 / +3.7     +1.4 / +2.3     0.33%       0            PASS, 26 checks
   T4     tiv       +9.6 / -4.9     +5.2 / +2.5     2.47% VSS   3,504 V6     FAIL, four checks
   T5     tiv       +28.2 / -1.8    +5.0 / +3.9     1.17%       0 judged     FAIL, setup
   T6     tiv       +22.1 / +24.8   +5.4 / +2.2     2.88% VDD   0 judged     FAIL, ir only (28 passed)
   T7     tiv       +26.2 / +33.8   +5.1 / +3.5     2.26% VDD   0 judged     OPEN, ir only (28 passed)
   T8     tiv       +30.6 / +32.5   +5.1 / +4.4     1.98% VDD   0 judged     PASS, 29 checks
   =====  ========  ==============  ==============  ==========  ===========  ==================================

Each pair gives the flow's figure and then sign-off's. The partition's IR
drop in P5 is fed at the top's via landings (510 on VDD, 525 on VSS), in
P4 over every M5 strap. Sign-off's drc ran on 205 of the top's 1,024
windows.

7. Not checked
==============

The revision-B lane itself is not routed, so the band's 480 free tracks
are a count, not a route. Global routing of the top ended with a few
gcell edges one track short, which detailed routing closed with no
violation.
