# Clock tree latency and skew

set design_file $::env(DESIGN_FILE)
set corner $::env(CORNER)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
}
if {![dict exists $libraries $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
if {![file exists $design_file]} {
  puts "FAIL: $design_file is missing"
  exit 1
}

# Open the database at one corner, so that no arrival mixes corners
define_corners $corner
foreach library [dict get $libraries $corner] {
  read_liberty -corner $corner $platform/lib/$library
}
puts "Reading $design_file at the $corner corner"
read_db $design_file
set ::env(PLATFORM_DIR) $platform

# Take the flow's wire parasitics for this corner only
set rc_file [open [file dirname [info script]]/../flow/layer_rc.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp -- {-corner (\S+)} $line -> line_corner] && $line_corner ne $corner} continue
  eval $line
}
close $rc_file
set ::clock_tree_built 1
read_sdc constraints/foyle_det_func.sdc
set_propagated_clock [all_clocks]

# Extract a routed database, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extract as sign-off does: the kit's nominal rules, sign-off's via resistance, and the
  # corner's factor on capacitance. extract_parasitics alone leaves the timer without wires, so
  # the extraction goes through a SPEF file (without it, arrivals read about 1 ns short at slow).
  puts "Extracting parasitics"
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file rootname $design_file].$corner.clock_tree.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guided 1
      break
    }
  }
  if {$guided} {
    puts "Estimating parasitics from the global routes"
    estimate_parasitics -global_routing
  } else {
    puts "Estimating parasitics from placement"
    estimate_parasitics -placement
  }
}

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr ::failures
  }
}

# Fail on a clock net that the extraction left without parasitics
# A net that the extraction wrote under a name that an instance shares reads back without its
# wires, and the tree then looks ideal (the planned tree's first routed trial read 0.96 ns).
if {$routed} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL: the parasitic annotation report was not read"
    exit 1
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)/(\S+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set clock_net [expr {[$net getSigType] eq "CLOCK"}]
    set loads 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      incr loads
      if {[[$load getMTerm] getName] in {CLK A_CLK}} { set clock_net 1 }
    }
    # A net with no load has nothing to time (release 1.0's tree left six delay buffers so)
    if {$clock_net && $loads} { lappend bare [$net getName] }
  }
  puts "Parasitics ($corner)"
  check [expr {[llength $bare] == 0}] "clock nets without or with partial parasitics: [llength $bare] [lrange $bare 0 4]"
}

# Late arrival of the rising clock at a pin, in ns
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {pin} {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# Collect register clock pins by clock, leaving out the banks and the clock gates
set register_pins {}
set register_clock {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    dict lappend register_pins $name $pin
    dict set register_clock [$inst getName] $name
  }
}

# Report insertion delay and skew of each clock
puts "Registers ($corner)"
puts [format "  %-10s %8s %10s %10s %10s %10s" clock count "min ns" "mean ns" "max ns" "skew ns"]
set means {}
dict for {name pins} $register_pins {
  set values {}
  foreach pin $pins { lappend values [arrival $pin] }
  lassign [summary $values] low mean high
  dict set means $name $mean
  puts [format "  %-10s %8d %10.3f %10.3f %10.3f %10.3f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Compare each bank's clock pin with the flops that capture its read data
# A bank clocked later than its capture flops takes the difference from the read path,
# which the 6.4 ns clock-to-output already makes the longest in the block.
puts "Banks ($corner)"
set bank_limit 0.150
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bank_clock ""
  set capture {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    if {[$pin isInputSignal]} {
      set sta_pin [sta_pin $pin]
      if {[sta::is_clock $sta_pin]} { set bank_clock $sta_pin }
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set flop_clock [[$load getInst] findITerm CLK]
        if {[$load isInputSignal] && $flop_clock ne "NULL"} {
          lappend capture [arrival [sta_pin $flop_clock]]
        }
      }
    }
  }
  if {$bank_clock eq "" || ![llength $capture]} {
    check 0 "[$inst getName] has a clocked pin and capture flops"
    continue
  }
  set bank_arrival [arrival $bank_clock]
  lassign [summary $capture] low mean high
  set offset [expr {$bank_arrival - $mean}]
  check [expr {abs($offset) <= $bank_limit}] [format "%s at %.3f ns, %d capture flops at %.3f to %.3f (mean %.3f), offset %+.3f within %.3f" \
    [$inst getName] $bank_arrival [llength $capture] $low $high $mean $offset $bank_limit]
}

# Find the registers that launch to an output port or capture from an input port
puts "Port registers ($corner)"
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set inst [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName]
  if {[dict exists $register_clock $inst]} { dict set port_registers $inst 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set inst [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] getName]
  if {[dict exists $register_clock $inst]} { dict set port_registers $inst 1 }
}

# Report how far the port registers lie from their clock's mean arrival. Sign-off's clocks check
# judges this (3% of the period or 500 ps with macros); the figure is only printed here.
dict for {name pins} $register_pins {
  set period [get_property [get_clocks $name] period]
  set limit [expr {max(0.03 * $period, 0.500)}]
  set mean [dict get $means $name]
  set count 0
  set worst 0.0
  set worst_name ""
  foreach inst [dict keys $port_registers] {
    if {[dict get $register_clock $inst] ne $name} continue
    set offset [expr {[arrival [sta_pin [[$block findInst $inst] findITerm CLK]]] - $mean}]
    incr count
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $inst
    }
  }
  puts [format "  info  %s: %d port registers, worst %+.3f ns from the mean (%s); sign-off's limit %.3f" \
    $name $count $worst $worst_name $limit]
}

if {$failures} {
  puts "FAIL: $failures clock tree checks failed at the $corner corner"
  exit 1
}
puts "PASS: clock tree at the $corner corner"
