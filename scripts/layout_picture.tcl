# ============================================================================
# layout_picture.tcl  Picture of a placed or routed level
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS) $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Pins} false} \
    -display_option {{Shape Types/Pins} false} \
    -display_option {{Shape Types/Pin Names} false} \
    $::env(PICTURE_OUT)
