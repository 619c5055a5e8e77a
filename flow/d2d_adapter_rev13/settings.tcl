set flow_dir [file dirname [file normalize [info script]]]
# the updated kit, from flow/rev13.mk
set platform_dir $::env(D2D_PLATFORM_DIR)
set results $::env(D2D_RESULTS)
file mkdir $results

# floorplan grid
# outline, origins and pitch on 1.728 um (site, M3, M5, M7) by 2.16 um (row pair step, M4)
set grid_x 1.728
set grid_y 2.16
set site asap7sc7p5t

# partitions
set partition_master lane_module
set partition_count 8
set channel_steps 6
set west_steps 9
set south_steps 3
set row_halo_x 0.054
set row_halo_y 0.27

# bands and end columns
set north_band 19.44
set end_column 10.368
set hub_width 30.0

# pins
set vertical_pin_layer M5
set horizontal_pin_layer M6
set pin_step 0.144

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# port buffers
set port_buffer_cell BUFx4_ASAP7_75t_R

# mesh repeaters
set repeater_cell BUFx4_ASAP7_75t_R

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.184
set upper_strap_width 2.0
set upper_strap_pitch 6.0
set upper_strap_gap 1.0
set m8_offset 3.9
set m9_offset 0.8
set stack_pieces 3
set stack_piece_height 0.61
set stack_piece_gap 0.08
set stack_cut_pitch 0.078
set stack_columns 1

# bumps
set bump_pitch 40.0
set pad_size 16.0
set supply_volts 0.70

# placement and repair
set place_density 0.45
set slew_margin 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew 60
set trunk_buffer BUFx12f_ASAP7_75t_L
set delay_buffers {BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L}
set balance_tolerance 8
set alignment_target 30

# repair after the tree
set hold_margin 10
# After the routed repair sign-off's extraction read the shortest paths of the middle modules up to 5.1 ps
# faster than the router's (a scan link of u_stream4 at 14.5 against 9.4 ps at FF, 20 stream inputs into T0
# under 10 ps), so the routed repair keeps 5 ps over the flow's margin
set routed_hold_margin 15
set routed_slew_limit 256
