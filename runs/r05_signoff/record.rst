=====================================================================
r05: tach out of the channel shares, routed-wire ECOs, own metal fill
=====================================================================

The flow was rebuilt from synthesis on the scripts of commit 8cb298b
(``make views``, 7 threads through global routing, 8 from detailed routing
on), and the whole sign-off ran with ``--record`` on commit 4f5d1d0's
configuration.

Placement region tried and dropped
==================================

A first placement held the FFT and the F-side wrappers in a region over
channel F (19,523 cells, 303,598 um2 in 611,061 um2). Global routing did not
remove its overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 31/50

It was stopped after 33 extra iterations (40 minutes). The same placement
without the region (``CHANNEL_F_REGION`` empty) routed in 7 extra
iterations with no overflow, 5.56 m of wire, Metal2 36%, Metal3 32%,
Metal4 14% and Metal5 15% of the derated resources.

Flow figures
============

::

    stage                               WNS slow   TNS slow   hold slow   hold fast
    repair after the tree                 +0.314      0.000      +0.028      +0.032
    global route                          -1.103    -41.372      -0.339      -0.284
    global route, repaired                -0.082     -0.375      -0.106      -0.092
    routed, extracted                     -1.422   -100.861      -0.115      -0.050
    after the ECO on extracted wires      -0.562     -7.310      +0.018      +0.030
    final                                 -0.562     -7.670      +0.008      +0.041

Shift-mode hold on the routed wires was -0.083 ns at fast before the new
shift ECO stage (5_5_shift_eco) and +0.041 ns at fast in the sign-off.

Before the ECO, the worst paths were in the angle clocks of shafts 3 to 5
(170 of 221 failing endpoints) and the FFT butterfly (49): sg13g2_buf_1
placement buffers drove 171 to 224 fF of routed wire with slews of 1.1 to
1.4 ns. The ECO left 35 endpoints, worst in the butterfly.

Sign-off
========

Passed: lock, design, size, placement, bench, structure, antenna,
parasitics, grid, corners, coverage, equiv, macros, crossings, exceptions,
sdc, constrained, gatesim, mutants, routing, power, ir, rtl, lvs, goals
(25). The verdict was SIGNOFF FAIL::

    setup/func/slow_1p08V_125C: -0.56239 ns, u_core/u_fft/u_butterfly/diff_im_0[3]$_DFF_PN0_/Q
        to u_core/u_fft/u_butterfly/ir_low_1[22]$_DFF_PN0_/D; 35 of 18916 endpoints miss, by 7.67 ns in all
    clocks slew/func/typ_1p20V_25C: 247.25 ps (at most 150), u_core/u_resampler/g_lane[1].u_lane/result[4]$_DFFE_PN0P_/CLK
    rule/M1Fil.c: 211240 of '5.18. M1Fil.c : Min. Metal1:filler space to Metal1 is 0.42 um'
    rule/M2Fil.c: 234635, M3Fil.c: 197612, M4Fil.c: 170505, M5Fil.c: 109588
    rule/metal1_filler_Offgrid: 4744, metal3: 908, metal4: 1072, metal5: 908
    pending/hold/*, pending/rule/M2Fil.h, M3Fil.h, M4Fil.h, TV2.*: nothing fails under the row

Against r04: setup improved from -1.218 to -0.562 ns (TNS -14.0 to -7.67),
shift-mode hold is met (was -0.064 ns), TopVia2 and the Metal2 to Metal4
local density rules are clean, and slew misses fell from 35 to 9 pins. The
new fill of our own broke the fill-to-metal spacing and the 5 nm grid, which
the density measurement made before the run did not show, because only
densities were measured and the DRC deck was not run on that test GDS. The
pending list now holds these rules and drops the rows that had nothing
left under them; the run was not repeated after that change.

Project's own checks on the final database
==========================================

::

    make check-floorplan CHECK_DB=build/vmu_chip/6_final.odb   43 ok, 1 FAIL (utilization 63.2%)
    make scan-sim                                              12 passed, 0 failed (6 x 1,421 flops)
    make reset-sim                                             12 passed, 0 failed
    make check-pad-em                                          stops: VSS pads 0.00 mA in the IR run

The floorplan check first stopped on the routed database (odb::getWireShapes
is not in this OpenROAD) and then found no chains through the hold delay
cells; both were fixed in the script, and its wiring items were seen to fail
on a copy of the database with a Metal2 segment in the keep-out and a
TopMetal1 segment on core_scan_en.

Power 88.9 mW on the workload, IR drop 0.65% (7.81 mV), 931,212 DRC markers,
all of them fill rules.

Layout: `layout.png <layout.png>`_.
