# TOP STRAPS
# Width, spacing within the pair, pitch and offset (um) of the top's straps,
# by layer. pdngen centres the first strap of each pair (VSS) at the offset
# from the core's edge. The pin plan reads the M6 entry to keep the edge pins
# off the straps' tracks. The M8 and M9 offsets centre those patterns on the
# core. At an offset of 2.0 the last M8 pair left a strip along the core's
# top edge with no VDD above M7, which pdngen could not repair (PDN-0179).
# On the die of the synthesis that keeps every register name (287.28 um,
# core from 0.27 to 287.01 um in y) offsets of 1.67, 2.2 and 2.75 left such a
# strip for VSS (PDN-0179 again) and 3.2 did not; the grid stage stops on it,
# so a new die shows the need for a new offset.
set top_straps [dict create \
  M5 {0.12 0.072 2.976 1.5} \
  M6 {0.288 0.096 10.8 2.0} \
  M7 {0.544 0.128 10.8 2.0} \
  M8 {1.6 1.0 5.2 3.2} \
  M9 {1.6 1.0 5.2 3.02}]

# Spans (um, across the straps) that a layer's strap pairs cover between low
# and high, each widened by M6's spacing to a wide wire (0.072 um) and half a
# minimum wire, so that no wire on a track outside the spans runs too close
# to a strap.
proc strap_spans {layer core_low low high} {
  lassign [dict get $::top_straps $layer] width spacing pitch offset
  set clearance [expr {0.072 + 0.016}]
  set spans {}
  for {set centre [expr {$core_low + $offset}]} {$centre - $width < $high} {set centre [expr {$centre + $pitch}]} {
    set bottom [expr {$centre - $width / 2 - $clearance}]
    set top [expr {$centre + $width / 2 + $spacing + $width + $clearance}]
    if {$top > $low} {
      lappend spans [list $bottom $top]
    }
  }
  return $spans
}
