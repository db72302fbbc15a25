# Ovada-TDFE chip: the specification's limits (one flat level with its pad ring)

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 1.6                   # 2% (24 mV) at 1.25 times the workload's power

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.51                    # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["dsp_clk*"]
modes = ["func", "mbist"]
period_ns = 25.53                   # 39.17 MHz, a third of the core clock
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["afe_clk", "afe_tx_clk*"]
modes = ["func", "mbist"]
period_ns = 22.64                   # 44.16 MHz line clock
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 50.0                    # 20 MHz
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.7]

# Ports in functional and MBIST modes

[[timing.port]]
name = ["afe_rx_data*", "afe_rx_sel"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
driver = "sg13g2_IOPadOut16mA"
against = "pin"

[[timing.port]]
name = ["afe_tx_data*", "afe_tx_sel"]
modes = ["func", "mbist"]
output_ns = [0.0, 9.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["dsp_tx_data*", "dsp_tx_valid", "dsp_tx_tag*"]
modes = ["func", "mbist"]
input_ns = [2.0, 11.0]
driver = "sg13g2_IOPadOut16mA"
against = "pin"

[[timing.port]]
name = ["dsp_rx_data*", "dsp_rx_valid", "dsp_rx_port", "dsp_tx_ready*"]
modes = ["func", "mbist"]
output_ns = [0.0, 13.53]            # clock-to-out of 12 ns in a 25.53 ns cycle
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["spi_csn", "spi_mosi"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_IOPadOut16mA"
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000

# Ports in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000
against = "pin"

# Throughput and LMS step, from the workload's FIGURE lines

[[goal]]
figure = "bench_afe_msps"
min = 44.16

[[goal]]
figure = "bench_dsp_msps"
min = 32.768                        # 2 x 4,096 samples every 250 us (32.77 MS/s)

[[goal]]
figure = "bench_lms_step_cycles"
max = 12

# Outline, fixed at RTL freeze: 54% utilization of the area left by macros,
# halos and the southwest corner gives a 2,880 um square die

[[goal]]
figure = "die_area_um2"
max = 8294400                       # 2,880 um x 2,880 um
