# Layout picture of a stage: openroad -exit flow/picture.tcl, with PICTURE_DB and PICTURE_PNG set
read_db $::env(PICTURE_DB)

# The supply pins and straps are dropped in this session only, so that the cells under them show.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}] $::env(PICTURE_PNG)
