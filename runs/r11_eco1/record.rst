========================================================
r11: revision 1 on release 1.1's database, repaired ECO
========================================================

r11 ran the ECO stages of revision 1 on copies of r09's final database, the
database of release 1.1, and the whole sign-off of signoff/vmu_chip_eco1.toml
on the result. It is a trial. Its base is the release database itself, but
the ECO stages ran in a checkout whose ``build/vmu_chip`` was a copy of r09's
folder, not from one ``make signoff`` of a clean checkout, so release 1.2 is
not made from it.

Three changes since r10 were tried in turn, each on the same base.

Setup of the lock path (5cf183d)
================================

r10 missed setup by 0.318 ns at ``u_host/locked`` because the buffer of
eco1_net25 stood halfway along its net. From 5cf183d every new net of a new
cell that is over its slew or capacitance limit, or reaches more than 150 um,
gets its sg13g2_buf_8 next to the driver::

    new paths: setup slack -2.432 ns, hold slack 0.168 ns
    new net eco1_net25 (548 um): sg13g2_buf_8 at its driver eco1_g25/Y
    new net eco1_net24 (592 um): sg13g2_buf_8 at its driver eco1_g24/Y
    new net eco1_net27 (405 um): sg13g2_buf_8 at its driver eco1_g27/Y
    new net eco1_net26 (288 um): sg13g2_buf_8 at its driver eco1_g26/Y
    new paths after the wire buffers: setup slack 2.536 ns, hold slack 0.168 ns

On the extracted final wires ``u_host/locked`` then met setup by 2.47 ns,
and the chip's worst setup and hold were the base's (+0.059 ns, +0.041 ns).
The ECO's gap fill now takes the prefix eco1_fill_, and a listing of both
final databases by name, master and place found no cell of the base moved
(r10 had eight fill cells that shared a name with a base cell elsewhere).

The whole sign-off of that database failed in one check::

    FAIL  slack        60 of 63 items passed, 154 s
        fail hold/shift/slow_1p08V_125C: -2.4007 ns (at least 0), scan_en to u_core/u_host/irq_enable[11]$_DFFE_PN0P_/SCE; 8 of 27454 endpoints miss, by 17.57 ns in all
        fail hold/shift/typ_1p20V_25C: -1.5669 ns (at least 0), scan_en to u_core/u_host/irq_enable[11]$_DFFE_PN0P_/SCE; 8 of 27454 endpoints miss, by 11.13 ns in all
        fail hold/shift/fast_1p32V_m40C: -1.1045 ns (at least 0), scan_en to u_core/u_host/irq_enable[11]$_DFFE_PN0P_/SCE; 9 of 27454 endpoints miss, by 7.602 ns in all
    PASS  drc          3 of 3 items passed, 2699 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL vmu_chip_eco1 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Every other check passed, frozen, equivalence, gate-level simulation of the
patched bench on the ECO's netlist (16 of 16), LVS and DRC among them, and
so did the project's own checks on that database (floorplan 0 failed, scan
simulation 12 passed, reset simulation 12 passed, pad electromigration 10
passed). The functional ECO hung each new register's SCE on the scan_en
pad's own net (``u_pad_scan_en/u_cell/p2c``, 27 loads), ahead of the delay
cells with which the base repaired shift-mode hold, and the ECO judged hold
only with the functional constraints, in which scan_en is held low.

A clean ``make signoff`` of 5cf183d was started at 22:34 UTC in a fresh
clone, as the candidate for release 1.2. It was stopped at 00:22 UTC in the
base's resize step once this failure was seen, since its ECO stages would
have repeated it::

    KILLED 2026-12-24T00:22 at 5_6_resize: the functional ECO of 5cf183d leaves shift-mode hold misses at the new flops' SCE pins

Shift-mode hold (746e19f and 1d7f72d)
=====================================

746e19f takes each new register's scan enable from the net of the register
ahead of it in its chain (or a split of that net where it has its eight
loads), and adds stage 7_4_shift, which judges shift-mode hold on the
extracted wires with the shift constraints alone and puts a delay cell
(sg13g2_dlygate4sd3_1) ahead of any new path's pin short of the 0.04 ns
margin. With the scan enable of the neighbours, the new registers' own pins
met shift hold, but the stage did not yet look at the changed inputs, and a
check of the final database with the shift constraints found::

    shift_final fast: setup WNS 13.150 ns, TNS 0.000 ns, hold WNS -0.007 ns
    u_core/u_host/host_rdata[40]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.40    1.39   -0.01 (VIOLATED)

host_rdata[40] is a changed input, the ID register's revision bits, fed from
``u_spi/req_wdata[40]``. In shift mode the spi domain runs on clk through the
test clock mux, ahead of the register tree's leaves. 1d7f72d lets the stage
judge the new registers' pins, the changed inputs and the pins that the new
registers drive::

    eco_shift fast: setup WNS 13.150 ns, TNS 0.000 ns, hold WNS -0.007 ns
    shift hold round 1: u_core/u_host/host_rdata[40]$_DFF_PN0_/D -0.007 ns
    shift hold: 1 delay cells
    eco_final slow: setup WNS 0.059 ns, TNS 0.000 ns, hold WNS 0.041 ns
    eco_final fast: setup WNS 5.164 ns, TNS 0.000 ns, hold WNS 0.041 ns
    shift_final fast: setup WNS 13.150 ns, TNS 0.000 ns, hold WNS 0.041 ns

Netlist change
==============

On 1d7f72d the functional ECO added 70 cells (8 scan flops, 52 cone gates,
4 leaf buffers, 5 split buffers and one antenna diode, ANTENNA_470) and
removed the 19 gates of the three old cones, with 166 nets added or given
other pins and 129 decap and fill cells not put back. The repair added the
four wire buffers and the shift stage one delay cell. The new registers went
into chains 1, 2 and 5::

    scan chains: 1421 1423 1425 1421 1421 1423 flops

.. list-table:: The new paths at the slow corner, extracted wires
   :header-rows: 1

   * - Endpoint
     - r10 (5b4b1b0)
     - r11 (1d7f72d)
   * - u_host/locked, setup
     - -0.318 ns
     - +2.51 ns
   * - u_host/host_rdata[40], setup
     - +2.53 ns
     - +1.92 ns (behind the delay cell)
   * - every other new path, setup
     - +2.5 ns or more
     - +3.12 ns or more
   * - new paths, hold (func, fast)
     - +0.168 ns
     - +0.167 ns
   * - new registers' SCE, hold (shift, slow)
     - not judged
     - met (the chip's shift hold +0.041 ns, sign-off)

Sign-off of the repaired ECO
============================

The ECO stages ran in a worktree at 746e19f whose eco/eco_shift.tcl was
replaced by that of 1d7f72d (the only difference between the two commits),
on a copy of r09's build folder. ``make signoff-eco1`` then made the GDS and
views, ran the whole sign-off with ``--record`` and the project's own checks,
and ``make handoff-eco1`` followed::

    PASS  slack        63 of 63 items passed, 152 s
    PASS  frozen       7 of 7 items passed, 353 s
    PASS  gatesim      16 of 16 items passed, 749 s
    PASS  lvs          27 of 27 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 2569 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS vmu_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    check_floorplan: 56 ok, 0 failed (chains 1421 to 1425, 8534 of 8534 scan flops on the chains)
    scan simulation: 12 passed, 0 failed
    reset simulation: 12 passed, 0 failed
    pad electromigration: 10 passed, 0 failed (VDD pads 58.04 mA, VSS pads 58.04 mA)
    build/vmu_chip_eco1/handoff/manifest.tsv: 14 files, commit 746e19f8ac37c9cc92f19c1e3f0d1d3619e0b33a, tree dirty

``signoff run signoff/vmu_chip_eco1.toml --release`` on the same files, with
the release bars, then gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmu_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

The manifest calls the tree dirty because of the replaced script and of
runs/signoff.csv, which ``--record`` rewrote. That file is kept here as
signoff.csv, and the layout picture of the ECO's final database as
layout.png.

.. list-table:: Release 1.1 (r09) against revision 1 on its database (r11)
   :header-rows: 1

   * - Figure
     - r09, vmu_chip
     - r11, vmu_chip_eco1
   * - setup slack (func, slow)
     - +0.059124 ns
     - +0.059124 ns
   * - hold slack, worst (shift, typical)
     - +0.040169 ns
     - +0.040168 ns
   * - hold slack, shift, slow and fast
     - +0.041147, +0.041261 ns
     - +0.041146, +0.040578 ns
   * - clock slew
     - 127.826 ps
     - 127.826 ps
   * - cells after synthesis
     - 61,428
     - 61,387
   * - standard-cell area
     - 1,137,041 um2
     - 1,138,055 um2
   * - power, workload
     - 70.43 mW
     - 70.50 mW
   * - IR drop
     - 0.573%
     - 0.573%
   * - frozen figures
     - not applicable
     - 74 cells added, 19 removed, 0 resized, 0 moved, 250 nets rerouted
   * - mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - clock arrival at the clk registers, slow (min, mean, max)
     - 3.191, 3.504, 4.474 ns (8,368 sinks)
     - 3.191, 3.503, 4.474 ns (8,376 sinks)

The goals of the plan hold: at most 120 cells added, 19 removed and none
moved. The cell count after synthesis is that of the patched RTL's own
synthesis (files.synth), which came out 41 cells smaller than the base's. The
database keeps the base's cells and adds only the cones, and equivalence
proves it against that netlist.

What was not run
================

This is not release 1.2. Release 1.2 needs one ``make signoff`` of a clean
checkout at 1d7f72d or later, which builds both levels and runs both
sign-offs and the project's own checks, then ``signoff run --release`` on
both configurations and ``make handoff``, all on the files of that one run.
That run takes about 4 h on this machine, and the fixed scripts were ready
too late for it to end before this record was written, so it was not
started. ``duplicates`` pairs
eco/eco_shift.tcl's first lines (shift constraints and the incremental route)
with flow/shift_eco.tcl, which the ECO must leave unchanged.
