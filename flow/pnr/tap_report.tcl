# ROOT GATES
# A root gate is a clock gate whose clock comes from the clk port through
# buffers alone. Its tap is the partition whose clock pin it drives, or the
# band part that holds its registers. The ungated branch has a tap of its own
# at the H-tree's ungated buffer.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc on_port_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc find_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![on_port_clock [$inst findITerm CLK]]} {
      continue
    }
    set tap ""
    foreach sink [clock_sinks [[$inst findITerm GCLK] getNet]] {
      set load [$sink getInst]
      if {[[$load getMaster] isBlock]} {
        set tap [$load getName]
        break
      }
      if {[$load getGroup] ne "NULL"} {
        set tap [string range [[$load getGroup] getName] 4 end]
      }
    }
    if {$tap eq ""} {
      error "root gate [$inst getName] clocks neither a partition nor a band part"
    }
    dict set taps $tap $inst
  }
  set ungated [$block findInst htree_ungated]
  if {$ungated ne "NULL"} {
    dict set taps ungated $ungated
  }
  return $taps
}

proc tap_input {tap gate} {
  return [expr {$tap eq "ungated" ? [$gate findITerm A] : [$gate findITerm CLK]}]
}

proc tap_output {tap gate} {
  return [expr {$tap eq "ungated" ? [$gate findITerm Y] : [$gate findITerm GCLK]}]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Register clock pins below a net, through buffers and inverters, and through
# clock gates unless told otherwise. The names are the timer's, without the
# database's escapes before brackets.
proc tap_registers {net {through_gates 1}} {
  set found {}
  set frontier [list $net]
  set cells {^(BUF|INV|CKINV|HB)}
  if {$through_gates} {
    set cells {^(BUF|INV|ICG|CKINV|HB)}
  }
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [clock_sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $cells $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend found [string map {\\ {}} [$inst getName]]/CLK
      }
    }
  }
  return $found
}

proc mean_of {pins latencies} {
  set values {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      lappend values [dict get $latencies $pin]
    }
  }
  if {![llength $values]} {
    error "no latency found for [lindex $pins 0] and the rest"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# TAP REPORT
# Arrival at each root gate's clock pin and at the end of its tap (the
# partition's clock pin, or the gate's output for a band part), at SS and FF,
# from the clk port, then the spread over the gates' clock pins. The first
# line names the parasitics that the arrivals rest on.
proc write_tap_report {path parasitics} {
  set block [ord::get_db_block]
  set taps [find_taps]
  set report [open $path w]
  set lines [list "parasitics: $parasitics"]
  lappend lines [format "%-10s %-34s %9s %9s %9s %9s" tap gate "gate SS" "gate FF" "end SS" "end FF"]
  set gate_times {}
  foreach tap [lsort [dict keys $taps]] {
    set gate [dict get $taps $tap]
    set end_pin [expr {[string match u_* $tap] ? "$tap/clk" : [iterm_name [tap_output $tap $gate]]}]
    set row [list $tap [$gate getName]]
    foreach corner {SS FF} {
      lappend row [pin_latency [iterm_name [tap_input $tap $gate]] $corner]
    }
    foreach corner {SS FF} {
      lappend row [pin_latency $end_pin $corner]
    }
    lappend lines [format "%-10s %-34s %9.1f %9.1f %9.1f %9.1f" {*}$row]
    dict set gate_times $tap [lrange $row 2 3]
  }
  foreach corner {SS FF} column {0 1} {
    set values [lmap tap [dict keys $gate_times] {lindex [dict get $gate_times $tap] $column}]
    lappend lines [format "tap spread at %s: %.1f ps (gate clock pins, %.1f..%.1f)" $corner \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Band registers below their taps
  set latencies [clock_latencies]
  foreach tap {west east ungated} {
    if {![dict exists $taps $tap]} {
      continue
    }
    set output [tap_output $tap [dict get $taps $tap]]
    set pins [tap_registers [$output getNet]]
    set means [lmap corner {SS FF} {mean_of $pins [dict get $latencies $corner]}]
    lappend lines [format "note: %s registers (%d) mean %.1f ps at SS, %.1f ps at FF, %.1f and %.1f after the tap" \
      $tap [llength $pins] {*}$means \
      [expr {[lindex $means 0] - [pin_latency [iterm_name $output] SS]}] \
      [expr {[lindex $means 1] - [pin_latency [iterm_name $output] FF]}]]
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# CLOCK LATENCIES
# Register latencies at SS and FF with scan_en free. With scan_en held low
# the timer passes no edge through a local clock gate whose enable it also
# finds constant, and leaves that gate's registers without a latency.
proc clock_latencies {} {
  free_scan_enable
  set found [dict create SS [register_latencies SS] FF [register_latencies FF]]
  hold_scan_enable
  return $found
}

# Port registers on clk against the mean of every clk register, per corner.
proc report_port_skew {latencies} {
  set port_pins [port_register_pins]
  foreach corner {SS FF} {
    set all [dict get $latencies $corner]
    set values [dict values $all]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set ports {}
    foreach pin $port_pins {
      if {[dict exists $all $pin]} {
        lappend ports [dict get $all $pin]
      }
    }
    set low [tcl::mathfunc::min {*}$ports]
    set high [tcl::mathfunc::max {*}$ports]
    puts [format "clock %s: %d registers mean %.1f ps (%.1f..%.1f), %d port registers %.1f..%.1f, at most %.1f ps from the mean" \
      $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [llength $ports] $low $high [tcl::mathfunc::max [expr {$mean - $low}] [expr {$high - $mean}]]]
  }
}
