====
Runs
====

Each row is one run of the flow on the committed RTL, newest last. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and 260 ps setup uncertainty;
hold is at the fast corner unless stated. Area is the standard-cell area
without the macros and pads.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 10 10 10 10 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01_trial_place
     - b0cae95
     - detailed placement, ideal clocks
     - +0.266
     - 0.000
     - not run (no tree)
     - 0 (scratch global route)
     - not run
     - 883,463 (synthesis), 56.1% of the free core after placement
   * - r02_first_pass
     - ecf6bfa
     - routed, antenna repaired, no GDS
     - -1.578
     - -82.3
     - -0.095 (slow), -0.047 (fast)
     - 0
     - 0 router markers; decks not run
     - 1,153,374, 62.3% of the free core
   * - r03_full_signoff
     - 5923a7b
     - routed, ECO, filled GDS with seal ring, whole sign-off
     - -1.330
     - -38.6
     - -0.062 (slow), -0.042 (fast); shift -2.53
     - 0
     - 0 router markers; LVS pass; DRC 52 markers (metal density, TopVia2)
     - 1,155,782, 62.4% of the free core
   * - r04_signoff
     - 9e533f0
     - rebuilt from the floorplan, ECO, GDS, views, whole sign-off recorded
     - -1.218
     - -14.0
     - +0.038 (slow), +0.019 (fast); shift -0.064
     - 0
     - 0 router markers; LVS pass; DRC 52 markers (metal density, TopVia2)
     - 1,157,890
   * - r05_signoff
     - 8cb298b
     - rebuilt from synthesis, ECO and shift ECO, GDS, views, whole sign-off recorded
     - -0.562
     - -7.67
     - +0.008 (slow), +0.041 (fast); shift +0.041 (fast)
     - 0
     - 0 router markers; LVS pass; DRC 931,212 markers (metal fill spacing and grid)
     - 1,170,391
   * - r06_closure
     - 9c9167c
     - rebuilt from synthesis with the fixed outline, decaps and the new ECO; GDS, views, whole sign-off recorded
     - -0.194
     - -3.10
     - +0.041 (slow), +0.036 (fast)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,130,288, 61.0% of the free core (52.9% at the floorplan)
   * - r07_release
     - 0543e18
     - rebuilt from an empty build folder in a fresh clone; two ECO rounds, GDS, views, whole sign-off recorded, hand-off
     - +0.104
     - 0.000
     - +0.042 (slow), +0.040 (fast); shift +0.039 (fast)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,137,930, 61.5% of the free core (52.9% at the floorplan)
   * - r08 trial: read registers fixed before global placement
     - 6693f5d with the registers placed before global placement (not committed)
     - global route; stopped in its hold repair after 30 min
     - -2.338 (global-route estimate), -0.284 after its setup repair
     - -106.815 (estimate)
     - -0.407 (slow, estimate); not repaired
     - 0 (first global route)
     - not run
     - not recorded
   * - r08_signoff
     - fd430be (flow of 71857b6)
     - rebuilt from an empty build folder in a fresh clone; read registers at the pins, two ECO rounds and a resize step, GDS, views, whole sign-off recorded (SIGNOFF PASS), hand-off
     - +0.059
     - 0.000
     - +0.041 (slow), +0.041 (fast); shift +0.040 (typical)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,137,041, 61.4% of the free core (52.9% at the floorplan)
   * - r09_release
     - 8d2c073
     - release 1.1: one make signoff from an empty build folder in a fresh clone, no restart; GDS, views, whole sign-off recorded (SIGNOFF PASS), --release, hand-off
     - +0.059
     - 0.000
     - +0.041 (slow), +0.041 (fast); shift +0.040 (typical)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,137,041, 61.4% of the free core (52.9% at the floorplan)
   * - r10_eco1_trial
     - 5b4b1b0 on the final database of r09's second run
     - revision 1 by functional ECO: placed, routed, repaired and extracted final database; sign-off frozen check passed; GDS, views and the rest of the sign-off not run
     - -0.318 (u_host/locked, a new path)
     - -0.318
     - +0.041 (slow), +0.041 (fast)
     - 0 (incremental)
     - not run
     - 212 cells added (92 logic, 120 fill) and 162 removed (19 gates, 143 fill)
   * - r11_eco1
     - 1d7f72d (ECO stages) on a copy of r09's final database
     - revision 1 by functional ECO with buffers at the drivers, the neighbours' scan enable and a shift hold stage; GDS, views, whole sign-off recorded (SIGNOFF PASS), own checks, hand-off; not a clean run
     - +0.059 (new paths +1.92 or more)
     - 0.000
     - +0.041 (slow), +0.041 (fast); shift +0.041 (fast, slow), +0.040 (typical)
     - 0 (incremental)
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,138,055; frozen figures 74 cells added, 19 removed, none moved
   * - r12_release12
     - c197101
     - release 1.2: one make signoff from an empty build folder in a fresh clone, no restart; revision 0 and revision 1 by ECO on its database, GDS, views, whole sign-off of both levels recorded (SIGNOFF PASS), own checks on both, --release on both, hand-off of both
     - +0.059 at both levels (revision 1's new paths +1.92 or more)
     - 0.000
     - +0.041 (slow), +0.041 (fast); shift +0.040 (typical), both levels
     - 0 (revision 1: incremental)
     - 0 router markers; LVS pass; DRC 0 markers, both levels
     - 1,137,041 (revision 0) and 1,138,055 (revision 1); frozen figures 74 cells added, 19 removed, none moved
   * - r13_rev2_trial
     - ca6d64e to the second ECO round, then b9c39eb and 4e4f89c (a copy of the working tree)
     - revision 2 from its RTL from an empty build folder; stopped in the resize step (EST-0104); resize and shift steps at b9c39eb, whole sign-off (electrical failed on two nets); electrical step at 4e4f89c
     - -1.060 after the second round; +0.109 final (b9c39eb)
     - -5.954 after the second round; 0 final
     - +0.036 (slow), +0.038 (fast); shift +0.032 (typical)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers (b9c39eb's final)
     - 1,143,595 (b9c39eb's final)
   * - r14_release13
     - 4e4f89c
     - release 1.3: make signoff in a clone of 4e4f89c on r13's layout stages (same digests, not a clean build); final database, GDS, views, whole sign-off recorded (SIGNOFF PASS), own checks, --release, hand-off
     - +0.109
     - 0.000
     - +0.036 (slow), +0.038 (fast); shift +0.032 (typical)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,143,620
   * - r15_release13_clean
     - 55f7c67
     - release 1.3: one make signoff from an empty build folder in a fresh clone, no restart; final database, GDS, views, whole sign-off recorded (SIGNOFF PASS), own checks, --release, hand-off; every figure equals r14's
     - +0.109
     - 0.000
     - +0.036 (slow), +0.038 (fast); shift +0.032 (typical)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,143,620
   * - r16_inflight_signoff
     - 1345b24
     - the chip of release 1.3 with the bench's inflight run added: one make signoff from an empty build folder in a fresh clone, no restart; whole sign-off recorded (SIGNOFF PASS, gatesim 18 of 18), own checks, --release, hand-off; every figure equals r15's
     - +0.109
     - 0.000
     - +0.036 (slow), +0.038 (fast); shift +0.032 (typical)
     - 0
     - 0 router markers; LVS pass; DRC 0 markers
     - 1,143,620

Records: `r01_trial_place <r01_trial_place/record.rst>`_,
`r02_first_pass <r02_first_pass/record.rst>`_,
`r03_full_signoff <r03_full_signoff/record.rst>`_,
`r04_signoff <r04_signoff/record.rst>`_,
`r05_signoff <r05_signoff/record.rst>`_,
`r06_closure <r06_closure/record.rst>`_,
`r07_release <r07_release/record.rst>`_,
`r08_signoff <r08_signoff/record.rst>`_ (with its trial),
`r09_release <r09_release/record.rst>`_ (release 1.1, with two earlier runs that did not finish),
`r10_eco1_trial <r10_eco1_trial/record.rst>`_,
`r11_eco1 <r11_eco1/record.rst>`_ (with the stopped clean run of 5cf183d),
`r12_release12 <r12_release12/record.rst>`_ (release 1.2),
`r13_rev2_trial <r13_rev2_trial/record.rst>`_,
`r14_release13 <r14_release13/record.rst>`_ (release 1.3, first build),
`r15_release13_clean <r15_release13_clean/record.rst>`_ (release 1.3),
`r16_inflight_signoff <r16_inflight_signoff/record.rst>`_ (release 1.3's chip with the inflight run).
