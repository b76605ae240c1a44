# a flat die of 7.5 mm2 and 100,000 cells
patience = 2

# the kit's views with its pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the kit's corners, with the pads' Liberty at each
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/pji_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pji_chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The 16 mA output pads drive the board's 10 pF, which lies above their Liberty limits of 2.1 pF and 1.2 ns
# but inside their tables, which reach 15 pF.
[[timing.macro_pin]]
name = ["pad_tx_data_*/pad", "pad_tx_clk/pad", "pad_spi_miso/pad"]
reason = "a board load of 10 pF on a 16 mA pad, within its delay tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped and stitched in the layout; test_mode and scan_en are low in function"

# The die is 7.5 mm2, so the deck's extra rules would take over an hour; a release leaves them out too.
[decks]
extra_rules = false

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi.u_sync.meta_q"]
reason = "SPI pins, outside the chip's clocks, oversampled in core_clk behind a two-stage sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.read_gray", "u_core.u_rx_fifo.write_gray", "u_core.u_tx_fifo.rd_gray", "u_core.u_tx_fifo.wr_gray",
        "u_core.u_clk_ctrl.tx_on", "u_core.u_regs.sts12"]
reason = "Gray-coded FIFO pointers and the sts12 level, which changes only with the datapath stopped, each through a sync_cell. tx_on changes in traffic (it follows ~los & ~squelch), but it is one bit through its own sync_cell and alone gates the output registers"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset_ctrl.u_rst_rx_clk.sync_q", "u_core.u_reset_ctrl.u_rst_tx_clk.sync_q", "u_core.u_rx_fifo.read_ready"]
reason = "line-clock resets and the read side's ready level, seen back through sync_cell stages that they clear"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_group[*].store_lower", "u_core.u_rx_fifo.g_group[*].store_upper"]
to = ["u_core.u_rx_fifo.data_lower", "u_core.u_rx_fifo.data_upper"]
reason = "receive FIFO words, in four gated groups, read only after the write pointer that announces them has crossed through u_wptr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx_fifo.mem_lo", "u_core.u_tx_fifo.mem_hi"]
to = ["u_core.u_tx_fifo.data_lo", "u_core.u_tx_fifo.data_hi"]
reason = "transmit FIFO words, read only after the write pointer that announces them has crossed through u_wr_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_reset_ctrl.rx_hold", "u_core.u_reset_ctrl.tx_hold"]
reason = "the chip reset and the soft-reset holds, asserted at once and released by each domain's reset_sync"
