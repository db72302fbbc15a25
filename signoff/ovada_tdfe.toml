# ============================================================================
# ovada_tdfe.toml  Sign-off configuration of the chip level
# ============================================================================

include = "signoff/ovada_tdfe.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ovada_tdfe.v"
def   = "build/route/ovada_tdfe.def"
gds   = "build/gds/ovada_tdfe.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# Cell views
# The pad ring and its bond pads are part of this level's layout, so their
# views join the standard cells' for the layout and deck checks.
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Pad views by corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Power workload
[power]
workload = "test=workload"
from_ns  = "power_start_ns"
to_ns    = "power_end_ns"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan chains and lockup latches are stitched after global placement; scan_en holds them off in the functional comparison"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Pads
[[timing.macro_pin]]
name   = ["u_pad_*/pad", "g_*.u_pad/pad"]
reason = "the pads drive the specified 10 pF board load, beyond the Liberty limits of their own pins; held to the range of their delay tables"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_afe_if.line_run_reg", "u_core.u_afe_if.line_running_reg",
          "u_core.u_afe_if.overflow_toggle_reg",
          "u_core.u_afe_if.u_rx_fifo.read_gray_reg", "u_core.u_afe_if.u_rx_fifo.write_gray_reg",
          "u_core.u_afe_if.u_tx_fifo.read_gray_reg", "u_core.u_afe_if.u_tx_fifo.write_gray_reg",
          "u_core.u_spi_regs.u_slave.ack_toggle_reg", "u_core.u_spi_regs.u_slave.req_toggle_reg"]
reason = "Gray-coded FIFO pointers, the line reset's request and acknowledge levels, the overflow toggle and the SPI request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_afe_if.u_rx_fifo.g_entry[*].value_reg"]
to     = ["u_core.u_afe_if.rx0_data_reg", "u_core.u_afe_if.rx1_data_reg"]
reason = "receive FIFO entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_afe_if.u_tx_fifo.g_entry[*].value_reg"]
to     = ["u_core.u_afe_if.tx_data_reg", "u_core.u_afe_if.tx_second_reg"]
reason = "transmit FIFO entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.u_slave.header_reg", "u_core.u_spi_regs.u_slave.wdata_reg"]
to     = ["u_core.u_spi_regs.u_slave.addr_reg", "u_core.u_spi_regs.u_slave.write_reg",
          "u_core.u_spi_regs.u_slave.core_wdata_reg"]
reason = "the SPI frame's address and write data, held in the SPI domain and taken by the core after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.u_reg_file.rd_data_reg"]
to     = ["u_core.u_spi_regs.u_slave.read_shift_reg"]
reason = "read data held in the core until the synchronized acknowledge toggle loads it into the SPI shift register"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.u_slave.*"]
reason = "the SPI frame clear acts asynchronously while spi_csn is high or rst_n is low, and is timed as recovery against spi_sck; a synchronizer on spi_sck would lose the first frame after reset, because spi_sck runs only inside a frame"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the chip reset enters each clock domain through its own two-flop reset synchronizer"
