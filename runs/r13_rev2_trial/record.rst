========================================================
r13: first run of revision 2, short after the ECO rounds
========================================================

r13 is the first run of revision 2 from its RTL: the address, data and mask
registers at the macro pins without reset, the exact decode of the counter
rows, and revision 1's LOCKED and REVISION fields in rtl/. It ran ``make
views`` on a copy of the working tree of ca6d64e (RTL, flow and constraints
equal to that commit) with an empty build folder, at 4 threads to placement
and 8 from the clock tree on. A clean clone of ca6d64e was started beside it
and stopped during its first ECO round, once r13 had shown the two faults
below, since its stages had the same digests.

What the run showed
===================

Up to detailed routing the run was like release 1.2's, with a larger
deficit after routing::

    repair slow: setup WNS 0.320 ns, TNS 0.000 ns, hold WNS 0.046 ns
    global_route slow: setup WNS -2.261 ns, TNS -169.300 ns, hold WNS -0.139 ns
    global_route_repair slow: setup WNS -0.075 ns, TNS -0.077 ns, hold WNS 0.062 ns
    routed slow: setup WNS -3.049 ns, TNS -119.844 ns, hold WNS -0.600 ns

The first ECO round came out of its own route at -4.850 ns, on a net whose
driver it had moved by 2 um. The new route between its two pins, 280 um apart
in the spine, carried 0.469 pF (5.98 ns of slew into
u_tach/g_engine[0].a_elapsed[21]). The second round
buffered it and left the time-out paths of engine 1 short on its extracted
wires::

    routed slow: setup WNS -1.060 ns, TNS -5.954 ns, hold WNS 0.032 ns
    u_core/u_tach/g_engine[1].a_elapsed[33]$_DFF_PN0_/D   11.72   12.78   -1.06 (VIOLATED)
    u_core/u_tach/g_engine[1].a_elapsed[32]$_DFF_PN0_/D   11.72   12.72   -1.00 (VIOLATED)
    u_core/u_tach/g_engine[1].a_elapsed[4]$_DFF_PN0_/D    11.64   12.47   -0.83 (VIOLATED)

The placer split engine 1's time-out logic between channel R (y 710 to
775 um, east column) and channel F (y 1,122 to 1,187 um), on both sides of
u_rev0 and u_rev1, so the path from last_pick to a_elapsed crosses the strips
by the spine twice, on nets of 0.58 to 0.70 pF. The resize step's passes at
the slew limit of 0.3 ns took the paths to -0.230 ns and then found no cell
on them above the limit::

    resized_1 slow: setup WNS -0.350 ns, TNS -0.649 ns, hold WNS 0.032 ns
    resized_2 slow: setup WNS -0.230 ns, TNS -0.432 ns, hold WNS 0.032 ns
    critical cells: 0 sized up

Its slow-driver step then stopped the run::

    slow driver u_core/u_rev0/place19306: sg13g2_buf_4 to sg13g2_buf_8
    [ERROR EST-0104] inconsistent parasitics state
    Error: resize_eco.tcl, 60 EST-0104

The fifth slow driver, u_core/u_fft/fft_a_wdata[24], has no larger drive
and gets a buffer beside it. insert_buffer refuses to start while the four
resizes before it have left nets marked for a new estimate. The step had run
without error on release 1.2's database.

Fix
===

b9c39eb changes the resize step only, so every stage before it keeps its
digest. The critical-cell passes run at falling slew limits (0.3, 0.2 and
0.15 ns), and each resize of the slow-driver step is followed by a placement
estimate, which the step does not time with. Both were tried on r13's second
round database, with the route left out::

    resized_0.2_2 slow: setup WNS -0.025 ns, TNS -0.028 ns, hold WNS 0.032 ns
    resized_0.15_2 slow: setup WNS 0.107 ns, TNS 0.000 ns, hold WNS 0.032 ns
    slow driver u_core/u_fft/fft_a_wdata[24]$_DFFE_PN0N_: sg13g2_sdfrbpq_2, the largest, gets sg13g2_buf_8 beside it
    slow drivers: 13 sized up or buffered

.. list-table:: Setup slack at the slow corner, r12 (release 1.2) and r13
   :header-rows: 1

   * - Stage
     - r12, revision 0
     - r13, revision 2
   * - after global-route repair (estimate)
     - -0.047 ns
     - -0.075 ns
   * - detailed route, extracted
     - -2.201 ns
     - -3.049 ns
   * - first ECO round, extracted
     - -0.163 ns
     - -4.850 ns
   * - second ECO round, extracted
     - -0.132 ns
     - -1.060 ns
   * - resize step, at 0.3 ns
     - +0.065 ns
     - -0.230 ns, then the stop
   * - resize step, at 0.3, 0.2 and 0.15 ns
     - not run
     - +0.107 ns (trial on the same wires)

The same folder then ran the rest of the flow with b9c39eb's resize step,
from the second round's database, and the whole sign-off on its final
files::

    resized_0.15_2 slow: setup WNS 0.107 ns, TNS 0.000 ns, hold WNS 0.032 ns
    slow drivers: 13 sized up or buffered
    final slow: setup WNS 0.109 ns, TNS 0.000 ns, hold WNS 0.036 ns
    final fast: setup WNS 4.799 ns, TNS 0.000 ns, hold WNS 0.038 ns
    FAIL  electrical   16 of 28 items passed, 105 s
      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_rev0/u_macro/A_DIN[61] 1.696 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_resampler/g_lane[0].u_lane/result[12]$_DFFE_PN0P_/Q 311.1 fF (at most 300)
    PASS  slack        63 of 63 items passed, 108 s
    PASS  lvs          27 of 27 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 2752 s
    SIGNOFF FAIL vmu_chip (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

A_DIN[61] of u_rev0 is driven by an sg13g2_buf_16 that stands in channel F
(y 1,147 um), across u_rev1 and u_rev0 from the pin at the bottom edge of
u_rev0 (y 820 um). The ECO rounds leave nets on a macro alone, and the
resize step had already sized that buffer up from sg13g2_buf_8. 4e4f89c adds
the stage 5_8_electrical after the shift ECO, on its extracted wires: a
buffer beside each macro input pin over its slew limit, and the resize
step's treatment of slow drivers for the other nets. On this folder it
buffered A_DIN[61], sized result[12] up to sg13g2_sdfrbpq_2 and rerouted
33 nets, after which no core pin was over its limit on the extracted wires
and setup and hold stayed at +0.109 and +0.036 ns. The folder's layout
stages then went on as run r14.

Not fixed: the placement that splits an engine's tach logic across two
channels. Only the ECO rounds and the resize step recover its paths, as in
release 1.2, where shaft 3's angle clock was split the same way.
