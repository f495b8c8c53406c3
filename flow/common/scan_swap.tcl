# Replace each plain flop by the scan flop of the same size and threshold,
# with its scan enable on the scan_en port. The kit's scan flops have two more
# pins, so the flop is made anew under its old name and its nets are moved
# over. Flops with an asynchronous reset have no scan twin and stay as they
# are (reset synchronizers only).

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "Scan swap: $swapped flops"
