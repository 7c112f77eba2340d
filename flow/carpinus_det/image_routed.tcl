# Picture of the routed top

read_db $::env(TOP_IN)

# Drop the grid's straps and the fill cells from this session, so that cells, wires, partitions and
# pins show through. The database is not written back.
foreach name {VDD VDD_DET VSS} {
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
save_image -web -width 900 [file normalize $::env(TOP_OUT)]
