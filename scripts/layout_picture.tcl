# ============================================================================
# layout_picture.tcl   PNG of a database for the README and run records
# ============================================================================
# Usage: ODB=... PNG=... openroad -no_init -exit scripts/layout_picture.tcl

# cells and macros without supply straps, at 0.25 um a pixel, the coarsest at which cells are drawn
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -resolution 0.25 $::env(PNG)
}

read_db $::env(ODB)
gui::show draw_picture false
