# The functional SDC holds scan_en by case analysis, so repair_design leaves its net of some
# 14,000 pins unbuffered. The constant is lifted for one more repair and then put back.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
