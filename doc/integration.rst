Integration notes
=================

The cube-map gather unit (``cube_gather``) is one flat hard block in ASAP7, 224.640 x 140.400 um,
with 12 SRAM macros inside. It is placed once per texture processor. Its ports and registers are
specified in the interface specification, and its floorplan, grid and clocking in the
specification. These notes give what you need to place it in the cluster.

Unless a figure names another run, it comes from run Sign-off 4 (commit 40cb7f0, the run records,
Sign-off), the whole sign-off run of the frozen RTL, or from ``make views`` on that run's final
layout. Figures will move slightly with the next run.

.. image:: ../runs/floorplan.png
   :alt: floorplan of Sign-off 4, macro rows north and south, pins on all four edges

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0 and changes one result. With compare on,
the synthesized position of a corner quad returns the fraction of the three fetched texels whose
compare holds (0, 1/3, 2/3 or 1 as FP32), where release 1.0 returns the compare of the averaged
texel (interface specification, Results). Nothing changes at the ports: the outline, the pins and
their order, the clock tree, the scan chains, the reset lengths, the budgets and the latency are
those of release 1.0, and the sign-off configuration of release 1.1 holds them with its frozen
table. No register tells the two releases apart, so software that needs the 1.1 result must know
which block it runs on. Take every view of release 1.1 from ``build/eco1/views/``: the netlists,
SPEFs, Liberty models and GDS differ from release 1.0's inside the block, and the LEF differs only
in its obstructions around the changed cells. The figures of these notes are release 1.0's unless a
figure names release 1.1.

Release 1.2
-----------

Release 1.2 recovers area and power on the routed layout of release 1.1. It removes 1,631 hold
buffers whose paths keep their hold guard without them and moves 8,291 cells to a higher threshold
voltage where their paths keep the setup floor. Its ports, results, outline, pins, clock tree, clock
gates, scan chains, SRAMs, budgets and latency are those of release 1.1, so what these notes say
about the ports and results of release 1.1 holds for it. Take its views from ``build/eco2/views/``
(``make recovery-views``). The timing and power figures below change:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +733.9 ps
     - +26.8 / +733.9 ps
   * - Worst hold at FF
     - +6.7 ps
     - +6.6 ps
   * - Setup endpoints within 50 ps at SS
     - 111
     - 362
   * - Standard cells, cell area
     - 57,581, 9,041.3 um2
     - 55,950, 8,919.0 um2
   * - SLVT share of cells
     - 11.5%
     - 6.1%
   * - Workload power at TT (57.0 mW on the SRAMs, an estimate)
     - 64.97 mW
     - 64.81 mW
   * - Static IR drop, VDD
     - 1.46%
     - 1.28%

The figures come from the sign-off run of release 1.2 (run record Release 1.2 recovery). The
latency and the tex_clk insertion delay (303.1 ps) are unchanged. More paths now lie within 50 ps
of the period, so a top that times the block flat sees less slack on paths that were far from
critical in release 1.1.

Release 1.3
-----------

Release 1.3 adds 1,008 spare cells to the routed layout of release 1.2, so that a later functional
change of a few tens of gates and a few flops can be made in metal alone. Nothing else changes: the
ports, results, outline, pins, clock tree, clock gates, scan chains, SRAMs and every cell of release
1.2 with its place are kept, so what these notes say about release 1.2 holds for it. Take its views
from ``build/eco3/views/`` (``make spare-views``), which hold the spare list
``cube_gather_spares.tsv`` beside the other views.

The spares stand in 84 groups. Each group holds two inverters (INVx1), NAND2x1, NOR2x1, AND2x2,
OR2x2, AO22x1, AO21x1, XOR2x2, BUFx2 and one scan flop (SDFHx1), all of the regular threshold
voltage, and one tie cell (TIELOx1) that holds every input of the group low. Their outputs are open.
The groups sit one in every tile of about 22 um under rows and two where the output datapath, the
cache control or the register port own most of the registers, and never within 5 um of an SRAM pin
edge. Half of the registers have a group within 9 um and 95% within 18 um.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +733.9 ps
     - +26.8 / +733.9 ps
   * - Worst hold at FF
     - +6.6 ps
     - +6.6 ps
   * - Standard cells, cell area
     - 55,950, 8,919.0 um2
     - 56,958, 9,028.0 um2
   * - Workload power at TT (57.0 mW on the SRAMs, an estimate)
     - 64.81 mW
     - 64.81 mW
   * - tex_clk insertion delay at SS
     - 303.1 ps
     - 303.1 ps

The figures come from sign-off run 8 (run record Release 1.3 spare cells).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Column of the spare list
     - Content
   * - ``name``, ``group``, ``cell``
     - instance, its group and its cell; the group's tie cell is ``<group>_tie``
   * - ``x_um``, ``y_um``, ``orientation``
     - lower-left corner of the cell in the block's coordinates, and its orientation
   * - ``inputs_tied_to``
     - the group's tie net, ``<group>_tie_low``, which every input of the spare is on
   * - ``clock``
     - for a spare flop, ``none, CLK tied low``
   * - ``tex_clk_leaf``, ``tex_clk_um``
     - the nearest leaf net of the free-running tex_clk tree, and the distance to its nearest
       register clock pin
   * - ``tex_clk_gated_leaf``, ``tex_clk_gated_um``
     - the same for the nearest leaf behind a clock gate
   * - ``cfg_clk_leaf``, ``cfg_clk_um``
     - the same for the cfg_clk tree

Using a spare
~~~~~~~~~~~~~

A change that uses spares is a script on the routed database of release 1.3, as the stage of
``flow/spare/`` is. The spares carry the database's do-not-touch flag so that no repair removes
them, so clear it first on each spare that the change takes. Then move each input that the function
needs from the tie net to its new net, and connect the output to its loads. Inputs that the function
does not use stay on the tie net, so that an AO22x1 serves as a two-input AND with its second pair
low. Unused spares and the tie cells stay as they are.

A spare flop needs a clock. Its clock pin is tied low in release 1.3, so the tree has no spare
sinks. The change moves the clock pin to a leaf net of the clock that the new register belongs to.
Almost every tex_clk register sits behind a clock gate, so the nearest gated leaf is within 1 um of
most spare flops (8.4 um at most), while the nearest free-running leaf is 18 um away at the median
and 86 um at most. A flop on a gated leaf is clocked only while that gate is open, so choose the
leaf of the pipeline group that the new register joins. Joined to its nearest gated leaf, a spare
flop changed the clock arrival of that leaf's registers by 0.42 ps at the median and 1.50 ps at
most, and its own arrival lay within 2.6 ps of the leaf's mean. Joined to the nearest free-running
leaf, it changed the leaf's arrivals by up to 11.3 ps and arrived up to 20.8 ps after the leaf's
mean (``make spare-clock-probe``, at SS with placement estimates, on the build of sign-off run 8). Leave its scan enable and scan input tied, and the new register stays out of the chains, or
break a hop of the nearest chain to take it in and write the chain list again.

The change's sign-off configuration then keeps ``base_layers`` in its ``[frozen]`` table, with the
spare flops that it joined to the tree named under ``except`` for the clock tree, since the
comparison counts every added sink. Route only the changed nets, with the incremental global route
ahead of the detailed route, as the stages of ``flow/eco/`` do.

Release 1.4
-----------

Release 1.4 makes texel format 3 read as BGRA8 (B in bits 7:0, G in 15:8, R in 23:16, A in 31:24,
UNORM) instead of R32F. It is a metal-only change on the routed layout of release 1.3: every cell
keeps its master and place, the fill included, and the change is built from seven spares and new
wires on M1 to M7. Ports, pins, outline, clock tree, scan chains, SRAMs and the power grid stay as
they are, so what these notes say about release 1.3 holds for it except for format 3. Write format
2 for R32F textures, which every release reads alike (interface specification, Format 3 before
release 1.4). Take its views from ``build/eco4/views/`` (``make metal-views``).

The change has two parts. The descriptor read no longer folds format 3 into format 2: 22 input
pins in the read's cone, the places where bit 5 of each descriptor's settings entered that fold,
are tied to constants (16 low to spare tie nets, 6 high to one spare inverter whose input stays on
its tie net). The output datapath's first stage then turns format 3 into RGBA8 with red and blue
exchanged, from five spare gates (NAND2, two AND2, NOR2, XOR2), and one spare AO22 takes over the
term that decides when the corner fraction replaces the compare. No spare flop is used.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +733.9 ps
     - +26.8 / +734.0 ps
   * - Worst hold at FF
     - +6.6 ps
     - +6.6 ps
   * - Standard cells, cell area
     - 56,958, 9,028.0 um2
     - 56,958, 9,028.0 um2
   * - Workload power at TT (57.0 mW on the SRAMs, an estimate)
     - 64.81 mW
     - 64.81 mW
   * - tex_clk insertion delay at SS
     - 303.1 ps
     - 303.1 ps

The figures come from sign-off runs 8 and 9 (run record Release 1.4 metal-only change). Release
1.4 is not signed off: one equivalence item of the sign-off command stays open, and the project's
own proof that the routed netlist equals the patched RTL's synthesized netlist stands in its place.

The spare list ``cube_gather_spares.tsv`` of release 1.4 has one more column, ``use``, which reads
``free`` or ``release 1.4:`` and the gate that the spare now is. A used spare's ``inputs_tied_to``
reads ``-`` unless its input stays on the tie net as a constant source.

Using a spare, from this change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/metal/change.tsv`` writes the change as a list of gates by function and the existing nets
that they join, named by register pins and by stepping from a register pin to an input of the cell
that drives it, never by generated net names or coordinates. ``flow/metal/resolve.py`` finds those
nets in the final netlist of release 1.3 and takes the free spare of each function that lies
nearest to the pins that its gate joins. The stage script clears the spare's do-not-touch flag,
moves its inputs off the tie net, connects its output, takes up the wires of every net whose pins
changed, so that no old wire still touches a pin that left it, and routes those nets again with the
incremental global route ahead of the detailed route. It adds, removes and moves no cell and does not
touch the fill, so the router reaches the spares' pins through the fill as in release 1.3.

What the change taught:

- A function that synthesis folded into a shared multiplexer can often be undone without gates.
  Holding an input at a constant inside one register's cone (the descriptor read here) needs only
  the tie nets of nearby groups, provided every gate that the constant reaches feeds that register
  alone, which the resolver checks.
- A tie net can serve as a constant source for design pins. Keep the number it takes beyond its own
  group small (12 here) and take constant-high from a spare inverter left on its tie net.
- Place the new logic at a stage with slack. The first stage of the output datapath had over
  540 ps of setup slack at SS, so two or three spare gates up to 14 um away cost nothing that
  mattered, and the hold buffers on that stage's inputs were kept in the path.
- A gate that drives a net shared by several registers (the AO22 here) is best given that whole net
  rather than one new gate per register, so that one spare does the work.
- The router took up no neighbouring wire: the 36 nets whose pins changed were the only ones routed
  again.

Release 1.5, the 1.2 GHz grade
------------------------------

Release 1.5 is the unit for the GPU whose cluster is locked to 7.2 Gb/s HBM3, with ``tex_clk`` at
1.2 GHz (833 ps at SS). It has release 1.4's function and the same behavior at every port in every
cycle, so a driver and the neighbors see no difference but the clock. It is a layout of its own,
built from the RTL at 833 ps (``make grade-signoff-layout``), and it takes the same place in the
cluster: the outline, the ports, every pin shape and the pin order equal release 1.0's final
layout, which its sign-off configuration checks. Take its views from ``build/grade1200/views/``
(``make grade-views``). They are the same set as the 1.067 GHz design's, with the spare list.

What differs from the 1.067 GHz views:

- Every cell and wire inside the outline. The scan chains keep their ports, nine chains and rules,
  but their flops and order are the grade's own (``cube_gather_scan_chains.tsv``), and so are its
  83 spare groups (``cube_gather_spares.tsv``). A later change to the grade starts from the
  grade's database and spare list, never from release 1.4's.
- The timing models and constraints are written at 833 ps, with the grade's constraint files. The
  port budgets are those of the 1.067 GHz design except ``fill_addr_ready``, which has 515 ps as
  the fill data does, because both cross the cluster on the L1's fill wire. The 1.067 GHz views
  still hold it to 470 ps (design review, row DR-36), so time that input with each grade's own
  views.
- The ``tex_clk`` insertion delay at SS is 296.9 ps at the latest sink (303.1 ps in release 1.4),
  and the port registers lie within 13.1 ps of the mean arrival. Balance the cluster's tree with the
  grade's Liberty models.
- ``cfg_clk`` stays at 5.0 ns, so a ``cfg_clk`` period holds 5, 6 or 7 ``tex_clk`` edges. The
  register port needs at least five.
- The minimum ``tex_rst_n`` pulse stays 20 ns and four ``cfg_clk`` periods. 20 ns is 24.0 periods
  of 833 ps, so hold it for 25 whole periods when you count it in ``tex_clk`` cycles. The 22
  periods that served at 937 ps are only 18.3 ns here.
- The workload draws 73.3 mW at TT (63.9 mW on the SRAMs, an estimate with 2.25 and 1.35 mW per data
  and tag SRAM), and the static drop from the assumed M8 feed points is 1.43% on VDD. The feed
  points are the same as the 1.067 GHz design's.
- The SLVT share is 16.0% of 59,489 cells, against 6.0% in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4, 937 ps
     - Release 1.5, 833 ps
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +734.0 ps
     - +18.3 / +610.0 ps
   * - Worst hold at FF
     - +6.6 ps
     - +9.0 ps
   * - Standard cells, cell area (spares included)
     - 56,958, 9,028.0 um2
     - 59,489, 9,240.6 um2
   * - Workload power at TT
     - 64.81 mW
     - 73.27 mW

The grade's figures come from grade run G2 (run record Release 1.5, the 1.2 GHz grade), release
1.4's from sign-off run 9.

Release 1.6, fill_addr_ready at 515 ps
--------------------------------------

From release 1.6 on, the cluster times ``fill_addr_ready`` at the fill input delay of 515 ps, as it
times the fill data, because both come from the L1 over the same wire across the cluster. Releases
1.0 to 1.4 hold that input to 470 ps in their views and sign-off, and release 1.4 misses 515 ps by
about 13 ps, so take release 1.6 wherever the L1 drives ``fill_addr_ready`` that late. The fill
address outputs keep 470 ps.

Release 1.6 has release 1.4's function and behavior at every port in every cycle, and its layout is
release 1.4's with five cells changed on the paths from ``fill_addr_ready`` (a lower threshold
voltage for all five, a larger size for two, which moved by one row and by one site). Ports, pin
shapes, pin order, outline, clock tree, scan chains, spares and power grid are release 1.4's. The
spare list is release 1.4's, with the same seven spares in use. Take its views from
``build/eco6/views/`` (``make ready-views``). Its functional constraints
(``constraints/cube_gather_eco6_func.sdc``) differ from release 1.4's in that one input delay.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4
     - Release 1.6
   * - ``fill_addr_ready`` setup slack at SS, at 470 / 515 ps
     - +32.8 / -12.2 ps
     - +80.9 / +35.9 ps
   * - ``fill_addr_ready`` hold slack at FF
     - +26.3 ps
     - +24.5 ps
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +734.0 ps
     - +26.8 / +734.0 ps
   * - Worst hold at FF
     - +6.6 ps
     - +6.6 ps

Release 1.4's figures come from sign-off run 10, release 1.6's from sign-off run 11 (run record
Release 1.6, fill_addr_ready at 515 ps). The slack at the other budget follows from the 45 ps
between the two budgets, since the input delay moves every path from the port alike.

Release 1.7, one 256x128 data SRAM per bank
--------------------------------------------

Release 1.7 has release 1.6's function and behavior at every port in every cycle, with
``fill_addr_ready`` timed at 515 ps, and takes the same place in the cluster: the outline, the
ports, every pin shape and the pin order equal release 1.0's final layout, which its sign-off
configuration checks. Inside, each bank holds one 256x128 data SRAM in place of two 256x64, so the
block holds 8 macros: 4 tag and 4 data. It is a layout of its own (``make
data128-signoff-layout``). Take its views from ``build/data128/views/`` (``make data128-views``),
the same set as release 1.6's with the spare list.

What you see change:

- The eight macros stand in one row along the north edge, between y 53.8 and 138.2 um and x 33.7
  and 190.4 um, in two groups with the fill channel (x 87.0 to 137.4 um) between them under the
  fill pins. Their pins and obstructions lie on M1 to M4, and their M4 supply pins are joined by
  the block's M5 straps.
- Every cell and wire inside the outline, the scan chains' flops and order
  (``cube_gather_scan_chains.tsv``) and the 75 spare groups (``cube_gather_spares.tsv``). A later
  change to release 1.7 starts from its own database and spare list.
- The SRAM power estimate is 4.0 mW for each data SRAM at full rate, the sum of the two halves it
  replaces, so the 20.8 mW of SRAM estimate at full rate is unchanged. The supply pins, the M7
  straps and the assumed M8 feed points are release 1.0's.
- The ``tex_clk`` insertion delay at SS is 290.0 ps at the latest sink, a data SRAM's clock pin
  (303.1 ps in release 1.6), and the port registers lie within 16.2 ps of the mean arrival.
  Balance the cluster's tree with release 1.7's Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +734.0 ps
     - +24.2 / +734.1 ps
   * - Worst hold at FF
     - +6.6 ps
     - +8.7 ps
   * - Standard cells, cell area (spares included)
     - 56,958, 9,028.1 um2
     - 58,300, 9,103.6 um2
   * - Workload power at TT (SRAMs, an estimate)
     - 64.81 mW (56.96 mW)
     - 52.67 mW (44.93 mW)
   * - Static IR drop from the assumed M8 feed points, VDD / VSS
     - 1.28% / 1.27%
     - 1.17% / 1.05%

Both releases' figures come from sign-off run 12, and sign-off runs 13 and 14 gave the same (run
record Release 1.7, one 256x128 data SRAM per bank). Release 1.7's worst setup path is ``res_ready``
into a result buffer entry's clock gate.

Hand-off views
--------------

The views are written from the block's final routed layout (the DEF and GDS of the flow's final
stage, and its scan chain list) into ``build/views/``. Run ``make final`` first, then
``make views``, which stops if the final layout is missing, a tool session fails, or a view is not
written or is empty. Each Liberty model, SPEF and SDC is written in a session of its own with one
corner loaded.
``make views-check`` reads every view back in the open tools and stops at the first failure. On the
layout of Sign-off 4 both passed. With the stand-alone SDCs described below, both passed again on
the layout of the fifth whole run (commit bab702e), which equals Sign-off 4's, and took about four
and a half minutes together. With an SDC for each corner, ``make views views-check views-compare``
passed on the final layouts of both releases (run record Sign-off, hand-off constraints by corner).

To make the views of another layout, name its results folder in ``VIEWS_RESULTS`` and an output
folder in ``VIEWS_DIR``. The results folder must contain ``6_final.def``, ``6_final.gds`` and
``scan_chains.tsv``. ``make eco-views`` does this for the layout of release 1.1 and writes its views
into ``build/eco1/views/``, leaving ``build/views/`` (release 1.0) as it is.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and the modes are
functional (``func``) and scan shift (``shift``).

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - View
     - Corner, mode
     - What it models
     - What it leaves out, and what you do about it
   * - ``cube_gather.gds``
     - all
     - A copy of the final GDS. Signal pins are drawn on M4 and M5 and the supply pins on M7, each
       on datatype 251 with its label on datatype 2.
     - The SRAM macros are empty cells, because the kit has no layout for them. Merge the SRAM
       layouts before your DRC and LVS, or treat the macros as black boxes by their LEF.
   * - ``cube_gather.lef``
     - all
     - The abstract for placing and routing the cluster: outline, signal pins on M4 and M5, VDD
       and VSS pins on M7, and obstructions on M1 to M7
     - Nothing on M8 and M9, which are yours, and no antenna data. You route over the block only on
       the reserved M7 tracks, M8 and M9 (below).
   * - ``cube_gather_ss.lib``, ``cube_gather_tt.lib``, ``cube_gather_ff.lib``
     - SS, TT, FF, functional
     - Timing of the block at its ports with the propagated clock trees and the corner's
       parasitics, including the clock tree path of each clock pin
     - See the limits of the timing models below. The models hold no power data, so take the power
       from section Supply, reserved tracks and IR drop.
   * - ``cube_gather.v``
     - all
     - The routed netlist without fillers, taps and decaps, for timing, simulation and equivalence
       checks
     - Nothing of the SRAMs' insides. The chains are stitched in the netlist, and their order is
       in ``cube_gather_scan_chains.tsv`` (section Scan).
   * - ``cube_gather_physical.v``
     - all
     - The routed netlist with every cell and its VDD and VSS connections, for LVS and power
     - Nothing of the SRAMs' insides
   * - ``cube_gather_ss.spef``, ``cube_gather_tt.spef``, ``cube_gather_ff.spef``
     - SS, TT, FF
     - Parasitics of the routed block, for flat timing of the cluster with ``cube_gather.v``
     - The kit has one set of RC rules, so the three files are equal and the corners differ only in
       the cell views. Add your own RC margin if your sign-off asks for one.
   * - ``cube_gather_func_ss.sdc``, ``cube_gather_func_tt.sdc``, ``cube_gather_func_ff.sdc``
     - SS, TT, FF, functional
     - The block's functional constraints as the timer holds them on the final layout at that
       corner: propagated clocks and their uncertainty, port budgets, driving cell and load,
       ``scan_en`` at 0, OCV derate and the exceptions of the resets and of the crossings between
       the clocks. Plain SDC in ps and fF, which sources no file.
     - Each port budget counts from a register clock pin inside the block, and the register is
       chosen at the file's own corner. Read each file with ``cube_gather.v`` at its own corner
       only (section Hand-off constraints).
   * - ``cube_gather_shift_ss.sdc``, ``cube_gather_shift_tt.sdc``, ``cube_gather_shift_ff.sdc``
     - SS, TT, FF, scan shift
     - The scan shift constraints (section Scan), written in the same way
     - The same reference registers as the functional file of the corner. No capture mode is
       constrained.
   * - ``cube_gather_scan_chains.tsv``
     - scan shift
     - The nine chains, each flop in shift order with its inversion, as the flow stitched them
     - Nothing of the functional paths

The read-back check finds the macro, the supply pins on M7 and an obstruction on each of M1 to M7 in
the LEF, and fails if an M7 obstruction comes within 0.032 um of a reserved track. It links each
netlist and counts the 12 SRAMs, reads each Liberty model in two readers, and reads each SPEF onto
the netlist, requiring every driver with a load to be annotated.

Each SDC is read onto ``cube_gather.v`` at its own corner in a timer session in which the sign-off
command's SDC procedures are not defined and the ``source`` command is refused. The check fails if
the file's title names another corner, if the file names ``/opt/signoff``, sources a file or calls
one of those procedures, or if ``read_sdc`` stops or reports a warning or an error. It then requires
both clocks, propagated and with setup and hold uncertainty, a ``-min`` and a ``-max`` delay against
a register on every input other than the clocks and resets and on every output, a driving cell on
every input, a load on every output, ``scan_en`` held at 0 or 1 by mode, the bounds and hold
exceptions, and the derates. Finally it writes the constraints out again and compares them command
by command with the file, so a command that the reader drops or replaces fails the check.

M1 to M6 are covered whole, so you can route over the block only on M7, M8 and M9. The signal pins
lie inside that cover and are reached from the block's edge. On M7, each column of three block
tracks between two reserved tracks is an obstruction from 0.064 to 0.224 um past the reserved track,
so each reserved track stays open with 0.032 um of spacing on both sides. The 43 columns that hold
a supply strap carry the strap as a pin instead. M8 and M9 carry no obstruction.

Timing models
~~~~~~~~~~~~~

The timing models are written from the functional constraints with ``scan_en`` at 0, with the
propagated clock trees and the corner's extracted parasitics. Their arcs count from the clock pins
and include the insertion delay of the block's trees, and each model also gives that delay as the
clock tree path of each clock pin, so your tree builder can reach the pin earlier by that amount.
The figures below are read from the models of Sign-off 4's layout, at the smallest input slew and
load of each table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - tex_clk tree, pin to registers, shortest to longest
     - 239.7 to 285.4
     - 185.5 to 227.1
     - 154.7 to 196.0
   * - cfg_clk tree, pin to registers
     - 125.5 to 137.8
     - 97.0 to 105.3
     - 80.8 to 88.0
   * - Longest clock to output, late arcs (``req_ready``)
     - 585.1
     - 441.6
     - 361.9
   * - Shortest clock to output, early arcs (a ``reg_rdata`` bit)
     - 229.5
     - 166.1
     - 130.6

The models have these limits, and each needs its own step on your side:

- The setup, hold, minimum period and pulse width arcs carry the constraints' derate, but the
  clock-to-output arcs and the clock tree paths do not. Derate the block's delay arcs yourself, by
  5% late and early as the block is timed (``set_timing_derate -cell_delay`` on the block's
  instance), and leave its check arcs as they are.
- The model writer leaves out the exceptions with ``-to``, which are the bounds and hold waivers
  between ``tex_clk`` and ``cfg_clk``. No pin of the models has arcs to both clocks (each scan bit
  belongs to one), so the crossings appear nowhere in the models. They are closed inside the block
  by its own sign-off. Treat the two clocks as asynchronous in your constraints,
  and time any crossing of your own outside the block.
- ``tex_rst_n`` and ``cfg_rst_n`` appear with a setup arc against their own clock and no hold arc.
  In the block's constraints they are bounded to one tex_clk period without a hold check, because
  both are asserted asynchronously and released through the block's synchronizers.
- ``scan_en`` has no arc, because the functional constraints hold it at 0. Time its tree in the
  shift mode with the netlist.
- The SRAM macros have typical views only. The SRAM paths lie inside the block and do not appear in
  the models, but the block's own figures for them are estimates (section Estimates from
  typical-only SRAM views).
- Only functional mode is modelled. To time scan shift, use the netlist, a SPEF and the shift SDC
  of the same corner (``cube_gather_shift_ss.sdc`` at SS).
- The models were not compared with the block's own timing in Sign-off 4.

Pin access under the M4 and M5 cover has not been tried in a cluster route.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's own constraints count the port budgets from the mean clock arrival at the block's
registers, which the sign-off command's SDC procedures find on the routed layout, so those files
cannot be read without the sign-off command installed. The hand-off SDCs are generated instead by
``flow/views/constraints.tcl``, one for each mode and corner. Each session reads the final layout
with the cells and the SPEF view of one corner, reads the project's SDC of the mode with the clock
tree marked as built and the clocks propagated, and writes the constraints out with ``write_sdc``.
Every value that the procedures worked out is then written as a plain number or pin name. Each file
starts with ``set_units -time ps -capacitance fF``, which matches the kit's Liberty, so a session
whose first library is in ns warns about the units. Its title line names the corner.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Corner
     - Functional
     - Scan shift
     - Read with
   * - SS
     - ``cube_gather_func_ss.sdc``
     - ``cube_gather_shift_ss.sdc``
     - the SS cells and ``cube_gather_ss.spef``
   * - TT
     - ``cube_gather_func_tt.sdc``
     - ``cube_gather_shift_tt.sdc``
     - the TT cells and ``cube_gather_tt.spef``
   * - FF
     - ``cube_gather_func_ff.sdc``
     - ``cube_gather_shift_ff.sdc``
     - the FF cells and ``cube_gather_ff.spef``

Each budget is an input or output delay with ``-reference_pin`` on the clock pin of the register
nearest the mean arrival at the file's corner. That is the register that the project's constraints
pick in a session of the router's timer with the same corner loaded. The register differs from
corner to corner, so a file read at another corner counts the budgets from the wrong register. Time
each corner in a session of its own with its own file. The registers are the same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 18 28 27 27

   * - Clock, release
     - SS
     - TT
     - FF
   * - tex_clk, 1.0
     - ``u_cache.u_fill_list.tag_q[180]$_SDFF_PP0_/CLK``
     - ``u_cache.u_fill_list.tag_q[99]$_SDFF_PP0_/CLK``
     - ``u_front_end.u_projection.t_top_q7[2]$_DFF_P_/CLK``
   * - tex_clk, 1.1
     - ``u_cache.u_result_buffer.store_q[1029]$_DFF_P_/CLK``
     - ``u_control.u_reg_target.captured_wdata[19]$_DFF_P_/CLK``
     - ``u_cache.u_parked_queue.word_q[281]$_DFFE_PP_/CLK``
   * - cfg_clk, both
     - ``u_control.u_reg_port.held_wdata[8]$_DFF_P_/CLK``
     - ``u_control.u_reg_port.held_wdata[13]$_DFF_P_/CLK``
     - ``u_control.u_reg_port.held_wdata[14]$_DFF_P_/CLK``

The slack of a port path also takes the credit for the clock tree that its register shares with the
reference register. Two registers that both lie close to the mean can therefore give port slacks
that differ by several picoseconds. The earlier hand-off SDCs, one for each mode written with all
three corners loaded, counted from one register at every corner. Timed at one corner, their port
slacks differed from those of the project's constraints by -17.0 to +14.1 ps on the layout of
release 1.0 and by -13.4 to +11.4 ps on that of release 1.1. With a file for each corner, every port
slack equals the project's to within 0.01 ps on both layouts, in both modes and at all three corners
(run record Sign-off, hand-off constraints by corner).

``make views-compare`` holds the files to this. For each mode and corner it times the final layout
twice with the corner's SPEF view, once with the project's constraints and once with the hand-off
SDC, each in a session of its own, and takes the worst setup and hold slack through every signal
port. It writes a table by interface and check into ``logs/constraints_compare.txt`` of the views
folder. It fails if a hand-off slack exceeds the project's at any port by more than 0.5 ps, or if
the hand-off SDC leaves a port untimed that the project's constraints time. The 12 sessions of each
layout take about one and a half minutes. Name another layout in ``VIEWS_RESULTS`` and ``VIEWS_DIR``
as for ``make views``.

The comparison runs in the router's timer, which also writes the files. Another timer or another
extraction can pick other registers near the mean from the project's constraints. The sign-off
command extracts its own parasitics and picks its own registers, and in the constraints as read by
the last sign-off run of release 1.0 (``build/signoff/full/timing/``) these differed from the ones
above at every corner. A port slack that you time with these files can therefore differ from the
block's sign-off figure by several picoseconds in either direction.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - tex_clk
     - 937 ps
     - 1.067 GHz at SS. Insertion delay from the pin to the register clock pins at most 350 ps, to
       balance with the address and filter neighbours. In Sign-off 4 the project's insertion
       check found the latest sink, an SRAM clock pin, at 303.2 ps at SS with the late derate, and
       the mean arrival at the port registers is 261.1 ps. Uncertainty 28 ps setup, 10 ps hold.
   * - cfg_clk
     - 5.0 ns
     - 200 MHz, asynchronous to tex_clk, mean arrival at the port registers 142.9 ps at SS.
       tex_clk must give at least five rising edges in every cfg_clk period. cfg_clk can be
       slower, uneven or paused as long as every period holds five tex_clk edges and both clocks
       run while a reset is low.

In scan shift both clocks run at 10 ns. The block's paths between the two clocks pass through its
own synchronizers, and you need no timing between them outside the block.

Port budgets
------------

Each budget is the external delay of every signal of the interface, in both directions, so a ready
output has the same budget as its port's data input. The budgets count from the mean arrival of the
clock at the block's registers. Balance your tree so that the block's registers see the clock with
your own registers, which means reaching the block's clock pin earlier by the block's insertion
delay. The block assumes a BUFx2_ASAP7_75t_R driving each input and a load of 4 fF on each output.
The slack columns give the worst path of each interface in Sign-off 4, in either direction, in the
functional mode.

.. list-table::
   :header-rows: 1
   :widths: 15 10 12 33 15 15

   * - Interface
     - Clock
     - Budget
     - Signals
     - Setup slack at SS
     - Hold slack at FF
   * - Request
     - tex_clk
     - 375 ps
     - req_valid, req_ready, req_data
     - +35.6 ps
     - +6.5 ps
   * - Result
     - tex_clk
     - 470 ps
     - res_valid, res_ready, res_data
     - +29.3 ps
     - +31.8 ps
   * - Fill address
     - tex_clk
     - 470 ps
     - fill_addr_valid, fill_addr_ready, fill_addr
     - +42.7 ps
     - +32.3 ps
   * - Fill data
     - tex_clk
     - 515 ps
     - fill_data_valid, fill_data_ready, fill_data
     - +35.1 ps
     - +18.4 ps
   * - Register
     - cfg_clk
     - 2.0 ns
     - reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata
     - +2,779.8 ps
     - +13.0 ps
   * - Scan, functional mode
     - both
     - a fifth of the period
     - scan_en, scan_in, scan_out (187.4 ps on tex_clk, 1.0 ns on cfg_clk)
     -
     -
   * - Every port, shift
     - both
     - 2.0 ns
     - all signal ports at 100 MHz
     -
     -

Every output of the request, result, fill and register interfaces comes from a register. The valid
and ready outputs of the tex_clk interfaces pass one AND gate with the block's synchronized reset on
the way. The reset inputs have no budget. They are asserted asynchronously and released through the
block's synchronizers.

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and south edges, 0.084 um
deep from the die edge, and at least two tracks apart (0.096 um). The flow places them inside the
region of their group, which the floorplan script derives from the band and the strips, so a pin
can move within its region from one run to the next. The ranges below are the pin centres in the
final DEF of Sign-off 4, the same as in Sign-off 3.

.. list-table::
   :header-rows: 1
   :widths: 34 9 7 25 25

   * - Group
     - Edge
     - Layer
     - Region (um)
     - Pins in Sign-off 4 (um)
   * - req_valid, req_ready, req_data[143:0]
     - west
     - M4
     - y 40.200 to 100.200
     - y 40.284 to 100.188
   * - res_valid, res_ready, res_data[137:0]
     - east
     - M4
     - y 40.200 to 100.200
     - y 40.284 to 97.212
   * - fill_addr_valid, fill_addr_ready, fill_addr[39:0]
     - north
     - M5
     - x 87.256 to 137.256, one region with the fill data
     - x 87.324 to 115.068
   * - fill_data_valid, fill_data_ready, fill_data[127:0]
     - north
     - M5
     - x 87.256 to 137.256, one region with the fill address
     - x 111.804 to 137.244
   * - reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata
     - south
     - M5
     - x 6.160 to 51.728
     - x 6.300 to 51.708
   * - scan_en, scan_in[8:0], scan_out[8:0]
     - south
     - M5
     - x 77.256 to 102.256
     - x 77.340 to 102.204
   * - cfg_clk, cfg_rst_n, tex_rst_n, tex_clk
     - south
     - M5
     - x 108.256 to 116.256
     - x 108.348, 109.404, 113.436 and 115.836

The fill address and fill data pins overlap between x 111.804 and 115.068 um, where the valid and
ready pins of both ports sit.

Supply, reserved tracks and IR drop
-----------------------------------

The block's supply pins are vertical M7 straps, 0.16 um wide, over the die height (y 2.151 to
138.249 um). The 22 VSS straps lie at x = 3.216 + 10.24k um and the 21 VDD straps at
x = 8.336 + 10.24k um. M8 and M9 are yours, and the block uses no metal above M7.

Every fourth vertical M7 track, counted from the block's lower-left corner, is reserved for your
routing over the block. The kit's M7 tracks start at x = 0.016 um with a pitch of 0.064 um, and the
block keeps those at 0.080, 0.144 and 0.208 um plus multiples of 0.256 um (the ``TRACKS X`` lines of
M7 in the final DEF). The reserved tracks are therefore at x = 0.016 + 0.256k um, 878 of them from
0.016 to 224.528 um. The block has no signal wire and no strap on them, and its LEF leaves them
open.

The IR-drop analysis assumes that your M8 grid crosses the block with one VDD and one VSS strap
every 12.8 um, the first VDD strap 3.2 um and the first VSS strap 9.6 um above the block's lower
edge, with vias down to the M7 straps at every crossing. It feeds the block only at those
crossings, 231 points on VDD and 242 on VSS. This placement of your M8 straps is an assumption,
and you must confirm it or give the block's owners your own, because the drop inside the block
depends on it.

With that feed, the static drop in Sign-off 4 is 1.46% on VDD (10.2 mV) and 1.27% on VSS
(8.87 mV), against the specification's 3% per rail. The analysis takes the power of the
testbench's workload run at TT, which the sign-off command gives as 64.9 mW, with 57.0 mW of it on
the SRAMs. The 3% is the block's share from the M8 crossings down to the cells, so your grid's drop
down to the M8 straps adds to it and must be budgeted separately.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in the
block. Both clocks must run while either reset is low. req_ready, res_valid, fill_addr_valid and
fill_data_ready fall as soon as tex_rst_n falls. Each reset must stay low for at least its minimum
length, as given in the specification, section Minimum lengths:

==========================  ===================================================
Reset                       Minimum low time
==========================  ===================================================
tex_rst_n                   20 ns, and at least four cfg_clk periods
cfg_rst_n                   5 ns, and at least one cfg_clk period
both at power-on            20 ns, and at least four cfg_clk periods, together
==========================  ===================================================

tex_rst_n belongs to the texture processor's reset domain. The request source, the result sink and
the L1 fill port must be reset with it, because the block drops every request and every outstanding
miss and expects no fill for an address sent before the reset. After tex_rst_n rises the block
clears its cache tags for 256 cycles, and req_ready rises at the 260th tex_clk edge, counting the
edge that first samples tex_rst_n high as the first, or later while a DESC_FORMAT write or an
invalidation is served. The descriptors are cleared too, so the register master must write them
again before the first request that needs them.

cfg_rst_n resets only the cfg_clk side of the register port and can be asserted on its own at any
time. The requests in flight are not affected. The register master belongs to the cfg_rst_n domain.

Scan
----

The modes are functional (scan_en held at 0) and scan shift (scan_en held at 1). There are nine
chains, scan_in[i] to scan_out[i]. Chains 0 to 7 are on tex_clk and chain 8 on cfg_clk, so no chain
mixes clocks, and the four flops of the reset synchronizers are on no chain. Every scan flop
inverts, so a chain's output is inverted when its length is odd, and a bit applied at scan_in[i]
before edge n appears at scan_out[i] after edge n + length - 1.

The chains are stitched by the flow, so their lengths can change by a few flops from run to run.
The table gives them as in Sign-off 4. The view ``cube_gather_scan_chains.tsv`` lists every chain
with its flops in order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chain
     - Ports
     - Clock
     - Length
     - Output
   * - 0, 2, 4, 6
     - scan_in[i], scan_out[i]
     - tex_clk
     - 1,398
     - not inverted
   * - 1, 3, 5, 7
     - scan_in[i], scan_out[i]
     - tex_clk
     - 1,397
     - inverted
   * - 8
     - scan_in[8], scan_out[8]
     - cfg_clk
     - 77
     - inverted

The shift mode is constrained by the shift SDCs (``cube_gather_shift_ss.sdc``, ``_tt`` and ``_ff``):

- Both clocks at 10 ns (100 MHz), with the functional uncertainty of 28 ps for setup and 10 ps for
  hold and the same 5% derate.
- scan_en held at 1 by case analysis, so every flop takes its scan input and every clock gate is
  open.
- Every signal port with 2.0 ns outside for setup and 0 ns for hold, from the mean clock arrival.
  The tex_clk ports (the functional ones and scan chains 0 to 7) count from tex_clk, and the
  register port and chain 8 from cfg_clk.
- The resets and the crossings between the clocks bounded to one tex_clk period (937 ps) without a
  hold check, as in the functional mode.

In Sign-off 4 the shift mode had +733.9 ps of setup at SS and +6.5 ps of hold at FF. The worst hold
path of both modes is the input req_data[101], and the worst one between two flops is a shift hop in
the cache's read-slot pipeline with +6.7 ps. The project's scan shift simulation and the reset run
after a scan shift passed through all nine chains in that run. No capture mode is timed.

Estimates from typical-only SRAM views
--------------------------------------

The SRAM macros have typical views only. They are timed with twice the cells' derate, 10% early and
late, at every corner, and their power is taken from those views and from the specification's
estimates. These figures of Sign-off 4 rest on them and are estimates:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Sign-off 4
   * - SRAM read, setup at SS (bank 2 data low to its word register)
     - +555.3 ps
   * - SRAM inputs, setup at SS (fill write data into bank 2 data low)
     - +214.7 ps
   * - SRAM inputs, hold at FF (fill write data into bank 0 data high)
     - +54.9 ps
   * - SRAM read, hold at FF
     - +168.8 ps
   * - SRAM minimum period at SS
     - 157 ps against 937 ps
   * - tex_clk insertion delay, latest at an SRAM clock pin, at SS
     - 303.2 ps
   * - Power put on the 12 SRAMs, in the workload's power at TT
     - 57.0 mW of 64.9 mW
   * - Static IR drop, VDD and VSS
     - 1.46% and 1.27%

Status
------

The RTL is frozen, and the block is signed off: Sign-off 4 passed every check of the sign-off
command, and the project's own checks passed with it. In that run setup has +26.8 ps at SS and hold
+6.5 ps at FF, in the functional and the shift mode. Release 1.1 is signed off too: in sign-off run
6 its configuration passed every check of the command with setup +26.8 ps at SS and hold +6.7 ps at
FF, and the project's checks passed on its layout. Release 1.2 is signed off in the same way, with
setup +26.8 ps at SS and hold +6.6 ps at FF. Release 1.3 adds the spare cells to release 1.2 with
the same worst slacks and is signed off in sign-off run 8. The README gives the commit that the
figures come from.
