# Report the global-routing guides of signal nets that run over a bank on Metal2 to Metal4
# (a diagnostic of flow/bank_routing.tcl, read after global routing: RESULTS names the folder)
read_db $::env(RESULTS)/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(15.0 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [$box yMin]; set y1 [$box yMax]
  if {[$inst getOrient] eq "R0"} { incr y0 $strip } else { incr y1 -$strip }
  lappend banks [list [$inst getName] [$box xMin] $y0 [$box xMax] $y1]
}
set crossings 0
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4}} continue
    set box [$guide getBox]
    foreach bank $banks {
      lassign $bank name x0 y0 x1 y1
      # A guide counts when it reaches more than one routing cell (7.2 um) into the guarded area, in x
      # and y, since the cells along a bank edge overlap it by a little
      set ox [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set oy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$ox > 7.2 * $dbu && $oy > 20 * $dbu} {
        incr crossings
        if {$crossings <= 10} { puts "  [$net getName] $layer ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) over $name" }
        dict incr nets [$net getName]
      }
    }
  }
}
puts "Guides over a bank on Metal2 to Metal4: $crossings, on [dict size $nets] nets"
foreach name [lrange [dict keys $nets] 0 9] { puts "  $name" }
