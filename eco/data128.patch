diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
     "top": "cube_gather_tb",
     "files": [
       "sim/fakeram7_256x32.sv",
-      "sim/fakeram_256x64.sv",
+      "sim/fakeram_256x128.sv",
       "sim/ICGx1_ASAP7_75t_R.sv",
       "tb/cube_gather_tb.sv"
     ],
@@ -100,13 +100,13 @@
   "model": "model/cube_gather.py",
   "macros": [
     "fakeram7_256x32",
-    "fakeram_256x64"
+    "fakeram_256x128"
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/data128/config.mk",
     "sdc": [
-      "constraints/cube_gather_func.sdc"
+      "constraints/cube_gather_data128_func.sdc"
     ]
   },
   "goal": {
diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -280,3 +280,110 @@
        into RGBA8 with red and blue exchanged at its first stage, so later stages never see it.
      - Testbench run ``corners`` (BGRA8 corner quads), equivalence of the release 1.4 layout with
        the patched RTL
+
+Review of the 256x128 derivative plan
+-------------------------------------
+
+Rows DV-01 to DV-08 come from a review of the plan for release 1.7, in which each bank's two 256x64
+data SRAMs become one 256x128 macro in a new floorplan. One reviewer who had no part in the plan
+worked from the requirements, the plan, the derivative's limits and the design as built. The review
+worked cases through the change set, the floorplan, the wires of the one-cycle paths and the clock
+tree, recomputed the plan's figures, and found two serious faults and six minor ones. The
+specification gives the corrected plan in section Derivative with 256x128 data SRAMs.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 40 8 30 14
+
+   * - Row
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - DV-01
+     - The plan put a word select beside each bank and let it send 32 bits a texel to the crossbar.
+       A +Z quad at face size 64 with i0 = j0 = 32 lies inside one block, so a single bank owes a
+       word to all four gather positions. Each bank must then still send 128 bits, 512 in all, some
+       55 um sideways through the band's ends, where the front end and the output datapath sit.
+     - serious
+     - A select beside each data channel picks by gather position across the group's two banks,
+       then by word, so each group sends 128 bits and the two send 256. It goes into the RTL where
+       the derivative's placement shows the band's ends congested or the crossbar paths short of
+       margin.
+     - Global placement of the derivative with its worst cycle-15 and cycle-16 paths and the
+       congestion map of the band's ends (run record Release 1.7, one 256x128 data SRAM per
+       bank); the locked testbench on the derivative's RTL and netlists. The crossbar paths had
+       +76.7 ps and the tightest gcell lay in a data channel, so the group select was not made.
+   * - DV-02
+     - The plan took the change to be the data wrapper alone. The bank instantiates two data
+       wrappers (bits 63:0 and 127:64), the wider macro has no plain-write model (the kit's model
+       ORs a write into the old word, so 1.0 refilled over 2.0 reads back +Inf), the power grid
+       joins the supply pins of the two old macro masters only, and the floorplan script and check
+       stop on anything other than two data SRAMs a bank in two rows of six.
+     - serious
+     - The change set takes in the bank and its wrapper, a plain-write model of the wider macro,
+       the grid's list of macro masters, and the floorplan script and check of the new row.
+     - Testbench run ``replace`` on the derivative (refills over valid lines); the flow's
+       unconnected-supply check in CI; the floorplan check on the derivative's placed layout, seen
+       to fail on a macro moved off the row. All three pass on release 1.7.
+   * - DV-03
+     - Two tags of a column stacked by abutment leave the lower tag's top M4 supply stripe 0.048 um
+       from the upper tag's, under the 0.072 um spacing that wide M4 wires need.
+     - minor
+     - The two tags of a column stand one 0.432 um grid step apart.
+     - The floorplan check holds the step. The sign-off's DRC passed, but its 69 of 345 windows
+       miss both gaps, so ``make data128-tag-gap-probe`` runs the platform's deck on a clip of the
+       final GDS around each gap: only the stock via markers touch them, and the LEF's M4 stripes
+       stand 0.480 um apart (run record Release 1.7, one 256x128 data SRAM per bank)
+   * - DV-04
+     - The plan took the tag columns to lie about as far apart as release 1.0's tag pairs, whose
+       tag words were 78 to 111 um apart. The upper tags' registered words start 67 to 84 um from
+       the band under the fill channel, where release 1.0's farthest tag words lay 26 to 42 um from
+       theirs.
+     - minor
+     - The specification gives the distances. The miss decision met 833 ps with +42 ps or more in
+       the 1.2 GHz grade, which leaves about 140 ps at 937 ps for the longer wires.
+     - Worst miss-decision path at placement and at sign-off: +75.7 ps at placement, +102.6 ps
+       routed with the flow's extraction
+   * - DV-05
+     - The plan took the read data to lie about as far from the crossbar as in release 1.0. They
+       lie 81 to 118 um from it, against 61 to 103 um.
+     - minor
+     - The distances are corrected. The group select of row DV-01 is the remedy where the paths
+       fall short.
+     - Global placement of the derivative with its worst cycle-15 and cycle-16 paths and the
+       congestion map of the band's ends (run record Release 1.7, one 256x128 data SRAM per
+       bank); the locked testbench on the derivative's RTL and netlists. The data words had +76.7 ps
+       at placement and +142.9 ps routed with the flow's extraction.
+   * - DV-06
+     - The lower tags' clock pins lie near y 96 um rather than at the north edge, and the data
+       clock pins 50 to 60 um off the centre line, so the distance from the clock root to the
+       farthest SRAM clock pin grows from about 168 to about 198 um.
+     - minor
+     - None in the tree. About 15 ps more insertion delay is expected, near 318 ps against the
+       350 ps limit.
+     - The project's insertion delay check at SS on the derivative: 290.0 ps, 13 ps under release
+       1.0's, since the tree reaches the latest data SRAM through 7 buffers against 8
+   * - DV-07
+     - The plan gave strips 29 um wide and the tag columns' pin edges 52 um apart. The macro sizes
+       give strips of about 32.3 um and pin edges 49.9 um apart.
+     - minor
+     - The figures are corrected in the specification.
+     - Floorplan record of the derivative (run record Release 1.7, one 256x128 data SRAM per
+       bank)
+   * - DV-08
+     - The requirements still list two 256x64 data SRAMs a bank at 2.0 mW and 12 macros, while the
+       derivative's limits carry one 256x128 macro a bank at 4.0 mW.
+     - minor
+     - The requirements hold for releases 1.0 to 1.6. The specification gives the derivative's
+       memories and power estimate, and the release notes say what differs.
+     - The derivative's specification (section Derivative with 256x128 data SRAMs) and release
+       notes
+
+The review's recomputation held for the macro area and outline (7,022.4 um2, 51.4% at the start),
+the row, band and fill channel sizes, the data channel's density (about 21%, 34% over the read
+pins, against its 50% cap with padded scan flops and hold buffers), the cell area of the whole core,
+the insertion delay near 318 ps, a static IR drop near 1.3 to 1.5% (4.0 mW on 1,404.5 um2 is the
+density of before), about 530 wires across the band against about 1,750 free M4 and M6 tracks, M6
+over the macros, the port budgets, and the latency of 21 and 22 cycles. Sign-off run 12 measured
+release 1.7 at 290.0 ps of insertion delay, 1.17% of static drop on VDD and 21 cycles of latency.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -19,12 +19,13 @@
 to ``tex_clk``) loads 16 texture descriptors and invalidates the cache.
 
 The unit is one flat level in ASAP7 with 12 SRAM macros, four banks of one 256x32 tag SRAM and two
-256x64 data SRAMs. The RTL is frozen. Without the reset gating of four ports, which came last, it
-synthesizes to 49,029 cells, 11,261 of them registers, and the routed layout of run R12 holds
-60,068 standard cells on a die of 224.640 x 140.400 um (the run records, Synthesis 1 and Clock tree
-and routing). What you see at the ports and registers is given in the interface specification, and
-the integration notes give the hand-off views, budgets, pins and reset sequence for chip
-integration.
+256x64 data SRAMs. Release 1.7 has one 256x128 data SRAM in each bank instead, 8 macros in all
+(section Derivative with 256x128 data SRAMs). The RTL is frozen. Without the reset gating of four
+ports, which came last, it synthesizes to 49,029 cells, 11,261 of them registers, and the routed
+layout of run R12 holds 60,068 standard cells on a die of 224.640 x 140.400 um (the run records,
+Synthesis 1 and Clock tree and routing). What you see at the ports and registers is given in the
+interface specification, and the integration notes give the hand-off views, budgets, pins and reset
+sequence for chip integration.
 
 Pipeline
 --------
@@ -344,6 +345,8 @@
 0 and 1 in the low one, words 2 and 3 in the high one). The cache holds 4 x 256 blocks of 16 bytes,
 16 KB, direct-mapped in each bank. The bank of a texel comes from the front end. The set is
 block[8:1], the tag is {block[35:9], block[0]}, and the tag word is {3'b000, valid, tag[27:0]}.
+In release 1.7 one 256 x 128 data SRAM holds all four words of a bank's block (section Derivative
+with 256x128 data SRAMs).
 
 The bank interface registers (address, enables and write enables) sit beside the macros and drive
 the SRAM pins directly. The write data come from the fill write register, which the four banks share.
@@ -959,7 +962,8 @@
 buffers in 6 to 9 levels over 11,182 register sinks, with a skew of 20.3 ps and an insertion delay
 of 286.1 ps at SS with the late derate, at bank 1's data-low SRAM (the run records, Clock tree
 and routing). The sign-off command's clock checks on R12 read a port-register skew of 11.9 ps. The
-SRAM clock arrivals rest on typical-only views and are estimates.
+SRAM clock arrivals rest on typical-only views and are estimates. In release 1.7 the SRAM clock pins
+lie farther from the root (section Derivative with 256x128 data SRAMs).
 
 The crossing needs at least five rising ``tex_clk`` edges in every ``cfg_clk`` period, so that every
 level on the ``cfg_clk`` side lasts long enough for the ``tex_clk`` synchronizer to pass it. The
@@ -1043,7 +1047,8 @@
 activity of the testbench's workload run. The macro figures are estimates, because the SRAM views are
 typical only. In sign-off run 4 the workload's power at TT is 64.9 mW, of which the sign-off command
 puts 57.0 mW on the SRAMs (their typical views' own power together with the 20.8 mW above), so the
-drop figures below are on the high side.
+drop figures below are on the high side. Release 1.7 takes 4.0 mW for each of its four data SRAMs,
+which gives the same 20.8 mW (section Derivative with 256x128 data SRAMs).
 
 The block's grid has the rails and straps below. The M7 straps are the block's supply pins, and M8
 and M9 are left to the cluster.
@@ -1162,6 +1167,9 @@
 Regions and pins
 ~~~~~~~~~~~~~~~~
 
+This is the floorplan of releases 1.0 to 1.6. Release 1.7 has the same outline and pins, and places
+its eight macros in one row on the north edge (section Derivative with 256x128 data SRAMs).
+
 Data flows from west to east. The 12 macros form a north row and a south row of six, flush with the
 core's north and south edges and centred to within 0.07 um. Each row holds three facing pairs. The
 left macro of a pair is mirrored (FN) so that its pins on the left edge face the channel, and the
@@ -1566,3 +1574,236 @@
 FF, 304.6 ps of tex_clk insertion and 8.8% SLVT cells, and passed every check. With the chains
 stitched along the clock tree, the fourth run reads +26.8 ps of setup at SS, +6.5 ps of hold at FF,
 303.2 ps of insertion and 10.1% SLVT cells, and passed every check.
+
+Derivative with 256x128 data SRAMs
+----------------------------------
+
+Release 1.7 is the unit with one ``fakeram_256x128`` data SRAM in each bank in place of the two
+``fakeram_256x64``. It has release 1.6's function, which is release 1.4's, and release 1.6's
+behavior at every port in every cycle, with ``fill_addr_ready`` timed at 515 ps. It takes release
+1.0's place in the cluster, with the same outline, pins and pin order. What you see at the ports and
+registers is therefore unchanged, and where this section gives no rule of its own, the rest of the
+specification holds for release 1.7 as it does for release 1.6.
+
+The memory list and SRAM power figures of the requirements (two 256x64 data SRAMs a bank at 2.0 mW
+each, 12 macros) hold for releases 1.0 to 1.6. For release 1.7 this section gives them (design
+review, row DV-08).
+
+``make`` builds release 1.7 from a copy of the project to which it applies the patches of releases
+1.1 and 1.4 and then ``eco/data128.patch``. The change set is the bank and its data wrapper, a
+plain-write simulation model of the wider macro, the wider macro in the power grid's list of macro
+masters, and the floorplan script and floorplan check of the row below (design review, row DV-02).
+The release is signed off by ``signoff/cube_gather_data128.toml``, whose locked limits are release
+1.6's with 4.0 mW for each data SRAM.
+
+The sizes and distances below are the plan's, derived from the macro views, from release 1.0's
+layout and from release 1.5's paths. Where the layout of release 1.7 differs, this section gives the
+built figure too. The run record Release 1.7, one 256x128 data SRAM per bank gives the floorplans
+judged and the measured figures.
+
+Memories
+~~~~~~~~
+
+Each bank holds one tag SRAM (256 x 32) and one data SRAM (256 x 128). The data SRAM holds the whole
+block, words 0 and 1 in bits 63:0 and words 2 and 3 in bits 127:64, as the two halves did. The two
+halves already shared address, enable and write, so the bank instantiates one data wrapper
+(``u_data``) where it had two. Set, tag, capacity and the rule that an idle or written SRAM's output
+is never used stay as in section Texel cache.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 35 35
+
+   * - Item
+     - Releases 1.0 to 1.6
+     - Release 1.7
+   * - Data SRAM of a bank
+     - two ``fakeram_256x64``, 16.72 x 42 um each
+     - one ``fakeram_256x128``, 16.72 x 84 um
+   * - Tag SRAM of a bank
+     - one ``fakeram7_256x32``, 8.36 x 42 um
+     - the same
+   * - Macros
+     - 4 tag and 8 data, 12
+     - 4 tag and 4 data, 8
+   * - Macro area
+     - 7,022.4 um2
+     - 7,022.4 um2 (4 x 1,404.5 + 4 x 351.1)
+   * - Capacity
+     - 4 x 256 blocks of 16 bytes, 16 KB
+     - the same
+   * - Data wrappers of a bank
+     - ``u_data_low`` (bits 63:0), ``u_data_high`` (bits 127:64)
+     - ``u_data`` (bits 127:0)
+   * - Simulation model of the data SRAM
+     - ``sim/fakeram_256x64.sv``
+     - ``sim/fakeram_256x128.sv``
+
+The kit's simulation model of the wider macro ORs a write into the old word, as the kit's models of
+the other two macros do. A refill that writes 1.0 (0x3F800000) over 2.0 (0x40000000) would then read
+back +Inf (0x7F800000). The project's model ``sim/fakeram_256x128.sv`` writes the whole word and
+gives X after every edge without a read. The testbench's replace run refills valid lines with other
+data, which fails on a merging model.
+
+The kit's timing view of the wider macro has the same arcs and tables as that of the 256x64 macro.
+The views are typical only, so the SRAM paths are timed with the 10% derate as before, with a
+clock-to-output of 240 ps, and every figure through the SRAMs is an estimate.
+
+Power estimate
+~~~~~~~~~~~~~~
+
+An access of the wider macro moves the same 128 bits as the two halves together, so its estimate at
+full rate is their sum, 4.0 mW.
+
+==============  ====================  ====================
+Estimate        Releases 1.0 to 1.6   Release 1.7
+==============  ====================  ====================
+Data SRAMs      8 x 2.0 = 16.0 mW     4 x 4.0 = 16.0 mW
+Tag SRAMs       4 x 1.2 = 4.8 mW      4 x 1.2 = 4.8 mW
+All SRAMs       20.8 mW               20.8 mW
+==============  ====================  ====================
+
+A data macro also has twice the area of a half (1,404.5 um2), so the power density under it is the
+same as before. The grid is release 1.0's with the wider macro's M4 supply pins joined to the M5
+straps, and the 3% limit per rail is unchanged. The static drop is expected near release 1.0's
+(1.46% on VDD and 1.27% on VSS in sign-off run 4), although the macros now sit together along the
+north edge.
+
+Floorplan of release 1.7
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+The outline is release 1.0's: a die of 224.640 x 140.400 um and a core of 220.320 x 136.080 um at
+(2.160, 2.160). The macro area is unchanged, so the starting utilization is again near 51.4%.
+
+Two rows no longer fit. Two 84 um data SRAMs one above the other take 168 um against a core height
+of 136.08 um, and the floorplan check allows no macro turned by 90 degrees. All eight macros
+therefore form one row along the core's north edge. The data SRAM has all its pins on one edge on M4
+(the left edge when not mirrored): read data over the lowest 37 um, write data from 39 to 76 um, and
+address, write, enable and clock in the top 6 um. No macro is flipped in y, so the read data face
+the band below the row.
+
+The row holds two groups with the fill channel between them. Banks 0 and 1 form the west group and
+banks 2 and 3 the east group. In each group the two data SRAMs face each other across a data
+channel, the west one mirrored (FN) and the east one not (N). The group's two tag SRAMs stand in one
+column at its inner end, with their pins toward the fill channel. The two tags of a column are one
+0.432 um grid step apart, because abutted tags would put the lower tag's top M4 supply stripe
+0.048 um from the upper tag's, below the 0.072 um spacing of wide M4 wires (design review, row
+DV-03). Macro origins stay on the 0.432 um grid, so the placed edges can differ from the planned
+figures below by a fraction of a micron.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 26 54
+
+   * - Figure
+     - Value
+     - Derivation
+   * - Fill channel
+     - x 87.3 to 137.2 um, 49.9 x 84 um (built: x 86.984 to 137.376 um)
+     - The span of release 1.0's fill pins (integration notes, section Pins), so the fill pins stay
+       in place and lie over the channel. Its sides are the pin edges of the two tag columns.
+   * - Tag column
+     - 8.36 x 84.4 um
+     - Two 42 um tags and one 0.432 um step. The upper tag spans y 96.2 to 138.2 um and the lower
+       one y 53.8 to 95.8 um.
+   * - Data channel
+     - about 10 um
+     - As between the pairs of release 1.0 (9.6 and 9.8 um), for the SRAM interface registers and
+       hold buffers. Its density is capped at 50% in global placement.
+   * - Group
+     - about 52.8 um
+     - 2 x 16.72 um of data SRAM, a 10 um data channel, a gap of about 1 um and an 8.36 um tag
+       column
+   * - Row
+     - x 34.5 to 190.0 um, y 53.8 to 138.2 um (built: x 33.696 to 190.384 um, 0.280 um west of the
+       centre)
+     - Two groups and the fill channel, 155.5 um, centred on the core at x 112.3 um
+   * - Strips
+     - about 32.3 um (west) and 32.5 um (east) wide, beside the row (built: 31.5 and 32.1 um)
+     - 34.5 - 2.16 um on the west and 222.48 - 190.0 um on the east (design review, row DV-07)
+   * - Band
+     - about 51 um tall, full core width
+     - From the core's lower edge (y 2.16 um) to the data SRAMs' lower edge (y 54.2 um), 52.1 um,
+       less the 1 um halo
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 32 42
+
+   * - Region
+     - Position (um)
+     - Holds
+   * - West group
+     - x 34.5 to 87.3, north row
+     - SRAMs of banks 0 and 1, their interface registers and hold buffers in the data channel
+   * - Fill channel
+     - x 87.3 to 137.2, north row
+     - Fill address and fill data ports, outstanding-fill list, miss decision
+   * - East group
+     - x 137.2 to 190.0, north row
+     - SRAMs of banks 2 and 3, their interface registers and hold buffers in the data channel
+   * - Band under the fill channel
+     - x 87.3 to 137.2, below y 53.8
+     - Parked-request queue, texel select (crossbar)
+   * - West strip and the band's west end
+     - x 2.2 to 34.5 at full height, and the band west of x 87.3
+     - Front end
+   * - East strip and the band's east end
+     - x 190.0 to 222.5 at full height, and the band east of x 137.2
+     - Output datapath and result buffer
+   * - South-west corner
+     - along the south edge west of x 52, over the register port pins
+     - Register port
+
+The one-cycle paths of cycles 15 and 16 grow. The registered words of the upper tags start 67 to 84
+um from the band under the fill channel, where release 1.0's farthest tag words lay 26 to 42 um from
+theirs (design review, row DV-04). The read data lie 81 to 118 um from a crossbar in the middle of
+the band, against 61 to 103 um in release 1.0 (design review, row DV-05). The miss decision and the
+cycle-15 data met 833 ps with +42 ps or more in release 1.5 (run record Release 1.5, the 1.2 GHz
+grade), so about 140 ps is expected to remain at 937 ps for the longer wires.
+
+A quad inside one block reads one bank, so any bank can owe a word to every gather position. A word
+select beside each bank therefore still sends 128 bits a bank, 512 bits in all, about 55 um sideways
+through the band's ends. A select beside each data channel, by gather position across the group's
+two banks and then by word, sends 128 bits a group, 256 in all. That group select goes into the RTL
+only where the global placement of release 1.7 shows the band's ends congested or the cycle-15 and
+cycle-16 paths short of margin (design review, row DV-01). If placement shows that this floorplan
+cannot meet timing, the floorplan is redesigned from the paths and the congestion map, with the
+reason in a run record. The hit latency stays 21 and 22 cycles.
+
+The global placement of release 1.7 showed neither. The worst paths from the tag words had +75.7 ps
+and those from the data words through the crossbar +76.7 ps with ideal clocks, and the global
+router's tightest gcell lay in the east data channel at 89% of its capacity, not at the band's ends.
+The group select was therefore not made, and the bank's select stays as in release 1.6.
+
+Clocking
+~~~~~~~~
+
+The ``tex_clk`` tree is built as for release 1.0, from the root at the middle of the south edge with
+its trunk on M5 and M6, and each SRAM clock pin on its own buffer at the register tree's last level.
+The SRAM clock pins lie in new places. The data SRAMs' clock pins are near the north edge
+(y 137.8 um) and 50 to 60 um off the centre line, at the pin edges beside the data channels. The
+lower tags' clock pins are near y 96 um. The distance from the root to the farthest SRAM clock pin
+therefore grows, which adds about 15 ps of insertion delay (design review, row DV-06).
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - Figure
+     - Release 1.0
+     - Release 1.7
+   * - Root to the farthest SRAM clock pin
+     - about 168 um
+     - about 198 um
+   * - ``tex_clk`` insertion delay at SS
+     - 303.2 ps (sign-off run 4)
+     - near 318 ps (plan); 290.0 ps built
+   * - Limit
+     - 350 ps
+     - 350 ps
+
+The project's insertion delay check measures the delay at SS on the layout of release 1.7 against
+the 350 ps limit. It read 290.0 ps at bank 0's data SRAM clock pin, 13 ps under release 1.0's, so
+the plan's estimate of a longer delay did not hold. The SRAM clock arrivals rest on typical-only
+views and are estimates.
diff -ruN a/rtl/cg_bank.sv b/rtl/cg_bank.sv
--- a/rtl/cg_bank.sv
+++ b/rtl/cg_bank.sv
@@ -79,22 +79,13 @@
     .read_data  (tag_read_data)
   );
 
-  cg_data_ram u_data_low (
+  cg_data_ram u_data (
     .clk        (clk),
     .enable     (data_enable_q),
     .write      (data_write_q),
     .address    (address_q),
-    .write_data (data_write_data[63:0]),
-    .read_data  (data_read_data[63:0])
-  );
-
-  cg_data_ram u_data_high (
-    .clk        (clk),
-    .enable     (data_enable_q),
-    .write      (data_write_q),
-    .address    (address_q),
-    .write_data (data_write_data[127:64]),
-    .read_data  (data_read_data[127:64])
+    .write_data (data_write_data),
+    .read_data  (data_read_data)
   );
 
   // Register the words only after a read, never after an idle or write cycle
diff -ruN a/rtl/cg_data_ram.sv b/rtl/cg_data_ram.sv
--- a/rtl/cg_data_ram.sv
+++ b/rtl/cg_data_ram.sv
@@ -1,15 +1,15 @@
 // Data SRAM wrapper
 
 module cg_data_ram (
-  input  logic        clk,
-  input  logic        enable,
-  input  logic        write,
-  input  logic [7:0]  address,
-  input  logic [63:0] write_data,
-  output logic [63:0] read_data
+  input  logic         clk,
+  input  logic         enable,
+  input  logic         write,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic [127:0] read_data
 );
 
-  fakeram_256x64 u_sram (
+  fakeram_256x128 u_sram (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
