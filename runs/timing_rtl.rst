RTL timing at placement
=======================

Cause
-----

At placement R4 the corner average missed by 99.5 ps and the front end by 55 to 66 ps. The worst
path ran 35 cells from the cache's cycle-16 register through the select of the corner operands on
``tx_synth`` (fanout 96), the first FP32 addition and its rounding, into ``partial_q``::

    u_cache.u_texel_output.tx_synth[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)     45.70
    ...
    u_output_path.u_corner_average.partial_q[29]$_DFF_P_/D                1006.28
    data required time                                                     884.22
    slack (VIOLATED)                                                      -122.05

(run T0, on the RTL at depth 4). Because synthesis missed the clock by 227 ps there, it relaxed the
clock for the whole netlist, and most of the front end's miss was that relaxation. With the corner
average cut from timing for measurement, the old front end met the clock at synthesis and reached
+28.8 ps at placement.

Fixes
-----

Both units keep every result bit of the reference model and their stage counts (11 for the front
end, 4 for the output datapath).

Corner average:

- The cache's cycle-16 register also holds the three corner operands in gather order
  (``tx_operand``), loaded only for corner records, so cycle 17 starts from registers.
- The first sum leaves cycle 17 unrounded with its round-up bit. Cycle 18 rounds it while it
  compares exponents.
- The second sum leaves cycle 18 with its exponent as a base and a drop, subtracted in cycle 19.
- The UNORM division by three uses a 10-bit product.

Front end:

- Cycle 3 looks up a step constant, so cycle 4 multiplies 16 by 20 bits instead of 24 by 20.
- Cycles 5 to 7 select precomputed multiples for each 3-bit digit of the other operand.
- Cycle 8 sums three slice products, and cycle 9 takes the grid position with one one-hot shift.
- Cycle 10 registers the base and a decoded face size for each texel, so cycle 11 starts the 36-bit
  add from registers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Endpoints (placement, SS)
     - Before (ps)
     - After (ps)
   * - Corner average, first sum (cycle 17)
     - -122.1
     - +13.6
   * - Corner average, second sum (cycle 18)
     - -120.7
     - +17.3
   * - Corner average, product (cycle 19)
     - -110.3
     - +11.9
   * - Output stage, cycle 19
     - -84.8
     - +106.5
   * - Front end, worst
     - -113.3
     - +35.1
   * - Whole design
     - -122.1
     - met

The before column is T0 and the front end's base run; the after column is T13 (output datapath)
and n_v10 (front end), each on the other unit's fixed RTL. The front end grew by 582 registers.

What still varies
-----------------

With the clock in reach, the worst endpoint of unchanged RTL moves by 10 to 30 ps from run to run,
depending on which path synthesis left closest. The synthesis aim of 94% of the period
(record Synthesis 1, section Synthesis margin) was set for that reason. Mutants, netlist equivalence and gate-level runs of
the new forms were left to the sign-off run and CI.
