# LAYOUT
foreach lef [split $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Without a display the view can't be set, so the supply grid and pins, which would hide the rest, are left out of this
# copy.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
