Runs
====

Each row is a run that decided something. Setup and hold are the worst slacks at SS and FF in the
functional mode, read by the flow's own timing after the stage named (placement runs with ideal
clocks, routed runs extracted), unless the row names the sign-off command. Area is the standard-cell
area of the netlist that the run started from, by Liberty, without the macros (6,880 um2). The
records beside this table give the paths, the causes and the fixes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 9 10 8 9 6 8

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis 1
     - RTL at depth 8
     - synthesis
     - -250 (estimate)
     -
     -
     -
     -
     - 8,357
   * - Place R4
     - synthesis 1
     - detailed placement
     - -99.5
     - -13,179
     -
     - 1 edge
     -
     - 8,357
   * - Place R6
     - synthesis 1, scan
     - detailed placement
     - -96.5
     - -19,828
     -
     - 2 edges
     -
     - 8,357
   * - Route R3
     - synthesis 1, scan
     - routed, extracted
     - -78.8
     - -4,924
     - +5.8
     - 0
     - 0
     - 8,357
   * - Sign-off on route R3
     - synthesis 1, scan
     - slack, clocks (sign-off)
     - -71.0
     -
     - +3
     -
     - 0
     - 8,357
   * - Timing T0
     - RTL at depth 4
     - detailed placement
     - -122.1
     -
     -
     -
     -
     - about 7,100
   * - Timing T13
     - corner average restructured
     - detailed placement
     - met (worst unit +11.9)
     - 0
     -
     -
     -
     - about 7,400
   * - Timing n_v10
     - front end restructured
     - detailed placement
     - met (front end +35.1)
     - 0
     -
     -
     -
     - 7,385
   * - Route R12 to R14
     - RTL of e24d21e, scan
     - routed, extracted
     - +27.7
     - 0
     - +7.8
     - 0
     - 0
     - 7,385
   * - Sign-off on route R12
     - RTL of e24d21e, scan
     - slack, clocks, electrical, routing (sign-off)
     - +31.0
     - 0
     - +5.6
     -
     - 0
     - 7,385
   * - Sign-off 1
     - commit 69fce47
     - whole sign-off, FAIL on one port buffer
     - +22.8
     - 0
     - +5.6
     - 0
     - 0
     - 7,385
   * - Sign-off 2
     - commit 7ea13ef
     - whole sign-off, FAIL on the same port buffer
     - met
     - 0
     - met
     - 0
     - 0
     - 7,385
   * - Sign-off 3
     - commit c89f27e
     - whole sign-off, SIGNOFF PASS
     - +34.7
     - 0
     - +4.6
     - 0
     - 0
     - 7,385
   * - Scan hold H1 to H3
     - commit c89f27e, chains by clock gate at placement and along the tree
     - slack, electrical, clocks (sign-off)
     - +30.9 to +22.6
     - 0
     - +9.6 to +8.5
     - 0
     - 0
     - 7,385
   * - Scan hold H4
     - commit c89f27e, chains restitched along the tree
     - slack, electrical, clocks (sign-off)
     - +30.4
     - 0
     - +7.6
     - 0
     - 0
     - 7,385
   * - Scan hold H5
     - as H4, hold margins by path class
     - slack, electrical, clocks (sign-off)
     - +26.8
     - 0
     - +6.5
     - 0
     - 0
     - 7,385
   * - Sign-off 4
     - commit 40cb7f0
     - whole sign-off with --record, SIGNOFF PASS
     - +26.8
     - 0
     - +6.5
     - 0
     - 0
     - 7,387
   * - Release 1.0
     - commit 40cb7f0, build of sign-off 4
     - sign-off with --release, SIGNOFF PASS
     - +26.8
     - 0
     - +6.5
     - 0
     - 0
     - 7,387
   * - Sign-off 5
     - commit bab702e
     - whole sign-off, SIGNOFF PASS, record met
     - +26.8
     - 0
     - +6.5
     - 0
     - 0
     - 7,387
   * - ECO 1, first try
     - patched synthesis on release 1.0's layout
     - detailed route, stopped
     - +18.5 (changed registers, global routes)
     -
     - +9.1
     - 425 tracks
     - 722
     - 7,428
   * - ECO 2
     - same
     - GDS, frozen check failed (4 start cells moved)
     - +55.9 (changed registers, global routes)
     -
     - +9.1
     - 0
     - 0
     - 7,428
   * - ECO 3
     - same
     - GDS, sign-off command without the testbench checks, all passed
     - +26.8
     - 0
     - +6.7
     - 0
     - 0
     - 7,428
   * - Sign-off 6
     - commit 87640b1, both releases
     - whole sign-off with --record, SIGNOFF PASS for 1.0 and for 1.1
     - +26.8 / +26.8
     - 0
     - +6.5 / +6.7
     - 0
     - 0
     - 7,387 / 7,428
   * - Release 1.1
     - commit 87640b1, build of sign-off 6
     - sign-off with --release, SIGNOFF PASS
     - +26.8
     - 0
     - +6.7
     - 0
     - 0
     - 7,428
   * - Recovery 1
     - release 1.1's layout
     - GDS, stopped by the stage's check (51 hold ends under their guard, -15.5 ps)
     - +20.6 (stage)
     - 0
     - -15.5 (stage)
     - 0
     - 0
     - 7,428
   * - Recovery 3
     - same
     - GDS, sign-off command, electrical failed (two drivers over their load limit), stopped
     - met (not read)
     - 0
     - met (not read)
     - 0
     - 0
     - 7,428
   * - Recovery 6
     - same
     - GDS, stopped by the stage's check (shift worst 733.19 ps), 14,603 nets rerouted
     - +20.6 (stage)
     - 0
     - +6.3 (stage)
     - 0
     - 0
     - 7,428
   * - Recovery 7
     - same
     - GDS, sign-off command, all passed but the record (no row yet)
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,428
   * - Sign-off 7
     - commit 53c3ae6 for 1.0 and 1.1, b7c3021 for 1.2
     - whole sign-off with --record, SIGNOFF PASS for 1.0, 1.1 and 1.2 (1.2 after a fix, same build)
     - +26.8 / +26.8 / +26.8
     - 0
     - +6.5 / +6.7 / +6.6
     - 0
     - 0
     - 7,387 / 7,428 / 7,428
   * - Release 1.2
     - commit b7c3021, build of sign-off 7
     - sign-off with --release, SIGNOFF PASS
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,428
   * - Spare 1
     - release 1.2's layout, no keep-out at critical cells
     - GDS, the stage's check passed at 6 fs from its bar (worst setup -0.494 ps, coupling)
     - +20.1 (stage)
     - 0
     - +6.3 (stage)
     - 0
     - 0
     - 7,428
   * - Spare 2
     - same, 4 um keep-out at cells within 15 ps of the worst
     - GDS, the stage's check passed, every worst slack unchanged
     - +20.6 (stage)
     - 0
     - +6.3 (stage)
     - 0
     - 0
     - 7,428
   * - Spare sign-off 1
     - layout of spare 2, working build
     - sign-off command, frozen failed (84 spare flops counted as tree changes), LVS failed (GDS
       older than the DEF)
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,428
   * - Spare sign-off 2
     - same, spare flops excepted for the clock tree, GDS written again
     - sign-off command, all passed but the record (no row yet)
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,428
   * - Sign-off 8
     - commit 78dd09e
     - whole sign-off with --record, SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3, 169 minutes
     - +26.8 / +26.8 / +26.8 / +26.8
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428
   * - Release 1.3
     - commit 78dd09e, build of sign-off 8
     - sign-off with --release, SIGNOFF PASS
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,428
   * - Metal 1
     - layout of release 1.3, working build; the change as committed in 55048fa
     - metal-only stage, routed, GDS; spare check passed
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,462
   * - Metal sign-off 1
     - layout of metal 1, working build
     - sign-off command without the testbench groups: 9 checks passed, frozen among them (36 nets
       rerouted); equivalence run apart: 47 reciprocal registers undecided, also with patience 4;
       the project's netlist proof passed
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,462
   * - Sign-off 9
     - commit 55048fa
     - whole sign-off with --record, judgements side by side, 122 minutes: SIGNOFF PASS for 1.0, 1.2
       and 1.3, OPEN for 1.4 (equivalence, pending), 1.1's sign-off run killed for memory and
       passed when repeated alone on the same build
     - +26.8 (all five)
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6 / +6.6
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428 / 7,462
   * - Release 1.4
     - commit 55048fa, build of sign-off 9
     - sign-off with --release, SIGNOFF FAIL on the pending equivalence item alone
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,462
   * - Grade G2 placement
     - grade synthesis at 833 ps (release 1.4's RTL), release 1.0's pins
     - detailed placement, ideal clocks, flow
     - -48.5
     - -1,231
     -
     -
     -
     - 7,514
   * - Grade G1
     - grade synthesis at 833 ps, the flow's own pins
     - routed, extracted; sign-off timing groups pass, frozen fails on 543 pins
     - +15.5
     - 0
     - +7.5
     - 0
     - 0
     - 7,514
   * - Grade G2
     - grade synthesis at 833 ps, release 1.0's pins, 996 spares
     - routed, extracted; sign-off 29 passed, record without rows; project checks pass
     - +18.3
     - 0
     - +9.0
     - 0
     - 0
     - 7,514
   * - Sign-off 10
     - commit ccf7cae
     - whole sign-off with --record and the memory gate, all six verdicts in 126 minutes: SIGNOFF
       PASS for 1.0, 1.1, 1.2, 1.3 and 1.5, OPEN for 1.4 (equivalence, pending)
     - +26.8 (1.0 to 1.4) / +18.3 (1.5)
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6 / +6.6 / +9.0
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428 / 7,462 / 7,514
   * - Release 1.5
     - commit ccf7cae, build of sign-off 10
     - sign-off of the grade with --release, SIGNOFF PASS
     - +18.3
     - 0
     - +9.0
     - 0
     - 0
     - 7,514
   * - Release 1.6 R1
     - release 1.4's routed layout, five cells changed
     - routed, extracted (working build); sign-off 29 passed, record without a row; project checks
       pass
     - +26.8 (fill_addr_ready +35.9 at 515 ps)
     - 0
     - +6.6
     - 0
     - 0
     - 7,462
   * - Sign-off 11
     - commit 6ec36d7
     - whole sign-off with --record and the memory gate, all seven verdicts in 162 minutes
     - +26.8 (1.0 to 1.4, 1.6) / +18.3 (1.5)
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6 / +6.6 / +9.0 / +6.6
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428 / 7,462 / 7,514 / 7,462
   * - Release 1.4, second release run
     - commit 6ec36d7, build of sign-off 11
     - sign-off of release 1.4 with --release against the gate-level reference, SIGNOFF PASS, record
       17 of 17
     - +26.8
     - 0
     - +6.6
     - 0
     - 0
     - 7,462
   * - Release 1.6
     - commit 6ec36d7, build of sign-off 11
     - sign-off of release 1.6 with --release, SIGNOFF PASS, record 17 of 17
     - +26.8 (fill_addr_ready +35.9 at 515 ps)
     - 0
     - +6.6
     - 0
     - 0
     - 7,462
   * - Release 1.7 F1 placement
     - release 1.7 synthesis (one 256x128 data SRAM per bank), floorplan F1, release 1.0's pins
     - detailed placement, ideal clocks, flow; floorplan check fails on one fill pin
     - +19.0
     - 0
     -
     - 0
     -
     - 7,457
   * - Release 1.7 F2 placement
     - as F1, floorplan F2 (fill channel widened over every fill pin)
     - detailed placement, ideal clocks, flow; floorplan check passes
     - +15.2
     - 0
     -
     - 1 track
     -
     - 7,457
   * - Release 1.7 D1
     - F2, release 1.0's flow settings, 912 spares
     - routed, extracted, flow; spare check fails (worst setup 8.13 -> 6.33 ps, launch reference
       moved)
     - +8.1
     - 0
     - +9.0
     - 0
     - 0
     - 7,457
   * - Release 1.7 D2
     - F2, fill_addr_ready repaired against 535 ps
     - routed, extracted, flow; spare check fails (20.62 -> 18.40 ps, fill_data_valid)
     - +20.6
     - 0
     - +9.2
     - 0
     - 0
     - 7,457
   * - Release 1.7 D3
     - F2, every input from the L1 repaired against 535 ps, 900 spares
     - routed, extracted, flow; spare check and every project check pass
     - +19.9
     - 0
     - +9.1
     - 0
     - 0
     - 7,457
   * - Sign-off 12
     - commit 91d9fce; releases 1.6 and 1.7 judged on its build after commit efb10f9
     - whole sign-off with --record and the memory gate: 1.0 to 1.5 signed off in 125 minutes, the
       run stopped at release 1.6's layout; then 1.6 and 1.7 signed off on the same build
     - +26.8 (1.0 to 1.4, 1.6) / +18.3 (1.5) / +24.2 (1.7)
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6 / +6.6 / +9.0 / +6.6 / +8.7
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428 / 7,462 / 7,514 / 7,462 / 7,457
   * - Release 1.7
     - commit efb10f9, build of sign-off 12
     - sign-off of release 1.7 with --release, SIGNOFF PASS, record 17 of 17
     - +24.2
     - 0
     - +8.7
     - 0
     - 0
     - 7,457
   * - Sign-off 13
     - commit d2a74a6
     - whole sign-off with --record and the memory gate, all eight verdicts in 155 minutes
     - +26.8 (1.0 to 1.4, 1.6) / +18.3 (1.5) / +24.2 (1.7)
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6 / +6.6 / +9.0 / +6.6 / +8.7
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428 / 7,462 / 7,514 / 7,462 / 7,457
   * - Release 1.7, second release run
     - commit d2a74a6, build of sign-off 13
     - sign-off of release 1.7 with --release, SIGNOFF PASS, record 17 of 17
     - +24.2
     - 0
     - +8.7
     - 0
     - 0
     - 7,457
   * - Sign-off 14
     - commit b49bd9c
     - whole sign-off with --record after the placement gate's mend, all eight verdicts in 159
       minutes, figures as in sign-off 13
     - +26.8 (1.0 to 1.4, 1.6) / +18.3 (1.5) / +24.2 (1.7)
     - 0
     - +6.5 / +6.7 / +6.6 / +6.6 / +6.6 / +9.0 / +6.6 / +8.7
     - 0
     - 0
     - 7,387 / 7,428 / 7,428 / 7,428 / 7,462 / 7,514 / 7,462 / 7,457
   * - Release 1.7, third release run
     - commit b49bd9c, build of sign-off 14
     - sign-off of release 1.7 with --release, SIGNOFF PASS, record 17 of 17
     - +24.2
     - 0
     - +8.7
     - 0
     - 0
     - 7,457

The records in this folder:

- Synthesis 1: size, depth and the first timing estimate (the cell count and the choice of
  PARKED_DEPTH).
- Placement: floorplan and first placements.
- RTL timing at placement (the RTL changes that closed setup).
- Clock tree and routing (overflow at the SRAM pin edges and hold at the scan inputs).
- Scan shift hold (the chains stitched along the clock tree, and the hold margins by path class).
- Sign-off (the whole sign-off runs and what they left open).
- Release 1.1 ECO (the cycle-20 path, the three ECO runs and the figures before and after).
- Release 1.2 recovery (the diagnosis of power and hold buffers, the guards, the recovery runs and
  the figures before and after).
- Release 1.3 spare cells (the plan with its derivations, the stage and sign-off runs and the
  figures before and after).
- Release 1.4 metal-only change (the plan, the gates on spares, the stage, equivalence and
  sign-off runs, and the paths into the changed registers before and after).
- Release 1.5, the 1.2 GHz grade (the diagnosis at placement, the plan, the grade's runs and spares,
  and release 1.4 against the grade).
- Release 1.6, fill_addr_ready at 515 ps (the diagnosis at 515 ps, the metal-only options, the
  change, and release 1.4 against release 1.6).
- Release 1.7, one 256x128 data SRAM per bank (the floorplans judged at placement, the routed
  layouts and the margin on the inputs from the L1, the project's checks, and release 1.6 against
  release 1.7).
- Project checks seen to fail (each check of the project's own and its bad input).
- Surviving mutants (the proofs and arguments for the mutants that the testbench does not catch,
  and the probe of other draws with the tests that it led to).

The pictures of the floorplan and of the routed layout of the fourth sign-off run stand beside
them, with the grade's routed layout (``grade1200.png``, grade run G2, whose final DEF equals that
of sign-off run 10) and the region that release 1.6 changes (``eco6.png``), and release 1.7's routed layout
(``data128.png``) and floorplan (``data128_floorplan.png``), both of run D3. ``signoff.csv`` records
each configuration's main figures, which the sign-off command compares every later run with.
