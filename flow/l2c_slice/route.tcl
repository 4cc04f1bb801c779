# l2c_slice before global routing
# Signals use M2 to M7 and clocks M5 to M7. M8 and M9 hold only the supply mesh, and over the
# banks, which block M1 to M6, the top has M7 alone.
source $::env(L2C_ROOT)/flow/lib/floorplan.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25

# M6 carries no pins in the bands, only the straps and the vias to M7, so it is derated less, as in
# the bank.
set_global_routing_layer_adjustment M6 0.10

# Bank pins come one every 0.096 um, so the far row's crossings fill M7 over the near row at 52
# per 5 um, against 69 tracks between the straps.
set_global_routing_layer_adjustment M7 0.10

# The global router blocks the whole area of a macro on every layer that its obstructions touch,
# and the layer above as well, half of it or all of it when that is the top routing layer. The
# bank's obstructions reach M6, which would leave the top nothing over the banks. For global
# routing the banks take a copy of their views without the M6 obstruction, under a name of its own
# and with the same timing, and region adjustments take M6 away over them instead.
# detail_route.tcl puts the bank's own view back.
proc bank_view_file {variable suffix} {
  foreach file $::env($variable) {
    if {[string match *$suffix $file]} {
      return $file
    }
  }
  error "route: no $suffix in $variable"
}

proc renamed_copy {source target pattern} {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {\ml2c_bank\M} $text l2c_bank_route text
  regsub {^library \((\w+)\)} $text {library (\1_route)} text
  if {$pattern ne ""} {
    regsub $pattern $text {\1} text
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  return $target
}

read_lef [renamed_copy [bank_view_file ADDITIONAL_LEFS l2c_bank.lef] $::env(RESULTS_DIR)/l2c_bank_route.lef \
  {(\n\s+OBS\n(?:.*?\n)*?)\s+LAYER M6 ;\n(?:\s+RECT[^\n]*\n)+}]
read_liberty -corner slow [renamed_copy [bank_view_file SLOW_LIB_FILES l2c_bank_slow.lib] \
  $::env(RESULTS_DIR)/l2c_bank_route_slow.lib ""]
read_liberty -corner fast [renamed_copy [bank_view_file FAST_LIB_FILES l2c_bank_fast.lib] \
  $::env(RESULTS_DIR)/l2c_bank_route_fast.lib ""]
set route_view [[ord::get_db] findMaster l2c_bank_route]
foreach bank [macros_of l2c_bank] {
  set box [$bank getBBox]
  set_global_routing_region_adjustment [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] \
    [to_um [$box yMax]]] -layer M6 -adjustment 1.0
  $bank swapMaster $route_view
}

# ORFS passes GLOBAL_ROUTE_ARGS to the first global route only. Every later call sets the router's
# congestion switch again, so with -allow_congestion in those arguments the incremental routes after
# repair would still stop on overflow (GRT-0116) before the stage writes its database. They take the
# switch as well.
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands l2c_global_route] eq ""} {
  rename global_route l2c_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list l2c_global_route {*}$args]
  }
}
