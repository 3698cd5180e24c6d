==============================================
r14: release 1.3, revision 2 at 4e4f89c
==============================================

Release 1.3 is ``make signoff`` of 4e4f89c in a clone of that commit,
followed by ``signoff run --release`` and ``make handoff`` on the same files.
It is not a clean build from an empty folder. The layout stages were built
in the folder of r13 (runs/r13_rev2_trial/record.rst), which ran ca6d64e's
flow to the second ECO round, b9c39eb's resize step and the shift step, and
4e4f89c's electrical step. Their inputs have the same content at 4e4f89c,
so ``make`` found every stage up to the fill up to date when that folder was
moved under the clone, and built the final database, GDS and views there.

The run
=======

The clone of b9c39eb was started first with an empty build folder and
reached the second ECO round with the same figures as r13 (first round
extracted -4.850 ns). It was stopped there, once 4e4f89c existed, and its
own folder set aside. The clone was then brought to 4e4f89c and the run
script started again on r13's folder::

    START 2026-12-24T22:14:33Z commit b9c39eb1df081cff0fe73e51b2a7e7fb8b0341f9 status: 0 changed
    RESTART in rel14 with the layout stages of r13's folder (moved in), 2026-12-24T23:47:52Z
    START 2026-12-24T23:47:52Z commit 4e4f89c88e0f72f9986e1d94bb506e03e11d044d status: 0 changed
    make signoff rc=0 2026-12-25T00:46:27Z
    release rc=0 2026-12-25T01:12:39Z
    HANDOFF 2026-12-25T01:12:39Z commit 4e4f89c88e0f72f9986e1d94bb506e03e11d044d status: 0 changed
    handoff rc=0 2026-12-25T01:13:57Z
    END 2026-12-25T01:13:57Z commit 4e4f89c88e0f72f9986e1d94bb506e03e11d044d status: 1 changed

The one changed file at the end is runs/signoff.csv, which ``--record``
rewrote and which was set aside for the hand-off and put back (kept here as
signoff.csv).

The stages of r13's folder finished at these times (flow from 20:33)::

    stage                          finished  figure
    second ECO round, extracted    21:50     -1.060 ns
    resize step (b9c39eb)          22:32     +0.107 ns estimate on the same wires
    shift step                     22:48     shift hold repaired
    electrical step (4e4f89c)      23:38     1 macro pin buffered, 1 driver sized up, 33 nets rerouted
    fill                           23:46
    final, GDS, views (r14)        23:57     setup +0.109 ns, hold +0.036 ns (slow), +0.038 ns (fast)

Sign-off
========

::

    PASS  electrical   28 of 28 items passed, 84 s
    PASS  slack        63 of 63 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  gatesim      16 of 16 items passed, 891 s
    PASS  lvs          27 of 27 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 2708 s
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

The mutants check drew four survivors: 10 (A_BIST_REN of the 512x64
wrappers high), 12 (the enable of u_rev1's clock gate stuck at 1), 28 (the
overrun counter's saturation) and 99 (a third FFT output queue entry).

.. list-table:: Release 1.2 (r12) against release 1.3 (r14)
   :header-rows: 1

   * - Figure
     - r12, vmu_chip_eco1 (revision 1)
     - r14, vmu_chip (revision 2)
   * - setup slack (func and bist, slow)
     - +0.059124 ns
     - +0.109107 ns
   * - hold slack, worst (shift, typical)
     - +0.040168 ns
     - +0.031703 ns
   * - clock slew
     - 127.826 ps
     - 63.984 ps
   * - cells after synthesis
     - 61,387
     - 61,388 (8,534 registers)
   * - standard-cell area
     - 1,138,055 um2
     - 1,143,620 um2
   * - power, workload
     - 70.50 mW
     - 70.56 mW
   * - IR drop, VDD and VSS
     - 0.573%, 0.454%
     - 0.498%, 0.443%
   * - registers on the chains
     - 1,421 to 1,425 (8,534)
     - 1,422 to 1,423 (8,534)
   * - busiest supply pad
     - 14.80 mA
     - 15.23 mA (u_pad_vss_2)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Hand-off
========

``make handoff`` wrote 14 files in build/vmu_chip/handoff/ and read each
back, with the worst slack through each corner's views::

    slow: worst slack max 0.109, min 0.036
    typ:  worst slack max 3.096, min 0.032
    fast: worst slack max 4.801, min 0.038
    build/vmu_chip/handoff/manifest.tsv: 14 files, commit 4e4f89c88e0f72f9986e1d94bb506e03e11d044d, tree clean

What was not run
================

No ``make signoff`` of 4e4f89c from an empty build folder was run, so the
release rests on stages built across three commits with the same digests.
CI ran on a fresh clone of 4e4f89c with an empty HOME (7 passed, 0 failed,
8 min 54 s). ``signoff run --early`` was run only by CI, on its own placed
database. No chip-level gate simulation with SDF delays of the final
netlist was run; the timed reset sweep covers each wrapper alone.
