# l2c_bank after global routing: slew and capacitance repaired on the routes, setup and hold not.
# On these routes the stock setup repair stayed at -378.7 ps for 600 iterations, and hold read
# -750 ps against -23 ps on placement estimates, far beyond what buffers should mend. The worst
# paths of both run through clock nets routed with two to four times their estimated wire, and
# the data macros' write inputs that cross the middle macro columns, where no buffer can stand,
# add to setup.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
