# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the layers that cover the cells, rails and pins by default. Narrow the
# picture until it is under 300 kB.
set file $::env(PICTURE_FILE)
set hidden {M1 M2}
if {[info exists ::env(PICTURE_HIDDEN_LAYERS)] && $::env(PICTURE_HIDDEN_LAYERS) ne ""} {
  set hidden $::env(PICTURE_HIDDEN_LAYERS)
}
set options {-display_option {Misc/Instances/Pins false}}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set widest 480
if {[info exists ::env(PICTURE_WIDTH)] && $::env(PICTURE_WIDTH) ne ""} {
  set widest $::env(PICTURE_WIDTH)
}
foreach share {1.0 0.9 0.8 0.7 0.6} {
  set width [expr {int($widest * $share)}]
  save_image -width $width {*}$options $file
  if {[file size $file] < 300000} {
    break
  }
}
puts "== picture $file, $width pixels wide, [file size $file] bytes"
