=====================================================
r09: the clean build of 8d2c073 for release 1.1 (open)
=====================================================

Release 1.1 needs one ``make signoff`` of one commit in a fresh clone with an
empty build folder, then ``signoff run --release`` and ``make handoff`` on the
same files. 8d2c073 carries the SDC limit on A_DOUT, the floorplan check's
A_DOUT load item, ``make clock-tree`` and the shared next-drive search, so
every stage after synthesis was built again. Two runs of it have been
started, and neither reached the sign-off command, so release 1.1 is not
made.

The first run was stopped with its machine while in the first ECO round,
45 minutes or more after it started. Its build folder was lost with the
machine.

The second run started at 14:32 UTC on a machine that took about 1.8 times
as long for every stage (Intel Xeon at 2.0 GHz, 15 cores), with the default
4 threads to placement and 8 from the clock tree on::

    START Wed Dec 23 14:32:18 UTC 2026 commit 8d2c07391112e9510cb9e0c687d85007640ace21 status:[]

    stage                         started   r08's figure, repeated
    global route                  14:43     -1.267 / -40.785 ns
    detailed route                14:57     -2.201 ns routed (26 min 53 s)
    ECO round 1                   15:53     -0.163 ns extracted
    ECO round 2                   16:52     -0.132 ns extracted
    resize step                   17:40     +0.065 ns
    shift hold ECO                18:07     shift hold -1.264 ns before it
    fill and final                18:44     setup +0.059 ns, hold +0.041 ns

Every stage gave exactly r08's figures, as the flow's repeatability
predicts. The sign-off and the project's checks could not have ended before
the end of the working session, so the run was stopped at 18:49 UTC in the
GDS stage (metal fill), and its final database was used as the base of the revision 1
trial (runs/r10_eco1_trial). The note added to its log reads::

    KILLED Wed Dec 23 18:48:39 UTC 2026 at 6_gds (filler.py), to give the machine to the ECO trial

What is open
============

Release 1.1 still needs the whole run. On a machine like the second one the
flow takes about 4 h 15 min to the final database, and the sign-off about
another 90 minutes, so the run must start at the beginning of a working
session, with ``signoff run --release`` and ``make handoff`` started as soon
as ``make signoff`` ends.
