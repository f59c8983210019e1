# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(LAYOUT_DEF)
set image [file normalize $::env(LAYOUT_PICTURE)]

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $def_file

# Draw cells and signal wires
# Supply nets and fill would cover the whole block, so they are hidden.
set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $image
puts "picture: wrote $image"
