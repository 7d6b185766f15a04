Runs
====

One row for each run of the flow that decided something. Setup slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, hold at
the fast corner, both with ideal clocks before the clock tree. Overflow is
the global placer's final overflow. Area is the standard-cell area of the
scan-inserted netlist, which sizes the core. The record of each run gives
the paths, the diagnosis and the fix.

=== ======== ================= ========= ======== ======== ======== ========= ===== =============== =========================
run commit   stage reached     cells     WNS ns   TNS ns   hold ns  overflow  DRC   cell area um2   record
=== ======== ================= ========= ======== ======== ======== ========= ===== =============== =========================
1   (04:00)  placement         87,340    +0.101   0        -0.376   0.0999    n/a   1,461,445       first_synthesis.rst
2   e0393c2  placement         87,107    -0.317   -0.540   -0.301   0.0995    n/a   1,459,910       placement_inner_sum.rst
3   fb75ab6  placement         86,934    +0.297   0        -0.360   0.0998    n/a   1,458,146       placement_inner_sum.rst
=== ======== ================= ========= ======== ======== ======== ========= ===== =============== =========================

Run 1 was made on the RTL as it stood before its first commit, so its
commit column gives the time instead.
