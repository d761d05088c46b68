# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out rails and cell pins, which cover the cells. Narrow the picture until it is under 300 kB.
set file $::env(PICTURE_FILE)
foreach width {480 440 400 360 320} {
  save_image -width $width \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Misc/Instances/Pins false} \
    $file
  if {[file size $file] < 300000} {
    break
  }
}
puts "== picture $file, $width pixels wide, [file size $file] bytes"
