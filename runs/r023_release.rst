R023 Release 1.2
================

Release 1.2 is the design of commit 15857b6: the base layout, the two
full-layer ECO revisions, ECO (a) as a metal-only change of the base masks,
and the 1.25 GHz speed grade of the base. `make signoff` on a clean checkout
of that commit, with an empty build folder, rebuilt all five to GDS, signed
them off side by side and ran the project's own checks, the equivalence
proofs, and the views of all five with their comparison against flat
timing: 15 steps passed, 0 failed, in 66 minutes.

.. code-block:: text

   === layout: PASS in 5.8 min
   === eco-layout: PASS in 3.4 min
   === signoff: PASS in 45.5 min
   SIGNOFF PASS astern_cms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS astern_cms_s1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === scan-chains: PASS in 0.3 min
   === scan-shift: PASS in 0.0 min
   === sim-xcheck: PASS in 0.0 min
   === floorplan: PASS in 0.1 min
   === slvt: PASS in 0.2 min
   === clock: PASS in 0.3 min
   === views: PASS in 1.4 min
   === eco-own-checks: PASS in 1.3 min
   === eco-equiv: PASS in 3.4 min
   === s1250-own-checks: PASS in 1.1 min
   === s1250-views: PASS in 1.3 min
   === eco-views: PASS in 3.0 min
   15 passed, 0 failed

The record check was not applicable because this run wrote the rows of
runs/signoff.csv (`--record`), the first for the speed grade; the rows of the
four release 1.1 configurations came out unchanged. The lock check passed in
all five runs. The release bars were then run on each configuration in the
same checkout, with nothing pending:

.. code-block:: text

   signoff run signoff/astern_cms.toml -j 3 --release --out build/release/astern_cms
   SIGNOFF PASS astern_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a.toml -j 3 --release --out build/release/astern_cms_eco_a
   SIGNOFF PASS astern_cms_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_b.toml -j 3 --release --out build/release/astern_cms_eco_b
   SIGNOFF PASS astern_cms_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_eco_a_metal.toml -j 3 --release --out build/release/astern_cms_eco_a_metal
   SIGNOFF PASS astern_cms_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/astern_cms_s1250.toml -j 3 --release --out build/release/astern_cms_s1250
   SIGNOFF PASS astern_cms_s1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO (a)
     - ECO (b)
     - ECO (a), metal-only
     - Speed grade (800 ps)
   * - Setup slack at SS, TT, FF
     - +52.8, +295.9, +346.5 ps
     - +52.8, +295.9, +346.9 ps
     - +52.8, +295.9, +346.4 ps
     - +52.8, +295.9, +346.5 ps
     - +35.7, +197.1, +246.7 ps
   * - Hold slack at FF, TT, SS
     - +9.8, +16.1, +25.0 ps
     - +9.6, +16.1, +25.0 ps
     - +9.8, +16.1, +25.0 ps
     - +9.8, +16.1, +25.0 ps
     - +9.3, +22.1, +30.3 ps
   * - Shift mode: setup at SS, hold at FF
     - +739.6, +9.8 ps
     - +739.6, +9.6 ps
     - +739.6, +9.8 ps
     - +739.6, +9.8 ps
     - +631.1, +9.3 ps
   * - Power on the bench workload (TT); leakage
     - 95.5 mW; 3.14 mW
     - 95.2 mW; 3.14 mW
     - 95.5 mW; 3.14 mW
     - 95.2 mW; 3.14 mW
     - 105.8 mW; 3.14 mW
   * - Static IR drop, worst rail
     - 1.73% (12.1 mV)
     - 1.72% (12.0 mV)
     - 1.73% (12.1 mV)
     - 1.72% (12.0 mV)
     - 1.97% (13.8 mV)
   * - Placed cells; standard-cell area
     - 36,412; 6,398.5 um2
     - 36,416; 6,399.1 um2
     - 36,442; 6,402.5 um2
     - 36,412; 6,398.5 um2
     - 37,083; 6,437.3 um2
   * - Wire length
     - 487,392 um
     - 487,663 um
     - 488,212 um
     - 487,554 um
     - 485,786 um
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 5, 1, 0, 0; 24
     - 36, 6, 0, 0; 90
     - 0, 0, 0, 0; 17
     - a layout of its own; ports, pins, pin order and outline frozen
   * - Mutants caught, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Lines, branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Results per 1000 cycles, latency
     - 1000, 9
     - 1000, 9
     - 1000, 9
     - 1000, 9
     - 1000, 9 (bench at 796 ps)
   * - Views against flat timing, largest difference
     - 0.82 ps
     - 0.82 ps
     - 0.81 ps
     - 1.20 ps
     - 0.86 ps

The base and revision figures of sign-off equal those of release 1.1 (R018),
and the speed grade's equal those of the run that first made its layout
(R022): the flow rebuilt the base database and the grade's byte for byte (DEF
checksums 4d783b59 and 4245f96c), and the speed grade's picture
(doc/images/astern_cms_s1250_routed.png) came out byte-equal too.

Worst paths of the speed grade
------------------------------

Setup at SS, functional mode: a window sum of row 3, from the loop's
`result_q` through a carry chain of majority gates, mostly SLVT, into
`sum_q`. The capture flop sits behind the sum's clock gate.

.. code-block:: text

   Startpoint: g_row[3].u_row.result_q[30]$_DFF_P_ (core_clk)
   Endpoint: g_row[3].u_row.sum_q[15]$_DFF_P_ (core_clk)
                              0.3084 ^ g_row[3].u_row.result_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0891    0.3975 ^ g_row[3].u_row.result_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.0566    0.4540 v rebuffer2163/Y (INVx2_ASAP7_75t_R)
     0.0689    0.5230 v _33813_/Y (AO32x1_ASAP7_75t_R)
     ...      (20 gates in all, 13 of them SLVT)
     0.0234    1.0002 ^ _33962_/Y (XOR2x1_ASAP7_75t_L)
                                        1.0002   data arrival time
     ... clkbuf_leaf_49_core_clk, u_sum_gate.u_icg/GCLK, clkbuf_0__10638_
               1.0491 ^ g_row[3].u_row.sum_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0250    1.0241   clock uncertainty
                              0.0368    1.0609   clock reconvergence pessimism
                             -0.0250    1.0359   library setup time
                                        0.0357   slack (MET)

The next is the loop of row 2, `match_q[3]` to `result_q[43]`, at +37.8 ps.

Hold at FF, functional mode: the write data of a macro, from a flop on an
early leaf of the register tree to the macro's write clock, which leads the
flops by design (DR-1), against the macro's hold time of 50 ps.

.. code-block:: text

   Startpoint: g_row[1].u_row.result_q[52]$_DFF_P_ (core_clk)
   Endpoint: g_row[1].u_row.g_bank[0].u_bank.u_macro (core_clk)
                              0.1647 ^ g_row[1].u_row.result_q[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0406    0.2053 ^ g_row[1].u_row.result_q[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.0192    0.2245 v _32243_/Y (INVx4_ASAP7_75t_R)
     0.0051    0.2296 v g_row[1].u_row.g_bank[0].u_bank.u_macro/wdata_in[52] (fakeregfile_128x64)
                                        0.2296   data arrival time
     ... clkbuf_macro_row1, u_write_gate.u_icg/GCLK
               0.1651 ^ g_row[1].u_row.g_bank[0].u_bank.u_macro/wclk (fakeregfile_128x64)
                              0.0080    0.1731   clock uncertainty
                             -0.0028    0.1703   clock reconvergence pessimism
                              0.0500    0.2203   library hold time
                                        0.0093   slack (MET)

The excerpts are cut from build/signoff/astern_cms_s1250/timing/func/SS/setup.rpt
and .../FF/hold.rpt of this run. The worst hold at SS is +30.3 ps, and the
worst setup at FF +246.7 ps.

Control mutant of the speed grade
---------------------------------

One control mutant survives in the speed grade's draw and is caught in the
base's: number 97, the reset term of the minimum unit's threshold clock gate
held off (rtl/cms_min.sv, line 70), so that the unit's copy of THRESHOLD keeps
its value through a reset. At 888 ps only the random run with seed 2 catches
it: after its reset before packet 1500, three results carry a heavy flag that
the stale threshold sets. At 796 ps the same run, with the same seed, draws
its resets and packets against another ratio of the two clocks (a core reset
before packet 1500), and no result meets a threshold between the two values.
No other run of the locked bench meets a result after a reset whose flag the
kept threshold changes. The bench is locked and stays as it is; the survivor is a
weakness of the grade's verification, listed in the README. Sign-off's
mutant check passed with 19 of 20 control mutants.

What was not run or rests on estimates
--------------------------------------

As the release runs' notes say: antennas (the kit has no antenna rules), LVS
by tracing the GDS's metal and vias to the cells' pins (ASAP7 has no LVS
deck), the SRAMs as black boxes with their LEF pins, DRC on 59 of the 294
windows that the command draws, markers of 13 rules that stock blocks break
too, power from a run without cell delays, and one set of RC rules for all
corners. Every path through a macro, power and IR drop rest on the macro's
typical-only Liberty view and are estimates. The speed grade's bench runs at
796 ps (specification, Speed grade).
