=================================================
r10: revision 1 by ECO on r09's final database
=================================================

The ECO stages of 06739ee and 5b4b1b0 ran on the final database of the second
r09 run (8d2c073, stopped in its GDS stage, see r09_release), copied into the
build folder of a clone of 5b4b1b0. ``make eco1`` built the patched copy, its
synthesis, the cones, the functional ECO, the repair and the final stage with its extraction. The GDS stage was still
running when this record was written.
This is a trial: it did not start from a clean checkout, and its base was
never signed off as it stands (its figures repeat r08's, which was).

Netlist change
==============

eco/eco_cones.py proved 2,680 register inputs of the patched synthesis equal
to the base's by cec and found 3 changed inputs (``irq``, ``host_rdata[40]``
and ``bus_wdata[11]`` of u_host) and 8 new registers (``irq_enable[11]`` and
``locked`` in u_host, ``lock_event[5:0]`` in u_tach), with 52 cone gates
(12 nor2, 11 o21ai, 10 nand2, 8 inv and 11 others, all of drive 1). The 19
gates of the three old cones were left without a load and removed.

The functional ECO placed every new cell within 97 um of the mean of the
cells it connects to, took the nearest copy of buffered signals (two split
buffers where every copy had its eight loads: one on a u_tach net, one on
the scan enable), gave lock_event[3] a leaf net with room (19.6 um), and
hung the other seven new flops on four leaf buffers of their own (sg13g2_buf_4)
below level-8 nets that had room. The new scan flops went into chains 5, 2
and 1 next to flops of the same clock::

    scan chains: 1421 1423 1425 1421 1421 1423 flops
    eco: 80673 of 80796 decap and fill cells put back
    eco: 157 nets to route again
    antenna round 1: 2 nets over the ratio
    eco: 86 cells added, 19 removed, 157 nets changed, 135 fillers not put back

Timing of the new paths
=======================

The lock path runs from the lock_event registers in channel R to
``u_host/locked`` in channel A, about 1,000 um. On the routed ECO with
extracted wires it missed setup by 2.432 ns at the slow corner: eco1_g25
(o21ai_1) and eco1_g24 (nand3_1) drove 548 and 592 um with 2.16 and 2.96 ns
of delay. A first attempt of the repair stage (on a stand-in base, r09's
round-2 database) left it to repair_timing with every base cell held, which
could not rebuffer those nets (``RSZ-0075 makeBufferedNet failed for driver
eco1_g25/Y``) and stopped at -1.761 ns. 5b4b1b0 puts an sg13g2_buf_8 next
to the driver of each new net longer than 150 um (and halfway along a new
net over its slew or capacitance limit)::

    new paths: setup slack -2.432 ns, hold slack 0.168 ns
    slow new net eco1_net25: sg13g2_buf_8 halfway
    slow new net eco1_net24: sg13g2_buf_8 halfway
    long new net eco1_net27 (405 um): sg13g2_buf_8 at its driver
    long new net eco1_net26 (288 um): sg13g2_buf_8 at its driver
    new paths after the wire buffers: setup slack 1.181 ns, hold slack 0.168 ns

The repair routed the four buffers and their nets, and the final stage
extracted the wires. On them the lock path still misses::

    eco_final slow: setup WNS -0.318 ns, TNS -0.318 ns, hold WNS 0.041 ns
    eco_final fast: setup WNS 5.164 ns, TNS 0.000 ns, hold WNS 0.041 ns
    u_core/u_host/locked$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.49   11.81   -0.32 (VIOLATED)
    eco1_g25/Y                              2.51    2.98   -0.47 (VIOLATED)

Every other new path meets setup by 2.5 ns or more, and hold by 0.168 ns or
more; the base's own worst paths are as in r09 (+0.059 ns, +0.041 ns). The
cause is the rule that chose the buffer's place. eco1_net25, driven by
eco1_g25, was over its slew limit and so got its buffer halfway along, which
leaves the o21ai_1 driving about 275 um with a slew of 2.98 ns. The buffer of
a new net belongs next to its driver whenever the driver is a new gate of
drive 1, over its limit or not, and that is the next attempt.

The instances of the base's and the ECO's final databases were compared by
name, master and place (a listing of each, not a sign-off check)::

    removed    162  (19 cone gates, 143 fill and decap cells)
    added      212  (92 logic cells, 120 fill and decap cells)
    moved        8  fill cells named ECO_FILL_* in both databases

The eight moved cells are a name clash, not a move: the gap fill of the
ECO's routing stages numbers its cells from ECO_FILL_1, as the base's shift
hold ECO did, so a new fill cell takes the name of an old one elsewhere.
``signoff run signoff/vmu_chip_eco1.toml --only frozen`` on the final
database leaves fill and decap cells out and passed::

    PASS  frozen       7 of 7 items passed, 129 s
            note: placement: frozen.except allows 19 changes
            note: clock_tree: frozen.except allows 12 changes
    figures: cells_added 70, cells_removed 19, cells_resized 0, cells_moved 0, nets_rerouted 265

So the [frozen] table as written holds, and the goals of the plan (at most
120 added, 19 removed, none moved) are met by these figures. The goals check
itself was not run.

What failed on the way, and what was not run
============================================

The first repair attempt of this run stopped at once because the clone was
brought to 5b4b1b0 while ``make`` was already running with the older
eco/eco.mk, which did not export ECO_LONG_NET
(``can't read "::env(ECO_LONG_NET)"``); ``make eco1`` was started again and
went on from the repair stage, the earlier stages keeping their digests.

Not run on this database: the GDS (still running), the views, the whole
sign-off of signoff/vmu_chip_eco1.toml beyond its frozen check, the scan
simulation, the reset simulation, the floorplan check, the pad
electromigration check and the clock tree measure. ``duplicates``
pairs eco/eco_repair.tcl with eco/eco_report.tcl (the endpoint list) and
with eco/functional_eco.tcl (the held-cell legalization), and eco/eco.mk's
GDS and hand-off recipes with the base's; they were left apart for now.
