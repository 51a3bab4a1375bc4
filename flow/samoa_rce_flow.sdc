# Samoa-RCE flow constraints

source constraints/samoa_rce_func.sdc

# Free scan_en in the flow, so that the shift paths through the scan muxes get hold repair.
unset_case_analysis [get_ports scan_en]
