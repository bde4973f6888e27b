Release 1.2 recovery
====================

Release 1.2 recovers area and power on the routed database of release 1.1. The RTL, the results at
the ports, the clock tree, the clock gates, the scan chains, the SRAMs and the padding stay as they
are. ``make recovery-layout`` runs the stages of ``flow/recovery/`` on release 1.1's final layout,
and ``signoff/cube_gather_eco2.toml`` signs the result off with a ``[frozen]`` table.

Diagnosis
---------

Power
~~~~~

The sign-off run of release 1.1 in sign-off run 6 (commit 87640b1) gives the power of every
instance at the typical corner with the workload's activity. ``flow/recovery/power_breakdown.py``
sums it by class, component and unit (standard cells only, in mW; area in um2):

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 10

   * - Class
     - Cells
     - Area
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - registers
     - 11,261
     - 4,128.2
     - 2.499
     - 0.408
     - 0.018
     - 2.925
     - 36.5%
   * - clock tree buffers
     - 844
     - 196.9
     - 1.170
     - 1.142
     - 0.053
     - 2.365
     - 29.5%
   * - clock gates
     - 102
     - 26.8
     - 0.051
     - 0.007
     - 0.000
     - 0.057
     - 0.7%
   * - logic
     - 37,753
     - 4,123.9
     - 0.747
     - 0.907
     - 0.043
     - 1.698
     - 21.2%
   * - other buffers
     - 4,939
     - 358.8
     - 0.102
     - 0.680
     - 0.020
     - 0.802
     - 10.0%
   * - hold buffers
     - 2,682
     - 206.8
     - 0.088
     - 0.080
     - 0.000
     - 0.168
     - 2.1%
   * - all standard cells
     - 57,581
     - 9,041.3
     - 4.657
     - 3.224
     - 0.135
     - 8.016
     - 100%

The SRAMs add 36.155 mW from their Liberty views and 20.800 mW from the specification's estimate
per macro, 56.955 of the block's 64.971 mW. Both are estimates and no recovery target. Logic and
buffers are inverters placed by synthesis counted as logic, and cells that repair added (names
``rebuffer``, ``remap``, ``input``, ``output``, ``load_slew``, ``port_buffer``) as other buffers.
By unit, the standard cells of the front end draw 1.845 mW, the cache 3.182 (its SRAMs aside), the
output datapath 0.542, the register port 0.054 and the clock tree 2.365.

Leakage is 1.7% of standard-cell power at the typical corner, and SLVT cells give 88% of it: 0.119
mW from 6,626 cells (11.5%), against 0.010 from 10,156 LVT and 0.006 from 40,799 RVT cells. 844 of
the SLVT cells are the clock tree's BUFx12, which stays.

The clock tree, the clock gates and the registers draw 69% of standard-cell power and are not
touched. What a recovery can reach is the hold buffers (0.168 mW at most), the leakage of SLVT logic
(about 0.066 mW) and part of the internal and switching power of logic and buffers by smaller drives.
That is about 0.3 mW, 4% of standard-cell power and 0.5% of the block's estimated power.

Hold buffers
~~~~~~~~~~~~

``flow/recovery/slack_table.tcl`` times release 1.1 once for each mode at SS and FF, and writes the
slack and earliest arrival of every pin and the worst hold path through every hold buffer. A buffer's
class is that of its worst path in either mode; its hold slack is the least of both modes at FF;
"without" takes the buffer's own delay off that slack. ``make recovery-diagnosis`` gives this table
with the parasitics of release 1.1's sign-off run (power from the same run):

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 14 14 8 8

   * - Class
     - Buffers
     - Area
     - Power (mW)
     - Hold with, least / median (ps)
     - Hold without, least / median (ps)
     - Guard (ps)
     - Base margin (ps)
   * - SRAM inputs
     - 977
     - 82.2
     - 0.096
     - 55.0 / 93.8
     - -15.3 / 64.2
     - 7
     - 58
   * - register to register
     - 1,057
     - 73.3
     - 0.044
     - 17.5 / 27.0
     - 5.0 / 14.7
     - 7
     - 9
   * - data inputs
     - 571
     - 45.9
     - 0.027
     - 13.1 / 29.3
     - -15.0 / 11.3
     - 12
     - 14
   * - scan hops
     - 55
     - 3.7
     - 0.001
     - 19.3 / 23.8
     - 1.3 / 7.8
     - 8
     - 9
   * - scan inputs
     - 22
     - 1.8
     - 0.000
     - 40.7 / 53.1
     - -0.2 / 33.3
     - 8
     - 38

Two things in the base flow put these buffers there. Repair after the tree and at global route works
on estimated parasitics with the margins of the scan hold record: 9 ps between registers, 14 ps at
the data inputs, 38 ps at the scan inputs and 58 ps at the SRAM inputs, the last two taken as the
largest estimate error of their class. With extracted wires the SRAM inputs keep 55 to 152 ps, so
most of those buffers are not needed. Then hold repair at global route reached a worst end of +8.8
ps in its eighth round, 0.2 ps under its 9 ps margin, and went on for fifteen more rounds at that
worst end, adding 775 of its 1,479 buffers to other ends under the margin (the last 775 hold
buffers by name). The recovery removes 707 of those 775, 537 of the 704 before them and 387 of the
1,203 that repair after the tree added.

The next full layout would repair hold after global route only, on global-route parasitics, with
margins measured there by class, and stop when the worst end is within a picosecond of the margin.
The SRAM inputs would then get a margin near that of the register paths.

Setup slack of the candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is any cell that is not a register, clock gate, clock tree buffer, tie or physical cell,
and that one of the modes times. Its slack is the least setup slack at SS, in either mode, of its
pins. With the parasitics of sign-off:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 18 16

   * - Flavour
     - Candidates
     - Over the floor (38 ps)
     - Over floor + 20 ps
     - Over floor + 100 ps
     - With a smaller drive
   * - SLVT
     - 4,975
     - 4,676
     - 3,708
     - 1,339
     - 1,239
   * - LVT
     - 9,270
     - 8,968
     - 7,701
     - 3,151
     - 531
   * - RVT
     - 28,332
     - 28,269
     - 27,873
     - 23,497
     - 1,804

A smaller drive was left out. One drive step on every one of the 3,574 cells that have one would
free 41.8 um2 (0.46% of the cell area) and some switching power, but each such cell moves its pins,
so all of its nets, about 10,000, would be routed again, against 1,311 for the hold buffers, whose
removal frees 122 um2. A higher threshold voltage keeps the footprint and the pin shapes, so no
wire changes.

Guards
~~~~~~

The stage times the layout from its own extraction (the flow's RC rules, as the final stage
writes it). ``guards.py`` compared it endpoint by endpoint with sign-off's timing on the routed
layouts of releases 1.0 and 1.1 (sign-off run 6). The largest amounts by which the stage read
better than sign-off, over all endpoints of a class in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Class of endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at FF, sign-off under 30 ps
   * - registers
     - 8.5
     - 7.0
     - 4.8
   * - data inputs (from a port)
     - 10.5
     - 11.1
     - 6.5
   * - scan inputs (SI)
     - 6.8
     - 7.9
     - 2.8
   * - SRAM inputs
     - 8.7
     - 6.7
     - none near
   * - outputs
     - stage never better
     - stage never better
     -

With sign-off's parasitics the same timer agrees with sign-off within 0.7 ps at every endpoint, so
the error is the extraction's: sign-off gives the vias a resistance that the flow's rules leave out.
A recovery changes cells, not the wires of a path that stays, so the guards take the largest error
of each class over the whole class, not only near the margin: 11 ps for setup, and for hold 7 ps
between registers and at the SRAM inputs, 8 ps at the scan hops and scan inputs, and 12 ps at the
data inputs and outputs. Every path through a changed cell keeps release 1.1's worst sign-off setup
slack (26.8 ps) plus the setup guard, 38 ps in the stage's timer. A hold buffer goes only where
every endpoint that it reaches keeps its guard, and only where its driver has 20 ps of setup slack
over that floor, since the driver takes over the buffer's loads and wire.

Goals
~~~~~

The goals of ``signoff/cube_gather_eco2.toml`` come from the plan on release 1.1's tables: no cell
added, moved or given another drive; at most 1,950 removed (2,608 hold buffers are not driven by a
port, and the guards leave fewer); at most 8,500 resized (8,651 LVT and 4,380 SLVT candidates keep
the floor at first, and a change of flavour counts as resized); at most 3,000 nets rerouted (the
nets that take over removed buffers' loads, and neighbours that the router takes up); cell area at
most 8,925 um2 (9,041.3 less the 122.3 um2 of the planned removals); power at most 64.90 mW (64.97
less about 0.09 mW of hold buffers and 0.05 mW of leakage).

The stage
---------

``make recovery-layout`` builds release 1.1 if needed and then runs, from ``flow/recovery/``:

#. ``slack_table.tcl`` in four sessions (each mode at SS and FF) on release 1.1's final database and
   the parasitics that its final stage extracted;
#. ``plan.py``: the hold buffers to remove and the candidates, with the guards, the setup floor, the
   load limit of each driver and a 2 ps charge per removal for the new wire;
#. ``threshold.tcl`` at SS in the functional mode: every SLVT candidate moves to LVT at once, those
   whose cell, drivers or driven cells fall under the floor go back, the rest are tried once more
   one at a time, then the same from LVT to RVT;
#. ``recovery_edit.tcl``: the master changes, then the removals inside an incremental global route,
   with the merged nets' wires taken up;
#. release 1.1's ECO stages for detailed routing, fill, the final views and the GDS;
#. ``slack_table.tcl`` on the result and ``check.py``, which fails if the worst setup at SS falls in
   either mode, if an endpoint's hold at FF falls under its guard, or if a pin goes over its slew or
   load limit.

The whole stage takes about five minutes on 6 threads.

Runs
----

Each run started from release 1.1's routed database in the working build. The first ones were
stopped by the stage's own check or by the sign-off command, and each fix went into the next.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 68

   * - Run
     - Removed
     - Resized
     - Result, cause and fix
   * - 1
     - 1,925
     - 8,289
     - The check failed on 51 endpoints, the SRAM write data among them down to -15.5 ps
       (``u_data_low.u_sram/wd_in[48]`` of bank 0, from +106.2). That path has two hold buffers ahead of a
       repair inverter and two behind it, and the plan had linked only buffers that drive one
       another, so each pair spent the whole budget. Each removal is now charged to every endpoint
       that its buffer reaches.
   * - 2
     - 1,910
     - 8,289
     - The check flagged ``scan_in[8]``, an input port counted as an endpoint. It now takes register,
       SRAM and output endpoints only, each with the guard that the plan gave it, and passed.
   * - 3
     - 1,910
     - 8,289
     - The sign-off command's electrical check failed: ``hold7447/Y`` and ``hold7445/Y`` drove 35.3 and
       34.4 fF against their limit of 23.0 fF, with 0.81 ns of slew at SS, because each was left
       driving the write data of four tag SRAMs once the buffer behind it went. The plan now keeps a
       driver under 85% of its load limit with the loads that it takes over, and the check counts the
       pins over a slew or load limit.
   * - 4
     - 1,787
     - 8,289
     - The check failed: hold at ``u_front_end.direction_q[14]/D`` fell from +33.2 to +11.8 ps
       against its 12 ps guard, and the worst setup in scan shift from 734.07 to 733.27 ps. Each
       removal is now charged 2 ps for its new wire, and cells and drivers within 100 ps of the shift
       mode's worst setup keep their threshold voltage.
   * - 5, 6
     - 1,631
     - 8,291
     - The shift mode's worst still fell, to 733.19 ps: its first net, from ``held_wdata[18]``, had been
       routed again although no edit touched it. The frozen check counted 14,603 nets rerouted: the
       master changes inside the incremental global route had sent every net of the 8,291 changed
       cells (18,346) back through the router. The master changes now come before the incremental
       route starts.
   * - 7
     - 1,631
     - 8,291
     - The check passed (setup at SS 20.62 to 20.63 ps in the functional mode, 734.07 unchanged in
       scan shift; hold at FF 6.32 to 6.26 ps at an endpoint that no removal reaches). The frozen check
       counted 2,952 nets rerouted. The sign-off command passed every check but the record, which had
       no row yet, and the project's checks of the layout passed.

While ``threshold.tcl`` was written, a first version moved every candidate whose own pins kept the
floor and dropped the functional worst from 20.62 to 20.51 ps: a driver of a side input of a cell on
the worst path had changed, and its slew reached the worst path through that cell. A cell's slack
now includes its drivers and the outputs of the cells that it drives.

Before and after
----------------

Sign-off figures of release 1.1 (sign-off run 6, commit 87640b1) and of run 7 above. Power is the
workload's at TT; the SRAMs' 57.0 mW is an estimate and the same in both.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Standard cells
     - 57,581
     - 55,950
   * - Cell area
     - 9,041.3 um2
     - 8,919.0 um2
   * - Hold buffers
     - 2,682 (206.8 um2)
     - 1,051 (84.5 um2)
   * - SLVT share of cells
     - 11.5% (6,626)
     - 6.1% (3,413)
   * - Power, whole block
     - 64.971 mW
     - 64.809 mW
   * - Standard cells: internal, switching, leakage
     - 4.657, 3.224, 0.135 mW
     - 4.554, 3.196, 0.103 mW
   * - By class: registers, clock tree and gates, logic, other buffers, hold buffers
     - 2.925, 2.422, 1.698, 0.802, 0.168 mW
     - 2.924, 2.422, 1.637, 0.782, 0.088 mW
   * - Worst setup at SS, functional / scan shift
     - +26.791 / +733.871 ps
     - +26.802 / +733.868 ps
   * - Worst hold at FF, both modes
     - +6.704 ps
     - +6.635 ps
   * - Worst setup at FF, functional
     - +200.7 ps
     - +201.3 ps
   * - Setup endpoints within 10 / 50 ps at SS, functional
     - 0 / 111
     - 0 / 362
   * - Same in scan shift
     - 0 / 0
     - 0 / 0
   * - Nets rerouted, cells added / removed / resized / moved
     - 3,241, 1,700 / 1,079 / 0 / 0 (the ECO)
     - 2,952, 0 / 1,631 / 8,291 / 0
   * - Static IR drop, VDD
     - 1.46%
     - 1.28%
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0

The recovery spends setup slack where it was not needed: 251 more functional endpoints lie within
50 ps of failing, none within 10 ps, and the worst path keeps its slack. Standard-cell power fell by
0.163 mW (2.0%) and its leakage by 23%; the block's power by 0.25%.

.. image:: eco2.png
   :alt: release 1.2, cells moved to a higher threshold voltage and removed hold buffers marked

The picture (``make recovery-image``) marks the 8,291 cells that moved to a higher threshold voltage
and the places of the 1,631 removed hold buffers. The removed buffers lie in the channels between
the SRAMs, along the west edge at the request inputs and at the east end of the band. It was drawn
from the build of sign-off run 7 (the clean checkout of commit b7c3021), whose lists match the run
record and the sign-off. The copy first committed with this record came from the lists of an earlier
trial run and stated 8,289 moved cells and 1,910 removed buffers.

What failed or went unchecked
-----------------------------

- The worst setup in scan shift is 0.003 ps smaller than release 1.1's (733.868 against 733.871 ps,
  the path from ``held_wdata[18]`` into ``captured_wdata[18]``), under a bound of one period in both
  modes. No edit reaches that path; its nets gained coupling to neighbours that the router took up.
  The functional worst grew by 0.011 ps.
- The worst hold at FF fell by 0.07 ps, to +6.6 ps, at a scan hop (``payload_q[227]/SI``) that no
  removal reaches and that was under its guard in release 1.1 already. Every endpoint behind a
  removed buffer keeps its guard in the stage's timer.
- The guards rest on the stage's error on two layouts. The stage's timer with sign-off's parasitics
  agrees with sign-off within 0.7 ps; a recovery that read those would need guards of a picosecond.
- A smaller drive was not tried (see above). Clock tree, clock gates, registers and SRAMs were left
  alone, as the release asks.
