Floorplan and power grid
========================

Wartane-VMU is one flat level, ``vmu_chip``, on a square die. A ring of 56 pad sites surrounds a
square core that holds the eleven SRAM strips in two columns, the standard cells in the channels
between them and in the central spine, and a keep-out in its northeast corner. The flow scripts
under ``flow/`` build this floorplan from the synthesized netlist, so that every size below is
recomputed when the logic changes. The figures quoted are those of the current netlist.

Core size
---------

The core side is fixed at 1,893.12 um, the value at which the standard cells filled 53% of the
area that the strips, their halos and the keep-out leave when the RTL was frozen. The die, the pad
ring and the power grid follow from it, so a later change of the netlist cannot move them. The area
counted is that of every cell after scan replacement (the scan flops and the tie cells of flops
without a reset included) and before any repair buffer. The free area is the area of the placement
rows, since rows are cut wherever a strip, a halo, the keep-out or a sliver too narrow for logic
lies. This ratio is the utilization of the specification.

With a core side *S*, the free area is *S*\ :sup:`2` less the union of the blocked rectangles, each
snapped outward to the row grid (3.78 um) and the site grid (0.48 um). The floorplan script still
solves free(*S*) = cells / 0.53 by Newton's method and reports that side beside the fixed one
(1,892.90 um for the frozen netlist), and it records the cell area in the database
(``floorplan_cells``) for the floorplan check.

================================================ ==================
Quantity                                         Value
================================================ ==================
Synthesized cells without buffers                56,836 (847,472 um2)
Flops, all replaced by scan flops                8,526
Cell area after scan replacement                 980,148 um2
Free area needed at 53%                          1,849,336 um2
Strips (5 x 512x64, 4 x 256x64, 2 x 64x64)       1,224,212 um2
Keep-out                                         160,000 um2
Halos and blocked slivers                        349,487 um2
Core                                             1,893.12 x 1,893.78 um
Free area in rows                                1,851,454 um2
Utilization at the floorplan                     52.9%
================================================ ==================

The strips and the spine also set a lower bound on the core width: two strips of 784.48 um, two
edge margins of 15 um and a spine of at least 199.2 um (see below) need 1,798.2 um. The floorplan
script stops if the fixed side lies below it. The core is 1,893 um wide and the spine takes the
difference.

Pad ring
--------

The die is the core plus, on each side, 60 um for the core ring and the pad connections, the
180 um pad row, 70 um of bond pads and 70 um of seal ring. It is 2,654 um square. Each side has 14
sites of equal pitch between the corner cells, (2,654 - 2 x 320) / 14 = 143.86 um, and a pad is
80 um wide, so I/O filler of 63.86 um lies between any two pads. This filler also separates the
supply pads, which the kit does not allow to abut. Reserved sites hold filler only.

Sites are counted from the west on the south and north sides and from the south on the west and
east sides.

==== ============== ============== ============== ==============
Site West           South          East           North
==== ============== ============== ============== ==============
0    adc_bclk       adc_sd[8]      tach[0]        VDD
1    adc_fs         adc_sd[9]      tach[1]        VSS
2    adc_sd[0]      adc_sd[10]     tach[2]        IOVDD
3    adc_sd[1]      adc_sd[11]     tach[3]        IOVSS
4    adc_sd[2]      IOVSS          tach[4]        bist_fail
5    adc_sd[3]      VDD            tach[5]        spi_sck
6    VDD            clk            VDD            spi_cs_n
7    VSS            VSS            VSS            spi_mosi
8    adc_sd[4]      rst_n          irq            spi_miso
9    adc_sd[5]      IOVDD          bist_done      scan_en
10   adc_sd[6]      adc_sd[12]     IOVDD          test_mode
11   adc_sd[7]      adc_sd[13]     IOVSS          VDD
12   IOVDD          adc_sd[14]     reserved       VSS
13   IOVSS          adc_sd[15]     reserved       reserved
==== ============== ============== ============== ==============

The clock pad sits at site 6 of the south side, 72 um west of the die's centre line and inside
the spine's span. Core supply pairs lie at the middle of the west, south and east sides and at both
ends of the north side, so that no point of the core ring is more than about 900 um from a core
pad pair. The ADC lanes that carry scan data in (adc_sd[0] to adc_sd[5]) and the scan outputs
adc_bclk and adc_fs share the west side with the ADC receiver's lanes.

Strips and channels
-------------------

Every SRAM strip is 784.48 um wide with its pins on one long edge, the bottom one in R0. The strips
stand in two columns, 15 um from the west and east core edges, and each one is placed in R0 or MX
so that its pins face a channel. The script finds each strip by its wrapper (``u_core/u_ring0`` and
so on) and the wrapper's ``u_macro``, and places it by rule rather than by a list of coordinates.

======= =================== =================== ==========================================
Channel Strips below (MX)   Strips above (R0)   Logic
======= =================== =================== ==========================================
R       u_ring0, u_coef     u_ring1, u_rev0     ADC receiver, resampler and MAC lanes
F       u_fft_a, u_rev1     u_fft_b, u_rev2     FFT load, butterfly, twiddles, split step
A       u_avg0, u_avg1      u_avg2 (west only)  averager, host port, SPI slave
======= =================== =================== ==========================================

The west column is stacked from the south: u_ring0, channel R, u_ring1, u_fft_a, channel F,
u_fft_b, u_avg0, channel A and u_avg2, which ends 15 um below the north edge. Two strips whose
closed edges meet stand 20 um apart, the two closed-edge halos. Each east strip shares the pin
edge of its west partner, so a channel has one floor and one ceiling across both columns, except
where the taller 256x64 strips make that impossible: u_rev1 stays 20 um clear of u_rev0, and
u_avg1 stays 20 um clear of u_rev2, which lifts the floor of channel A in the east by 56.7 um.

Halos are 10 um on a strip's closed edges and 20 um on its pin edge. A free strip narrower than
30 um (between a halo and the core edge, or between two halos) is blocked as well, because it
could only hold scattered cells far from their logic. The 20 um strip between u_rev0 and u_rev1
is one of them: left open, it drew u_rev0's write registers to the side of the strip away from the
macro's pins, and the A_DIN wires that came back round it missed their slew limit.

The height that the west column leaves, 1,893.78 - 964.08 = 929.70 um, is shared by the channels
in proportion to the logic whose units they hold: 192,825 um2 for R, 303,598 um2 for F and
192,054 um2 for A. The tach unit (286,623 um2) is not counted in any channel. Its angle clocks
keep their state to themselves and exchange only the ring write pointer and their resampling
requests with other units, so its cells can fill the spine and the room that the other units leave. Channel A also owns the free area above u_avg1 in the east column, so R and F
are sized first. The east 400 um of u_avg1's pin edge lies under the keep-out, and the registers at
those pins need rows there, so 60 um are kept between its pin halo and the keep-out. This bounds R
and F together:

    832.16 um + 60 um + R + F <= S - 400 um, so R + F may not exceed 601.6 um.

The shares ask for 260.4 um and 410.0 um, so both are scaled down to fit and rounded down to rows.

======= ======================= =============================
Channel Height (pin edge to     Horizontal tracks, Metal3
        pin edge)               and Metal5 at 0.42 um
======= ======================= =============================
R       230.58 um               1,098
F       362.88 um               1,728
A       334.08 um (west)        1,590
======= ======================= =============================

Routing resources
-----------------

Signals route on Metal2 to Metal5, with Metal1 for the cells' pins. The tracks are laid on the
cells' grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5, so vertical layers (Metal2,
Metal4) have a track every 0.48 um. A strip blocks Metal1 to Metal4, and its Metal5 carries the
strip's supply stripes, so north-south traffic uses the spine and the core edges.

The spine budget is 830 vertical tracks on Metal2 and Metal4 together, which takes
830 x 0.48 / 2 = 199.2 um. The spine is 294.16 um wide (1,225 tracks), 48% above the budget. Its halos
block placement only, so they count as routing space.

A channel's demand is set by the pins on its strips' edges and by the buses that cross the spine.
Each strip has about 346 signal pins on its 784.48 um pin edge, one for every 4.7 Metal2 tracks of
the edge. The buses that run along a channel are the 64-bit words between a strip and its logic
and the registered crossings of the spine, a few hundred nets in channel R and fewer in F and A,
against the 1,098 to 1,746 horizontal tracks above.

A global route of the placed design (a scratch step, not kept) confirms this: with the layer
adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, it ends without overflow
at 20% of the routing resources (Metal2 35%, Metal3 31%, Metal4 13%, Metal5 15%) and 5.32 m of wire.

Keep-out
--------

The 400 x 400 um northeast corner of the core is kept for the process and temperature monitor. It
holds no row and a hard placement blockage, and a routing blockage on Metal1 to Metal5 covers it.
Only the TopMetal1 and TopMetal2 supply straps cross it. The corner faces the three reserved pad
sites. Global placement leaves a few cells inside it, which detailed placement moves out with a
search of up to 500 um.

Power grid
----------

Power enters only through the five core supply pairs (sg13g2_IOPadVdd and sg13g2_IOPadVss). The
grid has these parts:

============================= ============================================================
Part                          Dimensions
============================= ============================================================
Core ring                     VDD outer, VSS inner, 15 um each, 5 um apart, 5 um off the
                              core, TopMetal1 on the west and east sides, TopMetal2 on
                              the north and south sides
Pad straps                    30 um wide, one from each core supply pad to its own ring,
                              TopMetal2 from the pad, under the north and south rings
                              on TopMetal1, placed along the pad clear of the other
                              net's straps
Core straps                   6 um wide, TopMetal1 vertical and TopMetal2 horizontal,
                              150 um pitch for each net, VDD and VSS 75 um apart
Cell rails                    Metal1, 0.44 um, on every row, joined to each TopMetal1
                              strap by a via stack
Strip grid                    Metal5 stripes 3 um wide at 60 um pitch over each strip,
                              across its Metal4 pins VDD!, VDDARRAY! and VSS!, joined to
                              the TopMetal1 straps above
============================= ============================================================

A VDD pad's strap starts on the pad's own TopMetal2 vdd pin. A VSS pad has no such pin, so its
strap starts over the pad's inner TopMetal1 vss rail and joins it through a TopVia2 array. A strap
is placed clear of the other net's shapes and of its own net's TopVia2 arrays, grown by the cut
spacing, since two overlapping arrays on different cut grids break TV2.a and TV2.b. The pad ring's
own rails are not used to carry core current between pads.

VDDARRAY! covers only the part of a strip away from its pins (above 45.5 um in R0), which on a
64x64 strip is 18.9 um tall. The first Metal5 stripe of each orientation is therefore chosen so
that a VDD stripe lands in that band: GROUND first at 20 um in R0, POWER first at 5 um in MX.

IR budget
---------

The specification allows a static drop of 3% of 1.2 V, 36 mV, on each rail, measured from the
supply pads. The chip is a single level, so the whole budget belongs to it.

The placed design draws 280 mW at the slow corner with the timer's default switching activity
(10% at the inputs, propagated), of which 32 mW is in the strips and 24 mW in the pads. This is an
estimate above the workload's own activity. At 1.2 V that is about 233 mA, or 47 mA for each pad
pair. The drop divides roughly as follows:

====================== ============================================ ===========
Path                   Derivation                                   Drop
====================== ============================================ ===========
Pad strap              0.0145 ohm/sq x 100 um / 30 um x 47 mA       2.3 mV
Core ring              15 um of TopMetal1 or TopMetal2, up to       9 to 13 mV
                       800 um to the midpoint between pads, with
                       23 mA spread along it
Strap mesh             0.0737 x 233 mA x 0.44 ohm/sq                7.6 mV
Rails and via stacks   35 uA for each 150 um of rail                under 1 mV
====================== ============================================ ===========

A static analysis of the placed grid (the reports step, with the technology LEF's resistances and
sources at the ten core pads) gives a worst drop of 22.7 mV on VDD and 22.6 mV on VSS, 1.9% of
the supply on each, with averages of 12.6 mV and 12.9 mV.

The kit gives no current rating for its supply pads. ``make check-pad-em`` holds each pad's current
to the narrowest part of its connection: the pad pin it lands on (240 mA for a VDD pad, 270 mA for
a VSS pad, taken across the pin's narrow side), the 30 um strap on TopMetal1 or TopMetal2 (450 to
480 mA) and its TopVia2 arrays (70 cuts on the north straps). With its own grid analysis of the
placed design at the estimated 290 mW, the busiest pad carries 60 mA (r01). With the sign-off's
currents at the workload's 70.56 mW in r15, the busiest is u_pad_vss_2 with 15.23 mA against its
270 mA.

Scan chains
-----------

Every flop is replaced by its scan twin before the grid is built, and the six chains are stitched
after global placement. The flops are ordered along a Hilbert curve over the core and cut into six
runs of equal length (1,421 flops). Each run is given to a chain, and its direction
chosen, so that the links to the chain's input pad (adc_sd[0] to adc_sd[5]) and to its output pad's
test mux (adc_bclk, adc_fs, irq, bist_done, spi_miso and bist_fail, in that order) are shortest.
Within a chain the falling-edge flops of the SPI domain come first, at the scan input, so that no
lockup latch is needed, and a flop that takes its data straight from a pad, a tie cell or a flop
on another clock net is never the last of a chain. scan_en drives every scan enable.

Read-data registers
-------------------

Each wrapper's 64 A_DOUT bits land in their read-data registers with no cell between, and those
registers are placed at the pins. After global placement every register is moved under its own pin,
into one of the three rows just beyond the 20 um pin halo, bit by bit in pin order across the three
rows, since the pins stand 11.2 to 12.1 um apart and a scan flop is 16.8 um wide. The registers
are then fixed, the legalizer moves the cells that they cover, and their A_DOUT nets are marked
dont_touch, so no repair buffers them. Each register's D pin lies within 39 um of its A_DOUT pin,
and the net stays well under the macro's 64 fF. Left to the placer, a third of the registers had
drifted toward their loads, some across a strip, and the repair had buffered 79 of the 704 nets.
Fixing the registers before global placement instead crowded the pin edges, and the hold repair
at global route, which reroutes every net it changes, stalled there.

Checks
------

``make check-floorplan`` (``scripts/check_floorplan.tcl``) holds a placed database to this
chapter: a square die, the utilization recorded at the floorplan between 51% and 58% of the free
core, a keep-out with no instance, row or signal wire and with routing blockages on Metal1 to
Metal5, every pad on its side with the supply pairs and reserved sites as tabled, filler between
every two pads, each strip in its planned orientation with its pin edge on a clear channel, no
signal above Metal5, and, once stitched, six chains from adc_sd[0] to adc_sd[5] to their output
pads within 5% of each other, holding every scan flop, with every scan enable driven from scan_en.
It also holds every A_DOUT net to a single register D pin within 50 um of its pin, with a load of
at most 64 fF, where the macro's delay tables end. The load is read from the extracted SPEF that
``CHECK_SPEF`` names (``make signoff`` gives the final slow-corner SPEF) and estimated from the
placement otherwise. It reports the cells of the database it reads as a share of the free core, split into the
clock tree, hold buffers, repair buffers, antenna diodes and the rest (resized cells), with fill
and decap cells left out. That figure is reported, not judged, because the tree and the repairs
add cells that the target does not count.

Clock tree and routing
----------------------

Clock tree
~~~~~~~~~~

The clock enters at the clk pad in the middle of the south side, below the spine. The pad drives
the trunk north up the spine to a buffer 640 um into the core, which drives the root buffer at the
centre of the core. There the tree branches, and its first levels run along the spine before they
turn into the channels. The tree builder clusters the register clock pins in groups of at most 8
within 60 um and buffers every 100 um of branch. The fanout limit of 8 comes from the cells'
Liberty and holds on clock nets too, at the root as well as at the leaves. The branch buffers are
sg13g2_buf_16 and each leaf cluster is driven by an sg13g2_buf_4, which drives its at most 8 flops
over at most 60 um; with sg13g2_buf_16 at the leaves as well the tree took 82,555 um2 against
44,523 um2. The builder balances short branches with unconnected cells as dummy loads.

The spi_sck pad on the north side feeds the SPI domain through the test clock mux (test_mode
selects clk), and the mux output gets its own small tree, since the SPI registers lie in channel
A next to the north pads.

A macro's read data arrives 6.4 to 6.7 ns after its clock at the slow corner, and its inputs need
up to 1.0 ns of hold there, so the memory clock should lead the clock of the wrapper's registers.
The clock gates of the eleven wrappers are therefore taken off the clock net while the tree is
built, so that the tree builder neither balances them against the registers nor gives them a
macro tree of their own. Each gate is then connected five levels above the leaf net of the
nearest register of its own wrapper, on a branch net that stays within the fanout limit.

The tree builder measures its nets in a straight line, also across the strips, whose routes must
go round through the spine. It left leaf nets several hundred micrometres long, such as one across
u_rev2 and u_avg1 whose flops saw 222.6 ps of clock slew against the 150 ps limit. Every clock net
longer than 250 um is therefore buffered after the tree is built, and the repair on the extracted
wires sizes up a clock buffer whose sink slew exceeds 0.17 ns at the slow corner, about 140 ps at
the typical one.

In run r15 the worst clock slew at a register is 64.0 ps at the typical corner, where the sign-off
measures it, at ``u_core/u_rev0/wdata[49]$_DFF_P_`` and its neighbours among the write registers of
u_rev0 and u_rev1. 48 of the 8,534 register clock pins see more than 60 ps, against the limit of
150 ps. The macro clock pins, which the clock gates drive and which the sign-off's clock slew
figure leaves out, see up to 111.6 ps (A_CLK of u_avg0), and the sign-off's slew check passes on
them.

The table gives the clock arrival at each group of sinks on run r15's final database with its
extracted wires, one corner a session, as ``make clock-tree`` measures it (scripts/clock_tree.tcl)
within ``make signoff``. Arrivals count from the clock port, without the SDC's derates, and skew is
the latest arrival less the earliest within the group.

.. list-table:: Clock arrival, run r15 (min / mean / max, skew, in ns)
   :header-rows: 1
   :widths: 34 33 33

   * - Sinks
     - Slow corner
     - Fast corner
   * - clk registers (8,376)
     - 3.178 / 3.562 / 4.680, 1.503
     - 1.357 / 1.545 / 2.215, 0.858
   * - macro clock pins, A_CLK and A_BIST_CLK (22)
     - 3.113 / 3.203 / 3.330, 0.217
     - 1.311 / 1.370 / 1.402, 0.091
   * - clk registers at ports (22)
     - 3.341 / 3.526 / 3.683, 0.342
     - 1.427 / 1.525 / 1.611, 0.184
   * - spi_sck registers (158)
     - 1.643 / 1.658 / 2.376, 0.733
     - 0.674 / 0.690 / 0.990, 0.316

Most of the clk spread comes from buffers added after the tree was built. 7,344 registers hang on
the tree builder's buffers alone and arrive between 3.18 and 3.85 ns at the slow corner. The others
carry one to three later buffers, from the 250 um wire buffering of clock nets and the clock-slew
step of the ECO rounds (904 registers with one, mean 3.77 ns, 120 with two, mean 4.02 ns, and 8
with three, at 4.22 ns). The latest are registers of u_rev1 on the leaf net of
clkbuf_leaf_813_core_clk_regs at 4.68 ns, and the earliest are FFT registers that hang alone on
branch buffers of the eighth level. The memory clocks lead on purpose: every macro is clocked 0.06
ns (u_fft_a) to 0.52 ns (u_coef) ahead of the mean clock of its wrapper's registers at the slow
corner. No register sits behind a clock gate, since the eleven gates drive only macro clocks. The
port registers of clk lie within -0.22 and +0.12 ns of the mean register arrival. The SPI spread
comes from the spi_miso launch register on the falling edge, as planned for mode 0.

The sign-off reports a clock skew of 1.834 ns and a clock latency of 3.536 ns on the same files.
The skew is that of the shift mode at the slow corner, in which clk reaches u_spi/shift[21] through
the test clock mux at 2.820 ns and u_rev1/mem_rdata[26] at 4.654 ns, and the latency is the mean
arrival at the clk registers in the functional mode. Every path across this spread is timed with
propagated clocks, and the period is 8.68 ns.

In shift mode clk reaches the SPI registers through the mux, whose input hangs on the trunk ahead
of the register tree's leaves. Those registers then launch early into the clk registers, on paths
that the functional constraints treat as crossings. The tester's inputs, whose budgets count from
the clk pin, also arrive well ahead of the tree. Hold in shift mode is therefore repaired in a step
of its own with the shift constraints.

Timing repair
~~~~~~~~~~~~~

After the tree the constraints are read again with the tree marked as built, so that the port
budgets count from the mean clock arrival at the registers. Setup and hold are repaired at the slow
and the fast corner in one session, with a setup margin of 0.3 ns for the loss expected at global
route and a hold margin of 0.04 ns. adc_fs is timed against its own forwarded clock, whose latency
mixes the corners in a session of two, so its hold is left out of this repair and judged one corner
at a time with the views.

Routing
~~~~~~~

Signals route on Metal2 to Metal5, and Metal1 carries the cell pins only. The global router derates
the capacity of Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15, because the cell pins
crowd the two lower layers. Slew, capacitance and fanout are repaired again on the global-route
parasitics with a margin of 20% on the slew and capacitance limits, for the wire that detailed
routing adds, and setup and hold are repaired there too. test_mode is held at 0 by case analysis,
so every electrical repair lifts that case first, or the test enable net of the clock gates would
be skipped. Antennas are repaired after global route with diodes (sg13g2_antennanp) and layer
jumps at a ratio margin of 30%, and again after detailed route, where the detailed wires differ
from the global ones.

A net between two channels must reach the spine or a core edge to cross a strip, and the
global-route estimate of such a detour is short. The repair is therefore finished on the extracted
parasitics of the routed design, in two rounds, each on the wires that the round before routed,
and the nets that a round changes are routed again. A changed net is timed on its Steiner tree,
which is a third to a half of the routed length for a net round a strip (0.09 pF against 0.199 pF
extracted on a net of shaft 4's angle clock), and a net is estimated again as soon as a cell on it
is resized, so the first round takes as met some paths that its route misses and the second round
repairs them on their extracted wires.
Each round first sizes up every sg13g2_buf_1 and sg13g2_buf_2 whose output slew on the extracted
wires exceeds 0.5 ns at the slow corner, to sg13g2_buf_4 or, above 1 ns, sg13g2_buf_8. Placement
and repair left such buffers on nets round a strip, and a resize outside the repair keeps the
extracted wires, while the repair itself would time the net on its tree after resizing.
sg13g2_buf_1, sg13g2_buf_2 and the delay cells are barred from the electrical and setup repair of
the ECO and freed again for hold. A net that repair_design leaves over its slew or capacitance limit
gets an sg13g2_buf_8 halfway along, or beside its driver where halfway lies in a strip. A clock
buffer whose sink slew exceeds 0.17 ns at the slow corner is sized up, and a register that hangs on a
trunk net already driven by sg13g2_buf_16 gets a leaf buffer of its own.

The second round still times the nets that it changes on their Steiner trees, so a resize step
follows it on its extracted wires and makes no change that would need a new estimate. Every cell
on a path within 0.05 ns of the setup limit whose output slew exceeds 0.3 ns at the slow corner
goes up one drive of its function, in up to three passes, and then the same at 0.2 and at 0.15 ns,
so that the slowest cells go up first. The driver of each net still over its slew or capacitance
limit is sized up, or gets an sg13g2_buf_8 beside it where it has no larger size, so that the long
wire keeps its extracted length. A shift step then reads the shift constraints with the parasitics
extracted after the resize step, repairs hold with the same 0.04 ns margin, and routes the changed
nets again. The SPI flops' paths into clk registers lose more hold between placement and the routed
wires than the margin of the shift hold repair before routing. A last electrical step, on the wires
extracted after the shift step, puts an sg13g2_buf_8 beside each macro input pin that is still over
its slew limit, since such a pin is fed round a strip and no drive at the far end mends it, and
treats the drivers of the other nets over their limits as the resize step does.

The table gives the worst slack at each step of run r15 (release 1.3), equal to r14's in every
entry. Setup is given at the slow corner, where it binds (the fast corner has more than 3.8 ns
everywhere).

======================================== =========== ========== =========== ===========
Step                                     Setup WNS   Setup TNS  Hold WNS    Hold WNS
                                         slow (ns)   slow (ns)  slow (ns)   fast (ns)
======================================== =========== ========== =========== ===========
Repair after the clock tree              +0.32       0          +0.05       +0.04
Global route                             -2.26       -169.3     -0.14       -0.17
Global route, repaired                   -0.08       -0.08      +0.06       +0.03
Detailed route, extracted                -3.05       -119.8     -0.60       -0.26
First round, weak buffers sized up       -3.05       -43.6      -0.03       -0.06
First round, extracted                   -4.85       -63.2      -0.13       -0.30
Second round, extracted                  -1.06       -5.95      +0.03       +0.01
Resize step (estimate on the same wires) +0.11       0          +0.03       not given
Shift step, extracted                    +0.11       0          +0.04       +0.04
Final, after the electrical step         +0.11       0          +0.04       +0.04
======================================== =========== ========== =========== ===========

The global route ends without overflow after 13 extra iterations, with 5.90 m of wire. The
detailed router ends with no marker, and the antenna check is clean after each routing step.

Most of the detailed route's loss lies in the tach unit's engine 1 and, in earlier runs, inside
the FFT butterfly. In r15 the first round's own route lost 1.8 ns more on nets that it had rerouted
in the spine, and the time-out paths of engine 1 (last_pick to a_elapsed) stayed 1.06 ns short
after the second round. The placer splits each angle clock of engine 1 between channels R and F, across u_rev0
and u_rev1, and the butterfly between channels F and A, so their nets go round the strips through
the spine. Placement regions that held them together were tried (the butterfly alone, the whole
FFT, the angle clocks of each engine in a band, and both), and each either did not remove its
overflow at global route or lengthened the wire by a fifth, because a region keeps every other
cell out of its area. The two ECO rounds and the resize step recover that loss on the extracted
wires instead.

Fill and GDS
~~~~~~~~~~~~

Empty row sites take decap cells (sg13g2_decap_8 and sg13g2_decap_4) with fill cells for the
gaps that they leave, after global route and before detailed routing, so that the router sees their
Metal1; placed after routing, decap cells can break the Metal1 spacing rule M1.b. Antenna repair
and the ECOs lift them for their own cells and put back every one that no new or moved cell
overlaps, with fill cells in the gaps left. They are physical cells and are not counted in the
utilization. The GDS is streamed from the
final DEF with the kit's layer map and the layouts of the cells, pads and macros. The seal ring
(the kit's sealring.py) and the fill are added to the design's top cell in the GDS only. TopMetal1
and TopMetal2 are filled by the kit's filler.py. Metal1 to Metal5 are filled by a script of our own
(flow/fill_metal.drc) with 3.5 um squares at 5 um and then 1 um squares at 1.42 um, because the
kit's metal fill left Metal2 to Metal4 under the 25% local density (M2Fil.h to M4Fil.h) in 17
windows of 800 um over the routed core. Each square sits in the middle of its pitch, so that the
0.42 um to the routed metal (MxFil.c) and between squares is met exactly, and every fill origin is
fixed on the 5 nm grid; an automatic origin put squares off the grid beside the seal ring's 45
degree corners. In run r15 the kit's deck found no marker in this fill. Activ and GatPoly are
filled by a script of our own that works in tiles and threads, where the kit's runs flat over the whole die. It draws the kit's
shapes with the kit's keep-outs, with the GatPoly bars at 7.5 um rather than 10 um across, since
the kit's pitch leaves GatPoly under its 15% minimum on this die.

In run r15 the kit's density rules, global and in windows (M2Fil.h to M4Fil.h included), found no
marker in the final GDS. In earlier runs the kit's metal fill alone had left Metal2 to Metal4 at 18.5% to 24.9%
in 800 um windows over the routed core, against a minimum of 25%.
