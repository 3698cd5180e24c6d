=====================
Wartane-VMU Interface
=====================

Wartane-VMU is seen through 35 signal pads of a 56-lead QFN. Sixteen ADC
lanes arrive with a bit clock and frame sync that the chip drives, six tach
inputs mark shaft revolutions, and a host reaches the registers and memories
through a mode-0 SPI slave with an interrupt. Two BIST flags and the clock,
reset and test controls complete the pins. Timing is given at the package pins.
The internal behaviour behind these ports is specified in the Wartane-VMU
Specification.

This document describes revision 2 of the chip, release 1.3. What revisions
0 and 1 show differently is listed in the section Earlier revisions. Pads and
board timing are the same in every revision.


Ports
=====

Each pad is the instance ``u_pad_`` followed by its port name
(``u_pad_adc_sd_0`` for adc_sd[0]). Leads, pad cells, board timing and loads
are given in the pad list below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Dir
     - Function
   * - adc_sd[15:0]
     - in
     - ADC lanes 0 to 15. adc_sd[5:0] are the scan inputs of chains 0 to 5
       in test mode.
   * - adc_bclk
     - out
     - ADC bit clock, low during the pipeline reset. Scan out of chain 0.
   * - adc_fs
     - out
     - frame sync, high for one bit (bit 63). Scan out of chain 1.
   * - clk
     - in
     - chip clock
   * - rst_n
     - in
     - chip reset, active low
   * - tach[5:0]
     - in
     - one rising edge per revolution of shaft s
   * - irq
     - out
     - interrupt, active high. Scan out of chain 2.
   * - bist_done
     - out
     - BIST pass finished. Scan out of chain 3.
   * - spi_sck
     - in
     - SPI clock, mode 0
   * - spi_cs_n
     - in
     - SPI frame select, active low
   * - spi_mosi
     - in
     - SPI data in, sampled on the rising edge
   * - spi_miso
     - out, tri-state
     - SPI data out, high impedance while spi_cs_n is high outside test
       mode. Scan out of chain 4.
   * - bist_fail
     - out
     - BIST found a fault. Scan out of chain 5.
   * - scan_en
     - in
     - scan shift enable, read only in test mode
   * - test_mode
     - in
     - 0 in function and BIST, 1 for scan


Pad list
========

The die sits in a 56-lead QFN with one lead for each of its 56 pad sites.
Seen from the top of the package with the die's north edge up, lead 1 is the
northernmost lead of the west side and the leads are counted
counter-clockwise: 1 to 14 down the west side, 15 to 28 along the south side
from west to east, 29 to 42 up the east side and 43 to 56 along the north side
from east to west. Sites are counted as in the floorplan chapter (from the west
on the south and north sides, from the south on the west and east sides), so a
lead is 14 less the site on the west side, 15 plus the site on the south side,
29 plus the site on the east side and 56 less the site on the north side.

Board timing is given at the package pins for function and BIST (test_mode
low). An edge of adc_bclk or spi_sck is the edge at its pin. An input that
"changes 0 to 10 ns after" an edge holds its previous value until that edge
and is valid at most 10 ns after it, which is the SDC's input delay of -min 0
and -max 10 ns. The load is the board's capacitance on an output pin, which
the constraints apply in every mode. Every input is driven in the constraints
by a ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 11 7 20 6 32 8

   * - Lead
     - Side, site
     - Signal
     - Dir
     - Pad cell
     - Drive
     - Board timing
     - Load
   * - 1
     - west 13
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
     -
     -
   * - 2
     - west 12
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
     -
     -
   * - 3
     - west 11
     - adc_sd[7]
     - in
     - ``sg13g2_IOPadIn``
     -
     - changes 0 to 60 ns after the falling edge of adc_bclk that launches
       the bit, and is sampled at the next rising edge
     -
   * - 4
     - west 10
     - adc_sd[6]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 5
     - west 9
     - adc_sd[5]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 6
     - west 8
     - adc_sd[4]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 7
     - west 7
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
     -
     -
   * - 8
     - west 6
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
     -
     -
   * - 9
     - west 5
     - adc_sd[3]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 10
     - west 4
     - adc_sd[2]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 11
     - west 3
     - adc_sd[1]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 12
     - west 2
     - adc_sd[0]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 13
     - west 1
     - adc_fs
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - changes with the falling edge of adc_bclk and is sampled at the next
       rising edge, with an output delay of 70 ns before that edge
     - 10 pF
   * - 14
     - west 0
     - adc_bclk
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - clk / 18 (6.4 MHz, 156.24 ns), rising at count 0 and falling at count
       9 of the divider. The first pulse after the pipeline reset rises at
       count 1 (8 cycles high, 69.4 ns), because adc_bclk is held low in the
       reset.
     - 10 pF
   * - 15
     - south 0
     - adc_sd[8]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 16
     - south 1
     - adc_sd[9]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 17
     - south 2
     - adc_sd[10]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 18
     - south 3
     - adc_sd[11]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 19
     - south 4
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
     -
     -
   * - 20
     - south 5
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
     -
     -
   * - 21
     - south 6
     - clk
     - in
     - ``sg13g2_IOPadIn``
     -
     - 115.2 MHz (8.68 ns) in function and BIST, at most 20 MHz in test mode
     -
   * - 22
     - south 7
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
     -
     -
   * - 23
     - south 8
     - rst_n
     - in
     - ``sg13g2_IOPadIn``
     -
     - asynchronous assertion. Released through a two-stage synchronizer, so
       clk must run when it rises.
     -
   * - 24
     - south 9
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
     -
     -
   * - 25
     - south 10
     - adc_sd[12]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 26
     - south 11
     - adc_sd[13]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 27
     - south 12
     - adc_sd[14]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 28
     - south 13
     - adc_sd[15]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 3
     -
   * - 29
     - east 0
     - tach[0]
     - in
     - ``sg13g2_IOPadIn``
     -
     - asynchronous, each level held at least two clk cycles
     -
   * - 30
     - east 1
     - tach[1]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 29
     -
   * - 31
     - east 2
     - tach[2]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 29
     -
   * - 32
     - east 3
     - tach[3]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 29
     -
   * - 33
     - east 4
     - tach[4]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 29
     -
   * - 34
     - east 5
     - tach[5]
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 29
     -
   * - 35
     - east 6
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
     -
     -
   * - 36
     - east 7
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
     -
     -
   * - 37
     - east 8
     - irq
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - level, sampled asynchronously by the host
     - 10 pF
   * - 38
     - east 9
     - bist_done
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - as lead 37
     - 10 pF
   * - 39
     - east 10
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
     -
     -
   * - 40
     - east 11
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
     -
     -
   * - 41
     - east 12
     - reserved
     - NC
     - I/O filler only
     -
     -
     -
   * - 42
     - east 13
     - reserved
     - NC
     - I/O filler only
     -
     -
     -
   * - 43
     - north 13
     - reserved
     - NC
     - I/O filler only
     -
     -
     -
   * - 44
     - north 12
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
     -
     -
   * - 45
     - north 11
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
     -
     -
   * - 46
     - north 10
     - test_mode
     - in
     - ``sg13g2_IOPadIn``
     -
     - static level, changed only while rst_n is low
     -
   * - 47
     - north 9
     - scan_en
     - in
     - ``sg13g2_IOPadIn``
     -
     - static low in function and BIST. A tester input in test mode.
     -
   * - 48
     - north 8
     - spi_miso
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - 16 mA
     - launched on the falling edge of spi_sck and sampled at the next
       rising edge, with an output delay of 10 ns of the 25 ns half bit
     - 9 pF
   * - 49
     - north 7
     - spi_mosi
     - in
     - ``sg13g2_IOPadIn``
     -
     - changes 0 to 10 ns after the falling edge of spi_sck
     -
   * - 50
     - north 6
     - spi_cs_n
     - in
     - ``sg13g2_IOPadIn``
     -
     - as lead 49
     -
   * - 51
     - north 5
     - spi_sck
     - in
     - ``sg13g2_IOPadIn``
     -
     - at most 20 MHz (50 ns), idle low
     -
   * - 52
     - north 4
     - bist_fail
     - out
     - ``sg13g2_IOPadOut16mA``
     - 16 mA
     - as lead 37
     - 10 pF
   * - 53
     - north 3
     - IOVSS
     - supply
     - ``sg13g2_IOPadIOVss``
     -
     -
     -
   * - 54
     - north 2
     - IOVDD
     - supply
     - ``sg13g2_IOPadIOVdd``
     -
     -
     -
   * - 55
     - north 1
     - VSS
     - supply
     - ``sg13g2_IOPadVss``
     -
     -
     -
   * - 56
     - north 0
     - VDD
     - supply
     - ``sg13g2_IOPadVdd``
     -
     -
     -

VDD and VSS are the core supply and IOVDD and IOVSS the I/O supply, whose
voltages are given in the Specification, section Pads. A reserved site holds
I/O filler only, and its lead is not connected.

An ADC bit is sampled by clk nine cycles (78.1 ns) after its launching edge,
with the next rising edge of adc_bclk, so the 60 ns budget leaves the chip
18.1 ns. adc_fs is sampled 78.1 ns after the falling edge that launches it,
so it must reach its pin within 8.1 ns of that edge. spi_miso has the 15 ns
that its output delay leaves of the half bit. The spi_miso load is lower
than the others because the kit characterizes its tri-state pad up to 10 pF
of total load and the pad pin itself adds about 0.25 pF.

The status outputs (irq, bist_done, bist_fail) are levels with no timing
relation to any clock at the pins, and tach[5:0] and rst_n pass two-stage
synchronizers.

In test mode the shift constraints replace these budgets. Every input except
clk and test_mode changes 0 to 10 ns after the rising edge of clk, and every
output has an output delay of 10 ns before the next rising edge of clk, with
clk at most 20 MHz. The loads are those of the table.


SPI frame
=========

A frame starts when spi_cs_n falls. Bits are counted from 1 at the first
rising edge of spi_sck, sampled on rising edges and sent MSB first, and
spi_miso changes on falling edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Write frame
     - Read frame
   * - 1 to 8
     - command 0x02
     - command 0x03
   * - 9 to 24
     - word address A
     - word address A
   * - from 25
     - words A, A+1, ... of 64 bits, word A in bits 25 to 88
     - 8 dummy bits, then words A, A+1, ... of 64 bits, word A in bits 33
       to 96

After a command other than 0x02 or 0x03 the rest of the frame is ignored.
Each complete write word is written to the current address, which then
increments, and a word cut short by spi_cs_n rising is dropped. A read frame
shifts out as many words as the host clocks. The address is 16 bits and wraps
from 0xFFFF to 0x0000. While spi_cs_n is low and no data bit is being shifted
out, spi_miso is 0. The miso driver is enabled by spi_cs_n within one spi_sck
period plus 15 ns, so the host must not sample spi_miso before the second
rising edge of a frame; data bits come only from rising edge 33.

A read is prefetched. The slave requests word A after bit 24. The next word
is requested at the rising edge of the current word's first bit (edge 33 for
word A), where the current word is loaded into the shift register, and a
frame that ends after bit 24 and before rising edge 33 reads word A only. A
word shifted out therefore holds the value read up to one word time (3.2 us at
20 MHz) before its last bit, and the word after the last one shifted out is
read as well, although the host does not see it.

The spi_sck rate and the budgets of spi_mosi, spi_cs_n and spi_miso are those
of the pad list. A frame also needs the following timing at the pins.

.. list-table:: SPI frame timing at the pins
   :header-rows: 1
   :widths: 55 45

   * - Parameter
     - Value
   * - spi_cs_n falling to the first rising edge of spi_sck
     - at least 25 ns
   * - spi_cs_n rising
     - after the falling edge that follows the last rising edge
   * - spi_cs_n high between frames
     - at least 50 ns
   * - read window, from rising edge 24 to the falling edge after rising
       edge 32
     - 8.5 periods, 425 ns at 20 MHz
   * - read path, from rising edge 24 to the returned toggle at its first
       synchronizer stage (rising edge 31)
     - at most 350 ns
   * - spi_cs_n falling after rst_n rises
     - at least 16 clk cycles

The SPI domain holds the command, address and write data of a word in
registers that only rst_n resets, and passes a toggle to clk through a
two-stage synchronizer. The clk side copies the held word, performs the
access, places read data in a 64-bit holding register and toggles back. The
slave loads its shift register from the holding register once the returned
toggle has passed a second synchronizer on spi_sck. spi_cs_n rising right after
the last bit of a write frame therefore cannot lose a word that the clk side is
still using.


Address map
===========

Each address holds a 64-bit word. A memory word's offset is its address less
the base of its range, and its layout is given in the Specification, section
Memories.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Addresses
     - Contents
     - Access
   * - 0x0000 to 0x0004
     - host registers
     - below
   * - 0x0010, 0x0011
     - resampler counters
     - R
   * - 0x0020 to 0x0025, 0x0028 to 0x002D
     - shaft status and period
     - R
   * - 0x0030, 0x0031
     - FFT counters
     - R
   * - 0x0040, 0x0041
     - averager counters
     - R
   * - 0x0100 to 0x01FF
     - ``u_coef``
     - RW
   * - 0x0200 to 0x03FF, 0x0400 to 0x05FF, 0x0600 to 0x07FF
     - ``u_avg0``, ``u_avg1``, ``u_avg2``
     - R, and W while HELD of the engine in offset bit 8
   * - 0x0800 to 0x09FF, 0x0A00 to 0x0BFF
     - ``u_ring0``, ``u_ring1``
     - R while PIPE_RESET is 1
   * - 0x0C00 to 0x0CFF, 0x0D00 to 0x0DFF, 0x0E00 to 0x0EFF
     - ``u_rev0``, ``u_rev1``, ``u_rev2``
     - R while PIPE_RESET is 1
   * - 0x0F00 to 0x0F3F, 0x0F40 to 0x0F7F
     - ``u_fft_a``, ``u_fft_b``
     - R while PIPE_RESET is 1

All other addresses are unmapped. The layout of the FFT work memories is
internal, and they are readable for test only.


Registers
=========

Bits not listed read 0 and ignore writes. Counters of 8 bits saturate, and
wider counters wrap. A register word is taken whole in one cycle, and a
counter read returns one value.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x0000
     - ID
     - R
     - 0x0000_0202_564D_5531
   * - 0x0001
     - CONTROL
     - RW
     - 0x0000_0000_0000_0001
   * - 0x0002
     - STATUS
     - R, W1C
     - 0
   * - 0x0003
     - IRQ_ENABLE
     - RW
     - 0
   * - 0x0004
     - BIST_RESULT
     - R
     - 0
   * - 0x0010
     - RS_CYCLES
     - R
     - 0
   * - 0x0011
     - RS_SAMPLES
     - R
     - 0
   * - 0x0020 + s
     - SHAFT_STATUS s
     - R
     - 0
   * - 0x0028 + s
     - SHAFT_PERIOD s
     - R
     - 0
   * - 0x0030 + e
     - FFT_ENGINE e
     - R
     - 0
   * - 0x0040 + e
     - AVG_ENGINE e
     - R
     - 0

.. list-table:: ID, counters and periods
   :header-rows: 1
   :widths: 24 14 62

   * - Register
     - Bits
     - Contents
   * - ID
     - 31:0
     - 0x564D5531
   * - ID
     - 39:32
     - LANES (2)
   * - ID
     - 47:40
     - REVISION (2)
   * - RS_CYCLES
     - 47:0
     - cycles in which a resampler pass is in progress
   * - RS_SAMPLES
     - 47:0
     - channel samples written by the resampler
   * - SHAFT_PERIOD s
     - 35:0
     - last accepted period P in 20.16 frames
   * - FFT_ENGINE e
     - 15:0
     - revolutions discarded under hold
   * - FFT_ENGINE e
     - 47:16
     - revolutions transformed
   * - AVG_ENGINE e
     - 31:0
     - revolutions averaged

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 12 18 12 58

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - PIPE_RESET
     - 1
     - holds the data path in the pipeline reset
   * - 1
     - HOLD0
     - 0
     - hold the order averages of engine 0
   * - 2
     - HOLD1
     - 0
     - hold the order averages of engine 1
   * - 11:8
     - EXP0
     - 0
     - averaging exponent of engine 0. Values above 8 read and act as 8.
   * - 15:12
     - EXP1
     - 0
     - averaging exponent of engine 1, as EXP0
   * - 16
     - BIST_START
     - 0
     - writing 1 starts one BIST pass. It reads 0, and a start written while
       a pass runs is ignored.

.. list-table:: STATUS and IRQ_ENABLE
   :header-rows: 1
   :widths: 10 16 14 60

   * - Bit
     - Field
     - Access
     - Set when
   * - 0
     - ERROR
     - W1C
     - an access is refused
   * - 1
     - BIST_DONE
     - R
     - the BIST pass has finished (cleared when a pass starts)
   * - 2
     - BIST_FAIL
     - R
     - the pass found a fault (cleared when a pass starts)
   * - 3
     - HELD0
     - R
     - engine 0 is held
   * - 4
     - HELD1
     - R
     - engine 1 is held
   * - 5
     - REV0
     - W1C
     - a revolution of engine 0 has been averaged
   * - 6
     - REV1
     - W1C
     - a revolution of engine 1 has been averaged
   * - 7
     - DROP
     - W1C
     - a request was dropped or overrun, or a revolution abandoned, on any
       shaft
   * - 8
     - UNLOCK
     - W1C
     - a shaft unlocked
   * - 9
     - HOLD_DROP
     - W1C
     - a revolution was discarded under hold
   * - 10
     - BIST_RUN
     - R
     - a BIST pass is running
   * - 11
     - LOCKED
     - W1C
     - a shaft has gone from measured to locked

Writing 1 to a W1C bit clears it. An event in the same cycle as the write
that clears its bit leaves the bit set. IRQ_ENABLE has the same bit positions,
and irq is the OR of STATUS and IRQ_ENABLE bit by bit. irq is a register,
loaded in every cycle, so it follows a change of STATUS or IRQ_ENABLE one
cycle later, and a clear that meets a new event of another bit of the same
OR can lower it for one cycle. The bits marked
R are levels, so an enabled HELD or BIST_DONE keeps irq high until its enable
is cleared or the level falls.

The host writes 0 to bits that are not listed, which a later revision may
assign, and identifies the part by ID bits 31:0, with LANES and REVISION read
as fields. A driver that enables every bit of IRQ_ENABLE must clear LOCKED,
or irq stays high after the first lock.

To learn which shafts have locked, the host writes 1 to STATUS.LOCKED first
and then reads SHAFT_STATUS 0 to 5. A shaft that locks after the clear sets
LOCKED again, so no lock goes unreported.

.. list-table:: BIST_RESULT
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - 10:0
     - fail per macro: 0 ``u_ring0``, 1 ``u_ring1``, 2 ``u_coef``,
       3 ``u_rev0``, 4 ``u_rev1``, 5 ``u_rev2``, 6 ``u_fft_a``,
       7 ``u_fft_b``, 8 ``u_avg0``, 9 ``u_avg1``, 10 ``u_avg2``
   * - 16
     - done
   * - 17
     - fail
   * - 18
     - running

.. list-table:: SHAFT_STATUS s
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Contents
   * - 1:0
     - lock state: 0 unlocked, 1 armed, 2 measured, 3 locked
   * - 23:8
     - revolutions started (take-overs of a pending set)
   * - 31:24
     - unlocks
   * - 39:32
     - dropped requests
   * - 47:40
     - overruns (dropped requests that had been held back)
   * - 55:48
     - revolutions abandoned for an early edge

The chip reset clears all registers. The pipeline reset clears the lock
states without an unlock event, and keeps the counters and SHAFT_PERIOD.


Refused accesses
================

The host port checks each access before it starts it. A refused read returns
0, a refused write has no effect, and both set STATUS.ERROR. An access is
refused when it is

- any memory access while a BIST pass runs,
- a read of ``u_ring``, ``u_rev`` or ``u_fft`` while PIPE_RESET is 0,
- a write to a read-only address, that is, any register other than CONTROL,
  STATUS and IRQ_ENABLE or any memory other than ``u_coef`` and ``u_avg``,
- a write to ``u_avg`` while HELD of the address's engine is 0,
- a read or write of an unmapped address.

PIPE_RESET, HOLD and BIST_START change only by host writes, and only one host
access runs at a time, so no access is cut short by a change of these states.
HELD can rise by itself, which only turns a later write from refused into
accepted. Note that the prefetch of a read frame is an access. A frame that
ends at the last address of a range also reads the next address, and sets
ERROR when that address is refused.


Requests on one resource
========================

.. list-table::
   :header-rows: 1
   :widths: 17 22 61

   * - Resource
     - Requests
     - Outcome
   * - order averages
     - host read, averager update
     - The host is served within 16 cycles because the averager leaves one
       cycle in 16 free. A word is read or written whole. A read returns
       the word before or after an update, never a mix. A set read while
       HELD is consistent.
   * - order averages
     - host write, averager update
     - A write is accepted only while HELD of the engine is 1, when no update
       of that engine runs, so a written word stays until HOLD is cleared.
   * - ``u_coef``
     - host write, resampler read
     - The host is served within 16 cycles (the memory is free three cycles
       in four). A pass reads each coefficient word once, and a word written
       while requests run may be used by the sample in flight. Each
       coefficient word read by a pass is the old or the new word whole, but
       one sample can combine old and new words, and its two groups can
       differ. Load the table with PIPE_RESET set to avoid such samples.
   * - ``u_coef``
     - host read, resampler read
     - The host read returns the stored word and does not disturb the pass.
   * - ``u_ring``
     - ADC receiver write, resampler read
     - A bank is written only in cycles in which the resampler does not read
       it, and a ring write does not stall a request. A request reads frames no
       older than the drop limit (248 frames), which the four words of a new
       frame cannot overwrite while it runs.
   * - ``u_ring``, ``u_rev``, ``u_fft``
     - host read, data path
     - The host reads them only while PIPE_RESET is 1, when the data path
       does not use them, and gets the stored words.
   * - ``u_rev``
     - resampler write, FFT load
     - The write has priority and the load stalls. An angle-0 request of a
       shaft is held back until group 1 of its last block has been loaded
       past angle 0, and a block is not overwritten before the FFT has read
       it.
   * - all memories
     - BIST, data path and host
     - BIST is started by a host write, so no host access runs when it
       starts. The pass forces the pipeline reset, which abandons any
       revolution in flight, and refuses host memory accesses until it ends.
       Register accesses are served throughout.
   * - CONTROL exponents
     - host write, averager
     - An update uses the exponent at the time of its read, so a revolution
       being averaged while EXP changes may use both values. Change EXP while
       HELD or in the pipeline reset to keep whole revolutions at one value.
   * - STATUS
     - host clear, status event
     - The event wins, and the bit stays set.
   * - STATUS.LOCKED
     - pipeline reset, lock event
     - The pipeline reset reaches the tach unit one cycle after the
       CONTROL write that sets PIPE_RESET takes effect, and two cycles after
       one that sets BIST_START. A lock that the tach unit makes at a clock
       edge before then sets LOCKED, which the pipeline reset keeps, and the
       shaft is unlocked at the next edge without an unlock event. No lock
       occurs while the pipeline reset is set.

The order is free for all other pairs of requests. Host reads have no side
effects, so the prefetch of an extra word changes nothing but STATUS.ERROR.


Hold
====

HOLD of an engine acts only between whole revolutions of that engine. The FFT
looks at HOLD when it takes a block from its queue. A block taken while HOLD is
set is discarded whole and counted in FFT_ENGINE[15:0] and STATUS.HOLD_DROP,
and a block taken while HOLD is clear is transformed and averaged whole, even
if HOLD changes meanwhile.

HELD of the engine rises once HOLD is set, no block of the engine is in the
FFT and the averager has finished the engine's last revolution. It can take
about one revolution's processing, 1,360 cycles, and longer when other blocks
are queued ahead. While HELD reads 1, no order average of that engine changes,
and the host may write them. Clearing HOLD lowers HELD at once, and the next
block taken is averaged. In the pipeline reset HELD follows HOLD within a few
cycles.

To read a consistent set, the host sets HOLD, polls STATUS until HELD is 1,
reads the averages and clears HOLD. To clear the averages it writes zeros
while HELD is 1.


BIST at the ports
=================

A write of CONTROL with BIST_START = 1 starts the pass. While it runs,
STATUS.BIST_RUN and BIST_RESULT[18] are 1, adc_bclk and adc_fs stay low, tach
edges are ignored and host memory accesses are refused. The pass ends within
5,200 cycles of the write. bist_done then rises, bist_fail shows the result,
and both stay until the next pass starts or the chip reset. All memories then
hold zeros. Set PIPE_RESET with the start, and load ``u_coef`` again before
clearing it, because a data path released onto a zeroed table averages zeros.


Resets in mid-transfer
======================

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Reset
     - SPI frame in progress
     - Memory access in progress
     - First access after it
   * - chip (rst_n low)
     - The frame is lost, and so is a handed-over word that the clk side has
       not yet performed. The slave ignores frames while rst_n is low, and the
       host must hold spi_cs_n high from before rst_n rises.
     - Memory contents are kept, except the word in a write cycle that the
       reset meets, which is undefined. A read-modify-write of the averager is
       abandoned.
     - spi_cs_n may fall 16 clk cycles after rst_n rises. Registers hold
       their reset values, and PIPE_RESET is 1.
   * - SPI frame (spi_cs_n high)
     - Ends the frame. Completed words are written, a word cut short is
       dropped, and a handed-over word completes in the clk domain.
     - None, since the clk domain is not reset.
     - The next frame may start after 50 ns. A pending prefetch completes
       and is discarded.
   * - pipeline (PIPE_RESET)
     - None. Host traffic continues, and the refusal rules follow PIPE_RESET
       from the access after the CONTROL write.
     - The data path stops. Its revolutions in flight are abandoned, and
       averages updated before stay, so a set read without HELD may hold
       part of a revolution. Ring, coefficient and average contents are
       kept.
     - Clearing PIPE_RESET starts the time base at the next cycle (cycle 0).
       From the next access, ring, revolution and FFT reads are refused.

No port accepts a transfer while the logic behind it is in reset. The SPI
slave ignores frames while rst_n is low, the ring is not written and tach
edges are ignored while the pipeline reset is set, and adc_bclk and adc_fs are
held low then.


Earlier revisions
=================

Revision 2 (release 1.3) is the chip described above. Revisions 0 and 1
differ from it only as listed here.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Behaviour
     - Revision 0 (releases 1.0 and 1.1)
     - Revision 1 (release 1.2)
   * - ID
     - 0x0000_0002_564D_5531
     - 0x0000_0102_564D_5531
   * - STATUS.LOCKED and IRQ_ENABLE bit 11
     - absent, read 0
     - as in revision 2
   * - read of an unmapped address in 0x0010 to 0x004F (0x0012 to 0x001F,
       0x0026, 0x0027, 0x002E, 0x002F, 0x0032 to 0x003F, 0x0042 to 0x004F),
       and the prefetch of one after a read that ends at a range end
     - returns 0 and leaves STATUS.ERROR clear
     - as in revision 0
   * - chip reset that meets a memory write at the macro's clock edge
     - can write the data at another address of that memory and leave the
       addressed word unchanged
     - as in revision 0
