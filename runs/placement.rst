Placement: floorplan and first placements
=========================================

The floorplan is sized from the netlist at 52% starting utilization on a 1.6:1 die, with plain
flops counted at the size of their scan twins. On the first netlist (synthesis 1) that gave a die of
235.0 x 146.9 um against the plan's 198 x 124 um core, because the cells came out 66% larger than
the plan assumed (9,636 um2 with scan flops against 5,800). The band between the macro rows grew
from about 40 to 58.6 um.

Stub runs
---------

Runs on a stub netlist (38,459 instances, the 12 SRAMs under their real names) found four faults
of the scripts before the real netlist existed:

- S1: a macro origin rounded to the 0.432 um grid could start inside its neighbour (MPL-0041). The
  left macro of each pair is now rounded up.
- S2: the grid generator dropped every M7 strap near the obstructions of the reserved tracks. The
  obstructions are now added after the grid.
- S3: the band's 60% partial blockage made the legalizer count the taps under it as outside the
  rows (DPL-0033). The blockage now steers global placement only and is removed before
  legalization.
- S4: fences for the front end and output stage stopped global placement (GPL-0301), because the
  flat netlist keeps module names only on registers. Fences were dropped, and the pin positions and
  the floorplan check hold the strips.

Real netlist
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Overflow
   * - R4
     - reference, no scan
     - -99.5
     - -13,179
     - 1 edge (M6)
   * - D65, D45
     - placement density 0.65 and 0.45
     - -97.3, -105.1
     - -15,638, -13,267
     -
   * - R6
     - scan swapped and stitched
     - -96.5
     - -19,828
     - 2 edges (M6)

Density moved WNS by less than 8 ps and left TNS no better, so it stays at 0.55. At R4, 300 ends
missed setup:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ends
     - Worst (ps)
   * - u_output_path.u_corner_average
     - 99
     - -99.5
   * - u_front_end.u_projection
     - 116
     - -65.8
   * - u_front_end.u_block_address
     - 28
     - -56.7
   * - u_front_end.u_projection.u_reciprocal
     - 42
     - -54.9

The worst path is the one that synthesis had reported, so the RTL limits timing and not the
floorplan. The overflow sat at the mouth of the channel beside bank 1's data-low SRAM, where
fill_data crosses the north row to the SRAM pins. The floorplan check passed 47 of 47 at R6, after
its chain tracer learnt to follow every two-pin cell (a CKINVDCx16 that repair had put on a chain
had stopped it), and the early sign-off run passed all five checks it makes.
