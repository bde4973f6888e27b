Release 1.6, fill_addr_ready at 515 ps
======================================

The requirements give every input from the L1 the fill input delay of 515 ps. Releases 1.0 to 1.4
hold ``fill_addr_ready`` to 470 ps, as their locked limits do, and the grade's review (row DR-36)
found that release 1.4 would miss 515 ps. Release 1.6 closes the 1.067 GHz design at that budget
with a timing change on release 1.4's routed database, with release 1.4's function. ``make
ready-layout`` runs the stages of ``flow/ready/``, and ``signoff/cube_gather_eco6.toml`` signs the
result off against the locked limits of release 1.6. Figures of the stage come from its own
extraction, those of sign-off from the runs named.

Diagnosis
---------

Release 1.4's routed layout was timed at SS with ``fill_addr_ready`` at 515 ps, with the parasitics
of sign-off run 10 (``flow/ready/input_paths.tcl``, one session a mode and corner, output in
``build/ready/diagnosis/``). The input reaches 13 endpoints. Four miss or keep less than the other
inputs into clock gates have (+30.1 to +36.7 ps in sign-off run 10):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoint (setup at SS)
     - At 470 ps
     - At 515 ps
   * - ``u_fill_ports.u_address_gate.u_icg/ENA``
     - +32.8 (sign-off run 10)
     - -13.2
   * - ``u_fill_ports.awaiting_q[3]/D``
     - +57.7
     - +12.7
   * - ``u_fill_ports.awaiting_q[2]/D``
     - +58.3
     - +13.3
   * - ``u_fill_ports.awaiting_q[4]/D``
     - +72.8
     - +27.8
   * - the other nine (``send_q``, ``awaiting_q[1:0]``, ``fill_data_ready``, ``fill_addr_valid``)
     - +76.2 to +199.9
     - +31.2 to +154.9

The worst path runs into the enable of the fill address clock gate, whose clock arrives 85.6 ps
before the registers' mean (194.5 against 280.2 ps), so the path has 85.6 ps less than a path into
a register:

.. list-table::
   :header-rows: 1
   :widths: 20 26 10 11 12 21

   * - Cell
     - Master
     - Delay
     - Place (um)
     - Output wire
     - Layers
   * - ``hold8543``
     - BUFx2 RVT (hold buffer)
     - 25.6
     - 114.3, 135.3
     - 0.3 um
     - M2, M3
   * - ``input87``
     - BUFx2 LVT (input buffer)
     - 29.3
     - 114.2, 135.0
     - 25.2 um, 3 loads
     - M5 (23.3 um)
   * - ``hold8145``
     - HB1xp67 RVT (hold buffer)
     - 35.5
     - 113.7, 111.0
     - 0.2 um
     - M2, M3
   * - ``_057012_``
     - OA21x2 LVT
     - 32.4
     - 113.5, 110.7
     - 10.5 um, 3 loads
     - M3, M4
   * - ``_057013_``
     - INVx1 LVT
     - 24.2
     - 109.8, 110.4
     - 10.9 um, 4 loads
     - M2, M3
   * - ``_065524_``
     - NAND2x1 SLVT
     - 48.8
     - 108.5, 110.7
     - 46.7 um, slew 105 ps
     - M6 (28.7), M7 (17.1)
   * - ``u_address_gate.u_icg``
     - ICGx1 RVT, setup 85.1 ps
     -
     - 79.6, 128.2
     -
     -

The path starts at 801.0 ps and reaches the enable at 1,003.8 ps against 990.5 ps required. Its
largest items are the NAND2x1 at the end of a 47 um wire to the clock gate in the next channel
(48.8 ps), whose 105 ps slew raises the gate's setup time to 85.1 ps, and two hold buffers (61.1
ps). Hold at FF on the same input is met with +26.7 ps (``fill_addr_valid``, through ``hold8543``
and a second hold buffer) and +29.3 ps (``send_q[0]``, through ``hold8145``). The paths into
``awaiting_q[3:2]`` leave ``input87`` through an AND2x2 RVT of 53.4 ps and an INVx1 RVT of 47.8 ps
with fanouts of 4 and 5.

Metal alone
~~~~~~~~~~~

Release 1.4 keeps release 1.3's base layers, so metal alone was tried first:

- Spares. The nearest free spare of any function lies 25.7 um from the clock gate and 25.9 um from
  the NAND2, farther than the wire that it would shorten, because the spare plan keeps the groups
  out of the busiest tiles and away from critical cells. The spares are RVT of drive 1 or 2, so no
  spare has more drive or a lower threshold voltage than the cells on the path.
- Routes. The NAND2's wire is 46.7 um between pins 46.5 um apart, already on M6 and M7, and the
  input buffer's is 25.2 um on M5 for 24 um. No shorter route or higher layer is left.
- Hold buffers. Taking ``hold8145`` out of the path by metal (its load moved to its input net)
  gives the clock gate +16.8 ps but ``awaiting_q[3]`` +10.5 ps, and costs 10.5 ps of hold at FF
  (+16.2 ps). Taking out ``hold8543`` as well gives +38.5 ps of setup but leaves +5.8 ps of hold at
  FF, below the design's worst hold of +6.6 ps. Either removes hold repair that the port's minimum
  input delay of 0 ps needs. These figures are estimates with release 1.4's parasitics.

So metal alone reaches +10 ps only by spending the port's hold margin, and reaches the aim of +29 ps
only by leaving the port with less hold margin than any other path. The base layers change instead.

Change
------

``flow/ready/change.tsv`` lists the smallest change found with the same estimate, five cells on the
paths, each taking SLVT and two a larger size. The hold buffers stay:

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Cell
     - Release 1.4
     - Release 1.6
     - Gain (estimate, each on top of the ones above)
   * - ``_065524_``
     - NAND2x1 SLVT
     - NAND2x2 SLVT
     - +16.7 ps at the clock gate (its enable's slew 105 to 67 ps)
   * - ``_057013_``
     - INVx1 LVT
     - INVx2 SLVT
     - +5.5 ps for SLVT and +11.1 ps for the size, at the clock gate
   * - ``_057012_``
     - OA21x2 LVT
     - OA21x2 SLVT
     - +5.9 ps at the clock gate
   * - ``input87``
     - BUFx2 LVT
     - BUFx2 SLVT
     - +6.2 ps at the clock gate and at ``awaiting_q[3]``
   * - ``_063817_``
     - AND2x2 RVT
     - AND2x2 SLVT
     - +22.5 ps at ``awaiting_q[3:2]``

The estimate gave the clock gate +32.2 ps and every other endpoint at least +41.4 ps, with hold at
FF at +25.2 ps. Resizing the NAND2 alone gave +3.5 ps, and the Vt swaps alone about +4 ps.

``flow/ready/ready_edit.tcl`` swaps the masters on release 1.4's routed database, clears the fill
2 um across and 0.6 um up and down around the two larger cells, holds every other cell in place and
legalizes them with the padding rule: the NAND2x2 moves down one row by 0.324 um, and the INVx2
keeps its right edge, so its left edge moves one site (0.054 um). The four nets of the two larger
cells are routed again incrementally, ``flow/eco/eco_route.tcl`` routes them in detail with the
release's router settings, and ``flow/eco/eco_finish.tcl`` fills the gaps and writes the final
views. The three cells that keep their footprint keep their wires. No RTL, netlist connection,
register or clock tree cell changes.

``runs/eco6.png`` shows the region with the five cells (red), their nets and the fill address clock
gate (blue) in the next channel (``make ready-image``).

The base layers change under the five cells and under the fill around the two larger ones: the
threshold-voltage implant of all five, and the diffusion, gate and local interconnect of the
NAND2x2 and INVx2. Every other cell and every wire outside the rerouted nets is release 1.4's.

Stage
-----

The stage ran on the working build in under a minute (``make ready-gds``), from release 1.4's routed
database, which equals that of sign-off run 10 byte for byte::

    ready: 5 cells take new masters, 2 of them wider
    ready: 161 fill cells cleared around the wider cells
    ready: _065524_ legalized 0.324 um from its place
    ready: _057013_ legalized 0.054 um from its place
    ready: 4 nets to route again
    eco: detailed route done after 0 antenna repair rounds
    [INFO DPL-0001] Placed 158 filler instances.

Detailed routing ended with 0 violations. ``make ready-paths`` times both layouts with the release's
constraints, each from its own extraction::

    ready: func setup at SS, 13 endpoints, worst -14.7 -> +32.2 ps
    ready: func hold at FF, 13 endpoints, worst +25.6 -> +23.8 ps
    ready: shift setup at SS, 13 endpoints, worst +7563.3 -> +7610.2 ps
    ready: shift hold at FF, 13 endpoints, worst +25.6 -> +23.8 ps

After the change the path reaches the gate's enable at 964.6 ps with a slew of 67.7 ps, and the
gate's setup time is 79.0 ps. The NAND2x2 takes 27.3 ps, the INVx2 15.9 ps and the OA21 28.9 ps.

Sign-off
--------

The working build's sign-off run of release 1.6 (``signoff run signoff/cube_gather_eco6.toml``)
passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the release
yet. Every project check passed. Sign-off run 11 then built and judged the release from a clean
checkout of commit 6ec36d7, with the same final DEF byte for byte, and gave SIGNOFF PASS with 29
checks passed and every project check passing (run record Sign-off, eleventh run). From the
command's timing, with its own extraction:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4 (sign-off run 10)
     - Release 1.6 (sign-off run 11)
   * - ``fill_addr_ready`` setup at SS, at 470 ps
     - +32.8 ps (clock gate)
     - +80.9 ps (clock gate)
   * - ``fill_addr_ready`` setup at SS, at 515 ps
     - -12.2 ps (clock gate)
     - +35.9 ps (clock gate), next +55.2 ps (``send_q[3]``)
   * - ``fill_addr_ready`` hold at FF
     - +26.3 ps
     - +24.5 ps
   * - Worst setup at SS, functional / scan shift
     - +26.8 / +734.0 ps
     - +26.8 / +734.0 ps
   * - Total negative slack at SS
     - 0 at 470 ps
     - 0 at 515 ps
   * - Worst hold at FF, functional / scan shift
     - +6.6 / +6.6 ps
     - +6.6 / +6.6 ps
   * - Cells changed
     - (start)
     - 5 resized (Vt or size), 2 moved, 0 added or removed, 8 nets rerouted
   * - Layers changed
     - (start)
     - base layers under 5 cells and the fill around 2, M1 to M7 on 8 nets; M8, M9 and the power
       grid unchanged
   * - tex_clk insertion delay at SS
     - 303.1 ps
     - 303.1 ps
   * - SLVT share
     - 6.0% (3,413 of 56,958)
     - 6.0% (3,417 of 56,958)
   * - Cell area
     - 9,028.0 um2
     - 9,028.1 um2
   * - Workload power at TT
     - 64.810 mW
     - 64.810 mW
   * - Static IR drop, VDD / VSS
     - 1.28% / 1.27%
     - 1.28% / 1.27%
   * - Overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0

Release 1.4's slack at 515 ps is its slack at 470 ps less 45 ps, and release 1.6's at 470 ps its
slack at 515 ps plus 45 ps, since the input delay moves every path from the port alike. The command
reads the gate path 3.7 ps better than the stage's own extraction (+32.2 ps). The worst
functional setup path is release 1.4's, in the corner average, and no path from the port comes
within 9 ps of it.

Equivalence
~~~~~~~~~~~

The function is release 1.4's, so the reference netlist is release 1.4's (``make metal-reference``).
The command proves the routed netlist of release 1.6 equal to it register by register, and its
``rtl`` check proves the routed netlist equal to release 1.4's patched RTL, with 67 of 34,770
compare points left to 20,000 random cycles (the reciprocal's error digits), as in release 1.4.

Open and not checked
--------------------

- The metal-only estimates rest on release 1.4's parasitics with the edited netlist, not on a
  routed trial.
- The change was not tried at FF beyond the paths from the port. The spare check compares every
  worst slack with release 1.4's as signed off, within 0.5 ps, in both modes and at both corners.
- The floorplan check reads a placed layout before fill and fails on any final DEF (reserved-track
  blockages removed, fill beside padded cells), so it does not run on release 1.6. The frozen table,
  the rules report and the spare check's scan coverage hold the floorplan and scan instead.
- The command notes that the design description names release 1.4's flow constraints, which hold
  ``fill_addr_ready`` at 470 ps, while the release's functional mode lists its own.
