Cube-map gather unit
====================

The cube-map gather unit (``cube_gather``) serves one texture processor of the GPU. It takes a
gather request that carries an FP32 direction vector, projects the direction onto a cube face,
forms the 2x2 texel quad at the face size of the request's descriptor and moves texels that fall
off the face onto the adjacent face. It fetches the texels from its own 16 KB texel cache and
returns four FP32 results in gather order, each the selected component of a texel or the outcome
of a depth compare. At a cube corner three texels are fetched from three faces, and the fourth
texel is their average.

The unit runs on ``tex_clk`` at 1.067 GHz (937 ps) at the SS corner (0.63 V, 100 C) and takes one
request a cycle. A corner quad takes one extra issue slot, and a bank conflict one more. A request
that hits in the cache returns its result 21 cycles after the request transfer, or 22 with a bank
conflict, when no earlier request or fill holds it up, against the specification's bound of 22. A
request that misses waits in the parked-request queue (``PARKED_DEPTH`` entries, 4 in this build, 4
to 16 accepted) while hits behind it go on. Results can therefore leave out of request order, and
each carries the request's tag. A register port on its own clock (``cfg_clk``, 200 MHz, asynchronous
to ``tex_clk``) loads 16 texture descriptors and invalidates the cache.

The unit is one flat level in ASAP7 with 12 SRAM macros, four banks of one 256x32 tag SRAM and two
256x64 data SRAMs. The RTL is frozen. Without the reset gating of four ports, which came last, it
synthesizes to 49,029 cells, 11,261 of them registers, and the routed layout of run R12 holds
60,068 standard cells on a die of 224.640 x 140.400 um (the run records, Synthesis 1 and Clock tree
and routing). What you see at the ports and registers is given in the interface specification, and
the integration notes give the hand-off views, budgets, pins and reset sequence for chip
integration.

Pipeline
--------

Edges are counted from the request transfer. Edge e0 is the rising ``tex_clk`` edge at which
``req_valid`` and ``req_ready`` are both high, and the register of pipeline cycle n is loaded at
edge e(n-1). The cycle-1 register therefore takes the request at e0 itself when the input skid
buffer is empty, and the result register of cycle 21 is loaded at e20. With ``res_ready`` high, the
result of a plain or corner quad that hits transfers at e21, and that of a quad with a bank conflict
at e22. The hit latency is the number of edges from e0 to the result transfer.

.. list-table::
   :header-rows: 1
   :widths: 9 10 20 61

   * - Cycle
     - Loaded at
     - Unit
     - Register holds
   * - 1
     - e0
     - Request register
     - The request and its descriptor, read through the skid buffer or its bypass
   * - 2
     - e1
     - Face select
     - Face, major axis, sc and tc fields
   * - 3
     - e2
     - Reciprocal
     - Step constant and seed square from the seed tables, exponent differences
   * - 4
     - e3
     - Reciprocal
     - First Newton step y1, and 3, 5 and 7 times x
   * - 5
     - e4
     - Reciprocal
     - Error term as one-hot digits, and 3, 5 and 7 times y1
   * - 6
     - e5
     - Reciprocal
     - Second Newton step y2, and 3, 5 and 7 times each significand M
   * - 7
     - e6
     - Projection
     - Three slice products of each significand and y2
   * - 8
     - e7
     - Projection
     - Quotients Q, one-hot total shift and sticky mask
   * - 9
     - e8
     - Grid
     - Grid positions at the face size
   * - 10
     - e9
     - Quad former and seam remapper
     - Quad, edge flags, remapped texels, corner flag, base and decoded face size
   * - 11
     - e10
     - Block address
     - The ``fe_*`` record with block, bank and word of each texel
   * - 12
     - e11
     - Issue
     - Bank interface registers beside the macros (the cache takes the record at e11)
   * - 13
     - e12
     - SRAM
     - Read of the tag and data SRAMs of the banks that the slot needs
   * - 14
     - e13
     - Cache read
     - Tag word and 128 data bits of each bank read, registered beside the macros
   * - 15
     - e14
     - Miss decision
     - Hit or miss of the request, parked-queue write, fill-list push, selected words
   * - 16
     - e15
     - Texel select
     - The ``tx_*`` record with four texel words in gather order, and the three corner operands
       of a corner record
   * - 17 to 18
     - e16 to e17
     - Corner average
     - Unrounded first sum of the corner operands, then the second sum and the UNORM average
   * - 19 to 20
     - e18 to e19
     - Output stage
     - Unpacked and converted texels, then the ``out_*`` record with four FP32 results
   * - 21
     - e20
     - Result buffer
     - The result register that drives ``res_valid`` and ``res_data``

The front end (cycles 1 to 11) holds as a whole on the registered ``fe_stall`` from the cache. The
cache pipeline from issue to the result buffer never stops, and ``res_ready`` reaches only the
result buffer and its credit counter. A request that waits in the input skid buffer reaches cycle 11
one edge later for each stalled edge and for each request ahead of it. The second slot of a corner
or conflict quad (the corner gap or the conflict read) holds the whole front end for one edge, the
edge after the quad's issue. That edge is the 12th after the quad's transfer only when the quad met
no hold itself. Every request that transferred after the quad, up to the held edge, takes one edge
more for it, 22 for a plain hit and 23 for a conflict quad that meets no other hold. The interface
specification, section Ordering and shared resources, gives the edges of each request in a stream of
hits. This is contention. The figures of 21 and 22 hold for a request that meets no stall of the
front end between its transfer and its issue, which is not the same as finding the skid buffer empty
(design review, row DR-19). The corners and split runs of the testbench time each corner quad and
seam quad that way against its bound. The workload run measured a hit latency of 21 cycles and 1,000
results in 1,000 cycles of back-to-back hits.

Front end
---------

The front end reads the descriptor of each request, selects the cube face, projects the direction
and forms the quad. For each of the four texels, in gather order, it gives the block address, the
bank and the word in the block. Each step is fixed-width integer arithmetic, given below bit for
bit. The reference model gives the same bits, and you can compare the ``fe_*`` record with it field
by field.

Request acceptance
~~~~~~~~~~~~~~~~~~

The input skid buffer holds two requests. A request is written into the cycle-1 register at its
transfer edge when the skid buffer is empty and ``fe_stall`` is 0, and into the skid buffer
otherwise. At each edge with ``fe_stall`` at 0 the oldest buffered request moves into cycle 1.
``req_ready`` comes from a register (gated by the reset, section Resets), loaded at each edge with
``accept_enable`` and fewer than two requests left in the skid buffer after that edge. The port
therefore takes one request a cycle through any stall that starts while the buffer is empty, without
overrunning it.

The descriptor is read combinationally in the cycle in which the request is loaded into cycle 1, by
the descriptor index of the skid buffer's head, or of ``req_data`` when the buffer is empty. It is
stored with the request. While ``fe_stall`` is 1 all front end registers hold, valid bits
included, and the clock gates of all eleven stages are closed. Each stage has its own clock gate,
enabled by the valid bit of the stage before it, and a bubble does not clock the datapath. Only the
valid bits and the skid buffer control are reset.

Reading the direction
~~~~~~~~~~~~~~~~~~~~~

Each FP32 component is read as its sign, its exponent field e and its fraction f. A component with
e = 0 is zero. A subnormal is thus flushed to zero and keeps its sign. Any other component is
(2^23 + f) * 2^(e - 150), and e = 255 is an ordinary binade, so +Inf reads as 2^128 and a NaN as a
value between 2^128 and 2^129. Each input pattern therefore has one result.

The magnitude key of a component is 0 when e = 0 and bits 30:0 of the word otherwise. Keys compare
as unsigned integers, which orders the magnitudes exactly.

Face select
~~~~~~~~~~~

The major axis is Z when key_z >= key_y and key_z >= key_x, else Y when key_y >= key_x, else X.
The face number is 2 * axis + the sign of the major component (axis X 0, Y 1, Z 2). A major
component of -0 selects the negative face. The sc and tc components and their signs follow the
orientation table.

====  ===  ===  ==
Face  sc   tc   ma
====  ===  ===  ==
+X    -z   -y   x
-X    +z   -y   x
+Y    +x   +z   y
-Y    +x   -z   y
+Z    +x   -y   z
-Z    -x   -y   z
====  ===  ===  ==

An all-zero direction (all keys 0) selects +Z or -Z by the sign of z, and its sc and tc are 0, so
the quad is centred on the face.

Cycle 2 holds the face, the major exponent e_ma and fraction, and for sc and tc a negative flag
(the sign bit XOR the table's negation), the exponent field and the significand M (0 when e = 0,
else 2^23 + f).

Reciprocal
~~~~~~~~~~

The reciprocal takes X = 2^23 + f_ma, so x = X / 2^23 lies in [1, 2). The implicit bit is set even
when the major axis is zero, because sc and tc are then zero too.

1. Seed (cycle 3). The index is X[22:16]. The table holds 128 entries of 10 bits,
   T0[i] = floor((2^19 + 257 + 2i) / (514 + 4i)), which is 2^18 / (256 + 2i + 1) rounded to
   nearest, the reciprocal of the interval's midpoint. The table also gives S0 = T0^2 (20 bits).
2. First Newton step (cycle 4). T1 = ((T0 * 2^34) - X * S0) >> 23, 20 bits. This is
   floor(2^20 * y0 * (2 - x * y0)) with y0 = T0 / 2^10.
3. Error term (cycle 5). A = ((X * T1) >> 13) mod 2^15 and E = 2^15 - 1 - A, 15 bits unsigned.
   Only bits 27:0 of X * T1 are needed.
4. Second Newton step (cycle 6). T2 = ((T1 * 2^30 + T1 * E) >> 22) mod 2^28, and y2 = T2 / 2^28.

Over all 2^23 significands T1 stays below 2^20 and T2 below 2^28, and the full error term
2^30 - 1 - ((X * T1) >> 13) lies in 0 to 20143, so E equals it. Then 0 <= 1 - x * y2 < 2^-26.83.
The first step is exact before its floor. The second uses 1 + E / 2^30, which is at most
2 - x * y1, so y2 is at most 1/x.

Projection and texel coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For sc, and in the same way for tc, with its significand M and exponent field e:

1. Quotient (cycle 8). Q = (M * T2) >> 21, which is below 2^31.
2. Ratio. With d = e_ma - e (8 bits, never negative), R = Q >> d when d < 32 and R = 0 otherwise.
   R is the magnitude of sc/ma in units of 2^-30 and is below 2^30. For d = 0, M <= X and
   T2 <= 2^51 / X, and equality in both would need T2 = 2^28.
3. Grid position (cycle 9). V = 2^30 + R, or 2^30 - R when the negative flag is set, so V lies in
   [0, 2^31) and V / 2^30 = 1 + sc/ma. G = floor(V / 2^(30 - L)), where L is the descriptor's log2
   face size. G lies in [0, 2^(L+1)).

The texel coordinate is u = s * N - 1/2 with s = V / 2^31 and N = 2^L, so i0 = floor(u) =
floor((G - 1) / 2) and i1 = i0 + 1 = floor((G + 1) / 2). The same gives j0 and j1 from tc. In
cycle 10, i0 lies in [-1, N - 1] and i1 in [0, N].

Arithmetic as built
~~~~~~~~~~~~~~~~~~~

The RTL computes every value above in the same bits, in forms that keep each cycle short. Each form
is an exact identity, so the reference model follows the steps as written above.

* Cycle 3 reads two tables with separate copies of the index X[22:16]. One holds S0 = T0^2, and the
  other the step constant C = T0 * 2^18 - (128 + i) * S0, which lies in [2^26, 2^27). Cycle 4 forms
  T1 from C * 2^16 - X[15:0] * S0, which equals T0 * 2^34 - X * S0.
* The multiplies of cycles 5, 6 and 7 use radix-8 digits of one operand. Each digit selects a
  multiple (0 to 7 times) of the other operand. The 3, 5 and 7 times multiples are registered one
  cycle earlier, while the operand is already known: x in cycle 4, y1 in cycle 5 and each
  significand M in cycle 6. The error term E is registered as one-hot digits, and because E never
  exceeds 20143 its top digit (bits 14:12) is at most 4.
* Cycle 7 splits y2 into bits 27:19, 18:9 and 8:0 and forms the products P_top, P_middle and
  P_bottom with M. The low 9 bits of P_bottom never change Q, so only P_bottom >> 9 is kept, and
  cycle 8 forms Q = (P_top * 2^10 + P_middle + (P_bottom >> 9)) >> 12.
* With k = 30 - L, cycle 9 forms G from Q with one shift. Because R stays below 2^30, Q >> (d + k)
  stays below 2^L. G is 2^L + (Q >> (d + k)) for a positive sc, and 2^L - (Q >> (d + k)) - s for a
  negative one, where the sticky bit s is set when any bit d to d + k - 1 of Q is set. A total shift
  of 31 or more gives 0. Cycle 8 decodes the total shift one-hot, and the sticky mask with it.
* Cycle 10 registers the base and a one-hot of L - 1 for each texel, so cycle 11 places the face,
  block row and block column by AND-OR selects and starts the 36-bit add from registers.

Edge flags and quad
~~~~~~~~~~~~~~~~~~~

============  =============  ===================
Flag          Condition      Texels off the face
============  =============  ===================
off left      G_s = 0        i0 = -1
off right     i1 = N         i1 = N
off bottom    G_t = 0        j0 = -1
off top       j1 = N         j1 = N
============  =============  ===================

Texel k of the quad, in gather order, is (i0, j1), (i1, j1), (i1, j0) and (i0, j0) for k = 0 to 3.
A texel is off in x when its column is off, and off in y when its row is off. A texel in range in
both is fetched from the request's face at (x, y) = (column, row).

Seam table
~~~~~~~~~~

A texel that is off in only one coordinate is fetched from the adjacent face. The coordinate
that is still in range is c. The table gives the adjacent face and the new x and y as one of 0,
N-1, c or N-1-c. Projecting the centre of the off-edge texel through the cube centre lands in
this texel at every face size.

====  ===================  ===================  ===================  ===================
Face  x = -1               x = N                y = -1               y = N
====  ===================  ===================  ===================  ===================
+X    +Z (N-1, c)          -Z (0, c)            +Y (N-1, N-1-c)      -Y (N-1, c)
-X    -Z (N-1, c)          +Z (0, c)            +Y (0, c)            -Y (0, N-1-c)
+Y    -X (c, 0)            +X (N-1-c, 0)        -Z (N-1-c, 0)        +Z (c, 0)
-Y    -X (N-1-c, N-1)      +X (c, N-1)          +Z (c, N-1)          -Z (N-1-c, N-1)
+Z    -X (N-1, c)          +X (0, c)            +Y (c, N-1)          -Y (c, 0)
-Z    +X (N-1, c)          -X (0, c)            +Y (N-1-c, 0)        -Y (N-1-c, N-1)
====  ===================  ===================  ===================  ===================

A quad is a corner quad when it is off in x and off in y. Its texel that is off in both coordinates
is not fetched (``fe_fetch`` 0, with bank, block and word 0). The other two off texels are each off
in one coordinate and go through the seam table. The three fetched texels thus come from three
faces, one on each axis. The output datapath forms the fourth texel.

Block, bank and word
~~~~~~~~~~~~~~~~~~~~

For a fetched texel at (x, y) on face f, with W = 2^(L-1) blocks per row, bx = x >> 1 and
by = y >> 1:

* block = (base + f * W^2 + by * W + bx) mod 2^36, with base the descriptor's base in blocks
* word = (y & 1) * 2 + (x & 1)
* bank = ((by & 1) XOR cy) * 2 + ((bx & 1) XOR cx), with (cx, cy) = (0, 0) on X faces, (1, 0) on
  Y faces and (0, 1) on Z faces

The three blocks of a corner quad lie in three different banks at every face size from 2 to 16384.
A quad that is off one edge reads up to four blocks, with at most two in one bank. The bank is not
derived from the block address, and the tag holds all block-address bits that the set does not
(design review, rows DR-03 and DR-09).

Precision
~~~~~~~~~

The computed ratio R / 2^30 is at most the exact magnitude rho of sc/ma, and falls short of it by
less than rho * 2^-26.83 from the reciprocal plus 2^-30 for each of the two floors, in all less than
2^-26.54. The quad is formed from the computed ratio without further error, so the computed u
differs from the exact u by less than (N / 2) * 2^-26.54, which is 2^-13.54 texel at N = 16384. The
texel chosen can therefore differ from exact arithmetic only where the exact coordinate lies within
2^-13.54 texel of a boundary. The error is one-sided, so the computed coordinate does not lie farther
from the face centre than the exact one. The front-end model check runs the reciprocal over all
2^23 significands against these bounds and compares the texel choice with exact rational
arithmetic at N = 16384 for 21,787 directions. The front end's unit testbench runs the RTL
reciprocal over all 2^23 significands, which covers the forms of cycles 3 to 6. The forms of cycles
7 to 9 are covered by its record comparisons with the reference model and by the corners run of the
testbench, in which the model and the RTL agree on all 5,232 directions.

Texel cache
-----------

Organisation
~~~~~~~~~~~~

The cache has four banks. Each bank holds one tag SRAM (256 x 32) and two data SRAMs (256 x 64, words
0 and 1 in the low one, words 2 and 3 in the high one). The cache holds 4 x 256 blocks of 16 bytes,
16 KB, direct-mapped in each bank. The bank of a texel comes from the front end. The set is
block[8:1], the tag is {block[35:9], block[0]}, and the tag word is {3'b000, valid, tag[27:0]}.

The bank interface registers (address, enables and write enables) sit beside the macros and drive
the SRAM pins directly. The write data come from the fill write register, which the four banks share.
The enables drop in each cycle without an access, and the registered words of a bank are loaded
only at the edge after a read of that bank. The design does not look at a bank's words in a slot that
did not read the bank, and an SRAM output after an idle or write cycle is not used. The project's
own simulation models of both macros write plainly, where the kit's models OR a write into the old
word (design review, row DR-02).

Edges in this section are counted from the issue edge i of a slot, the edge that loads the bank
interface registers. For a request that meets no stall, i is e11.

=========  =====================================================================
Edge       Work
=========  =====================================================================
i          Issue: bank interface registers loaded (read, fill write or tag clear)
i+1        SRAM read or write
i+2        Tag word and 128 data bits of each read bank registered beside the macro
i+3        Miss decision: parked-queue write, fill-list push, selected words registered
i+4        ``tx_*`` loaded
i+9        Result buffer loaded from ``out_*``
=========  =====================================================================

Issue
~~~~~

At each edge, issue loads one slot into the bank interface registers.

==============  ================================================================================
Slot            Use
==============  ================================================================================
Read            Reads the tag and both data SRAMs of the banks that the slot needs
Corner gap      The empty slot behind the read slot of a corner quad
Bubble          No read, carries a fill write, a completed parked entry, or both
Clear           Writes tag word 0 at the clear set in all four banks
Idle            Nothing to do
==============  ================================================================================

A gap or a bubble can carry one fill write and one completed parked entry together. The slot is
chosen in this order:

1. Tag clear, while it runs.
2. The second slot of a request that needs two (the conflict read slot, or the corner gap). The two
   slots of a request are always consecutive.
3. A bubble for a fill that waits in the fill data register.
4. A bubble for a completed parked entry that no slot carries yet.
5. The first slot of the next request, when a parked-queue credit and a result credit are free.

A quad inside one face reads each bank at most once, in one read slot. A quad whose fetched texels
lie in two different blocks of one bank needs a second read slot. The first fetched texel of each
bank, and every texel in its block, is read in the first slot, and the others in the second. No bank
ever holds three different blocks of one quad, and an assertion checks this. A corner quad has its
three blocks in three banks. It takes one read slot and then the corner gap. The corner average
is fully pipelined and needs nothing in the gap, which can therefore carry a fill or a parked entry
(design review, row DR-12).

A record that cannot start at the edge that takes it, or that needs a second slot, is held in a
one-entry skid buffer in issue, and ``fe_stall`` is that buffer's full flag. The record in the skid
buffer always goes first. A second slot or a waiting record holds the front end for one
edge for each slot that it waits.

Credits and the rate bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ======================  ===============================  ===============================================
Credit         Count at reset          Taken                            Returned
=============  ======================  ===============================  ===============================================
Parked queue   ``PARKED_DEPTH``        at the first slot of a request   at the miss decision of a hit, or when the
                                                                        request's parked entry enters ``tx_*``
Result         ``PARKED_DEPTH + 11``   at the first slot of a request   at the result transfer
=============  ======================  ===============================  ===============================================

Issue never starts a request unless both credits are free, so the miss decision always finds a free
parked entry and ``out_valid`` always finds room in the result buffer. Issue starts a request if the
parked-queue credit count is at least 1, or if the miss decision at the same edge returns one. A hit
therefore holds its parked-queue reservation for three edges (i, i+1 and i+2), and hits keep one
request a cycle while no more than ``PARKED_DEPTH - 3`` entries are parked (1 in this build). With
k free credits below three, the rate falls to k requests in three cycles. ``PARKED_DEPTH - 2``
parked entries give two thirds of the rate, ``PARKED_DEPTH - 1`` one third, and a full queue stops
new requests until a parked entry leaves. A request read over two slots holds its reservation one
edge longer. The parked run of the testbench (design review, row DR-04) requires 300 results in 300
cycles with ``PARKED_DEPTH - 3`` misses parked and their fills held back, and prints the rate with
more parked.

The result credit loop is 11 edges long. A credit taken at the first slot (e11) comes back at the
result transfer (e21) and can start a request at the next edge. A hit stream with ``res_ready`` held
high therefore runs at one request a cycle. Because a parked request keeps its result credit, the
result buffer holds ``PARKED_DEPTH + 11`` entries, its output register included.

Miss decision
~~~~~~~~~~~~~

The decision is taken once for each request, at edge i+3 of its last read slot. For each fetched
texel it uses the hit flag of the slot that read its block. That is the current slot, or the first
slot, whose hit flags and selected words wait in the merge register (design review, row DR-01). A
texel hits when the tag word of its bank has the valid bit set and equal tag bits.

* When all fetched texels hit, the four selected words enter ``tx_*`` at i+4, and the parked-queue
  credit goes back to issue at the same edge.
* When any fetched texel misses, the request is written into a free parked entry, with the words
  that hit and a present flag for each texel. Each missing texel is matched against the
  outstanding-fill list as it stands after edge i+2, by block address alone (set and tag). On a
  match the texel waits for that fill. Otherwise the first texel of the request in that block pushes
  a new entry onto the list, and every texel of the request in the same block waits for it. A block
  is sent out once while it is outstanding.

The decision runs from the registered tag words of all four banks to the write enable of the parked
queue in one cycle. The list compare runs one cycle early, in cycle 14, and the decision adds the at
most four entries pushed at the previous edge.

Parked-request queue
~~~~~~~~~~~~~~~~~~~~

The queue holds ``PARKED_DEPTH`` entries. An entry holds the request's context for the output
datapath and, for each texel, the word, a present flag, the fill that it waits for and its word
index in the block. The corner quad's synthesized texel is present from the start. An entry is
complete when all four texels are present. Issue carries the lowest complete entry that no slot
carries yet in the next bubble or gap. The entry enters ``tx_*`` at edge c+4 of that slot c, where it
is freed and its credit returned. Because a parked request never reads the cache again, two blocks
of one request that share a set cannot evict each other into a livelock.

Outstanding-fill list
~~~~~~~~~~~~~~~~~~~~~

The outstanding-fill list holds ``FILL_DEPTH`` entries in fill order, 4 x ``PARKED_DEPTH`` rounded
up to a power of two (16 in this build). Each entry holds the bank, set and tag of a block,
and its index is the fill identifier that parked texels wait for. A request pushes at most four
entries, and every entry has at least one incomplete parked entry that waits for it, so the list
never overflows. The run parked fills the list to all 16 entries with the fills held back.

==========  ======================================================
Pointer     Meaning
==========  ======================================================
tail        next entry written by the miss decision
send        next entry loaded into the fill address register
return      entry that the next fill on the data port belongs to
head        oldest entry, released when its fill is captured
==========  ======================================================

Fills and bubbles
~~~~~~~~~~~~~~~~~

An entry pushed at edge d is loaded into the fill address register at d+1 at the earliest, and the
register reloads at each edge at which it is empty or transfers, with ``fill_addr`` =
{block, 4'b0000}. ``fill_data_ready`` is a register. It is 1 only while the fill data register is
empty and at least one address has transferred whose data has not returned, and it falls for at
least one cycle behind each fill transfer, so the fill data port takes at most one fill every two
cycles. Fill data that arrives while no address awaits data is not accepted.

A fill taken at edge t0 waits in the fill data register for a bubble. With the bubble at issue edge
b (b = t0 + 1 unless a second slot or the tag clear is in the way):

======  ==========================================================================================
Edge    Work
======  ==========================================================================================
b       Bank interface registers of the fill's bank loaded for a write, fill write register loaded
b+1     Tag word {3'b000, 1, tag} and both data words written
b+2     Each parked texel that waits for this fill takes its word, and the list entry is released
======  ==========================================================================================

The fill is written into the bank recorded in its list entry. Two fill bubbles are always at least
two edges apart, and the fill write register holds its block until the capture. When more parked
entries are complete than bubbles arrive, issue inserts bubbles for them, ahead of new requests.

Hazards
~~~~~~~

Section Protocol models lists the cases that the cache pipeline model reached. Where a testbench run
aims at a case, it is named.

Fill between tag read and miss decision
    The fill is written at b+1 and its entry stays in the list until b+2. A read slot issued at b-1
    or earlier read the old tag, and its decision at b+2 or earlier still finds the entry. A
    decision at exactly b+2 takes the fill word straight into the new parked entry. The bubble
    reads nothing, and a slot issued at b+1 or later reads the new tag and hits. No block is
    requested twice for this reason, and no request misses the fill (run corner_park, with
    decisions at b+1 and the next fill's bubble at b+2).

Request read over two slots
    The slots are consecutive and no fill write falls between them. The first slot's hit flags and
    words wait in the merge register, and the only decision is taken at the second slot, so a
    request that hits in one slot and misses in the other is parked whole with its hit words
    (run split, design review, row DR-01).

Two requests on one missing block
    The first decision pushes the list entry, and a later one, at least one edge later, finds it
    and waits for the same fill. Both capture the word at b+2. Within one request the texels of one
    block share one entry.

Two blocks of one request in one set
    In different banks they do not interact. In one bank they form a conflict and take two read
    slots. When both miss, two fills are sent, the later one overwrites the set, and the parked
    entry keeps the words of both from the fill data.

One block in two banks
    Descriptors whose faces overlap in memory with different face sizes can give one block address
    two banks, in different requests. The block is still sent out once while it is outstanding. The
    second request waits for the first request's fill and takes its words from the fill data, and
    the fill is written only into the bank of the request that sent it. A later request in the
    other bank misses and sends the block again once the first fill is complete. Within one request
    one block always has one bank, and an assertion checks this (design review, row DR-17, run
    replace).

Hit on a set that a fill replaces
    Tag and data of a set are read at the same edge. A hit therefore keeps the words of the block
    that its tag named even if a fill replaces the set before its decision.

Full parked queue or full result buffer
    Issue starts no request without both credits, and the record waits in the issue skid buffer
    with ``fe_stall`` at 1. Fills and completed entries still get bubbles, and the queue drains as
    long as the fill data port returns data. A parked request already holds its result credit
    (runs parked and backpressure).

Invalidation
    The control side waits until the cache is empty before it starts the tag clear. Issue starts
    nothing while the clear runs, and every later request misses until its block is filled again
    (run replace).

Reset
    The reset clears the issue skid buffer, the slot flags, the parked queue, the list pointers, the
    credits and the result buffer, and starts the tag clear. The fill source is reset with the same
    reset, so no fill can return for an address sent before it (run reset_traffic).

Tag clear
~~~~~~~~~

The clear writes tag word 0 at sets 0 to 255 at 256 consecutive issue edges, in all four tag SRAMs
at once. ``clear_busy`` is 1 from reset, and from the edge after ``clear_start``. It falls at the edge
that loads the write of set 255, and that write takes place at the next edge, before any read that
issue can start. After reset the last clear write is loaded at the 256th edge after the internal
reset falls. ``clear_start`` is accepted only while the cache is empty, and an assertion checks this.

Checks in the RTL
~~~~~~~~~~~~~~~~~

The RTL asserts that no quad needs a third read slot, that a corner quad has no conflict, that one
block of a quad never comes with two banks, that a parked write always finds a free entry, that the
fill list never pushes onto a valid entry and matches each block at most once, that a capture always
releases the head, that the result buffer never overflows and no credit is taken without one free,
that ``tx_*`` never takes a hit and a parked entry at the same edge, that ``out_valid`` never comes
without a request in flight, and that ``clear_start`` comes only with an empty cache.

Output datapath
---------------

The output datapath takes the texel record that the cache registers in cycle 16, replaces the
synthesized corner texel by the average of the three fetched ones, converts the selected component
of each texel to FP32 or compares its R component with the depth reference, and hands the result
record back to the cache from its fourth register, loaded at the fourth edge after ``tx_*``. It has
exactly four register stages, never stalls and takes a record every cycle, and a corner record may
follow another directly. The texel formats, the UNORM conversion and the compare functions are
given in the interface specification, section Results.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 17
     - UNORM channel sums, first FP32 addition up to the normalized sum and its rounding decision
   * - 18
     - UNORM division by three, rounding of the first sum beside the exponent compare, second FP32
       addition up to the normalized sum and its rounding decision, with the exponent left as a
       base and a drop
   * - 19
     - UNORM average inserted at the synthesized position, unpack and UNORM conversion of each
       texel up to its rounding decision, exponent of the second sum, multiplication of the second
       sum by 0x3EAAAAAB up to the normalized product and its rounding decision
   * - 20
     - Rounding of the product and of the UNORM values, depth compare or component select, and in
       release 1.1 the count of the fetched texels that pass the compare at a corner

The cache's cycle-16 register holds, beside the four texel words in gather order, the three corner
operands a, b and c (``tx_operand[2:0][31:0]``, see below). It is loaded only for corner records, so
cycle 17 starts from registers and needs no select on the synthesized position. No rounding has an
adder or a cycle of its own. The first sum leaves cycle 17 unrounded with a pending round-up bit,
and cycle 18 increments its fraction while it compares the exponents, for both values of the carry.
The rounding increment of the second sum is added by the multiplier as one more multiple of the
constant, and the product is rounded at the start of cycle 20. The UNORM division by three takes the
ten low bits of the sum times 683 (the inverse of 3 modulo 1024) plus a constant chosen by the
remainder. These forms give the results that the rules below define, bit for bit.

Corner average
~~~~~~~~~~~~~~

For a corner quad the word at the synthesized position is ignored and replaced by the average of the
other three words. These are named a, b and c in ascending gather order. With the synthesized
texel at position 1 they are words 0, 2 and 3.

For RGBA8 and RGB10A2, each channel of the average is floor((a + b + c + 1) / 3), taken on the raw
channel codes, and the result is packed in the same layout before conversion.

For R32F the average is mul(add(add(a, b), c), 0x3EAAAAAB), and each of the three operations follows
these rules:

* A subnormal operand is read as zero of the same sign.
* The exact result is rounded to 24 significant bits, to nearest with ties to even, as if the
  exponent range were unbounded. A rounded magnitude below 2^-126 becomes zero with the sign of the
  exact result, and one of 2^128 or more becomes infinity.
* A NaN operand, infinity minus infinity and infinity times zero give 0x7FC00000.
* Infinities otherwise follow IEEE 754.
* An exact zero sum of non-zero operands is +0. A sum of two zeros is -0 only when both are -0.

A sum below 2^-126 is always exact, so the flush of an addition does not depend on its rounding. For
the product it can. A fetched R32F texel is passed on unchanged, with its subnormal value or NaN
payload, and only the averaged texel follows these rules. The cases below serve as directed tests.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - a
     - b
     - c
     - add(a, b)
     - Second sum
     - Average
   * - 0x3F800000
     - 0x3F800000
     - 0x3F800000
     - 0x40000000
     - 0x40400000
     - 0x3F800000
   * - 0x00C00000
     - 0x80800000
     - 0x3F800000
     - 0x00000000
     - 0x3F800000
     - 0x3EAAAAAB
   * - 0x3F800000
     - 0xBF800000
     - 0x00000000
     - 0x00000000
     - 0x00000000
     - 0x00000000
   * - 0x80000000
     - 0x80000000
     - 0x80000000
     - 0x80000000
     - 0x80000000
     - 0x80000000
   * - 0x7F7FFFFF
     - 0x7F7FFFFF
     - 0xFF7FFFFF
     - 0x7F800000
     - 0x7F800000
     - 0x7F800000
   * - 0x7F800000
     - 0xFF800000
     - 0x3F800000
     - 0x7FC00000
     - 0x7FC00000
     - 0x7FC00000
   * - 0x01400000
     - 0x00000000
     - 0x00000000
     - 0x01400000
     - 0x01400000
     - 0x00800000
   * - 0x013FFFFF
     - 0x00000000
     - 0x00000000
     - 0x013FFFFF
     - 0x013FFFFF
     - 0x00000000

Conversion, select and compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A UNORM code converts to the FP32 value nearest to its quotient, and no ties occur. For example,
RGBA8 code 1 gives 0x3B808081, RGB10A2 code 1 gives 0x3A802008, and the 2-bit alpha codes 1 and 2
give 0x3EAAAAAB and 0x3F2AAAAB. All texels of a quad use the same component. The depth compare is
not flushed. The operands are compared by their IEEE values, with subnormals on either side taken at
their own value. A subnormal depth reference therefore differs from zero. For a UNORM texel, R is the
converted FP32 value. The result of each compare is exactly 0x3F800000 or 0x00000000. NEVER and
ALWAYS give 0x00000000 and 0x3F800000 whatever their operands, NaNs included, and the NaN rule of
the interface specification holds for the other six functions.

Depth compare at a corner
~~~~~~~~~~~~~~~~~~~~~~~~~

With compare on, the three fetched positions of a corner quad return the compares of their own texels
in both releases. The synthesized position differs:

* Release 1.0 returns the compare of the averaged texel's R component, 0x3F800000 or 0x00000000.
* Release 1.1 returns the fraction of the three fetched texels whose compare holds, because
  percentage-closer filtering must filter after the compare. An average of three depths from three
  faces can match no surface near the edge of a shadow caster.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fetched texels that pass
     - Result (release 1.1)
     - Value
   * - 0
     - 0x00000000
     - 0
   * - 1
     - 0x3EAAAAAB
     - 1/3, rounded to nearest
   * - 2
     - 0x3F2AAAAB
     - 2/3, rounded to nearest
   * - 3
     - 0x3F800000
     - 1

Each fetched texel is compared under the rules above. Compare off, quads that are not at a corner,
the fetched positions of a corner quad, latency, rate, ports and registers are the same in both
releases. No register tells the releases apart.

Release 1.1 builds the fraction in cycle 20 from the compares of the other three positions, which
at a corner hold the three fetched texels. Each position compares its value before the rounding
increment, so that the count does not wait for the increment. With the round-up bit r set (a UNORM
value only, whose fraction never carries into the exponent) the texel is v + r units in the last
place, and with keys taken as above

* less holds when key(d) < key(v), or when d = v,
* equal holds when d - 1 = v, in 32-bit words,

while with r clear both follow from d and v as before, the two zeros included. This gives the same
answer as a compare of the rounded value for every depth reference, d = v + 1 unit in the last place
included. The synthesized position is marked in cycle 20 by its average flag, loaded in cycle 19.
In release 1.0 the flag is set at the synthesized position of an R32F corner quad with component 0
selected, where it picks the FP32 average for the result. In release 1.1 it is set there also when
compare is on, for any format, and then picks the fraction. The flag is 0 at every position of a quad
that is not at a corner. The change adds no register and no stage (design review, rows DR-20 to
DR-24).

Only the four valid bits of the unit are reset. A record inside it while the reset is asserted
does not reach ``out_valid``. Each stage's data registers sit behind a clock gate that opens for the
record entering the stage. The corner operands in the cache and the corner-average registers have
gates of their own that open only for corner records.

Registers, descriptors and invalidation
---------------------------------------

The register map, the handshake and the fields are given in the interface specification, section
Registers. This section describes how the unit carries out an access.

The descriptors live in ``tex_clk`` registers, 16 entries of a 36-bit block base and 10 bits of
settings. The front end reads them once per request, in cycle 1, through a 16-to-1 multiplexer
indexed by the request's descriptor field. The face size is clamped and format 3 is folded into R32F
ahead of that multiplexer, per entry, and the read path is the multiplexer alone. One staging register
holds the low base word between a DESC_BASE write and the DESC_FORMAT write that commits it.

Register port
~~~~~~~~~~~~~

The ``cfg_clk`` side forwards an access to the ``tex_clk`` side as a request level, with the
write flag, address and write data held in registers. It forwards only while it is idle and both the
synchronized acknowledge and the synchronized busy level of the ``tex_clk`` side are low. The
``tex_clk`` side captures the held words once its synchronized request is high, carries out the
access, and raises its acknowledge only if the request has stayed high since the capture. Its busy
level is high from the capture until the handshake is over, and while its domain is in reset. The
``cfg_clk`` side lowers the request and raises ``reg_ack`` at the edge where it sees the synchronized
acknowledge, and loads ``reg_rdata`` at that edge for a read. The two guards keep a late
acknowledge of an interrupted access from completing the next one (design review, row DR-06).

The acknowledge times seen at the port are given in the interface specification, section Registers.
The next access starts about three ``cfg_clk`` edges after ``reg_ack`` rises.

Descriptor commit
~~~~~~~~~~~~~~~~~

A DESC_FORMAT(n) write does the following on ``tex_clk``:

1. The front end's accept enable is cleared, and ``req_ready`` falls at the next edge.
2. The unit waits until ``req_ready`` is low and the input skid buffer and the cycle-1 register are
   empty.
3. The staged base, the base bits 39:32 and the settings are written to descriptor n in one
   ``tex_clk`` cycle.
4. The access is acknowledged. The accept enable stays clear until the ``tex_clk`` side has seen the
   request fall, which the ``cfg_clk`` side lowers at the edge that raises ``reg_ack``.

No request transfers between the start of the commit and the rise of ``reg_ack``. Every request that
transfers before that uses the old descriptor, every one after it the new one, and no request ever
sees half of a descriptor (design review, rows DR-05 and DR-13, run rewrite).

Invalidation
~~~~~~~~~~~~

A CONTROL write with bit 0 set does the following on ``tex_clk``:

1. The accept enable is cleared.
2. The unit waits until ``req_ready`` is low, no request is in the front end or the cache, no fill is
   outstanding and no tag clear runs. Results may still wait in the result buffer. A request still
   in the front end needs a result credit to start, though, so with ``res_ready`` held low the
   invalidation can wait for results to leave.
3. The cache clears the valid bit of all sets in the four banks (256 cycles).
4. The access is acknowledged, and the accept enable returns once the ``tex_clk`` side has seen the
   request fall.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own
domain. A domain is in reset from the first rising edge of its clock after its pin falls until the
second rising edge after its pin rises. All other flops reset synchronously, because the kit's scan
flops have no asynchronous reset, and the clock gate of each register group with a reset is held
open while its domain is in reset (design review, row DR-08). Every such register is cleared by the
second edge in reset at the latest, and an ungated one at the first. Datapath registers, the
crossing's held, captured and read-data words, and the staging register have no reset. Both clocks
must run while a reset is asserted.

The synchronized ``tex_clk`` reset asserts as soon as the pin falls, and the top level ANDs its
inverse into ``req_ready``, ``res_valid``, ``fill_addr_valid`` and ``fill_data_ready``. These
ports therefore fall with ``tex_rst_n`` and take no transfer at the first edge in reset, while the
registers behind them are cleared (design review, row DR-18). ``reg_ack`` stays a plain ``cfg_clk``
register, because it must change only at a ``cfg_clk`` edge, and it clears at the first
``cfg_clk`` edge in reset. The port behaviour in and after each reset is given in the interface
specification, section Resets.

``tex_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

The reset clears the request pipeline, the cache control, the parked queue, the fill list, the
result buffer, all descriptors and the ``tex_clk`` side of the register port, which raises its busy
level. After the release the cache clears all tags. Counting from the edge that first samples
``tex_rst_n`` high, the synchronizer releases the reset after the second edge, ``clear_busy`` falls
at the 258th, the accept enable rises at the 259th and ``req_ready`` at the 260th, so the first
request can transfer at the 261st (one edge later when the synchronizer resolves late). The request
source, the result sink and the fill port belong to the ``tex_rst_n`` domain and are reset with it,
so no fill returns for an address sent before the reset.

The ``tex_clk`` side leaves reset in a recovery state. A register request that it finds high there is
captured and served like a new one. An access in progress at the reset, or started during it, is
served after the release, a second time if it had been served before. This is harmless, because
every register access can be repeated. Because the staging register keeps its value, a DESC_FORMAT
write served again after the reset commits the whole descriptor that was written.

``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

The reset clears the ``cfg_clk`` side's request level and ``reg_ack`` at the first ``cfg_clk`` edge.
An access already captured by the ``tex_clk`` side is still carried out there (a write takes effect,
an invalidation runs to its end) but is not acknowledged, because its request fell. The held words
stay frozen while the ``tex_clk`` side is busy, through the reset as well, so they do not change
while it may capture them. The first access after the reset starts once the ``tex_clk`` side has
finished the interrupted one. The reset does not touch the descriptors, the cache or the request
pipeline, and the ``tex_clk`` traffic loses nothing (run reset_traffic).

Minimum lengths
~~~~~~~~~~~~~~~

The minimum low times are 20 ns and four ``cfg_clk`` periods for ``tex_rst_n``, and 5 ns and one
``cfg_clk`` period for ``cfg_rst_n``, whichever is longer. At the specified clocks
(T\ :sub:`tex` = 0.937 ns, T\ :sub:`cfg` = 5.0 ns) they are 20 ns and 5 ns. They follow from the
handshake between the clocks, because every register of a domain is cleared by its second edge in
reset and no pipeline needs longer.

The ``tex_clk`` side raises busy at its first or second edge in reset (2 T\ :sub:`tex`) and leaves
reset two edges after the pin rises. Within those bounds two things must happen. The busy level must
reach the ``cfg_clk`` side, which then freezes its held words and forwards nothing, before the
``tex_clk`` side in recovery captures a pending request. That takes up to 3 T\ :sub:`cfg` with a
late synchronizer. An acknowledge raised just before the reset, which the ``cfg_clk`` side can still
take up to 3 T\ :sub:`cfg` later, must be taken before the access is served again and its read data
reloaded. Both need 3 T\ :sub:`cfg`, 15 ns at the specified ``cfg_clk``, and four ``cfg_clk``
periods, and no less than 20 ns (22 ``tex_clk`` periods), are specified for margin. With a slower
``cfg_clk`` a fixed 20 ns is too short, because the late acknowledge takes up to three of its
periods. The register-port model passes from 12 ``tex_clk`` cycles of reset and fails at 10 (design
review, row DR-16), and the control unit testbench fails at 8 ns and passes at 12 ns.

For ``cfg_rst_n``, the request level falls at the first ``cfg_clk`` edge in reset and stays low
until the synchronizer releases, at least 2 T\ :sub:`cfg`, far more than the 3 T\ :sub:`tex` that
the ``tex_clk`` side needs to see it fall. One ``cfg_clk`` period makes sure that an edge samples the
pin low. The register-port model passes with any ``cfg_rst_n`` of two edges.

At power-on, both pins are held low together for 20 ns and four ``cfg_clk`` periods with both clocks
running, which also covers the time for the handshake levels to reach each other's synchronizers.
The reset_min run holds both resets at these lengths, alone and together, in traffic.

Clocks, crossings, clock gates and scan
---------------------------------------

``tex_clk`` (937 ps) clocks everything except the ``cfg_clk`` half of the register port, which has 77
flops on ``cfg_clk`` (5.0 ns, asynchronous). The ``tex_clk`` tree has its root at the middle of the
south edge and its trunk on M5 and M6 only, to the middle of the die, and its insertion delay must
not exceed 350 ps at SS. The tree is built of BUFx12 with a skew target of 30 ps. The SRAM clock
pins are taken off before the tree is built, and each SRAM gets its own buffer at the register
tree's last level, which keeps the macros level with the registers. The nets above the leaves, the
nets into the clock gates included, are held on M5 and M6. In route run R12 the tree had 835
buffers in 6 to 9 levels over 11,182 register sinks, with a skew of 20.3 ps and an insertion delay
of 286.1 ps at SS with the late derate, at bank 1's data-low SRAM (the run records, Clock tree
and routing). The sign-off command's clock checks on R12 read a port-register skew of 11.9 ps. The
SRAM clock arrivals rest on typical-only views and are estimates.

The crossing needs at least five rising ``tex_clk`` edges in every ``cfg_clk`` period, so that every
level on the ``cfg_clk`` side lasts long enough for the ``tex_clk`` synchronizer to pass it. The
specified clocks give 5.3. A faster ``cfg_clk`` or a slower ``tex_clk`` is not supported.
``cfg_clk`` can be slower than 5.0 ns, uneven or paused, as long as every period holds at least five
``tex_clk`` edges and both clocks run while a reset is low. The register-port model fails with three
edges and passes with four to six (design review, row DR-16).

Five groups of signals cross between the clocks, and no other signal does. Each level crosses
through its own two-flop synchronizer, and each multi-bit word is held stable by the handshake and
captured by a register whose clock gate is enabled by a synchronized level.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Launch
     - Capture
     - Kind
   * - request (``cfg_clk``)
     - request synchronizer, first stage
     - level
   * - held write flag, address and write data (``cfg_clk``)
     - captured write flag, address and write data
     - word, captured when the synchronized request is high and the ``tex_clk`` side is idle
   * - acknowledge (``tex_clk``)
     - acknowledge synchronizer, first stage
     - level
   * - busy (``tex_clk``)
     - busy synchronizer, first stage
     - level
   * - read data (``tex_clk``)
     - ``reg_rdata``
     - word, captured when the synchronized acknowledge is first high for a read

The held words leave at the same ``cfg_clk`` edge as the request and are captured at least two
``tex_clk`` edges after the first stage samples the request, so they have about 1.9 ns. The read word
is loaded no later than the acknowledge and is captured at least two ``cfg_clk`` edges after the first
stage samples it. Each crossing is bounded to one ``tex_clk`` period (937 ps, data path only) to keep
the wires short and both margins large, and has no hold check. The held, captured and read-data words
have no reset and their clock gates are not opened by a reset, so a reset in either domain never
changes a word that the other side may be capturing (design review, row DR-07). The reset pins reach
only the asynchronous clear of their own synchronizers, whose paths are bounded to one ``tex_clk``
period as well.

Each clock gate is an ICG cell behind the project's clock-gate wrapper, whose enable is ORed with
the domain's reset and whose test enable is ``scan_en``. The front end has one gate per stage, the
cache gates for each bank, register group and queue entry, and the output datapath one per stage
and three for the corner average. The clock tree of route run R12 balances 102 gated branches.

In scan shift (mode ``shift``) both clocks run at 100 MHz and ``scan_en`` is held at 1, which opens
every clock gate. There are nine chains on ``scan_in[8:0]`` and ``scan_out[8:0]``. Chains 0 to 7
hold the ``tex_clk`` flops and chain 8 the 77 ``cfg_clk`` flops, so no chain mixes clocks and no
lockup latch is needed. The four flops of the two reset synchronizers have an asynchronous clear and
no scan twin, and are left out of the chains. The flow swaps each flop for its scan twin after the
floorplan, so the RTL ties ``scan_out`` to 0. A synchronizer's first stage is followed directly by
its second stage in the chain, and no chain ends on a flop that captures from the other clock.

The chains are stitched twice. After the first global placement the ``tex_clk`` flops are sorted
west to east and cut into eight chains of equal count, so that placement sees short scan nets. Once
the clock tree is built, and before timing repair, the chains are taken apart and stitched again
along the tree: each chain takes a run of clock gates and leaf nets from west to east, balanced to
within one flop, its gates are laid as a U so that both ends lie near the south edge, and the flops
follow leaf net by leaf net in order of place. Neighbours then share a leaf net or at least a clock
gate. Neighbours under different gates share only the top levels of the tree, and the 5% derate on
the rest of their clock paths cost 10 to 20 ps of hold at FF on each such hop, which repair had
mended with buffers (the run records, Scan shift hold).

The scan flop has only an inverted output. Every flop inverts, and a chain's output is inverted
when its length is odd. A bit applied at ``scan_in[i]`` before edge n appears at ``scan_out[i]``
after edge n + length - 1. The chain list (``scan_chains.tsv`` of the flow, handed off with the
views) gives every chain with its flops in order, and the scan shift simulation checks each output
and each flop's state against it on the final netlist. That simulation has no delays, so hold on
the shift paths rests on the flow's hold repair and on the shift mode in sign-off.

Power
-----

The power estimate for the IR-drop analysis takes 2.0 mW for each of the eight data SRAMs and 1.2 mW
for each of the four tag SRAMs at full rate, 20.8 mW for the macros, plus the logic's power from the
activity of the testbench's workload run. The macro figures are estimates, because the SRAM views are
typical only. In sign-off run 4 the workload's power at TT is 64.9 mW, of which the sign-off command
puts 57.0 mW on the SRAMs (their typical views' own power together with the 20.8 mW above), so the
drop figures below are on the high side.

The block's grid has the rails and straps below. The M7 straps are the block's supply pins, and M8
and M9 are left to the cluster.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Layer
     - Width
     - Pitch
     - Position
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails along the standard-cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - Offset 0.300 um, over logic and macros
   * - M6
     - 0.288 um
     - 5.4 um
     - Offset 0.513 um, over logic and macros
   * - M7
     - 0.16 um
     - 10.24 um per net
     - 22 VSS straps from x = 3.216 um and 21 VDD straps, each 5.12 um east of a VSS strap, over the
       die height
   * - SRAM
     -
     -
     - Macro M4 supply pins joined to the M5 straps

Each M7 strap is centred on the middle track of a group of three free tracks. A 0.16 um strap
covers those three tracks and keeps its spacing to the reserved tracks on both sides. M6 is
joined to M7 with a cut pitch of 0.34 by 0.08 um, because the default via array breaks the V6
spacing rule.

The cluster's M8 straps cross the block with one VDD and one VSS strap every 12.8 um. The IR-drop
analysis feeds each rail only at the crossings of those straps with the block's M7 straps, and the
static drop must stay within 3% per rail. This 3% is the block's share of the drop from the M8
straps down to the cells, so the cluster's own drop above M8 adds to it and must be budgeted by the
cluster. The M8 straps are taken to lie with the first VDD strap 3.2 um and the first VSS strap
9.6 um above the die's lower edge, which the cluster's grid must confirm. Fed at those 231 VDD and
242 VSS points, the static drop in sign-off run 4 is 1.46% on VDD (10.2 mV) and 1.27% on VSS
(8.87 mV).

Manufacturability rules
-----------------------

Three rules of the product are applied by script to a run-time copy of the kit at build time, and
they only remove resources.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - As applied
   * - 25% of M7 tracks reserved for the cluster
     - Every fourth vertical M7 track from the die's lower-left is removed from the routing tracks
       and blocked for signal wires over the die height. With the M7 pitch of 64 nm from
       x = 0.016 um, the reserved tracks are at x = 0.016 + 0.256k um. The grid's M7 straps are
       placed off them.
   * - One site of padding on each side of every scan flop and every cell with five or more pins
     - Each scan flop and each cell with five or more signal pins (supply pins not counted) gets
       one placement site of padding on each side, before global placement, resizing and
       legalization. The cells are found by counting the non-supply pins in the cell LEFs and by
       the flip-flops with scan pins in the Liberty files.
   * - Clock nets above the leaf level on M5 and M6 only
     - The clock routing layers are M5 and M6, and clock wires are estimated on M5.

The rules report, read from the routed database, lists every clock trunk wire below M5 beyond pin
access, every signal wire on a reserved M7 track and every padded cell without its free sites. On
route runs R12 to R14 it passed, with 297 clock nets above the leaves, 30,058 padded cells and
13,047 M7 shapes checked, and it was seen to fail on three bad copies of the final layout, one for
each rule (the run records, Clock tree and routing). The routed layout of R14 keeps 2,632 of the
3,510 vertical M7 tracks and leaves the 878 reserved ones to the cluster. The floorplan check holds
the placed database to the first two rules as well, and passed all 48 of its checks on R12.

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall, with the core 2.160 um inside each edge.
The core follows from 52% utilization, counting standard cells (each flop at the size of its scan
twin), taps and macros against the core area, and its height is rounded up to whole steps of
2.16 um (eight rows) so that the rows and the SRAMs' M4 pin tracks stay in step.

The outline is fixed from the netlist of the RTL of e24d21e, which has both timing restructures and
differs from the frozen RTL only in the reset gating of four ports. On it the floorplan script
counted 8,201 um2 of standard cells with scan flops, about 182 um2 of taps and 7,022 um2 of macros
(LEF), 15,405 um2 in all. At 52% that asks for a core of 29,625 um2, which with the margins gives a
core height of 135.25 um. Rounded up to 63 steps this becomes 136.080 um (504 rows), so the die is
140.400 um tall and 224.640 um wide. The core of 29,981 um2 then starts at 51.4%. The first
outline, sized from the first synthesis (235.008 x 146.880 um), was replaced by this one once the
restructured RTL had shrunk the cells (design review, row DR-11).

=============================  ===================================================
Figure                         Value
=============================  ===================================================
Die                            224.640 x 140.400 um (31,539.5 um2), ratio 1.6
Core                           220.320 x 136.080 um (29,981 um2), at (2.160, 2.160)
Rows                           504
Starting utilization           51.4% by the floorplan script's count
Utilization in route run R12   53% after placement, 55% after routing
=============================  ===================================================

RTL freeze
~~~~~~~~~~

The RTL was frozen when the ``tex_clk`` ports were gated with the reset (section Resets), and the
outline above with it. From then on an RTL change needs a reason from a run record, a design review
row or a failing test.

Regions and pins
~~~~~~~~~~~~~~~~

Data flows from west to east. The 12 macros form a north row and a south row of six, flush with the
core's north and south edges and centred to within 0.07 um. Each row holds three facing pairs. The
left macro of a pair is mirrored (FN) so that its pins on the left edge face the channel, and the
right one is not (N). Macro origins sit on a 0.432 um grid, which keeps the sites and the M5 tracks
aligned. The channels between the macros of a pair are 9.632 and 9.784 um. They hold the SRAM
interface registers and hold buffers, and their density is capped at 50% during global placement to
keep other logic out of them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Row
     - Position (um)
     - Macros, west to east
   * - North
     - x 55.728 to 168.784, y 96.240 to 138.240
     - bank 0 data low (FN), bank 0 data high (N), bank 0 tag (FN), bank 1 tag (N), bank 1 data
       low (FN), bank 1 data high (N)
   * - South
     - x 55.728 to 168.784, y 2.160 to 44.160
     - the same for banks 2 and 3

The tag pair sits in the middle of each row, next to the miss decision. The regions are defined from
the rows (design review, row DR-10). The band between the rows (x 55.728 to 168.784, y 44.160 to
96.240, 113.1 by 52.1 um) holds the miss decision, the parked-request queue, the outstanding-fill
list and the crossbar, and its density is held to 60% including padding by a partial placement
blockage during global placement. The front end fills the west strip (53.6 um wide at full height)
and may reach into the west end of the band. The output datapath and the result buffer fill the east
strip (53.7 um wide). A halo of 1 um around each macro keeps cells off it.

The pins follow the data flow. Requests enter on the west edge and results leave on the east edge,
each at the height of the band. The fill ports sit on the north edge over the middle of the band, and
the clocks, resets, scan ports and register port on the south edge. The pin ranges are given in the
integration notes, section Pins.

In route run R12 the floorplan check passed all 48 of its checks, the global route used 22.2% of
the resources with no overflow, and detailed routing ended with 0 violations. The tightest spot,
at (136.8, 127.7) um, reached 104% of what detailed routing can fill by the router's estimate (the
run records, Clock tree and routing).

Protocol models
---------------

Two Murphi models check the protocol of the register port and of the cache pipeline, at the
smallest sizes at which requests collide. Both step their clocks edge by edge, and each register of
the protocol is a variable of the model. Each checks ownership, data, order and deadlock (from every
reachable state, all transfers or requests can still complete). ``make model`` builds and runs both,
outside CI, with a limit of five minutes each. The figures below come from one run of it on two
threads, and both models reported no error.

=================  ===========  ==========  ========  ======
Model              States       Rules       Time      Result
=================  ===========  ==========  ========  ======
Register port      5,972,202    26,623,856  151 s     pass
Cache pipeline     1,500,686    16,744,349  161 s     pass
=================  ===========  ==========  ========  ======

Register-port model
~~~~~~~~~~~~~~~~~~~

The model holds the ``cfg_clk`` side, the ``tex_clk`` side and a master that runs the four-phase
handshake, with 5 or 6 ``tex_clk`` edges between two ``cfg_clk`` edges. Each synchronizer is two
flops without reset whose first stage can take the old value at the first edge after its input
changed. The held, captured and read-data words and the staging register have no reset, as in the
RTL. The master issues three transfers, each a DESC_BASE write, a DESC_FORMAT write, an invalidation
or a read. A commit waits for the front end and an invalidation for the cache, both for any number
of edges. Each reset is asserted twice, between any two edges of its clock, and ``tex_rst_n`` is
held for 16 cycles or more. The model fails on a wrong handshake at the port, a transfer
acknowledged twice or without effect, a staged base, descriptor or read word that does not match
the transfer, a transfer executed twice or out of order, held words captured while they may change,
read data changing while it is captured, and deadlock. The content checks of a transfer that a
``tex_rst_n`` overlaps are skipped, because the reset may clear what it wrote.

The model leaves out the register decode beyond the four kinds of access, the descriptor fields,
scan, and the cache, whose drain and tag clear take a free number of edges. Its synchronizers
resolve late by at most one edge, and it covers only clock ratios of 5 or 6 edges in the runs above.

The model found two faults and two conditions, each now in the design (design review, rows DR-14 to
DR-16):

* A transfer that met a ``tex_rst_n`` was acknowledged without effect. The recovery state now serves
  a request that it finds high.
* With that fix alone, the held words could change while the recovering ``tex_clk`` side captured
  them, after a ``cfg_rst_n`` that followed the ``tex_rst_n``. The held-word gate now waits for the
  synchronized busy and acknowledge to be low.
* Short ``tex_rst_n`` pulses broke both rules. The model fails at 10 ``tex_clk`` cycles of reset and
  passes from 12, and the 20 ns of section Resets covers this.
* The model fails with 3 ``tex_clk`` edges in a ``cfg_clk`` period and passes with 4 to 6. Section
  Clocks, crossings, clock gates and scan asks for five.

It also confirmed the design review's rows DR-06 and DR-07. The busy guard on forwarding alone
closes DR-06, and the model passes without the stayed-high guard, which is kept as a second guard.
A reset on the read data fails at once. Because the staging register keeps its value through
``tex_rst_n``, a DESC_FORMAT write served again after the reset commits the whole descriptor.

Cache pipeline model
~~~~~~~~~~~~~~~~~~~~

The model holds issue with its skid buffer, both credit counts, the bank interface registers, the
SRAM output and the registered words, the merge register, the miss decision, the parked-request
queue, the outstanding-fill list with its pointers, the fill address and fill data registers, the tag
clear and the texel select register. Its stalls and bypasses are those of section Texel cache and no
others: the slot priority, the same-cycle return of a hit's parked-queue credit, and the fill word
taken straight into a parked entry written at the capture edge.

========================  =========================================================
Item                      Model
========================  =========================================================
Banks, sets               2 banks of 1 set
Blocks                    A, B and C in set 0, read through bank 0 (A, B) or bank 1
                          (C, and A for a request with an overlapping descriptor)
Requests                  3 per run, each single A, pair A+C, conflict A+B (two read
                          slots), corner A+C (read slot and corner gap) or A through
                          bank 1
Parked-request queue      2 entries
Outstanding-fill list     4 entries
Result buffer             3 entries and 3 result credits
Reset, invalidation       1 each, at any edge
========================  =========================================================

A fill returns the block it was asked for with the memory version in force, and an invalidation
raises the memory version when it is requested. The model fails on a block sent out while a fill of
it is outstanding (also through another bank), a hit or result with another block's data or with
data older than the last invalidation before its request, a fill matched to the wrong list entry or
captured out of order, a result for a request that is not outstanding, a miss decision without a
free parked entry, an overflow, a lost merge register, and deadlock.

It leaves out the front end (requests appear as cycle-11 records), the texel words inside a block,
the corner average and the output path, the SRAM enable rule, and the set and tag arithmetic beyond
one set. It also matches the whole list at the decision edge, where the RTL compares with the list
one edge early and adds the entries pushed at the last edge. Both give the same answer, because no
entry can be released and matched in the edge between (a release at i+2 would need a bubble at i,
the request's own slot), but the model does not check the split form. The RTL's assertion that a
texel matches at most one entry and the capture-edge pairs of the corner_park run are what cover it.

The run reached each hazard in the table below, with no error.

================================================================  ===========
Hazard reached                                                    States
================================================================  ===========
Fill written between a request's tag read and its miss decision   331,644
Miss decision at the capture edge takes the fill word directly    177,486
Two-slot request that hits in one slot and misses in the other    101,598
Two parked requests on one block                                  1,001,400
One block waiting for a fill sent for another bank                162,336
Two blocks of one request in one set, both missing                40,632
Request waiting for a parked-queue entry (queue full)             871,920
Corner gap carrying a parked corner entry                         2,010
Invalidation waiting for an outstanding fill                      3,443,106
Reset with a fill outstanding and a request parked                287,360
================================================================  ===========

It found no fault in the cache rules as now built, and it showed five rules that the cache must
keep: the list entry stays until the capture edge b+2 and a decision at b+2 takes the fill word, the
tag clear after reset ends before the first read, the two read slots of a request are consecutive,
the fill source is reset with ``tex_rst_n``, and a missing block is matched by its address alone,
never by its bank (design review, row DR-17).

``make model-mutants`` removes one rule at a time from a copy of a model and requires that model to
fail. Each of the seven mutants below failed.

==========================================  ===============  ===================================================
Rule removed                                Model            Failure
==========================================  ===============  ===================================================
Recovery serves a request still high        register port    read acknowledged before any read was executed
``tex_rst_n`` of 16 cycles (cut to 10)      register port    read data changes as it is captured
Busy guard on forwarding                    register port    words captured that no transfer presented
No reset on the read data                   register port    read data changes as it is captured
Tag clear after reset                       cache pipeline   hit returned the data of another block
List match by address alone                 cache pipeline   block requested again while its fill is outstanding
Fill word at the capture edge               cache pipeline   a request never completes
==========================================  ===============  ===================================================

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

Each case below comes from a counterexample, found against the RTL as first written or against a
model with one rule removed. The run column names the testbench run whose stimulus contains it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Expected at the ports
     - Run
   * - Read or write started in the first ``cfg_clk`` cycles of a ``tex_rst_n``
     - The access is served after the release with its own data
     - reset_transfer
   * - Write started in a ``tex_rst_n`` and cut by a ``cfg_rst_n``, port values changing
     - Every descriptor holds its reset value or a value written with ``reg_req`` high
     - reset_transfer
   * - Read acknowledged one ``tex_clk`` cycle before a ``tex_rst_n``
     - ``reg_rdata`` stable while ``reg_ack`` is high, with the word read before the reset
     - reset_transfer
   * - ``cfg_rst_n`` during a commit held by traffic, then a read
     - The read is acknowledged after the commit and returns the committed word
     - reset_transfer
   * - Request for a block that was valid before ``tex_rst_n``, in the first cycle of ``req_ready``
     - The request misses and sends its block
     - reset_traffic
   * - Read slot issued one cycle before the bubble of a fill for the same block
     - One fill address, both results with the returned data
     - corner_park
   * - Conflict quad with one block resident and one missing
     - One result with all four texels, one fill address
     - split
   * - Two requests missing on one block, fill held back
     - One fill address, two results with the same data
     - corner_park, split
   * - One block missing through two banks (overlapping descriptors) while its fill is outstanding
     - One fill address, both results with its data
     - replace
   * - ``PARKED_DEPTH`` misses with fills held back, then hits
     - The hits wait, none is lost, all results follow the fills
     - parked
   * - Invalidation with fills outstanding and a new memory image
     - ``reg_ack`` after the last fill, later requests return new data
     - replace
   * - ``tex_rst_n`` with a fill outstanding and a request parked
     - No result for a request accepted before the reset
     - reset_traffic
   * - Corner entry completing while a second corner quad issues
     - The gap carries the entry, both results right
     - corner_park

Two conditions of the models cannot be driven in simulation. A synchronizer whose first stage
resolves one edge late does not occur there, so the clock-ratio condition and the capture races
behind the minimum ``tex_rst_n`` length are reached only at the specified clock ratio. The RTL's
split list match has no port-level form beyond the capture-edge pairs of the corner_park run.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Figure
     - Value
     - Derivation
   * - Hit latency
     - 21 and 22 cycles
     - For a request that meets no stall of the front end between its transfer and its issue.
       11 front end stages (cycles 1 to 11), issue, SRAM read, registered words, miss decision and
       texel select (12 to 16), four output stages (17 to 20) and the result register (21). A
       conflict adds its second read slot. The bound of 22 leaves one cycle for a plain or corner
       quad and none for a conflict, so neither the reciprocal nor the corner average can take
       another stage.
   * - Parked-queue credits
     - ``PARKED_DEPTH`` (4)
     - One per parked entry, so the miss decision always finds a free one
   * - Rate bound
     - full rate with up to ``PARKED_DEPTH - 3`` (1) parked
     - A hit holds its credit for three edges, from issue to the miss decision, which returns it
       at the same edge
   * - Result credits and buffer
     - ``PARKED_DEPTH + 11`` (15)
     - The credit loop from issue (e11) to the result transfer (e21) and reuse at the next edge is
       11 edges, and each parked request keeps its credit
   * - Fill list
     - 16 entries
     - A request pushes at most four blocks and each entry has a waiting parked request, so
       4 x ``PARKED_DEPTH``, rounded up to a power of two
   * - Tag clear
     - 256 cycles
     - One set a cycle in all four banks at once
   * - Reciprocal margin
     - 46 times
     - Coordinate error below 2^-13.54 texel at N = 16384 against the required 2^-8, a ratio of
       2^5.54. The largest error seen in the front-end model check was 2^-13.79.

``PARKED_DEPTH`` sets the point at which misses slow the hits, and the size. In the probe synthesis
runs (corner average left out of timing) each entry of depth cost about 3,000 cells and 450 um2, in
the result buffer, the parked queue and the fill list. The depth is 4, the least accepted, because
that comes nearest the planned 50,000 instances once scan, timing repair, the clock tree and hold
buffers are added (the run records, Synthesis 1).

==============  ======  ===========  ====================  ===================
PARKED_DEPTH    Cells   Registers    Standard cells (um2)  Full rate with
==============  ======  ===========  ====================  ===================
4               45,371  10,487       6,846                 1 parked
8               57,791  12,688       8,680                 5 parked
16              81,366  17,107       12,274                13 parked
==============  ======  ===========  ====================  ===================

Planned size
~~~~~~~~~~~~

The requirements estimate about 50,000 placed instances. That estimate is corrected here to about
57,000 standard cells and the 12 macros, or about 62,000 placed instances with the tap cells, at
``PARKED_DEPTH`` 4. It is not met by cutting function, and nothing is added to reach it. The table
derives it by kind from the final layout of sign-off run 4 (commit 40cb7f0), counted by
``scripts/size_by_kind.py`` from the final DEF, fill and decap cells left out.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Kind
     - Cells
     - Derivation
   * - Registers, cache
     - 6,332
     - Result buffer 2,108 (``PARKED_DEPTH + 11`` = 15 entries of 138 result bits and their
       state), outstanding-fill list 914 (16 entries of bank, set, tag and state), parked queue
       844 (4 entries of four texel words and their context), read-slot pipeline 470, issue 454,
       fill ports 381 (the 128-bit fill data and 40-bit address registers), SRAM interface
       registers 680 (170 per bank), texel output 278, miss decision 189, tag clear 9, others 5
   * - Registers, front end
     - 3,005
     - Projection 1,183 (six stages of the reciprocal and the s and t products), skid buffer 293
       (two 144-bit entries), block address 256, seam remap 128, face select 107, and the stage
       registers of the quad former and the descriptor fields carried along the pipeline
   * - Registers, output datapath
     - 997
     - Corner average 309, four output stages of 66, and the texel and result stage registers
   * - Registers, control
     - 923
     - Descriptor table 736 (16 descriptors of 46 bits), register target 110, register port 77
   * - Reset synchronizers
     - 4
     - Two flops for each clock
   * - Clock gates
     - 102
     - One for each pipeline group, bank, register group and queue entry
   * - Combinational logic
     - 37,572
     - The synthesized logic after sizing and restructuring (37,786 cells at synthesis)
   * - Timing repair buffers
     - 3,954
     - Setup, slew and capacitance repair after the clock tree and at global route
   * - Clock tree buffers
     - 844
     - BUFx12 trunk and leaf buffers of both clocks, and one buffer for each SRAM clock pin
   * - Hold buffers
     - 2,682
     - Data inputs, SRAM inputs and short register paths at FF, with the margins of the flow's
       hold repair. The scan shift hops took 3,581 before the chains were stitched along the clock
       tree and take 77 now (the run records, Scan shift hold).
   * - Port buffers
     - 545
     - One for each data port
   * - Standard cells
     - 56,960
     -
   * - Tap cells
     - 4,956
     - Well taps of the rows
   * - SRAM macros
     - 12
     -

The plan's estimate took near 6,700 flops, while the specified storage needs 11,261: the result
buffer, the parked queue and the fill list follow from the credit loop and ``PARKED_DEPTH`` (above),
and the descriptor table and the projection pipeline from the specified fields and stages. Synthesis
gives 49,149 cells, and the clock tree, timing repair, hold repair and port buffers add 7,811.

Each port budget counts from the mean clock arrival at the port registers, so the logic between a pin
and its register gets the period less the uncertainty (28 ps) and the budget. The skew of the port
registers against the mean arrival comes out of what is left.

=============  ==========  =========  ===============================================================
Interface      Budget      Left       Logic in the unit
=============  ==========  =========  ===============================================================
Request        375 ps      534 ps     Input to the skid buffer's bypass, descriptor index,
                                      16-to-1 descriptor read (about 310 ps) and the cycle-1
                                      register, and the ready register to pin
Result         470 ps      439 ps     Result register to pin, and ``res_ready`` to the output
                                      register's load and the credit counter
Fill address   470 ps      439 ps     Fill address register to pin, and ``fill_addr_ready`` to the
                                      address register's load
Fill data      515 ps      394 ps     Pin to the fill data register, and its ready register to pin
Register port  2.0 ns      2,972 ps   Pin to the held words and the forward logic on ``cfg_clk``
=============  ==========  =========  ===============================================================

The valid and ready outputs of the four ``tex_clk`` interfaces also pass one AND gate with the
synchronized reset on their way to the pin.

From release 1.6 on, ``fill_addr_ready`` takes the fill data's budget of 515 ps, because the L1
drives it over the same wire across the cluster, and the fill address outputs keep 470 ps. That
leaves 394 ps from the pin, as for the fill data. Its worst path ends at the enable of the fill
address clock gate, whose clock arrives before the registers' mean (85.6 ps before it at SS in
release 1.4's layout), and the gate's setup time, 79 to 85 ps at SS depending on the enable's slew,
comes out of the 394 ps too. That leaves about 230 ps for the input buffer, two hold buffers that
the port's minimum delay of 0 ps needs at FF, and the three gates of the enable, which is why
release 1.6 drives the enable's 47 um wire with a NAND2x2 (run record Release 1.6,
fill_addr_ready at 515 ps). The functional constraints of release 1.6 are
``constraints/cube_gather_eco6_func.sdc``. Scan shift mode keeps a fifth of its 10 ns period at
every port, as in every release.

The frozen RTL meets the clock at placement (the run records, RTL timing at placement). Synthesis
aims at 94% of the period, because placement moves a path by -20 to +30 ps against its estimate.
Routed run R12 meets setup with +27.7 ps at SS and hold with +7.8 ps at FF, in the functional and
the shift mode, by the flow's own timing after extraction. The sign-off command's timing checks on
R12 read +31.0 ps and +5.6 ps. The paths through the SRAMs rest on the macros' typical-only views,
so their figures are estimates. R12 holds 12.7% SLVT cells, against the specification's limit of
25%. R12 was built from the RTL before the tex_clk ports were gated with the synchronized reset
(section Resets), which adds one AND gate to each of four outputs. The whole sign-off run of the
frozen RTL (the run records, Sign-off, third run) reads +34.7 ps of setup at SS, +4.6 ps of hold at
FF, 304.6 ps of tex_clk insertion and 8.8% SLVT cells, and passed every check. With the chains
stitched along the clock tree, the fourth run reads +26.8 ps of setup at SS, +6.5 ps of hold at FF,
303.2 ps of insertion and 10.1% SLVT cells, and passed every check.
