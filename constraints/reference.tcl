# ============================================================================
# reference.tcl: reference register of the top's port budgets
# ============================================================================

# The top's ports count from the top's own register nearest the mean clock
# arrival of the top's own registers. The partitions' registers are left
# out: sign-off reads the partitions through their timing views, while flat
# timing sees their registers and would move the reference by some 20 ps.
# The sign-off helper's measurement is used and only the partitions' pins
# are taken out of it, so both analyses make the same choice.
proc at_top_mean_arrival {clock {outside u_partition*}} {
  if {[info commands ::clock_arrival::measure] ne ""} {
    lassign [::clock_arrival::measure $clock] name pins means
    set kept {}
    dict for {pin corners} $pins {
      if {![string match $outside [sta::get_full_name $pin]]} {
        dict set kept $pin $corners
      }
    }
    if {![dict size $kept]} {
      return [list -clock $name]
    }

    # Mean at each corner
    set times {}
    dict for {pin corners} $kept {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    set means [dict map {corner values} $times {
      expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]

    set ranked {}
    dict for {pin corners} $kept {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} {
        continue
      }
      set off 0
      dict for {corner time} [dict get $rising $name] {
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
      }
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "at_top_mean_arrival: $name reaches no register of the top upright"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
  }

  # Sessions without the timer's inner commands
  set found {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      if {![string match $outside [get_full_name $pin]]} {
        dict set found $corner $pin $time
      }
    }
  }
  if {![dict size $found]} {
    return [list -clock $clock]
  }
  set off {}
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      dict lappend off $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin gaps} $off {
    list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin
  }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
