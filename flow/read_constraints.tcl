# Constraints of the layout stages
read_sdc constraints/prach_func.sdc

# We let scan_en switch in the layout, so that the shift paths, which the
# functional mode holds off, get their hold repair and scan_en its tree.
# Its setup belongs to the shift mode at 10 ns and is not timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
