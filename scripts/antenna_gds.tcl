read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE AT EACH ITEM
# A gate lies inside the cell or macro that holds it. For a standard cell the
# nets of its inputs are named too.
set handle [open $::env(ANTENNA_ITEMS)]
gets $handle
set count 0
while {[gets $handle line] >= 0 && [incr count] <= 200} {
  lassign [split $line ,] category x_min y_min x_max y_max ratio
  set x [expr {round(($x_min + $x_max) / 2.0 * $dbu)}]
  set y [expr {round(($y_min + $y_max) / 2.0 * $dbu)}]
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    set nets {}
    if {![$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
      }
    }
    lappend names "[$inst getName] ([$master getName]) $nets"
  }
  if {[llength $names] == 0} {
    set names [list "no instance"]
  }
  puts [format "net first over at %s, worst ratio %s, gate at (%.2f, %.2f): %s" $category $ratio [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [join $names "; "]]
}
close $handle
if {$count > 200} {
  puts "item only the first 200 nets are located"
}
