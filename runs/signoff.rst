Sign-off
========

Three whole runs of ``make signoff`` were made on clean checkouts, each rebuilding from the RTL to
GDS on 6 threads and then running the sign-off command and the project's own checks.

First whole run (commit 69fce47)
--------------------------------

Every check of the command passed on its own terms except one, and the rest of the failures were
rows of the pending list under which nothing failed any more::

    FAIL  electrical   12 of 13 items passed, 342 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
    ...
    SIGNOFF FAIL cube_gather (not signed off): 22 passed; failed: gatesim, rtl, drc, lvs, slack,
    electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Port buffering in global placement had left cfg_rst_n without a buffer in this run, although it
had buffered it in route run R12. The pending list was cleared, and a hook now buffers every data
input that reaches a cell other than a buffer. All of the project's own checks passed.

Second whole run (commit 7ea13ef)
---------------------------------

The hook had added the buffer at detailed placement, but setup repair after the clock tree removed
it again (``RSZ-0059 Removed 544 buffers``), and electrical failed on the same port. Every other
check passed, and the record was written::

    SIGNOFF FAIL cube_gather (not signed off): 27 passed; failed: electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The added buffers are now kept from repair (dont_touch), and the final netlist of the next build
drives cfg_rst_n through port_buffer5578.

Third whole run (commit c89f27e)
--------------------------------

Every check passed::

    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        42 of 42 items passed, 326 s
    PASS  drc          3 of 3 items passed, 1271 s
    PASS  mutants      2 of 2 items passed, 1374 s
    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

``make signoff`` exited 0, so the project's own checks passed too::

    check_floorplan: 48 passed, 0 failed, 0 skipped
    check_rules: 0 violations in .../6_final.def
    clock_insertion: PASS insertion delay of tex_clk is 304.6 ps, at most 350 ps
    cell_count: SLVT share 8.8% is within 25%
    scan_shift: PASS, 26633 outputs and 1247302 flop states checked over 4209 cycles
    reset_xcheck: PASS, no unknown control output in 794 tex_clk cycles after reset

This run was made with ``--record``, and its figures are the record in this folder. The latest
tex_clk sink is now an SRAM clock pin (304.6 ps), 18 ps later than in route run R12.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - setup_slack_func_SS_ns
     - 0.02276
     - 0.03474
   * - hold_slack_ns
     - 0.005574
     - 0.004575
   * - clock_latency_ns
     - 0.2519
     - 0.2606
   * - clock_skew_ns
     - 0.02899
     - 0.03326
   * - port_skew_ns
     - 0.01177
     - 0.01481
   * - clock_slew_ps
     - 28.71
     - 29.08
   * - ir_drop_pct
     - 1.311
     - 1.421
   * - power_mw
     - 65.25
     - 64.83
   * - placed_cells
     - 59,894
     - 59,606
   * - cell_area_um2
     - 9176
     - 9148
   * - utilisation_pct
     - 54.51
     - 54.42
   * - wire_length_um
     - 4.878e+05
     - 4.882e+05
   * - vias
     - 644,957
     - 642,406
   * - router_violations
     - 0
     - 0
   * - drc_violations
     - 0
     - 0
   * - mutants_percent
     - 93.33
     - 93.33
   * - control_mutants_percent
     - 90
     - 90
   * - lines_percent
     - 99.74
     - 99.74
   * - branches_percent
     - 99.54
     - 99.54

Not applicable or not judged
----------------------------

frozen, rebuilt, levels and faults have nothing to judge in this configuration (no ECO, no
committed views compared, one flat level, no planted faults). ASAP7 has no antenna rules. The
kit has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and the SRAMs are
black boxes taken as their LEF pins. Paths through the SRAMs rest on typical-only views and are
estimates. The crossings check only shifts scan chains in the shift mode. Equivalence holds
scan_en at 0.
