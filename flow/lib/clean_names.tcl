# Names with an escaped underscore
# Names of the macro clock buffers once carried the escapes of the instance path they were made
# from (g_column\_3\_), which the final report's SPEF reader rejects (STA-1670).
set renamed 0
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {"\\_" "_"} $name]
    incr renamed
  }
}
puts "clean_names: $renamed nets and cells renamed"
