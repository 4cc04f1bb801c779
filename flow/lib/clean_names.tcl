# Names with an escaped underscore, and nets named as a cell
# Names of the macro clock buffers once carried the escapes of the instance path they were made
# from (g_column\_3\_), which the final report's SPEF reader rejects (STA-1670).
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] >= 0} {
    $object rename [string map {"\\_" "_"} $name]
    incr renamed
  }
}

# A SPEF node of such a net (useful_skew33577:10) reads as a pin of the cell, and the reader drops
# it (STA-1652, 388 nodes in bank_route_19), so the net gets a name of its own.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "clean_names: $renamed nets and cells renamed"
