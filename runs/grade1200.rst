Release 1.5, the 1.2 GHz grade
==============================

Release 1.5 builds release 1.4's function again from its RTL with ``tex_clk`` at 833 ps, in the
outline and with the pins of release 1.0. ``make grade-source`` copies the project to
``build/grade1200/src/`` and applies ``eco/eco1.patch``, ``eco/eco4.patch`` and
``eco/grade1200.patch``. The copy builds in its own build folder with the grade's constraints
(``constraints/cube_gather_1200_*.sdc``) and flow settings (``flow/grade/config.mk``), and
``signoff/cube_gather_1200.toml`` signs it off. The grade's patch changes the design description
(clock and the testbench's ``period_ns``), the register-port model and the documents. The RTL is
release 1.4's.

Figures marked "flow" come from the flow's own extraction read in OpenROAD
(``scripts/timing_triage.tcl``), the others from the sign-off command.

Diagnosis
---------

Release 1.4 meets 937 ps with +26.8 ps, so 833 ps would leave about -77 ps with no change. The grade
was synthesized at 833 ps (50,784 cells, 7,513.5 um2 of standard cells, 16.2% SLVT; synthesis's own
estimate missed the clock by 26 ps, on the reset synchronizer's paths to the four ready and valid
outputs) and placed on the floorplan of release 1.0 with scan flops, clock gates, the derate and the
uncertainty. Timed at SS with ideal clocks and wires from placement, before the clock tree and its
repair (run G2, ``3_5_place_dp``):

.. code-block:: text

   Unit                             < -100  -100..-50  -50..-25  -25..-10  -10..0   Worst      TNS
   u_cache.u_result_buffer               0          0         1         0       0   -48.5    -48.5
   u_output_path.u_corner_average        0          0        16        21      25   -40.8  -1021.6
   u_front_end.u_projection              0          0         2         2       5   -31.1   -132.9
   u_cache.u_fill_ports                  0          0         1         0       0   -28.3    -28.3

73 endpoints failed, with a total of -1,231.3 ps. The worst path of each unit:

- Result buffer, -48.5 ps: ``res_ready`` to the entry counter ``count_q[13]``, 8 stages, 297 ps
  after the 470 ps budget (BUFx6f, OR2x6, INVx1, AND2x2, three inverters, AO32x1, mostly SLVT).
- Corner average, -40.8 ps: ``channel_sum_q[30]`` to ``average_unorm[29]``, 22 stages (2 RVT, 16
  LVT, 4 SLVT), 738 ps of logic, a chain of full adders and majority gates that forms the UNORM
  average of the three texels.
- Reciprocal, -31.1 ps: ``fraction_q3[1]`` to ``estimate_q4[12]``, 24 stages, 764 ps, the first
  Newton step's multiply.
- Fill ports, -28.3 ps: ``fill_data_valid`` to ``awaiting_q[3]``, 9 stages, 276 ps after the 515 ps
  budget.

Every interface, worst path at placement: request in +10.5, request out +94.8, result in -48.5,
result out +84.0, fill address in -6.2, fill address out +56.8, fill data in -28.3, fill data out
+7.3, register in +2,844.1, register out +2,770.2 ps. Ideal clocks hide the clock gates' lead, so
the paths from the inputs into the gates of the skid buffer, the result buffer and the fill
registers show only after the tree.

The plan that followed from this: run the flow through with its settings unchanged, and move logic
only for a path that timing repair after the tree would leave failing. Moving the corner average's
or the reciprocal's work between their cycles is an architecture change that needs its own review,
and the latency bound leaves no cycle to add. The corner average had the most endpoints and the
deepest logic, so it would have been the first to change.

Grade run G1
------------

The unchanged flow routed the grade with the pins placed by the flow's own pin placer. After the
tree and repair at global route the flow read +1.4 ps, and after routing +12.2 ps. The sign-off
command's timing groups on it:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  frozen       2 of 4 items passed
           fail pins: 543 changes: cfg_rst_n (was M5 109.392 0.0 109.416 0.084, is M5 109.008 ...
           fail pin_order: 512 changes: ...
   figures: period_ns=0.833 setup_slack_ns=0.015546 hold_slack_ns=0.007538

Setup was +15.5 ps at SS, on ``fill_data_valid`` into the fill data register's clock gate (the
gate's clock 150 ps ahead of the mean arrival, 67.9 ps of setup), and hold +7.5 ps at FF on a scan
hop. 58,850 cells, 18.2% SLVT, insertion delay 305.8 ps. The pins were not where release 1.0 has
them, so the grade would not fit its place in the cluster.

Fix: ``flow/grade/pin_places.py`` writes every signal pin of release 1.0's final layout as a
``place_pin`` command (``flow/grade/pins.tcl``, generated and committed), and the grade's flow runs
it just before the pin placement step, which then finds no pin to place. The first global placement
still runs with the pin groups, since scan stitching orders the flops by place.

Grade run G2
------------

With release 1.0's pins, the flow read +11.1 ps at global route and +19.6 ps after routing. Then
the spare stage of release 1.3 ran on the grade's layout (below). The whole sign-off command on
the result, ``make grade-judge THREADS=4``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=73.275 period_ns=0.833 setup_slack_ns=0.01828 hold_slack_ns=0.009025
   SIGNOFF FAIL cube_gather_1200 (not signed off): 29 passed; failed: record
   grade-checks: every project check of the grade's layout passed

The record check failed only because ``runs/signoff.csv`` had no row of the grade yet; the whole
sign-off run with ``--record`` writes them. Every project check passed: spare check, floorplan and
scan (48 items), rules report (0 violations, 316 clock nets above the leaves, 15,101 M7 shapes,
30,801 padded cells), insertion delay 296.9 ps, SLVT 16.0%, scan shift through all nine chains,
reset after a scan shift, the four-state reset check on the RTL and both netlists, feed points,
view read-back and the comparison of the hand-off constraints.

Setup at SS is +18.3 ps, on ``fill_addr_ready`` into the fill port's ``awaiting_q[0]``. The inputs
into the clock gates, by the flow's extraction:

.. code-block:: text

   Input            Gate                          Budget  Gate lead  Setup   Logic   Slack
   req_valid        front end stage 1             375     161.2      74.8    147.9   +46.1
   res_ready        result buffer entry 4         470     133.7      63.4    120.1   +17.8
   fill_addr_ready  fill address register         515     111.0      68.1     80.9   +30.1
   fill_data_valid  fill data register            515     136.0      66.0     60.6   +27.4

``make grade-paths`` times the layout with spares in four sessions (functional and scan shift,
setup at SS and hold at FF) from the flow's extraction and lists every unit's worst path. Worst by
unit, functional mode:

.. code-block:: text

   Setup at SS                          Hold at FF
   u_cache.u_result_buffer      +17.8   u_output_path.u_corner_average  +9.1
   u_cache.u_fill_ports         +18.2   u_front_end                     +9.4
   u_output_path.u_corner_average +20.7 u_cache.u_texel_output          +9.5
   u_front_end.u_projection     +23.7   u_cache.g_bank[3]               +9.5
   u_front_end (descriptor read) +24.5  u_cache.g_bank[1]               +9.6
   u_output_path.g_texel[0]     +29.0   u_front_end.u_projection        +9.8
   u_cache.u_fill_list          +30.2   u_cache.u_slot_pipe            +10.0
   u_cache.u_parked_queue       +42.3   u_cache.u_fill_ports           +10.5

Worst hold by interface at FF: request in +19.1, result in +28.1, fill address in +20.0, fill data
in +10.5, register in +12.5 ps, and every output over +50 ps. In scan shift the worst setup is
+648.4 ps and the worst hold +13.6 ps by the flow's extraction (sign-off: +610.0 and +9.0 ps).

Repair took the corner average, reciprocal and port paths with lower threshold voltage and larger
drive: the SLVT share went from 6.0% in release 1.4 to 16.0%, and the standard cells from 56,958
to 59,489 (996 of them spares). No path asked for logic to move between registers, so the grade's
patch holds no RTL change, and the specification's pipeline table is unchanged.

Spares
~~~~~~

The spare stage's plan takes the grade's own slack and routing. Its first plan kept the cells under
36 ps of setup slack clear (1,586 cells), the figure of release 1.3. The grade's worst by the
stage's extraction was +18.1 ps, so the figure became 33 ps, 15 ps above it, as in release 1.3
(1,091 cells). The busiest tenth of the routing tiles lie above a track use of 0.22 (release 1.2:
0.23). 83 groups, 996 cells with the ties; the worst setup slack moved from +18.1 to +18.9 ps and
hold stayed at +9.1 ps (spare check, 12 items).

Protocol models
---------------

The grade's register-port model takes 5 to 7 ``tex_clk`` edges a ``cfg_clk`` period and a
``tex_rst_n`` of 18 cycles (design review, rows DR-31 and DR-34). ``make model`` in the grade's copy
passed both models (register port 7,284,294 states in 214 s, cache pipeline 1,500,686 states in
187 s, on a machine shared with a whole sign-off run, against the limit of 300 s), and ``make
model-mutants`` saw all five mutants fail their models. As committed before this release, that
target stopped with a shell syntax error: the shell split its edits at a semicolon and choked on
parentheses, and an ampersand in one edit's replacement put back the matched text. The list is
quoted for the shell now, and a mutant that fails by a cover that is not hit prints that line.

Release 1.4 against the grade
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4, 937 ps
     - Grade run G2, 833 ps
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +734.0 ps
     - +18.3 / +610.0 ps
   * - TNS at SS, functional / scan shift
     - 0 / 0
     - 0 / 0
   * - Worst hold at FF, functional / scan shift
     - +6.6 / +6.6 ps
     - +9.0 / +9.0 ps
   * - tex_clk insertion delay at SS, latest sink (own script)
     - 303.1 ps
     - 296.9 ps
   * - Skew at the port registers against the mean arrival
     - 15.2 ps
     - 13.1 ps
   * - SLVT share (own script)
     - 6.0%
     - 16.0%
   * - Standard cells, cell area (spares included)
     - 56,958, 9,028.0 um2
     - 59,489, 9,240.6 um2
   * - Utilization
     - 54.0%
     - 54.7%
   * - Workload power at TT (SRAMs an estimate)
     - 64.81 mW
     - 73.27 mW
   * - Static IR drop, worst rail
     - 1.28%
     - 1.43%
   * - Global route overflow, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0

Release 1.4's figures come from sign-off run 9, the grade's from run G2 on the working build.

Sign-off
--------

Sign-off run 10 (``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of ccf7cae)
built the grade after releases 1.0 to 1.4 and judged it beside them: ``SIGNOFF PASS
cube_gather_1200: 29 passed`` and every project check passed. Its final DEF and synthesized netlist
equal those of run G2 byte for byte. ``signoff run signoff/cube_gather_1200.toml --release`` on that
build gave ``SIGNOFF PASS cube_gather_1200: 30 passed``, with the record check at 17 of 17 figures
(run record Sign-off, tenth run). The picture ``grade1200.png`` is of run G2's layout.

Not run or left open
--------------------

- The rtl check proves all but 69 of 34,770 compare points of the reciprocal and projection, which
  rest on 20,000 random cycles, as the check's note says.

- The control unit testbench, which runs ``tex_clk`` at 937 ps, was not run at 833 ps.
- The register-port model was run at 5, 6 or 7 edges only with the grade's 18-cycle reset; the
  reset thresholds were found at 6, at 7 and at 6 or 7 edges.
- The mutants that survive are those of release 1.0 (13, 27 and 92), with the proofs and arguments
  of the run record Surviving mutants; the grade's RTL is release 1.4's.
- The 1.067 GHz design holds ``fill_addr_ready`` to 470 ps and would miss 515 ps by about 2.3 ps
  (design review, row DR-36). Releases 1.0 to 1.4 are not changed.
