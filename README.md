# Wartane-VMU

Wartane-VMU is a twin-engine order-tracking vibration monitor in IHP SG13G2.
It reads sixteen serial ADC lanes and six shaft tachometers, resamples every
accelerometer channel to 64 samples per revolution of each shaft of its
engine, transforms each revolution with a 64-point real FFT, and keeps a
synchronous complex average and a mean square for every channel, shaft and
order from 1 to 32. A host loads the resampler coefficients and reads the
averages over a mode-0 SPI slave. The chip runs at 115.2 MHz with 11 SRAM
macros, full scan and a March C- memory BIST, in a pad ring for a 56-lead QFN.

![routed layout of revision 1](runs/r12_release12/layout.png)

## Targets and results

Measured figures name the run (see runs/README.rst) and the commit they come
from. The chip is revision 1, release 1.2, made by a functional ECO on the
final database of revision 0 (section Revision 1 below). r12 is release 1.2:
one `make signoff` of c197101 from an empty build folder in a fresh clone,
with no restart, which built and signed off revision 0 (`vmu_chip`) and then
revision 1 (`vmu_chip_eco1`) on its database, followed by
`signoff run --release` on both configurations and `make handoff` on the same
files (runs/r12_release12/record.rst). r09 is release 1.1, revision 0, and
r12's `vmu_chip` repeats every one of its figures. Timing rests on the kit's
SRAM Liberty at all three corners.

| target (specification) | release 1.2, `vmu_chip_eco1` (r12, c197101) | release 1.1, `vmu_chip` (r09, 8d2c073) |
|---|---|---|
| clk 115.2 MHz (8.68 ns), setup at slow 1.08 V 125 C with 5% OCV and 260 ps uncertainty | met: +0.059 ns in func and bist; the new paths +1.92 ns or more | met: +0.059 ns, no failing endpoint |
| hold at slow and fast, 50 ps uncertainty | met in every mode and corner, worst +0.040 ns (shift, typical) | met, worst +0.040 ns (shift, typical) |
| port budgets: adc_sd 60 ns, adc_fs 70 ns, spi 10 ns; spi_miso 9 pF, other outputs 10 pF | sdc check 33 of 33, port skew within its bars at all corners | the same |
| clock slew at most 150 ps | 127.8 ps at the typical corner | 127.8 ps at the typical corner |
| slew, capacitance and fanout within the cells' limits | met: no pin over in any mode or corner, the 704 A_DOUT pins judged against the macro's 64 fF | the same (heaviest A_DOUT load 11.2 fF) |
| A_DOUT lands in a register at the pins, with nothing between | all 704 A_DOUT nets, each to one register D pin (floorplan check) | the same, at most 38.8 um from its pin |
| utilization 53% of the free core (cells after scan replacement) | the base's floorplan (52.9%); 74 cells added on the final database | 52.9% at the floorplan; 61.4% on the final database, reported |
| outline (locked goal): die at most 7,044,000 um2 | 2,654 x 2,654 um (7,043,716 um2) | the same |
| signals on Metal1 to Metal5, power on Metal5, TopMetal1, TopMetal2 | floorplan check 56 ok, 0 failed on the final database | floorplan check 56 ok, 0 failed |
| static IR drop 3% per rail | 0.573% on VDD, 0.454% on VSS at 70.50 mW of workload power | 0.573% on VDD, 0.453% on VSS at 70.43 mW |
| supply pads within DC electromigration limits | busiest pad 14.80 mA (u_pad_vss_2) against 270 mA; VDD pads 58.04 mA, VSS pads 58.04 mA in all (10 passed) | busiest pad 14.78 mA against 270 mA (10 passed) |
| six scan chains, lengths within 5% | chains of 1,421, 1,423, 1,425, 1,421, 1,421 and 1,423 flops (8,534); scan simulation 12 passed; reset simulation 12 passed | 6 x 1,421 flops; scan simulation 12 passed; reset simulation 12 passed |
| lane throughput, at most 16.0 cycles per sample (FIGURE lane_cycles) | 16.00 | 16.00 |
| one March C- pass within 6,000 cycles (FIGURE bist_cycles) | 5,147 on the RTL; the BIST run passes on the final netlist | 5,147; passes on the final netlist |
| bench, coverage, mutants under signoff | all runs pass, on the patched RTL and, in gatesim (16 of 16), on the final netlist; lines 98.5%, branches 97.7%; mutants 93.3%, control 95.0% | all runs pass; lines 98.5%, branches 97.7%; mutants 28/30 and 19/20 |
| cells: planned 32,000 (estimate), locked limit 64,000 | 61,387 after synthesis of the patched RTL (8,534 registers); the database adds 74 cells to the base's | 61,428 after synthesis |
| DRC and LVS clean (IHP, no waiver) | LVS passes (27 of 27); DRC no marker in 863 rules with density | the same |
| ECO goals on the frozen figures (revision 1 only) | 74 cells added (at most 120), 19 removed (at most 19), 0 moved (at most 0), 0 resized, 250 nets rerouted | not applicable |

## What is closed and what is open

Wartane-VMU revision 1 is **signed off** on run r12, release 1.2. One
`make signoff` of c197101 from an empty build folder in a fresh clone gives

    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vmu_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

and the project's own checks pass on both final databases: the floorplan
check (56 ok, 0 failed on each), the scan simulation (12 passed on each,
6 x 1,421 flops in revision 0, 1,421 to 1,425 flops in revision 1), the reset
simulation (12 passed on each), the pad electromigration check (10 passed on
each) and the clock tree measure at slow and fast. signoff/pending does not
exist. `signoff run --release` on the same files, with the release bars,
gives

    SIGNOFF PASS vmu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS vmu_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Closed on r12, at both levels: setup and hold in every mode and corner;
clock slew and port skew; slew, capacitance and fanout; the bench, coverage
and mutants; crossings, structure, equivalence, RTL against the final
netlist, gate-level simulation (the BIST pass included, and the revision 1
cases on the ECO's netlist); LVS, DRC, routing, grid, macros, antennas,
power and IR; the port budgets with spi_miso at 9 pF; the goals (lane
cycles, BIST cycles, die area, and for revision 1 the frozen figures); the
read data in a register at every macro's pins; `make handoff` on both final
databases (14 files each, each read back by KLayout, OpenROAD or OpenSTA,
with a manifest at c197101, tree clean).

The macro's 64 fF limit on A_DOUT is held by two checks. OpenSTA ignores a
capacitance limit set on a macro's pin, so both mode SDCs set
`set_max_capacitance 0.064` on each SRAM macro cell, which the sign-off's
electrical check applies to all 704 A_DOUT pins. On r08's files a trial
limit of 4 fF failed all 704 pins (worst load 11.24 fF at slow), so the limit
is read. The floorplan check's read-data item also judges each A_DOUT net's
extracted load against 64 fF (heaviest 11.2 fF on r09 and r12), and fails for
all 11 macros on a SPEF whose capacitance unit was changed to 20 pF. The
clock slew of 127.8 ps has a known cause, given in doc/floorplan.rst (section
Clock tree): a register that r07's clock-slew step gave a leaf buffer lies on
a long leaf net since r08, where the step's 0.17 ns threshold was not
reached.

## Releases

A release is named by its commits, since the repository carries no tag.

| release | level | commit built | release commit | run | verdict |
|---|---|---|---|---|---|
| 1.0 | `vmu_chip`, revision 0 | flow 0543e18, sign-off configuration 0c0e0ca | 0cfc942 | r07 | SIGNOFF OPEN (electrical), not signed off; superseded |
| 1.1 | `vmu_chip`, revision 0 | 8d2c073 | f50672f, which adds runs/r09_release and documents on top of 8d2c073 | r09 | SIGNOFF PASS (29), and with --release (30) |
| 1.2 | `vmu_chip`, revision 0, rebuilt as the ECO's base | c197101 | 87c74ee, which adds runs/r12_release12 and these documents on top of c197101 | r12 | SIGNOFF PASS (29), and with --release (30); every figure equals r09's |
| 1.2 | `vmu_chip_eco1`, revision 1, the chip of this release | c197101 | 87c74ee, which adds runs/r12_release12 and these documents on top of c197101 | r12 | SIGNOFF PASS (30), and with --release (31) |

Release 1.1 repeats r08's signed-off chip exactly. r08 itself is no release,
because it was built at 71857b6 and brought forward to fd430be before its
sign-off ran. Release 1.2's revision 0 repeats release 1.1 exactly, layout
picture included, and its revision 1 repeats the figures of the trial r11,
which ran the same ECO scripts on a copy of r09's database.

Weaknesses outside the sign-off's checks:
- the kit's own SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid in
  their leaf cell RM_IHPSG13_1P_BLDRV, 1,024 metal1_pin_Offgrid markers a
  macro (11,264 on the chip) when the kit's deck is run inside the macros;
  the sign-off treats the kit's macros as black boxes, and the macros'
  origins in vmu_chip lie on the grid;
- three mutants survive with a written reason: 28 (the overrun counter's
  saturation at 255, unreachable because a held request stays about 40 frames
  inside the drop limit), 99 (a third entry in the FFT output queue, never
  reached under the interface's SPI timing; a proof did not finish in 25
  minutes) and 11, which drives A_BIST_REN of the 512x64 wrappers high in
  place of `~bist_wen`. The kit's data sheet of RM_IHPSG13_1P_512x64_c2_bm_bist
  (operation tables) makes A_BIST_REN and A_BIST_WEN high together a
  write-through, which writes the word as a write does and also puts it on
  A_DOUT. A collar compares the read-data register only two cycles after a
  read, when it holds that read's word, and the data path is held idle while
  BIST runs, so the mutant is equivalent at the chip's ports. No test was
  added;
- the equivalence of RTL and final netlist rests on 20,000 random cycles for
  245 of 28,643 compare points (the averager's squares), not on a proof;
- setup closes with 59 ps to spare (the resampler's lane 0 accumulator, from
  stage_valid[6]). The routed design starts 2.2 ns short on shaft 3's angle
  clock, whose cells the placer splits between channels R and F, and only
  the ECO rounds and the resize step on the extracted wires recover it;
- the ECO's antenna rounds inside route_changes (flow/routing.tcl, a base
  script that the ECO must not change) still name their gap fill ECO_FILL_n.
  In r11 and r12 the frozen check found no base cell moved, but the scheme
  does not rule out such a name meeting a base cell elsewhere;
- `duplicates` pairs eco/eco.mk's GDS and hand-off recipes with the base's
  (Makefile, flow/handoff.mk) and the first lines of eco/eco_shift.tcl with
  flow/shift_eco.tcl. They were left apart so that the base's files stay as
  release 1.1 built them.

## Revision 1 (ECO 1)

Revision 1 sets STATUS bit 11, LOCKED, when a shaft's lock state goes to
locked, lets IRQ_ENABLE bit 11 pass it to irq, and reads 0x01 in ID bits
47:40. doc/spec.rst and doc/interface.rst describe revision 1 as the current
chip and say what revision 0 lacks, and doc/design_review.rst keeps the
review of the change (E1 to E8). The base's RTL, bench and scripts stay as
they are, so make still builds revision 0 with the same stage digests.
eco/rtl.patch and eco/tb.patch are applied by make to a copy in
build/vmu_chip_eco1/src/, which eco/design.json names. eco/eco_cones.py
compares the synthesis of that copy with the base's and writes the new
registers and gates (8 registers and 52 gates, 19 old gates left without a
load), and eco/functional_eco.tcl places them in free sites on the base's
final database, stitches the new scan flops into the nearest chains with the
scan enable of their chain neighbours, clocks them from nearby leaves, and
routes the changed nets. eco/eco_repair.tcl puts a strong buffer next to the
driver of every new net over its slew or capacitance limit or longer than
150 um, then repairs only the new paths with every base cell held.
eco/eco_shift.tcl judges the new paths, the changed inputs and the pins
that new registers drive in shift mode, with the shift constraints alone,
and puts a delay cell ahead of a pin short of the hold margin. The final,
GDS and view stages follow as in the base, with the ECO's own fill named
eco1_fill_*. signoff/vmu_chip_eco1.toml signs it off with the chip's locked
limits and a [frozen] table.

The first trial, r10 (runs/r10_eco1_trial/record.rst), missed setup at
``u_host/locked`` by 0.318 ns, because a buffer stood halfway along a net of
a drive-1 gate. The trial r11 (runs/r11_eco1/record.rst) on copies of r09's
database then found, and fixed, a shift-mode hold miss of up to 2.401 ns at
the new registers' SCE pins, which hung on the scan_en pad's own net. r12
(runs/r12_release12/record.rst) is the clean run of release 1.2. Its ECO
added 74 cells and removed 19, moved and resized none and rerouted 250 nets,
and the new paths meet setup by 1.92 ns or more (host_rdata[40], behind its delay cell) on the final extracted wires, with every figure equal to r11's.

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It installs what it needs, then runs the model's tests, checks that the
cases regenerate unchanged, runs the bench and mutants under the sign-off
command (`signoff run signoff/vmu_chip.toml --only lock,design,bench,coverage,mutants`),
the flow through placement (`make ci-flow`), the early sign-off on the placed
database and the floorplan check, then makes revision 1's patched copy
(`make eco-src`) and runs its bench and mutants
(`signoff run signoff/vmu_chip_eco1.toml --only lock,design,bench,coverage,mutants`),
and ends with `N passed, N failed` (8 passed, 0 failed on a fresh clone of 1d7f72d with an empty HOME, 12 min 39 s).
`make signoff` builds the design to GDS and views, runs the whole sign-off
with `--record`, then the project's own checks (floorplan, scan simulation,
reset simulation, pad electromigration, clock tree at slow and fast); it
fails unless the verdict is PASS or OPEN. It then does the same for revision
1 on the base's final database. On r12's machine (15 cores at 2.6 GHz, 4 and
8 threads) the whole `make signoff` took 4 h 51 min: 2 h 10 min to revision
0's final database, 3 h 10 min to its sign-off and own checks, 51 min for the
ECO stages, GDS and views of revision 1, and 50 min for its sign-off and own
checks.

| make target | result |
|---|---|
| `make synth` | netlist and area report (build/vmu_chip/1_synth.v) |
| `make floorplan` | pad ring, macros, keep-out and power grid |
| `make place` | scan stitched, globally and detail placed database |
| `make ci-flow` | the flow through global placement, with its checks |
| `make check-floorplan` | the floorplan and scan targets on a placed database |
| `make cases` | regenerates tests/cases/ from the reference model |
| `make model-test` | the model's own tests |
| `make scan-sim` | flush and capture-and-unload through all six chains on the newest database |
| `make reset-sim` | four-state reset simulation of the RTL and the netlist (Icarus) |
| `make check-pad-em` | supply pad currents against the technology's DC current densities |
| `make eco` | routed database after the two repair rounds on the extracted wires |
| `make resize_eco` | routed database after the resize step on the second round's extracted wires |
| `make shift_eco` | routed database after the shift-mode hold ECO on extracted wires |
| `make views` | routed, filled GDS with seal ring and the hand-off views in build/vmu_chip/views/ |
| `make clock-tree` | insertion delay and skew of the routed tree by sink group, one corner a session (CLOCK_CORNER slow or fast) |
| `make signoff` | all of the above and the whole sign-off, then the same for revision 1 (`make signoff-eco1`) |
| `make eco1` | revision 1 on the base's final database: patched copy, synthesis, cones, placed and routed ECO, repair, shift hold stage, final database and GDS in build/vmu_chip_eco1/ |
| `make signoff-eco1` | views of revision 1, its sign-off (signoff/vmu_chip_eco1.toml) and the project's own checks on its database |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode and the scan chain listing, each read back, with a manifest, in build/vmu_chip/handoff/ |
| `make handoff-eco1` | the same for revision 1 in build/vmu_chip_eco1/handoff/ (`make handoff` runs it too) |

build/ may be a link to a folder outside the checkout; every stage reruns
when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 kit with the OpenROAD flow
scripts' ihp-sg13g2 platform where the machine holds them.

## Where things are

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `vmu_chip` |
| tb/ | the self-checking top-level bench |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | coefficient table and bench cases written by the model |
| flow/ | synthesis and physical design scripts, one per stage; SDC by mode in flow/sdc/ |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, floorplan, design review, integration notes |
| runs/ | the table of runs, run records and layout pictures |
