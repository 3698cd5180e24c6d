=========================
Wartane-VMU Specification
=========================

Wartane-VMU is an order-tracking vibration monitor for a twin-engine turbofan.
Each engine has three shafts, each with a once-per-revolution tachometer, and
eight accelerometers read through serial ADCs. The chip resamples each
accelerometer channel to 64 samples per revolution of each shaft of its
engine, transforms each revolution with a 64-point real FFT, and keeps a
synchronous complex average and a mean square for each channel, shaft and
order from 1 to 32. A host loads the resampler coefficients and reads the
averages over a mode-0 SPI slave.

The chip is one flat sign-off level, ``vmu_chip``, in IHP SG13G2. It holds the
pad ring of a 56-lead QFN, 11 SRAM macros and an estimated 32,000 standard
cells, and runs at 115.2 MHz (clk period 8.6806 ns, constrained as 8.68 ns).
It has full scan and a March C- memory BIST. The ports, the SPI frame and the
registers are specified in the Wartane-VMU Interface, called the interface
specification below.

This specification describes revision 2 of the chip. What revisions 0 and 1
show differently at the ports is listed in the interface specification
(section Earlier revisions).


Units and pipeline
==================

``vmu_chip`` holds the pads and ``u_core`` (``vmu_core``). All units except
the SPI slave run on the rising edge of clk.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Function
   * - Clock and reset
     - ``vmu_clk_rst``
     - reset synchronizer and its test-mode bypass, SPI clock mux
   * - ADC receiver
     - ``vmu_adc_rx``
     - bit clock and frame sync, 16 lane deserializers, ring writes
   * - Tach unit
     - ``vmu_tach``, ``vmu_angle_clock`` (6)
     - tach synchronizers, time stamps, periods, angle clocks that issue
       resampling requests
   * - Resampler
     - ``vmu_resampler``, ``vmu_mac_lane`` (LANES)
     - 16-tap, 64-phase polyphase FIR, revolution block writes
   * - FFT
     - ``vmu_fft``
     - 64-point real FFT of each group of a revolution block, split step
   * - Averager
     - ``vmu_averager``
     - complex average and mean square, read-modify-write of the order
       averages
   * - SPI slave
     - ``vmu_spi_slave``
     - frame decode and shift registers, on spi_clk
   * - Host port
     - ``vmu_host``
     - registers, refusal rules, interrupt, host bus to the units
   * - BIST
     - ``vmu_bist_ctrl``, ``vmu_bist_collar`` (11)
     - March C- through the macros' BIST ports
   * - Memories
     - ``vmu_sram_512x64``, ``vmu_sram_256x64``, ``vmu_sram_64x64``
     - macro wrappers with gated clock, collar and read-data register
   * - Cell wrappers
     - ``vmu_sync2``, ``vmu_clock_gate``, ``vmu_clock_mux``,
       ``vmu_pad_in``, ``vmu_pad_out``
     - kit cells behind wrappers

The ADC receiver writes four 64-bit words into the input ring once per frame
of 1,152 cycles. The tach unit time-stamps the tach edges, and its six angle
clocks issue resampling requests once the ring holds the frames that a request
needs. The resampler serves the requests round-robin and writes four resampled
channels per word into the revolution block of the request's shaft. When angle
63 of a revolution has been written, the FFT queues the block, transforms it one
group at a time and hands orders 1 to 32 of each channel to the averager, which
updates the order averages in place. The host port serves SPI requests to the
registers and memories in the clk domain over a 16-bit host bus.

LANES is a parameter of ``vmu_core`` with no override from above. The values
2, 4 and 8 are supported. The first synthesis gave 66,600 cells with LANES = 4
against an estimate of 32,000, so LANES is 2 in this design, the value nearest
that estimate. The resampler figures below are for LANES = 2.


Numbering
=========

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Item
     - Range
     - Definition
   * - engine e
     - 0, 1
     - ADC lanes 8e to 8e+7 and tach inputs 3e to 3e+2
   * - channel c
     - 0 to 15
     - ADC lane c. The channel within its engine is c8 = c mod 8.
   * - shaft s
     - 0 to 5
     - tach input s, of engine e = s div 3, with index k = s mod 3
   * - group g
     - 0, 1
     - channels 8e+4g to 8e+4g+3 of engine e
   * - lane j
     - 0 to 3
     - bits 16j+15:16j of a sample word, holding channel 8e+4g+j
   * - angle
     - 0 to 63
     - sample index within a revolution
   * - order
     - 1 to 32
     - harmonic of the shaft's rotation frequency

Signed values are two's complement. ``>>`` is a logical shift of an unsigned
value, ``>>>`` an arithmetic shift of a signed value (rounding towards minus
infinity), and sat16 limits a value to -32,768 to 32,767.


Memories
========

The macros are single-port and 64 bits wide, and each sits behind its wrapper
as ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 46

   * - Instance
     - Words
     - Address
     - Word
   * - ``u_ring0``, ``u_ring1``
     - 512
     - {e, frame[7:0]} in bank g
     - lane j is the sample of channel 8e+4g+j in that frame
   * - ``u_coef``
     - 256
     - {phase[5:0], m[1:0]}
     - lane j is coefficient c[phase][4m+j], signed Q1.15 (value/32,768)
   * - ``u_rev0`` to ``u_rev2``
     - 256
     - {e, g, angle[5:0]} in ``u_rev`` k
     - lane j is the resampled sample of channel 8e+4g+j
   * - ``u_fft_a``, ``u_fft_b``
     - 64
     - internal to the FFT
     - two complex points of one channel, each 16-bit real then 16-bit
       imaginary
   * - ``u_avg0`` to ``u_avg2``
     - 512
     - {e, c8[2:0], order-1[4:0]} in ``u_avg`` k
     - the order average, below

.. list-table:: Order average word
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Format
   * - 63:44
     - A_re
     - real average, signed 20 bits with 4 fraction bits (16 LSB = 1 LSB of X)
   * - 43:24
     - A_im
     - imaginary average, as A_re
   * - 23:0
     - M
     - mean square, unsigned 24 bits, 1 LSB = 256 units of \|X\|\ :sup:`2`

A wrapper registers its functional inputs at the macro pins and clocks the
macro through ``vmu_clock_gate`` (``sg13g2_slgcp_1``, test enable on
test_mode), enabled by the registered functional or BIST request. A_CLK and
A_BIST_CLK take the same gated clock, and A_DLY is tied to 1. A_DOUT is
registered in each cycle and in all modes, in a 64-bit register with no logic
between it and the pins, because the macro's read data arrives 6.4 to 6.7 ns
after its clock at the slow corner.

A read presented by a unit in cycle c returns the word from cycle c+3 onwards
until the next read. A write presented in cycle c is done at the end of cycle
c+1. A unit does not present a read and a write to one macro in the same cycle.


ADC receiver
============

The receiver counts bit_count (0 to 17) and bit_index (0 to 63). A frame is
64 bit periods of 18 cycles, 1,152 cycles or 10 us, and cycle_in_frame is
18 bit_index + bit_count. adc_bclk is a register that is high in cycles with
bit_count 0 to 8 and drives its pad directly. It rises at count 0 and falls at
count 9, at 6.4 MHz (18 clk periods, 156.24 ns). The first pulse after the
pipeline reset rises at count 1, because the register is held low in the
reset, and is high for 8 cycles (69.4 ns). Nothing depends on that pulse.
Its falling edge launches bit 0 at count 9 as usual, and frame 0 carries no
slot.

The ADCs launch each bit on the falling edge of adc_bclk. The bit launched in
bit period b is called bit b and is sampled by clk at count 0 of bit period
b+1, on the rising edge of adc_bclk, 9 cycles (78.1 ns) after launch. The
sample registers load only when bit_count is 0. This enable carries the
multicycle path from the lanes (setup 9, hold 8 cycles from the falling edge)
and is checked by an assertion.

adc_fs rises with the falling edge of adc_bclk in bit period 63 and falls with
the falling edge in bit period 0 of the next frame. The ADCs see it on the
rising edge that starts bit period 0 and launch the MSB of their slot as bit 0.
Bits 0 to 23 carry the 24-bit slot, MSB first, and bits 24 to 63 are ignored.

A slot x is rounded to s = sat16((x + 128) >>> 8), with the sum formed without
overflow. Only slots of 0x7FFF80 and above saturate.

The frame number (20 bits, wrapping) advances at the start of each frame. The
slot of frame f is bits 0 to 23 of frame f. Once bit 23 has been sampled
(cycle 432 of the frame), the four words of frame f, one per engine and group,
are written to ring bank g at {e, f[7:0]} in cycles in which the resampler is
not reading that bank. newest_frame becomes f when all four words are written.
ring_valid is 0 from the pipeline reset until the first frame is complete.

Time base
---------

While the pipeline reset is set, the receiver holds its counters at 0, holds
adc_bclk and adc_fs low and writes nothing to the ring. Cycle 0 is the first
clk cycle after the pipeline reset falls, and in cycle n the frame number is
n div 1,152 and cycle_in_frame is n mod 1,152. An ADC sends a slot only after
it has seen adc_fs. Frame 0 carries none, and the reference model takes
sample 0 for frame 0 on all lanes.


Tach time stamps
================

Time is kept in frames as unsigned 20.16 fixed point (36 bits). The integer
part wraps modulo 2\ :sup:`20`, and differences of times are taken modulo
2\ :sup:`36`.

Each tach input passes ``vmu_sync2``. An input that rises during cycle n is
sampled by the first stage at the edge that starts cycle n+1 and shows 1 at the
second stage in cycle n+2. The edge is detected in that cycle (second stage 1,
its previous value 0), and its time stamp is T = {frame, frac} of cycle n+2,
with frac = (cycle_in_frame x 7,282) >> 7 (0 to 65,481). While the pipeline
reset is set, edges are ignored.

The period of a revolution is P = T\ :sub:`n` - T\ :sub:`n-1` and its change
is D = P - P_prev, a signed value, where P_prev is the last accepted period.


Angle clocks
============

An angle clock holds a position pos (20.16 frames), a step per angle (unsigned,
within STEP_MIN to STEP_MAX), a signed slew per angle, the angle (0 to 63), an
active flag for a running revolution, a pending set (start, step, slew, valid),
a good flag for the running revolution and a busy flag for its revolution
block.

.. list-table:: Angle clock constants (20.16 units)
   :header-rows: 1
   :widths: 20 26 54

   * - Name
     - Value
     - Meaning
   * - P_MIN
     - 21,845,333
     - 333.33 frames, 300 rev/s
   * - P_MAX
     - 6,553,600,000
     - 100,000 frames, 1 rev/s
   * - STEP_MIN
     - 341,333
     - P_MIN >> 6
   * - STEP_MAX
     - 102,400,000
     - P_MAX >> 6
   * - request lead
     - 8 frames
     - a request waits until the ring holds 8 frames past int(pos)
   * - abandon limit
     - 200 frames
     - age of the pending revolution's oldest tap that abandons the
       current one
   * - drop limit
     - 248 frames
     - age of a request's oldest tap beyond which it is dropped

Lock
----

A shaft is unlocked (no time stamp), armed (one edge seen), measured (one
period in range) or locked. It locks at the earliest on its third edge, once
two periods in range agree within 25%, and later when a measured period
disagrees or falls out of range. Clamp limits a step to STEP_MIN to STEP_MAX.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - State
     - Event
     - Action
   * - unlocked
     - edge
     - keep T as T_prev, go to armed
   * - armed
     - edge with P_MIN <= P <= P_MAX
     - keep P as P_prev, go to measured
   * - armed
     - edge with P out of range
     - stay armed with T as T_prev
   * - measured
     - edge with P in range and \|D\| <= P_prev >> 2
     - go to locked, load the pending set with start = T,
       step = clamp(P >> 6), slew = 0, and keep P as P_prev
   * - measured
     - edge with P in range and \|D\| > P_prev >> 2
     - stay measured, keep P as P_prev
   * - measured
     - edge with P out of range
     - go to armed with T as T_prev
   * - locked
     - edge with P in range and \|D\| <= P_prev >> 2
     - load the pending set with start = T,
       step = clamp((P + (D >>> 1)) >> 6), slew = D >>> 12, and keep P as
       P_prev
   * - locked
     - edge with P out of range or \|D\| > P_prev >> 2
     - unlock and go to armed with T as T_prev
   * - locked
     - the time since the last edge exceeds P_prev + (P_prev >> 1)
     - unlock and go to unlocked

An unlock counts in the shaft's unlock counter, drops the pending set and
abandons the running revolution without queueing it. The shaft issues no
request until it locks again. A relock needs three edges with two agreeing
periods, and its first revolution has zero slew. A lock on two edges would
accept a wrong period after a glitch edge: at 50 rev/s, a glitch 400 frames
after a true edge unlocks the shaft, the next true edge gives an in-range
period of 1,600 frames, and the edge after it is exactly 25% off and
accepted, so a revolution of the wrong length would be averaged. An edge that arrives while a
pending set is still waiting replaces it.

The step ramps by D/4,096 per angle from (P + D/2)/64 to about
(P + 3D/2)/64. Its mean over the revolution is (P + D)/64, the next period
predicted for a shaft under constant acceleration.

An edge is decided (lock state, pending set, unlock) within 7 cycles of the
first synchronizer stage sampling it, which an assertion checks. A time-out is
decided within 5 cycles of the first cycle whose time stamp lies more than
P_prev + (P_prev >> 1) after the last edge, plus up to 3 cycles for each edge
of another shaft of the engine decided meanwhile. The host port sets
STATUS.UNLOCK and STATUS.LOCKED one cycle after the lock state changes.

The tach unit registers a lock event for a shaft in the cycle in which its
lock state goes from measured to locked, the only way into locked. A locked
shaft that accepts another edge is not an event. Lock and unlock events of
different shafts in one cycle set both status bits. Armed and measured have no time-out, and periods are
taken modulo 2^20 frames (10.49 s), so a shaft that stops while measured and
turns again after a whole multiple of 2^20 frames plus one agreeing period
locks on its next edge.

Take-over and requests
----------------------

When no revolution is active and the pending set is valid, the pending set
takes over: pos = start, step and slew are loaded from it, angle = 0, active =
1, good = 1, and the pending set becomes invalid. A revolution is no longer
active once angle 63 has been issued or dropped. The pending set waits for that
point because angle 63 lies P/64 before the next edge and can be requested only
8 frames after its position, so above 195 rev/s the edge comes first.

An active angle clock presents a request when ring_valid is 1 and
newest_frame - (int(pos) + 8) >= 0, taken as a signed 20-bit difference. The
request carries the centre frame i = int(pos)[7:0], the phase frac(pos)[15:10],
the angle, last (angle 63) and good. A request is accepted in a cycle where it
is valid and the resampler is ready.

On issue or drop, one update cycle adds the step to pos (36-bit, wrapping) and
compares the new position against newest_frame. The registered result is the
next request's valid. The step then becomes clamp(step + slew) and the angle
advances. The update and compare take one cycle, which an assertion checks.

Drop and early abandon
----------------------

A request whose oldest tap is too old, newest_frame - (int(pos) - 7) > 248, is
dropped instead of issued. It counts in the drop counter, or in the overrun
counter when it was held back by busy at any time. The update still happens,
and good becomes 0. A revolution with good = 0 runs to its end, and its angle-63
request carries good = 0. The FFT does not queue such a block and frees it at
once.

While a revolution is active with angle 63 not yet issued and the pending set
is valid, the running revolution is abandoned when
newest_frame - (int(start) - 7) > 200 for the pending start. It is not queued,
it counts in the abandon counter, and the pending set takes over at once. An
angle 63 that becomes due in the cycle in which the condition becomes true is
abandoned with its revolution, and a request already presented completes
first. While an edge of the shaft is being decided (from the cycle after its
detection to the decision), the abandon waits and the revolution's requests
are still presented. The 48 frames between the two limits let the new
revolution's first requests issue before they reach the drop limit. This
happens when an edge comes early at low speed, where waiting for angle 63
would push angle 0 of the next revolution out of the ring.

Busy hold-back
--------------

busy is set when a good angle-63 request of the shaft is accepted by the
resampler. It is cleared by block_free from the FFT, which pulses when the load
of group 1 of that block has read angle 0, or when the block is discarded.
Every request of the shaft is held back while busy is set, not only angle 0, so
that a revolution whose angle 0 was dropped cannot overwrite the waiting block
with its later angles. The load reads angles in order
and faster than the resampler writes them, so the next revolution can overwrite
the block from angle 0 once group 1's load has passed it. The ring bounds the
wait, and a held request that passes the drop limit counts as an overrun.


Resampler
=========

Requests from the six angle clocks are served round-robin and back to back. A
request of shaft s at centre frame i with phase p computes, for each channel,

   acc = sum over t = 0 to 15 of c[p][t] x[i + 8 - t]

with 32-bit products and a 40-bit signed accumulator, and the result
y = sat16((acc + 16,384) >>> 15). Tap t reads ring address
{e, (i + 8 - t)[7:0]}. Frames i-7 to i+8 are read, one ring word per cycle.
The coefficient word for taps 4m to 4m+3 is read once per four taps.

With LANES = 4, pass 0 reads bank 0 (group 0) and pass 1 reads bank 1 (group
1), 16 cycles each, back to back, and the four results of a group are written
as one word. With LANES = 2, as built, each group takes two passes over the
same 16 frames, lanes 0 and 1 and then lanes 2 and 3, and each pass writes
its half of the word with the bit mask, so a request takes four passes. Each
lane holds a pipelined 16 x 16 multiplier and accumulates one channel. The
group words go to ``u_rev`` k at {e, g, angle} through the FFT's write port,
where this write has priority. After the group-1 word of an angle-63 request is written, the
resampler reports rev_done with the shaft and its good flag. With LANES = 8 both
banks are read in one pass.

RS_CYCLES counts the cycles in which a pass is in progress, from the first
ring read of a request's first pass to the last ring read of its last pass,
stalls included. RS_SAMPLES counts the channel samples written, 8 per request.
lane_cycles = RS_CYCLES x LANES / RS_SAMPLES is 16.0 when nothing stalls.


FFT
===

A block (shaft s, both groups) is queued when rev_done arrives with good = 1.
Blocks are taken in arrival order from a queue of up to six. A block of engine e
that is taken while HOLD of engine e is set is discarded, counted in the
engine's hold-drop counter, and its block_free pulses.

Each group (0, then 1) is transformed in three steps.

Load. Channel j's samples x[n] (n = angle 0 to 63) are packed as 32 complex
points z[m] = x[2m] + i x[2m+1].

Stages. A 32-point radix-2 decimation-in-frequency FFT runs five stages,
s = 0 to 4, with half-span h = 16 >> s, between ``u_fft_a`` and ``u_fft_b``,
one butterfly per cycle. Each butterfly takes a = z[q] and b = z[q+h] with
q mod 2h < h, and the twiddle index r = (q mod 2h) << s. The twiddle is
W = (round(16,384 cos(2 pi r/32)), round(-16,384 sin(2 pi r/32))), and

   a' = (sat16((a_re + b_re + 1) >>> 1), sat16((a_im + b_im + 1) >>> 1))

   d = a - b, with 17-bit parts

   b' = (sat16((d_re w_re - d_im w_im + 16,384) >>> 15),
   sat16((d_re w_im + d_im w_re + 16,384) >>> 15))

   z[q] = a', z[q+h] = b'

Each stage halves both outputs. After five stages Z[k] = z[bitreverse5(k)]
is DFT32(z)/32 with rounding at each stage.

Split step. For order k = 1 to 32, with Z[32] taken as Z[0],

   E = Z[k] + conj(Z[(32 - k) mod 32]), O = Z[k] - conj(Z[(32 - k) mod 32]),
   with 17-bit parts

   V = (round(16,384 cos(2 pi k/64)), round(-16,384 sin(2 pi k/64)))

   p_re = v_im o_re + v_re o_im, p_im = v_im o_im - v_re o_re

   X[k] = (sat16((e_re 16,384 + p_re + 16,384) >>> 15),
   sat16((e_im 16,384 + p_im + 16,384) >>> 15))

X[k] is DFT64(x)[k]/32. Derived from this arithmetic, a cosine of amplitude A
at order k (1 to 31) gives \|X[k]\| = A within a few LSB for A up to about
23,000 (32,767/sqrt 2). Above that the difference path saturates in the
butterflies, and a full-scale cosine gives about 30,000. At order 32 a cosine
of amplitude A gives 2A, which saturates above 16,383.

The split step feeds the averager in the order channel j = 0 to 3, and orders
1 to 32 within each channel. ``u_fft_b`` holds a group until the averager has
taken all 128 outputs, and only the next group's load into ``u_fft_a`` overlaps
that drain. fft_busy of engine e is set from the start of a block's group-0 load
to the last output taken by the averager.


Averager
========

For each output (shaft s, group g, lane j, order k, X), the averager reads the
word at {e, 4g+j, k-1} of ``u_avg`` (s mod 3), updates it and writes it back.
Words are updated in output order. With the exponent n of the engine (0 to 8)
and a random word r described below, the update is

   A_re' = A_re + ((16 x_re - A_re + r_re) >>> n)

   A_im' = A_im + ((16 x_im - A_im + r_im) >>> n)

   S = x_re\ :sup:`2` + x_im\ :sup:`2` (unsigned 32 bits)

   M' = M + ((S - 256 M + r_ms) >>> (n + 8)), in signed arithmetic of at
   least 34 bits

with r_re = r[7:0] & (2\ :sup:`n` - 1), r_im = r[15:8] & (2\ :sup:`n` - 1)
and r_ms = {r[7:0], r[15:8]} & (2\ :sup:`n+8` - 1). The time constant is
2\ :sup:`n` revolutions, and n = 0 loads the newest revolution.

Stochastic rounding
-------------------

The 20-bit averages carry only four bits below the LSB of X. A truncated
increment (16X - A) >>> n is 0 whenever 0 <= 16X - A < 2\ :sup:`n`, and a
truncating average stops short of its input by up to 2\ :sup:`n-4` LSB of X,
which is more than one LSB for n of 5 and more. Adding r,
uniform over the bits that the shift removes, makes the expected increment
exact. The exponent is limited to 8, and CONTROL values above 8 read and act as
8.

r comes from one 16-bit Fibonacci LFSR per shaft (six in all), with taps 16,
14, 13 and 11. A step computes bit = s[15] ^ s[13] ^ s[12] ^ s[10] and shifts
to s = {s[14:0], bit}. The LFSR is seeded with 16'hACE1 at chip reset and at
pipeline reset. For each update of a shaft's word, that shaft's LFSR advances 16
steps, and r is its new state.

The LFSR is per shaft so that the update order of each stream is fixed. The
FFT serves blocks in arrival order, and how revolutions of different shafts
interleave depends on the cycle at which each revolution ends. The updates of
one shaft always come in the order revolution, group, channel, order, and the
reference model reproduces the averages bit for bit without modelling the
schedule across shafts. A revolution that is discarded, abandoned or bad draws
nothing.

Host slots and hold
-------------------

The averager leaves at least one cycle in 16 free on each ``u_avg`` for
the host. held of engine e is HOLD of e, with no block of e in the FFT
(fft_busy low) and no unfinished revolution of e in the averager. The host
reads it as HELD and writes order averages only while it is set. The hold
boundary is specified in the interface specification. The averager counts
the revolutions it has fully averaged in the engine's AVG_ENGINE counter and
flags each one in STATUS (REV0, REV1).


Rated speed and budgets
=======================

The rated shaft speed is 1 to 300 rev/s, a period of 100,000 to 333.33 frames.
The figures below are derived from the architecture, not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Quantity
     - Value
     - Derivation
   * - frame
     - 1,152 cycles, 10 us
     - 64 bits of 18 cycles
   * - angle step at 300 rev/s
     - 5.21 frames, 6,000 cycles
     - 333.33 frames / 64
   * - resampler cycles per request
     - 64
     - four passes of 16 taps with LANES = 2 (32 with LANES = 4)
   * - resampler load, six shafts at 300 rev/s
     - 6%
     - 6 x 64 / 6,000 = 6.4%
   * - lane throughput
     - one sample per 16 cycles
     - while requests are queued, with no stall from ring writes or host
       access
   * - averager cycles per group
     - about 272
     - 128 read-modify-writes of two cycles, one host slot in 16
   * - FFT and averager cycles per group
     - about 680
     - 64-cycle load, five 64-cycle stages with pipeline drains, averager,
       with the next load overlapped
   * - FFT and averager cycles per revolution
     - about 1,360
     - two groups
   * - FFT and averager load, six shafts at 300 rev/s
     - about 2%
     - 6 x 300 x 1,360 / 115.2 M
   * - worst load start after a revolution ends
     - about 7,500 cycles
     - six shafts end a revolution in the same frame
   * - angle-0 hold-back in that case
     - about 2 frames
     - block_free about 8,200 cycles after angle 63, angle 0 ready 6,000
       cycles after it
   * - wait before an angle-0 request drops
     - about 233 frames
     - ready with its oldest tap 15 frames old, dropped beyond 248
   * - host read path
     - 350 ns, 40 cycles
     - 425 ns read window less 1.5 spi_sck periods for the ack
       synchronizer and the launch of the first bit
   * - BIST pass
     - 5,120 operations, at most 5,200 cycles
     - 10 operations per address over 512 addresses

Ring writes do not stall the resampler, because a bank is written while the
other is read, and ``u_coef`` is free three cycles in four for the host. The
worst case above is six shafts ending a revolution together at 300 rev/s. The
last block waits behind five others and starts to load about 7,500 cycles
later, and its group-1 load passes angle 0 about 680 cycles after that. That
shaft's angle-0 request is held back for about two frames, far inside the 233
frames that it could wait, and nothing is dropped.

The host read path is the time from the sampling of the last address bit to
the ack toggle at the first stage of its synchronizer on spi_sck. Its clk side
holds the request synchronizer, the memory grant (at most 16 cycles), the
macro's read latency (3 cycles) and the four beats of the host bus.

The workload run prints ``FIGURE lane_cycles`` from RS_CYCLES and RS_SAMPLES
read over SPI, with a goal of at most 16.0. The BIST run prints
``FIGURE bist_cycles``, with a goal of at most 6,000.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 44

   * - Clock
     - Source
     - Period
     - Use
   * - clk
     - pad clk (south)
     - 8.68 ns
     - all units in func and bist, all registers in shift (50 ns)
   * - spi_sck
     - pad spi_sck (north)
     - 50 ns
     - SPI slave in func and bist. In test mode spi_clk is clk.
   * - adc_bclk
     - clk / 18 on pad adc_bclk
     - 156.24 ns
     - forwarded to the ADCs, clocks no register, undefined in shift

.. list-table::
   :header-rows: 1
   :widths: 12 44 12 12 20

   * - Mode
     - Constraints
     - test_mode
     - scan_en
     - clk period
   * - func
     - functional clocks and port budgets
     - 0
     - 0
     - 8.68 ns
   * - shift
     - scan shift and capture, all registers on clk
     - 1
     - free, timed as an input
     - 50 ns
   * - bist
     - as func, with the BIST enable set by case analysis
     - 0
     - 0
     - 8.68 ns

spi_clk is made by ``vmu_clock_mux``. Clock gates are ``sg13g2_slgcp_1``
behind ``vmu_clock_gate``, with the test enable on test_mode. The clock domain
crossings are spi_sck to clk and back (toggle synchronizers with held data),
the tach inputs and rst_n. adc_sd and adc_fs are timed against adc_bclk.

Timing exceptions
-----------------

Each exception of the SDC rests on a property of the design, given here with
the assertion or rule that holds it.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Exception
     - Reason
     - Held by
   * - adc_sd to clk, multicycle 9 (hold 8) from the falling edge of adc_bclk
     - the lane registers load only at count 0, nine cycles after the launch
     - assertion on the sampling enable in ``vmu_adc_rx``
   * - clk to adc_fs, multicycle 9 from the launch, hold against the rising
       edge nine cycles before the launch
     - the frame-sync register changes only at count 9, nine cycles before
       the rising bit-clock edge that samples it
     - assertion on adc_fs in ``vmu_adc_rx``
   * - spi_cs_n to spi_miso, multicycle 2 (hold 1)
     - spi_cs_n only enables the miso driver, and the host samples miso first
       at rising edge 33 of a read frame
     - the SPI frame format (interface specification)
   * - maximum delay 8.68 ns and no hold check between spi_sck and clk, both
       ways
     - toggle synchronizers, with command, address and data held for a whole
       word
     - the crossing check of the sign-off, and the host run of the bench
   * - maximum delay 8.68 ns and no hold check from tach and rst_n
     - asynchronous inputs into two-stage synchronizers
     - the crossing check of the sign-off
   * - maximum delay 8.68 ns and no hold check to irq, bist_done and bist_fail
     - levels that the host samples asynchronously
     - the interface specification


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - Reset
     - Source
     - Resets
     - Keeps
   * - chip
     - rst_n low
     - all registers of both domains, BIST results, LFSRs, except the
       address, data and mask registers at the macro pins
     - memory contents, except the word of a write that the reset meets
   * - SPI frame
     - spi_cs_n high
     - SPI bit counter and shift registers
     - held command, address and write data, handshake toggles, the clk
       domain
   * - pipeline
     - CONTROL.PIPE_RESET, or a running BIST
     - sequencing of the ADC receiver, tach unit and angle clocks,
       resampler, FFT and averager, and the averager's LFSRs
     - registers, counters, SHAFT_PERIOD, coefficients, averages, BIST
       results

rst_n is asserted asynchronously. The clk domain is released through a
two-stage synchronizer, which test mode bypasses so that rst_n drives the
resets directly. The SPI domain uses rst_n from the pad directly (spi_rst_n),
and its frame logic is also reset while spi_cs_n is high outside test mode
(spi_frame_rst_n = rst_n & (test_mode | ~spi_cs_n)). The pipeline reset is a
synchronous, active-high signal registered in ``vmu_host`` from PIPE_RESET
(reset value 1) and the BIST's active flag.

A chip reset alone sets every register of both domains that has a reset to
its reset value and keeps the memory contents. Its assertion is not timed to clk, so it can
reach a wrapper's registers while the macro samples its pins. For that reason
only the enables at the macro pins (men and wen, and the BIST collar's) are
reset, and the address, data and mask registers have none. A reset that meets
an operation then drops it or completes it at its registered address, and only
the word of a write in that cycle is undefined. A SPI frame reset alone ends a frame and drops a
word cut short, but a word already handed to the clk domain completes. A
pipeline reset alone stops the data path. It forces every lock state to
unlocked, which is not an unlock, so the unlock counters, STATUS.UNLOCK and
STATUS.LOCKED do not change. It empties the FFT queue, abandons the revolution in the averager (words already written keep
their update), and leaves the host free to read all memories. Its effect at
the ports is specified in the interface specification.

No port accepts a transfer while the logic behind it is in reset. While rst_n
is low the SPI slave ignores frames, and while the pipeline reset is set the
ring is not written and tach edges are ignored. The host must wait 16 clk
cycles after rst_n rises before spi_cs_n falls. test_mode may change only while
rst_n is low, and scan_en switches freely in test mode.


BIST
====

Writing 1 to CONTROL.BIST_START runs one March C- pass over all 11 macros at
once, with solid backgrounds and one operation per cycle at addresses 0 to 511:
{up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {up r0}. A macro
ignores operations at addresses beyond its depth. The pass has 5,120 operations
and ends within 5,200 cycles of the register write.

``vmu_bist_ctrl`` in the central spine broadcasts a registered command
(bist_en, bist_valid, bist_write, bist_addr[8:0], bist_value) that each collar
registers again at its macro's pins. A collar compares the wrapper's read-data
register with 64 copies of the value at the fixed read latency and keeps a
sticky fail bit. The macros allow no operation in the cycle before or after
A_BIST_EN changes, so bist_en rises two idle cycles before the first operation
and falls two idle cycles after the last.

While the pass runs, the pipeline reset is forced and host memory accesses
are refused. After it, all memories hold zeros, and the coefficients must be
loaded again. done and fail drive the bist_done and bist_fail pads as levels,
and BIST_RESULT holds them with one fail bit per macro. They clear when a new
pass starts or at chip reset.


Scan
====

Full scan replaces all registers, the SPI domain's included, with scan
flip-flops. The flow inserts six chains and stitches them by placement, with
lengths within 5% of each other. Chain i (0 to 5) enters on adc_sd[i] and
leaves on an output pad that test_mode switches to scan data through a
``sg13g2_mux2_1`` in the pad wrapper.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Scan in
     - Scan out
   * - 0
     - adc_sd[0]
     - adc_bclk
   * - 1
     - adc_sd[1]
     - adc_fs
   * - 2
     - adc_sd[2]
     - irq
   * - 3
     - adc_sd[3]
     - bist_done
   * - 4
     - adc_sd[4]
     - spi_miso
   * - 5
     - adc_sd[5]
     - bist_fail

The negative-edge registers of the SPI domain are placed first in their
chains, at the scan-in end, ahead of all positive-edge registers. In the other
order a negative-edge register that follows a positive-edge one copies it
within the same clock pulse. The two could then not be loaded independently,
and the first shift pulse after capture would overwrite the positive-edge
register's captured bit before it moved on. No chain ends on the first stage of
a synchronizer.

In test mode spi_clk is clk, the reset synchronizer is bypassed and spi_miso
is always driven. Shift runs at up to 20 MHz with scan_en high, and capture is
a cycle with scan_en low.


Pads
====

The package is a 56-lead QFN with 14 sites a side: 35 signals, five 1.2 V core
supply pairs, four 3.3 V I/O supply pairs and three reserved sites.

.. list-table::
   :header-rows: 1
   :widths: 10 46 30 14

   * - Side
     - Signals
     - Supply pairs
     - Reserved
   * - west
     - adc_sd[7:0], adc_bclk, adc_fs
     - one core, one I/O
     -
   * - south
     - adc_sd[15:8], clk, rst_n
     - one core, one I/O
     -
   * - east
     - tach[5:0], irq, bist_done
     - one core, one I/O
     - two northernmost sites
   * - north
     - spi_sck, spi_cs_n, spi_mosi, spi_miso, bist_fail, scan_en, test_mode
     - two core, one I/O
     - easternmost site

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and spi_miso
``sg13g2_IOPadTriOut16mA``. Core supplies use ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss``, I/O supplies ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. A reserved site holds I/O filler only, and its lead is
not connected. The clk pad sits at the middle of the south side, below the
spine. The pins and their board timing are listed in the interface
specification.


Floorplan and power
===================

The floorplan chapter places the macros in two columns around a central spine,
assigns the logic to the channels between them, and keeps the 400 by 400 um
northeast core corner free of cells and signal wiring. It also derives the
power grid, which takes power from the five core pairs only, and its static
IR-drop budget of 3% of 1.2 V on each rail.

The utilization target of 53% is the floorplan's: the area of every standard
cell after scan replacement, before the clock tree and any repair, over the
area of the placement rows that the strips, their halos and the keep-out
leave. The core side was fixed at that ratio when the RTL was frozen
(1,893.12 um, a 2,654 um square die). The clock tree, timing repair, hold
buffers and antenna diodes add cells later, and those figures are reported
beside the target, not held to it. Fill and decap cells are physical cells
and are never counted.
