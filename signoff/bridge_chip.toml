include = "signoff/bridge_chip.limits.toml"
design = "design.json"
patience = 3

# The chip has far more than 10,000 cells: the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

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

[[mode]]
name = "capture"
sdc = ["constraints/bridge_chip_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added after synthesis; the chains use usb_data[3:0] and usb_data[7:4] in test mode only, so no port is added, and functional mode holds scan_en and test_mode low"

# SPI pins are oversampled in the core domain
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins are asynchronous to core_clk and pass through sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.root_enable"]
reason = "the core clock's root enable reaches the usb and pcie domains only through a two-stage sync_cell in each (run_hold), which opens the watch gates of the crossings that the core writes"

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

# memory read data pins
[[timing.macro_pin]]
name = ["u_core/u_bank*/u_macro/A_DOUT*", "u_core/u_sq_mem/u_macro/A_DOUT*", "u_core/u_prp_mem/u_macro/A_DOUT*", "u_core/u_cq_mem/u_macro/A_DOUT*"]
reason = "the memories' Liberty gives the read data pins a slew limit of zero, which no driver meets; their slew (0.02 ns at the slow corner) is held to the constraints' limit instead"

# the kit's bond pads, one on each signal and supply pad
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib = "views/bondpad_70x70.lib"
model = "views/bondpad_70x70.v"

# The pad ring's cells come from the kit's I/O library; one entry brings in its LEF, which
# holds every pad, filler and corner cell of the ring.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"

# asynchronous FIFOs between the core, usb and pcie domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tlp_unit.u_inbound_fifo.read_gray", "u_core.u_tlp_unit.u_inbound_fifo.write_gray", "u_core.u_tlp_unit.u_outbound_fifo.read_gray", "u_core.u_tlp_unit.u_outbound_fifo.write_gray", "u_core.u_usb_fifo_port.u_allowance_queue.read_gray", "u_core.u_usb_fifo_port.u_allowance_queue.write_gray", "u_core.u_usb_fifo_port.u_command_queue.read_gray", "u_core.u_usb_fifo_port.u_command_queue.write_gray", "u_core.u_usb_fifo_port.u_data_in_queue.read_gray", "u_core.u_usb_fifo_port.u_data_in_queue.write_gray", "u_core.u_usb_fifo_port.u_data_out_queue.read_gray", "u_core.u_usb_fifo_port.u_data_out_queue.write_gray", "u_core.u_usb_fifo_port.u_order_queue.read_gray", "u_core.u_usb_fifo_port.u_order_queue.write_gray", "u_core.u_usb_fifo_port.u_ready_queue.read_gray", "u_core.u_usb_fifo_port.u_ready_queue.write_gray", "u_core.u_usb_fifo_port.u_status_queue.read_gray", "u_core.u_usb_fifo_port.u_status_queue.write_gray"]
reason = "Gray-coded read and write pointers of each asynchronous FIFO, every bit through a two-stage sync_cell in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tlp_unit.u_inbound_fifo.g_entry[*].word_q", "u_core.u_tlp_unit.u_outbound_fifo.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_allowance_queue.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_command_queue.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_data_in_queue.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_data_out_queue.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_order_queue.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_ready_queue.g_entry[*].word_q", "u_core.u_usb_fifo_port.u_status_queue.g_entry[*].word_q"]
reason = "FIFO words, written in one domain and read in the other only once the synchronised Gray pointer shows them full, so they are stable when read"

# soft resets into the other domains, through a reset_sync or a sampling synchroniser there
[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.g_stretch[*].active", "u_core.u_clock_reset.u_credit_reset_sync.u_sync.stage2_q", "u_core.u_clock_reset.u_pcie_core_reset_sync.u_sync.stage2_q", "u_core.u_clock_reset.u_usb_core_reset_sync.u_sync.stage2_q", "u_core.u_clock_reset.u_usb_reset_sync.u_sync.stage2_q"]
to = ["u_core.u_clock_reset.u_*_reset_sync.u_sync.stage*_q", "u_core.u_tlp_unit.u_core_up_sync.stage1_q", "u_core.u_tlp_unit.u_*_fifo.u_*_reset_sync.stage1_q", "u_core.u_usb_fifo_port.u_*_queue.u_*_reset_sync.stage1_q"]
modes = ["func"]
reason = "a soft reset enters another domain only at a two-stage sync_cell there. At the domain's reset_sync it is asserted at once and released after two stages. Logic that outlives it samples it instead, at the data input of tlp_unit's core_up flag or of the running flag of an async_fifo side (which samples the credit reset of the pcie sides in the same way), so that logic sees assertion and release on its own clock."

# port registers on branches of their own, for pin timing
[[timing.offset]]
name = ["u_core/u_usb_fifo_port/io_*", "u_core/u_spi_slave/miso_q*", "u_core/u_spi_slave/miso_enable_q*", "u_core/u_config_regs/irq_q*"]
reason = "the USB I/O registers hang on a branch from the usb test mux beside the usb_clk pad (design review R9), and the SPI and interrupt output registers on the core_clk pad's own net, so that their outputs meet the budgets against the clock at the pin; they are clocked 0.7 to 2.5 ns before the mean of their trees"

# The bench holds twelve runs at most, so the runs beyond the twelve (task management, a usb soft
# reset in a data-in phase, INQUIRY pages, READ CAPACITY(16) and a usb soft reset across the close of
# an aborted data-in phase) stand in a second list of the
# same bench, in the order of tests/cases/bench_runs.txt after its first twelve.
[[extra_bench]]
top = "bridge_tb"
files = ["tb/bench_pkg.sv", "tb/bridge_model.sv", "tb/spi_master.sv", "tb/usb_controller_model.sv", "tb/uas_host.sv", "tb/ssd_model.sv", "tb/bridge_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=abort_behind_issue +seed=21", "+test=abort_hung_ssd +seed=22", "+test=abort_behind_own_phase +seed=23", "+test=abort_failed_write +seed=24", "+test=usb_reset_read +seed=13", "+test=inquiry_pages +seed=14", "+test=read_capacity_16 +seed=15", "+test=abort_usb_reset +seed=16"]
