include = "signoff/bridge_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bridge_chip/synth.v"
def = "build/bridge_chip/final.def"
gds = "build/bridge_chip/final.gds"

# the pad cells' views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/bridge_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bridge_chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and test_mode low"

# SPI pins are oversampled in the core domain
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are asynchronous to core_clk and pass through sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only while rst_n is asserted"

# lockup latches between chain segments of different clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each joins two scan chain segments on different clock trees and holds the bit for half a cycle in shift (sg13g2_dllrq_1, reset tied inactive)"

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_usb_data_*/pad", "u_pad_usb_addr_*/pad", "u_pad_usb_oe_n/pad", "u_pad_usb_pktend_n/pad", "u_pad_usb_rd_n/pad", "u_pad_usb_wr_n/pad", "u_pad_pcie_tx_*/pad", "u_pad_pcie_rx_credit/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the specification's board loads (8 pF on the USB bus, 5 pF elsewhere) lie above the output pads' Liberty capacitance limits, inside their delay tables"
