# Wartane-VMU

Wartane-VMU is a twin-engine order-tracking vibration monitor in IHP SG13G2.
It reads sixteen serial ADC lanes and six shaft tachometers, resamples every
accelerometer channel to 64 samples per revolution of each shaft of its
engine, transforms each revolution with a 64-point real FFT, and keeps a
synchronous complex average and a mean square for every channel, shaft and
order from 1 to 32. A host loads the resampler coefficients and reads the
averages over a mode-0 SPI slave. The chip runs at 115.2 MHz with 11 SRAM
macros, full scan and a March C- memory BIST, in a pad ring for a 56-lead QFN.

![routed layout of revision 2](runs/r15_release13_clean/layout.png)

## Targets and results

Measured figures name the run (see runs/README.rst) and the commit they come
from. The chip is revision 2, release 1.3, built from its RTL by the flow.
r15 is release 1.3: one `make signoff` of 55f7c67 from an empty build folder
in a fresh clone, without a restart, followed by `signoff run --release` and
`make handoff` on the same files (runs/r15_release13_clean/record.rst).
55f7c67 adds only records and documents to 4e4f89c, and every figure of r15
equals that of r14, the earlier build of 4e4f89c on layout stages carried
over from a trial. r16 repeats that build and sign-off at 1345b24, which
adds the bench's inflight run and changes no RTL, constraint or flow file,
and every figure of r16 equals r15's (runs/r16_inflight_signoff/record.rst).
r12 is release 1.2, revision 1, made by a functional ECO
on revision 0. Timing rests on the kit's SRAM Liberty at all three corners.

| target (specification) | release 1.3, revision 2 (r16, 1345b24; r15, 55f7c67 the same) | release 1.2, revision 1 (r12, c197101) |
|---|---|---|
| clk 115.2 MHz (8.68 ns), setup at slow 1.08 V 125 C with 5% OCV and 260 ps uncertainty | met: +0.109 ns in func and bist, no failing endpoint | met: +0.059 ns |
| hold at slow and fast, 50 ps uncertainty | met in every mode and corner, worst +0.032 ns (shift, typical) | met, worst +0.040 ns (shift, typical) |
| port budgets: adc_sd 60 ns, adc_fs 70 ns, spi 10 ns; spi_miso 9 pF, other outputs 10 pF | sdc check 33 of 33; port skew at most 0.221 ns on clk and 0.715 ns on spi_sck at slow, within their bars | the same checks passed |
| clock slew at most 150 ps | 64.0 ps at the typical corner | 127.8 ps |
| slew, capacitance and fanout within the cells' limits | met: no pin over in any mode or corner, the 704 A_DOUT pins judged against the macro's 64 fF | the same |
| A_DOUT lands in a register at the pins, with nothing between | all 704 A_DOUT nets, each to one register D pin, at most 44.0 um from its pin, heaviest load 12.0 fF (floorplan check) | the same |
| utilization 53% of the free core (cells after scan replacement) | 53.4% at the final database check (987,977 um2 of 1,851,454 um2) | 52.9% at the floorplan |
| outline (locked goal): die at most 7,044,000 um2 | 2,654 x 2,654 um (7,043,716 um2) | the same |
| signals on Metal1 to Metal5, power on Metal5, TopMetal1, TopMetal2 | floorplan check 56 ok, 0 failed on the final database | the same |
| static IR drop 3% per rail | 0.498% on VDD, 0.443% on VSS at 70.56 mW of workload power | 0.573% and 0.454% at 70.50 mW |
| supply pads within DC electromigration limits | busiest pad 15.23 mA (u_pad_vss_2) against 270 mA; VDD pads 58.10 mA, VSS pads 58.09 mA in all (10 passed) | busiest pad 14.80 mA (10 passed) |
| six scan chains, lengths within 5% | chains of 1,422, 1,423, 1,422, 1,422, 1,422 and 1,423 flops (8,534); scan simulation 12 passed; reset simulation 12 passed | 1,421 to 1,425 flops |
| lane throughput, at most 16.0 cycles per sample (FIGURE lane_cycles) | 16.00 | 16.00 |
| one March C- pass within 6,000 cycles (FIGURE bist_cycles) | 5,147 on the RTL; the BIST run passes on the final netlist | 5,147 |
| bench, coverage, mutants under signoff | all 9 runs pass on the RTL and, in gatesim (18 of 18), on the synthesized and final netlists (r15: 8 runs, 16 of 16); lines 98.5%, branches 97.7%; mutants 27 of 30 and 19 of 20 | all runs pass; mutants 93.3%, control 95.0% |
| a chip reset keeps every memory word but the one being written | memory reset sweep 12 of 12 (each wrapper, RTL and timed netlist); resets run compares u_coef and an u_avg0 block | not met (fault F1) |
| cells: planned 32,000 (estimate), locked limit 64,000 | 61,388 after synthesis (8,534 registers), 71,202 placed | 61,387 |
| DRC and LVS clean (IHP, no waiver) | LVS passes (27 of 27); DRC no marker | the same |

## What is closed and what is open

Wartane-VMU revision 2 is **signed off** on run r16, a clean build of
1345b24, which is release 1.3's chip with the bench's inflight run added.
`make signoff` from an empty build folder gave

    SIGNOFF PASS vmu_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks passed on the final database: the floorplan
check (56 ok, 0 failed), the scan simulation (12 passed), the reset
simulation (12 passed), the memory reset sweep (12 passed), the pad
electromigration check (10 passed) and the clock tree measure at slow and
fast. `signoff run --release` on the same files gave

    SIGNOFF PASS vmu_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

and `make handoff` wrote and read back its 14 files, with a manifest at
1345b24 and a clean tree. signoff/pending does not exist, and nothing is
open in the sign-off. r15, the release build of 1.3 at 55f7c67, gave the
same verdicts with the eight runs that the bench had then.

Closed on r16, as on r15: setup and hold in every mode and corner; clock slew and port
skew; slew, capacitance and fanout; the bench, coverage and mutants;
crossings, structure, equivalence, RTL against the final netlist,
gate-level simulation (the BIST pass included); LVS, DRC, routing, grid,
macros, antennas, power and IR; the port budgets with spi_miso at 9 pF; the
goals (lane cycles, BIST cycles, die area); the read data in a register at
every macro's pins.

The macro's 64 fF limit on A_DOUT is held by two checks. OpenSTA ignores a
capacitance limit set on a macro's pin, so both mode SDCs set
`set_max_capacitance 0.064` on each SRAM macro cell, which the sign-off's
electrical check applies to all 704 A_DOUT pins. The floorplan check's
read-data item also judges each A_DOUT net's extracted load against 64 fF
(heaviest 12.0 fF on r15).

Weaknesses outside the sign-off's checks:
- the kit's own SRAM layouts hold a Metal1 pin box 1 nm off the 5 nm grid in
  their leaf cell RM_IHPSG13_1P_BLDRV, 1,024 metal1_pin_Offgrid markers a
  macro when the kit's deck is run inside the macros; the sign-off treats
  the kit's macros as black boxes, and the macros' origins in vmu_chip lie
  on the grid;
- four mutants survive: 28 (the overrun counter's saturation at 255,
  unreachable because a held request stays about 40 frames inside the drop
  limit), 99 (a third entry in the FFT output queue, never reached under the
  interface's SPI timing), 10 (A_BIST_REN of the 512x64 wrappers driven high
  in place of `~bist_wen`, which the data sheet's operation tables make a
  write-through; a collar compares the read-data register only two cycles
  after a read, and the data path is idle during BIST, so it is equivalent
  at the ports) and 12 (the enable of u_rev1's clock gate stuck at 1, which
  clocks the macro in idle cycles with A_MEN and A_BIST_MEN low, where the
  kit's model does nothing, so only power changes). No test was added for
  them;
- the inflight run writes HOLD to take effect 1,150 cycles before the
  predicted end of a revolution's averaging. That lies between the FFT
  taking the block (about 1,375 cycles before the end) and the averager
  starting on it (about 910 cycles before), figures measured with probes on
  a copy of the RTL and not given in the specification. The counters show
  that the FFT took the block before HOLD, but no port shows that the
  averager had not yet started, so a design whose averager started earlier
  would pass the run without the case being tested;
- the same run asserts rst_n against the lock of shaft 5 with the
  lock-to-irq latency of shaft 0 (8 cycles), since shaft 5's cannot be seen
  before the reset. That the reset meets the lock in flight is shown only
  by the run failing when lock_event loses its reset value (STATUS reads
  0x800 after the reset);
- the bench's nine runs take 43 to 47 s together, over the 40 s that the
  sign-off command advises, which slows its gatesim and mutants checks;
- the equivalence of RTL and final netlist rests on 20,000 random cycles for
  the averager's squares, not on a proof;
- setup closes with 109 ps to spare. The placer splits the tach unit's
  engine 1 between channels R and F, and the routed design starts 3.05 ns
  short; only the ECO rounds, the resize step at three slew limits and the
  electrical step on the extracted wires recover it (doc/floorplan.rst);
- the memory reset sweep judges each wrapper alone, with ideal clock and
  reset nets, one corner and a pin model of its own (the macro's setup and
  hold windows from its Liberty), since the kit's SRAM model ignores timing
  violations; a chip-level simulation of the final netlist with SDF delays
  was not run. The bench cannot show the fault, since it runs without
  delays;
- the ECO scripts of revision 1 in eco/ no longer run at this commit (their
  patches are in rtl/ and tb/). `duplicates` pairs eco/eco.mk's GDS and
  hand-off recipes with the base's, scripts/mem_reset/synth.tcl's mapping
  with flow/synth.tcl's, and the per-pin-group window blocks of
  scripts/mem_reset/mem_reset_tb.sv with each other.

## Releases

A release is named by its commits, since the repository carries no tag.

| release | level | commit built | release commit | run | verdict |
|---|---|---|---|---|---|
| 1.0 | `vmu_chip`, revision 0 | flow 0543e18, sign-off configuration 0c0e0ca | 0cfc942 | r07 | SIGNOFF OPEN (electrical), not signed off; superseded |
| 1.1 | `vmu_chip`, revision 0 | 8d2c073 | f50672f, which adds runs/r09_release and documents on top of 8d2c073 | r09 | SIGNOFF PASS (29), and with --release (30) |
| 1.2 | `vmu_chip`, revision 0, rebuilt as the ECO's base | c197101 | 87c74ee, which adds runs/r12_release12 and documents on top of c197101 | r12 | SIGNOFF PASS (29), and with --release (30); every figure equals r09's |
| 1.2 | `vmu_chip_eco1`, revision 1 | c197101 | 87c74ee | r12 | SIGNOFF PASS (30), and with --release (31) |
| 1.3 (first build) | `vmu_chip`, revision 2 | 4e4f89c, with layout stages carried over from r13's folder | 73dad31, which adds runs/r14_release13 | r14 | SIGNOFF PASS (29), and with --release (30); not a clean build, superseded by r15 |
| 1.3 | `vmu_chip`, revision 2, the chip of this release | 55f7c67 (the flow and RTL of 4e4f89c), from an empty build folder | fe7af5d, which adds runs/r15_release13_clean and documents on top of 55f7c67 | r15 | SIGNOFF PASS (29), and with --release (30); every figure equals r14's |

r16 signs off the same chip again at 1345b24, with the bench's inflight run,
and its hand-off files carry a manifest at 1345b24. It is not a new release.

Revision 1 was made by the functional ECO in eco/ (eco/eco.mk, the patches
eco/rtl.patch and eco/tb.patch, and signoff/vmu_chip_eco1.toml). Revision 2
carries those changes in rtl/ and tb/, so the patches no longer apply and
make, CI and `make signoff` no longer include eco/eco.mk. The ECO's scripts
run at c197101, where `make signoff` builds revision 0 and then revision 1
(runs/r12_release12/record.rst).

## Revision 2

Revision 2 mends two faults of revision 1 and changes nothing else for a
user:
- The address, data and mask registers at the pins of every SRAM wrapper and
  BIST collar have no reset. A chip reset, whose assertion is not timed to
  clk, could reach them after the macro clock gate's latch had closed and
  before the macro sampled its pins, so that the macro wrote the data at a
  cleared address and kept the addressed word. Only men and wen are cleared
  now, so the operation is dropped or completed at its registered address.
- The host port decodes the mapped addresses of 0x0010 to 0x004F exactly, so
  a read of any other address there, and the prefetch of one, is refused
  with STATUS.ERROR. ID.REVISION reads 2.

doc/design_review.rst gives both faults with their cases (F1 and F2), and
doc/interface.rst lists what revisions 0 and 1 show differently (section
Earlier revisions). `make mem-reset` sweeps a chip reset from 1 ns before to
1.5 ns after the clock edge of a registered write, on each wrapper's RTL and
on its netlist with slow-corner SDF delays in Icarus, and compares every
word: 12 of 12 pass, and 9 of 12 fail on revision 1's wrappers (the three
masked netlists pass there because the mask is sampled last). The bench's
host run reads every address of the register page and checks ERROR after
each (96 errors on revision 1's decode), and its resets run fills u_coef and
an u_avg0 block, resets the chip in a write frame with the data path running,
reads the registers in the first allowed cycle and compares every word.

## Building and testing

The test command, which `.ci/run` calls, is

    bash .ci/run

It installs what it needs, then runs the model's tests, checks that the
cases regenerate unchanged, runs the bench and mutants under the sign-off
command (`signoff run signoff/vmu_chip.toml --only lock,design,bench,coverage,mutants`),
the flow through placement (`make ci-flow`), the early sign-off on the placed
database, the floorplan check and the memory reset sweep (`make mem-reset`),
and ends with `N passed, N failed` (7 passed, 0 failed on a fresh clone of
1345b24 with an empty HOME, 11 min 15 s beside a flow run).
`make signoff` builds the design to GDS and views, runs the whole sign-off
with `--record`, then the project's own checks (floorplan, scan simulation,
reset simulation, memory reset sweep, pad electromigration, clock tree at
slow and fast); it fails unless the verdict is PASS or OPEN. On this machine
(15 cores at 2.6 GHz, 4 threads to placement and 8 from the clock tree on)
r16 took 2 h 0 min from an empty folder to the final database, GDS and
views (detailed route and antennas 28 minutes, the two ECO rounds 38, the
resize, shift and electrical steps 16, 12 and 4, GDS and views 9), then
49 minutes for the sign-off and the own checks, 33 for `--release` and
1 for `make handoff`. r15 took 2 h 32 min, 51, 27 and 1 minutes.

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
| `make mem-reset` | a chip reset swept around a memory write on each wrapper's RTL and timed netlist (Icarus); `MEM_RESET_RTL=folder` runs it on other RTL |
| `make check-pad-em` | supply pad currents against the technology's DC current densities |
| `make eco` | routed database after the two repair rounds on the extracted wires |
| `make resize_eco` | routed database after the resize step on the second round's extracted wires |
| `make shift_eco` | routed database after the shift-mode hold ECO on extracted wires |
| `make electrical_eco` | routed database after the electrical step on the shift ECO's extracted wires |
| `make views` | routed, filled GDS with seal ring and the hand-off views in build/vmu_chip/views/ |
| `make clock-tree` | insertion delay and skew of the routed tree by sink group, one corner a session (CLOCK_CORNER slow or fast) |
| `make signoff` | all of the above and the whole sign-off with the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode and the scan chain listing, each read back, with a manifest, in build/vmu_chip/handoff/ |

build/ may be a link to a folder outside the checkout; every stage reruns
when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off: only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with numpy and pytest, and the IHP SG13G2 kit
with the OpenROAD flow scripts' ihp-sg13g2 platform where the machine holds
them.

## Where things are

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `vmu_chip` |
| tb/ | the self-checking top-level bench |
| model/ | the bit-accurate reference model and the case generator |
| tests/cases/ | coefficient table and bench cases written by the model |
| flow/ | synthesis and physical design scripts, one per stage; SDC by mode in flow/sdc/ |
| scripts/ | the project's own checks (floorplan, scan, reset, memory reset, pad electromigration, clock tree, hand-off) |
| eco/ | the functional ECO that made revision 1, run at c197101 |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, floorplan, design review, integration notes |
| runs/ | the table of runs, run records and layout pictures |
