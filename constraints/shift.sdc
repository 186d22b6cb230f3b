# Colfax-L2C scan shift mode

set core_period 50.0
set link_period 50.0
set spi_period 50.0
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift enable is held for the whole of this mode
set_case_analysis 1 [get_ports scan_en]
# Memory BIST stays off while the chains shift
set_case_analysis 0 [get_ports mbist_en]
# The tester holds the chip reset released, so that shifted contents stay put
set_case_analysis 1 [get_ports rst_n]

source $constraints/board.sdc

# Tester budget of 40% of the shift period each way, counted from each clock's
# edge at its pin, where the tester sets it
set tester_max [expr {0.4 * $core_period}]
set core_ports {0 1 2 3 4 5}
set link_ports {6 8 9 10 11 12 13 14 15}
set spi_ports {7}

# Core chains 0 to 5
set core_budget [list -clock core_clk]
foreach bit $core_ports {
  set_input_delay {*}$core_budget -max $tester_max [get_ports "rx_data\[$bit\]"]
  set_input_delay {*}$core_budget -min 0.0 [get_ports "rx_data\[$bit\]"]
  set_output_delay {*}$core_budget -max $tester_max [get_ports "tx_data\[$bit\]"]
  set_output_delay {*}$core_budget -min 0.0 [get_ports "tx_data\[$bit\]"]
}

# Link chain 6 and the other link pins
set link_budget [list -clock link_clk]
foreach bit $link_ports {
  set_input_delay {*}$link_budget -max $tester_max [get_ports "rx_data\[$bit\]"]
  set_input_delay {*}$link_budget -min 0.0 [get_ports "rx_data\[$bit\]"]
  set_output_delay -clock tx_clk -max $tester_max [get_ports "tx_data\[$bit\]"]
  set_output_delay -clock tx_clk -min 0.0 [get_ports "tx_data\[$bit\]"]
}
set_input_delay {*}$link_budget -max $tester_max [get_ports {rx_valid tx_ready}]
set_input_delay {*}$link_budget -min 0.0 [get_ports {rx_valid tx_ready}]
set_output_delay -clock tx_clk -max $tester_max [get_ports {tx_valid rx_ready}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_valid rx_ready}]

# SPI chain 7 and the SPI pins
set spi_budget [list -clock spi_clk]
foreach bit $spi_ports {
  set_input_delay {*}$spi_budget -max $tester_max [get_ports "rx_data\[$bit\]"]
  set_input_delay {*}$spi_budget -min 0.0 [get_ports "rx_data\[$bit\]"]
  set_output_delay {*}$spi_budget -max $tester_max [get_ports "tx_data\[$bit\]"]
  set_output_delay {*}$spi_budget -min 0.0 [get_ports "tx_data\[$bit\]"]
}
set_input_delay {*}$spi_budget -max $tester_max [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_budget -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_budget -max $tester_max [get_ports spi_miso]
set_output_delay {*}$spi_budget -min 0.0 [get_ports spi_miso]

source $constraints/crossings.sdc
