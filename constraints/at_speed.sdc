# ============================================================================
# at_speed.sdc  Clocks, port budgets and crossings at speed
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The limits give every period to 10 ps, so 117.5 MHz (8.5106 ns) and the line
# clock's 44.16 MHz (22.6449 ns) are rounded down to them.
set core_period 8.510
create_clock -name clk_core -period $core_period [get_ports clk_core]

# ----------------------------------------------------------------------------
# DSP clock
# ----------------------------------------------------------------------------
# The divider output is high for one core cycle in three, hence edges 1, 3, 7.
# The clock is defined on the buffer after the divider flop, because a clock
# on the flop output itself stops the tree builder. Synthesis flattens the
# hierarchy with dots, so the buffer is one leaf instance of that name.
set dsp_clock_pin u_core.u_clk_rst.u_dsp_clk_buf.u_cell/X
create_generated_clock -name dsp_clk -source [get_ports clk_core] \
  -edges {1 3 7} [get_pins $dsp_clock_pin]
create_generated_clock -name dsp_clk_out -source [get_pins $dsp_clock_pin] \
  -master_clock dsp_clk -divide_by 1 [get_ports dsp_clk]

set_clock_uncertainty -setup 0.26 [get_clocks {clk_core dsp_clk dsp_clk_out}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core dsp_clk dsp_clk_out}]

# ----------------------------------------------------------------------------
# Line and SPI clocks
# ----------------------------------------------------------------------------
set line_period 22.640
create_clock -name afe_clk -period $line_period [get_ports afe_rx_clk]
create_generated_clock -name afe_tx_clk -source [get_ports afe_rx_clk] \
  -master_clock afe_clk -divide_by 1 [get_ports afe_tx_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.70 [get_clocks {afe_clk afe_tx_clk spi_sck}]
set_clock_uncertainty -hold  0.05 [get_clocks {afe_clk afe_tx_clk spi_sck}]

# ----------------------------------------------------------------------------
# Forwarded clock pins
# ----------------------------------------------------------------------------
# afe_tx_clk and dsp_clk carry the generated clocks that the AFE and DSP
# budgets count from. As data their pins are held to one cycle of the clock
# that drives them, so that a forwarded edge stays in its own cycle.
set_output_delay -clock afe_clk -max 0.0 [get_ports afe_tx_clk]
set_output_delay -clock afe_clk -min 0.0 [get_ports afe_tx_clk]
set_output_delay -clock clk_core -max 0.0 [get_ports dsp_clk]
set_output_delay -clock clk_core -min 0.0 [get_ports dsp_clk]

# ----------------------------------------------------------------------------
# AFE receive and transmit
# ----------------------------------------------------------------------------
set afe_inputs  [get_ports {afe_rx_data[*] afe_rx_sel}]
set afe_outputs [get_ports {afe_tx_data[*] afe_tx_sel}]
set_input_delay  -clock afe_clk    -max 9.0 $afe_inputs
set_input_delay  -clock afe_clk    -min 0.0 $afe_inputs
set_output_delay -clock afe_tx_clk -max 9.0 $afe_outputs
set_output_delay -clock afe_tx_clk -min 0.0 $afe_outputs

# ----------------------------------------------------------------------------
# DSP transmit and receive
# ----------------------------------------------------------------------------
# Outputs carry 12 ns of DSP clock-to-out in a 25.53 ns cycle, so 13.53 ns of
# output delay.
set dsp_inputs  [get_ports {dsp_tx_data[*] dsp_tx_valid dsp_tx_tag[*]}]
set dsp_outputs [get_ports {dsp_rx_data[*] dsp_rx_valid dsp_rx_port dsp_tx_ready[*]}]
set_input_delay  -clock dsp_clk_out -max 11.0  $dsp_inputs
set_input_delay  -clock dsp_clk_out -min 2.0   $dsp_inputs
set_output_delay -clock dsp_clk_out -max 13.53 $dsp_outputs
set_output_delay -clock dsp_clk_out -min 0.0   $dsp_outputs

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------
# spi_miso is launched on the rising edge and sampled by the master on the
# next one, so the default single-cycle check is the full-period path.
set spi_inputs [get_ports {spi_csn spi_mosi}]
set_input_delay  -clock spi_sck -max 20.0 $spi_inputs
set_input_delay  -clock spi_sck -min 0.0  $spi_inputs
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to every clock and only reaches reset synchronizers and
# the SPI frame clear here. Bound it to one core period from the pin and drop
# its hold check, because the synchronizers take care of the release.
# The zero input delay only gives the pin an arrival; the bound replaces it.
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Core, line and SPI clocks are asynchronous. Data crosses only through the
# Gray-coded FIFO pointers and the SPI request and acknowledge toggles behind
# two-flop synchronizers. Each direction is bounded to one core period, the
# faster clock, so that a pointer's bits arrive within one capture cycle, and
# hold is not checked across.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks afe_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks afe_clk]  -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sck]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks afe_clk]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck]  -to [get_clocks clk_core]
