Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed. The table gives the bad
input and what the check printed. The sign-off command's own checks are not listed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input
     - Output
   * - Floorplan check
     - placed DEF with bank 0's data-low SRAM turned from FN to N; tex_clk moved to the west edge;
       one SI connection removed
     - ``FAIL north pair 0 orientation``, ``FAIL clock and reset pins``, ``FAIL scan chain 1`` and
       ``FAIL scan coverage``, exit 1
   * - Floorplan check, release 1.7's plan (``--plan north-row``)
     - release 1.7's placed DEF with bank 1's data SRAM moved 5 um down; the same with the two west
       tags abutting; release 1.7's first floorplan, whose west tag column covered a fill pin
     - ``FAIL north edge: 3 of 4 data macros flush with the core's north edge`` and ``FAIL macro
       keep-out: 190 cells within 1.0 um of a macro``; ``FAIL west tag column: ... 0.000 um between
       the tags``; ``FAIL fill pins: ... first fill_addr[10] at (87.32, 140.36)``, exit 1 each.
       Release 1.0's placement gives the same output under ``--plan rows`` as before the plan was
       added
   * - Tag gap probe, release 1.7 (a probe that lists markers, not a pass or fail check)
     - release 1.7's final GDS (D3) with a 10 nm wide M2 line drawn across each tag gap
       (``make data128-tag-gap-probe PROBE_INJECT=--inject``)
     - ``gap 0: 1262 markers in the clip, touching the gap: M2.W.1 1, V4.M5.AUX.2 8, V5.M6.AUX.2
       2`` and the same with M2.W.1 in gap 1; without the line no M2.W.1 is listed
   * - Flow stops in the placement hooks
     - SDC naming a missing port; SDC without cfg_clk; an SRAM moved onto its neighbour; a cell's
       VDD pin disconnected
     - ``FLW-0910`` (constraints match nothing), ``FLW-0911`` (unconstrained endpoints),
       ``FLW-0913`` (macro faults), ``FLW-0912`` (supply pins without a net)
   * - Placement gate on one port (global placement hook run on release 1.0's placed database)
     - the functional SDC without the output delays of req_ready; without the input delays of
       res_ready; the timer's report replaced by a warning that the hook does not know. The same
       res_ready SDC through ``make place-global``
     - before the mend ``global_place: no unconstrained endpoint`` for both SDCs, exit 0. After it
       ``[ERROR FLW-0911] 2 unconstrained timing endpoints or ports: {req_ready (output port
       missing set_output_delay)} {req_ready (unconstrained endpoint)}``, ``... 1 ... {res_ready
       (input ports missing set_input_delay)}`` and ``... {unread line: Warning: There are 3 ports
       in an unexpected state.}``, exit 1 each. The flow stops in 3_3_place_gp with the res_ready
       line
   * - Rules report
     - final DEF with a cell against a padded scan flop; an M7 wire on a reserved track (signal and
       VDD); 10 um of M3 on a clock trunk
     - ``FAIL padding: 1 violations``, ``FAIL reserved M7: 1 violations``,
       ``FAIL clock layers: 1 violations``, exit 1
   * - Insertion delay
     - final layout with the limit set to 100 ps; a DEF without its SPEF
     - ``FAIL insertion delay of tex_clk is 295.2 ps, above 100 ps``; stops at read_spef
   * - Vt share
     - netlist with every INVx1 renamed to its SLVT twin
     - ``FAIL, SLVT is 38.0% of cells, above 25%``, exit 1
   * - Equivalence script
     - netlist with one INVx1 swapped for a buffer; a netlist older than the RTL
     - not equivalent, ``FAIL``, exit 1
   * - Scan shift simulation
     - chain description with positions 700 and 701 of chain 3 swapped
     - 150 mismatches, exit 1
   * - Four-state reset check
     - RTL copy whose skid-buffer count has no reset; simulator told to start at 0
     - req_ready unknown from 263.297 ns; ``0 of 5 control outputs unknown`` at the start
   * - Reset after a scan shift
     - final netlist whose result-buffer output gate, or descriptor 3's entry gate, is enabled
       without the reset term
     - ``res_valid with no request taken since the reset`` in 4 of 6 cases;
       ``DESC_BASE(3) after the reset reads 445055d0`` in all 6; ``FAIL``, exit 1
   * - Hand-off view checks
     - LEF written with the default bloat; truncated Liberty and SPEF; a SPEF missing one net; a
       netlist without the SRAMs
     - reserved-track obstruction failure, syntax errors, ``1 loaded drivers unannotated``,
       ``found 0 of 12 SRAM macros``
   * - Hand-off SDC read-back (in ``make views-check``)
     - the project's own ``cube_gather_func.sdc`` and ``cube_gather_shift.sdc`` copied into the
       views, as the views rule did before the SDCs were generated; a generated SDC without its
       reference pins, with one port misspelled, without the case analysis, without one output
       delay, or with a second load on one port
     - for the copy, ``FAIL cube_gather_func.sdc sources a file at line 3: source
       /opt/signoff/sdc.tcl`` and ``FAIL read_sdc stopped: Error: cube_gather_func.sdc, 3 refused:
       source /opt/signoff/sdc.tcl``, exit 1; for the others ``FAIL 1100 port delays ... count from
       the clock edge``, ``FAIL read_sdc reported: Warning 366 ... port 'req_dat[7]' not found``,
       ``FAIL ... does not hold scan_en at 0``, ``FAIL ... misses 1 port settings`` and ``FAIL ...
       1 lost and 0 changed or added``
   * - Hand-off SDC read-back, corner (in ``make views-check``)
     - the SS functional SDC of release 1.1 copied in as the TT file; the earlier single-reference
       SDC copied in as the SS file
     - ``FAIL cube_gather_func_tt.sdc does not name TT in its title, so it was written for another
       corner`` and the same for SS, exit 1
   * - Hand-off SDC comparison (``make views-compare``)
     - the earlier hand-off SDCs of release 1.1, one for each mode written with all three corners
       loaded, copied in under the names of every corner
     - 56 of the 72 rows fail, among them ``FAIL func ss fill_data setup: hand-off slack 6.79 ps
       above the project's at fill_data_ready`` and ``FAIL func ss scan setup: hand-off slack 11.37
       ps above the project's at scan_out[1]``, exit 1
   * - Spare stage check (``make spare-check``, release 1.3)
     - on the working build of release 1.3: a chain list without one flop; a chain list that names
       spare flop ``spare_010_sdfh0`` in that flop's place; a plan with one spare moved by a site and
       a tie bound of 20 inputs; a spare list with one spare moved by a site; final slack tables with
       the worst functional endpoint at 20.000 ps
     - ``FAIL scan coverage: 11256 of 11257 scan flops on a chain ... first missing
       u_output_path.first_texel[3]$_DFF_P_``; the same with ``1 spares in a chain ... first spare
       spare_010_sdfh0``; ``FAIL plan: ... 1 missing or elsewhere`` and ``FAIL ties: ... 84 faults,
       first spare_000_tie_low drives 24 inputs, over 20``; ``FAIL spare list: 1008 rows, 1 unlike
       the layout``; ``FAIL worst setup at SS in func: 20.632 -> 20.000 ps (-0.632, bar -0.5)``;
       exit 1 each
   * - Spare check of a metal-only change (``make metal-check``, release 1.4)
     - on the working build of release 1.4: the change's edits without the tie of ``_079527_/B``,
       which the layout has; the edits with spare ``spare_010_and20`` listed as used though the
       layout leaves it tied
     - ``FAIL ties: ... 1 faults, first spare_008_tie_low reaches _079527_/B outside its group,
       which no edit of the change ties``; ``FAIL ties: ... 3 faults, first spare_010_and20/A, used
       as phantom, is on spare_010_tie_low`` and ``FAIL spare list: 1008 rows, 1 unlike the
       layout``; exit 1 each
   * - Netlist equivalence (``make metal-equiv``, release 1.4)
     - release 1.1's synthesized netlist against release 1.4's, whose eight changed registers
       differ
     - the checker found a difference and the target failed, exit 1
   * - Scan reset check with the release's own model (``make scan-reset-sim``, release 1.4)
     - the release 1.4 layout checked against release 1.0's model, which reads format 3 as R32F
       (the script before it took the model of the design that it is given)
     - ``scan_reset: ERROR case 3 (both resets): result 19700000000000000000000000000000000, the
       model gives 197000000003f8000003f80000000000000``, exit 1
   * - Reference netlist of release 1.4 (``make metal-reference-mutant``)
     - a change list whose first gate, ``not_bgra``, is a NOR2 instead of a NAND2, written to a
       reference and proved against the patched copy's resynthesized netlist
     - the equivalence checker proves the netlists different (exit 1), first at
       ``u_output_path.first_format[0]``, and ``metal-reference-mutant: PASS the mutant's reference
       was proved different from the resynthesized netlist``; the target passes only on that proved
       difference (the correct reference is proved equal)
   * - Paths from fill_addr_ready (``make ready-paths``, release 1.6)
     - release 1.4's path tables given as the changed layout's; a missing table
     - ``ready: FAIL worst setup -14.7 ps is under the aim of +29.0 ps`` and ``ready: FAIL func
       setup at SS misses by -14.7 ps``; ``ready: FAIL .../endpoints_func_slow.tsv is missing``;
       exit 1 each
   * - Register-port unit testbench (``make unit-control``)
     - a copy of the testbench with the expected size clamp of a descriptor altered (14 to 13);
       ``TEX_PERIOD_PS=2500``, two ``tex_clk`` edges a ``cfg_clk`` period and an 8-cycle reset;
       the testbench before the period parameter, run at 833 ps
     - ``request on descriptor 1 read 02efffffffff, expected 02dfffffffff`` and ``FAIL control_tb:
       200 errors``; ``request forwarded while the tex side holds the last one``, ``reg_ack rose
       without reg_req`` and ``FAIL control_tb: 161 errors``; the simulator refuses the parameter;
       ``unit-control: FAIL`` each
   * - Front-end model check
     - one seam-table entry or one seed-table entry perturbed
     - fails, exit 1
   * - Output-path model check
     - ties rounded away from zero
     - ``FAIL: 5496 of 280793``, exit 1
   * - Output-path model check of release 1.1 (in the patched copy)
     - ties rounded away from zero; one third taken as 0x3EAAAAAA; full-scale UNORM codes rounded
       up from 0x3F7FFFFF; the round-up bit left out of the compare before rounding
       (``--inject-fault`` with ``ties``, ``fraction``, ``carry`` and ``compare``)
     - ``FAIL: 5496 of 1148201``, ``FAIL: 1368 of 1148201``, ``FAIL: 24 of 1148265`` and
       ``FAIL: 20216 of 1148201``, exit 1 each
   * - Unit testbenches (front end, output datapath, control, cache)
     - corrupted expected vectors; changed copies of the RTL
     - ``FAIL``, exit 1
   * - Top-level testbench
     - copies of the RTL with planted faults (descriptor commit without draining, tag without
       block bit 0, half-set invalidation, ports not closed in reset, and others)
     - data, fill-address and reset-port errors, ``BENCH FAIL``
   * - Protocol models
     - seven mutants of the models, each removing one rule of the specification
     - each model run fails with the violated property
   * - Feed-point comparison in ``make signoff``
     - the final DEF of the sign-off run of commit c89f27e with the first VDD strap moved from 3.2 to
       3.6 um (``POWER_STRAP_FIRST="--first VDD 3.6 --first VSS 9.6"``)
     - ``power-sources: FAIL the feed points regenerated from 6_final.def differ from
       signoff/cube_gather.power.toml``, exit 2; with the committed offsets it prints
       ``matches the final layout``
   * - Mutant proofs (``make mutant-proofs``)
     - each proof is run on a broken copy of its module as part of every run: the rounding with
       an exponent bit forced, the first average gate never enabled (for both proofs of mutant 13),
       the miss decision counting texel 1 in every slot, the slot pipeline's second-slot flag tied
       low, the seam flags set for small coordinates, the parked words' lanes rotated, operand 0
       taking word 1, the UNORM average dropped, and the result register loading the incoming word
       in place of the stored one
     - each check ends ``FAIL ..., FAIL wanted`` with the failing assertion, and the runner fails
       if a broken copy passes
   * - Support scripts (feed points, file list, port removal)
     - a DEF without a grid; an empty file list; a port that does not exist
     - exit 1 with the reason

The block is one flat level, so there is no timing across a hierarchy to run.

Reset after a scan shift
------------------------

``make scan-reset-sim`` runs the final netlist in the simulator with the kit's cell models and the
project's ICG and SRAM models. It shifts random data through all nine chains at 100 MHz, taking the
chains, their clocks, lengths and inversions from the chain description, and checks every scan
output and every flop after the shift. It then drops ``scan_en`` and, before the first functional
edge, asserts ``tex_rst_n`` alone, ``cfg_rst_n`` alone or both, at the minimum lengths of the
specification (Resets, Minimum lengths). Each of the three cases runs twice, the second time on the
complement of the first shift, so every flop leaves a shift at both values under every reset.

After each reset the run holds the ports to the interface specification (Resets). The four
``tex_clk`` handshake outputs must be 0 from 1 ps after the pin falls, ``req_ready`` must rise at
edge 260 or 261 after the release, ``res_valid`` and ``fill_addr_valid`` must stay low until the
request is taken, ``fill_data_ready`` must stay low while no fill address awaits data, and
``reg_ack`` must stay low from the first ``cfg_clk`` edge in reset and rise only for the master's
own access. The result sink and the fill address sink keep their ready low until the request is
taken, so that a stale result or address waits at the port. The run then writes one descriptor,
reads it back, reads every other descriptor as 0, sends one request, answers its fills with the
reference model's memory and compares the result with the model. It also holds the 912
``tex_clk`` and 2 ``cfg_clk`` flops of reset registers to their reset values at the end of each
reset.

On the signed-off netlist of commit c89f27e all six cases passed, 212 checks, in 15 to 50 s on 3
threads, depending on the machine's load::

    scan_reset: case 4: shifted 1406 cycles, 1406 scan outputs checked, 0 mismatches; 445 tex_clk and 0 cfg_clk flops with a reset left off their reset value
    scan_reset: case 4: 0 of 912 tex_clk flops with a reset off their reset value at the end of the reset
    scan_reset: case 4: descriptor 15 reads back as written, 30 words of the others read 0
    scan_reset: case 4: req_ready rose at edge 260, request taken at edge 261, fills returned 2, result at edge 297 matches the model
    scan_reset: PASS, 6 cases, 212 checks, every result and register read as the model gives

A copy whose result-buffer output gate takes its enable without the reset term keeps the shifted
``res_valid`` through the reset whenever the shift left it at 1, which happened in 4 of the 6
cases::

    scan_reset: ERROR case 4 (tex_rst_n alone): u_cache.u_result_buffer.res_valid$_SDFF_PP0_ holds QN 0, its reset value gives 1 at 59856.783 ns
    scan_reset: ERROR case 4 (tex_rst_n alone): res_valid with no request taken since the reset at 59858.334 ns
    scan_reset: ERROR case 4 (tex_rst_n alone): result 392aad16956120e6554451a3d9c6c0e722d, the model gives 3b93f8000003eaaaaab3f80000000000000 at 60101.486 ns
    scan_reset: FAIL, simulator exit 1, verdict fail after 17 s

A copy whose descriptor 3 entry gate loses the reset term failed in all six cases, with
``DESC_BASE(3) after the reset reads 445055d0, expected 00000000`` and 15 to 31 flops off their
reset value.

Two other copies passed, and neither is a miss of the run. The front end's valid-bit gate without
the reset term still opens in reset, because its own enable rises when the cache clears
``fe_stall`` at the first edge in reset. A fill-list entry gate without the reset term keeps the
entry's bank, set and tag words, which have no reset in the RTL or the specification, and no port
shows them.

The run does not check the following:

* After ``cfg_rst_n`` alone the ``tex_clk`` side still holds the shifted state, which no reset has
  set and no specification covers, so its descriptors, tags, credits and pipeline are arbitrary.
  The run checks ``reg_ack`` and the ``cfg_clk`` flops through that reset, then asserts
  ``tex_rst_n`` alone and checks the first register access and request after that release.
* After ``tex_rst_n`` alone the ``cfg_clk`` side keeps its shifted request, acknowledge and held
  words. The run works out from the shifted data whether that side holds an access or a high
  ``reg_ack``, allows only the acknowledges that these can give before the master's first access,
  and skips the descriptor that such an access may write. When an access was held, the master
  waits for ``req_ready`` before it writes, so the request is taken at edge 327 instead of 261.
* That ``cfg_rst_n`` alone leaves the ``tex_clk`` state alone is not checked, because that state
  keeps running from the shift.
* One request per case, so traffic across the reset, a reset in mid-transfer and a late
  synchronizer are left to the testbench runs and the register-port model.
* The ``acknowledge``, ``busy`` and ``accept_hold`` registers of the register target are mapped
  as enable flops whose names give no reset value, so only their effect at the ports is checked.
* The netlist has no delays, so the run says nothing about timing in shift or at the release.
