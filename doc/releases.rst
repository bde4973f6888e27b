Releases
========

Eight releases of the cube-map gather unit are built from this repository. Release 1.0 is the frozen
design, built from its RTL to GDS. Releases 1.1 to 1.4 each start from the routed database of the
release before and keep its ports, pins, outline and clock tree. Release 1.5 is a new layout of
release 1.4's function at a higher clock, in the same outline and with the same pins. Release 1.6
starts from release 1.4's routed database and closes the 1.067 GHz design with ``fill_addr_ready``
at the fill input delay of 515 ps. Release 1.7 is a new layout of release 1.6's function with one
256x128 data SRAM per bank, in the same outline and with the same pins. What each release means at
the ports, and which views you take for it, is given in the integration notes.

The targets of releases 1.2 to 1.4 build the release that they start from if it is missing. Run
``make final`` before ``make eco-layout``, because release 1.1 starts from release 1.0's routed
database and does not build it. The figures below name the sign-off run that gave them, and every
run is listed in the run records (Runs).

Release 1.0
-----------

Release 1.0 is the frozen design. ``make`` runs synthesis, placement, equivalence and routing to GDS
and writes the hand-off views. ``make views`` writes the GDS, LEF, Liberty at SS, TT and FF,
netlists, SPEF, SDC by mode and corner and the scan chain list to ``build/views/``. ``make
views-check`` reads them back, and ``make views-compare`` times each SDC against the project's
constraints at its corner. The hand-off SDCs of every release are plain SDC that stands alone, one
for each mode and corner, read back without the sign-off command's files and compared port by port
with the project's constraints (integration notes, Hand-off constraints).

The release is signed off by ``signoff/cube_gather.toml``, which takes its limits from
``signoff/cube_gather.limits.toml`` and its feed points from ``signoff/cube_gather.power.toml``. Its
release run passed at commit 40cb7f0. The targets and results of the README are this release's.

Its records are Synthesis 1, Placement, RTL timing at placement, Clock tree and routing, Scan shift
hold, Sign-off (first to fifth whole runs and the release run), Project checks seen to fail and
Surviving mutants.

Release 1.1
-----------

Release 1.1 changes one result. With compare on, the synthesized position of a corner quad returns
the fraction of the three fetched texels whose compare holds (0, 1/3, 2/3 or 1), where release 1.0
returns the compare of the averaged texel. It is made as an ECO on the routed layout of release 1.0.
The RTL, model and testbench changes are the patch ``eco/eco1.patch``.

``make eco-layout`` applies the patch to a copy of the project in ``build/eco1/src/``, synthesizes
the copy, finds the registers whose next state changed and runs the ECO stages of ``flow/eco/`` on
release 1.0's database to GDS. ``make eco-views`` writes its hand-off views to
``build/eco1/views/`` and ``make eco-image`` the picture in ``runs/eco1.png``. ``make eco-bench``
runs the patched copy's design and testbench checks through the sign-off command, and ``make
eco-judge`` judges a built layout alone.

The release is signed off by ``signoff/cube_gather_eco1.toml``, with its removed cells listed in
``signoff/cube_gather_eco1.removed.toml``. Its release run passed at commit 87640b1. The ECO added
1,700 cells, removed 1,079 and rerouted 3,241 nets. The worst path into the changed cycle-20
registers went from +50.2 to +72.5 ps. In sign-off run 6 the netlist had 49,496 cells at synthesis.

The release contains the specification of the change and its review rows DR-20 to DR-24, the patch
with its model, directed cases and testbench, the ECO stages with their own sign-off configuration
and frozen table, and the project's checks on the ECO's layout and its hand-off views. Its records
are Release 1.1 ECO and Sign-off (sixth whole run).

Release 1.2
-----------

Release 1.2 recovers area and power on the routed layout of release 1.1, with the same RTL and
results. The stages of ``flow/recovery/`` remove hold buffers that their paths do not need and move
cells to a higher threshold voltage where their paths keep a setup floor, then route the touched
nets and write the GDS.

``make recovery-layout`` builds release 1.1 if needed, then the slack tables of its layout, the
plan, the threshold voltage session, the edit, routing, fill and GDS, and the stage's check. ``make
recovery-views`` writes its hand-off views to ``build/eco2/views/``, ``make recovery-image`` the
picture in ``runs/eco2.png``, and ``make recovery-diagnosis`` the tables of its run record from the
sign-off runs of releases 1.0 and 1.1.

The release is signed off by ``signoff/cube_gather_eco2.toml``, with its removed cells listed in
``signoff/cube_gather_eco2.removed.toml``. Its release run passed at commit b7c3021. The recovery
removed 1,631 of the 2,682 hold buffers, moved 8,291 cells to a higher threshold voltage, added,
moved or resized to another drive no cell and rerouted 2,952 nets (frozen checks). The run record
gives the workload power by part and by class against release 1.1.

The release contains the diagnosis of power and hold buffers, guards derived from the stage's
measured error against sign-off, the recovery stages with their own timing check, the sign-off
configuration with goals and frozen table, and the project's checks on its layout and hand-off
views. Its records are Release 1.2 recovery and Sign-off (seventh whole run).

Release 1.3
-----------

Release 1.3 adds 1,008 spare cells in 84 groups to the routed layout of release 1.2, so that a later
change can be made in metal alone. The stages of ``flow/spare/`` plan the groups on the layout by
rule, place them on free sites, tie their inputs, route the tie nets and write the GDS and the spare
list.

``make spare-layout`` builds release 1.2 if needed, then the spare plan, the placement and tie
stage, routing, fill and GDS, the spare list and the stage's check. ``make spare-views`` writes its
hand-off views and spare list to ``build/eco3/views/``, ``make spare-image`` the picture in
``runs/eco3.png`` and ``make spare-clock-probe`` the clock table of its run record.

The release is signed off by ``signoff/cube_gather_eco3.toml``. Its release run passed at commit
78dd09e. The spares take 109.0 um2, 1.2% of the cell area. The stage reroutes 142 nets, 84 of them
its new tie nets, and every worst slack, the insertion delay and the workload power to 0.001 mW are
those of release 1.2.

The release contains the spare plan with its derivation from release 1.2's own logic, setup slack
and congestion, the spare stage with its own check (plan, ties, open outputs, scan coverage without
the spares, worst slacks within 0.5 ps), the spare list view, the notes on using a spare
(integration notes, Using a spare), the sign-off configuration with goals and frozen table, and the
project's checks on its layout. The picture of release 1.2 was drawn again from its signed-off
build. Its records are Release 1.3 spare cells and Sign-off (eighth whole run).

Release 1.4
-----------

Release 1.4 makes texel format 3 read as BGRA8 instead of R32F, in metal alone on the routed layout
of release 1.3. ``make metal-layout`` builds release 1.3 if needed, applies ``eco/eco1.patch`` and
``eco/eco4.patch`` to a copy in ``build/eco4/src/`` and synthesizes it for equivalence. It finds the
changed registers, maps the change of ``flow/metal/change.tsv`` onto the nearest free spares
(``build/eco4/plan.tsv``), and runs the edit, routing and GDS of ``flow/metal/`` on release 1.3's
database without adding, moving or resizing a cell. It ends with the spare list and the spare
check. ``make metal-views`` writes its hand-off views and spare list to ``build/eco4/views/``,
``make metal-image`` the picture in ``runs/eco4.png`` and ``make metal-paths`` the worst paths into
the changed registers before and after. ``make metal-equiv`` proves its netlist equal to the copy's
synthesized netlist, and ``make metal-bench`` runs the copy's design and testbench checks.

The release is signed off by ``signoff/cube_gather_eco4.toml``, whose frozen table keeps the base
layers. Its equivalence reference is written by ``make metal-reference``
(``flow/metal/reference.py``): release 1.3's reference netlist, which is release 1.1's synthesized
netlist, with the change list applied gate by gate, since a metal-only change has no synthesis of
its own. Against it the sign-off command proves the routed netlist equal in 78 s on the working
build. Until sign-off run 11 the reference was the patched copy's resynthesized netlist, whose
reciprocal is restructured, and the command left 47 of 11,261 registers undecided at its conflict
limit, with ``patience`` 1 and 4 alike, in sign-off runs 9 and 10. The release then stood open on a
tool row in ``signoff/pending``, which is now gone. Sign-off run 11 signed the release off, and its
release run on that build passed with the record check (17 of 17 figures). ``make metal-reference-equiv`` proves the
reference equal to the resynthesized netlist register by register, ``make metal-reference-mutant``
builds a reference from a change list with one NAND2 made a NOR2 and sees that proof find the
difference, and ``make metal-equiv`` still proves the routed netlist equal to the resynthesized one.

The change uses seven spares, ties 22 pins to constants and reroutes 36 nets. It adds, removes,
resizes and moves no cell. Every worst slack, the insertion delay and the skew are those of release
1.3 except the scan shift setup (+733.987 against +733.868 ps), and the workload power rises by
0.001 mW.

The release contains the change's specification and its review rows DR-25 to DR-30 (both part of
``eco/eco4.patch``), the patch with its model, directed and random cases (all four formats), the
change written as gates on nets found by query and mapped onto the nearest free spares, the
metal-only stage, the spare list marking used spares, the spare check extended to the change's
spares and tied pins, the sign-off configuration with goals and a frozen table that keeps the base
layers, a netlist equivalence proof of its own, and the project's checks on its layout. Since this
release, the judgements of ``make signoff`` run side by side, each release's project checks in
their own work folder, and the power breakdown counts spares and unclocked registers apart. Its
records are Release 1.4 metal-only change and Sign-off (ninth whole run).

Release 1.5
-----------

Release 1.5 is the 1.2 GHz grade of release 1.4's function, with tex_clk at 833 ps at SS, laid out
anew from the RTL to GDS in the same outline and with the same pins as release 1.0. ``make
grade-signoff-layout`` applies ``eco/eco1.patch``, ``eco/eco4.patch`` and ``eco/grade1200.patch``
to a copy in ``build/grade1200/src/``, builds the copy through synthesis, placement, equivalence and
routing with the grade's constraints and the flow settings of ``flow/grade/config.mk``, and adds
spare cells by the stages of release 1.3 with a spacing derived from the grade's own layout. The
grade's patch holds no RTL change: timing repair closed every path that failed at placement. It
changes the design description (the clock and the testbench's ``period_ns``), the register-port
model (5 to 7 edges a ``cfg_clk`` period) and the documents. ``make grade-judge`` runs the sign-off
command and the project's checks, ``make grade-paths`` gives each unit's worst setup and hold path,
``make grade-views`` writes the hand-off views, and ``make grade-ci`` is the grade's part of CI.
The make targets stand in ``flow/grade/grade.mk``.

Its sign-off configuration is ``signoff/cube_gather_1200.toml``, with its limits in
``signoff/cube_gather_1200.limits.toml``. Its frozen table holds only what the cluster floorplan
sees to release 1.0's final layout: the ports, the pin shapes, their edges and order, and the
outline. The run record is Release 1.5, the 1.2 GHz grade, and the integration notes have a section
on what differs from the 1.067 GHz views.

Release 1.6
-----------

Release 1.6 holds ``fill_addr_ready`` to the fill input delay of 515 ps, which the requirements give
every input from the L1. Releases 1.0 to 1.4 were signed off with it at 470 ps, as their locked
limits hold it, so release 1.6 is the first 1.067 GHz release at the requirements' budget. It has
release 1.4's function, RTL and testbench. The port crosses the cluster on the fill data's wire, so
the L1 drives it as late as the fill data. Its worst path ends at the enable of the fill address
clock gate, whose clock arrives about 86 ps before the registers' mean, and release 1.4 missed it by
13.2 ps at 515 ps.

``make ready-layout`` runs the stages of ``flow/ready/`` on release 1.4's routed database: five
cells on the paths from the port take SLVT, two of them a larger size (``flow/ready/change.tsv``),
the two larger ones are legalized beside their places, and their four nets are routed again. No
spare can help, since the nearest free one lies 26 um from the path, so the change is not metal-only.
The base layers change under the five cells and the fill cut around the two larger ones.
``make ready-paths`` times every path from the port in both layouts, ``make ready-views`` writes the
hand-off views to ``build/eco6/views/``, ``make ready-image`` the picture in ``runs/eco6.png``, and
``make ready-judge`` runs the sign-off command and the project's checks.

The release is signed off by ``signoff/cube_gather_eco6.toml`` with the locked limits of
``signoff/cube_gather_eco6.limits.toml``, which are the 1.067 GHz limits with ``fill_addr_ready``
at 515 ps. Its constraints are ``constraints/cube_gather_eco6_func.sdc``, which differs from release
1.4's in that one input delay, and release 1.4's scan shift constraints, since the limits hold every
port to a fifth of the 10 ns period in shift mode. Its frozen table keeps the ports, pins, pin order,
outline, clock tree, logic and the power grid of release 1.4. Its equivalence reference is release
1.4's reference netlist, since the function is unchanged. Sign-off run 11 signed it off with every
project check passing, and its release run on that build passed with the record check (17 of 17
figures). The run record is Release 1.6, fill_addr_ready at 515 ps.

Release 1.7
-----------

Release 1.7 is the derivative with one ``fakeram_256x128`` data SRAM in each bank in place of the
two ``fakeram_256x64``, 8 macros in place of 12. It has release 1.6's function and behavior at every
port in every cycle, release 1.6's limits at 937 ps with ``fill_addr_ready`` at 515 ps, and release
1.0's outline, pins and pin order. It is a new layout from the RTL to GDS, as release 1.5 is.
``make data128-signoff-layout`` applies ``eco/eco1.patch``, ``eco/eco4.patch`` and
``eco/data128.patch`` to a copy in ``build/data128/src/``, builds it through synthesis, placement,
equivalence and routing with the derivative's constraints, macros, floorplan script and flow
settings (``flow/data128/``), and adds spare cells by the stages of release 1.3. The patch merges
the bank's two data wrappers into one 128-bit wrapper and adds the derivative's specification
(section Derivative with 256x128 data SRAMs) and review rows DV-01 to DV-08. The plain-write model of
the wider macro is ``sim/fakeram_256x128.sv``. ``make data128-judge`` runs the sign-off command and
the project's checks, ``make data128-paths`` gives each unit's and interface's worst paths,
``make data128-views`` writes the hand-off views, and ``make data128-ci`` is its part of CI. The
make targets stand in ``flow/data128/data128.mk``.

What differs from releases 1.0 to 1.6 is the memory list and the SRAM power estimate: 4 tag and 4
data SRAMs, 4.0 mW for each data SRAM at full rate, the sum of the two halves it replaces, so the
SRAM estimate stays 20.8 mW at full rate. The requirements' list of two 256x64 data SRAMs a bank at
2.0 mW and 12 macros stands for releases 1.0 to 1.6. The eight macros form one row along the north
edge in two groups, with the fill channel between them under the fill pins. The group select of
review row DV-01 was not needed, so the RTL differs from release 1.6's only in the bank and its data
wrapper, and the latency stays 21 and 22 cycles. The flow repairs the inputs from the L1 against
535 ps after the tree, so that the worst slack lies on a register path.

Its sign-off configuration is ``signoff/cube_gather_data128.toml``, with its limits in
``signoff/cube_gather_data128.limits.toml``, and its constraints are
``constraints/cube_gather_data128_*.sdc`` (release 1.6's, with the wider macro under the SRAM
derate). Its frozen table holds the ports, pin shapes, pin order and outline to release 1.0's final
layout. Sign-off runs 13 and 14, each one ``make signoff`` of releases 1.0 to 1.7, signed it off with
every project check passing, and its release run on each build passed with the record check. The run
record is Release 1.7, one 256x128 data SRAM per bank.

Figures by release
------------------

Setup at SS in the functional mode is +26.8 ps in releases 1.0 to 1.4 and 1.6, at 937 ps,
+18.3 ps in release 1.5, at 833 ps, and +24.2 ps in release 1.7, at 937 ps. Each column gives its
release as read in the sign-off run named, and sign-off runs 9 to 14 gave the same figures for
releases 1.0 to 1.4 (runs 11 to 14 for 1.6, runs 12 to 14 for 1.7). SRAM figures rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
     - 1.6
     - 1.7
   * - Sign-off run (commit)
     - 6 (87640b1)
     - 6 (87640b1)
     - 7 (b7c3021)
     - 8 (78dd09e)
     - 9 (55048fa)
     - 10 (ccf7cae)
     - 11 (6ec36d7)
     - 13 (d2a74a6)
   * - Scan shift setup at SS (ps)
     - +733.9
     - +733.871
     - +733.868
     - +733.868
     - +733.987
     - +610.0
     - +733.987
     - +734.087
   * - Hold at FF (ps)
     - +6.5
     - +6.7
     - +6.6
     - +6.6
     - +6.6
     - +9.0
     - +6.6
     - +8.7
   * - Standard cells
     - 56,960
     - 57,581
     - 55,950
     - 56,958 (1,008 spares)
     - 56,958
     - 59,489 (996 spares)
     - 56,958
     - 58,300 (900 spares)
   * - Cell area (um2)
     - 8,977
     - 9,041.3
     - 8,919.0
     - 9,028.0
     - 9,028.0
     - 9,240.6
     - 9,028.1
     - 9,103.6
   * - SLVT share of cells
     - 10.1%
     - 11.5%
     - 6.1%
     - 6.0%
     - 6.0%
     - 16.0%
     - 6.0%
     - 9.1%
   * - Workload power at TT (mW)
     - 64.90
     - 64.97
     - 64.81
     - 64.809
     - 64.810
     - 73.27
     - 64.810
     - 52.67
   * - Static IR drop, VDD
     - 1.46%
     - 1.46%
     - 1.28%
     - 1.28%
     - 1.28%
     - 1.43%
     - 1.28%
     - 1.17%
   * - tex_clk insertion delay at SS (ps)
     - 303.2
     - 303.2
     - 303.1
     - 303.1
     - 303.1
     - 296.9
     - 303.1
     - 290.0
   * - Rules report
     - clean, 30,196 padded cells, 14,080 M7 shapes
     - clean, 30,395 padded cells, 14,492 M7 shapes
     - clean
     - clean, 30,563 padded cells (168 spares)
     - clean, 30,563 padded cells
     - clean, 30,801 padded cells (166 spares), 15,101 M7 shapes
     - clean, 30,563 padded cells, 14,559 M7 shapes
     - clean, 30,575 padded cells (154 spares), 16,395 M7 shapes
   * - Lines, branches covered
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
     - 99.7%, 99.5%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Release 1.0's cell area is that of the record of sign-off run 4, which later runs match. Release
1.1's coverage and mutants are those of the patched testbench.

Signing off every release
-------------------------

``make signoff`` rebuilds release 1.0 to GDS, compares its feed points with
``signoff/cube_gather.power.toml``, and runs the whole sign-off command and the project's own checks
(rules report, insertion delay, Vt share, scan shift, reset after a scan shift, four-state reset
check, floorplan check, mutant proofs, hand-off view read-back and SDC comparison). It then builds
the ECO of release 1.1 and runs its whole sign-off and the same project checks on its layout, with
the list of removed cells compared, and does the same for the recovery of release 1.2, the spares
of release 1.3 and the metal-only change of release 1.4, each with its stage's own check, and lays
out and judges the 1.2 GHz grade of release 1.5 with the same project checks, its spare check and
the register-port unit testbench at 833 ps. Last it lays out release 1.6 on release 1.4's layout and
judges it with the checks of release 1.4 and the paths from ``fill_addr_ready`` before and after.
After it release 1.7 is laid out from its RTL and judged with the project checks of release 1.5
(floorplan check of its own plan, eight macros in the views check) and its spare check. This is the
sequence of sign-off runs 12 and 13.

The layouts run in turn, and the judgements run side by side as their layouts come out, up to
``SIGNOFF_JOBS`` (3) jobs at once, each release's checks in their own folders. The run fails if any
release fails, and reports as open a release whose misses all stand in ``signoff/pending``.
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv`` for every release. Memory bounds the
judgements too: each waits until the machine's available memory, less what the running judgements
may still add, holds its peak in ``signoff/judge_memory.tsv`` and ``SIGNOFF_MEMORY_RESERVE`` (4 GB)
more, and ``make signoff-memory-update`` renews that table from the last whole run. Sign-off run 10
took 126 minutes with ``THREADS=4`` for six releases. Its judgements peaked at 14.9 to 18.6 GB, so
later runs admit two at a time on the 47 GB machine. Sign-off run 11 took 162 minutes for seven
releases and gave every verdict. Sign-off run 12 judged releases 1.0 to 1.5 in 125 minutes and
stopped at release 1.6's layout, and releases 1.6 and 1.7 were then judged on its build in 37
minutes. Sign-off run 13 took 155 minutes for all eight releases and gave every verdict (run record
Sign-off, thirteenth run), and sign-off run 14 took 159 minutes with CI beside it and gave the same
(run record Sign-off, fourteenth run).

The configurations of releases 1.1 to 1.4 include the same locked limits and feed points as release
1.0, list the removed cells, and hold the ports, pins, outline, clock tree and every start cell's
place (release 1.4: its base layers) in their frozen tables. Release 1.6 includes its own locked
limits and the same feed points, and holds the ports, pins, pin order, outline, clock tree, logic
and power grid of release 1.4. Release 1.7 includes its own locked limits and the same feed points,
since its grid and outline are release 1.0's, and holds the ports, pins, pin order and outline of
release 1.0. CI runs the patched copies' design and
testbench checks (``make eco-bench`` and ``make metal-bench``). Their coverage and mutants run in
``make signoff`` only.
