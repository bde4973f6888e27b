Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed. The table gives the bad
input and what the check printed. The sign-off command's own checks are not listed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input
     - Output
   * - Floorplan check
     - placed DEF with bank 0's data-low SRAM turned from FN to N; tex_clk moved to the west edge;
       one SI connection removed
     - ``FAIL north pair 0 orientation``, ``FAIL clock and reset pins``, ``FAIL scan chain 1`` and
       ``FAIL scan coverage``, exit 1
   * - Flow stops in the placement hooks
     - SDC naming a missing port; SDC without cfg_clk; an SRAM moved onto its neighbour; a cell's
       VDD pin disconnected
     - ``FLW-0910`` (constraints match nothing), ``FLW-0911`` (unconstrained endpoints),
       ``FLW-0913`` (macro faults), ``FLW-0912`` (supply pins without a net)
   * - Rules report
     - final DEF with a cell against a padded scan flop; an M7 wire on a reserved track (signal and
       VDD); 10 um of M3 on a clock trunk
     - ``FAIL padding: 1 violations``, ``FAIL reserved M7: 1 violations``,
       ``FAIL clock layers: 1 violations``, exit 1
   * - Insertion delay
     - final layout with the limit set to 100 ps; a DEF without its SPEF
     - ``FAIL insertion delay of tex_clk is 295.2 ps, above 100 ps``; stops at read_spef
   * - Vt share
     - netlist with every INVx1 renamed to its SLVT twin
     - ``FAIL, SLVT is 38.0% of cells, above 25%``, exit 1
   * - Equivalence script
     - netlist with one INVx1 swapped for a buffer; a netlist older than the RTL
     - not equivalent, ``FAIL``, exit 1
   * - Scan shift simulation
     - chain description with positions 700 and 701 of chain 3 swapped
     - 150 mismatches, exit 1
   * - Four-state reset check
     - RTL copy whose skid-buffer count has no reset; simulator told to start at 0
     - req_ready unknown from 263.297 ns; ``0 of 5 control outputs unknown`` at the start
   * - Hand-off view checks
     - LEF written with the default bloat; truncated Liberty and SPEF; a SPEF missing one net; a
       netlist without the SRAMs
     - reserved-track obstruction failure, syntax errors, ``1 loaded drivers unannotated``,
       ``found 0 of 12 SRAM macros``
   * - Front-end model check
     - one seam-table entry or one seed-table entry perturbed
     - fails, exit 1
   * - Output-path model check
     - ties rounded away from zero
     - ``FAIL: 5496 of 280793``, exit 1
   * - Unit testbenches (front end, output datapath, control, cache)
     - corrupted expected vectors; changed copies of the RTL
     - ``FAIL``, exit 1
   * - Top-level testbench
     - copies of the RTL with planted faults (descriptor commit without draining, tag without
       block bit 0, half-set invalidation, ports not closed in reset, and others)
     - data, fill-address and reset-port errors, ``BENCH FAIL``
   * - Protocol models
     - seven mutants of the models, each removing one rule of the specification
     - each model run fails with the violated property
   * - Feed-point comparison in ``make signoff``
     - the final DEF of the sign-off run of commit c89f27e with the first VDD strap moved from 3.2 to
       3.6 um (``POWER_STRAP_FIRST="--first VDD 3.6 --first VSS 9.6"``)
     - ``power-sources: FAIL the feed points regenerated from 6_final.def differ from
       signoff/cube_gather.power.toml``, exit 2; with the committed offsets it prints
       ``matches the final layout``
   * - Support scripts (feed points, file list, port removal)
     - a DEF without a grid; an empty file list; a port that does not exist
     - exit 1 with the reason

The block is one flat level, so there is no timing across a hierarchy to run.
