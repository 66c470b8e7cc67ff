# Before detailed routing

# Clock nets of gated branches on the default rule
# The tree gives every net that it builds a non-default rule of double spacing. Run 05's
# router held its last 4 Metal2 markers for 19 rounds between two such nets (leaf nets of the
# cancellation's gated branches, east of map banks 0 and 1) and signal nets, where the
# cancellation's 24 gate branches, the subtrahend's and the ingress's gated nets all converge
# and no free Metal2 track was left for the wider spacing. Behind a gate, each net is short
# (2 to 5 pins, under 200 um) and drives only its own registers, so the extra spacing buys
# little there: every net behind a clock gate goes on the default rule. The nets of the free
# clocks (clk, its register trunk clk_regs, and tref_clk) keep theirs.
# The planned tree gives no net a non-default rule, so there is nothing to free.
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "planned"} {
  puts "Planned clock tree: no non-default rule to take off"
  return
}
set block [ord::get_db_block]
set freed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
  set name [$net getName]
  if {[regexp {^(clknet_[0-9_]+)?(clk|clk_regs|tref_clk)$} $name]} continue
  $net setNonDefaultRule NULL
  incr freed
}
puts "Gated clock nets put on the default rule: $freed"
if {$freed == 0} {
  error "FLW-0931: no gated clock net with a non-default rule found"
}
