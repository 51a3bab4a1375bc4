# Samoa-RCE flow constraints

source constraints/samoa_rce_func.sdc

# Free scan_en in the flow, so that the shift paths through the scan muxes get hold repair.
unset_case_analysis [get_ports scan_en]

# Leave scan_en's setup to the shift mode at 100 MHz, because at the core period the flow would buffer its tree to 21,000 flops for a path the function never uses.
set_false_path -setup -from [get_ports scan_en]

# Repair the macro inputs to 10% of their 50 ps setup check, the slack that the macro rule asks, because the timer derates the
# typical-only macro's delays but not its checks; hold repair already works to a 10 ps margin.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
