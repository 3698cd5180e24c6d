# Wartane-VMU

Wartane-VMU is a twin-engine order-tracking vibration monitor in IHP SG13G2.
It reads sixteen serial ADC lanes and six shaft tachometers, resamples every
accelerometer channel to 64 samples per revolution of each shaft of its
engine, transforms each revolution with a 64-point real FFT, and keeps a
synchronous complex average and a mean square for every channel, shaft and
order from 1 to 32. A host loads the resampler coefficients and reads the
averages over a mode-0 SPI slave. The chip runs at 115.2 MHz with 11 SRAM
macros, full scan and a March C- memory BIST, in a pad ring for a 56-lead QFN.

![routed layout](runs/r05_signoff/layout.png)

## Targets and results

Measured figures name the run (see runs/README.rst) and the commit they come
from. Figures that rest on the SRAM macros' kit Liberty are sign-off figures;
the power and IR figures of r01 used default activity and are estimates.

| target (specification) | measured | run, commit |
|---|---|---|
| clk 115.2 MHz (8.68 ns), setup at slow 1.08 V 125 C with 5% OCV and 260 ps uncertainty | -0.562 ns after routing and ECO (35 endpoints, TNS -7.67 ns, worst in the FFT butterfly); +0.314 ns after the repair that follows the clock tree | r05 8cb298b |
| hold at slow and fast, 50 ps uncertainty | met in every mode at every corner (+0.008 ns slow, +0.041 ns fast) | r05 8cb298b |
| port budgets: adc_sd 60 ns, adc_fs 70 ns, spi 10 ns | sdc check 33 of 33 with the budgets at the pin; no port path among the misses | r05 8cb298b |
| utilization 53% of the free core | 55.9% at placement (make ci-flow, cce42a0); 63.2% on the final database with tree, hold buffers and diodes (open) | r05 8cb298b |
| signals on Metal1 to Metal5, power on Metal5, TopMetal1, TopMetal2 | floorplan check passes on the final database (no signal wire above Metal5, none in the keep-out) | r05 8cb298b, check 79d8aba |
| static IR drop 3% per rail | 0.65% (7.81 mV) at 88.9 mW of workload power; the VSS analysis carries no current, so the VSS figure is not trusted | r05 8cb298b |
| supply pads within DC electromigration limits | open: make check-pad-em stops on r05 because the IR run gives the VSS pads 0.00 mA (VDD pads 73.3 mA in all, limits 240 mA or more a pad); busiest VDD pad 19.7 mA in r02 | r05 8cb298b, r02 ecf6bfa |
| six scan chains, lengths within 5% | 6 x 1,421 flops, traced on the final database; flush and capture-and-unload pass on every chain; reset simulation clean (make scan-sim and reset-sim) | r05 8cb298b |
| lane throughput, at most 16.0 cycles per sample (FIGURE lane_cycles) | 16.00 | bench, 55ab65e |
| one March C- pass within 6,000 cycles (FIGURE bist_cycles) | 5,147 | bench, 55ab65e |
| bench, coverage, mutants under signoff | all runs pass; lines 98.5%, branches 97.7%; mutants 28/30 and 19/20 | r05 whole sign-off, 484d31b |
| cells: planned 32,000 (estimate), locked limit 64,000 | 61,457 with LANES = 2 (56,836 without buffers) | r01 b0cae95 |
| DRC and LVS clean (IHP, no waiver) | LVS passes (27 of 27, macros and pads as black boxes); DRC open: 931,212 markers, all of the metal fill (fill-to-metal spacing MxFil.c and 5 nm grid); TopVia2 and local density now clean | r05 8cb298b |

## What is closed and what is open

Wartane-VMU is **not signed off**: no sign-off run has given SIGNOFF PASS.

RTL freeze is declared at commit 55ab65e (rtl/ last changed at a91645f,
design.json at 55ab65e). From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The whole sign-off run r05 (recorded in runs/signoff.csv, record in
runs/r05_signoff/) passed 25 checks. Its verdict read FAIL: the new fill
rules were not yet pending, and five pending rows (shift hold, Metal2 to
Metal4 local density, TopVia2) had nothing left under them. The pending list
was brought up to date after the run, which was not repeated.

Closed: the full RTL at LANES = 2 passes its bench under the sign-off
command, with 98.5% line and 97.7% branch coverage and 28 of 30 and 19 of
20 mutants caught; crossings, structure, equivalence, RTL against the final
netlist, gate-level simulation, LVS, routing, grid, macros, antennas, power,
IR and every hold check pass on the routed database (r05); the scan chains
flush and capture on every chain and no control output is unknown after
reset; the floorplan check passes on the final database except utilization.

Open, each listed in signoff/pending with its figure and cause:
- setup -0.562 ns at the slow corner on 35 endpoints, worst in the FFT
  butterfly: routed wires between channels are longer than the global-route
  estimate, and the repair on extracted wires recovers only part of it;
- slew (9 pins) and capacitance (45 pins) misses on long routed wires, and
  the spi_miso pad at 10.25 pF against its 10 pF limit;
- clock slew 247.3 ps against 150 ps at one resampler flop;
- DRC: the Metal1 to Metal5 fill of our own (flow/fill_metal.drc) is too
  close to the routed metal (MxFil.c) and partly off the 5 nm grid;
- utilization 63.2% on the final database against 53% (55.9% at placement);
- the sign-off IR analysis gives the VSS pads no current, so the VSS drop
  and the pad electromigration check (make check-pad-em) are not judged.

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
or OPEN. It takes about five hours on 8 threads, of which the DRC deck takes about 90 minutes.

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
| `make shift_eco` | routed database after the shift-mode hold ECO on extracted wires |
| `make views` | routed, filled GDS with seal ring and the hand-off views in build/vmu_chip/views/ |
| `make signoff` | all of the above and the whole sign-off |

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
