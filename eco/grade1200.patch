diff --git a/Makefile b/Makefile
index 16f4181..ef11c8d 100644
--- a/Makefile
+++ b/Makefile
@@ -107,7 +107,7 @@ $(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
 # Each mutant breaks one rule of the specification and must make its model fail.
 MODEL_MUTANTS := \
   regport:recover_acknowledges:s/RECOVER_EXECUTES:\ true/RECOVER_EXECUTES:\ false/ \
-  regport:short_tex_reset:s/TEX_RESET_EDGES:\ 18/TEX_RESET_EDGES:\ 12/ \
+  regport:short_tex_reset:s/TEX_RESET_EDGES:\ 20/TEX_RESET_EDGES:\ 12/ \
   regport:no_busy_guard:s/\ \&\ !ack_second\ \&\ !busy_second\;/\ \\\&\ !ack_second\;/ \
   cache_pipeline:no_tag_clear:s/issue.kind\ :=\ slot_clear\;/issue.kind\ :=\ slot_idle\;/ \
   cache_pipeline:no_fill_bypass:s/if\ s2.fill\ \&\ s2.fill_index\ =\ list_slot\(n\)\ then/if\ false\ then/
diff --git a/design.json b/design.json
index 9d37844..2bd0edb 100644
--- a/design.json
+++ b/design.json
@@ -46,8 +46,8 @@
   "clocks": [
     {
       "port": "tex_clk",
-      "period_ns": 0.937,
-      "target_ns": 0.937
+      "period_ns": 0.833,
+      "target_ns": 0.833
     },
     {
       "port": "cfg_clk",
@@ -82,18 +82,18 @@
     "timescale": "1ns/1ps",
     "seconds": 30,
     "plusargs": [
-      "+test=workload",
-      "+test=corners",
-      "+test=split",
-      "+test=replace",
-      "+test=parked",
-      "+test=rewrite",
-      "+test=reset_transfer",
-      "+test=reset_traffic",
-      "+test=reset_min",
-      "+test=backpressure",
-      "+test=corner_park",
-      "+test=random +seed=1"
+      "+test=workload +period_ns=0.833",
+      "+test=corners +period_ns=0.833",
+      "+test=split +period_ns=0.833",
+      "+test=replace +period_ns=0.833",
+      "+test=parked +period_ns=0.833",
+      "+test=rewrite +period_ns=0.833",
+      "+test=reset_transfer +period_ns=0.833",
+      "+test=reset_traffic +period_ns=0.833",
+      "+test=reset_min +period_ns=0.833",
+      "+test=backpressure +period_ns=0.833",
+      "+test=corner_park +period_ns=0.833",
+      "+test=random +seed=1 +period_ns=0.833"
     ]
   },
   "spec": "doc/specification.rst",
@@ -104,9 +104,9 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/grade/config.mk",
     "sdc": [
-      "constraints/cube_gather_func.sdc"
+      "constraints/cube_gather_1200_func.sdc"
     ]
   },
   "goal": {
diff --git a/doc/design_review.rst b/doc/design_review.rst
index 06c9b3c..adcef89 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -10,7 +10,12 @@ DR-20 to DR-24 come from a review of the release 1.1 change (depth compare at a
 requirements, the specification and the change alone, before the patch was written. Rows DR-25 to
 DR-30 come from a review of the release 1.4 change (format 3 becomes BGRA8) from the requirements,
 the change's specification and its RTL, by working each select, compare function, corner case,
-format mix, descriptor rewrite and reset through them.
+format mix, descriptor rewrite and reset through them. Rows DR-31 to DR-33 come from working the
+1.2 GHz grade's clock change (tex_clk from 937 ps to 833 ps, cfg_clk unchanged) through the
+register-port model and the specification's derivations. Rows DR-34 to DR-37 come from a review of
+the grade's specification, constraints, locked limits, register-port model and RTL by a reviewer
+who had no part in the grade, working the clock ratio, the resets, the port budgets, the
+exceptions, scan shift, power and the insertion cap through them.
 
 .. list-table::
    :header-rows: 1
@@ -280,3 +285,81 @@ format mix, descriptor rewrite and reset through them.
        into RGBA8 with red and blue exchanged at its first stage, so later stages never see it.
      - Testbench run ``corners`` (BGRA8 corner quads), equivalence of the release 1.4 layout with
        the patched RTL
+   * - DR-31
+     - At 833 ps a cfg_clk period holds 6 or 7 tex_clk edges, where the register-port model had
+       checked 5 or 6. A read is acknowledged one tex_clk edge before a tex_rst_n of 12 tex_clk
+       cycles, the acknowledge synchronizer resolves late and a period of seven edges follows. The
+       recovering tex_clk side serves the read again and reloads the read data in the cfg_clk
+       period in which the cfg_clk side captures it. At 5 or 6 edges the model passes from 11
+       cycles.
+     - minor
+     - None in the RTL. The model's constants are 5 to 7 edges (row DR-34) and a tex_rst_n of 18
+       cycles (15 ns at 833 ps). The model passes from 13 cycles (10.8 ns), well inside the specified 20 ns.
+     - Register-port protocol model at 6, at 7 and at 6 or 7 edges per cfg_clk period (fails at 12
+       cycles, passes from 13), mutant with a 10-cycle reset; testbench run ``reset_min`` at
+       20 ns. A synchronizer that resolves late is not driven in simulation
+   * - DR-32
+     - The testbench counts every tex_rst_n pulse outside ``reset_min`` in tex_clk cycles. Its
+       shortest pulse, from 50 ps after a falling edge to 50 ps after the 22nd rising edge, is
+       21.5 periods, 20.1 ns at 937 ps and 17.9 ns at 833 ps, below the 20 ns minimum. The
+       specification's 22 tex_clk periods for 20 ns no longer held.
+     - minor
+     - The specification gives 20 ns as 24.0 tex_clk periods at 833 ps and states that only
+       ``reset_min`` holds exactly 20 ns. The testbench stays as in release 1.4, because 17.9 ns
+       is above the 15 ns that the handshake needs and the 10.8 ns from which the model passes.
+     - Testbench runs ``reset_transfer`` and ``reset_traffic`` (pulses of 17.9 ns and longer at
+       833 ps) and ``reset_min`` (exactly 20 ns)
+   * - DR-33
+     - The held words are captured at least two tex_clk edges after the first request
+       synchronizer stage samples the request. That window falls from 1.9 ns at 937 ps to 1.7 ns
+       at 833 ps, and the specification still gave 5.3 edges per cfg_clk period and a crossing
+       bound of 937 ps.
+     - minor
+     - None needed in the RTL. The grade's constraints bound every crossing and reset path to one
+       tex_clk period (833 ps), half the window, and 6 or 7 edges per cfg_clk period keep the rule
+       of at least five. The specification and the interface specification give the 833 ps
+       figures.
+     - Register-port protocol model at 6 or 7 edges per cfg_clk period; timing of the grade's
+       layout against its constraints
+   * - DR-34
+     - tex_clk is one sixth of 7.2 Gb/s and cfg_clk comes from its own source, so their ratio is
+       6.0 only at nominal. A cfg_clk 1 ppm fast already gives periods of five tex_clk edges, which
+       the model at 6 or 7 edges never explored, and the specification ruled out any faster
+       cfg_clk.
+     - minor
+     - The model takes 5 to 7 edges a period, and the specification and the interface
+       specification say 5, 6 or 7. Fewer than five, a ratio a sixth below the specified one, is
+       not supported. No RTL change.
+     - Register-port protocol model at 5, 6 or 7 edges and 18 cycles of reset: 7,284,294 states,
+       no error, 183 s
+   * - DR-35
+     - The port budget table gave the logic from each input pin the period less uncertainty and
+       budget, as if it ended at a flop. Every tex_clk input also enables a clock gate, whose clock
+       leads the mean arrival by 111 to 161 ps and whose setup is 63 to 75 ps, so fill_data_valid
+       to its gate had 88 ps and not 290 ps. These paths are the grade's tightest at the ports.
+       The table also named the port registers where the mean is taken over every register.
+     - moderate
+     - The specification derives the clock-gate endpoints in a table of their own, with the lead
+       and setup of grade run G2 (+17.8 to +46.1 ps), and names the mean correctly. The tree is
+       not changed, because every such path meets the clock with margin.
+     - Setup at SS in the grade's sign-off (worst +18.3 ps, fill_addr_ready); the grade's run
+       record lists each gate path
+   * - DR-36
+     - The grade takes 515 ps for fill_addr_ready because it crosses the cluster on the fill data's
+       wire. The 1.067 GHz design sits in the same place of the same cluster and holds it to 470
+       ps. Its worst path there, into the fill address clock gate, has +32.8 ps at 470 ps in
+       release 1.4 (sign-off run 10), so at 515 ps it misses by 12.2 ps.
+     - moderate
+     - None in releases 1.0 to 1.4, which keep their locked limits. The grade meets 515 ps, and
+       release 1.6 closes the 1.067 GHz design at 515 ps as a timing change on release 1.4. The
+       integration notes say which releases hold fill_addr_ready to 470 ps.
+     - Setup at SS in the grade's sign-off (fill_addr_ready into its gate +30.1 ps, into a
+       register +18.3 ps); release 1.6's sign-off at 515 ps (into the gate +35.9 ps)
+   * - DR-37
+     - The specification's power section still took 2.0 and 1.2 mW per SRAM, where the grade's
+       limits take 2.25 and 1.35 mW, and an invalidation time measured at 937 ps was not marked as
+       such. Its opening also named a section of the grade that did not exist.
+     - minor
+     - The power section gives the grade's SRAM power, workload power and drop (1.43% on VDD), the
+       measured invalidation time names its clock, and the grade has a section of its own.
+     - IR drop in the grade's sign-off
diff --git a/doc/interface.rst b/doc/interface.rst
index c30f42e..0e5387f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -23,7 +23,7 @@ Ports
      - in
      - 1
      -
-     - unit clock, 937 ps (1.067 GHz)
+     - unit clock, 833 ps (1.2 GHz)
    * - tex_rst_n
      - in
      - 1
@@ -554,6 +554,7 @@ Minimum lengths
      - both clocks running
 
 The derivation is in the specification, section Resets. The register port is correct only while
-tex_clk gives at least five rising edges in every cfg_clk period, which the specified clocks do with
-5.3 edges. cfg_clk can be slower than 5.0 ns, uneven or paused, as long as every period holds at
-least five tex_clk edges and both clocks run while a reset is low.
\ No newline at end of file
+tex_clk gives at least five rising edges in every cfg_clk period. The specified clocks give
+5.0 / 0.833 = 6.0 edges. The two clocks come from separate sources, so with their tolerances a
+cfg_clk period holds 5, 6 or 7 edges. cfg_clk can be slower than 5.0 ns, uneven or paused, as long
+as every period holds at least five tex_clk edges and both clocks run while a reset is low.
diff --git a/doc/specification.rst b/doc/specification.rst
index 1c6234c..9fa308f 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -9,8 +9,11 @@ returns four FP32 results in gather order, each the selected component of a texe
 of a depth compare. At a cube corner three texels are fetched from three faces, and the fourth
 texel is their average.
 
-The unit runs on ``tex_clk`` at 1.067 GHz (937 ps) at the SS corner (0.63 V, 100 C) and takes one
-request a cycle. A corner quad takes one extra issue slot, and a bank conflict one more. A request
+The unit runs on ``tex_clk`` at 1.2 GHz (833 ps) at the SS corner (0.63 V, 100 C) and takes one
+request a cycle. This is the unit's 1.2 GHz grade, for the GPU whose cluster is locked to 7.2 Gb/s
+HBM3. It has the function and port behavior of the 1.067 GHz design (937 ps) and takes the same
+place in the cluster floorplan (section 1.2 GHz grade). Figures of runs named R12 and earlier, and
+of the sign-off runs of releases 1.0 to 1.4, are those of the 1.067 GHz design. A corner quad takes one extra issue slot, and a bank conflict one more. A request
 that hits in the cache returns its result 21 cycles after the request transfer, or 22 with a bank
 conflict, when no earlier request or fill holds it up, against the specification's bound of 22. A
 request that misses waits in the parked-request queue (``PARKED_DEPTH`` entries, 4 in this build, 4
@@ -834,7 +837,9 @@ acknowledge, and loads ``reg_rdata`` at that edge for a read. The two guards kee
 acknowledge of an interrupted access from completing the next one (design review, row DR-06).
 
 The acknowledge times seen at the port are given in the interface specification, section Registers.
-The next access starts about three ``cfg_clk`` edges after ``reg_ack`` rises.
+The next access starts about three ``cfg_clk`` edges after ``reg_ack`` rises. At 833 ps the
+256-cycle tag clear takes 213 ns instead of 240 ns, so an invalidation takes no longer than at
+937 ps.
 
 Descriptor commit
 ~~~~~~~~~~~~~~~~~
@@ -921,7 +926,7 @@ Minimum lengths
 
 The minimum low times are 20 ns and four ``cfg_clk`` periods for ``tex_rst_n``, and 5 ns and one
 ``cfg_clk`` period for ``cfg_rst_n``, whichever is longer. At the specified clocks
-(T\ :sub:`tex` = 0.937 ns, T\ :sub:`cfg` = 5.0 ns) they are 20 ns and 5 ns. They follow from the
+(T\ :sub:`tex` = 0.833 ns, T\ :sub:`cfg` = 5.0 ns) they are 20 ns and 5 ns. They follow from the
 handshake between the clocks, because every register of a domain is cleared by its second edge in
 reset and no pipeline needs longer.
 
@@ -931,11 +936,16 @@ reach the ``cfg_clk`` side, which then freezes its held words and forwards nothi
 ``tex_clk`` side in recovery captures a pending request. That takes up to 3 T\ :sub:`cfg` with a
 late synchronizer. An acknowledge raised just before the reset, which the ``cfg_clk`` side can still
 take up to 3 T\ :sub:`cfg` later, must be taken before the access is served again and its read data
-reloaded. Both need 3 T\ :sub:`cfg`, 15 ns at the specified ``cfg_clk``, and four ``cfg_clk``
-periods, and no less than 20 ns (22 ``tex_clk`` periods), are specified for margin. With a slower
-``cfg_clk`` a fixed 20 ns is too short, because the late acknowledge takes up to three of its
-periods. The register-port model passes from 12 ``tex_clk`` cycles of reset and fails at 10 (design
-review, row DR-16), and the control unit testbench fails at 8 ns and passes at 12 ns.
+reloaded. Both need 3 T\ :sub:`cfg`, 15 ns at the specified ``cfg_clk``. The ``tex_clk`` terms
+cancel, because busy rises at most two periods after the pin falls and the recovering side acts at
+least two periods after it rises, so 15 ns is needed at 833 ps as at 937 ps. Four ``cfg_clk``
+periods, and no less than 20 ns, are specified for margin. With a slower ``cfg_clk`` a fixed 20 ns
+is too short, because the late acknowledge takes up to three of its periods. At 833 ps 20 ns is
+20 / 0.833 = 24.0 ``tex_clk`` periods, and 25 whole periods cover it. With 6 or 7 ``tex_clk`` edges
+in a ``cfg_clk`` period the register-port model fails at 12 ``tex_clk`` cycles of reset and passes
+from 13, which is 10.8 ns (design review, row DR-31). The control unit testbench fails at 8 ns and
+passes at 12 ns at 937 ps. At 833 ps (make grade-control-bench) it fails at 10 ns and passes from
+10.8 ns, as the model does.
 
 For ``cfg_rst_n``, the request level falls at the first ``cfg_clk`` edge in reset and stays low
 until the synchronizer releases, at least 2 T\ :sub:`cfg`, far more than the 3 T\ :sub:`tex` that
@@ -944,12 +954,19 @@ pin low. The register-port model passes with any ``cfg_rst_n`` of two edges.
 
 At power-on, both pins are held low together for 20 ns and four ``cfg_clk`` periods with both clocks
 running, which also covers the time for the handshake levels to reach each other's synchronizers.
-The reset_min run holds both resets at these lengths, alone and together, in traffic.
+
+Only the reset_min run holds exactly these lengths, timed in nanoseconds, for both resets alone and
+together, in traffic. Every other ``tex_rst_n`` pulse of the testbench is counted in ``tex_clk``
+cycles, 22 or more. The pin falls 50 ps after a falling edge and rises 50 ps after the 22nd rising
+edge, so the shortest pulse is 21.5 periods (22 whole periods would be 18.3 ns). That was 20.1 ns at
+937 ps and is 17.9 ns at 833 ps, below the 20 ns minimum. It is still above the 15 ns that the
+handshake needs and the 10.8 ns from which the register-port model passes (design review, row
+DR-32).
 
 Clocks, crossings, clock gates and scan
 ---------------------------------------
 
-``tex_clk`` (937 ps) clocks everything except the ``cfg_clk`` half of the register port, which has 77
+``tex_clk`` (833 ps) clocks everything except the ``cfg_clk`` half of the register port, which has 77
 flops on ``cfg_clk`` (5.0 ns, asynchronous). The ``tex_clk`` tree has its root at the middle of the
 south edge and its trunk on M5 and M6 only, to the middle of the die, and its insertion delay must
 not exceed 350 ps at SS. The tree is built of BUFx12 with a skew target of 30 ps. The SRAM clock
@@ -963,10 +980,12 @@ SRAM clock arrivals rest on typical-only views and are estimates.
 
 The crossing needs at least five rising ``tex_clk`` edges in every ``cfg_clk`` period, so that every
 level on the ``cfg_clk`` side lasts long enough for the ``tex_clk`` synchronizer to pass it. The
-specified clocks give 5.3. A faster ``cfg_clk`` or a slower ``tex_clk`` is not supported.
-``cfg_clk`` can be slower than 5.0 ns, uneven or paused, as long as every period holds at least five
-``tex_clk`` edges and both clocks run while a reset is low. The register-port model fails with three
-edges and passes with four to six (design review, row DR-16).
+specified clocks give 5.0 / 0.833 = 6.0. The two clocks come from separate sources, so with their
+tolerances a ``cfg_clk`` period holds 5, 6 or 7 edges. A ratio below 5.0, a sixth below the
+specified one, is not supported. ``cfg_clk`` can be slower than 5.0 ns, uneven or paused, as long as
+every period holds at least five ``tex_clk`` edges and both clocks run while a reset is low. The
+register-port model fails with three edges and passes with four to six (design review, row DR-16),
+and it passes with 5, 6 or 7 (design review, rows DR-31 and DR-34).
 
 Five groups of signals cross between the clocks, and no other signal does. Each level crosses
 through its own two-flop synchronizer, and each multi-bit word is held stable by the handshake and
@@ -996,14 +1015,15 @@ captured by a register whose clock gate is enabled by a synchronized level.
      - word, captured when the synchronized acknowledge is first high for a read
 
 The held words leave at the same ``cfg_clk`` edge as the request and are captured at least two
-``tex_clk`` edges after the first stage samples the request, so they have about 1.9 ns. The read word
-is loaded no later than the acknowledge and is captured at least two ``cfg_clk`` edges after the first
-stage samples it. Each crossing is bounded to one ``tex_clk`` period (937 ps, data path only) to keep
-the wires short and both margins large, and has no hold check. The held, captured and read-data words
-have no reset and their clock gates are not opened by a reset, so a reset in either domain never
-changes a word that the other side may be capturing (design review, row DR-07). The reset pins reach
-only the asynchronous clear of their own synchronizers, whose paths are bounded to one ``tex_clk``
-period as well.
+``tex_clk`` edges after the first stage samples the request, so they have at least two ``tex_clk``
+periods, 2 x 833 ps = 1.7 ns (design review, row DR-33). The read word is loaded no later than the
+acknowledge and is captured at least two ``cfg_clk`` edges after the first stage samples it. Each
+crossing is bounded to one ``tex_clk`` period (833 ps, data path only) to keep the wires short and
+both margins large, and has no hold check. The held, captured and read-data words have no reset and
+their clock gates are not opened by a reset, so a reset in either domain never changes a word that
+the other side may be capturing (design review, row DR-07). The reset pins reach only the
+asynchronous clear of their own synchronizers, whose paths are bounded to one ``tex_clk`` period as
+well.
 
 Each clock gate is an ICG cell behind the project's clock-gate wrapper, whose enable is ORed with
 the domain's reset and whose test enable is ``scan_en``. The front end has one gate per stage, the
@@ -1038,12 +1058,14 @@ the shift paths rests on the flow's hold repair and on the shift mode in sign-of
 Power
 -----
 
-The power estimate for the IR-drop analysis takes 2.0 mW for each of the eight data SRAMs and 1.2 mW
-for each of the four tag SRAMs at full rate, 20.8 mW for the macros, plus the logic's power from the
-activity of the testbench's workload run. The macro figures are estimates, because the SRAM views are
-typical only. In sign-off run 4 the workload's power at TT is 64.9 mW, of which the sign-off command
-puts 57.0 mW on the SRAMs (their typical views' own power together with the 20.8 mW above), so the
-drop figures below are on the high side.
+The power estimate for the IR-drop analysis takes 2.25 mW for each of the eight data SRAMs and
+1.35 mW for each of the four tag SRAMs at full rate, 23.4 mW for the macros, plus the logic's power
+from the activity of the testbench's workload run at 833 ps. These are the 1.067 GHz design's 2.0 and
+1.2 mW scaled with the clock. The macro figures are estimates, because the SRAM views are typical
+only. In grade run G2's sign-off the workload's power at TT is 73.3 mW, of which the sign-off
+command puts 63.9 mW on the SRAMs (their typical views' own power together with the 23.4 mW above),
+so the drop figures below are on the high side. The 1.067 GHz design read 64.9 mW in its sign-off
+run 4.
 
 The block's grid has the rails and straps below. The M7 straps are the block's supply pins, and M8
 and M9 are left to the cluster.
@@ -1089,8 +1111,9 @@ static drop must stay within 3% per rail. This 3% is the block's share of the dr
 straps down to the cells, so the cluster's own drop above M8 adds to it and must be budgeted by the
 cluster. The M8 straps are taken to lie with the first VDD strap 3.2 um and the first VSS strap
 9.6 um above the die's lower edge, which the cluster's grid must confirm. Fed at those 231 VDD and
-242 VSS points, the static drop in sign-off run 4 is 1.46% on VDD (10.2 mV) and 1.27% on VSS
-(8.87 mV).
+242 VSS points, the static drop of the grade in run G2's sign-off is 1.43% on VDD (10.0 mV) and
+1.42% on VSS (9.96 mV). The 1.067 GHz design read 1.46% on VDD (10.2 mV) and 1.27% on VSS
+(8.87 mV) in its sign-off run 4.
 
 Manufacturability rules
 -----------------------
@@ -1210,13 +1233,15 @@ Two Murphi models check the protocol of the register port and of the cache pipel
 smallest sizes at which requests collide. Both step their clocks edge by edge, and each register of
 the protocol is a variable of the model. Each checks ownership, data, order and deadlock (from every
 reachable state, all transfers or requests can still complete). ``make model`` builds and runs both,
-outside CI, with a limit of five minutes each. The figures below come from one run of it on two
-threads, and both models reported no error.
+outside CI, with a limit of five minutes each. The figures below come from runs on two threads, and
+both models reported no error. The register-port row is the model with its 833 ps constants (5 to 7
+edges a period, a ``tex_rst_n`` of 18 cycles), built and run with the commands of ``make model``. The cache pipeline row is a run of ``make model``
+itself, and that model has no clock ratio.
 
 =================  ===========  ==========  ========  ======
 Model              States       Rules       Time      Result
 =================  ===========  ==========  ========  ======
-Register port      5,972,202    26,623,856  151 s     pass
+Register port      7,284,294    33,798,158  183 s     pass
 Cache pipeline     1,500,686    16,744,349  161 s     pass
 =================  ===========  ==========  ========  ======
 
@@ -1224,21 +1249,44 @@ Register-port model
 ~~~~~~~~~~~~~~~~~~~
 
 The model holds the ``cfg_clk`` side, the ``tex_clk`` side and a master that runs the four-phase
-handshake, with 5 or 6 ``tex_clk`` edges between two ``cfg_clk`` edges. Each synchronizer is two
+handshake, with 5, 6 or 7 ``tex_clk`` edges between two ``cfg_clk`` edges. Each synchronizer is two
 flops without reset whose first stage can take the old value at the first edge after its input
 changed. The held, captured and read-data words and the staging register have no reset, as in the
 RTL. The master issues three transfers, each a DESC_BASE write, a DESC_FORMAT write, an invalidation
 or a read. A commit waits for the front end and an invalidation for the cache, both for any number
 of edges. Each reset is asserted twice, between any two edges of its clock, and ``tex_rst_n`` is
-held for 16 cycles or more. The model fails on a wrong handshake at the port, a transfer
-acknowledged twice or without effect, a staged base, descriptor or read word that does not match
-the transfer, a transfer executed twice or out of order, held words captured while they may change,
-read data changing while it is captured, and deadlock. The content checks of a transfer that a
-``tex_rst_n`` overlaps are skipped, because the reset may clear what it wrote.
+held for 18 cycles or more, the 15 ns of section Resets at 833 ps. The model fails on a wrong
+handshake at the port, a transfer acknowledged twice or without effect, a staged base, descriptor or
+read word that does not match the transfer, a transfer executed twice or out of order, held words
+captured while they may change, read data changing while it is captured, and deadlock. The content
+checks of a transfer that a ``tex_rst_n`` overlaps are skipped, because the reset may clear what it
+wrote.
 
 The model leaves out the register decode beyond the four kinds of access, the descriptor fields,
 scan, and the cache, whose drain and tag clear take a free number of edges. Its synchronizers
-resolve late by at most one edge, and it covers only clock ratios of 5 or 6 edges in the runs above.
+resolve late by at most one edge, and it covers only the clock ratios of the runs below.
+
+Copies of the model with other constants, built and run with the same commands, give the reset
+lengths below. The reset is counted in ``tex_clk`` cycles, two edges fewer than the model's
+``TEX_RESET_EDGES``. Five or six edges a period is the ratio at 937 ps, and six or seven at 833 ps.
+Every failing copy stopped at the same error (read data changes as the ``cfg_clk`` side captures it),
+so its state count is only where the search ended.
+
+================  ===========  ==========  ==========  ======  ======
+Edges a period    Reset        States      Rules       Time    Result
+================  ===========  ==========  ==========  ======  ======
+5 or 6            10 cycles    66,085      284,301     0.5 s   fail
+5 or 6            11 cycles    6,201,696   27,907,953  133 s   pass
+5 or 6            16 cycles    5,972,202   26,623,856  123 s   pass
+6                 10 cycles    53,137      227,064     0.5 s   fail
+6                 11 cycles    5,955,789   25,469,781  145 s   pass
+7                 12 cycles    58,780      249,786     0.4 s   fail
+7                 13 cycles    7,173,789   30,799,349  173 s   pass
+6 or 7            12 cycles    71,728      313,011     0.6 s   fail
+6 or 7            13 cycles    7,234,266   32,484,367  168 s   pass
+6 or 7            18 cycles    6,979,268   31,060,530  160 s   pass
+5, 6 or 7         18 cycles    7,284,294   33,798,158  183 s   pass
+================  ===========  ==========  ==========  ======  ======
 
 The model found two faults and two conditions, each now in the design (design review, rows DR-14 to
 DR-16):
@@ -1248,10 +1296,13 @@ DR-16):
 * With that fix alone, the held words could change while the recovering ``tex_clk`` side captured
   them, after a ``cfg_rst_n`` that followed the ``tex_rst_n``. The held-word gate now waits for the
   synchronized busy and acknowledge to be low.
-* Short ``tex_rst_n`` pulses broke both rules. The model fails at 10 ``tex_clk`` cycles of reset and
-  passes from 12, and the 20 ns of section Resets covers this.
-* The model fails with 3 ``tex_clk`` edges in a ``cfg_clk`` period and passes with 4 to 6. Section
-  Clocks, crossings, clock gates and scan asks for five.
+* Short ``tex_rst_n`` pulses broke both rules. With 5 or 6 edges in a ``cfg_clk`` period the model
+  fails at 10 ``tex_clk`` cycles of reset and passes from 11 (10.3 ns at 937 ps). With 6 or 7 edges
+  it fails at 12 and passes from 13 (10.8 ns at 833 ps), because a period of seven edges leaves a
+  late acknowledge from before the reset more ``tex_clk`` cycles to be taken in. The 20 ns of section
+  Resets covers both.
+* The model fails with 3 ``tex_clk`` edges in a ``cfg_clk`` period and passes with 4 to 6, and with
+  5, 6 or 7. Section Clocks, crossings, clock gates and scan asks for five.
 
 It also confirmed the design review's rows DR-06 and DR-07. The busy guard on forwarding alone
 closes DR-06, and the model passes without the stayed-high guard, which is kept as a second guard.
@@ -1322,13 +1373,14 @@ the fill source is reset with ``tex_rst_n``, and a missing block is matched by i
 never by its bank (design review, row DR-17).
 
 ``make model-mutants`` removes one rule at a time from a copy of a model and requires that model to
-fail. Each of the seven mutants below failed.
+fail. Each of the seven mutants below failed. With the 833 ps constants the four register-port
+mutants were run again and failed with the same errors.
 
 ==========================================  ===============  ===================================================
 Rule removed                                Model            Failure
 ==========================================  ===============  ===================================================
 Recovery serves a request still high        register port    read acknowledged before any read was executed
-``tex_rst_n`` of 16 cycles (cut to 10)      register port    read data changes as it is captured
+``tex_rst_n`` of 18 cycles (cut to 10)      register port    read data changes as it is captured
 Busy guard on forwarding                    register port    words captured that no transfer presented
 No reset on the read data                   register port    read data changes as it is captured
 Tag clear after reset                       cache pipeline   hit returned the data of another block
@@ -1521,24 +1573,44 @@ buffer, the parked queue and the fill list follow from the credit loop and ``PAR
 and the descriptor table and the projection pipeline from the specified fields and stages. Synthesis
 gives 49,149 cells, and the clock tree, timing repair, hold repair and port buffers add 7,811.
 
-Each port budget counts from the mean clock arrival at the port registers, so the logic between a pin
+Each port budget counts from the mean clock arrival at the registers, so the logic between a pin
 and its register gets the period less the uncertainty (28 ps) and the budget. The skew of the port
 registers against the mean arrival comes out of what is left.
 
 =============  ==========  =========  ===============================================================
 Interface      Budget      Left       Logic in the unit
 =============  ==========  =========  ===============================================================
-Request        375 ps      534 ps     Input to the skid buffer's bypass, descriptor index,
+Request        375 ps      430 ps     Input to the skid buffer's bypass, descriptor index,
                                       16-to-1 descriptor read (about 310 ps) and the cycle-1
                                       register, and the ready register to pin
-Result         470 ps      439 ps     Result register to pin, and ``res_ready`` to the output
+Result         470 ps      335 ps     Result register to pin, and ``res_ready`` to the output
                                       register's load and the credit counter
-Fill address   470 ps      439 ps     Fill address register to pin, and ``fill_addr_ready`` to the
-                                      address register's load
-Fill data      515 ps      394 ps     Pin to the fill data register, and its ready register to pin
+Fill address   470 ps out  335 ps     Fill address register to pin
+               515 ps in   290 ps     ``fill_addr_ready`` to the address register's load
+Fill data      515 ps      290 ps     Pin to the fill data register, and its ready register to pin
 Register port  2.0 ns      2,972 ps   Pin to the held words and the forward logic on ``cfg_clk``
 =============  ==========  =========  ===============================================================
 
+The figures are those of the 1.2 GHz grade (833 ps). The 1.067 GHz design left 104 ps more on every
+``tex_clk`` interface and held ``fill_addr_ready`` to 470 ps. ``fill_addr_ready`` comes from the L1
+over the same wire as the fill data, so it has the fill data's budget. The mean arrival is taken
+over every register of the clock, with macros and clock gates left out.
+
+Each ``tex_clk`` input also enables the clock gate of the register behind it, and that gate is the
+tighter endpoint. Its clock arrives ahead of the mean by the levels of tree below it, and its setup
+time is larger than a flop's, so the logic from the pin to the gate has the period less the
+uncertainty, the budget, that lead and that setup. The table gives them in grade run G2 at SS, with
+the flow's extraction (run record of the grade).
+
+=============  ===========================  =======  ========  ========  ==========  ======
+Interface      Gate                         Budget   Lead      Setup     Left        Slack
+=============  ===========================  =======  ========  ========  ==========  ======
+Request        front end, stage 1           375 ps   161.2 ps  74.8 ps   193.9 ps    +46.1
+Result         result buffer, entry         470 ps   133.7 ps  63.4 ps   137.9 ps    +17.8
+Fill address   fill address register        515 ps   111.0 ps  68.1 ps   110.9 ps    +30.1
+Fill data      fill data register           515 ps   136.0 ps  66.0 ps   88.0 ps     +27.4
+=============  ===========================  =======  ========  ========  ==========  ======
+
 The valid and ready outputs of the four ``tex_clk`` interfaces also pass one AND gate with the
 synchronized reset on their way to the pin.
 
@@ -1566,3 +1638,135 @@ frozen RTL (the run records, Sign-off, third run) reads +34.7 ps of setup at SS,
 FF, 304.6 ps of tex_clk insertion and 8.8% SLVT cells, and passed every check. With the chains
 stitched along the clock tree, the fourth run reads +26.8 ps of setup at SS, +6.5 ps of hold at FF,
 303.2 ps of insertion and 10.1% SLVT cells, and passed every check.
+
+1.2 GHz grade
+-------------
+
+The grade serves the GPU whose cluster is locked to 7.2 Gb/s HBM3, so ``tex_clk`` is one sixth of
+the pin rate, 1.2 GHz or 833 ps at SS. It is release 1.4 built again from its RTL at that clock.
+The RTL, the pipeline and its latencies, what is seen at every port in every cycle, the pins and
+their order, the outline, floorplan, power grid and the three rules are those of release 1.4 and
+the 1.067 GHz design. What changes is the constraints, the clock ratio and the figures that rest on
+it (sections Resets and Clocks, crossings, clock gates and scan), the port budgets (section Sizes
+and margins), the SRAM power (section Power) and the layout itself. Its pins are placed where
+release 1.0's final layout has them, and the sign-off configuration holds the ports, pin shapes,
+pin order and outline to that layout.
+
+Constraints
+~~~~~~~~~~~
+
+The grade's constraint files follow the 1.067 GHz design's line for line, with the period and the
+figures derived from it changed.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 26 24 18 32
+
+   * - Constraint
+     - Functional mode
+     - Scan shift
+     - Reason
+   * - ``tex_clk`` period
+     - 833 ps
+     - 10 ns
+     - One sixth of the pin rate. Shift runs at 100 MHz.
+   * - ``cfg_clk`` period
+     - 5.0 ns
+     - 10 ns
+     - Unchanged register port
+   * - Uncertainty
+     - 28 ps setup, 10 ps hold
+     - same
+     - Specification's figures
+   * - Derate
+     - 5% early and late on cells and wires, 10% on the SRAMs
+     - same
+     - The SRAM views are typical only
+   * - Request, result, fill address out
+     - 375, 470, 470 ps from the mean clock arrival
+     - 2.0 ns
+     - Neighbors' registers at their edges
+   * - ``fill_addr_ready``, fill data
+     - 515 ps
+     - 2.0 ns
+     - Both cross the cluster on the L1's fill wire
+   * - Register port
+     - 2.0 ns on ``cfg_clk``
+     - 2.0 ns
+     - Unchanged
+   * - Scan ports
+     - 166.6 ps on ``tex_clk``, 1.0 ns on ``cfg_clk``, a fifth of each period
+     - 2.0 ns
+     - Scan ports are timed in shift, and the functional figure only keeps them constrained
+   * - ``scan_en``
+     - held at 0
+     - held at 1
+     - Each mode times its own paths
+   * - Reset pins
+     - at most 833 ps, no hold check
+     - same
+     - Asserted asynchronously, released through each domain's synchronizer
+   * - Between the clocks
+     - at most 833 ps each way, no hold check
+     - same
+     - Levels pass two-flop synchronizers, and words are held by the handshake (section Clocks,
+       crossings, clock gates and scan)
+
+Timing
+~~~~~~
+
+At 937 ps the 1.067 GHz design's worst setup path had +26.8 ps, so 104 ps less would leave it near
+-77 ps with no change. The grade was first timed at placement, with ideal clocks, scan flops, clock
+gates, the derate and the uncertainty, before the clock tree and its repair (grade run G2, run
+record of the grade). 73 endpoints failed, with a total of -1,231 ps: 62 in the corner average
+(worst -40.8 ps, from the channel sums to the UNORM average), 9 in the reciprocal (worst -31.1 ps),
+and the counter behind ``res_ready`` and a fill port register behind ``fill_data_valid`` (-48.5 and
+-28.3 ps). Timing repair after the tree and at global route met all of them, with cells of lower
+threshold voltage and larger drive on those paths, and the routed layout meets the clock with
++18.3 ps at SS in the sign-off command's timing. No logic therefore moved between registers, and
+the pipeline table holds as it is. The paths from the ``tex_clk`` inputs into clock gates, which
+ideal clocks do not show, are derived in section Sizes and margins.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 46 27 27
+
+   * - Figure
+     - Release 1.4, 937 ps
+     - Grade, 833 ps
+   * - Worst setup at SS, functional / scan shift
+     - +26.8 / +734.0 ps
+     - +18.3 / +610.0 ps
+   * - Worst hold at FF
+     - +6.6 ps
+     - +9.0 ps
+   * - ``tex_clk`` insertion delay at SS (latest sink)
+     - 303.1 ps
+     - 296.9 ps
+   * - Port-register skew against the mean arrival
+     - 15.2 ps
+     - 13.1 ps
+   * - SLVT share
+     - 6.0%
+     - 16.0%
+   * - Standard cells, cell area
+     - 56,958, 9,028.0 um2
+     - 59,489, 9,240.6 um2
+   * - Workload power at TT (SRAMs an estimate)
+     - 64.8 mW
+     - 73.3 mW
+   * - Static IR drop, worst rail
+     - 1.28%
+     - 1.43%
+
+The grade's figures come from the sign-off command and the project's checks on grade run G2, and
+release 1.4's from sign-off run 9. Both counts include the spare cells.
+
+Spare cells
+~~~~~~~~~~~
+
+The grade gets spare cells by the stages of release 1.3, with the same groups and rules. The spacing
+is derived again from the grade's own layout: spares keep 4 um from the cells whose setup slack at
+SS is under 33 ps, which is 15 ps above the grade's worst of 18.1 ps by the stage's extraction, and
+out of the busiest tenth of the routing tiles, those above a track use of 0.22 on M2 to M7. This
+gives 83 groups and 996 cells with the ties, and the worst setup slack moved from +18.1 to +18.9 ps.
diff --git a/model/regport.m b/model/regport.m
index 5c9a0f7..6c9f865 100644
--- a/model/regport.m
+++ b/model/regport.m
@@ -3,12 +3,13 @@
 const
   TRANSFERS: 3;
 
-  -- tex_clk edges in one cfg_clk period (937 ps against 5.0 ns)
+  -- tex_clk edges in one cfg_clk period (833 ps against 5.0 ns, a ratio of 6.0, so 5 to 7 with
+  -- the two clocks' own tolerances)
   TEX_EDGES_MIN: 5;
-  TEX_EDGES_MAX: 6;
+  TEX_EDGES_MAX: 7;
 
   -- Edges at which the synchronized reset is high: the assertion plus the two-edge release.
-  TEX_RESET_EDGES: 18;
+  TEX_RESET_EDGES: 20;
   CFG_RESET_EDGES: 2;
   TEX_RESETS: 2;
   CFG_RESETS: 2;
