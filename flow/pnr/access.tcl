# ACCESS RETRIES, shared by the ECO stages of the partitions and the top.
# The stage sets ::access_file (its 5_eco_access.txt) and ::block first.
# A second detailed route in the session of a failed one is not usable (run
# 22), so a DRT-1231 ends the stage with exit code 3 after adding the stopped
# pin's cell to 5_eco_access.txt, and the stage's make rule runs it again from
# the routed database with that cell's nets routed again too.
proc access_nets {} {
  set nets {}
  if {![file exists $::access_file]} {
    return $nets
  }
  set file [open $::access_file]
  foreach name [split [string trim [read $file]] "\n"] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO: cell $name of $::access_file not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  close $file
  puts "Nets of the cells where an earlier attempt stopped with DRT-1231: [llength $nets]"
  return $nets
}

# The error's own result is only its code, so the router's output is kept to
# find the pin.
proc detailed_route_or_retry {args} {
  # tee runs its command in a scope of its own: the words go in as a list and
  # the results come back in globals.
  set failed [tee -variable ::route_output [list catch [list detailed_route {*}$args] ::route_message]]
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $::route_output -> pin]} {
      set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set file [open $::access_file a]
      puts $file $inst
      close $file
      puts "ECO: DRT-1231 at $pin; its cell $inst is routed again in the next attempt"
      exit 3
    }
    error $::route_message
  }
  unset ::route_output
}
