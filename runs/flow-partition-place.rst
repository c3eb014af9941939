..
   ==========================================================================
   flow-partition-place.rst : first placement of the pipe partition
   ==========================================================================

==========================================
Run record: first placement of tiv_pipe
==========================================

1. What was run
===============

``make place LEVEL=tiv_pipe`` on the RTL of the partition at 8 IPv4 and 2
IPv6 prefixes, at the slow corner with 5% derates and 27 ps of
uncertainty, ideal clocks, scan flops swapped in and the four chains
stitched. A global route of the placed database (not part of the flow)
judged the floorplan.

2. Size
=======

Synthesis gave 18,098 cells, 5,211 of them registers, and 8,254 um2 with
the four SRAMs (2,636 um2 of cells). Counted as scan flops, the cells take
3,130 um2, so the core at 53% is 117.072 by 144.720 um in the planned
shape. That is 7% less core area than the plan's estimate, because the
partition has 18,098 cells against the 26,000 planned.

The shorter core leaves 9.7 um below the SRAM band for the 141 maintenance
pins (14 um were assumed), since the band must stay under 17 um of capture
pins and the 32 um revision-B band. The floor was lowered to 8 um.

3. Cause and fix
================

The first global route overflowed at the south end of the centre column:
8% of the die asked for more tracks than detailed routing can fill, up to
159% near (77.5, 10.3) um (the router's messages are among the tools' log
excerpts, partition_place.txt). The header lane's 609 pins were spread
along the whole south edge, so the bits under the SRAMs ran along the
corridor under the band to reach the centre. The header pins now lie below
the centre column, between the inner SRAMs, and the extra M5 straps no
longer cover the 8 um gaps, which keep their M5 tracks for the SRAM pins.
The rest of the overflow came from the lane registers and the aligner
packed at the south end; a placement density of 0.40 spreads them.
Routability-driven placement changed nothing, since the placer already
makes room for wires.

4. Results
==========

The table below gives each step's figures at the slow corner.

.. table:: Placed tiv_pipe, slow corner

   =========================================  ========  ========  =================================
   Floorplan                                  WNS (ps)  TNS (ps)  Global route
   =========================================  ========  ========  =================================
   Density 0.62, header pins along the edge   +7.1      0         not run
   Density 0.50, header pins along the edge   +19.2     0         8%, 159% peak
   Density 0.50, header pins at the column    +13.8     0         7%, 155% peak, 296 edges short
   Density 0.40, header pins at the column    +14.0     0         10%, 140% peak, 9 edges short
   =========================================  ========  ========  =================================

The last row is the flow's setting. The placed partition has 21,730 cells
(7.3% SLVT) and 2,950 taps, 53.7% utilization, and four chains of 1,302
or 1,303 flops. The worst endpoints are the verdict lane's outputs:

.. code-block:: text

   Endpoint                 Required  Actual  Slack
   vdt_key[316] (output)    120.00    106.04  13.96 (MET)

Each such path runs from the output register's QN through an inverter and
the port buffer. The worst path between registers is the first checksum
compression, from ``u_aligner.ihl_above_r2[13]`` through an OR2 and six
full adders to ``u_checks.rows_r3[2][14]``, with 27.4 ps to spare.

5. Not checked
==============

Slack is before the clock tree and with placement parasitics only. Hold is
not timed, and the global route is not a detailed route.
