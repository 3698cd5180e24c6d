==============================================
r09: the clean build of 8d2c073, release 1.1
==============================================

Release 1.1 is one ``make signoff`` of one commit in a fresh clone with an
empty build folder, then ``signoff run --release`` and ``make handoff`` on the
same files. 8d2c073 carries the SDC limit on A_DOUT, the floorplan check's
A_DOUT load item, ``make clock-tree`` and the shared next-drive search, so
every stage after synthesis was built again. Three runs of it were started.
The third ran through without a restart or a pull, and release 1.1 is made
from it.

Runs that did not finish
========================

The first run was stopped with its machine while in the first ECO round,
45 minutes or more after it started. Its build folder was lost with the
machine.

The second run started at 14:32 UTC on a machine that took about 1.8 times
as long for every stage (Intel Xeon at 2.0 GHz, 15 cores). It reached the
final database at 18:44 with exactly r08's figures, and was stopped at 18:49
in the GDS stage, because the sign-off could not have ended inside the
working session. Its final database served as the base of the revision 1
trial r10. Its log ends::

    KILLED Wed Dec 23 18:48:39 UTC 2026 at 6_gds (filler.py), to give the machine to the ECO trial

The release run
===============

The third run used a fresh clone of 8d2c073 with ``build`` linked to an empty
folder, on an Intel Xeon at 2.6 GHz with 15 cores, at the default 4 threads
to placement and 8 from the clock tree on. Its script ran ``make signoff``,
then ``signoff run signoff/vmu_chip.toml --release --out build/signoff_release``,
and recorded the commit and the tree's state at both ends::

    START 2026-12-23T20:59:06Z commit 8d2c07391112e9510cb9e0c687d85007640ace21 status: 0 changed
    make signoff rc=0 2026-12-23T23:48:58Z
    release rc=0 2026-12-24T00:19:20Z
    END 2026-12-24T00:19:20Z commit 8d2c07391112e9510cb9e0c687d85007640ace21 status: 0 changed
    HANDOFF START 2026-12-24T00:19:54Z commit 8d2c07391112e9510cb9e0c687d85007640ace21 status: 0 changed
    handoff rc=0 2026-12-24T00:21:00Z commit 8d2c07391112e9510cb9e0c687d85007640ace21 status: 0 changed

``make handoff`` followed on the same files, started by hand as the script ended.

The stages started at these times; each gave the same slack as r08::

    stage                    started   figure (equal to r08's)
    synthesis                20:59     61,428 cells
    global route             21:03     -1.267 ns estimate
    detailed route           21:08     -2.201 ns routed, extracted
    ECO round 1              21:31     -0.163 ns extracted
    ECO round 2              21:57     -0.132 ns extracted
    resize step              22:22     +0.065 ns
    shift hold ECO           22:34     shift hold -1.264 ns before it
    fill and final           22:51     setup +0.059 ns, hold +0.041 ns
    GDS, views, sign-off     22:52     SIGNOFF PASS at 23:48

The sign-off and the project's checks::

    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2643 s
    check_floorplan: 56 ok, 0 failed
    scan simulation: 12 passed, 0 failed (6 x 1,421 flops)
    reset simulation: 12 passed, 0 failed
    pad electromigration: 10 passed, 0 failed
    sign-off verdict: PASS

``signoff run --release`` on the same files, with the release bars::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vmu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``--record`` wrote runs/signoff.csv with the same 18 figures as r08's, so the
file did not change and the tree stayed clean. A copy of it is kept in this
folder as signoff.csv.

Against r08
===========

Every figure that the sign-off reports is equal to r08's, and the final
layout picture is the same file byte for byte. The only difference between
the two runs is the commit. r08 was built with the flow of 71857b6 and
signed off at fd430be after a restart, and r09 was built in one pass at
8d2c073, whose SDCs also carry the 64 fF limit on the macro cells. That limit
changed no timing, and the electrical check now judges the 704 A_DOUT pins
against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (fd430be)
     - r09 (8d2c073)
   * - setup slack, func and bist, slow
     - +0.059 ns
     - +0.059124 ns
   * - hold slack, worst (shift, typical)
     - +0.040 ns
     - +0.040169 ns
   * - clock slew
     - 127.8 ps
     - 127.826 ps
   * - clock latency and skew (sign-off's figures)
     - 3.478 ns, 1.608 ns
     - 3.478 ns, 1.608 ns
   * - power, workload
     - 70.43 mW
     - 70.43 mW
   * - IR drop
     - 0.573%
     - 0.573%
   * - cells after synthesis
     - 61,428
     - 61,428
   * - standard-cell area
     - 1,137,041 um2
     - 1,137,041 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - A_DOUT heaviest extracted load
     - 11.0 fF
     - 11.2 fF (u_rev2)

The heaviest A_DOUT load reads 11.2 fF on r09 (u_rev2), where 8d2c073's
commit message gives 11.0 fF for r08. That figure was taken while the check
was written, and the 0.2 fF between them was not looked into, since every
other figure of the two databases is equal and both lie far below 64 fF.

The clock arrival table in doc/floorplan.rst (measured on r08) was measured
again by ``make clock-tree`` on r09 at slow and fast and is equal in every
entry.

Hand-off
========

``make handoff`` wrote 14 files in build/vmu_chip/handoff/ and read each
back (GDS and LEF by KLayout, netlists by OpenROAD, Liberty, SPEF and SDC by
OpenSTA, with the worst slack through each corner's views)::

    slow: worst slack max 0.059, min 0.041
    typ:  worst slack max 3.365, min 0.040
    fast: worst slack max 5.164, min 0.041
    build/vmu_chip/handoff/manifest.tsv: 14 files, commit 8d2c07391112e9510cb9e0c687d85007640ace21, tree clean

What was not run
================

``signoff run --early`` and CI were not run on this clone, since CI runs on
each landing. The kit's own deck inside the SRAM macros was not run; the
sign-off treats them as black boxes.
