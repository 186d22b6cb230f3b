# Colfax-L2C SPI port budgets

# The budgets count from the edge of spi_sclk at its pin, as for the link
set spi_budget [list -clock spi_clk]

# Inputs, chip select included, so that recovery from spi_cs_n is timed
set_input_delay {*}$spi_budget -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_budget -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# Output
set_output_delay {*}$spi_budget -max 50.0 [get_ports spi_miso]
set_output_delay {*}$spi_budget -min 0.0 [get_ports spi_miso]
