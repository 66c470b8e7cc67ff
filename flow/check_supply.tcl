# Supply check

foreach net {VDD VSS} {
  puts "Checking supply $net"
  check_power_grid -net $net -floorplanning
}
