# design
DESIGN        := vmu_chip
FLOW_DIR      := build/vmu_chip
THREADS       ?= 4

# kit views
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
MACROS        := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS    := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF units, which stops repair_design.
# Their load tables end at 0.064 pF, so the flow reads copies with that limit, made under build/.
MACRO_LIBS    := $(foreach m,$(MACROS),$(FLOW_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SLOW_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(MACRO_LIBS)
CELL_SLOW_LIB := $(word 1,$(SLOW_LIBS))

# constraints
FUNC_SDC      := flow/sdc/vmu_chip_func.sdc
SHIFT_SDC     := flow/sdc/vmu_chip_shift.sdc
CLOCK_PORT    := clk
CLOCK_PERIOD  := 8.68

# synthesis
DONT_USE      := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ABC_DRIVER    := sg13g2_buf_4
ABC_LOAD_FF   := 6.0
# clock-to-output and setup of a flop (620 ps) and the setup uncertainty (260 ps)
ABC_MARGIN_PS := 880
TIE_HIGH      := sg13g2_tiehi L_HI
TIE_LOW       := sg13g2_tielo L_LO

# floorplan
UTILIZATION   := 0.53
# core side fixed at the RTL freeze, where 53% of the free core gave it; the die follows (2,654 um)
CORE_SIZE     := 1893.12
EDGE_MARGIN   := 15
SPINE_TRACKS  := 830
CLOSED_HALO   := 10
PIN_HALO      := 20
KEEPOUT       := 400
# rows between the pin halo of u_avg1 and the keep-out, for the registers at its east pins
KEEPOUT_CLEARANCE := 60
CORE_TO_PADS  := 60
PAD_LENGTH    := 180
BONDPAD_SIZE  := 70
SEALRING      := 70
PAD_SITES     := 14
# narrower gaps between halos are blocked, such as the 20 um between u_rev0 and u_rev1, where the
# placer put u_rev0's write registers on the far side of the strip from its pins
MIN_STRIP     := 30
# Channel heights follow the logic of these units. The tach unit is left out: its angle clocks keep
# their state to themselves, so it can fill the spine and whatever room the other units leave.
CHANNEL_R     := u_core/u_adc_rx u_core/u_resampler u_core/u_ring0 u_core/u_ring1 u_core/u_coef u_core/u_rev0
CHANNEL_F     := u_core/u_fft u_core/u_fft_a u_core/u_fft_b u_core/u_rev1 u_core/u_rev2
CHANNEL_A     := u_core/u_averager u_core/u_host u_core/u_spi u_core/u_avg0 u_core/u_avg1 u_core/u_avg2

# power grid
RING_WIDTH    := 15
RING_SPACING  := 5
RING_OFFSET   := 5
STRAP_WIDTH   := 6
STRAP_PITCH   := 150
MACRO_STRAP_WIDTH := 3
MACRO_STRAP_PITCH := 60
PAD_STRAP_WIDTH := 30

# scan
SCAN_CHAINS   := 6
SCAN_OUTPUTS  := adc_bclk adc_fs irq bist_done spi_miso bist_fail

# placement
PLACE_DENSITY := 0.62
# Units held in channel F during global placement. None are: a region keeps every other cell out, so
# the butterfly alone there pushed the rest of the FFT into channel A, and global routing did not
# remove its overflow.
CHANNEL_F_REGION :=
TIMING_DRIVEN := 1
# rows over which a macro's read-data registers are dealt, beyond its pin halo
READ_REGISTER_ROWS := 3
SETUP_DERATE  := 0.05

# corners for the clock tree, repair and routing
FAST_MACRO_LIBS := $(foreach m,$(MACROS),$(FLOW_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
FAST_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(FAST_MACRO_LIBS)
ROUTE_THREADS := 8

# clock tree
CTS_ROOT_BUFFER := sg13g2_buf_16
# a leaf cluster of at most 8 flops within 60 um needs no more than this
CTS_LEAF_BUFFER := sg13g2_buf_4
CTS_BUFFERS   := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# the cells' fanout limit of 8 holds on clock nets too
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUF_DISTANCE := 100
# longest clock wire (um) left unbuffered after the tree is built
CLOCK_WIRE_LENGTH := 250
# tree levels by which the SRAM clock gates are lifted above their registers
MEMORY_CLOCK_LEVELS := 5

# timing repair, with setup margin for the loss seen at global route
SETUP_MARGIN  := 0.3
HOLD_MARGIN   := 0.04
MAX_BUFFER_PERCENT := 30

# global route
SIGNAL_LAYERS := Metal2-Metal5
# derating of each layer's capacity, most on the lower layers that the cell pins crowd
LAYER_ADJUSTMENT := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# slew and capacitance margins (percent) of the electrical repair at global route
SLEW_MARGIN   := 20
CAP_MARGIN    := 20
ANTENNA_DIODE := sg13g2_antennanp
DECAP_CELLS   := sg13g2_decap_8 sg13g2_decap_4
ANTENNA_ITERATIONS := 5
ANTENNA_MARGIN := 30

# detailed route
ROUTE_ITERATIONS := 64
ANTENNA_ROUNDS := 3
# repair on the extracted wires
ECO_SETUP_MARGIN := 0.05
# cells too weak or too slow to buffer the routed wires in an ECO's electrical and setup repair
ECO_DONT_USE  := */sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*
# output slews at the slow corner, one set of passes each, above which a cell on a path within the
# setup margin is sized up after the second round
ECO_CRITICAL_SLEW := 0.3 0.2 0.15
# output slew at the slow corner above which the ECO sizes an sg13g2_buf_1 or sg13g2_buf_2 up
ECO_WEAK_SLEW := 0.5
# buffer for the slew and capacitance misses that repair_design leaves on the extracted wires
ECO_WIRE_BUFFER := sg13g2_buf_8
# clock slew at the slow corner above which the ECO sizes a clock buffer up or gives the sink a leaf
# buffer; the limit of 150 ps holds at the typical corner, where a clock slew is about four fifths
# of the slow corner's (156 ps against 196 ps at one sink)
CLOCK_SLEW_LIMIT := 0.17

# fill and final
FILL_CELLS    := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNER_CAPACITANCE := slow 1.12 typ 1 fast 0.88

# hand-off views, one corner a session
TYP_MACRO_LIBS := $(foreach m,$(MACROS),$(FLOW_DIR)/lib/$(m)_typ_1p20V_25C.lib)
TYP_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(TYP_MACRO_LIBS)
VIEW_CORNERS  := slow typ fast
