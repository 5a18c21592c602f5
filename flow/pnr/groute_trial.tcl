source [file dirname [info script]]/settings.tcl
load_stage 3_place.odb

set block [ord::get_db_block]

# Tables go to the log and to the trial's report.
set summary {}
proc summary {line} {
  lappend ::summary $line
  puts $line
}

# TOP GLOBAL ROUTE
# The abstracts block M1 to M5 over the partitions, so only M6 and M7 cross
# them. The capacity adjustment is the kit's. Ten rounds of rip-up are enough
# for the trial's figures, where the default fifty take most of an hour.
set_global_routing_layer_adjustment M2-M7 0.25
file delete $build/groute_trial_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $build/groute_trial_congestion.rpt

# EAST-BOUND BUS
# Every wire that runs from the band's west part to its east part crosses the
# die's vertical centre line, either over the combine on M6 or in a channel
# beside it. The guides at that line are counted per region and layer
# against the tracks there.
set combine [[$block findInst u_combine] getBBox]
set north [[$block findInst u_slice0] getBBox]
set south [[$block findInst u_slice2] getBBox]
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set regions [list \
  band [$combine yMin] [$combine yMax] \
  "north channel" [$combine yMax] [$north yMin] \
  "south channel" [$south yMax] [$combine yMin]]
set crossings {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL" || [$box xMin] >= $centre || [$box xMax] <= $centre} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {region low high} $regions {
      if {$middle >= $low && $middle < $high && ![dict exists $seen $region,$layer]} {
        dict set seen $region,$layer 1
        dict incr crossings $region,$layer
      }
    }
  }
}
summary "Wires across the centre line"
summary [format "  %-14s %-5s %6s %6s %6s" region layer wires tracks usage]
foreach {region low high} $regions {
  foreach layer {M2 M4 M6} {
    set tracks 0
    foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
      if {$y >= $low && $y < $high} {
        incr tracks
      }
    }
    set wires [expr {[dict exists $crossings $region,$layer] ? [dict get $crossings $region,$layer] : 0}]
    summary [format "  %-14s %-5s %6d %6d %5.1f%%" $region $layer $wires $tracks [expr {100.0 * $wires / max($tracks, 1)}]]
  }
}

# CONGESTION BY REGION
# The overflowed cells of the congestion report, summed by where they lie.
proc region_of {x y} {
  foreach name {u_combine u_slice0 u_slice1 u_slice2 u_slice3} {
    set box [[$::block findInst $name] getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "over $name"
    }
  }
  set combine [[$::block findInst u_combine] getBBox]
  if {$y >= [$combine yMin] && $y <= [$combine yMax]} {
    return [expr {$x < [$combine xMin] ? "band west part" : "band east part"}]
  }
  return channels
}
set report {}
if {[file exists $build/groute_trial_congestion.rpt]} {
  set file [open $build/groute_trial_congestion.rpt]
  set report [read $file]
  close $file
}
set dbu [$block getDbUnitsPerMicron]
set overflow {}
foreach {-> direction amount x0 y0 x1 y1} [regexp -all -inline \
    {violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment:[^\n]*overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
  set region [region_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
  dict incr overflow "$region, [string tolower $direction]" $amount
}
summary "Overflow by region"
dict for {where amount} $overflow {
  summary [format "  %-36s %6d" $where $amount]
}
if {![dict size $overflow]} {
  summary "  none"
}

set file [open $build/groute_trial.rpt w]
puts $file [join $summary "\n"]
close $file
