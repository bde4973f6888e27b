Scan shift hold
===============

The signed-off layout of commit c89f27e (sign-off run 3) carries 5,322 hold buffers. 3,581 of them
drive scan inputs (SI), and they sit on 3,176 of the 11,248 hops between chain neighbours. The
worst hold at FF, +4.6 ps, is not on a hop but on an input path, the same in both modes::

    slack  min  hold  0.004575  u_cache.u_fill_ports.data_q[8]$_DFF_P_/D   fill_data[8]
    slack  min  hold  0.008009  u_front_end.g_side[10].u_side.q[2]$_DFF_P_/SI
                                u_front_end.g_side[6].u_side.q[25]$_DFF_P_/QN

Diagnosis
---------

Each hop of the chain description was traced in the routed database of c89f27e: the cells between
QN and SI, the clock net at each clock pin and the clock gate above it. The hold skew is the
capture clock's late arrival less the launch clock's early arrival and the reconvergence credit,
read path by path in a session that gives the same slack as sign-off's timing at FF to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Hops
     - Count
     - Other leaf net
     - Other clock gate
     - Hold skew at FF, median / 90% / max (ps)
     - Worst hold at FF (ps)
   * - with a hold buffer
     - 3,176
     - 3,144
     - 3,134
     - 14.4 / 22.5 / 42.6
     - +10.0
   * - without
     - 8,072
     - 4,487
     - 3,894
     - 4.1 / 12.5 / 32.1
     - +8.0
   * - on one leaf net
     - 3,617 (0.9% buffered)
     - 0
     - 0
     - 0.4 / 0.7 / 2.1
     - +9.4
   * - on two leaf nets of one gate
     - 603 (1.7% buffered)
     - 603
     - 0
     - 3.4 / 6.8 / 24.9
     - +11.0
   * - under two gates
     - 7,028 (44.6% buffered)
     - 7,028
     - 7,028
     - 11.0 / 19.3 / 42.6
     - +8.0

Without derates the clock arrivals of chain neighbours differ little: by 2.6 ps or less on 90% of
all hops and by 5.9 ps or less on 90% of the buffered ones. The cost is the 5% early and late
derate on the part of the two clock paths that is not shared. Flops under different clock gates
share only the top two to four levels of the tex_clk tree, so 100 to 140 ps of each path at FF is
not shared, and 10 to 20 ps of skew remains after the reconvergence credit.
SDFH's SI hold time at FF is positive here (+4 to +8 ps) and its clock to QN 26 to 35 ps, so a hop
on one leaf net keeps about 25 ps, and one under two gates little or nothing once repair asks for
its margin. The chains were ordered by place before the tree existed, and 62% of the hops crossed
a clock gate.

Fix
---

The stitch script runs a second time in the post-tree hook, before timing repair. It finds the
chains in place, keeps the scan_in buffer and the net behind it for each chain head, moves the
scan_out buffer to the new last flop, takes every SI off its net and removes the repeaters that
drove only scan inputs (40 in run H5). It then splits tex_clk into eight chains west to east by
the place of each clock gate and of each leaf net under it, cutting a gate or a leaf only where a
chain is full. In each chain the gates form a U, so that the chain starts and ends near the south
edge, and the leaf nets of a gate and the flops of a leaf net follow each other by nearest
neighbour. The cfg_clk chain is ordered the same way. Crossing pairs stay together, no chain ends
on a crossing flop, and the chain description keeps its format.

Before the tree the script orders by place as before, so that placement is that of sign-off run
3. Runs H1 to H3 grouped by clock gate already at placement. That moved the flops, and H3 read
+22.6 ps of setup at SS with 150 ends under 50 ps, against 53 in sign-off run 3, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Run H5, hops
     - Count
     - With a hold buffer
     - Hold skew at FF, median / 90% / max (ps)
   * - on one leaf net
     - 10,584
     - 19
     - 0.4 / 0.7 / 2.7
   * - on two leaf nets of one gate
     - 534
     - 13
     - 3.3 / 6.7 / 33.2
   * - under two gates
     - 130
     - 20
     - 10.0 / 19.7 / 30.2

Hold margins
------------

Repair after the tree times the design on placement parasitics in one session of two corners. Its
error against sign-off was measured endpoint by endpoint on four routed layouts: the flow's
estimate at the fast corner against sign-off's extracted slack at FF, both with the SDC of the
functional mode alone. The error that matters is the one on paths that repair leaves near the
margin, so for each class the table gives the largest error among endpoints whose estimate lies
within 10 ps above the margin in force, and the largest over the whole class (in ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off 3
     - H1
     - H2
     - H4
     - Margin
   * - scan hops
     - 8.9 / 25.6
     - 3.2 / 24.8
     - 2.7 / 26.5
     - 4.9 / 40.8
     - 9
   * - other register paths
     - 7.5 / 27.9
     - 3.9 / 33.8
     - 5.2 / 31.4
     - 3.7 / 36.7
     - 9
   * - data inputs
     - 13.8 / 36.4
     - 3.1 / 26.5
     - 3.1 / 23.4
     - 7.0 / 40.0
     - 14
   * - scan inputs
     - \- / 24.6
     - 8.4 / 26.2
     - 9.3 / 25.8
     - \- / 37.1
     - 38
   * - SRAM inputs
     - 8.6 / 57.3
     - \- / 57.3
     - \- / 56.1
     - 3.3 / 48.3
     - 58

On register paths the error grows with the delay of the path, so the near-margin figure sets the
margin: 9 ps, which HOLD_SLACK_MARGIN now holds on top of the SDC's 10 ps uncertainty. The data
inputs follow the same rule and get 14 ps. The nine scan input paths run from the south edge to
the chain heads on long wires whose error does not track the estimate, and the SRAM inputs take
the write data to all four banks on nets of the same kind (57.3 ps at bank 2's data-high wd_in[4]
at an estimate of 138 ps), so these two classes take their largest error over the whole class. The
post-tree hook asks the difference from HOLD_SLACK_MARGIN as extra hold: 5 ps of negative minimum
input delay at the data inputs, 29 ps at the scan inputs, and a hold uncertainty of 59 ps at the
SRAM clock pins. Before, the extras were 0 and 20 ps and the SRAM uncertainty 60 ps, over a
margin of 10 ps.

Runs
----

Setup and hold are the sign-off command's slack check at SS and FF (``--only
slack,electrical,clocks``), which passed on every run. Hold buffers are the cells named by hold
repair in the final netlist. The insertion delay is the project's own script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3
     - H1
     - H2
     - H3
     - H4
     - H5
   * - Chains at placement, after the tree
     - place, none
     - gate, tree
     - gate, tree
     - gate, tree
     - place, tree
     - place, tree
   * - Margins (registers, inputs, scan inputs, SRAM)
     - 10, 10, 30, 60
     - 10, 10, 30, 60
     - 9, 14, 27, 58
     - 9, 14, 27, 58
     - 9, 14, 27, 58
     - 9, 14, 38, 58
   * - Hold buffers, all / driving SI
     - 5,322 / 3,581
     - 2,503 / 103
     - 2,488 / 79
     - 2,307 / 94
     - 2,663 / 65
     - 2,682 / 77
   * - Hops with a hold buffer
     - 3,176
     - 83
     - 61
     - 74
     - 49
     - 52
   * - Standard cells
     - 59,606
     - 56,281
     - 56,344
     - 56,119
     - 56,916
     - 56,960
   * - Setup at SS (ps)
     - +34.7
     - +30.9
     - +29.3
     - +22.6
     - +30.4
     - +26.8
   * - Hold at FF, both modes (ps)
     - +4.6
     - +9.6
     - +8.5
     - +8.8
     - +7.6
     - +6.5
   * - tex_clk insertion at SS (ps)
     - 304.6
     - 274.8
     - not run
     - not run
     - 305.0
     - 303.2
   * - Global route use, overflow
     - 22.1%, 0
     - 23.0%, 0
     - 22.8%, 0
     - 23.0%, 0
     - 23.2%, 0
     - 23.3%, 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Scan hop wire (Manhattan, mm)
     - 27.4
     - 36.1
     - 34.6
     - 34.9
     - 47.8
     - 48.0

H5 is the flow as it stands. The rules report, the scan shift simulation through all nine chains,
the floorplan check, the insertion check and the cell count passed on it::

    scan_shift: PASS, 26633 outputs and 1247302 flop states checked over 4209 cycles
    check_floorplan: 48 passed, 0 failed, 0 skipped
    check_rules: 0 violations in .../6_final.def
    clock_insertion: PASS insertion delay of tex_clk is 303.2 ps, at most 350 ps
    cell_count: SLVT share 10.1% is within 25%

The clocks check read a port-register skew of 15.1 ps and a clock-pin slew of 28.9 ps at typical
(14.8 and 29.1 ps before). The floorplan check was also run on H5's final DEF, where every chain traced from scan_in to
scan_out on one clock and covered all 11,257 flops. Its worst hold at FF is an input path
(req_data[101], +6.5 ps), and its worst hop has +6.7 ps (+8.0 ps before).

Setup at SS came out lower in all five runs than in sign-off run 3. H4 and H5 share one placement
and differ only at the nine scan input paths, yet read +30.4 and +26.8 ps, so the repair alone
moves it by about 4 ps. The launch flops of H5's 100 worst setup ends drive scan hops of 0.9 um
(median) and none over 10 um, so the longer scan wires are not on those paths. Sign-off runs 1 and
3 of the same flow read +22.8 and +34.7 ps. A small loss from the new chains cannot be ruled out
from these runs.

What is left
------------

Hold repair still adds about 2,700 buffers, 1,479 of them after global route in H5, most on
register paths (1,520 buffers on D paths against 825 in sign-off run 3). After its first 704
buffers there, the worst end stood at 8.8 ps, 0.2 ps short of the margin, and the repair added
775 more while it stayed there. The ends behind those 775 read +21.1 ps or more at sign-off. The
repair's own setting that pads no end once it meets the margin was not tried, because it belongs
in the tool configuration in ``tools/``.

These runs did not include the whole ``make signoff``. It was run afterwards on a clean checkout of
commit 40cb7f0 as sign-off run 4, which rebuilt the same layout as H5 (56,960 cells, +26.8 ps of
setup, +6.5 ps of hold) and passed every check, with an IR drop of 1.46% on VDD (the run records,
Sign-off). The flow's own final timing was not run.
The error of the estimate at global route was measured once, on H2: under 8 ps near the margin on
every class but the SRAM inputs (34 ps), which keep their larger margin. The chain heads and tails
now lie up to 35 and 44 um north of the south edge (9 um before), because the chains are assigned
by clock gate after the scan pins are placed, and the scan hops take 48.0 mm of wire against 27.4.
