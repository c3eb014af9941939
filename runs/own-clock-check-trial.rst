..
   ==========================================================================
   own-clock-check-trial.rst : clock and scan checks on trial clock trees
   ==========================================================================

================================================
Run record: clock and scan checks on trial trees
================================================

1. What was run
===============

The flow had no clock tree yet, so the clock check could only fail on the
placed levels. To see it measure, a trial tree was built outside the flow
on a copy of each placed database, with the tree builder's stock settings
(clusters of 20, BUFx4 and BUFx8 leaves, a BUFx12f root) and no repair
after it. The partition's tree was built alone, and the top's tree took
the partitions' clock pins as sinks. ``make clock-check``,
``clock-check-fails``, ``scan-check`` and ``flat-timing`` then ran with
``FINAL_STAGE`` set to the trial stage. The trees are no design result,
and their figures are estimates of the method only.

2. Cause and fix
================

The first shift simulation of the top on the trial trees stopped at
elaboration, because the partition's netlist named clock gates such as
``ICGx6p67DC_ASAP7_75t_SL`` and ``ICGx8DC_ASAP7_75t_L`` that had no model.
The tree builder resizes clock gates, and the project's model covers
``ICGx1_ASAP7_75t_R`` alone. The cell models of the shift simulation now
give every clock gate of the kit, in each size and flavor, a module that
wraps the project's model, since Liberty gives these cells no function.
The shift then passed on all five chains, 0 bits wrong.

3. Results
==========

The table below gives the clock check on the trial trees, with nominal
arrivals (no OCV derate) and parasitics estimated from the placement.

.. table:: Clock check on trial trees

   =====================================  ===========  ===========  ========
   Figure                                 SS (ps)      FF (ps)      Limit
   =====================================  ===========  ===========  ========
   Partition alone, insertion             402.4        217.2        250
   Partition alone, skew                  17.1         22.2         40
   Top, insertion over every sink         922.4        523.4        595
   Top, skew over every sink              80.2         67.6         100
   Top to the partition pins              496.6-502.6  281.2-290.0  300
   Spread over the partition pins         6.0          8.9          20
   Partition insertion, flat, from pin    362.4-362.8  196.7-196.9  250
   Partition skew, flat                   17.1         22.2         40
   =====================================  ===========  ===========  ========

The stock top tree balances the partition pins against the top's own
registers, with no allowance for the 360 ps inside each partition, so the
flat insertion far exceeds the target at the slow corner. The budget of
300 ps to each pin and 250 ps inside holds at the fast corner only.

With the late-register case (twelve BUFx2 in front of one register's clock
pin), the skew over every sink rose to 289.7 ps in the partition and
343.5 ps at the top, and the check failed on it:

.. code-block:: text

   FAIL  SS   skew over every sink                           289.7 ps  limit  40.0 ps

4. Not checked
==============

The trees were not repaired or routed, and the flow's own tree will
differ. Flat timing on them ran only to see that the propagated clocks and
the port budgets at the mean arrival load without error.
