Placement: the lane's inner-product sum
=======================================

Run 2 placed the RTL after the fixes for unknown values and synchronous SRAM
control resets. Setup at the slow corner fell to WNS -0.317 ns, TNS
-0.540 ns, within the 5% of the period allowed at placement but a path to
fix in the RTL while that is cheap. The worst paths all ended in lane 1's
inner-product unit::

    Startpoint: g_lane[1].u_lane.u_inner.product_b_high[1]$_DFF_P_
    Endpoint: g_lane[1].u_lane.u_inner.complex_value[36]$_DFF_P_
       1.05    1.05 ^ g_lane[1].u_lane.u_inner.product_b_high[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       ...     34 cells, all adder logic
       0.17    6.89 v _144365_/Y (sg13g2_xnor2_1)
      -0.37    6.57   library setup time
              -0.32   slack (VIOLATED)

The complex combine added the two halves of each product in two carry
chains and then chose between their sum and their difference with a
multiplexer, which doubled the load on the product registers (1.05 ns
clock-to-output) and put three carry chains in series.

Fix (commit fb75ab6): the difference is formed by inverting both halves of
the ii product and adding 2, so the four halves and the constant meet in one
carry-save sum with a single carry chain. The numbers are unchanged, and the
bench stays bit-exact.

================ ========== ==========
figure           run 2      run 3
================ ========== ==========
WNS (slow)       -0.317 ns  +0.297 ns
TNS (slow)       -0.540 ns  0
hold (fast)      -0.301 ns  -0.360 ns
overflow         0.0995     0.0998
cells            87,107     86,934
================ ========== ==========

After the fix the worst path at the slow corner runs from lane 0's bank to
its read register (SRAM clock-to-output), with +0.30 ns, and the next from
the reference buffer to the register file's ring read register. Hold is
repaired after the clock tree, which is not part of these runs.
