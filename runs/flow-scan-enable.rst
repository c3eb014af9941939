..
   ==========================================================================
   flow-scan-enable.rst : scan enable timed in functional mode
   ==========================================================================

========================================
Run record: scan enable in functional mode
========================================

1. What was run
===============

The top level was placed with a scratch top netlist (the real ``tiv``
RTL had not landed) around the four placed partitions, with the
functional constraints timing ``scan_en`` at 40% of a period like every
other port.

2. Cause and fix
================

With ``scan_en`` also given a ``ring_clk`` input delay of 2,000 ps, the
crossing bound of 888 ps covered it into the main domain:

.. code-block:: text

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: counters[2][3][28]$_SDFFE_PP0P_
   -1845.68   slack (VIOLATED)

Timed against ``clk`` alone, the enable still had to reach every scan
flop of the block, from the west edge to the east region about 600 um
away, within 888 - 355 ps, and the repair built chains of buffers:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: counters[2][2][15]$_SDFFE_PP0P_ (clocked by clk)
   -284.59   slack (VIOLATED)

The scan enable is static in functional mode. The functional constraints
of both levels now hold it at 0 by case analysis, as the shift mode holds
it at 1, so the functional mode times the clock gates by their enables and
the shift mode times the enable and the chains at 10 ns. The port keeps
its 40% input delay in both modes.

3. Results
==========

The table below gives the top's placed setup slack at the slow corner.

.. table:: Top, placed, slow corner (scratch top netlist)

   ================================  ===========  ============
   Constraints                       WNS (ps)     TNS (ps)
   ================================  ===========  ============
   ``scan_en`` on both clocks        -1,845.7     -5,324,806
   ``scan_en`` on ``clk`` only       -284.6       -331,714
   ``scan_en`` held at 0 (func)      +8.9         0
   ================================  ===========  ============

4. Not checked
==============

These figures rest on a scratch top netlist and are estimates of the
method only. The shift mode's hold on the chains is not repaired in the
flow up to placement, which times the functional constraints; the tree of
the scan enable is built by the fan-out bound of the placement's repair.
