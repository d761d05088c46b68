# Flow procedures

foreach file {setup floorplan pdn scan report} {
  source [file join [file dirname [info script]] $file.tcl]
}
