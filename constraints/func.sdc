# Colfax-L2C functional mode

set core_period 9.708
set link_period 20.0
set spi_period 100.0
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Hold the test controls off, as the board straps them in functional use
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional use
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off in functional use
set_case_analysis 0 [get_ports mbist_en]

source $constraints/board.sdc
source $constraints/link.sdc
source $constraints/spi.sdc
source $constraints/crossings.sdc

# Scan data enters only in shift
# With scan_en held low no flop captures its SCD pin, but the scan flops'
# setup arcs from SCD carry no condition on SCE. Bound each chain's scan-in
# path loosely instead of timing it against a far clock, and name SCD as a
# through pin so that the exception leaves the capture flops' D paths alone.
set scan_in_ports [get_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]}]
set_max_delay $link_period -ignore_clock_latency -from $scan_in_ports -through [get_pins -hierarchical */SCD]
# Hold has no meaning on a path that only shift uses
set_false_path -hold -from $scan_in_ports -through [get_pins -hierarchical */SCD]
