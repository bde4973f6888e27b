Integration notes
=================

The cube-map gather unit (``cube_gather``) is one flat hard block in ASAP7, 235.008 x 146.880 um,
with 12 SRAM macros inside. It is placed once per texture processor. Its ports and registers are
specified in the interface specification, and its floorplan, grid and clocking in the
specification. These notes give what you need to place it in the cluster.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The routed block with its macros merged, pins on their layers, and the M7 supply straps
   * - LEF
     - The abstract: outline, signal pins on M4 and M5, supply pins on M7, obstructions up to M7
       with the reserved M7 tracks left open
   * - Liberty
     - Timing views of the block at the slow corner (SS, 0.63 V, 100 C) and the fast corner used
       for hold, for both modes
   * - Netlist
     - Verilog of the routed block, scan flops and chains included
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - Constraints of the functional mode and the scan shift mode, as the block was timed

The Makefile will build these views from the final routed database. That target is not written
yet, and none of the views has been built.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Notes
   * - tex_clk
     - 937 ps
     - 1.067 GHz at SS. Insertion delay from the pin to the register clock pins at most 350 ps,
       to balance with the address and filter neighbours. Uncertainty 28 ps setup, 10 ps hold.
   * - cfg_clk
     - 5.0 ns
     - 200 MHz, asynchronous to tex_clk. tex_clk must give at least five rising edges in every
       cfg_clk period.

In scan shift both clocks run at 10 ns. The block's paths between the two clocks pass through its
own synchronizers, and you need no timing between them outside the block.

Port budgets
------------

Each budget is the external delay of every signal of the interface, in both directions, so a ready
output has the same budget as its port's data input. The budgets count from the mean arrival of the
clock at the block's registers. Balance your tree so that the block's registers see the clock with
your own registers, which means reaching the block's clock pin earlier by the block's insertion
delay. The block assumes a BUFx2_ASAP7_75t_R driving each input and a load of 4 fF on
each output.

=====================  =========  ===============  ================================================
Interface              Clock      Budget           Signals
=====================  =========  ===============  ================================================
Request                tex_clk    375 ps           req_valid, req_ready, req_data
Result                 tex_clk    470 ps           res_valid, res_ready, res_data
Fill address           tex_clk    470 ps           fill_addr_valid, fill_addr_ready, fill_addr
Fill data              tex_clk    515 ps           fill_data_valid, fill_data_ready, fill_data
Register               cfg_clk    2.0 ns           reg_req, reg_ack, reg_write, reg_addr,
                                                   reg_wdata, reg_rdata
Scan, functional mode  both       a fifth of the   scan_en, scan_in, scan_out (187.4 ps on
                                  period           tex_clk, 1.0 ns on cfg_clk)
Every port, shift      both       2.0 ns           all signal ports at 100 MHz
=====================  =========  ===============  ================================================

Every output of the request, result, fill and register interfaces comes straight from a register.
The reset inputs have no budget. They are asserted asynchronously and released through the block's
synchronizers.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, at least
two tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Group
     - Edge
     - Range (um)
   * - req_valid, req_ready, req_data
     - west
     - y 43.4 to 103.4
   * - res_valid, res_ready, res_data
     - east
     - y 43.4 to 103.4
   * - fill_addr_valid, fill_addr_ready, fill_addr, fill_data_valid, fill_data_ready, fill_data
     - north
     - x 92.4 to 142.4
   * - tex_clk, tex_rst_n, cfg_clk, cfg_rst_n
     - south
     - x 113.4 to 121.4
   * - scan_en, scan_in, scan_out
     - south
     - x 82.4 to 107.4
   * - reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata
     - south
     - x 6.2 to 56.9

Supply, reserved tracks and IR drop
-----------------------------------

The block's supply pins are vertical M7 straps, 0.16 um wide, over the die height (y 2.151 to
144.729 um). The 23 VSS straps lie at x = 3.216 + 10.24k um and the 22 VDD straps at
x = 8.336 + 10.24k um. M8 and M9 are yours. The block uses no metal above M7, and it expects the
cluster's M8 grid to cross it with one VDD and one VSS strap every 12.8 um, the first VDD strap
3.2 um and the first VSS strap 9.6 um above the block's lower edge, with vias down to the M7 straps
at every crossing. Tell the block's owners if your M8 straps lie elsewhere, because the IR-drop
analysis feeds the block only at those crossings.

Every fourth vertical M7 track, counted from the block's lower-left corner, is reserved for your
routing over the block (x = 0.016 + 0.256k um, 918 tracks). The block has no signal wire and no
strap on these tracks, and its LEF leaves them open.

The static IR drop inside the block stays within 3% per rail, measured from the M8 crossings down
to the cells, with the estimates of 2.0 mW for each data SRAM and 1.2 mW for each tag SRAM at full
rate plus the logic's power from the workload. Your grid's drop down to the M8 straps adds to this,
so budget it separately. The block's own figure is not measured yet.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in the
block. Hold them for these minimum low times, with the clocks running:

==========================  ====================  ===========================
Reset                       Minimum low time      Clocks that must run
==========================  ====================  ===========================
tex_rst_n                   20 ns                 tex_clk and cfg_clk
cfg_rst_n                   5 ns                  cfg_clk
both at power-on            20 ns, together       tex_clk and cfg_clk
==========================  ====================  ===========================

tex_rst_n belongs to the texture processor's reset domain. The request source, the result sink and
the L1 fill port must be reset with it, because the block drops every request and every outstanding
miss and expects no fill for an address sent before the reset. After tex_rst_n rises the block
clears its cache tags for 256 cycles, and req_ready rises at the 260th tex_clk edge after the edge
that first samples tex_rst_n high. The descriptors are cleared too, so the register master must
write them again before the first request that needs them.

cfg_rst_n resets only the cfg_clk side of the register port and can be asserted on its own at any
time. The requests in flight are not affected. The register master belongs to the cfg_rst_n domain.

Scan
----

The modes are functional (scan_en held at 0) and scan shift (scan_en held at 1, both clocks at
100 MHz). There are nine chains, scan_in[i] to scan_out[i]. Chains 0 to 7 are on tex_clk and chain
8 on cfg_clk, so no chain mixes clocks, and the four flops of the reset synchronizers are on no
chain.
Every scan flop inverts, so a chain's output is inverted when its length is odd, and a bit applied
at scan_in[i] before edge n appears at scan_out[i] after edge n + length - 1. The chain list, with
the length and inversion of each chain, comes with the netlist. In the first flow run with the scan
hooks the tex_clk chains held 1,579 or 1,580 flops and the cfg_clk chain 77. No capture mode is
timed.

Status
------

The block is not signed off. The flow reaches detailed placement. The clock tree, routing, the
hand-off views, the IR-drop analysis and the rules report from the routed database are still to
come, and at placement the corner average still misses 937 ps by 96.5 ps. The README gives the
current figures and the commit that they come from.
