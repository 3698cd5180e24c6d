=============
Design Review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and worked only from the requirements and the plan. Each finding below
was shown with a concrete case, and the plan was changed to the fix given.
Findings R1 to R10 come from the first review. S1 to S4 are the cases of a
second review that held for the plan. A1 and A2 are later changes of the architecture,
reviewed in the same way. E1 to E8 come from the review of revision 1 (STATUS.LOCKED,
IRQ_ENABLE bit 11 and ID.REVISION), which was given the requirements, the specification and
the change alone and worked resets, BIST, W1C races, the irq level and the ID read through
it. Chip reset, a BIST pass started with shafts locked, W1C races of one cycle either side,
lock and unlock in one cycle, six shafts locking together, writes above bit 11 and the SPI
path of a STATUS word were worked through with no fault. F1 and F2 are faults
of revision 1 that were shown after its release with the cases below, and
revision 2 mends them in its RTL.

Tests are named by the testbench runs (workload, bist, host, resets, aligned,
limits, locked and inflight), the memory reset sweep (make mem-reset), the scan simulation on the netlist and the floorplan
check of the placed design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 300 rev/s angle 63 lies 5.2 frames before the next edge and is
       requested 2.8 frames after it. The edge reloaded the position first,
       so angle 63 was not requested and the shaft got no orders.
     - serious
     - The edge loads a pending set that takes over after angle 63. The step
       ramps from (P + D/2)/64 to (P + 3D/2)/64.
     - workload, at 300 rev/s with acceleration
   * - R2
     - A glitch edge 400 frames after a true one at 50 rev/s slewed the step
       to -18.75 frames, and 47 requests read frames up to 437 frames old
       from a 256-frame ring.
     - serious
     - Unlock on a period out of range or a change above 25%, zero slew after
       lock, step clamp, and a drop of requests older than 248 frames.
     - limits (glitch edges, missing edge, relock from 200 to 294 rev/s; the
       review's relock from 30 rev/s takes 3.8 M cycles a revolution and does
       not fit the bench's run time)
   * - R3
     - spi_cs_n rising 35 ns after the last bit of a one-word write cleared
       the held command and data before clk served them.
     - serious
     - The held command, address and data are reset only by rst_n, and
       spi_cs_n resets only the bit counter and shift registers.
     - host, with spi_cs_n rising at the earliest legal time and
       back-to-back frames
   * - R4
     - A host read of a memory busy in each cycle waited up to 256 cycles,
       past the read window.
     - serious
     - While the data path runs the host reaches only the registers,
       ``u_coef`` and the order averages. Other memories are read under the
       pipeline reset, and refused accesses set ERROR.
     - host (refusal rules), and the service-time assertions in
       ``vmu_averager`` and ``vmu_resampler``. A read of every average word
       at the busiest averaging phase is not yet in the bench.
   * - R5
     - The FFT budget left out the averager. With six shafts ending together
       at 300 rev/s the last block loaded about 7,500 cycles later, past its
       deadline, and was dropped each revolution.
     - serious
     - Angle-0 requests are held back while their block waits, within the
       ring's margin. The budget includes the averager.
     - aligned, with zero overruns
   * - R6
     - With scan_en allowed to change only in reset, each switch between
       shift and capture cleared the chains.
     - serious
     - Only test_mode changes in reset. scan_en is free in test mode and is
       timed as an input in shift.
     - scan simulation, shift, capture and unload on six chains
   * - R7
     - A 20-bit average with truncated increments stuck for exponents of 5
       and more (n = 10, X = 40 stayed at 0).
     - serious
     - Exponent limited to 8 and increments rounded stochastically from an
       LFSR reproduced by the model.
     - aligned, engine 1 at exponent 8 with constant orders, averages bit for
       bit against the model
   * - R8
     - The SPI read window is 8.5 periods (425 ns), not 7.5. A slave built
       to 375 ns put the MSB in the dummy slot.
     - minor
     - 425 ns window, 350 ns read path.
     - host, all reads at 20 MHz with mode-0 sampling
   * - R9
     - A host clear served between the averager's read and write of a word
       was overwritten by the update.
     - minor
     - Host writes to the order averages are accepted only while the engine
       is held.
     - host, a write refused without HELD and accepted with it
   * - R10
     - A 150 um spine gave about 625 vertical tracks for about 350 crossing
       nets plus the spine's cells and clock.
     - minor
     - Spine of about 200 um, 15 um edge margins, a 16-bit host bus into
       channel R, outline from the first synthesis.
     - floorplan check, and the congestion map of the first placed run
   * - S1
     - At 10 rev/s an edge 2% early let angle 0 of the next revolution issue
       right after angle 63, before the block was queued. Angle 0 of both
       groups was overwritten before group 1 was loaded.
     - serious
     - busy is set when a good angle-63 request is accepted and cleared when
       group 1's load has read angle 0. Angle 0 waits while busy.
     - limits (an edge 2% early with the pending set waiting for angle 63),
       and aligned
   * - S2
     - At 10 rev/s an edge 5% early pushed the next angle 0 to 359 frames
       old, so it was dropped, and the block was still queued with the
       previous revolution's angle 0.
     - serious
     - The running revolution is abandoned when the pending angle 0 would
       pass 200 frames. A revolution with a dropped request is not queued.
     - limits (an early abandon), drop and abandon counters and averages
       against the model
   * - S3
     - A negative-edge register after a positive-edge one at a chain's end
       copied it within one pulse, so the captured bit was lost and the
       chain acted one bit short.
     - serious
     - Negative-edge registers are placed first in their chains.
     - scan simulation, exact chain lengths and capture and unload
   * - S4
     - Hold had no defined boundary. Set between the two groups of a
       revolution it gave a mixed set, and a cleared word could be updated
       again.
     - serious
     - Hold applies and releases only between whole revolutions, a HELD
       status bit per engine is polled, and average writes need HELD.
     - host (average writes refused without HELD), aligned (HOLD set while
       a revolution of engine 0 is averaged, held sets read whole), inflight
       (HOLD of each engine set while its block is in the FFT, HELD low
       until that block is averaged). HOLD cleared in mid-revolution is not
       in the bench.
   * - A1
     - With one LFSR per averager memory, shaft k of both engines shared
       the random bits in the order their blocks reached the FFT, which
       depends on the cycle each revolution ends. The model had to
       reproduce the schedule across shafts to match the averages.
     - minor
     - One LFSR per shaft, so the update order of each stream is fixed.
     - workload and aligned, averages bit for bit against the model
   * - A2
     - A shaft that locked on two edges relocked at a wrong period after a
       glitch edge. At 50 rev/s a glitch 400 frames after a true edge
       unlocked it, the next true edge gave an in-range period of 1,600
       frames, that revolution was averaged, and the edge after it was
       exactly 25% off and accepted.
     - serious
     - A shaft locks on its third edge, once two in-range periods agree
       within 25%, with zero slew on its first revolution.
     - limits, glitch shafts scaled to 238 and 292 rev/s, against the model
   * - E1
     - A shaft that locks at the clock edge after a PIPE_RESET write takes
       effect had no defined outcome. The change said both that LOCKED is set
       on the next edge and that no lock occurs while PIPE_RESET is set.
     - minor
     - The pipeline reset reaches the tach unit one cycle after a PIPE_RESET
       write and two after a BIST_START write. A lock made before then sets
       LOCKED, and none occurs after. Stated as a request pair in the
       interface specification.
     - specification only. The bench keeps the pipeline reset and BIST
       starts clear of locks, so the boundary is not simulated.
   * - E2
     - "Locks on its third edge" is wrong when a measured period disagrees.
       With periods of 1,000 and 1,400 frames and then 1,450, the shaft locks
       on its fourth edge, and a model built on the third edge fails.
     - minor
     - The specification says the third edge at the earliest, and LOCKED
       follows the measured-to-locked transition.
     - limits (shaft 2 locks on its fourth edge, shaft 4 falls back to armed
       first, shaft 3 relocks after an unlock), locked
   * - E3
     - The specification said that the pipeline reset unlocks all shafts, and
       that an unlock counts and sets UNLOCK, while the interface kept the
       counters. Both outcomes could be read.
     - minor
     - The pipeline reset forces the lock states to unlocked, which is not an
       unlock. Counters, UNLOCK and LOCKED do not change.
     - locked (pipeline reset and a BIST pass with all shafts locked)
   * - E4
     - irq timing was given only for a rising status bit. A W1C clear, an
       enable write and a clear that meets a new event were open.
     - minor
     - irq is a register loaded in every cycle with the OR of STATUS and
       IRQ_ENABLE, as in revision 0, so it follows any change one cycle
       later and can dip for one cycle.
     - locked (lock to irq in 5 to 11 cycles, enable and clear after 40
       cycles). The one-cycle dip and the exact cycle after an enable write
       are not simulated.
   * - E5
     - The change added eight registers and said that scan was unchanged, so
       either the chain lengths change or full scan is broken.
     - serious
     - The new registers are scan flops stitched into the nearest chain, with
       the lengths within 5%, and the scan description is written for the
       ECO database.
     - scan simulation and floorplan check on the ECO database
   * - E6
     - A revision 0 driver that enables every IRQ_ENABLE bit and clears only
       the bits it knows leaves irq high after the first lock, and one that
       compares the whole ID rejects revision 1.
     - minor
     - The interface says that the host writes 0 to bits not listed and
       identifies the part by ID bits 31:0, and gives the ID value of each
       revision.
     - no test (a rule for host software)
   * - E7
     - A handler that reads the six SHAFT_STATUS words and then clears LOCKED
       loses a lock that comes between the two.
     - minor
     - The interface gives the order: clear LOCKED first, then read
       SHAFT_STATUS, so a later lock sets LOCKED again.
     - locked (locks at offsets -2 to +2 cycles from the clear)
   * - E8
     - Armed and measured have no time-out, and periods wrap at 2^20 frames,
       so a shaft that stops while measured and turns again after a whole
       wrap can lock on its next edge. Revision 1 now raises an interrupt
       for it.
     - minor
     - No change in an ECO. The specification states the limitation in its
       lock section.
     - not tested (a wrap takes 2^20 frames, about 1.2e9 cycles)
   * - F1
     - A write registered at u_avg0's pins (men = 1, address 0x1A7) meets a
       chip reset whose assertion reaches the wrapper after the clock gate's
       latch has closed and before the macro samples its pins. The address,
       data and mask registers are cleared by the reset, so the macro writes
       the data at a cleared address (0x000 or a mix of bits), and word
       0x1A7 keeps its old value.
     - serious
     - The address, data and mask registers at the macro pins of every
       wrapper and BIST collar have no reset. Only men and wen are cleared,
       so the operation is dropped or completed at its registered address.
     - mem-reset (every wrapper, RTL and timed netlist, reset swept from 1 ns
       before to 1.5 ns after the clock edge), resets (chip reset in a write
       frame, every word of u_coef and an u_avg0 block compared)
   * - F2
     - A read of 0x0012 (or any unmapped address of 0x0010 to 0x004F)
       returns 0 and leaves STATUS.ERROR clear, because the decode accepted
       all addresses from 0x0010 to 0x004F, and so does the prefetch
       after a read that ends at RS_SAMPLES or another range end.
     - minor
     - The host port decodes the mapped addresses of those rows exactly, so
       every other address is refused.
     - host (every address of the register page, and the range ends'
       prefetch)
