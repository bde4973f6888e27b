Design review
=============

The plan was reviewed from the requirements and the plan alone, before any design work, by working
concrete cases through it. A second round of cases was read against the plan later. Each row below
gives the failing case, its severity, the fix now in the specification or the reason for none, and
the test or run that covers it. Rows DR-01 to DR-11 come from the first round, rows DR-12 and
DR-13 from the second, and rows from DR-14 on were found while the specification was written.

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
     - COVER-DR01
   * - DR-02
     - The kit's SRAM simulation models OR a write into the old word and start unknown, so the tag
       clear leaves X, a refill merges two tags and an invalidation clears nothing.
     - serious
     - Own simulation models of both macros with plain writes. The design never uses a read
       output of an idle macro.
     - COVER-DR02
   * - DR-03
     - With bank parity alone, a corner such as (1.0, 0.99, 0.98) at face size 2 puts all three
       corner blocks in one bank (three slots, 23 to 24 cycles).
     - serious
     - Bank is the block parity XOR a constant per face axis. The three blocks of every cube corner
       then lie in distinct banks at every face size. Seam quads have at most one conflict.
     - COVER-DR03
   * - DR-04
     - With PARKED_DEPTH 4 and one parked miss, hits hold reservations from issue to the miss
       decision, so the plan's claim that a hit never waits is false.
     - minor
     - The stated bound is full hit rate while at most PARKED_DEPTH minus 3 entries are parked.
       The result buffer holds its credit loop plus PARKED_DEPTH entries.
     - COVER-DR04
   * - DR-05
     - A descriptor spans two register words. Requests between the two writes use a new low base
       with the old high base, size and format.
     - serious
     - The first word is staged. The whole descriptor commits in one tex_clk cycle, with the
       second word.
     - COVER-DR05
   * - DR-06
     - cfg_rst_n pulsed during an invalidation that waits for fills. The late acknowledge then
       completes the next transfer, so a descriptor write is lost.
     - serious
     - A tex_clk busy level crosses back through its own synchronizer. A new request is forwarded
       only when busy and acknowledge are both low, and the tex_clk side acknowledges only a
       request that stayed high since capture.
     - COVER-DR06
   * - DR-07
     - tex_rst_n asserted just before the cfg_clk edge that captures read data clears the read
       data register while reg_ack rises.
     - serious
     - The held address, write data and read data of the crossing have no reset.
     - COVER-DR07
   * - DR-08
     - A gated output stage whose enable comes from a valid bit stays closed after a random start
       or a scan shift, so a stale result leaves in the first cycle after reset.
     - serious
     - The clock-gate wrapper opens its gate while the synchronized reset is asserted.
     - COVER-DR08
   * - DR-09
     - Face size 2 with a tag that leaves out bits taken to follow from the bank: +X and -X alias.
     - serious
     - The set comes from fixed block-address bits and the tag holds all 28 other bits. The bank
       is never derived from the address.
     - COVER-DR09
   * - DR-10
     - The macro rows are about 114 um long, so thirds of the core leave the front end 40% short
       of area.
     - serious
     - Regions are defined from the rows: a band as wide as the rows, and west and east strips of
       the remaining width.
     - COVER-DR10
   * - DR-11
     - The plan's storage alone is near 6,700 flops, so the planned core gives 58% utilization.
     - serious
     - The outline is recomputed from the first synthesis and fixed at RTL freeze.
     - COVER-DR11
   * - DR-12
     - A parked corner entry carried by a bubble right behind a corner quad meets that quad's
       second addition in a shared corner-average adder, so one average is wrong.
     - serious
     - The corner average is fully pipelined, with its own adder in each stage, so a corner record
       may follow a corner record in the next cycle. The corner quad's extra issue slot is kept
       for the stated rate and may carry a fill or a parked entry.
     - COVER-DR12
   * - DR-13
     - With res_ready low, requests accepted into the input skid buffer before a descriptor write
       read the new descriptor at cycle 1 once the pipeline moves again.
     - serious
     - A descriptor commit lowers req_ready and waits until the skid buffer and cycle 1 are empty
       before writing the descriptor, so every request uses the descriptor that was in force at its
       transfer.
     - COVER-DR13
