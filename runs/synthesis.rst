Synthesis 1: size, depth and the first timing estimate
======================================================

The first full-size synthesis took the RTL with PARKED_DEPTH at 8, the slow-corner Liberty of the
RVT, LVT and SLVT cells, and the functional constraints (``make synth``, 25 s on 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 55,136
   * - Instances with the 12 macros
     - 55,148
   * - Registers
     - 12,629, of which 4 are reset synchronizer flops
   * - Clock gates
     - 123
   * - Standard-cell area
     - 8,357 um2
   * - Vt mix
     - RVT 79.2%, LVT 10.3%, SLVT 10.5%

The estimate missed the clock by 250 ps on one path, the corner average's first FP32 addition::

    Path from u_cache.u_texel_output.tx_synth[1]$_DFF_P_/QN to
    u_output_path.u_corner_average.partial_q[30]$_DFF_P_/D: starts at 33.705, arrives at 1117.692,
    is needed at 895.306, slack -222.386

Once one path misses by that much, synthesis relaxes the clock for the whole netlist, so every other
unit was built to about 1,160 ps and looked late as well. A probe run with the corner average cut
from timing (a scratch constraint, not the project's) met the clock with 1 ps to spare, which put
the cause in the corner average alone. The record RTL timing at placement follows it up.

Size and PARKED_DEPTH
---------------------

The plan expected about 50,000 placed instances. Probe runs at three depths:

.. list-table::
   :header-rows: 1

   * - PARKED_DEPTH
     - Cells
     - Registers
     - Standard-cell area (um2)
   * - 4
     - 45,371
     - 10,487
     - 6,846
   * - 8
     - 57,791
     - 12,688
     - 8,680
   * - 16
     - 81,366
     - 17,107
     - 12,274

Each entry costs about 3,000 cells and 450 um2, in the result buffer (PARKED_DEPTH plus 11 entries
of 139 bits), the parked queue and the outstanding-fill list (4 x PARKED_DEPTH entries). Scan,
timing repair, the clock tree and hold buffers add several thousand cells by the final layout, so
the depth was set to 4, the least the specification accepts. The design is still above 50,000 at
that depth: the RTL of e24d21e synthesizes to 49,029 cells (11,261 registers), and the routed
layout of R12 holds 60,068 standard cells, of which 5,890 are hold buffers, most on scan shift hops.
The excess comes from the storage that the function needs (about 11,000 flops against the plan's
6,700) and from hold repair, not from padding.

Synthesis margin
----------------

With the clock in reach, synthesis spends every spare picosecond on area, and placement then moves
each path by -20 to +30 ps against the estimate. Synthesis therefore aims at 94% of the period
(``tools/synth.tcl``). On the same RTL that moved the estimate from 2 to 26 ps to spare for 4 um2
of area, and SLVT from 11.0% to 11.4% of the cells.
