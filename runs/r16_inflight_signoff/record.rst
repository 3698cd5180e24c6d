=======================================================
r16: sign-off of 1345b24, with the bench's inflight run
=======================================================

r16 is one ``make signoff`` of 1345b24 in a fresh clone with an empty build
folder, without a restart, followed by ``signoff run --release`` and
``make handoff`` on the same files. 1345b24 adds the bench's inflight run
to release 1.3 (r15, 55f7c67) and changes no RTL, constraint or flow file,
so r16 builds the same chip and runs the sign-off with nine bench runs in
place of eight.

The inflight run
================

The run turns shafts 0 and 3 at 334 frames a revolution. The REVn irq of
each shaft's first revolution after its lock gives the cycle at which the
next one will be averaged, one period later. HOLD of that engine is then
written to take effect 1,150 cycles before that cycle, while the FFT has
the block and before the averager starts on it. irq carries HELD alone,
and AVG_ENGINE is read as soon as HELD rises. HELD must rise once and stay
high while HOLD is set, the count read at HELD must equal the count
afterwards, and FFT_ENGINE and AVG_ENGINE must show the block transformed
and averaged, not discarded. At the end rst_n falls in the cycle before the
lock of shaft 5 would set STATUS.LOCKED, with the lock-to-irq latency of
shaft 0, and every register is read after the reset.

The run passes on the RTL and on both netlists from every start (the same
lines in each log)::

    lock of shaft 0: irq rises 8 cycles after the lock edge
    first revolutions averaged at cycles 1160197 and 1178693, 4339 and 4403 cycles after their edges
    HOLD0 against a block in the FFT: HOLD written by cycle 1543812, 1153 cycles before the predicted end of averaging, HELD rose at cycle 1544965
    HOLD1 against a block in the FFT: HOLD written by cycle 1562308, 1153 cycles before the predicted end of averaging, HELD rose at cycle 1563461
    run inflight: 1588384 clk cycles, 33 SPI frames, 0 errors
    BENCH PASS

Two one-line faults, each applied alone to a copy of the RTL and built with
the sign-off's Verilator command, make the run fail::

    vmu_fft.sv line 655, "assign fft_busy[1] = busy_count[0] != 2'd0;" in place of fft_busy[0]
    ERROR: HOLD0 against a block in the FFT: HELD0 rose at cycle 1543815 and fell at cycle 1544056 with HOLD set
    ERROR: HOLD0 against a block in the FFT: AVG_ENGINE 0 reads 1 once HELD0 is 1 and 2 later, so a revolution was averaged while HELD

    vmu_tach.sv line 356, "lock_event <= '0;" removed from the reset branch
    ERROR: after a chip reset one cycle before a lock sets LOCKED: STATUS reads 0000000000000800, expected 0

Stuck at 0, fft_busy[1] makes the HOLD1 half fail the same way (HELD1 rose
3 cycles after HOLD and fell 241 cycles later).

The run
=======

The run script wrote these lines::

    START 2026-12-26T08:02:37Z commit 1345b24c71425b87070673db5e8d2c5e63a45c42 status: 0 changed
    make signoff rc=0 2026-12-26T10:51:14Z
    release rc=0 2026-12-26T11:24:15Z
    HANDOFF 2026-12-26T11:24:15Z commit 1345b24c71425b87070673db5e8d2c5e63a45c42 status: 0 changed
    handoff rc=0 2026-12-26T11:25:17Z
    END 2026-12-26T11:25:17Z commit 1345b24c71425b87070673db5e8d2c5e63a45c42 status: 0 changed

The flow took 2 h 0 min from the empty folder to the views (synthesis 08:03,
placement 08:06, global route 08:14, detailed route and antennas 08:42,
ECO rounds 09:20, resize 09:36, shift 09:48, electrical and final 09:53,
GDS 10:01, views 10:02), and the sign-off with the own checks 49 minutes.
CI ran on a fresh clone of the same commit beside the first 11 minutes of
the flow.

Sign-off
========

::

    PASS  bench        13 of 13 items passed, 93 s
    PASS  gatesim      18 of 18 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1130 s
    PASS  lvs          27 of 27 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 2715 s
    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_floorplan: 56 ok, 0 failed (8534 of 8534 scan flops on the chains)
    scan simulation: 12 passed, 0 failed
    reset simulation: 12 passed, 0 failed
    memory reset sweep: PASS: 12 passed, 0 failed
    pad electromigration: 10 passed, 0 failed (VDD pads 58.10 mA, VSS pads 58.09 mA)
    sign-off verdict: PASS

``signoff run --release`` on the same files::

    PASS  gatesim      18 of 18 items passed, 1245 s
    SIGNOFF PASS vmu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench check notes that the nine runs took 45 to 47 s in all, over the
40 s it advises. The mutants check drew the same four survivors as r15
(10, 12, 28 and 99), 27 of 30 and 19 of 20 caught.

Against r15
===========

``--record`` rewrote runs/signoff.csv, and it came out the same as the
committed file. Setup slack +0.109107 ns, hold +0.031703 ns (shift,
typical), clock slew 63.984 ps, 61,388 cells after synthesis (8,534
registers), 1,143,620 um2 of cells, 70.56 mW, IR drop 0.498% on VDD, DRC 0
and LVS 27 of 27 all equal r15's. The clock tree measure at slow printed
the arrival figures of doc/floorplan.rst (registers 3.178, 3.562 and
4.680 ns), and the final layout picture is the same file as
runs/r15_release13_clean/layout.png byte for byte, so it is not committed
again.

Hand-off
========

``make handoff`` wrote and read back its 14 files::

    slow: worst slack max 0.109, min 0.036
    typ:  worst slack max 3.096, min 0.032
    fast: worst slack max 4.801, min 0.038
    build/vmu_chip/handoff/manifest.tsv: 14 files, commit 1345b24c71425b87070673db5e8d2c5e63a45c42, tree clean

What was not run
================

No chip-level simulation with SDF delays was run, and the memory reset
sweep judges each wrapper alone (README, weaknesses). Where inside a
revolution's processing HOLD lands is known from probes on a copy of the
RTL, not from the ports (README, weaknesses).
