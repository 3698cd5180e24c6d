===========================================================================
r08: read-data registers at the macro pins, and a resize step after the ECO
===========================================================================

The flow was built from an empty build folder in a fresh clone of main at
fe2024c (4 threads to placement, 8 from the clock tree on). The second ECO
round came out of its route 0.132 ns short of setup, so the run was stopped
in the shift hold ECO, the resize step of 71857b6 was added, and ``make
signoff`` was started again in the same folder at 71857b6. The commits in
between change only the ECO stages after round 2 (a new stage
``5_6_resize``, the shift hold ECO renamed ``5_7_shift_eco``, the fill
stage's input), their settings and the documents; every stage up to round 2
kept its digest and was not run again, so a clean checkout of 71857b6
builds the same database. The clone was brought to fd430be, which removes
the last row of signoff/pending and changes documents only, while the GDS
was written and before the sign-off command ran.

Read data at the macro pins
===========================

On r07's final database 79 of the 704 A_DOUT nets carried a repair buffer
between the macro and its read-data register, and 255 registers lay more
than 60 um from their pin. The specification wants the read data to land in
a register at the pins with nothing between, and five A_DOUT pins were over
the macro's 64 fF.

Three ways of placing the registers at the pins were tried. Each puts every
register under its own pin in the rows beyond the 20 um pin halo, dealt over
the rows in pin order, since the pins stand 11.2 to 12.1 um apart and a scan
flop is 16.8 um wide, and marks the A_DOUT nets dont_touch::

    attempt                                         global route (est.)  repaired   result
    r07: fixed before global placement, 2 rows,     -0.932               -          5 overflows in the incremental
         free again after it                                                        route after repair (GRT-0116)
    fixed before global placement, 3 rows,          -2.338 / -106.8      -0.284     hold repair at global route
         kept fixed                                                                 stalled, stopped after 30 min
    r08: placed after global placement, 3 rows,     -1.267 / -40.8       -0.047     no overflow, routed
         kept fixed

In the second attempt the first global route needed 10 extra iterations
(r08: 7), and the hold repair, which routes every buffer it adds, spent its
time in the maze router, as a stack taken from the running process shows::

    #0  grt::FastRouteCore::mazeRouteMSMD(...)
    #3  grt::GlobalRouter::updateDirtyRoutes(bool)
    #4  est::EstimateParasitics::updateParasitics()
    #5  rsz::RepairHold::makeHoldDelay(...)

It was stopped after 30 minutes in that repair (r07's whole global-route
stage took 6.5). Crowding at the pin edges, where the fixed registers stood
before the placer spread the rest, is the likely cause; the congestion map
was not read. The third attempt leaves global placement as it was in r07
and moves the registers afterwards; the detailed placer moves the cells that
they cover (``read-data registers: 704 placed at their pins``). The
floorplan check now judges every A_DOUT net (one register D pin within
50 um). On r07's final database it fails for all 11 macros (u_rev1's
farthest register 279 um, u_rev0 58 nets with a buffer); on r08 it passes,
farthest 38.8 um. ``read_registers.png`` shows u_rev0's pin edge from x 1,700
to 2,000 um on r07 (left, no read register in the window) and r08 (right,
read registers in red).

Flow figures
============

::

    stage                               WNS slow   TNS slow   hold slow   hold fast
    repair after the tree                 +0.328      0.000      +0.040      +0.026
    global route (estimate)               -1.267    -40.785      -0.219      -0.220
    global route, repaired                -0.047     -0.169      +0.043      -0.028
    routed, extracted                     -2.201   -145.057      -0.234      -0.077
    round 1, weak buffers sized up        -2.068    -66.309      -0.170      -0.074
    round 1, extracted                    -0.163     -0.858      +0.043      -0.097
    round 2, extracted                    -0.132     -0.666      +0.041      +0.008
    resize step, its own view             +0.065      0.000      +0.041      +0.008
    resize step, extracted                +0.064      0.000      +0.041      +0.008
    final (after the shift hold ECO)      +0.059      0.000      +0.041      +0.041

The global route ended with no overflow after 7 extra iterations and 5.61 m
of wire (r07: 6 and 5.54 m). The routed design lost more than r07's (-2.201
against -1.190 ns), on shaft 3's angle clock, whose cells the placer splits
between channels R and F: ``_1717_`` (sg13g2_nor2_1) drove 0.233 pF at
2.954 ns. Round 1 sized up 677 weak buffers, inserted 39 buffers in 202
nets in the electrical repair and buffered 25 more with sg13g2_buf_8, sized up 9 clock buffers,
added 4 leaf buffers, resized 4 cells for setup and inserted 65 hold
buffers. Round 2 sized up 18 weak buffers, inserted 26 buffers in 132 nets
and buffered 7 more, sized up 6 clock buffers and 2 cells, and inserted 39
hold buffers.

Round 2 came out of its route at -0.132 ns, on 10 endpoints of shaft 3's
angle clock, all behind one path::

     3    0.216    1.396    1.091    9.416 ^ .../g_shaft[3].u_angle_clock/_1717_/Y (sg13g2_nor2_2)
     8    0.170    0.296    0.862   10.278 ^ .../g_shaft[3].u_angle_clock/place13972/X (sg13g2_buf_4)
     6    0.061    0.392    0.488   10.766 ^ .../g_shaft[3].u_angle_clock/place13970/X (sg13g2_buf_1)
     8    0.055    0.353    0.477   11.243 ^ .../g_shaft[3].u_angle_clock/place13968/X (sg13g2_buf_1)
                                    -0.132   slack (VIOLATED)

The repair times each net that it changes on its Steiner tree, so a second
round does not settle what the first left. The resize step of 71857b6 reads
round 2's extracted wires and only resizes, so the wires it times are the
wires it gets: 9 cells on paths within 0.05 ns of the limit whose output
slew exceeded 0.3 ns went up one drive (two sg13g2_buf_1 of the path above,
an sg13g2_inv_1 and two buffers of the pipeline reset ahead of it, and four
cells of shaft 0). The same step sizes up the drivers of nets still over
their limits: three registers (sg13g2_sdfrbpq_1 to _2) on Q nets over
0.30 pF, one of them u_rev0's read register for bit 16, which stays where it
was placed.

The shift hold ECO then inserted 11 hold buffers (shift mode at -1.264 ns
slow and -0.740 ns fast before it, on 2,174 endpoints led by scan enables
such as ``u_ring0/wdata[51]/SCE``, as in r07). On the
flow's own extraction of the final database no core pin is over its slew or
capacitance limit, so the electrical row left signoff/pending (fd430be)
before the sign-off run began.

Sign-off
========

``make signoff`` ran ``signoff run signoff/vmu_chip.toml --record`` on the
final files at fd430be, then the project's own checks::

    PASS  electrical   28 of 28 items passed, 124 s
    PASS  slack        63 of 63 items passed, 133 s
    PASS  clocks       21 of 21 items passed, 205 s
    PASS  mutants      2 of 2 items passed, 626 s
    PASS  gatesim      14 of 14 items passed, 709 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  lvs          27 of 27 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 2830 s
    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    make check-floorplan CHECK_DB=build/vmu_chip/6_final.odb   56 ok, 0 failed
    make scan-sim                                              12 passed, 0 failed (6 x 1,421 flops)
    make reset-sim                                             12 passed, 0 failed
    make check-pad-em                                          10 passed, 0 failed (VDD 57.99 mA, VSS 57.98 mA)

Every other check passed as well (29 in all). Setup is +0.059 ns at slow in
func and bist, hold +0.040 ns at worst (shift, typical); the clock slew is
127.8 ps at typical (``g_lane[1].u_lane/result[4]``, r07 76.1 ps); IR drop
0.573% on VDD and 0.453% on VSS at 70.43 mW. The electrical check found no
slew, capacitance or fanout pin over in any mode or corner, and held the
704 A_DOUT pins to the SDC's limits. The bench's RTL runs took 44 s, over
the 40 s after which the sign-off warns that gatesim and mutants run slow.
``signoff run signoff/vmu_chip.toml --release --out build/signoff_release``
on the same files, with the release bars, gave ``SIGNOFF PASS vmu_chip: 30
passed; not applicable: frozen, rebuilt, levels, faults``; its record check
compared the figures with runs/signoff.csv as committed at fd430be (r07's),
all within their tolerances. ``make handoff`` on the same database wrote and
read back its 14 files (manifest at fd430be, tree clean).

Against r07::

    figure                          r07                r08
    setup WNS / TNS (ns)            +0.104 / 0         +0.059 / 0
    hold WNS (ns)                   +0.039             +0.040
    slew pins over (slow)           3                  0
    capacitance pins over (slow)    5 (all A_DOUT)     0
    A_DOUT nets with a buffer       79                 0
    read registers over 50 um       323 of 625         0 of 704 (farthest 38.8 um)
    clock slew, typical (ps)        76.1               127.8
    cell area (um2), of free core   1,137,930, 61.5%   1,137,041, 61.4%
    sign-off verdict                OPEN (electrical)  PASS

What was not run
================

The resize step and the move of the slow-driver step were judged on r08's
round-2 database (a scratch session gave +0.065 ns after 9 resizes) and then
run once in the flow; no other database has been through them. The clock
slew rose from 76.1 to 127.8 ps at the register that r07 had given a leaf
buffer; the cause was not looked into. The stopped trial's database was not
kept, and its congestion map was not read. The step that sizes up slow
drivers and the resize step each search the next drive of a cell's function
in a loop of their own, which ``duplicates`` lists; they were left apart
because moving the shared one would change the digest of every routing stage
before the signed-off run.
