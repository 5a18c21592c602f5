source [file dirname [info script]]/settings.tcl
set checkpoint $::env(CHECKPOINT)
load_stage $checkpoint

if {$checkpoint eq "3_place.odb"} {
  # PLACED TOP
  # At 800 pixels the viewer leaves single cells out, so the placement density
  # map stands in for them. The supply grid and the fences are hidden.
  save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
} else {
  # ROUTED TOP
  # The top's own signal and clock wires over the partitions' outlines, with
  # the supply grid and the fences hidden.
  save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    $::env(IMAGE)
}
