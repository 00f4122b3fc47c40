source flow/settings.tcl
source flow/helpers.tcl

read_lefs
read_def $::env(LAYOUT_DEF)

# Supply straps hide the cells at this scale, so they are left out, and wires are drawn only when asked.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options [list Layers/$layer $::env(PICTURE_WIRES)]
}
lappend options {Nets/Power false} {Nets/Ground false}
save_image -width $::env(PICTURE_WIDTH) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE)
