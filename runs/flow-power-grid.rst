..
   ==========================================================================
   flow-power-grid.rst : partition power grid, M4 straps and SRAM straps
   ==========================================================================

====================================
Run record: partition power grid
====================================

1. What was run
===============

The partition's grid was built on the first floorplan (a port-accurate
scratch netlist of the partition, before the RTL was complete) with M1 and
M2 rails, M4 straps, M5 straps as the supply pins, and a macro grid over
the four SRAMs. Each attempt ran the power grid stage alone.

2. Cause and fix
================

M4 straps of 0.12 um, with or without snapping to tracks, stopped the grid
generator: it could not connect the M2 rails within about 0.55 um of each
M4 strap, across the whole width. The tool's messages are kept with the
tools (power_grid.txt among their log excerpts).

The M2 rails beside each wide M4 strap could not take their via stacks up
to M5, because M4 wider than 25 nm needs 72 nm of spacing and the stacks'
M4 pads sit off the M4 tracks. The technology allows M4 widths of 0.024,
0.12, 0.216 um and so on only. The straps are now 0.024 um wide, on track,
one of each net every 10.8 um; the grid closes with them.

A macro grid with M5 straps of its own over each SRAM cut the main M5
straps away over the macro, so each SRAM's supply pins and straps became
an island, cut off from the rest of VDD and VSS. No layer above M5 exists
in the partition to join such straps. The SRAM grid now only joins the M5
straps to the SRAM's M4 stripes, and the extra straps over each SRAM are a
second set of core straps, halfway between the main ones and limited by
count to the SRAM's width. They run the full height and meet the rails
above and below the band.

3. Results
==========

The table below compares the attempts.

.. table:: Grid attempts

   ===============================================  ===================================
   Grid                                             Result
   ===============================================  ===================================
   M4 0.12 um, M5 5.4 um pitch, SRAM macro straps   stopped, rails unconnected
   M4 0.024 um, SRAM macro straps                   built, SRAMs cut off
   M4 0.024 um, extra core straps over the SRAMs    built, VDD and VSS connected
   ===============================================  ===================================

4. Not checked
==============

The static drop with these straps is not computed here; sign-off's IR
check judges it on the routed layout. The M4 straps at minimum width add
little to the grid's conductance and serve mainly to tie neighbouring M5
straps together.
