# Steps that only the installed layout tool offers are kept with the tool
# names under tools/, and are sourced here where the make fragment names
# their folder. Without it a stage runs on plain OpenROAD commands.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel 1 [list source $hook]
  }
}
