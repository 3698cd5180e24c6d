================================================================
r07: two ECO rounds on the extracted wires, from a clean checkout
================================================================

The flow was built from an empty build folder in a fresh clone of main. The
clone was taken at e2888b0 and brought forward by ``git pull`` while the
flow ran: to f48814e during global route, and to 0543e18 before the first
ECO round, so every stage from the antenna repair on ran on the scripts of
0543e18. A first start of the ECO at 2e6a0b2 stopped at once on
``[ERROR EST-0104] inconsistent parasitics state`` after the weak buffers
were resized, which 0543e18 mends. The commits between e2888b0 and
0543e18 change only ``flow/routing.tcl`` (an input of the antenna stage,
which reran), the ECO, shift hold and fill scripts, their settings and the
documents, so a clean checkout of 0543e18 builds the same database. ``make views`` (4 threads to placement, 8 from the clock tree on)
then ``make signoff`` at 0c0e0ca, which changes only the sign-off's
patience and pending list. Every stage up to the antenna repair gave the
same figures as r06, to the picosecond.

Flow figures
============

::

    stage                               WNS slow   TNS slow   hold slow   hold fast
    repair after the tree                 +0.328      0.000      +0.045      +0.040
    global route (estimate)               -0.776    -25.511      -0.288      -0.215
    global route, repaired                -0.092     -0.792      -0.018      -0.135
    routed, extracted                     -1.190    -53.201      -0.096      -0.055
    round 1, weak buffers sized up        -0.402     -3.950      -0.082      -0.003
    round 1, extracted                    -0.323     -7.366      +0.012      -0.050
    round 2, extracted                    +0.105      0.000      +0.042      +0.034
    final (after the shift hold ECO)      +0.104      0.000      +0.042      +0.040

Round 1 sized up 625 weak buffers, inserted 42 buffers in 181 nets in the
electrical repair and 15 sg13g2_buf_8 on the nets it left over their limits,
sized up 9 clock buffers and gave 2 registers a leaf buffer of their own,
resized 3 cells in the setup repair and inserted 27 hold buffers. Round 2
sized up 21 weak buffers, inserted 18 and 3 buffers, sized up 6 clock
buffers, added 1 leaf buffer, resized 2 cells and inserted 1 buffer in the
setup repair, and 54 hold buffers. The shift hold ECO inserted 4 buffers.
The global route ended with no overflow after 6 extra iterations and 5.54 m
of wire, as in r06.

On the flow's own extraction of the final database the worst clock slew at a
register or macro clock pin at the typical corner is 102.8 ps
(``u_ring1/u_macro/A_CLK``), and no pin is over 150 ps (r06: 156.3 ps at
``g_lane[1].u_lane/result[4]``, which now has a leaf buffer). This script
gave 156.3 ps on r06's database, as the sign-off did. The electrical report
of the final database keeps, besides the pads, three slew pins at the slow
corner in shaft 3's angle clock (2.53 ns against 2.51 ns, ``_1814_/Y``) and
five A_DOUT pins over the macro's 64 fF (worst 0.08 pF on u_rev0 bit 2).

Sign-off
========

``make signoff`` ran ``signoff run signoff/vmu_chip.toml --record`` on the
final files, then the project's own checks::

    PASS  slack        63 of 63 items passed, 111 s
    OPEN  electrical   19 of 28 items passed, 106 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/u_tach/g_shaft[3].u_angle_clock/_1815_/A 2.533 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_core/u_rev0/u_macro/A_DOUT[2] 76.27 fF (at most 64)
        fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core/u_rev0/u_macro/A_DOUT[2] 68.56 fF (at most 64)
    PASS  clocks       21 of 21 items passed, 176 s
    PASS  lvs          27 of 27 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 2501 s
    SIGNOFF OPEN vmu_chip (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

    make check-floorplan CHECK_DB=build/vmu_chip/6_final.odb   45 ok, 0 failed
    make scan-sim                                              12 passed, 0 failed (6 x 1,421 flops)
    make reset-sim                                             12 passed, 0 failed
    make check-pad-em                                          10 passed, 0 failed (VDD 57.78 mA, VSS 57.79 mA)

The electrical items repeat in the shift and bist modes. Setup is +0.104 ns
at slow in func and bist and hold +0.039 ns at worst (shift, fast); the
clock slew is 76.1 ps at typical (``u_coef/mem_rdata[12]``); IR drop 0.487%
on VDD and 0.479% on VSS at 70.19 mW. The bench's RTL simulation took 36.8 s
(r06: 37.9 s of the 40 s that patience 4 allowed; patience is now 6). ``make handoff`` on the same database wrote
and read back its 14 files (manifest at 0c0e0ca, tree clean).

``signoff run signoff/vmu_chip.toml --release --out build/signoff_release``
on the same files, with the release bars::

    FAIL  electrical   19 of 28 items passed, 88 s
    PASS  drc          3 of 3 items passed, 1324 s
    SIGNOFF FAIL vmu_chip (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Against r06::

    figure                          r06             r07
    setup WNS / TNS (ns)            -0.194 / -3.10  +0.104 / 0
    hold WNS (ns)                   +0.018          +0.039
    slew pins over (slow)           6               3
    capacitance pins over (slow)    26              5 (all A_DOUT)
    clock slew, typical (ps)        156.3           76.1
    cell area (um2), of free core   1,130,288, 61.0%   1,137,930, 61.5%
    pad EM check                    stopped         10 passed

A close-up of the changed layout was not made: the ECO's changes are spread
over the whole core (646 resized buffers, 78 new electrical buffers, 85
hold buffers), and the picture of the whole die is ``layout.png``.

Read data at the macro pins
===========================

On r07's final database, as on r06's, 79 of the 704 A_DOUT nets carry a repair buffer
between the macro and its read-data register (``wire22786`` on u_coef bit 40,
``wire19347`` to ``wire19353`` on u_rev0 bits 19 to 25, for example), and 255
registers lie more than 60 um from their pin, u_coef's ``mem_rdata[2]`` and
``mem_rdata[5]`` across the strip from it. The specification wants the read
data to land in a register at the pins with nothing between. Five A_DOUT pins
are over the macro's 64 fF limit on r07's extracted wires.

An attempt fixed the 704 registers before global placement in the two rows
beyond each pin halo, below their pins (even bits in the nearer row, since the
pins stand 11.2 to 12.1 um apart and a scan flop is 16.8 um wide), and kept
buffers off the A_DOUT nets. Placement and the tree went through (repair after
the tree +0.313 ns against +0.328 ns), and the first global route ended with
no overflow and 5.56 m of wire (estimate -0.932 ns against -0.776 ns), but the
incremental route after the global-route repair stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same steps again with ``-allow_congestion`` on that route (a scratch
run) gave::

    Metal2          342553        121411           35.44%             0 /  2 /  2
    Metal4          832958        120494           14.47%             0 /  1 /  3
    Total          2785280        582823           20.93%             0 /  3 /  5

Five overflows were left, which the flow's global-route stage does not
accept, and the attempt was not taken further in this run. It is open.

ECO on the extracted wires
==========================

r06's single ECO timed every net that it changed as bare pins (EST-0027),
took paths as met that the route then missed, and could not rebuffer a long
net (``RSZ-0075 makeBufferedNet failed`` on shaft 3's angle clock). Each
variant below was run on r06's routed database (5_3, -1.190 ns)::

    variant                                                        after round 1    after round 2
    r06: one round, changed nets on wire-load models               -0.192 / -3.229  -
    Steiner estimate for changed nets                              -0.738 / -18.74  -0.169 / -0.850
    the same, estimate wires doubled (ECO_ESTIMATE_SCALE = 2)      stopped          -
    Steiner estimate, weak buffers sized up first (this run)       -0.323 / -7.366  +0.105 / 0

With the Steiner estimate, the first round left no slew or capacitance miss on
a core pin, but setup fell to -0.738 ns: the repair resizes a cell and then
times its nets on their Steiner trees, which for a net round a strip are a
third to a half of the routed length. The worst path of that database runs
through three sg13g2_buf_1 left by placement, at 1.11, 0.54 and 1.25 ns of
slew on up to 0.244 pF, which the repair took as met (+0.116 ns in its view).
Doubling the estimated wires made repair_design insert 231 buffers (48
without), left setup at -1.264 ns in the repair's own view and stopped the
hold repair with no buffer at -0.156 ns, so the variant was stopped while
it routed. Sizing up every sg13g2_buf_1 and _2 whose extracted output slew
exceeds 0.5 ns (625 of them) before the repair keeps the extracted wires and
took r06's routed database from -1.190 to -0.402 ns by itself.

Two faults of our own were found on the way. The ECO named a buffer and its
net alike (``eco_wire23391``), and the extraction's SPEF then read that net's
nodes as pins of the buffer (``STA-1652 pin u_core/eco_wire23391:12 not
found``, a warning for each such node); the names now differ. A stage
script that was edited while a stage was running it was read on from its
new content,
and the stage stopped at its end (``Ambiguous command name "d"``); that
round's database had been written and was extracted by hand for the table.

Kit macros and the 5 nm grid
============================

The 11,264 metal1_pin_Offgrid markers that the kit's deck reported on r06's
GDS are 1,024 for each of the 11 macros. The same deck (offgrid rules only)
gives 1,024 on each of the three macro layouts alone, as the platform ships
them and as the kit does: the kit's leaf cell RM_IHPSG13_1P_BLDRV holds one
Metal1 pin box from (0.001, 3.9) to (0.601, 4.5), 1 nm off the grid, placed
256 times in each macro. The macros' origins in vmu_chip are on the grid. The
sign-off's drc check treats the kit's macros as black boxes and does not
count them; they are a fault of the kit's macro layout, not of this design.

Pad electromigration
====================

``make check-pad-em`` stopped on r06 because the VSS pads summed 61.91 mA and
the VDD pads 57.70 mA. The IR run's current file gives each branch's current
without its direction, so the sum over the branches that cross a pad's
outline counts a current that crosses the outline twice. Stretched 15 um to
reach the sign-off's feed square, the outline of u_pad_vss_1 cut the strap
where TopMetal1 and TopMetal2 overlap, and 2.10 mA that leaves on TopMetal2
and comes back through three vias was counted twice (16.59 mA against
12.39 mA). The check now takes a pad's current as what leaves the nodes that
the sign-off run held at the supply (its feed squares, read from the run's
own ir/VDD.tcl and ir/VSS.tcl): VDD 57.70 mA, VSS 57.71 mA on r06's IR
results, all ten pads within their limits, the busiest u_pad_vss_2 with
14.67 mA of 270 mA. It fails when a feed script is missing or unreadable,
when a feed square lies on no pad or on two, and when current flows inside a
feed square (a scratch VSS.tcl with a square moved 20 um gave 44.80 mA
against 57.70 mA and stopped).
