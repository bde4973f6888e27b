Release 1.7, one 256x128 data SRAM per bank
============================================

Release 1.7 builds release 1.6's function again from its RTL with one ``fakeram_256x128`` data SRAM
in each bank in place of the two ``fakeram_256x64``, in release 1.0's outline and with its pins.
``make data128-source`` copies the project to ``build/data128/src/`` and applies
``eco/eco1.patch``, ``eco/eco4.patch`` and ``eco/data128.patch``. The last one makes the bank's two
data wrappers one 128-bit wrapper and adds the derivative's specification and review rows. The copy
builds in its own build folder with the derivative's constraints
(``constraints/cube_gather_data128_*.sdc``, release 1.6's with the wider macro in the SRAM derate),
its macros (``SRAM_MACROS``), its floorplan script (``flow/data128/floorplan.py``) and its flow
settings (``flow/data128/config.mk``). ``signoff/cube_gather_data128.toml`` signs it off.

Figures marked "flow" come from the flow's own extraction read in OpenROAD, "placement" figures
from ideal clocks and wires estimated from placement, and the others from the sign-off command.

Synthesis and the testbench
---------------------------

The derivative synthesizes to 49,790 cells (49,782 standard cells, 11,261 registers, 12.5% SLVT,
7,457.2 um2 of standard cells) and 8 macros. The locked testbench passes all 12 runs on the
derivative's RTL with the plain-write model ``sim/fakeram_256x128.sv``, the replace run (a refill
over a valid line) included, at 21 cycles of hit latency and 1,000 gathers in 1,000 cycles
(``make data128-bench``).

Floorplans
----------

Both floorplans place the eight macros in one row along the core's north edge, unflipped in y, in
two groups with the fill channel between them under the fill pins: the data pair of banks 0 and 1
and their tag column in the west group, those of banks 2 and 3 in the east group. Each data pair
faces across a 10.064 um channel, the tags of a column stand one 0.432 um step apart, and the band
under the row is capped at 60% and the two data channels at 50%.

Floorplan F1 centred the fill channel on the core and rounded the tag columns to the nearest grid
step. The floorplan check failed on it: ``FAIL fill pins: 172 on the top edge within 87.4 to 137.4
um, 1 outside, first fill_addr[10] at (87.32, 140.36)``. Release 1.0's fill pins span x 87.324 to
137.244 um, and the west tag column's pin edge lay at 87.416 um. Floorplan F2 rounds the west tag
column down and the east one up, which widens the fill channel to 50.392 um (x 86.984 to 137.376 um)
over every fill pin and leaves the row 0.280 um west of the centre. F2 is the floorplan of release
1.7. Its check (``make data128-floorplan-check``) passes 48 items:

.. code-block:: text

   PASS row centred: 33.696 to 190.384 um, -0.280 um off centre
   PASS west tag column: x 78.624 and 78.624 um, upper top 138.240 um, 0.432 um between the tags
   PASS band density: 34.3% with padding, limit 60%
   PASS west data channel density: 23.8% with padding, limit 50%
   PASS east data channel density: 23.9% with padding, limit 50%
   INFO fill channel density: 55.1% with padding
   INFO west strip density: 55.8% with padding
   INFO east strip density: 55.7% with padding
   PASS fill pins: 172 on the top edge within 87.0 to 137.4 um
   check_floorplan: 48 passed, 0 failed, 0 skipped

The strips are 31.5 um (west) and 32.1 um (east) wide, the band 51.6 um tall, and the
utilization after placement 52.6%.

Judged at placement
-------------------

Each floorplan was placed and timed at SS with ideal clocks (``scripts/timing_triage.tcl``,
``scripts/cache_paths.tcl``), and routed globally for its congestion (``make place-congestion`` in
the copy). Release 1.0's placement was read the same way with release 1.6's constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (placement, ``3_5_place_dp``)
     - Release 1.0
     - F1
     - F2
   * - Worst setup, TNS
     - +5.1, 0
     - +19.0, 0
     - +15.2, 0
   * - Tag words to the miss decision, worst bank
     - +54.3
     - +64.5
     - +75.7
   * - Data words through the crossbar, worst bank
     - +126.4
     - +95.7
     - +76.7
   * - Global route usage, tightest gcell
     - 21.45%, 93%
     - 22.26%, 92%
     - 22.15%, 89%
   * - Global route wire length (um)
     - 590,583
     - 612,369
     - 609,287

Release 1.0's worst setup path at placement lies in the corner average, and its worst tag path
ends at bank 1's address register, the derivative's at a parked word.

The worst miss-decision path of F2 (design review, row DV-04) runs from bank 1's registered tag word
20 through the tag compare (XOR2, AND2 and two AND5) to the hit select of the parked word, 18
stages and 797.5 ps, +75.7 ps. The worst path from the data words (row DV-05) runs from bank 2's
registered word 84 through the crossbar (OA332, OA21, AND5, OA22) into the same parked word, 13
stages, +76.7 ps. Both end at ``u_cache.u_parked_queue.word_q[244]``. Per bank, the tag words
have +75.7 to +113.6 ps and the data words +76.7 to +124.6 ps. The interfaces at placement: request
in +50.4, request out +77.8, result in +40.9, result out +106.5, fill address in +101.8, fill
address out +151.1, fill data in +90.3, fill data out +121.7, register in +2,837.4 and register out
+2,769.1 ps.

The data paths of F2 have about 50 ps less than release 1.0's, as the plan expected from the longer
wires to the middle, and still more than the reciprocal's and the corner average's register paths.
F1 and F2 differ only by the 0.432 um of the west tag column, and their paths by the placer's
scatter. The
global router's tightest gcell lies in the east data channel at the read pins (x 160.7 to 163.0 um,
y 63.8 to 66.1 um), not at the band's ends, and no part of the die is over its capacity. The group
select of design review row DV-01 was therefore not made, and the latency stays at 21 and 22
cycles.

Routed layouts
--------------

The flow then ran through the tree, routing and fill with release 1.0's settings, and the spare
cells were added by the stages of release 1.3 with the grade's spacing.

D1 (F2, release 1.0's settings): the spare check failed on its own bar.

.. code-block:: text

   FAIL worst setup at SS in func: 8.132 -> 6.330 ps (-1.802, bar -0.5)

The worst path ran from ``fill_addr_ready`` through three hold buffers into ``awaiting_q[3]`` of the
fill ports. No wire of the path changed with the spares, and the spare flops' clocks are tied low.
The input's 515 ps counts from the register whose clock arrival lies nearest the mean, and with the
spares another register (``base[20]`` of descriptor 0 in place of ``major_exp[1]`` of the face
select) became the nearest, whose arrival is 1.8 ps later: the mean itself moved by 0.006 ps. Any
input path that sets the worst slack moves with that reference.

D2 repaired ``fill_addr_ready`` against 535 ps after the tree (``flow/data128/repair_margins.tcl``,
sourced by ``flow/cts/post_cts.tcl`` where the flow settings name it). The worst slack rose to
+20.6 ps, now on ``fill_data_valid``, and moved with the spares by the same mechanism:
``FAIL worst setup at SS in func: 20.616 -> 18.404 ps (-2.212, bar -0.5)``.

D3 repairs every input from the L1 (``fill_addr_ready``, ``fill_data_valid``, ``fill_data``)
against 535 ps. The worst path is now a register path in the reciprocal, and the spare check
passes:

.. code-block:: text

   PASS worst setup at SS in func: 19.924 -> 19.930 ps (+0.006, bar -0.5)
   PASS worst hold at FF in func: 9.054 -> 9.054 ps (+0.000, bar -0.5)
   PASS worst setup at SS in shift: 737.231 -> 737.231 ps (+0.000, bar -0.5)
   spare_check: 12 passed, 0 failed

In D3's slack tables ``res_ready`` into a result buffer entry's clock gate has +21.3 ps and
``fill_addr_ready`` +29.0 ps. The spare plan placed 900 spares in 75 groups.

On the routed layout with spares, read with the flow's extraction and the built tree
(``scripts/cache_paths.tcl`` with the SPEF), the miss decision and the crossbar keep their margin,
and release 1.0's final layout reads alike:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst path at SS, routed (flow)
     - Release 1.0
     - Release 1.7 (D3)
   * - Tag words, by bank
     - +107.6 to +123.6 ps
     - +102.6 to +127.5 ps
   * - Data words through the crossbar, by bank
     - +122.3 to +165.4 ps
     - +142.9 to +162.9 ps

``make data128-paths`` on D3 (flow extraction): worst setup +20.1 ps in the reciprocal, then the
corner average +30.0 and the result buffer +30.7 ps; worst hold +9.1 ps; scan shift setup +777.1 and
hold +13.6 ps. By interface, setup and hold: request in +45.0 and +16.8, request out +164.6 and
+83.3, result in +30.7 and +43.0, result out +139.3 and +60.7, fill address in +38.5 and +32.7,
fill address out +144.2 and +72.3, fill data in +46.3 and +19.3, fill data out +116.5 and +76.6,
register in +2,755.1 and +15.1, register out +2,727.0 and +52.8 ps.

The project's checks on D3 (``make data128-checks``): the spare check, floorplan check, rules report
(clean, 30,575 padded cells of which 154 spares, 260 clock nets above the leaves, 16,395 M7
shapes), insertion delay (290.0 ps at bank 0's data SRAM clock pin, earliest sink 220.1 ps), Vt
share (9.1% SLVT of 58,300 standard cells, 9,103.6 um2), scan shift through all nine chains
(26,633 outputs over 4,209 cycles), reset after a scan shift (6 cases), the four-state reset check
on the RTL, the synthesized and the final netlist, the feed points, and the hand-off views and their
constraints all passed. The views check first failed, since it expected 12 SRAM macros
(``views_check: FAIL found 8 of 12 SRAM macros``), and now takes the configuration's count.

The insertion delay came out 13 ps under release 1.0's 303.1 ps, where the plan expected about
15 ps more (design review, row DV-06). The latest sink is a data SRAM's clock pin, as in release
1.0, and the data SRAMs' clock pins lie at the north edge 51 to 62 um off the centre line, about
200 um from the root by Manhattan distance. The plan scaled release 1.0's delay with that distance,
which the built tree does not follow. The insertion-delay check now lists the cells on the way to
the earliest and the latest sink (commit 443db8f, read on D3 and on release 1.0's final layout of
the working build): the built tree reaches bank 0's data SRAM through 7 BUFx12 cells, the last
being the buffer that hangs the SRAM's clock pin on the register tree, against 8 in release 1.0.
The tree builder balanced the register tree with one level fewer on that branch, and one buffer
stage is worth about 25 to 35 ps at SS, of which the longer wires to the north row take back part.
The earliest sink, a register behind a stage clock gate, is behind 8 cells against 7.

Sign-off
--------

Sign-off run 13 (``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of commit
d2a74a6 with an empty build folder) laid out and judged releases 1.0 to 1.7 in one run of 155
minutes (run record Sign-off, thirteenth run). Release 1.7's verdict:

.. code-block:: text

   SIGNOFF PASS cube_gather_data128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   data128-judge: release 1.7 signed off
   signoff: release 1.7 signed off

Sign-off run 12 (commit 91d9fce) had stopped at release 1.6's layout, whose design description's
folder a clean build did not have (fixed in commit efb10f9), and releases 1.6 and 1.7 were then
judged on its build with the same verdicts and figures.

The final DEF of run 13 equals the working build's D3 byte for byte. Every project check passed, the
spare check with the same figures as D3. The testbench passes on the RTL, the synthesized and the
final netlist (every run from four start states, the replace run included), with 99.7% of lines and
99.5% of branches covered and 28 of 30 mutants (19 of 20 control) caught. The survivors are numbers
13, 28 and 92 of the derivative's draw: the same three mutations as release 1.6's 13, 27 and 92 (a
clock gate's scan enable inverted, a rounding carry's exponent bit stuck at 1, and a fetch flag
stuck at 1 in the miss decision's slot match), since the draw counts the changed bank and wrapper.
The run record Surviving mutants gives their proofs and arguments. The rtl check proves 11,191 of
11,261 registers' next states and leaves 70 compare points of the reciprocal's error digits to
random cycles, as in every release. The DRC deck of the sign-off command ran on 69 of the 345
windows of 10 um, a fifth, as its help says for a die of this size. Runs 12 and 13 drew the same 69
windows, and none of them covers either tag gap of design review row DV-03 (x 78.624 to 86.984 and
137.376 to 145.736 um, y 95.808 to 96.240 um; the nearest drawn windows end at x 88.34 and 136.24
um). The floorplan check holds the gaps' 0.432 um step. In their stead the probe of ``make
data128-tag-gap-probe`` (commit b47528c) clipped run 13's final GDS 4 um around each gap, ran the
platform's KLayout deck on each clip and listed the markers that touch the gap: only V4.M5.AUX.2 and
V5.M6.AUX.2 (8 and 2 in the west gap, 14 and 6 in the east), the two via rules that the sign-off's
run of the kit's deck marks 10,066 and 9,050 times in its 69 windows and passes as a stock block's
markers. On the working build's D3, with a 10 nm wide M2 line drawn across each gap
(``PROBE_INJECT=--inject``), it listed an M2.W.1 marker in each as well. The kit ships no GDS for
its SRAMs, so their M4 supply stripes, the concern of DV-03, are not drawn in the GDS at all: by the
LEF they stand 0.480 um apart across each gap, against the 0.072 um that wide M4 needs.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (sign-off runs 12 and 13)
     - Release 1.6
     - Release 1.7
   * - Worst setup at SS, functional, TNS
     - +26.8 ps (corner average), 0
     - +24.2 ps (``res_ready`` into a result buffer entry's clock gate), 0
   * - Worst setup at SS, scan shift, TNS
     - +734.0 ps, 0
     - +734.1 ps, 0
   * - Worst hold at FF, functional and scan shift
     - +6.6 ps
     - +8.7 ps
   * - ``tex_clk`` insertion delay at SS (project's check)
     - 303.1 ps
     - 290.0 ps
   * - Port-register skew, clock-pin slew
     - 15.2 ps, 28.9 ps
     - 16.2 ps, 26.1 ps
   * - SLVT share of cells
     - 6.0%
     - 9.1%
   * - Standard cells (spares)
     - 56,958 (1,008)
     - 58,300 (900)
   * - Cell area
     - 9,028.1 um2
     - 9,103.6 um2
   * - Signal wire length, vias
     - 520,034 um, 646,349
     - 514,046 um, 659,798
   * - Global route overflow, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - Workload power at TT (of it SRAMs)
     - 64.81 mW (56.96)
     - 52.67 mW (44.93)
   * - Static IR drop, VDD and VSS
     - 1.28% and 1.27%
     - 1.17% and 1.05%
   * - SRAM macros
     - 12 (4 tag, 8 data)
     - 8 (4 tag, 4 data)

Release 1.6's figures are those of sign-off run 11 again, and run 13 gave the same figures for both
releases. The SRAM power of both is an estimate: the
command notes that a macro's power is only what its typical-only Liberty view and ``power.macro_mw``
state. Release 1.7 has four macros fewer, and its SRAM power fell by 12.0 mW although the estimate
at full rate is the same 20.8 mW. The command's per-instance power list (``power/instances.tsv`` of
both judgements, read on the working build) explains it: every SRAM shows 3.006 to 3.030 mW there
whatever its master: 2.875 mW of clock-pin energy (1.345 pJ on each clock edge in all three masters'
views, at 1.067 GHz) and 0.129 mW of leakage, and the SRAM figure is that sum plus the 20.8 mW
estimate: 12 x 3.0 + 20.8 = 56.9 mW and 8 x 3.0 + 20.8 = 44.9 mW. The views' clock energy does not
grow with the word, so four macros fewer read 12.0 mW less.

``signoff run signoff/cube_gather_data128.toml --release --out build/signoff/data128_release`` on
the build of run 13 then passed the release bars in 14 minutes (29 minutes on run 12's build), with
the record check against the run's rows::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather_data128: 30 passed; not applicable: antenna, rebuilt, levels, faults

What went unchecked: the sign-off's DRC does not draw the tag gaps, for which the probe above
stands in.
