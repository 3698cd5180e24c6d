=================
Integration Notes
=================

Wartane-VMU is delivered as one flat chip, ``vmu_chip``, in IHP SG13G2. It
holds the pad ring of a 56-lead QFN and the core instance ``u_core``, with the
11 SRAM macros as ``u_core/<wrapper>/u_macro`` (for example
``u_core/u_avg0/u_macro``). The chip is a finished die with seal ring and
fill. Its integration is at the package and board level.

These notes describe revision 2 of the chip, release 1.3, which is built
from its RTL by the flow. What revisions 0 and 1 show differently at the
ports is listed in the interface specification (section Earlier revisions).
Nothing changes for the board: leads, pad cells, board timing, loads and
supplies are the same in every revision.


Changes for the host
====================

Revision 2 refuses a read of an unmapped address in 0x0010 to 0x004F, and
the prefetch of one, with STATUS.ERROR, keeps every memory word but the one
being written when a chip reset meets a write, and reads 2 in ID.REVISION.
The interface specification lists every difference (section Earlier
revisions).

A driver that reads past the end of a counter range, or whose read frame
ends on the last word of a range, sees ERROR in revision 2 and must clear it. A host that wants
to know when the shafts have locked sets IRQ_ENABLE bit 11 in step 6 of the
bring-up below. On each interrupt with LOCKED set, it writes 1 to STATUS bit
11 first and then reads SHAFT_STATUS 0 to 5, so a shaft that locks between
the two sets LOCKED again. The host identifies the part by ID bits 31:0 and
reads LANES and REVISION as fields. A driver written for revision 0 that
enables every bit of IRQ_ENABLE must clear LOCKED, or irq stays high after
the first lock. The pipeline reset and a BIST pass leave LOCKED as it is, and
the chip reset clears it.


Hand-off views
==============

``make handoff`` brings the final database, the GDS and the views stage up to
date and collects the hand-off views in ``build/vmu_chip/handoff/``. The
abstract, both netlists and the scan chain listing are written there from the
final database (``6_final.odb``), and the other views are copied from the
final GDS, the views stage and ``flow/sdc/``.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - File
     - Contents
     - Read back by
   * - ``vmu_chip.gds``
     - the merged layout with macros, pads, seal ring and fill
     - KLayout (Python module): top cell, layer list
   * - ``vmu_chip.lef``
     - the abstract of the die (``write_abstract_lef``), a pin on the
       Metal5 plate of each bond pad and the four supply pins
     - OpenROAD ``read_lef`` after the kit's technology LEF
   * - ``vmu_chip_<corner>.lib``
     - the timing model of the pins (``write_timing_model``), one corner a
       session
     - OpenSTA ``read_liberty``
   * - ``vmu_chip.v``
     - the routed netlist with scan chains
     - OpenSTA ``read_verilog`` and ``link_design`` on the kit's Liberty
   * - ``vmu_chip_pg.v``
     - the same netlist with supply connections, for LVS and simulation
     - OpenSTA ``read_verilog`` (parsed only)
   * - ``vmu_chip_<corner>.spef``
     - extracted parasitics
     - OpenSTA ``read_spef`` on the linked netlist
   * - ``vmu_chip_func.sdc``, ``vmu_chip_shift.sdc``, ``vmu_chip_bist.sdc``
     - the constraints of each mode
     - OpenSTA ``read_sdc`` (func only)
   * - ``vmu_chip_scan_chains.tsv``
     - the scan chain listing (section Scan)
     - written by OpenROAD and compared with the stitching record
   * - ``manifest.tsv``
     - size, SHA-256, commit and tree state of every other file
     -

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, the macros at -55 C). There is one extraction, written as the
typical SPEF, and the slow and fast files carry its capacitance scaled by 1.12
and 0.88. The SDC files are the ones the flow and sign-off use, and their
timing exceptions carry their reasons as comments. ``vmu_chip_bist.sdc`` is
read after ``vmu_chip_func.sdc``, whose clocks and budgets it keeps.

Each view is read once by the tool its user would take, and a failed read
fails the target. The GDS must have ``vmu_chip`` as its only top cell and
hold the seal ring, the fill and the drawn layers. The LEF must have a pin for
every port of the netlist. The netlist must link with only bond pads, pad
corners and I/O filler left as black boxes, since the kit has no timing view
of them. Each SPEF must annotate every driver except the ports and the pad
pins, which meet at the bond pads without a routed wire, and the open outputs
of the clock tree's dummy loads. OpenSTA reads one corner a session, reports
its timing, and then requires a pin for every port in that corner's timing
model. The logs are written to ``build/vmu_chip/handoff_check/``. ``make
handoff-check HANDOFF=folder`` repeats the reads on another folder.

The manifest names the commit that ``make handoff`` ran from and says
``dirty`` when the checkout had uncommitted changes. Every stage reruns when
the content of its inputs changes, so the views of a clean checkout belong to
that commit. Nothing under ``build/`` is committed.

In run r15 ``make handoff`` ran on the final database (manifest at
55f7c67, tree clean) and wrote and read back its 14 files. The chain listing matched the stitching record, and each timing
view was read with the netlist by OpenSTA at its own corner.


Pads and power
==============

Every lead, with its pad cell, drive, board timing and load, is listed in the
pad list of the Wartane-VMU Interface, which also states the lead numbering.
The board must meet the budgets and loads given there.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Supply
     - Voltage
     - Pairs
     - Pad cells
   * - core (VDD, VSS)
     - 1.2 V
     - 5
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - I/O (IOVDD, IOVSS)
     - 3.3 V
     - 4
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

All core and I/O supply leads must be connected, because the power grid and
its static IR-drop budget of 3% per rail assume all five core pairs. The three
reserved leads are not connected. The 400 by 400 um northeast core corner
beside them is kept free of cells and signal wiring for a process and
temperature monitor in the next revision.


Reset and bring-up
==================

1. Hold rst_n low with test_mode and scan_en low and spi_cs_n high. rst_n
   asserts asynchronously, but clk must run when it rises, because the
   release passes a two-stage synchronizer.
2. Raise rst_n and wait at least 16 clk cycles before spi_cs_n falls.
   CONTROL then reads 1, with the data path in the pipeline reset.
3. Run BIST if wanted (below).
4. Load the 256 coefficient words at 0x0100 to 0x01FF in one write frame.
5. Clear the order averages unless BIST has just run. Set HOLD0 and HOLD1,
   wait for HELD0 and HELD1, write zeros to 0x0200 to 0x07FF, and clear the
   hold bits.
6. Write IRQ_ENABLE, then write CONTROL with EXP0 and EXP1 and PIPE_RESET 0.

Averaging starts once the tach inputs have locked, which STATUS.LOCKED
reports. The host reads a
consistent set by setting HOLD, polling HELD, reading and clearing HOLD again,
as the interface specification describes.


BIST
====

A BIST pass runs a March C- test over all 11 macros at once. The host starts
it over SPI with one write frame to CONTROL (0x0001) that sets BIST_START and
PIPE_RESET. Frames are sent MSB first in SPI mode 0, and the start frame is
11 bytes:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Bytes
     - Value
     - Field
   * - 1
     - 0x02
     - write command
   * - 2, 3
     - 0x00 0x01
     - address of CONTROL
   * - 4 to 11
     - 0x00 0x00 0x00 0x00 0x00 0x01 0x00 0x01
     - word 0x0000_0000_0001_0001 (BIST_START, PIPE_RESET)

The word writes every field of CONTROL, so it also clears HOLD0, HOLD1, EXP0
and EXP1, which must be written again after the pass.

The flags are read with a read frame of 12 bytes: 0x03, the two address bytes
(0x00 0x02 for STATUS, 0x00 0x04 for BIST_RESULT), one dummy byte and the
eight bytes of the word. bist_done and bist_fail show the result at the pins,
and STATUS.BIST_DONE can be enabled as an interrupt (IRQ_ENABLE bit 1).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Flag
     - While the pass runs
     - After a pass without fault
     - After a pass that found one
   * - STATUS bits 10, 2, 1 (BIST_RUN, BIST_FAIL, BIST_DONE)
     - 1, 0, 0
     - 0, 0, 1
     - 0, 1, 1
   * - BIST_RESULT
     - 0x0000_0000_0004_0000
     - 0x0000_0000_0001_0000
     - 0x0000_0000_0003_0000 with a bit in 10:0 for each failing macro
   * - bist_done, bist_fail
     - 0, 0
     - 1, 0
     - 1, 1

The result stays until the next pass starts or the chip reset. In the bench a
pass took 5,147 clk cycles (44.7 us at 115.2 MHz) from the last rising edge of
spi_sck in the start frame to the rise of bist_done, of which 5,120 are March
operations (ten at each of 512 addresses). The limit is that of the interface
specification. In run r15 the sign-off's gate-level simulation ran the
bench's BIST test on the final netlist from four starts, and every run passed.

A failure names the macro by its bit in BIST_RESULT.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 30

   * - Bit
     - Macro
     - Words
     - Kit macro
   * - 0, 1
     - ``u_core/u_ring0/u_macro``, ``u_core/u_ring1/u_macro``
     - 512
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - 2
     - ``u_core/u_coef/u_macro``
     - 256
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 3 to 5
     - ``u_core/u_rev0/u_macro`` to ``u_core/u_rev2/u_macro``
     - 256
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - 6, 7
     - ``u_core/u_fft_a/u_macro``, ``u_core/u_fft_b/u_macro``
     - 64
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
   * - 8 to 10
     - ``u_core/u_avg0/u_macro`` to ``u_core/u_avg2/u_macro``
     - 512
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``

The pass steps through addresses 0 to 511, and a macro with fewer words
ignores the addresses beyond its depth. Each macro's collar compares all 64
bits of every word read and keeps one sticky fail bit, so the address, the bit
and the March element of a fault are not recorded. The pass ends by writing
and reading zeros, so a fault that leaves a word non-zero can be found by
reading the macro's range over SPI while PIPE_RESET is still set.

Functional traffic is kept away from the macros as follows. A host write starts
the pass, so no host access is in progress. The pass forces the pipeline reset
for its whole length, which stops the data path, holds adc_bclk and adc_fs low
and makes the chip ignore tach edges. It then waits 16 cycles for functional
accesses already in flight to finish before it raises the macros' BIST enable,
two idle cycles ahead of the first operation. Until the pass ends, host memory
accesses are refused and set STATUS.ERROR, while register accesses are served.

Afterwards all memories hold zeros. The coefficients must be loaded again
before PIPE_RESET is cleared, and the order averages need no clearing.


Scan
====

Every register is a scan flip-flop, and the flow stitches the registers into
six chains after global placement. Chain i enters on adc_sd[i] and leaves
through the test mux of its output pad. In revision 2 (release 1.3, run
r15) the chains hold 1,422 or 1,423 registers, 8,534 in all, within 5% of
each other. The tester shifts for as many cycles as the longest chain holds,
1,423. ``vmu_chip_scan_chains.tsv`` in the hand-off folder lists the chains
register by register.

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 24

   * - Chain
     - Scan in (lead)
     - Scan out (lead)
     - Registers
   * - 0
     - adc_sd[0] (12)
     - adc_bclk (14)
     - 1,422
   * - 1
     - adc_sd[1] (11)
     - adc_fs (13)
     - 1,423
   * - 2
     - adc_sd[2] (10)
     - irq (37)
     - 1,422
   * - 3
     - adc_sd[3] (9)
     - bist_done (38)
     - 1,422
   * - 4
     - adc_sd[4] (6)
     - spi_miso (48)
     - 1,422
   * - 5
     - adc_sd[5] (5)
     - bist_fail (52)
     - 1,423

test_mode selects the scan configuration:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - test_mode 0
     - test_mode 1
   * - SPI domain clock
     - spi_sck
     - clk, through the test clock mux
   * - reset of the clk domain
     - rst_n through a two-stage synchronizer
     - rst_n directly
   * - SPI frame reset
     - rst_n low or spi_cs_n high
     - rst_n low
   * - adc_bclk, adc_fs, irq, bist_done, spi_miso, bist_fail
     - functional outputs
     - scan outputs of chains 0 to 5
   * - spi_miso driver
     - enabled while spi_cs_n is low
     - always enabled
   * - memory clock gates
     - open for an access
     - always open, so memory contents are not kept

In test mode every register runs on clk. The SPI domain has one falling-edge
register (the spi_miso launch register of ``vmu_spi_slave``), and it is
placed first in its chain, at the scan input, ahead of all rising-edge
registers. On the last build it is position 1 of chain 5. With clk idling low,
the rising edge of each shift cycle moves the rising-edge registers and the
falling edge then loads that register from adc_sd[5], so no lockup latch is
needed. In the other order it would copy the register ahead of it within the
same clk pulse.

The tester runs the chains with clk at up to 20 MHz and the test-mode budgets
of the pad list:

1. With rst_n low, raise test_mode, then raise rst_n. test_mode may change
   only while rst_n is low. rst_n stays high during shift and capture, since
   in test mode it resets every register directly.
2. Shift with scan_en high for as many clk cycles as the longest chain holds
   (1,423). The scan outputs show the last register of each
   chain from the start, and each rising edge of clk moves the next one to
   the pad.
3. Capture with scan_en low for one clk cycle.
4. Unload with scan_en high for the same number of cycles, which loads the
   next pattern at the same time.
5. To return to function, pull rst_n low, set test_mode to 0 and release
   rst_n, then follow the bring-up sequence.

scan_en may switch in any clk cycle in test mode, because the shift
constraints time it as a tester input like the scan inputs.

The register order is listed in ``vmu_chip_scan_chains.tsv`` among the
hand-off views, one row for each register, with its chain, scan input and
output, position (1 at the scan input), instance as the netlist names it,
cell, functional clock (clk or spi_sck) and clock edge. The listing is traced
on the final database from each scan input through the hold buffers and delay
cells that may sit between two registers, and ``make handoff`` fails unless it
reaches the planned output pad, holds every scan register and matches the
order recorded at stitching (``build/vmu_chip/3_2_scan_chains.txt``).


Sign-off state
==============

The README tracks what is signed off and what is not, with the figure of each
open item. The views above can be built before sign-off completes, so their
state is the one given there.
