include = "signoff/vmu_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/vmu_chip/1_synth.v"
odb = "build/vmu_chip/6_final.odb"
gds = "build/vmu_chip/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/vmu_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/vmu_chip_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/vmu_chip_func.sdc", "flow/sdc/vmu_chip_bist.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["tach"]
reason = "the tachometer inputs are asynchronous to clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI domain is reset by rst_n directly: spi_sck does not run while rst_n is low nor for 16 clk cycles after it rises, so the release meets no spi_sck edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_host.host_ack_toggle"]
reason = "request and acknowledge toggles of the SPI handshake, each into a vmu_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "command, address and write data are held for a whole word, and clk copies them only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.host_rdata", "u_core.u_host.bus_wdata"]
reason = "the 64-bit holding register (bus_wdata is its low 16 bits) is loaded into the SPI shift register only after the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through a two-stage synchronizer; an assertion that meets a memory operation clears only the enables at the macro pins (men and wen, and the BIST collar's), because the address, data and mask registers there have no reset, so the operation is dropped or completed at its registered address"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and the six chains are inserted by the flow after synthesis; in function mode scan_en and test_mode are low"

[[timing.macro_pin]]
name = ["u_pad_adc_bclk/driver.u_cell/pad", "u_pad_adc_fs/driver.u_cell/pad", "u_pad_irq/driver.u_cell/pad", "u_pad_bist_done/driver.u_cell/pad", "u_pad_bist_fail/driver.u_cell/pad", "u_pad_spi_miso/driver.u_cell/pad"]
reason = "the output pads drive the 10 pF board load of the specification; their Liberty limits (1.2 ns, about 2.2 pF) lie below any board load, while their delay tables reach 10 to 30 pF"

[[timing.macro_pin]]
name = ["u_core/u_ring0/u_macro/A_DOUT*", "u_core/u_ring1/u_macro/A_DOUT*", "u_core/u_coef/u_macro/A_DOUT*", "u_core/u_rev0/u_macro/A_DOUT*", "u_core/u_rev1/u_macro/A_DOUT*", "u_core/u_rev2/u_macro/A_DOUT*", "u_core/u_fft_a/u_macro/A_DOUT*", "u_core/u_fft_b/u_macro/A_DOUT*", "u_core/u_avg0/u_macro/A_DOUT*", "u_core/u_avg1/u_macro/A_DOUT*", "u_core/u_avg2/u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, a limit no load meets; each A_DOUT drives one read-data register input placed at the pins"

# one feed point a supply pad, on its TopMetal2 strap over the pad cell
[power]
sources.VDD = [["TopMetal2", 300.75, 1255.0], ["TopMetal2", 1111.0, 300.75], ["TopMetal2", 2353.25, 1255.0], ["TopMetal2", 392.0, 2353.25], ["TopMetal2", 1974.0, 2353.25]]
sources.VSS = [["TopMetal2", 310.0, 1399.0], ["TopMetal2", 1399.0, 310.0], ["TopMetal2", 2344.0, 1399.0], ["TopMetal2", 551.0, 2344.0], ["TopMetal2", 2118.0, 2344.0]]
