Release 1.3 spare cells
=======================

Release 1.3 adds spare gates and flops to the routed database of release 1.2, so that the next
functional change of a few tens of gates and a few flops can be made in metal alone. The RTL, the
results at the ports, every cell of release 1.2 and its place, the clock tree, the scan chains and
the SRAMs stay as they are. ``make spare-layout`` runs the stages of ``flow/spare/`` on release
1.2's final layout, and ``signoff/cube_gather_eco3.toml`` signs the result off with a ``[frozen]``
table. Figures from sign-off come from sign-off run 8 (the clean checkout of commit 78dd09e), those
of the stage from its own extraction on the same build.

Plan
----

Mix
~~~

``flow/spare/plan.py`` counts release 1.2's 55,950 standard cells by function. Leaving out the
scan flops (20.1%), the inverters (20.1%) and the buffers (5.5%), the logic is mostly the AND-OR
and OR-AND cells in which synthesis builds its multiplexers (AO32 9.0%, OA332 7.5%, AO221 4.0%,
AO21 2.3%, OA211 1.8%), two-input AND and OR (2.9% each), full adders (2.4%), OAI21 (1.4%) and
XOR2 (1.1%). 81.6% of the cells are of the regular threshold voltage.

A small change in the output datapath (a select or a compare function), the cache control (a
condition of the miss decision or a queue flag) or the register port (a new field, a decode) needs
inverters, two-input gates, two-to-one multiplexers, an exclusive OR for a compare or a counter
bit, a buffer to drive a long new net or to repair hold, and a few flops. Each group therefore
holds:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use
   * - INVx1
     - 2
     - inversion, the commonest function of the design
   * - NAND2x1, NOR2x1
     - 1 each
     - any function, as a last resort
   * - AND2x2, OR2x2
     - 1 each
     - the commonest two-input gates of the design
   * - AO22x1
     - 1
     - a two-to-one multiplexer with an inverter, or an AND with its second pair tied low
   * - AO21x1
     - 1
     - a gated select, the fourth commonest logic cell
   * - XOR2x2
     - 1
     - compare, parity, counter bit
   * - BUFx2
     - 1
     - drive or hold repair of the change's nets
   * - SDFHx1
     - 1
     - the design's own scan flop, so that a new register can also join a chain
   * - TIELOx1
     - 1
     - holds every input of the group low

All are of the regular threshold voltage, which leaks least while the cells idle and keeps the SLVT
share down. The group covers 1.30 um2 with its tie cell. Every cell keeps the padding rule where it
applies: AO22x1 (five signal pins) and SDFHx1 (scan flop) get a free site on each side.

Spare flops
~~~~~~~~~~~

A spare flop can be clocked in the base layers, as a sink of the tree with its data and scan
inputs tied, or left with its clock pin tied low for the change to join it to a leaf net in metal.

Clocked in the base, each spare flop would add a sink to the tex_clk tree. Almost every register of
the block sits behind one of its 102 clock gates, so the stage would have to pick a gate for each
spare, and a later change could use the flop only for that gate's group. The tree's leaf loads, the
skew and the insertion delay would change in this release, and the tree would draw clock power for
84 flops that hold nothing. The scan checks would have to leave out clocked flops that are on no
chain, and the ``[frozen]`` table of this release would have to except 84 new sinks.

Left unclocked, the spare flops change nothing in the tree. The change that uses one joins its
clock pin to the leaf net of the group that the new register belongs to. ``make spare-clock-probe``
joined each spare flop in turn to its nearest gated and its nearest free-running tex_clk leaf on
the final layout of sign-off run 8, at SS with placement estimates (the working build gave the same
table):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Leaf joined
     - Distance, median / largest
     - Change at the leaf's registers, median / largest
     - New register against the leaf's mean, median / largest
     - New register against the leaf's latest, median / largest
   * - nearest gated leaf
     - 0.9 / 8.4 um
     - 0.42 / 1.50 ps
     - +0.07 / +2.61 ps
     - -0.67 / +0.24 ps
   * - nearest free-running leaf
     - 18.4 / 85.5 um
     - 2.30 / 11.26 ps
     - +1.86 / +20.84 ps
     - +0.57 / +17.16 ps

The plan leaves the spare flops unclocked. A change that joins one to a nearby gated leaf moves
that leaf by about a picosecond, within the hold margin of +6.6 ps. The next release's ``[frozen]``
table then keeps ``base_layers`` and names the joined flops under ``except`` for the clock tree,
because the comparison counts every added sink. Sign-off counts the unclocked spare flops as added
to the tree too (the first sign-off run below), so this release names them under ``except`` as
well, with the reason in the configuration. Spare flops are on no scan chain. The stage's scan
coverage check names them as excluded and holds every other scan flop to the chains.

For cfg_clk, the register port's 77 flops lie along the south edge. Three spare flops lie within
15 um of a cfg_clk leaf, and five more within 45 um.

Count and spacing
~~~~~~~~~~~~~~~~~

A spare placed away from the logic that it joins costs the changed path the wire out and back. The
plan takes the kit's wire estimate (32.3 ohm/um, 0.173 fF/um) and a NAND2x1 at SS driving two inputs
of 0.92 fF, and compares the gate and wire delay with the setup slack of release 1.2's register
endpoints at SS (the stage's extraction, with its guard of 11 ps against sign-off):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 17 17

   * - Spare at
     - Wire out and back
     - Load
     - Gate and wire (wire alone)
     - Endpoints with room
     - Of the logic likely to change
   * - 0 um
     - 0 um
     - 1.8 fF
     - 27.8 ps (0)
     - 98.7%
     - 98.7%
   * - 5 um
     - 10 um
     - 3.6 fF
     - 39.4 ps (11.6)
     - 89.7%
     - 87.9%
   * - 10 um
     - 20 um
     - 5.3 fF
     - 51.4 ps (23.6)
     - 85.0%
     - 82.3%
   * - 20 um
     - 40 um
     - 8.8 fF
     - 77.0 ps (49.2)
     - 81.5%
     - 78.8%
   * - 30 um
     - 60 um
     - 12.2 fF
     - 104.8 ps (77.0)
     - 79.0%
     - 76.7%
   * - 40 um
     - 80 um
     - 15.7 fF
     - 134.8 ps (107.0)
     - 76.3%
     - 73.8%

1.3% of the endpoints cannot take a spare gate even beside their logic, and another 9.0% lose that
room within the first 5 um. Beyond that the share falls slowly, by 4.7 points from 5 to 10 um and
by 3.5 points from 10 to 20 um, while the wire costs more than the gate itself from about 12 um. The
plan therefore aims to keep most registers within about 10 um of a group and almost all within 20
um, with more groups where the output datapath, the cache control and the register port sit (7,567
of the 11,257 registers), since a change is most likely there.

The rule: the core is cut into tiles of about 24 um (10 x 6 tiles of 22.0 x 22.7 um). A tile that is
at least a quarter under rows gets one group at its centre, and two, a quarter of a tile apart, where
at least half of its registers (8 or more) belong to the logic likely to change. Each group is
placed at the nearest point of its tile, within 8 sixteenths of a tile of the centre, where all of
its cells fit within 6 um on free sites with the padding kept. Nothing goes within 5 um of an SRAM
pin edge, where the channels carry the macros' pins and hold buffers, or into the busiest tenth of
the 5 um routing tiles (track use above 0.23 on M2 to M7 in release 1.2's routing; median 0.11,
largest 0.36). Those tiles lie mostly in the band between the SRAM rows and in the east strip. Spares also stay 4 um away from
the 1,267 cells with less than 36 ps of setup slack at SS, within 15 ps of the worst (the first run
below shows why).

This gives 84 groups (18 one to a tile, 66 in tiles of the logic likely to change), 1,008 cells with
the ties, 109.0 um2 or 1.22% of the standard-cell area. Half of the registers have a group within
9.1 um and 95% within 18.4 um. The farthest, up to 54.6 um, are the fill port registers between
the tag SRAMs under the north edge's fill pins, where the keep-out allows no spare. Six points in
the SRAM channels found no room. The share lies above the usual 1% because the logic likely to
change is two thirds of the design and gets two groups a tile. With one group a tile the plan gives
51 groups (0.74%), and the median and 95th percentile distances grow to 11.1 and 20.6 um.

Ties
~~~~

One TIELOx1 drives the 24 inputs of its group. The Liberty view gives the tie cell no capacitance
or fanout limit and the SDC sets none, so the group bounds it: the tie nets carry 1.1 fF of wire at
the median and 2.1 fF at most, beside about 14 fF of pins, and the sign-off electrical check found
no slew or capacitance miss (neither Liberty nor the SDC limits fanout). The spares' outputs are open, and their supply pins are
connected by the stage.

Goals
~~~~~

The goals were set from the plan after the stage's two trial runs and before the first sign-off
run: cells added at most 1,100 (the plan's 1,008), removed, resized and moved 0, nets rerouted at
most 300 (84 tie nets and the neighbours that the router takes up), cell area at most 9,035 um2
(8,919.0 plus 109.0 and a margin) and workload power at most 64.82 mW (the spares add leakage only).

Runs
----

Stage run 1
~~~~~~~~~~~

The first plan had no keep-out around critical cells. The stage placed the 84 groups and routed
their tie nets in a minute; 54 existing nets were rerouted. The stage's timer read the worst setup
at SS 0.494 ps below release 1.2's (+20.632 to +20.138 ps), within the 0.5 ps bar by 6 fs, which is
no margin for a timer that errs by several picoseconds against sign-off. The worst
path (``partial_fraction_q[10]`` to ``total_fraction_q[7]`` in the corner average) kept every cell
and net. One of its nets, ``_044244_`` behind ``_082111_`` (NAND3x1), gained 0.077 fF from a wire
routed beside it, and the arrival grew by 0.5 ps from there:

::

   before  2.840 fF  46.004 ps  23.260 ps  829.698 ^ _082111_/Y (NAND3x1_ASAP7_75t_SL)
   after   2.917 fF  46.745 ps  23.611 ps  830.054 ^ _082111_/Y (NAND3x1_ASAP7_75t_SL)

Fix: spares keep 4 um away from the cells of paths within 15 ps of the worst (36 ps at SS in the
stage's tables), so that no tie wire needs to pass beside their nets.

Stage run 2
~~~~~~~~~~~

The keep-out lost no group. The stage's check passed every item, with every worst slack unchanged
to the femtosecond:

::

   PASS plan: 1008 planned spares, 0 missing or elsewhere, 0 not in the plan
   PASS ties: 84 tie nets, at most 24 inputs each, outputs open, 0 faults
   PASS scan coverage: 11257 of 11257 scan flops on a chain, spare flops left out (84, ...)
   PASS worst setup at SS in func: 20.632 -> 20.632 ps (+0.000, bar -0.5)
   PASS worst hold at FF in func: 6.256 -> 6.256 ps (+0.000, bar -0.5)
   PASS worst setup at SS in shift: 734.066 -> 734.066 ps (+0.000, bar -0.5)
   PASS worst hold at FF in shift: 6.256 -> 6.256 ps (+0.000, bar -0.5)

The scan coverage item was seen to fail on a chain list with one flop left out, and on a list that
named a spare flop (both in ``runs/checks.rst``).

First sign-off run
~~~~~~~~~~~~~~~~~~

On the working build, two checks failed:

::

   FAIL  frozen  fail clock_tree: 84 changes: spare_000_sdfh0 (added), spare_001_sdfh0 (added), ...
   FAIL  lvs     fail gds/cells: 3204 cells differ between the GDS and the database

The comparison of the clock tree counts every added flop as a change of the tree, although the
spare flops' clock pins are on the tie nets and no clock net gained a sink. The configuration now
names ``spare_*_sdfh0`` under ``except`` with that reason. The GDS was older than the DEF: an edit
of the stage's make file had run the plan and the layout stages again (with the same result), and
the target that was run stopped before the GDS. ``make spare-layout`` always writes both.

Sign-off
~~~~~~~~

The second working-build run passed every check but ``record``, which needs the row that a
``--record`` run writes. Sign-off run 8 then rebuilt every release from a clean checkout (run record
Sign-off, eighth run):

::

   SIGNOFF PASS cube_gather_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   spare-checks: every project check of the layout with spares passed

The release run on the same build passed the release bars, the record among them::

   SIGNOFF PASS cube_gather_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.2 and 1.3 in sign-off run 8. Power is at the typical corner with the workload's activity;
57.0 mW of it is the SRAMs' estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Standard cells placed (taps included)
     - 55,950
     - 56,958
   * - Spares
     - none
     - 84 groups: 168 INVx1, 84 each of NAND2x1, NOR2x1, AND2x2, OR2x2, AO22x1, AO21x1, XOR2x2,
       BUFx2, SDFHx1 and TIELOx1
   * - Cell area, utilization
     - 8,919.0 um2, 53.65%
     - 9,028.0 um2, 54.02%
   * - Standard-cell power (leakage)
     - 7.8534 mW (0.1032 mW)
     - 7.8538 mW (0.1033 mW; spares 0.12 uW)
   * - Workload power
     - 64.809 mW
     - 64.809 mW
   * - Worst setup at SS, functional / scan shift
     - +26.802 / +733.868 ps
     - +26.802 / +733.868 ps
   * - Worst hold at FF, functional / scan shift
     - +6.635 / +6.635 ps
     - +6.635 / +6.635 ps
   * - tex_clk insertion delay at SS (own script)
     - 303.1 ps
     - 303.1 ps
   * - Clock skew, port-register skew
     - 31.03 ps, 15.16 ps
     - 31.02 ps, 15.16 ps
   * - Nets rerouted (frozen check)
     - 2,952
     - 142 (84 new tie nets, 58 neighbours)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Wire length, vias
     - 519,390 um, 642,690
     - 519,924 um, 646,289
   * - Rules report
     - clean
     - clean, 30,563 padded cells, 168 of them spares

No worst path changed. The functional setup slack at FF moved from +201.26 to +201.34 ps and the
mean clock latency by +0.008 ps, both from coupling to the new and moved wires.

.. image:: eco3.png
   :alt: release 1.3, spare cells marked by kind

The picture (``make spare-image``, from the build of sign-off run 8) marks each spare by kind with
a square at its place: flops green, inverters and two-input gates yellow, AND-OR cells cyan, buffers
and ties magenta. The groups stand in rows across the west and east strips and the band, two to a
tile over the cache control and the output datapath, and none in the SRAM channels.

What failed or went unchecked
-----------------------------

- No metal-only change has been made on the spares. The next release is the first.
- The spares are not tested by scan: their inputs are tied and the spare flops are on no chain, so
  a manufacturing fault in a spare shows only when a change uses it.
- The clock probe times the joined spare flop at SS only, with placement estimates for the leaf
  nets, and does not route the new clock wire.
- The plan reads setup slack from the stage's own extraction, which was up to 10.5 ps optimistic
  against sign-off at some endpoint (run record Release 1.2 recovery, Guards); the spacing table
  carries the 11 ps guard for it.
- The share of spares lies above the usual 1% (1.22%).
- Judgements in ``make signoff`` run one at a time, because the project's checks of the releases
  share work folders. Only the layout of the next release runs beside a judgement.
- ``flow/recovery/power_breakdown.py`` stops on a flop that no clock reaches, so the power
  breakdown by class was not made for release 1.3; the standard-cell totals above come from the
  sign-off power table directly.
