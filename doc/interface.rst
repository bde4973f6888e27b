Interface of the cube-map gather unit
=====================================

The unit takes gather requests on a valid/ready port, fetches texel blocks through its own cache
from the L1 over two fill ports, and returns four FP32 results per request on a result port. A
register port on its own clock loads the texture descriptors and invalidates the cache. This page
gives what you see at the ports and registers, fully enough to build a testbench from. How the unit
does it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - tex_clk
     - in
     - 1
     -
     - unit clock, 937 ps (1.067 GHz)
   * - tex_rst_n
     - in
     - 1
     -
     - reset of the tex_clk domain, active low, asserted asynchronously
   * - cfg_clk
     - in
     - 1
     -
     - register-port clock, 5.0 ns, asynchronous to tex_clk
   * - cfg_rst_n
     - in
     - 1
     -
     - reset of the cfg_clk domain, active low, asserted asynchronously
   * - req_valid, req_ready
     - in, out
     - 1, 1
     - tex_clk
     - request handshake, req_ready from a register gated by the reset
   * - req_data
     - in
     - 144
     - tex_clk
     - request word
   * - res_valid, res_ready
     - out, in
     - 1, 1
     - tex_clk
     - result handshake, res_valid from a register gated by the reset
   * - res_data
     - out
     - 138
     - tex_clk
     - result word
   * - fill_addr_valid, fill_addr_ready
     - out, in
     - 1, 1
     - tex_clk
     - fill request handshake, fill_addr_valid from a register gated by the reset
   * - fill_addr
     - out
     - 40
     - tex_clk
     - byte address of a 16-byte block, bits 3:0 are zero
   * - fill_data_valid, fill_data_ready
     - in, out
     - 1, 1
     - tex_clk
     - fill return handshake, fill_data_ready from a register gated by the reset
   * - fill_data
     - in
     - 128
     - tex_clk
     - one block, word k (k = 0 to 3) at bits 32k+31:32k
   * - reg_req, reg_ack
     - in, out
     - 1, 1
     - cfg_clk
     - four-phase register handshake, reg_ack from a register
   * - reg_write
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 6
     - cfg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - reg_rdata
     - out
     - 32
     - cfg_clk
     - read data from a register, valid while reg_ack is high after a read
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable, held at 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 9, 9
     - both
     - scan chains 0 to 7 on tex_clk, chain 8 on cfg_clk

Every valid/ready port transfers at a rising edge of its clock at which valid and ready are both
high. Once valid is raised, the data is held and valid stays high until the transfer. The unit
keeps this rule on its outputs and expects it on its inputs. The scan chains are stitched after
placement, so in the RTL scan_out is 0 and scan_in is not read.

Request and result words
------------------------

.. list-table:: Request word (req_data)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - dir_x, FP32
   * - 63:32
     - dir_y, FP32
   * - 95:64
     - dir_z, FP32
   * - 127:96
     - depth_ref, FP32
   * - 129:128
     - select: component returned with compare off (0 R, 1 G, 2 B, 3 A)
   * - 133:130
     - descriptor index
   * - 143:134
     - tag, returned with the result

.. list-table:: Result word (res_data)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 32k+31:32k
     - result k (k = 0 to 3) in gather order, FP32
   * - 137:128
     - the request's tag

Gather order is that of textureGather. With the quad's texel columns i0 and i1 = i0 + 1 and its
rows j0 and j1 = j0 + 1, where j grows with t, result 0 is texel (i0, j1), result 1 is
(i1, j1), result 2 is (i1, j0) and result 3 is (i0, j0).

The unit returns the tag unchanged and never looks at it. Keep the tags of the requests in flight
distinct if you need to match results to requests, because results can leave out of request order.

Results
-------

The face, coordinates, texel quad, seam remapping and corner rule are given bit-exactly in the
specification (sections Front end and Output datapath), and the reference model computes them. At
a cube corner the unit fetches three texels from three faces, and the texel that lies off both
edges of the face is replaced by the average of the three. With compare off, each result is the
selected component of its texel converted to FP32. With compare on, select is ignored and each
result is 1.0 (0x3F800000) when ``depth_ref OP R`` holds for the texel's R component and 0.0
(0x00000000) otherwise. At the synthesized position of a corner quad with compare on, the two
releases differ:

* Release 1.0 compares the averaged texel's R component, as at any other position.
* Release 1.1 returns the fraction of the three fetched texels of the quad whose compare holds:
  0x00000000 for none, 0x3EAAAAAB (1/3) for one, 0x3F2AAAAB (2/3) for two and 0x3F800000 for all
  three.

Everything else, the fetched positions of a corner quad included, is the same in both releases, and
no register tells them apart.

.. list-table:: Texel formats
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Format
     - Components of the 32-bit texel word
   * - 0
     - RGBA8
     - R 7:0, G 15:8, B 23:16, A 31:24, UNORM
   * - 1
     - RGB10A2
     - R 9:0, G 19:10, B 29:20, A 31:30, UNORM
   * - 2, 3
     - R32F
     - R is the word, G and B read 0.0, A reads 1.0

A UNORM component c of n bits converts to c / (2^n - 1), rounded to the nearest FP32 value with
ties to even. The R component of a fetched R32F texel is its word unchanged, subnormal values and
NaN payloads included.

.. list-table:: Compare functions
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Result is 1.0 when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - depth_ref < R
   * - 2
     - EQUAL
     - depth_ref = R
   * - 3
     - LEQUAL
     - depth_ref <= R
   * - 4
     - GREATER
     - depth_ref > R
   * - 5
     - NOTEQUAL
     - depth_ref != R
   * - 6
     - GEQUAL
     - depth_ref >= R
   * - 7
     - ALWAYS
     - always

NEVER and ALWAYS give 0.0 and 1.0 whatever the operands are. For the other six functions a
comparison with a NaN is false, except NOTEQUAL, which is true. +0.0 equals -0.0. Subnormal values
on either side are compared at their own value, not flushed.

Registers
---------

The register port is a four-phase handshake on cfg_clk. All its inputs are sampled and its outputs
driven at the rising edge of cfg_clk.

1. You drive reg_write, reg_addr and reg_wdata and raise reg_req, and hold all four until reg_ack
   is high.
2. The unit raises reg_ack once the access has been carried out. After a read, reg_rdata is valid
   from that edge for as long as reg_ack stays high.
3. You lower reg_req, and the unit lowers reg_ack at the next edge.
4. You may raise reg_req again as soon as reg_ack is low. The unit starts the new access once the
   previous one has fully left the tex_clk side.

One access runs at a time. The unit takes an access at the first edge that samples reg_req high once
the previous access has left and the cfg_clk domain is out of reset, and the tex_clk side serves it
once it has left its own reset. A read, a DESC_BASE write and every write that has no effect are
acknowledged at the third cfg_clk edge after the take, or at the fourth when a synchronizer resolves
late. A DESC_FORMAT write takes longer than a read by two tex_clk cycles and the time that the unit
needs to empty its request input. With the input empty it is acknowledged at the third or fourth
cfg_clk edge after the take at the specified clocks, or at the fifth when a synchronizer resolves
late. A CONTROL invalidation takes longer than a read by the time for every accepted request and
fill to finish plus 256 tex_clk cycles. Both can wait on res_ready and on fill returns when the unit
is full, so never hold fills back for a register access. reg_ack rises only while reg_req is high,
and reg_ack and reg_rdata change only at a rising edge of cfg_clk.

.. list-table::
   :header-rows: 1
   :widths: 12 17 8 10 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 2n (n = 0 to 15)
     - DESC_BASE(n)
     - RW
     - 0
     - [31:4] base address bits 31:4. Bits 3:0 are ignored on write and read 0. A write only
       stages the value. A read returns the committed base of descriptor n.
   * - 2n + 1
     - DESC_FORMAT(n)
     - RW
     - 0
     - [7:0] base address bits 39:32, [11:8] log2 face size L, [13:12] texel format,
       [14] compare enable, [17:15] compare function. Bits 31:18 are ignored on write and read
       0. A write commits the staged base and this word to descriptor n in one tex_clk cycle.
   * - 32
     - CONTROL
     - W
     -
     - [0] write 1 to invalidate the cache. The acknowledge comes once the cache is clear. A write
       of 0 does nothing. Reads 0.
   * - 33
     - STATUS
     - R
     -
     - [0] cache tag clear in progress. Bits 31:1 read 0. Writes are ignored.
   * - 34 to 63
     -
     -
     -
     - Read 0. Writes are ignored and acknowledged.

The face size is 2^L texels with L from 1 to 14. L = 0 acts as 1 and L = 15 as 14, and the field
reads back as written. Format 3 acts as R32F and reads back as 3. tex_rst_n clears every descriptor,
and a cleared descriptor acts as base 0, face size 2, RGBA8 and compare off. cfg_rst_n leaves the
descriptors alone.

One staging register serves all 16 descriptors. A DESC_FORMAT(m) write commits the base that the
last DESC_BASE write staged, whatever its n, so write DESC_BASE(n) and then DESC_FORMAT(n) with no
other DESC_BASE write between them. The staging register keeps its value through both resets and
cannot be read.

STATUS[0] is 1 only during the tag clear that follows tex_rst_n. An invalidation is acknowledged
after its clear has finished, so you never see STATUS[0] set by one.

Descriptors and invalidation
----------------------------

A request uses the descriptor in force at its transfer. From the start of a DESC_FORMAT write's
commit until reg_ack rises, req_ready is low and no request transfers. Every request that transfers
before reg_ack rises uses the old descriptor, every request that transfers after it the new one,
and no request ever sees half of a descriptor. req_ready returns at the fifth tex_clk edge after
reg_ack rises, or at the sixth when a synchronizer resolves late, once the tex_clk side has seen the
handshake's request fall.

An invalidation lowers req_ready, lets every accepted request finish and every outstanding fill
return, clears the cache in 256 tex_clk cycles and then acknowledges. It does not wait for results
that have reached the result buffer, but a request can finish only once a result-buffer entry is
free for it, so with res_ready held low an invalidation, like a commit, can wait for results to
leave. Every accepted request has its result computed from blocks fetched before the clear, and
every request that transfers after reg_ack rises fetches its blocks anew. req_ready returns as after
a commit.

Texture memory and fills
------------------------

Faces are stored one after another in the order +X, -X, +Y, -Y, +Z, -Z, each as rows of 2x2 texel
blocks. With N = 2^L the face size and W = N/2 blocks per row, the block that holds texel (x, y) of
face f is

    block = (base[39:4] + f * W * W + (y >> 1) * W + (x >> 1)) mod 2^36

and the texel is word (y & 1) * 2 + (x & 1) of that block. The unit requests a block by its byte
address (block * 16) on fill_addr, once per miss of a block that is not already outstanding.

You return each block on fill_data in the order of the fill addresses, one transfer per address,
with no tag. fill_data_ready is high only while the unit can take a fill and at least one address
has transferred whose data has not returned, and it stays low for at least one cycle after every
fill transfer, so the port takes at most one fill every two cycles. Fill data offered while no
address awaits data is never taken. A fill can transfer at the edge after its address transfers at
the earliest.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - A hit behind an earlier miss
     - The hit does not wait while the parked-request queue has room. Results can leave out of
       request order. Each accepted request gets exactly one result.
   * - Two requests that need the same missing block, in one bank or in two
     - One fill address. Both requests complete when that fill returns. A block is never requested
       again while it is outstanding.
   * - Requests whose blocks share a set
     - The cache is direct-mapped, so a later fill replaces the set. A request that already hit
       keeps the words that it read, and a parked request keeps the words of its own fills, so
       every result is correct.
   * - One block named by descriptors with different face sizes, in two banks
     - The block is cached only in the bank of the request that sent its fill address. A later
       request in the other bank sends the address again once that fill has returned.
   * - A fill that returns while other requests read the same set
     - A request for the filled block that read the set before the fill was written takes its words
       from the fill, and one that read it later hits. A request for the block that the fill
       replaces hits if it read the set before the write and misses after it. No request misses the
       fill, and the block is not requested twice.
   * - A descriptor write and requests that name it
     - Old descriptor before the rise of reg_ack, new one after it (section Descriptors and
       invalidation).
   * - An invalidation, outstanding fills and requests
     - Every fill returns and every accepted request finishes before the clear.
   * - Two register accesses
     - The port serves one at a time, in the order of their handshakes.
   * - DESC_BASE writes to two descriptors before a DESC_FORMAT write
     - The last staged base is committed, to the descriptor that the DESC_FORMAT write names.

The peak rate is one gather per cycle. A corner quad costs one extra cycle, and a bank conflict (two
blocks of one quad in one bank, possible only across a seam) one more, however many of the quad's
banks hold two of its blocks. Hits keep the full rate while at most PARKED_DEPTH minus 3 misses are
parked (1 in this build). With PARKED_DEPTH minus 2, PARKED_DEPTH minus 1 or PARKED_DEPTH parked (2,
3 or 4 in this build) the rate falls to two thirds, one third and none of the peak until a parked
request completes.

The hit latency is the count of tex_clk edges from the request transfer edge to the result transfer
edge, with res_ready high. In hit traffic at the full rate with no fill returning, it follows from
the edges at which each request enters the front end and issues to the cache. A request enters at
the first edge that is not a hold, no earlier than its transfer edge and later than the entry of the
request before it. The edge after the issue of a corner or conflict quad is a hold, at which no
request enters the front end or moves on in it. A request issues at the 11th edge after its entry
that is not a hold, and its result transfers 10 edges after its issue, or 11 with a bank conflict. A
request that meets no hold therefore takes 21 cycles, or 22 with a bank conflict, and a corner or
conflict quad that meets no hold itself holds the front end at the 12th edge after its transfer.
With res_ready low the latency has no bound, and an idle unit takes PARKED_DEPTH + 25 requests (29
in this build), for the result credits, the issue skid buffer, the eleven front end stages and the
two-entry input skid buffer, and then lowers req_ready.

Resets
------

Each reset pin is asserted asynchronously and released through a synchronizer in its own domain.
A domain is in reset from the first rising edge of its clock after its pin falls until the second
rising edge after its pin rises. Both clocks must run while either reset is low. The request source,
the result sink and the L1 fill port belong to the tex_rst_n domain and must be reset with it, and
the register master with cfg_rst_n.

.. list-table:: Ports while their domain is in reset
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour
   * - req_ready
     - 0 from the fall of tex_rst_n. After the release it stays 0 during the tag clear and rises
       at the 260th tex_clk edge, counting the edge that first samples tex_rst_n high as the
       first (one edge later when the synchronizer resolves late), so the first request can
       transfer at the 261st. It rises later while a DESC_FORMAT write or an invalidation is
       served.
   * - res_valid, fill_addr_valid, fill_data_ready
     - 0 from the fall of tex_rst_n, and 0 after the release until new requests produce results
       and misses
   * - reg_ack
     - 0 from the first cfg_clk edge in reset
   * - reg_rdata
     - not reset, holds the last word read, which can be that of a read cut by cfg_rst_n

The four tex_clk outputs above are gated by the block's synchronized reset, which asserts as soon
as tex_rst_n falls, so no tex_clk port offers or accepts a transfer from the fall of the pin, the
first edge in reset included. reg_ack is a plain register that changes only at a cfg_clk edge, so
it can still be high between the fall of cfg_rst_n and the first cfg_clk edge in reset. From the
first edge in reset on, req_ready, res_valid, fill_addr_valid, fill_data_ready and reg_ack are never
unknown in a four-state simulation, even from a random start state or after a scan shift.
reg_rdata, res_data and fill_addr can be unknown until they are first loaded.

tex_rst_n alone
~~~~~~~~~~~~~~~

tex_rst_n drops every request in the unit, its results and its misses, clears every descriptor and
the cache tags, and leaves the register port's cfg_clk side alone. A register access that is in
progress when it is asserted, or that you start while it is low, is served after the release, and
served a second time if the tex_clk side had already carried it out before the reset. Its
acknowledge time is not bounded, and what you see depends on when reg_ack rises.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - reg_ack rises
     - Write
     - Read
   * - before tex_rst_n rises
     - may be lost with the other descriptors
     - returns the value from before the reset
   * - after tex_rst_n rises
     - has taken effect after the reset
     - returns the value after the reset

Write every descriptor again after tex_rst_n, unless its DESC_FORMAT write was acknowledged after
the release. A DESC_FORMAT write that is served again after the reset commits the whole descriptor
that you wrote, because the staging register survives the reset.

cfg_rst_n alone
~~~~~~~~~~~~~~~

cfg_rst_n ends the access in progress, and reg_ack falls. An access that the tex_clk side has
already taken is still carried out there (a write takes effect, an invalidation runs to the end) but
is never acknowledged. An interrupted descriptor write leaves the descriptor wholly old or wholly
new, and you cannot tell which, so repeat it after the reset. An access that you still hold after
the reset is served again. Requests transfer between the two services of a held DESC_FORMAT write,
and until the repeated write is acknowledged they can use either whole descriptor. The first access
after the reset starts once the tex_clk side has finished the interrupted one. cfg_rst_n does not
touch the descriptors, the cache or the requests and results in flight.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Pin
     - Minimum low time
     - Condition
   * - tex_rst_n
     - 20 ns, and at least four cfg_clk periods
     - cfg_clk and tex_clk running
   * - cfg_rst_n
     - 5 ns, and at least one cfg_clk period
     - cfg_clk and tex_clk running
   * - both, at power-on
     - 20 ns, and at least four cfg_clk periods, together
     - both clocks running

The derivation is in the specification, section Resets. The register port is correct only while
tex_clk gives at least five rising edges in every cfg_clk period, which the specified clocks do with
5.3 edges. cfg_clk can be slower than 5.0 ns, uneven or paused, as long as every period holds at
least five tex_clk edges and both clocks run while a reset is low.