# Power breakdown of a signed-off database

# Inputs: DESIGN_FILE (the signed-off database), SIGNOFF_OUT (the sign-off run's folder, with
# power/instances.tsv and parasitics/typ_1p20V_25C.spef) and PLATFORM_DIR
foreach name {DESIGN_FILE SIGNOFF_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} { puts "FAIL: $name is not set"; exit 1 }
}
set table $::env(SIGNOFF_OUT)/power/instances.tsv
set spef $::env(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
foreach file [list $::env(DESIGN_FILE) $table $spef] {
  if {![file readable $file]} { puts "FAIL: $file cannot be read"; exit 1 }
}

# Read the typical corner, the database and its extraction
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(DESIGN_FILE)
read_spef $spef
set block [ord::get_db_block]

# Read each instance's power from sign-off's table
set in [open $table]
set header [split [gets $in] "\t"]
set name_column [lsearch -regexp $header {(?i)^inst}]
set total_column [lsearch -regexp $header {(?i)^total}]
if {$name_column < 0 || $total_column < 0} {
  puts "FAIL: $table has no instance or total column: $header"
  exit 1
}
set power {}
set rows 0
while {[gets $in line] >= 0} {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  set value [lindex $fields $total_column]
  if {![string is double -strict $value]} { puts "FAIL: unread line in $table: $line"; exit 1 }
  dict set power [lindex $fields $name_column] $value
  incr rows
}
close $in
puts "Instances in sign-off's power table: $rows"

# Walk the clock networks from the clock ports
# Buffers, inverters, delay cells and clock gates pass the clock on. Every cell that drives a
# clock net belongs to the clock network, with the net's wire and pin load.
proc passes_clock {master pin} {
  if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} { return 1 }
  return [expr {[string match sg13g2_slgcp* $master] && $pin eq "CLK"}]
}
set clock_cells {}
set levels {}
set gated {}
set register_depth {}
foreach port_name {clk tref_clk} {
  set port [$block findBTerm $port_name]
  set todo [list [list [$port getNet] 0 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net level behind_gate
    set todo [lrange $todo 1 end]
    dict lappend levels $level [list $net $behind_gate]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$pin getMTerm] getName]
      if {[passes_clock $master $pin_name]} {
        dict set clock_cells [$inst getName] $master
        set gate [expr {$behind_gate || [string match sg13g2_slgcp* $master]}]
        if {$gate} { dict set gated [$inst getName] 1 }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [list [$out getNet] [expr {$level + 1}] $gate]
          }
        }
      } elseif {[regexp {df} $master] && $pin_name eq "CLK"} {
        dict lappend register_depth $port_name $level
      }
    }
  }
}

# Group each instance's power
set groups {clock 0.0 registers 0.0 macros 0.0 logic 0.0}
set gated_power 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {![dict exists $power $name]} {
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP_PRE CORE_ANTENNACELL} && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]] && ![string match *tap* [$master getName]] && ![string match *antenna* [$master getName]]} { incr missing }
    continue
  }
  set value [dict get $power $name]
  if {[dict exists $clock_cells [$inst getName]]} {
    dict set groups clock [expr {[dict get $groups clock] + $value}]
    if {[dict exists $gated [$inst getName]]} { set gated_power [expr {$gated_power + $value}] }
  } elseif {[$master isBlock]} {
    dict set groups macros [expr {[dict get $groups macros] + $value}]
  } elseif {[regexp {df} [$master getName]]} {
    dict set groups registers [expr {[dict get $groups registers] + $value}]
  } else {
    dict set groups logic [expr {[dict get $groups logic] + $value}]
  }
}
if {$missing} { puts "FAIL: $missing logic instances have no row in $table"; exit 1 }
set total [tcl::mathop::+ {*}[dict values $groups]]
puts "\nPower by group (typical corner, sign-off's workload and extraction)"
puts [format "  %-34s %9s %7s" group mW share]
foreach group {clock registers logic macros} label {
  "clock network" registers "combinational logic" "macros (8 banks)"
} {
  set value [dict get $groups $group]
  puts [format "  %-34s %9.3f %6.1f%%" $label [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
}
puts [format "  %-34s %9.3f" total [expr {$total * 1e3}]]
puts [format "  %-34s %9.3f %6.1f%% of the clock network" "clock cells on gated branches" [expr {$gated_power * 1e3}] \
  [expr {100.0 * $gated_power / [dict get $groups clock]}]]

# Count the clock network's cells by master
puts "\nClock network cells by master"
set by_master {}
dict for {name master} $clock_cells { dict incr by_master $master }
foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-28s %6d" $master [dict get $by_master $master]]
}
puts [format "  %-28s %6d" total [dict size $clock_cells]]

# Give the stage count from each port to its registers
puts "\nStages from the clock port to the registers (cells passed)"
dict for {port depths} $register_depth {
  set counts {}
  foreach depth $depths { dict incr counts $depth }
  set text {}
  foreach depth [lsort -integer [dict keys $counts]] { lappend text "$depth: [dict get $counts $depth]" }
  puts [format "  %-9s %5d registers, %s" $port [llength $depths] [join $text ", "]]
}

# Sum the wire and pin capacitance of each level of clock nets
proc net_caps {net} {
  sta::redirect_string_begin
  report_net -digits 6 [$net getName]
  set report [sta::redirect_string_end]
  set pin ""
  set wire ""
  regexp {Pin capacitance:\s+([\d.]+)(-([\d.]+))?} $report -> pin_low - pin
  regexp {Wire capacitance:\s+([\d.]+)(-([\d.]+))?} $report -> wire_low - wire
  if {$pin eq ""} { set pin $pin_low }
  if {$wire eq ""} { set wire $wire_low }
  if {![string is double -strict $pin] || ![string is double -strict $wire]} {
    puts "FAIL: report_net of [$net getName] not read"
    exit 1
  }
  return [list $pin $wire]
}
puts "\nClock nets by level from the port (pF; gated: behind a clock gate)"
puts [format "  %5s %6s %6s %10s %10s %10s" level nets gated "wire" "pin" "wire gated"]
set wire_total 0.0
set pin_total 0.0
foreach level [lsort -integer [dict keys $levels]] {
  set nets 0
  set gated_nets 0
  set wire_sum 0.0
  set pin_sum 0.0
  set gated_wire 0.0
  foreach entry [dict get $levels $level] {
    lassign $entry net behind_gate
    lassign [net_caps $net] pin wire
    incr nets
    set wire_sum [expr {$wire_sum + $wire}]
    set pin_sum [expr {$pin_sum + $pin}]
    if {$behind_gate} {
      incr gated_nets
      set gated_wire [expr {$gated_wire + $wire}]
    }
  }
  set wire_total [expr {$wire_total + $wire_sum}]
  set pin_total [expr {$pin_total + $pin_sum}]
  puts [format "  %5d %6d %6d %10.3f %10.3f %10.3f" $level $nets $gated_nets $wire_sum $pin_sum $gated_wire]
}
puts [format "  %5s %6s %6s %10.3f %10.3f" all "" "" $wire_total $pin_total]
puts "\nPASS: power breakdown written"
