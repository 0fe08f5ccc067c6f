# Picture of a placed or routed block: openroad -exit scripts/layout_picture.tcl, with DEF_FILE and PNG_FILE set
set platform build/flow/platform
set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $platform/asap7_tech_7m.lef
foreach flavour {R L SL} {
  read_lef $kit_lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128} {
  read_lef $kit_lef/$macro.lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.4 $::env(PNG_FILE)
