# ---------------------------------------------------------------
# sgt_shift.sdc  scan shift mode constraints for sgt_top
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===============================================================
# Clocks
# ===============================================================
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ===============================================================
# Mode
# ===============================================================
# Scan shift is on, so every flip-flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# ===============================================================
# Variation
# ===============================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ===============================================================
# Drive and load
# ===============================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ===============================================================
# clk interfaces
# ===============================================================
set core_outside [at_mean_arrival clk]

# Scan chains 0 to 14
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

# Streams, held at the scan budget
set core_inputs  [get_ports {mf_valid mf_data[*] lf_ready lmi_valid lmi_data[*] lmo_ready}]
set core_outputs [get_ports {mf_ready lf_valid lf_data[*] lmi_ready lmo_valid lmo_data[*]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ===============================================================
# pclk interfaces
# ===============================================================
set apb_outside [at_mean_arrival pclk]

# Scan chain 15
set_input_delay  {*}$apb_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[15]}]

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ===============================================================
# Resets and crossings
# ===============================================================
# The resets assert asynchronously at their pins and reach only their synchronizers, so they are bounded to one core period.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB registers and core status cross through synchronizers, whose first stage must see the data within one core period.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
