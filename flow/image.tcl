# ==========================================================================
# image.tcl : layout picture from a stage's DEF
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_physical
read_def $::env(IMAGE_DEF)

# The supply mesh covers the cells, so its layers are left out of the
# picture.
set options {}
foreach control {Layers/M5 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
