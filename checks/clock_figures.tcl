# Clock insertion and skew of the routed cluster with every router copy, one corner a session

set corner $::env(CLOCK_CORNER)
set data_file $::env(CLOCK_DATA)
set routers $::env(CLOCK_ROUTERS)
set label "clock-figures $corner"

proc fail {message} {
  puts "$::label: $message, FAIL"
  exit 1
}

# Runs a reading command, and fails the session on its error
proc must {what command} {
  if {[catch {uplevel 1 $command} message]} {
    fail "$what: $message"
  }
}

# Inputs
set netlists [list $::env(CLOCK_ROUTER_NETLIST) $::env(CLOCK_CLUSTER_NETLIST)]
set parasitics [list $::env(CLOCK_CLUSTER_SPEF) $::env(CLOCK_ROUTER_SPEF)]
set views [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(CLOCK_LIBS)]
foreach file [concat $netlists $parasitics $views $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Kit views
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  must "LEF $lef" {read_lef $lef}
}
foreach lib $::env(CLOCK_LIBS) {
  must "Liberty $lib" {read_liberty $lib}
}

# Both levels, linked with their hierarchy, since a block's SPEF is read
# under its instance path only into a hierarchical design
foreach netlist $netlists {
  must "netlist $netlist" {read_verilog $netlist}
}
must "link" {link_design -hier zrtr_cluster}

# Parasitics, the top's and one copy of the router's for each instance
must "SPEF $::env(CLOCK_CLUSTER_SPEF)" {read_spef $::env(CLOCK_CLUSTER_SPEF)}
foreach instance $routers {
  must "SPEF $::env(CLOCK_ROUTER_SPEF) at $instance" {read_spef -path $instance $::env(CLOCK_ROUTER_SPEF)}
}

# Constraints on the built tree
set ::clock_tree_built 1
must "SDC $::env(CLOCK_SDC)" {read_sdc $::env(CLOCK_SDC)}
set_propagated_clock [all_clocks]

# Annotation
# Outputs left open (the full adders' CON and SN, unused SRAM data bits) have
# no net and no SPEF entry, but are listed as unannotated drivers, so each
# listed driver is looked up and only those on a net with loads are counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
      $annotation -> listed drivers partial]} {
  fail "no annotation count in the parasitics report"
}
set names [lmap line [split [string trim $drivers] \n] {string trim $line}]
if {[llength $names] != $listed} {
  fail "$listed unannotated drivers counted, [llength $names] listed"
}
set unannotated 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] >= 2} {
    incr unannotated
  }
}
if {$unannotated > 0 || $partial > 0} {
  fail "$unannotated unannotated nets and $partial partly annotated"
}

# Clock latency at a pin, midway between the early and late arrival of the
# rising edge, as the port budgets take it
proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_owner {name} {
  foreach router $::routers {
    if {[string first "$router/" $name] == 0} {
      return $router
    }
  }
  return top
}

# Flops of each clock, without the clock gates
set latency [dict create]
set groups [dict create]
foreach clock {clk apb_pclk} {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set instance [get_full_name $cell]
    set value [pin_latency $pin]
    dict set latency $instance $value
    dict lappend groups [list [clock_owner $instance] $clock flops] $value
  }
}

set register_count [dict size $latency]

# Clock pins of the queue SRAMs, which the timer does not count as registers
set srams [get_cells -quiet -hierarchical -filter "ref_name == $::env(CLOCK_SRAM)"]
if {![llength $srams]} {
  fail "no instance of $::env(CLOCK_SRAM)"
}
foreach cell $srams {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict lappend groups [list [clock_owner [get_full_name $cell]] clk sram] [pin_latency $pin]
    }
  }
}

# A clock gate's enable is checked against the gate's own clock pin, so a
# path that ends there takes the latency of that pin.
proc capture_latency {instance} {
  if {[dict exists $::latency $instance]} {
    return [dict get $::latency $instance]
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set ::latency $instance [pin_latency $pin]
      return [dict get $::latency $instance]
    }
  }
  fail "$instance has no clock pin"
}

# Pins of one side of a router, by name and direction
proc side_pins {router prefixes direction} {
  set pins {}
  foreach prefix $prefixes {
    foreach pin [get_pins -quiet $router/${prefix}*] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    fail "no $direction pins $prefixes on $router"
  }
  return $pins
}

# Launch or capture flops of a set of timed paths
proc registers_of {paths end} {
  set found {}
  foreach path $paths {
    set instance [get_full_name [[get_property $path $end] instance]]
    if {[dict exists $::latency $instance]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

set path_limit 100000

# Links between neighbours, each direction
set links {}
foreach router $routers {
  regexp {r(\d)c(\d)$} $router -> row column
  set east [format "u_router_r%dc%d" $row [expr {$column + 1}]]
  set south [format "u_router_r%dc%d" [expr {$row + 1}] $column]
  if {$east in $routers} {
    lappend links [list $router e $east w] [list $east w $router e]
  }
  if {$south in $routers} {
    lappend links [list $router s $south n] [list $south n $router s]
  }
}

# Every timed path that leaves a router on one side, flits and credits
# alike, must end in the neighbour. Only the sending side is named, because
# both routers' pins on a link sit on one net and the timer finds no path
# through two of them.
set link_rows {}
foreach link $links {
  lassign $link from from_side to to_side
  set outputs [side_pins $from [list ${from_side}_tx_ ${from_side}_rx_credit_] output]
  set paths [find_timing_paths -through $outputs -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 10 -unique_paths_to_endpoint]
  set pairs [dict create]
  foreach path $paths {
    set launch [get_full_name [[get_property $path startpoint] instance]]
    set capture [get_full_name [[get_property $path endpoint] instance]]
    if {[clock_owner $launch] ne $from || [clock_owner $capture] ne $to || ![dict exists $latency $launch]} {
      fail "link $from to $to: path from $launch to $capture does not run between the two routers' registers"
    }
    dict set pairs "$launch $capture" [expr {[capture_latency $capture] - [dict get $latency $launch]}]
  }
  if {[dict size $pairs] < [llength $outputs]} {
    fail "link $from to $to: [dict size $pairs] register pairs for [llength $outputs] output pins"
  }
  set skews [dict values $pairs]
  lappend link_rows [list $from $to [dict size $pairs] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
}

# Core-port flops of every router: those that capture from the core inputs
# and those that launch onto the core outputs
set core_rows {}
foreach router $routers {
  set inputs [side_pins $router {core_rx_ core_tx_credit_} input]
  set outputs [side_pins $router {core_tx_ core_rx_credit_} output]
  set captures [registers_of [find_timing_paths -through $inputs -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1] endpoint]
  set launches [registers_of [find_timing_paths -through $outputs -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1] startpoint]
  if {[llength $captures] < [llength $inputs] || [llength $launches] < [llength $outputs]} {
    fail "$router: [llength $captures] flops for [llength $inputs] core inputs, [llength $launches] for [llength $outputs] outputs"
  }
  set values [lmap instance [concat $captures $launches] {dict get $latency $instance}]
  lappend core_rows [list $router [llength $captures] [llength $launches] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Data for the table, one line a figure
set channel [open $data_file w]
puts $channel "# corner $corner"
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts $channel [join [list group {*}$key [llength $values] \
    [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f [tcl::mathfunc::max {*}$values]]] \t]
}
foreach row $link_rows {
  lassign $row from to count low high
  puts $channel [join [list link $from $to $count [format %.2f $low] [format %.2f $high]] \t]
}
foreach row $core_rows {
  lassign $row router captures launches low high
  puts $channel [join [list core $router $captures $launches [format %.2f $low] [format %.2f $high]] \t]
}
close $channel

puts [format "%s: %d registers, %d links, %d routers' core ports, PASS" \
  $label $register_count [llength $link_rows] [llength $core_rows]]
