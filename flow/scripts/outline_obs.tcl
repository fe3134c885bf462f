# Abstract obstructions over the outline

# The top is floorplanned with the placed bank's abstract and signed off with
# the routed bank's view. Obstructions bloated from the shapes differ between
# the two (1.071 um from the south edge when placed, 0.139 um when routed), so
# every obstruction covers the outline instead, and both files agree.
proc cover_outline {lef_file {boxes {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$boxes eq {}} {
    set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  }
  set outline [join [lmap box $boxes {
    format "RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {$value / double($dbu)} }]
  }] "\n     "]

  set file [open $lef_file]
  set text [read $file]
  close $file
  set start [string first "\n  OBS" $text]
  if {$start < 0} {
    error "cover_outline: $lef_file has no OBS section"
  }
  set end [string first "\n  END" $text $start]
  set section [string range $text $start $end]
  set count [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $section $outline section]
  if {$count == 0} {
    error "cover_outline: $lef_file has no obstruction rectangle"
  }
  set file [open $lef_file w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$section[string range $text [expr {$end + 1}] end]"
  close $file
  puts "outline: $count obstructions of $lef_file cover the outline"
}
