# ============================================================================
# layout_picture.tcl   PNG of a database for the README and run records
# ============================================================================
# Usage: ODB=... PNG=... openroad -gui -no_init -exit scripts/layout_picture.tcl

read_db $::env(ODB)

# cells and macros without supply straps, at about 0.3 um a pixel
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
save_image -resolution 0.3 $::env(PNG)
