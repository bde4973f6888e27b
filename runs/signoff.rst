Sign-off
========

Ten whole runs of ``make signoff`` were made on clean checkouts, each rebuilding from the RTL to
GDS on 6 threads and then running the sign-off command and the project's own checks. The release
run of the sign-off command followed the fourth on the same build.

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

Fourth whole run (commit 40cb7f0)
---------------------------------

This run follows the scan chains stitched along the clock tree and the hold margins set by path
class (the run records, Scan shift hold). It was made with ``--record`` and took 38 minutes on 6
threads, and its figures are now the record in this folder. Every check passed::

    PASS  slack        42 of 42 items passed, 578 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  gatesim      24 of 24 items passed, 1614 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1783 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The project's own checks passed with it, the new ones among them::

    power-sources: signoff/cube_gather.power.toml matches the final layout
    check_floorplan: 48 passed, 0 failed, 0 skipped
    check_rules: 0 violations in .../6_final.def
    clock_insertion: PASS insertion delay of tex_clk is 303.2 ps, at most 350 ps
    cell_count: SLVT share 10.1% is within 25%
    scan_shift: PASS, 26633 outputs and 1247302 flop states checked over 4209 cycles
    scan_reset: PASS, 6 cases, 212 checks, every result and register read as the model gives
    reset_xcheck: PASS, no unknown control output in 794 tex_clk cycles after reset
    proofs: 16 passed, 0 failed

The goals check now holds the die area to the outline fixed at RTL freeze (31,539.5 um2). Three
mutants survive, 13, 27 and 92, and the proofs of ``make mutant-proofs`` stand for them (run
record Surviving mutants). ``make views-check`` on this run's final layout read back every view.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
     - Fourth run
   * - setup_slack_func_SS_ns
     - 0.02276
     - 0.03474
     - 0.02677
   * - hold_slack_ns
     - 0.005574
     - 0.004575
     - 0.006514
   * - clock_latency_ns
     - 0.2519
     - 0.2606
     - 0.2611
   * - clock_skew_ns
     - 0.02899
     - 0.03326
     - 0.03108
   * - port_skew_ns
     - 0.01177
     - 0.01481
     - 0.01514
   * - clock_slew_ps
     - 28.71
     - 29.08
     - 28.92
   * - ir_drop_pct
     - 1.311
     - 1.421
     - 1.457
   * - power_mw
     - 65.25
     - 64.83
     - 64.90
   * - placed_cells
     - 59,894
     - 59,606
     - 56,960
   * - cell_area_um2
     - 9176
     - 9148
     - 8977
   * - utilisation_pct
     - 54.51
     - 54.42
     - 53.85
   * - wire_length_um
     - 4.878e+05
     - 4.882e+05
     - 5.142e+05
   * - vias
     - 644,957
     - 642,406
     - 640,316
   * - router_violations
     - 0
     - 0
     - 0
   * - drc_violations
     - 0
     - 0
     - 0
   * - mutants_percent
     - 93.33
     - 93.33
     - 93.33
   * - control_mutants_percent
     - 90
     - 90
     - 95
   * - lines_percent
     - 99.74
     - 99.74
     - 99.74
   * - branches_percent
     - 99.54
     - 99.54
     - 99.54

Release run (commit 40cb7f0)
----------------------------

``signoff run signoff/cube_gather.toml --release -j 12`` ran on the build of the fourth run, with
its renewed record, and took 30 minutes. Every check passed, the record check among them, which
found all 17 figures within 2% of the record::

    PASS  ir           2 of 2 items passed, 1364 s
    PASS  sdc          23 of 23 items passed, 1820 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the fourth run's. ``make views-check`` then built the hand-off views from the
same final layout and read each back (LEF with the reserved M7 tracks clear, both netlists linked
with the 12 SRAMs, every loaded driver annotated in each SPEF, each Liberty model read by two
readers). Not judged: frozen, rebuilt, levels and faults have nothing to judge in this
configuration, ASAP7 has no antenna rules, and the items under Not applicable or not judged below
hold for this run too.

Fifth whole run (commit bab702e)
--------------------------------

``make signoff`` without ``--record`` on a clean checkout of bab702e, which adds the hand-off view
read-back to the project checks and otherwise changes only documents, took 35 minutes on 6
threads. It rebuilt the same layout, and every figure equals the record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed, ``views-check`` among them.

Sixth whole run (commit 87640b1)
--------------------------------

The first run of both releases. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout with an
empty build folder rebuilt release 1.0, signed it off, built the ECO of release 1.1 on its routed
database and signed that off, in 86 minutes on 6 threads::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-base: release 1.0 signed off
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-checks: every project check of the ECO's layout passed
    signoff: releases 1.0 and 1.1 signed off

Release 1.0's figures equal the fourth run's. Release 1.1 reads setup +26.8 ps at SS and hold
+6.7 ps at FF, 64.97 mW, 9,041.3 um2 of cells, and in its frozen check 1,700 cells added, 1,079
removed, none resized or moved and 3,241 nets rerouted, within the goals of its configuration.
``runs/signoff.csv`` now holds the record of both configurations. The hand-off SDCs of both layouts
were written as plain SDC and read back without the sign-off command's files.

``signoff run signoff/cube_gather_eco1.toml --release`` on the same build then passed the release
bars of release 1.1 in 34 minutes::

    SIGNOFF PASS cube_gather_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check, 17 of 17 figures within 2% of ``runs/signoff.csv``, among them.

Seventh whole run (commit 53c3ae6) and release 1.2 (commit b7c3021)
--------------------------------------------------------------------

The first run of all three releases. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
53c3ae6 with an empty build folder rebuilt and signed off releases 1.0 and 1.1 in 96 minutes on 6
threads, with every project check passing and every figure equal to the sixth run's::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-base: release 1.0 signed off
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-signoff: release 1.1 signed off

It then stopped at the start of release 1.2: the call that makes the recovery's start tables broke
its last argument onto a second line, and the shell ran the SPEF path as a command
(``6_final.spef: Permission denied``). The working build had made those tables before that line was
split. Commit b7c3021 strips the arguments. In the same checkout, updated to b7c3021, with the build
of releases 1.0 and 1.1 from this run, ``make recovery-signoff SIGNOFF_FLAGS=--record`` then built
and signed off release 1.2::

    SIGNOFF PASS cube_gather_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    recovery-checks: every project check of the recovered layout passed
    recovery-signoff: release 1.2 signed off

in 44 minutes. Its figures equal those of recovery run 7 (``runs/eco2.rst``): setup +26.802 ps at SS
(+733.868 in scan shift), hold +6.635 ps at FF, 64.81 mW, 8,919.0 um2 of cells, 1,631 cells removed,
8,291 resized and 2,952 nets rerouted. ``runs/signoff.csv`` now holds the record of all three
configurations.

``signoff run signoff/cube_gather_eco2.toml --release`` on the same build then passed the release
bars of release 1.2 in 27 minutes, with the record check, 17 of 17 figures within 2%, among them::

    SIGNOFF PASS cube_gather_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

A whole ``make signoff`` of b7c3021 from an empty build folder was not run in the session; the
change between the two commits touches only the recovery's table call.

Eighth whole run (commit 78dd09e)
---------------------------------

The first run of all four releases, and the first in which each release is judged beside the next
release's layout. ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on a clean checkout of 78dd09e
with an empty build folder built the four layouts in about half an hour and signed every release
off in 169 minutes in all. The judgements took about 40 minutes each, one at a time, and the run
ended with::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-base: release 1.0 signed off
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-judge: release 1.1 signed off
    SIGNOFF PASS cube_gather_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    recovery-judge: release 1.2 signed off
    SIGNOFF PASS cube_gather_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    spare-checks: every project check of the layout with spares passed
    spare-judge: release 1.3 signed off
    signoff: whole run took 169 min
    signoff: releases 1.0, 1.1, 1.2 and 1.3 signed off

Releases 1.0 to 1.2 read the figures of the seventh run. Release 1.3 reads setup +26.802 ps at SS
(+733.868 in scan shift), hold +6.635 ps at FF, 64.809 mW, 9,028.0 um2 of cells, 1,008 cells added,
none removed, resized or moved, and 142 nets rerouted (run record Release 1.3 spare cells). Its final
DEF equals that of the working build byte for byte. ``runs/signoff.csv`` now holds the record of
all four configurations. Later commits change the wording of one line of the spare check and
documents.

``signoff run signoff/cube_gather_eco3.toml --release`` on the same build then passed the release
bars of release 1.3 in 31 minutes, with the record check, 17 of 17 figures within 2%, among them::

    SIGNOFF PASS cube_gather_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Ninth whole run (commit 55048fa)
--------------------------------

The first run of all five releases, with release 1.4 (the metal-only change) and the testbench of
the new mutant tests, and the first in which judgements run side by side, each release's project
checks in their own folders. ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout
of 55048fa with an empty build folder built the five layouts in turn, judged up to three releases
at a time as their layouts came out, and ended after 122 minutes with::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-base: release 1.0 signed off
    eco-judge: release 1.1 not signed off, failed: sign-off
    SIGNOFF PASS cube_gather_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    recovery-judge: release 1.2 signed off
    SIGNOFF PASS cube_gather_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    spare-judge: release 1.3 signed off
    SIGNOFF OPEN cube_gather_eco4 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    metal-judge: release 1.4 open, every miss is listed in signoff/pending and every project check passed
    signoff: whole run took 122 min
    signoff: not signed off, releases failed: 1.1

Release 1.1's sign-off run stopped after its frozen check with no verdict: the kernel killed it for
memory (``Out of memory: Killed process ... anon-rss:8407360kB``) while three judgements, a fourth
sign-off run of the working build and CI shared the machine. Its project checks passed. Repeated alone on the same build (``make eco-judge SIGNOFF_FLAGS=--record THREADS=4``,
48 minutes, beside the other judgements), it passed::

    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco-checks: every project check of the ECO's layout passed
    eco-judge: release 1.1 signed off

Once the fourth run was stopped, three judgements with CI beside them still used 46.97 GB, and
three judgements with the repeated one but no CI at most 40.4 GB (sampled every 20 s). The whole
run therefore did not itself give all five verdicts, and it was not repeated before this record.

Every figure of releases 1.0 to 1.3 equals that of the eighth run, and ``runs/signoff.csv`` kept
their rows; it gained the rows of release 1.4. Each release's testbench, now with the new mutant
tests, reached 99.7% of lines and 99.5% of branches and caught 28 of 30 and 19 of 20 mutants. Release
1.4 reads setup +26.802 ps at SS (+733.987 in scan shift), hold +6.635 ps at FF, 64.810 mW, 9,028.0
um2 of cells, no cell added, removed, resized or moved, and 36 nets rerouted; its goals (11 of 11)
pass. Its only open item is the equivalence check, whose proof leaves 47 registers of the reciprocal
undecided against the patched copy's resynthesized netlist (run record Release 1.4 metal-only
change); the project's netlist proof, one of its project checks, passed. Its final DEF equals that
of the working build byte for byte. Later commits change the power breakdown, the path and power
make targets, CI's list and documents.

``signoff run signoff/cube_gather_eco4.toml --release --out build/signoff/eco4_release`` on the
same build then took 38 minutes. Nothing may be open at a release, so the pending equivalence item
fails there, and every other bar passes, the record check with 17 of 17 figures within 2% among
them::

    ERROR equiv        5 of 6 items passed, 1068 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL cube_gather_eco4 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Tenth whole run (commit ccf7cae)
--------------------------------

The first run of all six releases, with release 1.5 (the 1.2 GHz grade) and the memory gate: a
judgement starts only when the machine's available memory, less what the judgements already
running may still add, holds its peak from ``signoff/judge_memory.tsv`` (14.5 GB for each, from
release 1.0's judgement measured alone) and 4 GB more. ``make signoff SIGNOFF_FLAGS=--record
THREADS=4`` on a clean checkout of ccf7cae with an empty build folder gave every verdict in 126
minutes, with CI beside it for its first 23 minutes::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cube_gather_eco4 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    grade-checks: every project check of the grade's layout passed
    signoff: release 1.0 signed off
    signoff: release 1.1 signed off
    signoff: release 1.2 signed off
    signoff: release 1.3 signed off
    signoff: release 1.4 open on signoff/pending
    signoff: release 1.5 signed off
    signoff: whole run took 126 min

Every project check of every release passed. The gate started releases 1.0 and 1.1 at once and held
release 1.2 until their first peaks had passed, after which three judgements ran together::

    memory_gate: release 1.2 waits: 20.9 GB available, 3.4 GB reserved by other judgements, needs 14.5 + 4.0 GB (0 min so far)
    memory_gate: release 1.1 eco-judge exited with 0 after 52 min, peak 18.2 GB, over its table figure of 14.5 GB

The judgements peaked at 14.9 (release 1.0) to 18.6 GB (release 1.4), above the 14.5 GB of release
1.0 alone, because a judgement's checks run longer beside others and overlap more. ``make
signoff-memory-update`` wrote these peaks into the table, so the next run admits two judgements at a
time on this machine, and will take longer.

Releases 1.0 to 1.4 read the figures of the ninth run, and ``runs/signoff.csv`` kept their rows. The
grade's rows are new: setup +18.28 ps at SS, hold +9.03 ps at FF, 73.27 mW, 9,240.6 um2 of cells.
Release 1.4's open item was tried again and stays open: the equivalence proof leaves the same 47
registers of the reciprocal undecided (``signoff/pending``). The grade's final DEF and synthesized
netlist equal those of grade run G2 on the working build byte for byte, so the run record of the
grade holds for it.

``signoff run signoff/cube_gather_1200.toml --release --out build/signoff/grade1200_release`` on
the same build then passed the release bars of the grade in 36 minutes, with the record check, 17 of
17 figures within 2%, among them::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Eleventh whole run (commit 6ec36d7)
-----------------------------------

The first run of all seven releases, with release 1.6 (``fill_addr_ready`` at 515 ps) and release
1.4's new equivalence reference. ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean
checkout of 6ec36d7 with an empty build folder gave every verdict in 162 minutes, with CI beside it
for its first 18 minutes and, for the first 30, a judgement of release 1.4 on the working build::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ready-checks: every project check of the changed layout passed
    signoff: release 1.0 signed off
    ...
    signoff: release 1.6 signed off
    signoff: whole run took 162 min

Every project check of every release passed, the grade's register-port unit testbench at 833 ps
among them. Release 1.4 is signed off for the first time: its equivalence proof, against release
1.3's reference netlist with the change applied gate by gate, decides every register, where runs 9
and 10 left 47 of the reciprocal undecided against the resynthesized netlist. The judgements took
36 to 42 minutes each and peaked at 15.7 to 21.0 GB, two at a time for most of the run; release 1.6
waited 30 minutes for room. ``make signoff-memory-update`` wrote the peaks into the table.

Releases 1.0 to 1.3 and 1.5 read the figures of the tenth run. Release 1.4 reads them too, but for
its reference netlist's 49,503 cells (49,991 in the resynthesized netlist). Release 1.6's rows are
new: setup +26.80 ps at SS (``fill_addr_ready`` into its clock gate +35.91 ps), hold +6.64 ps at FF,
64.81 mW, 9,028.1 um2 of cells, 5 cells resized, 2 moved and 8 nets rerouted. Its final DEF equals
that of the working build's run R1 byte for byte, so the run record of release 1.6 holds for it.

``signoff run signoff/cube_gather_eco6.toml --release --out build/signoff/eco6_release`` on the same
build then passed the release bars of release 1.6 in 35 minutes, with the record check, 17 of 17
figures within 2%::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather_eco6: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/cube_gather_eco4.toml --release --out build/signoff/eco4_release`` then passed
the release bars of release 1.4 in 33 minutes (``SIGNOFF PASS cube_gather_eco4: 30 passed``, record
17 of 17), the first release run of release 1.4 that nothing open stopped.

Twelfth whole run (commit 91d9fce)
----------------------------------

The first run of all eight releases, with release 1.7 (one 256x128 data SRAM per bank).
``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of 91d9fce with an empty build
folder gave the verdicts of releases 1.0 to 1.5 in 125 minutes, with CI beside it for 20 minutes::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco2: 29 passed; ...
    SIGNOFF PASS cube_gather_eco3: 29 passed; ...
    SIGNOFF PASS cube_gather_eco4: 29 passed; ...
    SIGNOFF PASS cube_gather_1200: 29 passed; ...
    signoff: release 1.0 signed off
    ...
    signoff: release 1.5 signed off
    signoff: release 1.6 failed, its layout or an earlier one did not finish
    signoff: release 1.7 failed, its layout or an earlier one did not finish
    signoff: whole run took 125 min

Release 1.6's layout stopped at its first step: ``FileNotFoundError: [Errno 2] No such file or
directory: 'build/eco6/design.json'``. The step that writes release 1.6's own design description
(new in commit f86353e) did not make its folder, which the working build already had. Commit
efb10f9 makes it. On the same build, with that commit, the layouts of releases 1.6 and 1.7 took 4
minutes, and ``make judge-1.6 judge-1.7 -o layout-1.6 -o layout-1.7 SIGNOFF_FLAGS=--record
THREADS=4`` judged both side by side behind the memory gate in 37 minutes::

    SIGNOFF PASS cube_gather_eco6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_data128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    ready-judge: release 1.6 signed off
    data128-judge: release 1.7 signed off

Every project check of every release passed. All eight releases are signed off on one build, but not
in one ``make signoff``: the whole run of releases 1.0 to 1.7 is still to be made. The judgements
peaked at 14.9 to 18.2 GB, and ``make signoff-memory-update`` wrote the peaks into the table.
Releases 1.0 to 1.6 read the figures of the eleventh run. Release 1.7's rows in ``runs/signoff.csv``
are new: setup +24.24 ps at SS, hold +8.68 ps at FF, 52.67 mW, 9,103.65 um2 of cells and 514,046 um
of signal wire. Its final DEF equals the working build's run D3 byte for byte, so the run record of
release 1.7 holds for it.

``signoff run signoff/cube_gather_data128.toml --release --out build/signoff/data128_release`` on
the same build then passed the release bars of release 1.7 in 29 minutes (``SIGNOFF PASS
cube_gather_data128: 30 passed``, record 17 of 17), with CI beside it.

Thirteenth whole run (commit d2a74a6)
-------------------------------------

The first ``make signoff`` that gave the verdicts of all eight releases in one run.
``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of d2a74a6 with an empty build
folder took 155 minutes, with nothing else running::

    SIGNOFF PASS cube_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco3: 29 passed; ...
    SIGNOFF PASS cube_gather_eco2: 29 passed; ...
    SIGNOFF PASS cube_gather_eco4: 29 passed; ...
    SIGNOFF PASS cube_gather_1200: 29 passed; ...
    SIGNOFF PASS cube_gather_data128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    data128-judge: release 1.7 signed off
    ready-judge: release 1.6 signed off
    signoff: release 1.0 signed off
    ...
    signoff: release 1.7 signed off
    signoff: whole run took 155 min

Every project check of every release passed (``signoff-base``, ``eco-checks``, ``recovery-checks``,
``spare-checks``, ``metal-checks``, ``grade-checks``, ``ready-checks`` and ``data128-checks`` each
printed that all its checks passed). The judgements took 30 to 45 minutes each, two at a time
behind the memory gate, and peaked at 15.9 to 18.0 GB; releases 1.2, 1.4 and 1.6 each waited 35 to
40 minutes for room. ``make signoff-memory-update`` wrote the peaks into the table. The run renewed
``runs/signoff.csv`` with the same rows as runs 11 and 12 (the file is unchanged), and the final DEFs
of releases 1.0 and 1.7 equal those of the working build byte for byte, so the run records hold for
them.

``signoff run signoff/cube_gather_data128.toml --release --out build/signoff/data128_release`` on
the same build then passed the release bars of release 1.7 in 14 minutes, with the record check
against the run's rows and CI beside it::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather_data128: 30 passed; not applicable: antenna, rebuilt, levels, faults

Fourteenth whole run (commit b49bd9c)
-------------------------------------

The run on the commit that mends the placement gate (run record Placement, Placement gate at one
unconstrained endpoint). ``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of
b49bd9c with an empty build folder took 159 minutes, with two CI runs beside it for about 41 of them::

    SIGNOFF PASS cube_gather: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_eco2: 28 passed; ...
    SIGNOFF PASS cube_gather_eco3: 28 passed; ...
    SIGNOFF PASS cube_gather_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cube_gather_1200: 29 passed; ...
    SIGNOFF PASS cube_gather_eco6: 29 passed; ...
    SIGNOFF PASS cube_gather_data128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: release 1.0 signed off
    ...
    signoff: release 1.7 signed off
    signoff: whole run took 159 min

The checkout's folder had no lock beside it when releases 1.0 to 1.3 were judged, so their lock
check had nothing to compare. ``signoff run ... --only lock`` on the same checkout, with the lock
beside it and an output folder of its own, then passed for all four (``PASS lock 3 of 3 items`` for
release 1.0, 2 of 2 for the others), and releases 1.4 to 1.7 compared it within the run.

Every project check of every release passed, as in run 13. The placement gate printed ``no
unconstrained endpoint, and every port but the resets has its delays`` in the flows of releases
1.0, 1.5 and 1.7. The judgements peaked at 15.4 to 20.9 GB (release 1.3 highest), and ``make
signoff-memory-update`` wrote the peaks into the table. The mend changes no netlist, constraint or
layout, and the figures did not move: the run renewed ``runs/signoff.csv`` with the same rows as
runs 11 to 13 (the file is unchanged), with setup +26.8 ps at SS in releases 1.0 to 1.4 and 1.6,
+18.3 ps in release 1.5 and +24.2 ps in release 1.7, hold +6.5 to +9.0 ps at FF, 56,960 cells and
64.90 mW in release 1.0, and 58,300 cells and 52.67 mW in release 1.7.

``signoff run signoff/cube_gather_data128.toml --release --out build/signoff/data128_release`` on
the same build then passed the release bars of release 1.7 in 17 minutes::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cube_gather_data128: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off constraints by corner
------------------------------

The project's constraints count every port budget from the register nearest the mean clock arrival
at the corner that the session has loaded. The hand-off SDCs were written once per mode with SS, TT
and FF loaded together, so they counted from one register chosen across the three corners, and a
port slack also takes the reconvergence credit of the tree that its register shares with that
reference. ``make views-compare`` times every port of a layout under the project's SDC and under the
hand-off SDC, one corner to a session with the same SPEF, and gives the largest amount by which the
hand-off file reads better (positive is optimistic, in ps, both modes alike):

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 14 10

   * - Interface, release 1.1
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - request
     - +6.79
     - +6.62
     - +4.82
     - +4.79
     - +3.20
     - +3.26
   * - result
     - +6.79
     - +1.80
     - +4.82
     - +0.91
     - +3.20
     - -0.12
   * - fill address
     - +6.80
     - +6.63
     - +4.82
     - +4.80
     - +3.20
     - +3.26
   * - fill data
     - +6.79
     - +1.81
     - +4.82
     - +0.92
     - +3.20
     - -0.11
   * - register
     - +0.37
     - +0.37
     - 0.00
     - 0.00
     - +0.30
     - +0.30
   * - scan
     - +11.37
     - +11.20
     - +8.22
     - +8.19
     - +5.95
     - +6.01

On release 1.0 the differences ran from -17.0 to +14.1 ps, and fill_data_ready setup at SS read
111.6 ps in the hand-off file against 122.6 ps in the project's, so the old file erred both ways,
by port and by release. Each mode's hand-off SDC is now written once for each corner
(``cube_gather_func_ss.sdc`` and so on) in a session with that corner alone, so it counts from the
register that the project's constraints choose there. After the change every port of both releases
differs by less than 0.005 ps, and ``views-compare`` fails where a hand-off slack reads more than
0.5 ps better than the project's (seen failing on the old files, 56 of 72 rows). The comparison is
made in the router's timer, which writes the files. The sign-off command picks its reference
registers in its own sessions, so its port slacks can still differ from the hand-off files by a few
picoseconds.

Worst paths
-----------

The paths below are read from the timing reports of the fourth whole run (commit 40cb7f0), in
``build/signoff/full/timing/``. ``make worst-paths`` prints them from the last whole run and fails if
a report or one of its sections is missing. Times are in ps.

Setup at SS, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path lies in the corner average of the output datapath, from a partial fraction
register of its first stage to the summed fraction of its second, through 30 cells of adder and
correction logic (20 SLVT, 8 LVT and 2 RVT)::

    Startpoint: u_output_path.u_corner_average.partial_fraction_q[11]$_DFF_P_
    Endpoint: u_output_path.u_corner_average.total_fraction_q[7]$_DFF_P_
    ...
                                        1.1500   data required time
                                       -1.1232   data arrival time
                                        0.0268   slack (MET)

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the path
     - Time (ps)
   * - Launch clock, pin to register (behind ``u_gate_average_first``)
     - 279.0
   * - Clock to output
     - 64.3
   * - Logic, 30 cells
     - 780.0
   * - Capture clock after the edge (behind ``u_gate_average_second``)
     - 239.6
   * - Uncertainty
     - 28.0
   * - Clock reconvergence pessimism given back
     - 22.1
   * - Library setup time
     - 20.7

The two clock branches part after ``clkbuf_leaf_14_tex_clk``. From there the launch branch takes
103.6 ps and the capture branch 86.3 ps, most of the difference being the 5% derate on both. 27
endpoints lie within 10 ps of the worst slack, 21 of them in the corner average, so a fix on one
path gains little. The next stage of the corner average (from ``total_fraction`` to
``product_fraction``) is nearly as tight, so useful skew between the two would only move the slack.

If more margin were needed, both corner-average gates would first be hung on one leaf buffer deeper
in the tree, which shortens the unshared clock paths and gives back part of the derate, about 10 ps.
After that the remaining LVT and RVT cells of these paths would be swapped for SLVT by a resizing
step on the routed database, since the SLVT share is 10.1% against the limit of 25%.

Hold at FF
~~~~~~~~~~

The worst hold path has +6.5 ps in both modes and is the same path in both, from the request input
``req_data[101]`` through its input buffer (BUFx3) to the skid-buffer register
``u_front_end.u_skid_buffer.g_entry[0].u_entry.q[101]``. The input's minimum delay of 0 ps counts
from the mean clock arrival (154.4 ps with the early derate), the data takes 43.8 ps, and the
capture clock arrives at 180.8 ps with the late derate, with 10 ps of uncertainty and 0.8 ps of
library hold time on top. The worst path between registers, from the list of the worst path into
each endpoint, is a scan shift hop in the cache's read-slot pipeline with +6.7 ps in both modes
(``u_cache.u_slot_pipe.payload_q[217]`` to the scan input of ``payload_q[227]``).

Port interfaces
~~~~~~~~~~~~~~~

Each row gives the worst path of an interface in one direction, in the functional mode, at SS for
setup and at FF for hold. The budget is the external delay, counted from the mean clock arrival at
the registers. The figures come from the list of the worst path into each endpoint, so an input's
figure is the worst of its listed paths.

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 40 12 16

   * - Interface
     - Budget
     - Direction
     - Worst setup path at SS
     - Setup slack
     - Hold slack at FF
   * - Request
     - 375
     - in
     - ``req_valid`` to the clock gate of skid-buffer entry 1
     - +35.6
     - +6.5 (``req_data[101]``)
   * -
     -
     - out
     - reset synchronizer to ``req_ready``
     - +202.7
     - +80.1
   * - Result
     - 470
     - in
     - ``res_ready`` to the clock gate of result-buffer entry 7
     - +29.3
     - +31.8 (``res_ready``)
   * -
     -
     - out
     - reset synchronizer to ``res_valid``
     - +165.3
     - +53.7
   * - Fill address
     - 470
     - in
     - ``fill_addr_ready`` to the fill address clock gate
     - +42.7
     - +32.3 (``fill_addr_ready``)
   * -
     -
     - out
     - reset synchronizer to ``fill_addr_valid``
     - +176.1
     - +64.0
   * - Fill data
     - 515
     - in
     - ``fill_data_valid`` to the fill data clock gate
     - +35.1
     - +18.4 (``fill_data[79]``)
   * -
     -
     - out
     - reset synchronizer to ``fill_data_ready``
     - +153.2
     - +68.8
   * - Register
     - 2,000
     - in
     - ``reg_req`` to the request register
     - +2,783.7
     - +13.0 (``reg_wdata[30]``)
   * -
     -
     - out
     - ``reg_rdata[10]`` from its register
     - +2,779.8
     - +50.3

The worst setup output of each ``tex_clk`` interface is its valid or ready output, which leaves the
reset synchronizer's second stage through the AND gate of the reset gating.

Not applicable or not judged
----------------------------

frozen, rebuilt, levels and faults have nothing to judge in this configuration (no ECO, no
committed views compared, one flat level, no planted faults). ASAP7 has no antenna rules. The
kit has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and the SRAMs are
black boxes taken as their LEF pins. Paths through the SRAMs rest on typical-only views and are
estimates. The crossings check only shifts scan chains in the shift mode. Equivalence holds
scan_en at 0.
