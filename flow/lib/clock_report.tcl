# Clock tree figures: latency of the registers at each corner, skew, and where the macro clock pins stand

proc report_clock_tree {file_name {macro_clock_pin clk}} {
  sta::redirect_file_begin $file_name
  foreach corner {slow fast} {
    puts "\n$corner corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
  }
  report_clock_skew -setup -include_internal_latency -digits 1
  report_clock_skew -hold -include_internal_latency -digits 1

  # latest arrival over both corners, registers against macros
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend registers $arrival
    }
  }
  set registers [lsort -real $registers]
  if {[llength $registers]} {
    puts [format "\nregister clock pins %d, latest arrival %.1f to %.1f, median %.1f" [llength $registers] \
      [lindex $registers 0] [lindex $registers end] [lindex $registers [expr {[llength $registers] / 2}]]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet "[$inst getName]/$macro_clock_pin"]
      if {[llength $pin]} {
        puts [format "macro clock pin %s, latest arrival %s" [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }
  sta::redirect_file_end
}
