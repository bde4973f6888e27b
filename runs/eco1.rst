Release 1.1 ECO
===============

Release 1.1 changes one result: with compare on, the synthesized position of a corner quad returns
the fraction of the three fetched texels whose compare holds, where release 1.0 returns the compare
of the averaged texel (specification, Depth compare at a corner). The change is made as an ECO on
the routed database of release 1.0. ``eco/eco1.patch`` holds the RTL, model and testbench changes,
``make eco-layout`` applies it to a copy and runs the stages of ``flow/eco/``, and
``signoff/cube_gather_eco1.toml`` signs the result off with a ``[frozen]`` table.

Cycle 20 before the change
--------------------------

``make cycle20-paths`` on sign-off run 4 (release 1.0, commit 40cb7f0) gives the worst setup path
into the result registers at SS. It starts at the UNORM round-up bit, runs through the 23-bit
rounding increment, the FP32 average select and the compare, and has +50.2 ps against the whole
block's +26.8 ps::

    startpoint u_output_path.g_texel[0].u_output_stage.round_up_q   clock pin 276.2 ps
      QN                                                   350.4
      rounding increment (OR3, OR5, OR3, OR4, OR3)         553.2
      average select and key compare                       ...
    endpoint   u_output_path.g_texel[0].u_output_stage.result[23]/D 1084.0, required 1134.2
    slack                                                  +50.2 ps

A count of three compares and a wider select behind that chain would have used most of the 50 ps.
The patch therefore compares each texel before its rounding increment, from the value register and
the round-up bit (specification, Depth compare at a corner, and review row DR-22), so the increment
leaves the compare path. The fraction then costs one symmetric function of three compares and one
more input at the result select. No register or stage is added.

What the ECO changes
--------------------

The synthesized netlist of the patched copy (same synthesis script and settings) was compared with
release 1.0's register by register by the equivalence checker, in the changed-register step that
``tools/`` holds. 80 registers have a new next state: 19 result bits in each of the four gather
positions (bits 23 to 29 and the twelve fraction bits that are 1 in 0x2AAAAB) and the four average
flags. The other 13 result bits of each position keep their old function. Their fan-in cones in the patched netlist hold 1,598 cells, from
234 leaf registers and no port. In the start layout the old cones of those registers hold 1,439 cells.

ECO run 1: cones at their mean places
-------------------------------------

The first run put each new cell at the mean of the cells that it connects to and legalized it with
every start cell held (mean move 4.5 um, largest 18.3 um). Before any repair the worst new path read
-546.3 ps at SS on global routes: the copied cone has synthesis's drive strengths, and value_q[31]
drove 35 loads with a slew of 423 ps. A repair on placement estimates, with every start cell and
untouched net kept from it, brought it to -86.1 ps, and a second repair on global routes to +18.5 ps.
That repair had also used the platform's ``*xp*`` cells, which the release keeps out, because the
script had not set the flow's dont-use list.

The cones sat in the east strip between x 200 and 210 um and y 60 and 80 um, and the incremental
global route left 398 gcell edges over their adjusted capacity by 425 tracks. The router went from
4,361 violations to 722 in 16 iterations, all in that box, and the antenna rounds that followed rose
again from 588 to 1,015. The run was stopped there.

ECO run 2: spread, then held
----------------------------

Two causes were fixed together. The new cells are now spread from their mean places by an
incremental global placement at the release's density of 0.55, routability-driven, with every start
cell locked, and every repair runs under the flow's dont-use list. Global routing then left an
overflow of 1 after the first repair and none after the second, and the router reached 0 violations
in four iterations, with no antenna violation. The frozen check failed on four start cells that the
repairs' legalization had moved by 0.05 to 0.22 um (``_052792_``, ``_061666_``, ``_062104_``,
``_062105_``). The start cells are now held locked from the edit to the end of the repairs.

ECO run 3
---------

With that change the frozen check passes, and the same stages give the same layout again from the
same start (1,700 added, 1,079 removed, 2,140 nets routed by the stages). The whole ECO, from the
copy and its synthesis to the GDS, takes about two minutes on six threads.

.. image:: eco1.png
   :alt: layout of release 1.1 with the cells added by the ECO and the changed registers marked

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Standard cells in the final netlist
     - 56,960
     - 57,581
   * - Standard-cell area (um2)
     - 8,976.9
     - 9,041.3
   * - SLVT share
     - 10.1%
     - 11.5%
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 1,700, 1,079, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 3,241
   * - Worst setup into cycle 20 at SS
     - +50.2 ps
     - +72.5 ps
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Rules report
     - clean
     - clean (30,395 padded cells, 14,492 M7 shapes, 296 trunk nets)
   * - tex_clk insertion delay at SS
     - 303.2 ps
     - 303.2 ps

The frozen check names 3,241 rerouted nets where the stages routed 2,140 again. The difference are
nets whose wires the router moved aside around the new ones, which the frozen table does not hold.
Ports, pins, pin order, outline, clock tree, the place of every start cell and the M8, M9, V7 and V8
layers are unchanged. The 1,079 removed cells are listed, with their reason, in
``signoff/cube_gather_eco1.removed.toml``, which the ECO writes and ``make eco-removed-check``
compares.

After the change the worst cycle-20 path starts at value_q[31] of position 1 and ends at result[27]
with +72.5 ps, 22.3 ps better than before, read by ``make cycle20-paths`` on the sign-off run of
ECO run 3.

Sign-off
--------

In sign-off run 6 (commit 87640b1, ``runs/signoff.rst``) the ECO was built again from a clean
checkout after release 1.0 and gave the same layout. Its configuration gave
``SIGNOFF PASS cube_gather_eco1: 29 passed`` (antenna, rebuilt, levels, faults and record not
applicable), with equivalence of the final netlist to the patched synthesis and RTL, the frozen
check and the size goals among them, and every project check of its layout passed: removed-cell
list, rules report, insertion delay, Vt share, scan shift through all nine chains, reset after a
scan shift, four-state reset check on the patched RTL, synthesized and final netlists, feed points
and the read-back of its hand-off views.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Release 1.0
     - Release 1.1
   * - Setup, functional, SS
     - +26.8 (corner average)
     - +26.8 (same path)
   * - Hold, functional, FF
     - +6.5 (input req_data[101])
     - +6.7 (scan hop in the slot pipeline)
   * - Setup, shift, SS
     - +733.9
     - +733.9
   * - Hold, shift, FF
     - +6.5
     - +6.7

The release bars of the ECO's configuration (``--release`` on the same build) then gave
``SIGNOFF PASS cube_gather_eco1: 30 passed``, the record check among them.

What was not run or not checked: the patched testbench is the release 1.0
bench with directed phases added. Its mutants were drawn by the sign-off command with its default
seed; three other seeds, tried as a probe, left 5, 5 and 0 survivors, all in release 1.0 logic and
not yet aimed at by a test. The unit testbench of the output datapath was not run on the patched model.
The ECO repairs only the new logic: the about 2,700 hold buffers of release 1.0 stay as they are.

