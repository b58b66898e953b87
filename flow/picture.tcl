# Picture of a placed or routed ceibo_iqc from its DEF
#
# Runs in openroad with QT_QPA_PLATFORM=offscreen, and needs FLOW_HOME, DEF
# naming the layout and PICTURE naming the PNG to write.

foreach name { DEF PICTURE } {
  if { ![info exists ::env($name)] } {
    puts stderr "picture: $name is not set"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set width [expr { [info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200 }]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro { fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 } {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# The supply straps hide the cells, so they are dropped from this session
# before drawing. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -width $width $::env(PICTURE)
