Integration notes
=================

The cube-map gather unit (``cube_gather``) is one flat hard block in ASAP7, 224.640 x 140.400 um,
with 12 SRAM macros inside. It is placed once per texture processor. Its ports and registers are
specified in the interface specification, and its floorplan, grid and clocking in the
specification. These notes give what you need to place it in the cluster.

Hand-off views
--------------

The views are written from the block's final routed layout (the DEF and GDS of the flow's final
stage) into ``build/views/``. Run ``make final`` first, then ``make views``, which takes about half
a minute and stops if the final layout is missing, a tool session fails, or a view is not written or
is empty. Each Liberty model and each SPEF is written in a session of its own with one corner
loaded. ``make views-check`` reads every view back in the open tools and stops at the first failure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and use
   * - ``cube_gather.gds``
     - A copy of the final GDS. The SRAM macros are empty cells in it, because the kit has no
       layout for them.
   * - ``cube_gather.lef``
     - The abstract for placing and routing the cluster: outline, signal pins on M4 and M5, VDD
       and VSS pins on M7, and obstructions on M1 to M7
   * - ``cube_gather_ss.lib``, ``cube_gather_tt.lib``, ``cube_gather_ff.lib``
     - Timing models of the block in functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - ``cube_gather.v``
     - The routed netlist without fillers, taps and decaps, for timing, simulation and
       equivalence checks
   * - ``cube_gather_physical.v``
     - The routed netlist with every cell and its VDD and VSS connections, for LVS and power
   * - ``cube_gather_ss.spef``, ``cube_gather_tt.spef``, ``cube_gather_ff.spef``
     - Parasitics of the routed block, for flat timing of the cluster with ``cube_gather.v``
   * - ``cube_gather_func.sdc``, ``cube_gather_shift.sdc``
     - The block's functional and scan shift constraints, as the block is timed

The read-back check finds the macro, the supply pins on M7 and an obstruction on each of M1 to M7 in
the LEF, and fails if an M7 obstruction comes within 0.032 um of a reserved track. It links each
netlist and counts the 12 SRAMs, reads each Liberty model in two readers, and reads each SPEF onto
the netlist, requiring every driver with a load to be annotated.

M1 to M6 are covered whole, so you can route over the block only on M7, M8 and M9. The signal pins
lie inside that cover and are reached from the block's edge. On M7, each column of three block
tracks between two reserved tracks is an obstruction from 0.064 to 0.224 um past the reserved track,
so each reserved track stays open with 0.032 um of spacing on both sides. The 43 columns that hold
a supply strap carry the strap as a pin instead. M8 and M9 carry no obstruction.

The timing models are written from the functional constraints with ``scan_en`` at 0, with the
propagated clock trees and the corner's extracted parasitics. Their arcs count from the clock pins
and include the insertion delay of the block's trees, and each model also gives that delay as the
clock tree path of each clock pin, so your tree builder can reach the pin earlier by that amount.
The figures below come from ``make views`` on the final layout of route run R14, at the smallest
input slew and load of each table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - tex_clk tree, pin to registers, shortest to longest
     - 214.7 to 266.4
     - 164.3 to 215.2
     - 136.3 to 187.9
   * - cfg_clk tree, pin to registers
     - 123.9 to 133.5
     - 95.3 to 101.6
     - 79.3 to 86.2
   * - Longest clock to output, late arcs (``scan_out[6]``)
     - 500.8
     - 353.5
     - 272.3
   * - Shortest clock to output, early arcs (``reg_rdata[28]``)
     - 231.5
     - 166.0
     - 129.8

At SS the model's arc from ``tex_clk`` to ``res_data[0]`` at the 7.01 fF that the block's output
buffer drives with the 4 fF load gives 434.3 ps, and the block's own timing of the same path without
derate gives 434.9 ps. The output tables are indexed by the whole net capacitance, so each output pin
carries the block's own wire (about 3 fF).

Note these limits of the views:

- The SRAM macros have typical views only, so at SS and FF every arc through an SRAM pin is an
  estimate.
- The setup, hold, minimum period and pulse width arcs carry the constraints' derate, but the
  clock-to-output arcs and the clock tree paths do not. Apply your own derate to them.
- The model writer leaves out the exceptions with ``-through`` or ``-to``, which are the bounds and
  hold waivers between ``tex_clk`` and ``cfg_clk``, so a model may be tighter than the block's own
  timing. Beyond the one path above, the two were not compared.
- Only functional mode is modelled. To time scan shift, use the netlist, a SPEF and
  ``cube_gather_shift.sdc``.
- The kit has one set of RC rules, so the three SPEFs are equal, and the corners differ only in the
  cell views.
- The SDCs count the port budgets from the mean clock arrival only with the routed netlist and the
  clock tree marked as built (``::clock_tree_built`` set to 1). Without it they count from the
  clock's edge.
- Pin access under the M4 and M5 cover has not been tried in a cluster route.
- The views were written from R14, which was routed from the RTL before the reset gating of the
  four tex_clk ports, so they must be written again from the layout of the frozen RTL.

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
       to balance with the address and filter neighbours (286.1 ps at SS in route run R12, in the
       run records, Clock tree and routing). Uncertainty 28 ps setup, 10 ps hold.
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

Every output of the request, result, fill and register interfaces comes from a register. The valid
and ready outputs of the tex_clk interfaces pass one AND gate with the block's synchronized reset on
the way. The reset inputs have no budget. They are asserted asynchronously and released through the
block's synchronizers.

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
     - y 40.2 to 100.2
   * - res_valid, res_ready, res_data
     - east
     - y 40.2 to 100.2
   * - fill_addr_valid, fill_addr_ready, fill_addr, fill_data_valid, fill_data_ready, fill_data
     - north
     - x 87.3 to 137.3
   * - tex_clk, tex_rst_n, cfg_clk, cfg_rst_n
     - south
     - x 108.3 to 116.3
   * - scan_en, scan_in, scan_out
     - south
     - x 77.3 to 102.3
   * - reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata
     - south
     - x 6.2 to 51.7

Supply, reserved tracks and IR drop
-----------------------------------

The block's supply pins are vertical M7 straps, 0.16 um wide, over the die height (y 2.151 to
138.249 um). The 22 VSS straps lie at x = 3.216 + 10.24k um and the 21 VDD straps at
x = 8.336 + 10.24k um. M8 and M9 are yours. The block uses no metal above M7, and it expects the
cluster's M8 grid to cross it with one VDD and one VSS strap every 12.8 um, the first VDD strap
3.2 um and the first VSS strap 9.6 um above the block's lower edge, with vias down to the M7 straps
at every crossing. Tell the block's owners if your M8 straps lie elsewhere, because the IR-drop
analysis feeds the block only at those crossings.

Every fourth vertical M7 track, counted from the block's lower-left corner, is reserved for your
routing over the block (x = 0.016 + 0.256k um, 878 tracks). The block has no signal wire and no
strap on these tracks, and its LEF leaves them open.

The static IR drop inside the block stays within 3% per rail, measured from the M8 crossings down
to the cells, with the estimates of 2.0 mW for each data SRAM and 1.2 mW for each tag SRAM at full
rate plus the logic's power from the workload. Your grid's drop down to the M8 straps adds to this,
so budget it separately. The block's own figure has not been measured on the routed layout yet.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in the
block. req_ready, res_valid, fill_addr_valid and fill_data_ready fall as soon as tex_rst_n falls.
Hold the resets for these minimum low times, with the clocks running:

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
the length and inversion of each chain, comes with the netlist. On the netlist of the first
synthesis the tex_clk chains held 1,579 or 1,580 flops and the cfg_clk chain 77. No capture mode is
timed.

Status
------

The RTL is frozen, and the block is signed off: the whole sign-off run of the frozen RTL (the run
records, Sign-off, third run) passed every check, and the project's own checks passed with it. In
that run setup has +34.7 ps at SS and hold +4.6 ps at FF, in the functional and the shift mode, and
the tex_clk insertion delay is 304.6 ps, with the SRAM paths estimated from typical-only views. The
README gives the commit that the figures come from.
