# Layout picture of a level at one stage

source flow/$::env(LEVEL)/settings.tcl
set stage $::env(IMAGE_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb

# Drop the grid's straps and the fill cells from this session, so that cells, wires, SRAMs and
# pins show through. The database is not written back.
foreach name [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Render without a display; the web renderer works where the Qt one cannot write
save_image -web -width 400 [file normalize $::env(BUILD_DIR)/$stage.png]
