# ----------------------------------------------------------------------
# image.tcl    Picture of a placed level
# ----------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# The picture is drawn inside the viewer's event loop, which runs
# offscreen; from a plain batch session save_image writes nothing.
set draw {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    save_image -resolution 0.1 $::env(IMAGE_PNG)
}
gui::show $draw false
