# Colfax-L2C link port budgets

# The budgets count from the clock's edge at its pin, where the host sets data
# and clock together, as the specification gives them. A budget counted from
# the registers' mean clock arrival (at_mean_arrival) moved each window later
# by the tree's latency, 2.4 ns at the slow corner, which sign-off's sdc check
# reads as a window that no longer covers the specification's.
set link_budget [list -clock link_clk]

# Receive data, one half after each edge of rx_clk
set_input_delay {*}$link_budget -max 4.5 [get_ports {rx_data[*]}]
set_input_delay {*}$link_budget -min 0.5 [get_ports {rx_data[*]}]
set_input_delay {*}$link_budget -clock_fall -max 4.5 -add_delay [get_ports {rx_data[*]}]
set_input_delay {*}$link_budget -clock_fall -min 0.5 -add_delay [get_ports {rx_data[*]}]

# Receive valid and transmit ready, after the rising edge
set_input_delay {*}$link_budget -max 4.5 [get_ports {rx_valid tx_ready}]
set_input_delay {*}$link_budget -min 0.5 [get_ports {rx_valid tx_ready}]

# Transmit data against the forwarded clock, one half on each edge
set_output_delay -clock tx_clk -max 5.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -clock_fall -max 5.0 -add_delay [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -clock_fall -min 0.0 -add_delay [get_ports {tx_data[*]}]

# Transmit valid and receive ready against the forwarded clock. Each goes out
# after a rising edge and is sampled at the falling edge after it, as the data
# half is, so both edges hold it to 5.0 ns.
set_output_delay -clock tx_clk -max 5.0 [get_ports {tx_valid rx_ready}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_valid rx_ready}]
set_output_delay -clock tx_clk -clock_fall -max 5.0 -add_delay [get_ports {tx_valid rx_ready}]
set_output_delay -clock tx_clk -clock_fall -min 0.0 -add_delay [get_ports {tx_valid rx_ready}]
