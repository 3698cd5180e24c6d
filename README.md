# Wartane-VMU

Wartane-VMU is a twin-engine order-tracking vibration monitor in IHP SG13G2.
It reads sixteen serial ADC lanes and six shaft tachometers, resamples every
accelerometer channel to 64 samples per revolution of each shaft of its
engine, transforms each revolution with a 64-point real FFT, and keeps a
synchronous complex average and a mean square for every channel, shaft and
order from 1 to 32. A host loads the resampler coefficients and reads the
averages over a mode-0 SPI slave. The chip runs at 115.2 MHz with 11 SRAM
macros, full scan and a March C- memory BIST, in a pad ring for a 56-lead QFN.

![routed layout](runs/r07_release/layout.png)

## Targets and results

Measured figures name the run (see runs/README.rst) and the commit they come
from. r07 was built by `make views` and `make signoff` from an empty build
folder in a fresh clone, on the flow of 0543e18 and the sign-off
configuration of 0c0e0ca; its record is runs/r07_release/record.rst. Timing
rests on the kit's SRAM Liberty at all three corners.

| target (specification) | measured | run, commit |
|---|---|---|
| clk 115.2 MHz (8.68 ns), setup at slow 1.08 V 125 C with 5% OCV and 260 ps uncertainty | met: +0.104 ns in func and bist, no failing endpoint (r06 -0.194 ns) | r07, 0543e18 |
| hold at slow and fast, 50 ps uncertainty | met in every mode and corner, worst +0.039 ns (shift, fast) | r07, 0543e18 |
| port budgets: adc_sd 60 ns, adc_fs 70 ns, spi 10 ns; spi_miso 9 pF, other outputs 10 pF | sdc check 33 of 33, port skew within its bars at all corners | r07, 0543e18 |
| clock slew at most 150 ps | 76.1 ps at the typical corner, no register over (r06 156.3 ps) | r07, 0543e18 |
| slew, capacitance and fanout within the cells' limits | open: 3 slew pins at slow (worst 2.533 ns against 2.507 ns) and 5 A_DOUT pins of u_rev0, u_rev1 and u_coef over the macro's 64 fF (worst 76.3 fF at slow, 68.6 fF at typical) | r07, 0543e18 |
| utilization 53% of the free core (cells after scan replacement) | 52.9% at the floorplan (judged); 61.5% on the final database, reported (clock tree 51,932, hold 37,306, repair 65,436, antenna diodes 2,428 um2 added) | r07, 0543e18 |
| outline (locked goal): die at most 7,044,000 um2 | 2,654 x 2,654 um (7,043,716 um2), core side fixed at 1,893.12 um | r07, 0543e18 |
| signals on Metal1 to Metal5, power on Metal5, TopMetal1, TopMetal2 | floorplan check 45 ok, 0 failed on the final database; no net above Metal5 | r07, 0543e18 |
| static IR drop 3% per rail | 0.487% on VDD and 0.479% on VSS at 70.19 mW of workload power | r07, 0543e18 |
| supply pads within DC electromigration limits | busiest pad 14.68 mA (u_pad_vss_2) against 270 mA; VDD pads 57.78 mA, VSS pads 57.79 mA in all (`make check-pad-em`, 10 passed) | r07, 0543e18 |
| six scan chains, lengths within 5% | 6 x 1,421 flops traced on the final database; flush and capture-and-unload pass on every chain (`make scan-sim`, 12 passed); reset simulation 12 passed | r07, 0543e18 |
| lane throughput, at most 16.0 cycles per sample (FIGURE lane_cycles) | 16.00 | r07, 0543e18 (bench) |
| one March C- pass within 6,000 cycles (FIGURE bist_cycles) | 5,147 on the RTL; the BIST run passes on the final netlist (gatesim, test=bist, four seeds) | r07, 0543e18 |
| bench, coverage, mutants under signoff | all runs pass; lines 98.5%, branches 97.7%; mutants 28/30 and 19/20 | r07, 0543e18 |
| cells: planned 32,000 (estimate), locked limit 64,000 | 61,428 after synthesis (56,756 logic cells, 8,526 registers) | r07, 0543e18 |
| DRC and LVS clean (IHP, no waiver) | LVS passes (27 of 27, macros and pads as black boxes); DRC: no marker in 863 rules with density (667 markers where bond pads meet their I/O cells lie inside the kit's black boxes and are not counted) | r07, 0543e18 |

## What is closed and what is open

Wartane-VMU is **not signed off**. The whole sign-off of r07 (`make signoff`
from an empty build folder) gives

    SIGNOFF OPEN vmu_chip (not signed off): 28 passed; open: electrical

and the project's own checks all pass on its final database. `signoff run
--release` on the same files applies the release bars, under which an open
item fails, and gives

    SIGNOFF FAIL vmu_chip (not signed off): 29 passed; failed: electrical

**Release 1.0** (tag v1.0) is the commit that brings this README. Its
figures are those of r07, built from an empty build folder in a fresh clone
of main on the flow of 0543e18 and the sign-off configuration of 0c0e0ca;
the release commit adds only this README, the run record and documents to
0c0e0ca, so a clean checkout of it builds the same files. It goes out not
signed off, with the open item below.

Closed on r07: setup and hold in every mode and corner; clock slew and port
skew; the bench, coverage and mutants; crossings, structure, equivalence, RTL
against the final netlist, gate-level simulation (the BIST pass included);
LVS, DRC, routing, grid, macros, antennas, power and IR; the port budgets
with spi_miso at 9 pF; the goals (lane cycles, BIST cycles, die area); the
floorplan check (45 ok), the scan simulation (12 passed, 6 x 1,421 flops),
the reset simulation (12 passed) and the pad electromigration check (10
passed); `make handoff` on the final database (14 files, each read back by
KLayout, OpenROAD or OpenSTA, with a manifest).

Open, listed in signoff/pending with its best figure and cause:
- electrical: 3 slew pins at slow in shaft 3's angle clock (2.533 ns
  against 2.507 ns, a net that the second ECO round changed and timed on its
  Steiner tree) and 5 A_DOUT pins of u_rev0, u_rev1 and u_coef over the
  macro's 64 fF (worst 76.3 fF at slow on u_rev0 bit 2).

Further weaknesses, outside the sign-off's checks:
- read data at the macro pins: on r07's final database, as on r06's, 79 of
  the 704 A_DOUT nets carry a repair buffer before their read register and
  255 registers lie more than 60 um from their pin, against the
  specification's rule that A_DOUT lands in a register at the pins with
  nothing between. Fixing the registers at the pins before placement left 5
  overflows in the global route after repair (runs/r07_release/record.rst);
  this is also the cause of the A_DOUT capacitance misses;
- the kit's own SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid in
  their leaf cell RM_IHPSG13_1P_BLDRV, 1,024 metal1_pin_Offgrid markers a
  macro (11,264 on the chip) when the kit's deck is run inside the macros;
  the sign-off treats the kit's macros as black boxes, and the macros'
  origins in vmu_chip lie on the grid;
- two mutants survive with a written reason: 28 (the overrun counter's
  saturation at 255, unreachable because a held request stays about 40 frames
  inside the drop limit) and 99 (a third entry in the FFT output queue, never
  reached under the interface's SPI timing; a proof did not finish in 25
  minutes). Mutant 11 drives A_BIST_REN of the 512x64 wrappers high in
  place of `~bist_wen`; it is equivalent under the kit's macro model, which
  makes an access of A_BIST_WEN or A_BIST_REN and a write of A_BIST_WEN
  alone, and the macro's behaviour with both high was not looked up. No test
  was added;
- the equivalence of RTL and final netlist rests on 20,000 random cycles for
  244 of 28,643 compare points (the averager's squares), not on a proof.

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It installs what it needs, then runs the model's tests, checks that the
cases regenerate unchanged, runs the bench and mutants under the sign-off
command (`signoff run signoff/vmu_chip.toml --only lock,design,bench,coverage,mutants`),
the flow through placement (`make ci-flow`), the early sign-off on the placed
database and the floorplan check, and ends with `N passed, N failed`
(6 passed, 0 failed on a fresh clone of cce42a0, about 15 min).
`make signoff` builds the design to GDS and views, runs the whole sign-off
with `--record`, then the project's own checks (floorplan, scan simulation,
reset simulation, pad electromigration); it fails unless the verdict is PASS
or OPEN. On 8 threads the flow takes about two hours and the sign-off run about 50 minutes (r07).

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
| `make signoff` | all of the above and the whole sign-off |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode and the scan chain listing, each read back, with a manifest, in build/vmu_chip/handoff/ |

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
