===============================================
r12: the clean build of c197101, release 1.2
===============================================

Release 1.2 is one ``make signoff`` of one commit in a fresh clone with an
empty build folder, which builds revision 0 (``vmu_chip``), signs it off,
runs the project's own checks on it, and then does the same for revision 1
(``vmu_chip_eco1``) by the ECO stages on revision 0's final database. It is
followed by ``signoff run --release`` on both configurations and
``make handoff`` on the same files. c197101 carries the ECO scripts of
1d7f72d, which r11 tried on a copy of r09's database. The commits after
1d7f72d change only records and documents.

The run
=======

The clone of c197101 had ``build`` linked to an empty folder, on an Intel
Xeon at 2.6 GHz with 15 cores, at the default 4 threads to placement and 8
from the clock tree on. Its script ran ``make signoff``, then
``signoff run signoff/vmu_chip_eco1.toml --release``, then set aside
runs/signoff.csv, which ``--record`` had rewritten, ran ``make handoff`` on a
clean tree and put the file back. It recorded the commit and the tree's
state at both ends::

    START 2026-12-24T02:32:06Z commit c19710162cdfe0fba4233e180f9ee96424002be4 status: 0 changed
    make signoff rc=0 2026-12-24T07:23:08Z
    release eco1 rc=0 2026-12-24T07:45:15Z
    release rc=143 2026-12-24T07:45:24Z
    handoff rc=0 2026-12-24T07:47:35Z
    END 2026-12-24T07:47:35Z commit c19710162cdfe0fba4233e180f9ee96424002be4 status: 1 changed

The one changed file at the end is runs/signoff.csv, put back after the
hand-off with the rows of ``vmu_chip_eco1`` that ``--record`` added. The
exit status 143 is the stopped copy of the base's release check, described
below.

The release check of revision 0,
``signoff run signoff/vmu_chip.toml --release --out build/signoff_release_base``,
was started by hand in the same clone at 05:42, once revision 0's sign-off
had passed, and ran beside the ECO stages. The script's own copy of that
step was stopped as it started, since it would only have repeated it::

    BASE RELEASE START 2026-12-24T05:42:33Z commit c19710162cdfe0fba4233e180f9ee96424002be4 status: 0 changed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    base release rc=0 2026-12-24T06:13:34Z

Revision 0
==========

Every stage gave the same slack as r09, and the final layout picture is the
same file as r09's byte for byte. The stages finished at these times::

    stage                    finished  figure (equal to r09's)
    synthesis                02:32     61,428 cells
    global route             02:43     -1.267 ns estimate, -0.047 ns after repair
    detailed route, antenna  03:08     -2.201 ns routed, extracted
    ECO round 1              03:35     -0.163 ns extracted
    ECO round 2              04:01     -0.132 ns extracted
    resize step              04:16     +0.065 ns
    shift hold ECO           04:40     shift hold -1.264 ns before it
    fill and final           04:42     setup +0.059 ns, hold +0.041 ns
    GDS and views            04:54
    sign-off                 05:39     SIGNOFF PASS

The sign-off and the project's checks::

    PASS  drc          3 of 3 items passed, 2702 s
    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_floorplan: 56 ok, 0 failed (6 x 1,421 flops, 8526 of 8526 scan flops on the chains)
    scan simulation: 12 passed, 0 failed
    reset simulation: 12 passed, 0 failed
    pad electromigration: 10 passed, 0 failed (VDD pads 57.99 mA, VSS pads 57.98 mA)
    sign-off verdict: PASS

``--record`` wrote the same 18 figures of ``vmu_chip`` as r09's, so those
rows of runs/signoff.csv did not change.

Revision 1
==========

The patched RTL's synthesis and the cone comparison gave the same netlist
change as in r11. The functional ECO added 70 cells (8 scan flops, 52 cone
gates, 4 leaf buffers, 5 split buffers and one antenna diode) and removed
the 19 gates of the three old cones. It put back 80,668 of the 80,796 decap
and fill cells that it had lifted and filled the gaps left with 108 fill
cells. The new registers went into chains 1, 2 and 5::

    scan chains: 1421 1423 1425 1421 1421 1423 flops

The repair found the lock path short on the routed wires and put a buffer
at the driver of each of the four long new nets. The shift stage put one
delay cell ahead of host_rdata[40], as in r11::

    new paths: setup slack -2.510 ns, hold slack 0.167 ns
    new net eco1_net24 (592 um): sg13g2_buf_8 at its driver eco1_g24/Y
    new net eco1_net25 (548 um): sg13g2_buf_8 at its driver eco1_g25/Y
    new net eco1_net27 (405 um): sg13g2_buf_8 at its driver eco1_g27/Y
    new net eco1_net26 (288 um): sg13g2_buf_8 at its driver eco1_g26/Y
    new paths after the wire buffers: setup slack 2.544 ns, hold slack 0.167 ns
    eco_shift fast: setup WNS 13.150 ns, TNS 0.000 ns, hold WNS -0.007 ns
    shift hold round 1: u_core/u_host/host_rdata[40]$_DFF_PN0_/D -0.007 ns
    shift hold: 1 delay cells
    final slow: setup WNS 0.059 ns, TNS 0.000 ns, hold WNS 0.041 ns
    final fast: setup WNS 5.164 ns, TNS 0.000 ns, hold WNS 0.041 ns

The new paths on the final extracted wires at the slow corner
(6_final_new_paths.rpt)::

    u_core/u_host/host_rdata[40]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.60    9.68    1.92 (MET)
    u_core/u_host/locked$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   11.52    9.01    2.51 (MET)
    u_core/u_host/bus_wdata[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)   11.50    8.39    3.12 (MET)

The ECO stages finished at 06:22 (functional ECO 06:06, repair 06:14,
shift stage 06:22), and the GDS and views at 06:33.

The sign-off and the project's checks on revision 1's database::

    PASS  slack        63 of 63 items passed, 123 s
    PASS  frozen       7 of 7 items passed, 357 s
    PASS  gatesim      16 of 16 items passed, 759 s
    PASS  lvs          27 of 27 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 2766 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS vmu_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    check_floorplan: 56 ok, 0 failed (chains 1421 to 1425, 8534 of 8534 scan flops on the chains)
    scan simulation: 12 passed, 0 failed
    reset simulation: 12 passed, 0 failed
    pad electromigration: 10 passed, 0 failed (VDD pads 58.04 mA, VSS pads 58.04 mA)
    sign-off verdict of vmu_chip_eco1: PASS
    make signoff rc=0 2026-12-24T07:23:08Z

``--record`` added the 17 figures of ``vmu_chip_eco1`` to runs/signoff.csv.
They are equal to r11's, and the file is kept in this folder as
signoff.csv. The layout picture of revision 1's final database (layout.png)
is the same file as r11's byte for byte.

``signoff run --release`` on the same files, with the release bars::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmu_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Release 1.1 (r09) against both levels of release 1.2 (r12)
   :header-rows: 1

   * - Figure
     - r09, vmu_chip
     - r12, vmu_chip
     - r12, vmu_chip_eco1
   * - setup slack (func and bist, slow)
     - +0.059124 ns
     - +0.059124 ns
     - +0.059124 ns
   * - hold slack, worst (shift, typical)
     - +0.040169 ns
     - +0.040169 ns
     - +0.040168 ns
   * - clock slew
     - 127.826 ps
     - 127.826 ps
     - 127.826 ps
   * - cells after synthesis
     - 61,428
     - 61,428
     - 61,387 (the patched RTL)
   * - standard-cell area
     - 1,137,041 um2
     - 1,137,041 um2
     - 1,138,055 um2
   * - power, workload
     - 70.43 mW
     - 70.43 mW
     - 70.50 mW
   * - IR drop
     - 0.573%
     - 0.573%
     - 0.573%
   * - registers on the chains
     - 6 x 1,421
     - 6 x 1,421
     - 1,421 to 1,425 (8,534)
   * - frozen figures
     - not applicable
     - not applicable
     - 74 cells added, 19 removed, 0 resized, 0 moved, 250 nets rerouted
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The cell count after synthesis of revision 1 is that of the patched RTL's
own synthesis (files.synth), 41 cells smaller than the base's. The database
keeps the base's cells and adds only the cones, and equivalence proves it
against that netlist. The goals of the ECO's plan hold: at most 120 cells
added, 19 removed and none moved.

Hand-off
========

``make handoff`` wrote 14 files in build/vmu_chip/handoff/ and 14 in
build/vmu_chip_eco1/handoff/ and read each back, with the worst slack
through each corner's views. The figures are the same for both levels::

    slow: worst slack max 0.059, min 0.041
    typ:  worst slack max 3.365, min 0.040
    fast: worst slack max 5.164, min 0.041
    build/vmu_chip/handoff/manifest.tsv: 14 files, commit c19710162cdfe0fba4233e180f9ee96424002be4, tree clean
    build/vmu_chip_eco1/handoff/manifest.tsv: 14 files, commit c19710162cdfe0fba4233e180f9ee96424002be4, tree clean

What was not run
================

``signoff run --early`` and CI were not run on this clone, since CI runs on
each landing (8 passed, 0 failed on 1d7f72d, whose scripts c197101 carries).
The kit's own deck inside the SRAM macros was not run; the sign-off treats
them as black boxes.
