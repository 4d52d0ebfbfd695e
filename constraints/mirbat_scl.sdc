# Mirbat-SCL constraints for the modes func and scan_shift (SIGNOFF_MODE)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift}} {
  error "mirbat_scl.sdc: no mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 10.0
  set video_period 13.468
} else {
  set core_period 50.0
  set video_period 50.0
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name vid_clk -period $video_period [get_ports vid_clk]

set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.4 [get_clocks vid_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk vid_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode pins
if {$mode eq "func"} {
  # Functional mode: the reset synchronizers and clock gates work normally
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: every scan flop takes its D input
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift: reset synchronizers pass their pins through, clock gates are open
  set_case_analysis 1 [get_ports test_mode]
  # Shift: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift: the tester holds both resets inactive
  set_case_analysis 1 [get_ports {rst_n vid_rst_n}]
}

# Drive, load and the cell library's own limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.507 [current_design]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set video [at_mean_arrival vid_clk]

# Scan chain 7 is the one on vid_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set video_scan_in [get_ports {scan_in[7]}]
set video_scan_out [get_ports {scan_out[7]}]

if {$mode eq "func"} {
  # Video in
  set_input_delay -max 5.4 {*}$video [get_ports vid_data*]
  set_input_delay -min 0.0 {*}$video [get_ports vid_data*]

  # AXI4 read address, with the R channel's ready
  set ar_outputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_arvalid axi_rready}]
  set_output_delay -max 4.5 {*}$core $ar_outputs
  set_output_delay -min 0.0 {*}$core $ar_outputs

  # AXI4 read data, with the AR channel's ready
  set r_inputs [get_ports {axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_arready}]
  set_input_delay -max 4.5 {*}$core $r_inputs
  set_input_delay -min 0.0 {*}$core $r_inputs

  # Tile stream
  set tile_outputs [get_ports {tile_tdata* tile_tvalid tile_tlast tile_tuser}]
  set_output_delay -max 4.0 {*}$core $tile_outputs
  set_output_delay -min 0.0 {*}$core $tile_outputs
  set_input_delay -max 4.5 {*}$core [get_ports tile_tready]
  set_input_delay -min 0.0 {*}$core [get_ports tile_tready]

  # Status and scan
  set_output_delay -max 5.0 {*}$core [get_ports stat_*]
  set_output_delay -min 0.0 {*}$core [get_ports stat_*]
  set_input_delay -max 5.0 {*}$core $core_scan_in
  set_input_delay -min 0.0 {*}$core $core_scan_in
  set_output_delay -max 5.0 {*}$core $core_scan_out
  set_output_delay -min 0.0 {*}$core $core_scan_out
  set_input_delay -max 5.0 {*}$video $video_scan_in
  set_input_delay -min 0.0 {*}$video $video_scan_in
  set_output_delay -max 5.0 {*}$video $video_scan_out
  set_output_delay -min 0.0 {*}$video $video_scan_out

  # Raw resets. Their input delays only put them on a clock for the timer.
  set_input_delay -max 5.0 {*}$core [get_ports rst_n]
  set_input_delay -min 0.0 {*}$core [get_ports rst_n]
  set_input_delay -max 5.0 {*}$video [get_ports vid_rst_n]
  set_input_delay -min 0.0 {*}$video [get_ports vid_rst_n]

  # Both raw resets assert asynchronously and reach only the reset
  # synchronizers, so their arrival there is bounded by one period of the
  # faster clock.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n vid_rst_n}]
  # Reset release is synchronized, so the raw resets have no hold check
  set_false_path -hold -from [get_ports {rst_n vid_rst_n}]
} else {
  set shift_inputs [get_ports {axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_arready tile_tready}]
  set shift_outputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_arvalid axi_rready tile_tdata* tile_tvalid tile_tlast tile_tuser stat_*}]

  # Every port in shift
  set_input_delay -max 20.0 {*}$video [get_ports vid_data*]
  set_input_delay -min 0.0 {*}$video [get_ports vid_data*]
  set_input_delay -max 20.0 {*}$core $shift_inputs
  set_input_delay -min 0.0 {*}$core $shift_inputs
  set_output_delay -max 20.0 {*}$core $shift_outputs
  set_output_delay -min 0.0 {*}$core $shift_outputs
  set_input_delay -max 20.0 {*}$core $core_scan_in
  set_input_delay -min 0.0 {*}$core $core_scan_in
  set_output_delay -max 20.0 {*}$core $core_scan_out
  set_output_delay -min 0.0 {*}$core $core_scan_out
  set_input_delay -max 20.0 {*}$video $video_scan_in
  set_input_delay -min 0.0 {*}$video $video_scan_in
  set_output_delay -max 20.0 {*}$video $video_scan_out
  set_output_delay -min 0.0 {*}$video $video_scan_out
}

# Video FIFO crossings. Each ends on the first stage of a two-flop
# synchronizer, except the data words, which are read only after the write
# pointer that covers them has crossed. Each is bounded by its source clock's
# period with clock latency ignored, and none has a hold check.
set fifo u_video_fifo

# Gray write pointer into clk. Synthesis merges the pointer's top bit with
# the binary count's, so the source is named by its clock.
set_max_delay $video_period -ignore_clock_latency -from [get_clocks vid_clk] -to [get_pins $fifo.u_wr_gray_sync.sync_meta*/D]
# Gray write pointer, synchronized
set_false_path -hold -from [get_clocks vid_clk] -to [get_pins $fifo.u_wr_gray_sync.sync_meta*/D]

# Gray read pointer into vid_clk, named by its clock for the same reason
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_pins $fifo.u_rd_gray_sync.sync_meta*/D]
# Gray read pointer, synchronized
set_false_path -hold -from [get_clocks clk] -to [get_pins $fifo.u_rd_gray_sync.sync_meta*/D]

# Data words, written on vid_clk and read on clk
set_max_delay $video_period -ignore_clock_latency -from [get_cells $fifo.mem*] -to [get_cells $fifo.rd_word*]
# Data words, held stable while they are read
set_false_path -hold -from [get_cells $fifo.mem*] -to [get_cells $fifo.rd_word*]

# Core reset level into vid_clk
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_rst_sync_core.sync_out*] -to [get_pins $fifo.u_core_running_sync.sync_meta*/D]
# Core reset level, synchronized
set_false_path -hold -from [get_cells u_rst_sync_core.sync_out*] -to [get_pins $fifo.u_core_running_sync.sync_meta*/D]

# Video reset level into clk
set_max_delay $video_period -ignore_clock_latency -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins $fifo.u_video_running_sync.sync_meta*/D]
# Video reset level, synchronized
set_false_path -hold -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins $fifo.u_video_running_sync.sync_meta*/D]

# Video reset level into clk, for the joint FIFO reset
set_max_delay $video_period -ignore_clock_latency -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins u_joint_sync.sync_meta*/D]
# Video reset level for the joint FIFO reset, synchronized
set_false_path -hold -from [get_cells u_rst_sync_video.sync_out*] -to [get_pins u_joint_sync.sync_meta*/D]

# Joint FIFO reset into vid_clk. It asserts the video pointers' reset
# synchronizer asynchronously and is released through it.
set_max_delay $core_period -ignore_clock_latency -from [get_cells fifo_joint_q_n*] -to [get_cells u_rst_sync_fifo_video.sync_*]
# Joint FIFO reset, released through the video side's synchronizer
set_false_path -hold -from [get_cells fifo_joint_q_n*] -to [get_cells u_rst_sync_fifo_video.sync_*]

# Overflow flag into clk
set_max_delay $video_period -ignore_clock_latency -from [get_cells $fifo.overflow_flag*] -to [get_pins $fifo.u_overflow_sync.sync_meta*/D]
# Overflow flag, synchronized
set_false_path -hold -from [get_cells $fifo.overflow_flag*] -to [get_pins $fifo.u_overflow_sync.sync_meta*/D]
