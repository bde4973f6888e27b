Design review
=============

The plan was reviewed from the requirements and the plan alone, before any design work, by working
concrete cases through it. A second round of cases was read against the plan later. Each row below
gives the failing case, its severity, the fix now in the specification or the reason for none, and
the test or run that covers it. Rows DR-01 to DR-11 come from the first round, rows DR-12 and
DR-13 from the second, and rows DR-14 to DR-19 were found while the specification was written. Rows
DR-20 to DR-24 come from a review of the release 1.1 change (depth compare at a corner) from the
requirements, the specification and the change alone, before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Corner quad at (+1, +1, -1) at face size 64 read in two slots. Slot A hits and leaves before
       slot B misses, so the result lacks two texels or never collects them.
     - serious
     - One miss decision per request, at its last slot. The hit flags and words of earlier slots
       wait in a merge register.
     - Pipeline protocol model (two-slot request), testbench run ``split``
   * - DR-02
     - The kit's SRAM simulation models OR a write into the old word and start unknown, so the tag
       clear leaves X, a refill merges two tags and an invalidation clears nothing.
     - serious
     - Own simulation models of both macros with plain writes. The design never uses a read
       output of an idle macro.
     - Testbench run ``replace`` with the project's SRAM models; gate-level runs from random starts in sign-off
   * - DR-03
     - With bank parity alone, a corner such as (1.0, 0.99, 0.98) at face size 2 puts all three
       corner blocks in one bank (three slots, 23 to 24 cycles).
     - serious
     - Bank is the block parity XOR a constant per face axis. The three blocks of every cube corner
       then lie in distinct banks at every face size. Seam quads have at most one conflict.
     - Testbench run ``corners`` (every corner and seam at every face size, latency bound asserted); the front-end model check
   * - DR-04
     - With PARKED_DEPTH 4 and one parked miss, hits hold reservations from issue to the miss
       decision, so the plan's claim that a hit never waits is false.
     - minor
     - The stated bound is full hit rate while at most PARKED_DEPTH minus 3 entries are parked.
       The result buffer holds its credit loop plus PARKED_DEPTH entries.
     - Testbench run ``parked`` (full rate with PARKED_DEPTH minus 3 parked)
   * - DR-05
     - A descriptor spans two register words. Requests between the two writes use a new low base
       with the old high base, size and format.
     - serious
     - The first word is staged. The whole descriptor commits in one tex_clk cycle, with the
       second word.
     - Testbench run ``rewrite``
   * - DR-06
     - cfg_rst_n pulsed during an invalidation that waits for fills. The late acknowledge then
       completes the next transfer, so a descriptor write is lost.
     - serious
     - A tex_clk busy level crosses back through its own synchronizer. A new request is forwarded
       only when busy and acknowledge are both low, and the tex_clk side acknowledges only a
       request that stayed high since capture.
     - Register-port protocol model; testbench run ``reset_transfer``
   * - DR-07
     - tex_rst_n asserted just before the cfg_clk edge that captures read data clears the read
       data register while reg_ack rises.
     - serious
     - The held address, write data and read data of the crossing have no reset.
     - Register-port protocol model; testbench run ``reset_transfer``; crossings in sign-off
   * - DR-08
     - A gated output stage whose enable comes from a valid bit stays closed after a random start
       or a scan shift, so a stale result leaves in the first cycle after reset.
     - serious
     - The clock-gate wrapper opens its gate while the synchronized reset is asserted.
     - Gate-level runs from random starts in sign-off; the four-state reset check; the reset run
       after a scan shift on the final netlist (``make scan-reset-sim``), which resets each domain
       alone and both together, each from its own random shift through all nine chains
   * - DR-09
     - Face size 2 with a tag that leaves out bits taken to follow from the bank: +X and -X alias.
     - serious
     - The set comes from fixed block-address bits and the tag holds all 28 other bits. The bank
       is never derived from the address.
     - Testbench run ``replace`` (face size 2, odd bases, all six faces)
   * - DR-10
     - The macro rows are about 114 um long, so thirds of the core leave the front end 40% short
       of area.
     - serious
     - Regions are defined from the rows: a band as wide as the rows, and west and east strips of
       the remaining width.
     - Floorplan check (strips and band from the macro rows); run record Placement
   * - DR-11
     - The plan's storage alone is near 6,700 flops, so the planned core gives 58% utilization.
     - serious
     - The outline is recomputed from the first synthesis and fixed at RTL freeze.
     - Run record Synthesis 1 (cell count and depth); utilization in the floorplan check
   * - DR-12
     - A parked corner entry carried by a bubble right behind a corner quad meets that quad's
       second addition in a shared corner-average adder, so one average is wrong.
     - serious
     - The corner average is fully pipelined, with its own adder in each stage, so a corner record
       may follow a corner record in the next cycle. The corner quad's extra issue slot is kept
       for the stated rate and may carry a fill or a parked entry.
     - Testbench run ``corner_park``; the output datapath unit testbench (corner records back to back)
   * - DR-13
     - With res_ready low, requests accepted into the input skid buffer before a descriptor write
       read the new descriptor at cycle 1 once the pipeline moves again.
     - serious
     - A descriptor commit lowers req_ready and waits until the skid buffer and cycle 1 are empty
       before writing the descriptor, so every request uses the descriptor that was in force at its
       transfer.
     - Testbench run ``rewrite`` (result port stalled until the input is full)
   * - DR-14
     - Both domains idle, tex_rst_n falls, and the master raises reg_req for a read of DESC0_FORMAT
       at the next cfg_clk edge. After the release the tex_clk side finds the request high and
       acknowledges it without reading, so reg_rdata holds a word that no read loaded. A write in
       the same place is acknowledged and never written.
     - serious
     - The tex_clk side's recovery state captures a request that it finds high and serves it like
       a new one.
     - Register-port protocol model (mutant without the capture fails); testbench run
       ``reset_transfer`` (reads and writes started in a tex_rst_n)
   * - DR-15
     - With the fix of DR-14 alone, a transfer is forwarded during a tex_rst_n and a cfg_rst_n
       follows. The cfg_clk side is idle again, so its held words follow the port while the
       tex_clk side's synchronized request is still high, and the recovering tex_clk side captures
       words that are changing.
     - serious
     - The held words are loaded only while the cfg_clk side is idle and the synchronized busy and
       acknowledge are both low, so they never change while the tex_clk side is busy.
     - Register-port protocol model (mutant without the busy guard fails); testbench run
       ``reset_transfer`` (cfg reset after a tex reset, port values changing at every edge)
   * - DR-16
     - A tex_rst_n of 10 tex_clk cycles ends before busy reaches the cfg_clk side, or while a
       one-cycle acknowledge from before the reset is still being taken, so held words or read
       data change as they are captured. With three tex_clk edges in a cfg_clk period the held
       words are captured while they may change.
     - serious
     - tex_rst_n is held low for at least 20 ns and four cfg_clk periods (the model passes from 12
       cycles), and tex_clk must give at least five rising edges in every cfg_clk period (the
       model passes from four).
     - Register-port protocol model (mutant with a 10-cycle reset fails, runs at 3 to 6 edges per
       cfg_clk period); testbench run ``reset_min`` at the minimum lengths. A synchronizer that
       resolves late is not driven in simulation, and no run has a cfg_clk slower than 5.0 ns
   * - DR-17
     - Descriptors 0 and 2 share a base with face sizes 2 and 4, so one block is on face +Y of one
       (bank 1) and on face +X of the other (bank 2). Both miss while the first fill is
       outstanding, and the outstanding-fill list, matching on bank, set and tag, fetches the
       block twice.
     - minor
     - A missing block is matched by set and tag alone. The fill is written into the bank of the
       list entry that sent it.
     - Testbench run ``replace`` (failed before the fix with a repeated fill address); cache
       pipeline protocol model (mutant that compares the bank fails)
   * - DR-18
     - req_ready, res_valid, fill_addr_valid and fill_data_ready are plain registers, so a transfer
       offered at the first tex_clk edge after tex_rst_n falls is taken by both sides and lost.
     - serious
     - The four ports are gated at the top level by the synchronized reset, which asserts as the
       pin falls. reg_ack stays a register, because it must change only at a cfg_clk edge, and it
       clears at the first cfg_clk edge in reset.
     - All twelve testbench runs pass on the gated RTL, and ``reset_min`` and ``reset_traffic``
       check the ports from the second edge in reset. No run checks the ports between the fall of
       the pin and the first edge
   * - DR-19
     - In back-to-back traffic a conflict quad queued behind a corner or conflict quad waits one
       edge in the input skid buffer and returns 23 cycles after its transfer. A plain hit that
       transfers 1 to 12 cycles after a corner quad, with gaps or without, returns in 22.
     - minor
     - None in the RTL. This is contention. The second slot of a corner or conflict quad holds
       the front end at the 12th edge after its transfer, and the bound of 22 cycles is stated for
       a request that meets no stall of the front end between its transfer and its issue.
     - Testbench runs ``corners`` and ``split`` (each corner and seam quad timed alone against its
       bound). No run times a hit that follows a corner or conflict quad after a gap
   * - DR-20
     - R32F corner quad, texels 0.5 each, depth_ref a NaN, function ALWAYS. The interface's NaN
       rule (false except NOTEQUAL) gives 0.0 at all four positions, the function table gives 1.0,
       and with the fetched compares counted the synthesized position follows the same doubt.
     - minor
     - NEVER and ALWAYS ignore their operands, NaNs included, as the RTL has always built them.
       The NaN rule holds for the other six functions. Interface and specification say so.
     - Testbench run ``corners`` (NaN depth reference and NaN texel under all eight functions, at
       plain and corner quads)
   * - DR-21
     - R32F texels 0.2, 0.2 and 0.9 with depth_ref 0.4 and LESS: release 1.0 returns 0x3F800000 at
       the synthesized position and release 1.1 0x3EAAAAAB, while the specification still stated
       the 1.0 result and no register reports the release.
     - serious
     - The specification and the interface specification give both results and say which release
       behaves which way. Release 1.0 keeps its RTL, model and testbench. Release 1.1's changes
       are a patch applied to a copy. The integration notes say that software cannot tell the
       releases apart.
     - ``make signoff`` signs off both: the release 1.0 testbench on the 1.0 RTL, and the patched
       testbench on the patched copy (ECO configuration)
   * - DR-22
     - RGBA8 code 1 (v = 0x3B808080 with the round-up bit set) against depth_ref 0x3B808081. A
       compare built from one comparator on (d, v) with the bit added as a correction gives 0.0 for
       EQUAL and the wrong answer for LEQUAL, GREATER and NOTEQUAL.
     - minor
     - The specification gives the exact form: with the bit set, less is key(d) < key(v) or d = v,
       and equal is d - 1 = v.
     - Model check of the output datapath (every UNORM R code against the adjacent depth
       references, all eight functions), testbench run ``corners`` (d = v + 1 unit in the last
       place)
   * - DR-23
     - The change puts a count of three compares and a wider select in front of the cycle-20 result
       register, whose slack was not given in the specification.
     - minor
     - The compares start from the value before its rounding increment, and the worst setup path
       into cycle 20 is measured at SS before and after the ECO.
     - ECO run record (cycle-20 worst path before and after), ECO sign-off timing
   * - DR-24
     - An RGBA8 corner quad with compare off must not set the synthesized-position flag, or it
       returns the FP32 average path's value, and a quad behind a corner quad must not see a stale
       flag. The flag and its load rule were not defined.
     - minor
     - The specification names the average flag of cycle 19 and its load rule in each release.
       The flag is loaded with every record.
     - Testbench run ``corners`` (corner quads of every format with compare on and off sent back to
       back, and quads away from a corner between corner quads), run ``corner_park`` (parked corner
       misses with compare on among corner hits with compare on and off)

