# Pins from a committed pin-placement script

proc place_pins_from_script {block script} {
  source $script
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set placed_pin 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
        set placed_pin 1
      }
    }
    if {!$placed_pin} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins not placed by the pin script: [lrange $unplaced 0 9]"
  }
}
