# ----------------------------------------------------------------------
# image.tcl    Pictures of the placed top: cells and congestion
# ----------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Drawn without the GUI, whose window failed to write images here. The
# top is four times the slice's width, so it is drawn coarser.
set resolution 0.25
set cells {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9} {
    lappend cells -display_option [list $control false]
}
save_image -resolution $resolution {*}$cells $::env(IMAGE_PNG)

# Congestion estimated from the placed nets
set congestion $cells
lappend congestion -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true]
save_image -resolution $resolution {*}$congestion $::env(IMAGE_CONGESTION_PNG)

# Routed centre of the band, where the crossbars meet the slices' pins
if {[info exists ::env(IMAGE_ROUTED_PNG)]} {
    set routed {}
    foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
        lappend routed -display_option [list $control false]
    }
    save_image -resolution 0.05 -area {200 130 370 240} {*}$routed $::env(IMAGE_ROUTED_PNG)
}
