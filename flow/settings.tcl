# Colfax-L2C flow settings

# Synthesis
set synth_period 9.708
set abc_driver sg13g2_buf_4
set abc_load 6.0
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
# Cells that the placement, tree, routing and ECO repairs may not add (flow/common.tcl)
set repair_dont_use {sg13g2_buf_1}

# Floorplan
# Core sized for this share of standard cells and macros over the core area
set utilization 56.0
# Placed utilization may sit this many points either side, since the clock tree
# and hold buffers are not in yet
set utilization_tolerance 3.0
# Growth from the synthesized cells to the routed ones, on top of the scan flops
# Run final-1 measured 39%: 0.862 mm2 synthesized with scan flops, 1.202 mm2
# after the tree, timing repair and hold repair. The 20% planned before gave
# a core of 2,177.28 um and 60.2% utilization there.
set tree_and_repair_allowance 0.39
# Growth of the cells from placement to the final database, against which a
# placed database is judged: run final-2 grew from 0.999 to 1.190 mm2 by
# hold repair
set placement_to_final_growth 0.19
set site_width 0.48
set row_height 3.78
set core_ring 17.0
set pad_depth 180.0
set bond_pad 70.0
set seal_ring 70.0
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pads, in order from the south-west corner: south and north from west to east, west and east from south to north
set pads_south {test_mode scan_en mbist_en iovss:0 rst_n vdd:0 vss:0 clk vdd:1 vss:1 iovdd:0 spi_sclk spi_cs_n spi_mosi spi_miso}
set pads_north {iovss:1 vdd:2 vss:2 vdd:3 vss:3 iovdd:1}
set pads_west {rx_valid rx_ready rx_data[0] rx_data[1] rx_data[2] iovss:2 rx_data[3] rx_data[4] rx_data[5] rx_data[6] vdd:4 rx_clk vss:4 rx_data[7] rx_data[8] rx_data[9] rx_data[10] iovdd:2 rx_data[11] rx_data[12] rx_data[13] rx_data[14] rx_data[15]}
set pads_east {tx_valid tx_ready tx_data[0] tx_data[1] tx_data[2] iovss:3 tx_data[3] tx_data[4] tx_data[5] tx_data[6] vdd:5 tx_clk vss:5 tx_data[7] tx_data[8] tx_data[9] tx_data[10] iovdd:3 tx_data[11] tx_data[12] tx_data[13] tx_data[14] tx_data[15]}
set pads_per_side 23
set pad_width 80.0
set bond_pad_master bondpad_70x70

# Macros
set macro_halo 40.0
set macro_gap 40.0
# Channel between the tag macros T0 and T1, which face it
set tag_channel 260.0
# Rows between the tag column's keep-out and the core's east edge, for the
# transmit port cells beside their pads
set port_band 100.0
# Depth of the band before each macro's pins that holds its output registers
set register_band 40.0

# Power grid
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set strap_width 6.0
set trunk_width 10.0
set strap_pitch 100.0
set strap_offset 25.0
# Middle share of the core side that gets straps at half the pitch
set centre_share 0.4
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set macro_strap_offset 10.0

# Scan: flops left without scan, as pairs of instance pattern and reason
set scan_exempt {}

# Placement
set place_density 0.60
set place_timing_driven 1
set place_max_slew 0.75
set place_max_wire_length 500
set tie_separation 2.0
set min_routing_layer Metal2
set max_routing_layer Metal5
set setup_margin 0.0

# Clock tree
# Sizes 8 and 16 with three levels of sink clusters took the core skew from
# 0.749 to 0.583 ns on one placement, against 0.622 with sizes 4 and 8
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_inverter sg13g2_inv_4
# Liberty's fanout limit of 8 binds the leaf clusters
set cts_cluster_size 8
set cts_cluster_diameter 40
set cts_cluster_levels 3
set cts_buffer_distance 100
# Clock wires are estimated, and routed, on these layers
set clock_layers {Metal4 Metal5}
# Core skew limit over registers and macro clock pins
set skew_limit 0.6
set hold_margin 0.03
# Delay cell set before an output pad that misses hold
set pad_hold_cell sg13g2_dlygate4sd3_1
# At most this many such cells on one output, enough for the pad's 0.65 ns
# faster falling edge and the margin below
set pad_hold_cells_max 3
# Hold margin on those outputs at placement: run final-2 lost 0.18 ns of
# their hold between the tree stage's estimate and the extracted wires
set pad_hold_margin 0.2

# Routing
# Share of each layer's capacity that global routing holds back
# The detailed router settles faster with Metal2 and Metal3 kept light. With
# 0.2 on Metal2 and Metal3 it left 39,583 markers after two passes, most of
# them Metal2 shorts, and these shares still route with no overflow.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 30
# Clock nets at twice the width and spacing on the clock layers
set clock_width_factor 2
set clock_spacing_factor 2
set antenna_iterations 5
set antenna_margin 30
# Rounds of diode repair and rerouting after detailed routing
set antenna_route_rounds 3
# Diode beside each gate on a macro's input nets, counted as present within
# this distance of the gate (beyond the keep-out for a macro pin)
set diode_cell sg13g2_antennanp
set diode_reach 20.0
# Rows beyond a macro's keep-out, before its pins, kept free of placement
# for the pins' diodes and for the buffers that ECO rounds set there
set diode_rows 3
set route_threads 8
set route_iterations 64

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Row stretches at least this long are left open for Activ and GatPoly fill
set fill_gap_min 20.0
