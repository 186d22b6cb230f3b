# Colfax-L2C flow timing settings after the clock tree

# Free scan enable and memory BIST, but keep test_mode held low
# With test_mode free, the scan-out multiplexers put core registers on the
# tx_data ports, timed against tx_clk under functional periods. The shift
# mode times those paths with its own budgets.
unset_case_analysis [get_ports {scan_en mbist_en}]

# Leave the forwarded-clock outputs to the sessions of one corner
# With both corners loaded, OpenSTA mixes them in the propagated latency of
# tx_clk (a rising tx_clk 12 ns after the edge), and hold repair would then
# pad every tx_data output by 9 ns. flow/hold.tcl repairs them one
# corner at a time.
set_false_path -to [get_ports {tx_data[*] tx_valid rx_ready}]
