read_db $::env(TOP_IMAGE_ODB)

# LAYOUT PICTURE
# Cells are far below a pixel at this size, so the default picture is a heat map with the supply mesh and the
# routing blockages hidden.
if {[info exists ::env(TOP_IMAGE_ROUTED)]} {
  # Routed signal wires
  save_image -width 900 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} -display_option {Blockages/Placement false} \
    $::env(TOP_IMAGE_PNG)
} else {
  # Placement density or global route congestion
  set heat_map [expr {[info exists ::env(TOP_IMAGE_HEATMAP)] ? $::env(TOP_IMAGE_HEATMAP) : "Placement Density"}]
  save_image -width 600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Blockages/Routing false} \
    -display_option [list "Heat Maps/$heat_map" true] \
    $::env(TOP_IMAGE_PNG)
}
