Release 1.4 metal-only change
=============================

Release 1.4 makes texel format 3 read as BGRA8 instead of R32F, and makes the change in metal alone
on the routed database of release 1.3. Every cell of release 1.3 keeps its master and place, the
fill included; the change takes seven spares and routes 36 nets again on M1 to M7. The
specification, RTL, model, cases and review rows are the patch ``eco/eco4.patch``, applied on top of
the release 1.1 patch to a copy in ``build/eco4/src/``. ``make metal-layout`` runs the stages of
``flow/metal/`` and ``signoff/cube_gather_eco4.toml`` signs the result off with a ``[frozen]``
table that keeps the base layers. Figures from sign-off come from the working build's sign-off runs
and sign-off run 9 (section Sign-off), those of the stage from its own extraction.

Plan
----

What changes
~~~~~~~~~~~~

The patched RTL changes the next state of eight registers against release 1.1's, as the
equivalence checker lists them (``build/eco4/changed_registers.txt``, release 1.1's synthesized
netlist against the patched copy's):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Registers
     - Change and cone in the release 1.3 netlist
   * - ``u_front_end.side_q[1][4]`` (cycle 1)
     - Format bit 0 as read from the descriptor table. Release 1.3 reads bit 4 of the settings with
       bit 5 folded in (``s4 and not s5``), a 78-gate cone in which the fold of each of the 16
       entries is merged into the read multiplexer. Holding each entry's bit 5 at 0 inside this cone
       alone gives the read of bit 4 as written. Bit 5 enters the cone at 22 pins of 19 gates, each
       of which feeds this register alone.
   * - ``u_output_path.first_format[1:0]`` (cycle 17)
     - ``tx_format`` through an inverter and a hold buffer each. Format 3 becomes 0.
   * - ``u_output_path.first_channel[1]`` (cycle 17)
     - ``tx_select[1]`` and not ``tx_compare_enable`` (one NOR2). Bit 1 is inverted for format 3
       when bit 0 is clear, so red reads byte 2 and blue byte 0, and a compare reads byte 2.
   * - ``use_average_q`` of the four output stages (cycle 18)
     - NOR2 of each texel's ``second_synthesized`` with one shared AO21 term. The term becomes
       ``not compare and (channel not 0 or not float)``, so the synthesized texel takes the corner
       fraction under compare whichever channel the compare reads.

The change needs no register, so no spare flop and no clock pin joins the tree. It fits the spares
of release 1.3; no base-layer change was needed.

Gates and spares
~~~~~~~~~~~~~~~~

``flow/metal/change.tsv`` writes the change as six gates and one constant line. Nets are named
through register pins: ``D:u_output_path.first_format[0]`` is the net now on that pin (the hold
buffer's output), and ``...use_average_q<NOR2.B`` steps to input B of the NOR2 that drives it.
``flow/metal/resolve.py`` takes for each gate the free spare of its function with the least summed
distance to the pins that the gate joins:

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 16 24

   * - Gate
     - Function
     - Spare
     - Farthest pin
     - Estimate at SS
   * - ``not_bgra``
     - NAND2 of both held format bits
     - group 64
     - 6.9 um
     - about 45 ps
   * - ``format_low``, ``format_high``
     - AND2 of each held bit with ``not_bgra``
     - groups 64, 65
     - 5.9, 7.2 um
     - about 45 ps each
   * - ``swap_red_blue``
     - NOR2 of ``not_bgra`` and channel bit 0
     - group 64
     - 13.5 um
     - about 55 ps
   * - ``channel_high``
     - XOR2 of channel bit 1 and ``swap_red_blue``
     - group 62
     - 12.4 um
     - about 55 ps
   * - ``average_term``
     - AO22: not compare and channel not 0, or not compare and not float; takes over the net of
       the AO21, whose output is left open
     - group 65
     - 34.1 um (the same four loads as the AO21)
     - about the AO21's delay
   * - constant 0 (16 pins)
     - spare tie nets of groups 7 (12 pins), 8 (3) and 1 (1), at most 12 pins beyond each group's
       own
     - -
     - 13.3 um
     - none
   * - constant 1 (6 pins)
     - one spare inverter of group 7, its input left on the tie net
     - group 7
     - 3.6 um
     - none

Seven spares are used: two AND2x2 and one each of NAND2x1, NOR2x1, XOR2x2, AO22x1 and INVx1.

Timing estimate
~~~~~~~~~~~~~~~

The estimate takes release 1.3's wire table (run record Release 1.3 spare cells, Spacing): a gate
with its wire out and back costs 39 ps at 5 um and 51 ps at 10 um at SS. With release 1.3's
sign-off slacks, the plan expected at SS:

- ``first_format``: two gates, about 90 ps, from +743.7 and +748.2 ps to about +650 ps;
- ``first_channel[1]``: three gates on the format side, about 150 ps, from +682.4 to about +530 ps;
- ``use_average_q``: the AO22 in the AO21's place on the same net, a few picoseconds to +35 ps
  for its second pair, from +590.7 ps at the least;
- ``side_q[1][4]``: no gate added and 22 inputs held, at most a few picoseconds of coupling from
  the tie wires, from +60.9 ps, the nearest of the changed paths to the worst (+26.8 ps).

Hold at FF only gains: every new gate adds delay behind the kept hold buffers (+14.6 to +24.0 ps
before), and a held input removes its paths. No hold repair was planned.

Goals
~~~~~

Set from the plan before the first sign-off run: cells added, removed, resized and moved 0; nets
rerouted at most 100 (36 whose pins change, and as many neighbours again); cell area at most
9,028.1 um2 (no cell added); workload power at most 64.82 mW (the used spares switch only when the
format or the channel select changes from one request to the next).

Runs
----

Stage run
~~~~~~~~~

The stage applied the 46 pin moves, took up the wires of the 36 nets whose pins changed and routed
them again, in about two minutes with GDS:

::

   metal: 7 spares taken, 46 pins joined to nets
   metal: wires of 30 nets taken up, 36 nets to route
   metal: placement unchanged and legal

The router reported no violation. The stage's check passed every item; the worst slacks of its own timer moved by at most 0.03 ps
(scan shift setup at SS, +734.066 to +734.036 ps):

::

   PASS ties: 84 tie nets, at most 36 inputs each, 7 spares used by the change and the rest with
        outputs open, 16 design pins tied by the change, 0 faults
   PASS worst setup at SS in func: 20.632 -> 20.632 ps (+0.000, bar -0.5)
   PASS worst hold at FF in func: 6.256 -> 6.256 ps (+0.000, bar -0.5)

Equivalence
~~~~~~~~~~~

The sign-off command's ``equiv`` check, which compares the routed netlist with the patched copy's
synthesized netlist, left 47 registers undecided, all in the reciprocal's product stages:

::

   ERROR equiv        5 of 6 items passed, 691 s
           error registers: 47 of 11261 registers' next states are undecided:
           u_front_end.u_projection.u_reciprocal.error_digit_q5[21], ...

No edit of the change reaches the reciprocal. The patched copy's synthesis differs from release
1.1's in about 6,000 cells throughout the netlist, although only two modules changed (each of the
two RTL changes alone gave the same scale of difference), so the reciprocal's products are mapped
differently from the layout's and the command's SAT search stops at its conflict limit. A second run
with ``patience = 4`` took 2,510 s and left the same 47. The command's ``rtl`` check, against the
patched RTL, passed (183 of 34,770 points on random cycles). The equivalence checker then proved
the routed netlist equal to the patched copy's synthesized netlist, register by register with
scan_en low, in about four minutes (``make metal-equiv``). The item stands
in ``signoff/pending`` as a tool row, and ``make metal-equiv`` is one of the release's project
checks. The same proof of the netlist after the edit, against the RTL rather than the synthesized
netlist, ended inconclusive after 30 minutes and was dropped.

A second attempt, made with release 1.6, gives the command a reference netlist that suits a
metal-only change: release 1.3's reference netlist (release 1.1's synthesized netlist) with the
change applied gate by gate by ``flow/metal/reference.py`` (``make metal-reference``): 6 gates
added, 3 register pins moved, 1 net taken from its driver and 20 pins of the descriptor read's cone
tied low. The reference keeps release 1.3's cells, so the routed netlist pairs with it register for
register. On the working build the command's ``equiv`` check then passed in 75 s with nothing
undecided (``points.txt`` empty), and its ``rtl`` check passed with 183 of 34,770 points on random
cycles, as before. The project's proofs of the reference: equal to the resynthesized netlist,
register by register, in under a minute (``make metal-reference-equiv``, now one of the release's
project checks); equal to the patched RTL in 1,553 s (``make metal-reference-rtl``, outside ``make
signoff`` for its time); and a reference built from a change list whose ``not_bgra`` NAND2 is a
NOR2 proved different, first at ``u_output_path.first_format[0]``, in 5 s (``make
metal-reference-mutant``). The pending row is gone from sign-off run 11 on.

Project checks
~~~~~~~~~~~~~~

The first run of the project checks on the layout failed the reset run after a scan shift:

::

   scan_reset: ERROR case 3 (both resets): result 19700000000000000000000000000000000,
   the model gives 197000000003f8000003f80000000000000

The script took its reference model from the project's own folder, which is release 1.0's and reads
format 3 as R32F, and its case 3 drew a format 3 descriptor. It now takes the model beside the design
that it is given, and passes on releases 1.3 and 1.4 (6 cases, 212 checks each). The same run also
started release 1.0's synthesis again, because the checks named the patched copy's design file in
``DESIGN``, which feeds that synthesis; it was stopped before any layout was written, and the checks
now name it in ``CHECK_DESIGN``.

Sign-off
~~~~~~~~

On the working build, the checks that the run reached before it was stopped to free memory for
sign-off run 9 passed (slack, frozen, bench, coverage, LVS among them). Sign-off run 9 rebuilt every
release from a clean checkout (run record Sign-off, ninth run). Release 1.4's final DEF equals the
working build's byte for byte, and its judgement ended::

   SIGNOFF OPEN cube_gather_eco4 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   metal-checks: every project check of the changed layout passed
   metal-judge: release 1.4 open, every miss is listed in signoff/pending and every project check passed

``signoff run signoff/cube_gather_eco4.toml --release --out build/signoff/eco4_release`` on the
same build then took 38 minutes. Nothing may be open at a release, so the pending equivalence item
fails there, and every other bar passes, the record check with 17 of 17 figures within 2% among
them::

    ERROR equiv        5 of 6 items passed, 1068 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cube_gather_eco4 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

Release 1.3 in sign-off run 8 and release 1.4 in sign-off run 9.
Power is at the typical corner with the workload's activity; 57.0 mW of it is the SRAMs' estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Spares used, free
     - none, 924 (and 84 tie cells)
     - 2 AND2x2, 1 each of NAND2x1, NOR2x1, XOR2x2, AO22x1, INVx1; 917 free
   * - Cells added, removed, resized, moved
     - 1,008, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - 142
     - 36, no neighbour
   * - Wire length, vias
     - 519,924 um, 646,289
     - 520,034 um, 646,348
   * - Worst setup at SS, functional / scan shift
     - +26.802 / +733.868 ps
     - +26.802 / +733.987 ps
   * - Worst hold at FF, functional / scan shift
     - +6.635 / +6.635 ps
     - +6.635 / +6.635 ps
   * - Worst setup at SS into the changed registers
     - +60.9 ps (``side_q[1][4]``)
     - +62.2 ps (``side_q[1][4]``)
   * - Worst hold at FF into the changed registers
     - +14.6 ps (``first_format[1]``)
     - +18.0 ps (``use_average_q`` of texel 1)
   * - tex_clk mean arrival at SS, clock skew
     - 261.24 ps, 31.02 ps
     - 261.24 ps, 31.02 ps
   * - Workload power
     - 64.809 mW
     - 64.810 mW
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Rules report, SLVT share
     - clean, 30,563 padded cells; 6.0%
     - clean, 30,563 padded cells (the used AO22x1 among the 168 padded spares); 6.0%
   * - tex_clk insertion delay at SS (own script)
     - 303.1 ps
     - 303.1 ps

Each changed register at SS (setup, functional) and FF (hold, functional), from the sign-off
command's timing tables of sign-off runs 8 and 9:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Register
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - ``u_front_end.side_q[1][4]``
     - +60.9
     - +62.2
     - +54.6
     - +54.0
   * - ``u_output_path.first_format[0]``
     - +743.7
     - +630.1
     - +17.6
     - +41.2
   * - ``u_output_path.first_format[1]``
     - +748.2
     - +628.8
     - +14.6
     - +42.7
   * - ``u_output_path.first_channel[1]``
     - +682.4
     - +550.0
     - +24.0
     - +45.9
   * - ``use_average_q``, texels 0 to 3
     - +590.7 to +618.6
     - +557.4 to +586.1
     - +18.0 to +37.9
     - +18.0 to +37.9

The setup estimates held within 20 ps. ``side_q[1][4]`` gained 1.3 ps at SS: its worst path runs
through the OA33 whose B2 input is now tied, and that gate's delay fell from 69.65 to 69.42 ps in
the stage's timer, every other gate of the path within 0.02 ps. Its hold at FF lost 0.6 ps to the
same OA33 and OR gates with held inputs. The worst ``first_format[0]`` path now starts at
``tx_format[1]``, which reaches the AND2 through ``not_bgra``. The ``use_average_q`` setup paths lost
33 ps to the AO22's extra input pair and its place 34 um from its farthest load, and their worst
setup path at FF now starts at ``second_compare_enable`` rather than ``second_channel[0]``. The stage's own
timer read ``side_q[1][4]`` 1.8 ps worse (+45.9 to +44.1 ps), because it puts the request budget's
reference, the mean tex_clk arrival, 1.96 ps later in release 1.4's session; sign-off's mean
arrival moved by 0.007 ps.

Power by class
~~~~~~~~~~~~~~

``make metal-power-breakdown`` splits the standard-cell power of the sign-off power tables of
sign-off run 9 by class (in mW at the typical corner, with the workload's activity; the spares form
a class of their own, and the spares that release 1.4 uses count as logic). Release 1.3 had no such
table before, because the breakdown stopped on its unclocked spare flops.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Cells 1.3
     - Leakage 1.3
     - Total 1.3
     - Cells 1.4
     - Leakage 1.4
     - Total 1.4
   * - registers
     - 11,261
     - 0.0183
     - 2.924
     - 11,261
     - 0.0183
     - 2.924
   * - clock gates
     - 102
     - 0.0000
     - 0.057
     - 102
     - 0.0000
     - 0.057
   * - clock tree buffers
     - 844
     - 0.0529
     - 2.366
     - 844
     - 0.0529
     - 2.366
   * - hold buffers
     - 1,051
     - 0.0000
     - 0.088
     - 1,051
     - 0.0000
     - 0.088
   * - other buffers
     - 4,939
     - 0.0109
     - 0.782
     - 4,940
     - 0.0109
     - 0.782
   * - logic
     - 37,753
     - 0.0210
     - 1.638
     - 37,748
     - 0.0210
     - 1.638
   * - cut off by the change
     - none
     -
     -
     - 11
     - 0.0000
     - 0.000
   * - spares
     - 1,008
     - 0.0001
     - 0.000
     - 1,001
     - 0.0001
     - 0.000
   * - standard cells
     - 56,958
     - 0.1033
     - 7.854
     - 56,958
     - 0.1033
     - 7.855

The 11 cells cut off are the AO21 whose output the AO22 took over and the inverters and gates of
the descriptor read whose every load is now tied; they keep leaking (under 0.1 uW). The used spares
moved seven cells from the spares to logic and buffers. The change adds 0.9 uW of switching power,
which the workload figure shows as 64.809 to 64.810 mW.

.. image:: eco4.png
   :alt: release 1.4, used spares and the wires of the change

The picture (``make metal-image``, from the build of sign-off run 9) marks the seven used spares in
red and the free ones with the tie cells (1,001) in grey, and draws the 36 nets that the change routed again: the descriptor
read's ties in the south-west and the output datapath's gates in the east.

What failed or went unchecked
-----------------------------

- Until sign-off run 11 the sign-off command's equivalence proof was undecided on 47 reciprocal
  registers against the resynthesized netlist; the project's netlist proof stood in, and the
  pending row kept release 1.4 from a SIGNOFF PASS. Against the gate-level reference it passes. The
  script that writes the reference resolves each step by structure, so a mismatch that still
  resolves (an input order swapped by the router, say) is caught by the proofs alone, and only one
  mutant of the change list (a gate's function) was tried.
- The used spares were never tested before use, since their inputs were tied, and the project
  has no manufacturing test beyond the scan shift, so a fault in a used spare or on one of the 22
  tied pins would show only in function.
- The timing estimate of the plan was made from the wire table and the resolver's distances, not
  from a timing run of the edited database before routing.
- No spare flop was used, so the clock probe of release 1.3 was not put to the test.
