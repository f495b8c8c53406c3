# Hand-off views of one level at one corner, read back as the level above reads them

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set label "handoff-readback $design $corner"

proc fail {message} {
  puts "$::label: $message, FAIL"
  exit 1
}

# Runs a reading command, and fails the read-back on its error
proc must {what command} {
  if {[catch {uplevel 1 $command} message]} {
    fail "$what: $message"
  }
  return $message
}

# Inputs
set lef $::env(HANDOFF_LEF)
set liberty $::env(HANDOFF_LIB)
set netlist $::env(HANDOFF_NETLIST)
set parasitics $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDCS)
foreach file [concat $lef $liberty $netlist $parasitics $constraints] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Kit and macro views of the corner
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  must "kit LEF $file" {read_lef $file}
}
foreach file $::env(CORNER_LIBS) {
  must "kit Liberty $file" {read_liberty $file}
}

# Netlist
must "netlist $netlist" {read_verilog $netlist}
must "link of $design" {link_design $design}

# Every instance with a timing view, apart from fill and taps
set physical_only {FILLER* TAPCELL* DECAP*}
set untimed {}
set checked_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $checked_masters $master]} {
    set timed [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    foreach pattern $physical_only {
      if {[string match $pattern $master]} {
        set timed 1
      }
    }
    dict set checked_masters $master $timed
  }
  if {![dict get $checked_masters $master]} {
    lappend untimed "[$inst getName] ($master)"
  }
}
if {[llength $untimed] > 0} {
  fail "[llength $untimed] instances without a timing view, such as [lrange $untimed 0 4]"
}
set instance_count [llength [[ord::get_db_block] getInsts]]

# Parasitics
# Outputs left open (the full adders' CON and SN, unused SRAM data bits) have
# no net and no SPEF entry, but are listed as unannotated drivers, so each
# listed driver is looked up and only those on a net with loads are counted.
must "SPEF $parasitics" {read_spef $parasitics}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
      $annotation -> listed drivers partial]} {
  fail "no annotation count in the parasitics report"
}
set names [lmap line [split [string trim $drivers] \n] {string trim $line}]
if {[llength $names] != $listed} {
  fail "$listed unannotated drivers counted, [llength $names] listed"
}
set unannotated {}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] >= 2} {
    lappend unannotated [get_full_name $net]
  }
}
if {[llength $unannotated] > 0 || $partial > 0} {
  fail "[llength $unannotated] unannotated nets, such as [lrange $unannotated 0 4], and $partial partly annotated"
}

# Constraints of each mode, each query matching something and no warning
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach sdc $constraints {
  set ::unmatched {}
  foreach query $queries {
    rename $query readback_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [readback_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set mode [file rootname [file tail $sdc]]
  set status [catch {with_output_to_variable messages {read_sdc -mode $mode $sdc}} message]
  foreach query $queries {
    rename $query {}
    rename readback_$query $query
  }
  if {$status} {
    fail "SDC $sdc: $message"
  }
  if {[llength $::unmatched] > 0} {
    fail "SDC $sdc: [llength $::unmatched] queries match nothing, such as [lindex $::unmatched 0]"
  }
  set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
  if {[llength $warnings] > 0} {
    fail "SDC $sdc: [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
}

# Ports of the linked netlist, against which the abstract and model are held
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]

proc compare_pins {view pins} {
  set pins [lsort $pins]
  if {$pins eq $::ports} {
    return
  }
  set missing [lmap port $::ports {expr {$port in $pins ? [continue] : $port}}]
  set extra [lmap pin $pins {expr {$pin in $::ports ? [continue] : $pin}}]
  fail "$view has [llength $pins] pins for [llength $::ports] netlist ports, lacking [lrange $missing 0 2] and adding [lrange $extra 0 2]"
}

# Abstract
must "LEF $lef" {read_lef $lef}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "LEF $lef has no macro $design"
}
if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
  fail "LEF macro $design has no size"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$mterm getMPins]] == 0} {
    fail "LEF pin [$mterm getName] has no shape"
  }
  lappend lef_pins [$mterm getName]
}
compare_pins LEF $lef_pins

# Timing model
must "Liberty $liberty" {read_liberty $liberty}
set model [get_lib_cells -quiet ${design}_$corner/$design]
if {[llength $model] != 1} {
  fail "Liberty $liberty has no cell $design in library ${design}_$corner"
}
compare_pins Liberty [lmap pin [get_lib_pins -of_objects $model] {get_property $pin name}]

puts [format "%s: %d instances linked, every net annotated, %d SDC files matched, LEF and Liberty with %d pins, PASS" \
  $label $instance_count [llength $constraints] [llength $ports]]
