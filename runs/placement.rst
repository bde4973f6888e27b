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

Placement gate at one unconstrained endpoint
--------------------------------------------

The global placement hook is the flow's gate on the constraints. It read the timer's report of
unconstrained endpoints with the expression ``There are (\d+) unconstrained endpoints`` and went on
when that did not match. The timer words the warning by count, ``Warning: There is 1 unconstrained
endpoint.`` for one, so a netlist with exactly one passed the gate while the hook printed ``no
unconstrained endpoint``. The gate had been seen to fail only on an SDC without cfg_clk, with
hundreds of endpoints. A missing input delay passed as well, whatever the count, because the timer
counts endpoints, and a register that an unconstrained input reaches is still timed from its other
inputs.

The hook now runs the timer's checks for unconstrained endpoints and for ports without an input or
output delay, reads every line of the report in either wording, and stops with FLW-0911 on any
port or endpoint that it lists and on any line that it cannot read. The two reset pins are the only
exception, because their paths are bounded by ``set_max_delay`` from the pin instead of a delay.
The views' read-back of the parasitics reads the count-worded ``Found N unannotated drivers`` in
both wordings too. It had failed safe, since a report that it could not read was already a
failure.

The hook was run on the placed database of release 1.0 (``3_3_place_gp.odb`` of the flow on this
commit) with the functional SDC changed by one port. The functional SDCs of releases 1.5, 1.6 and
1.7, read on the same database, pass it, and the flow with the unchanged SDC reaches global placement with ``global_place: no
unconstrained endpoint, and every port but the resets has its delays``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - SDC
     - Hook before
     - Hook after
   * - unchanged
     - goes on
     - goes on
   * - req_ready without its output delays (timer: 1 unconstrained endpoint)
     - goes on, ``no unconstrained endpoint``
     - stops, ``FLW-0911 2 unconstrained timing endpoints or ports``: req_ready as an output
       without a delay and as an endpoint
   * - res_ready without its input delays (timer: no unconstrained endpoint)
     - goes on, ``no unconstrained endpoint``
     - stops, ``FLW-0911 1 unconstrained timing endpoints or ports``: res_ready; ``make
       place-global`` with this SDC stops in 3_3_place_gp

The mend changes no netlist, constraint or layout. The whole sign-off run on the mended commit is
recorded in the run record Sign-off.
