Clock tree and routing
======================

Clock tree
----------

The tex_clk tree is built of BUFx12 with a skew bound of 30 ps, its root at the south edge near the
middle. In the first tree (C1) each SRAM clock pin joined the nearest leaf net, 17 to 40 um away,
and the SRAMs became the latest sinks (337.3 ps) and the worst hold ends. C2 takes the SRAM clock
pins off before the tree and gives each a BUFx12 at the register tree's last level.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - C1
     - C2
   * - Latest arrival, SS, late derate
     - 337.3 ps (SRAM)
     - 300.7 ps (register)
   * - Hold before repair, WNS / TNS
     - -131.1 / -39,699 ps
     - -92.0 / -25,906 ps
   * - Hold buffers
     - 5,321
     - 4,585

Clock layers
------------

The first routed layout failed the rules report with 246 clock-layer violations in 25 nets::

    FAIL clock layers: 246 violations (clock nets above the leaves on M5 and M6, stubs within
    1.0 um of their own cells)

The router held the clock layer range only on nets that reach no register clock pin, so the nets
into the 123 clock gates ran on M2 to M7, and trunks dipped to M3 and M4 for a track change. The
global-route hook now lists the nets above the leaves and holds each to M5 and M6 with the
router's per-net layer command (in ``tools/``), and the report passes.

Overflow at the SRAM pin edges
------------------------------

On the netlist of the restructured RTL the smaller outline put global-route overflow at the pin
edges of the data SRAMs beside the first channel of each row::

    violation type: Horizontal congestion
        srcs: net:_010636_ net:_011296_ net:_011297_ net:_011361_ ...
        comment: capacity:7 usage:8 congestion:1
        bbox = (81.5100, 106.0200) - (82.0800, 106.5900) on Layer -

The nets were SRAM read data and unrelated logic that the placer had put into the channel. Lower
routing reserves (R7, R8) only moved the overflow. Capping the six channels at 50% density during
global placement keeps foreign logic out of them, and with the M6 reserve at 0.20 every global route
of R10 and R12 ended without overflow.

Hold at the scan inputs
-----------------------

R10 met every check but left 0.1 ps of hold at FF from scan_in[7] to the first flop of chain 7. The
input delay counts from the mean arrival, and that flop's clock arrives 26 ps later. A global hold
margin of 15 ps (R11) added 2,000 buffers and left the path at 0.8 ps, so it was reverted. R12 asks
for 20 ps more hold at the nine scan inputs in the flow's own constraints only.

R12 to R14
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - tex_clk insertion, SS, late derate (own script)
     - 286.1 ps (limit 350)
   * - tex_clk tree
     - 835 buffers, 6 to 9 levels, 11,182 sinks, skew 20.3 ps
   * - Global route
     - 22.2% used, no overflow
   * - Detailed route
     - 0 violations
   * - Hold buffers
     - 5,890 (4,299 to scan inputs)
   * - Standard cells
     - 60,068 (SLVT 12.7%, LVT 15.7%)
   * - Rules report
     - PASS: 297 clock nets above the leaves, 30,058 padded cells, 13,047 M7 shapes
   * - Setup / hold, func
     - +27.7 ps at SS / +7.8 ps at FF

The sign-off command's slack, clocks, electrical and routing checks on R12 read setup +31.0 ps,
hold +5.6 ps, port-register skew 11.9 ps and clock-pin slew 25.8 ps at typical, and passed. The rules
report was seen to fail on three bad DEFs made from the final one (a cell against a padded flop, an
M7 wire on a reserved track, 10 um of M3 on a trunk). The SRAM paths rest on typical-only views and
are estimates.
