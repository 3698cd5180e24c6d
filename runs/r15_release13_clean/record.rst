==================================================
r15: release 1.3, a clean build of revision 2
==================================================

r15 is one ``make signoff`` of 55f7c67 in a fresh clone with an empty build
folder, without a restart, followed by ``signoff run --release`` and
``make handoff`` on the same files. 55f7c67 adds only records and documents
to 4e4f89c, the commit that r14 (runs/r14_release13/record.rst) built from
the layout stages of the trial r13. r15 repeats that build from the RTL in
one pass and is the release build of revision 2.

The run
=======

The clone had no build folder of its own before the run. The run script
wrote these lines::

    START 2026-12-25T01:32:24Z commit 55f7c674180b3c0b0e6e942275bdaf8166347099 status: 0 changed
    make signoff rc=0 2026-12-25T04:55:12Z
    release rc=0 2026-12-25T05:22:25Z
    HANDOFF 2026-12-25T05:22:25Z commit 55f7c674180b3c0b0e6e942275bdaf8166347099 status: 0 changed
    handoff rc=0 2026-12-25T05:23:37Z
    END 2026-12-25T05:23:37Z commit 55f7c674180b3c0b0e6e942275bdaf8166347099 status: 0 changed

runs/signoff.csv, which ``--record`` rewrote, was set aside for the
hand-off and put back. It came out the same as the committed file, so the
tree was clean at the end and the file is unchanged.

Every stage, synthesis included, ran in this folder. The stages finished at
these times, with the slack that each stage log gives::

    stage                          finished  setup WNS, slow (ns)
    synthesis                      01:33     (61,388 cells)
    placement                      01:36
    clock tree and repair          01:37     +0.320
    global route, repaired         01:42     -0.075
    detailed route, antennas       02:20     -3.049 extracted
    first ECO round                02:52     -4.850 extracted
    second ECO round               03:10     -1.060 extracted
    resize step                    03:32     +0.107 estimate on the same wires
    shift step                     03:45
    electrical step                03:53     1 macro pin buffered, 1 driver sized up
    final, GDS, views              04:04     +0.109; hold +0.036 (slow), +0.038 (fast)

Each figure of the step table in doc/floorplan.rst (measured on r14) came
out the same here.

Sign-off
========

::

    PASS  electrical   28 of 28 items passed, 129 s
    PASS  slack        63 of 63 items passed, 137 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  gatesim      16 of 16 items passed, 838 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  lvs          27 of 27 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 2775 s
    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_floorplan: 56 ok, 0 failed (8534 of 8534 scan flops on the chains)
    scan simulation: 12 passed, 0 failed
    reset simulation: 12 passed, 0 failed
    memory reset sweep: PASS: 12 passed, 0 failed
    pad electromigration: 10 passed, 0 failed (VDD pads 58.10 mA, VSS pads 58.09 mA)
    sign-off verdict: PASS

``signoff run --release`` on the same files::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check drew the same four survivors as r14: 10 (A_BIST_REN of
the 512x64 wrappers high), 12 (the enable of u_rev1's clock gate stuck at
1), 28 (the overrun counter's saturation) and 99 (a third FFT output queue
entry).

Against r14
===========

Every figure in the sign-off's report equals r14's, except the time of the
RTL simulation (62.8 s against 36.5 s). The clock tree measure at slow and
fast (``make clock-tree``) printed the same tables, the final layout
picture (layout.png) is the same file as r14's byte for byte, and the
synthesized netlist is the same file. The GDS and the SPEF files differ in
their date stamps.

.. list-table:: r15 figures, equal to r14's
   :header-rows: 1

   * - Figure
     - r15, vmu_chip (revision 2)
   * - setup slack (func and bist, slow)
     - +0.109107 ns
   * - hold slack, worst (shift, typical)
     - +0.031703 ns
   * - clock slew
     - 63.984 ps
   * - cells after synthesis
     - 61,388 (8,534 registers)
   * - standard-cell area
     - 1,143,620 um2
   * - power, workload
     - 70.56 mW
   * - IR drop, VDD and VSS
     - 0.498%, 0.443%
   * - registers on the chains
     - 1,422 to 1,423 (8,534)
   * - DRC markers, router violations
     - 0, 0

Hand-off
========

``make handoff`` wrote 14 files in build/vmu_chip/handoff/ and read each
back, with the worst slack through each corner's views::

    slow: worst slack max 0.109, min 0.036
    typ:  worst slack max 3.096, min 0.032
    fast: worst slack max 4.801, min 0.038
    build/vmu_chip/handoff/manifest.tsv: 14 files, commit 55f7c674180b3c0b0e6e942275bdaf8166347099, tree clean

What was not run
================

No chip-level simulation with SDF delays was run, and the memory reset
sweep judges each wrapper alone (README, weaknesses). CI ran on 4e4f89c
for r14; the commits since then change only records and documents.
