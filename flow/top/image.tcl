# =============================================================================
# image.tcl
# Layout picture of a top database
# =============================================================================

# openroad -no_init -exit with TOP_ODB and TOP_IMAGE set, and
# QT_QPA_PLATFORM=offscreen. save_image needs the GUI up, so the drawing
# runs inside gui::show. The supply straps are hidden, so that the macros and
# the placed band show.
if {![info exists ::top_image_drawing]} {
    read_db $::env(TOP_ODB)
    set ::top_image_drawing 1
    gui::show "source [info script]" false
} else {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true

    # Standard cells are drawn only when they span a few pixels, so the
    # picture is taken at 0.1 um a pixel and scaled down afterwards.
    save_image -resolution 0.1 $::env(TOP_IMAGE)
}
