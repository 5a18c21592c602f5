# PARTITION ABSTRACT
# Shared by the placed abstract and the final one. The abstract blocks M1 to
# M5 and the threshold-voltage layers over the whole outline, so that the top
# routes over the partition on M6 and M7 only, and so that the placed and the
# final abstract agree: write_abstract_lef bloats each layer only over its
# occupied area, which grows from placement to the final layout (run 32), so
# that a top built on the placed abstract would route where the final layout
# has wires. The abstract also carries no
# symmetry of its own, which would leave the mirrored copies of the slice
# illegal at the top.
proc outline_obstructions {text} {
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "partition abstract: no SIZE"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "partition abstract: no OBS section"
  }
  set layers {}
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] && $layer ni $layers} {
      lappend layers $layer
    }
  }
  if {![llength $layers]} {
    error "partition abstract: OBS names no layer"
  }
  set section "\n  OBS\n"
  foreach layer $layers {
    append section "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  }
  set text "[string range $text 0 [expr {$start - 1}]]$section[string range $text [expr {$end + 1}] end]"
  if {![string match "*SYMMETRY X Y ;*" $text] &&
      ![regsub {CLASS BLOCK ;} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;" text]} {
    error "partition abstract: no CLASS BLOCK"
  }
  return $text
}

proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts -nonewline $file [outline_obstructions $text]
  close $file
}
