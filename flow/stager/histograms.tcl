source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

# one corner a session: hold at FF, transition at SS; the slices by their
# view of the same corner
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
set slice_view [lsearch -inline -glob $::env(LIB_FILES) *${slice_master}_ss.lib]
read_liberty [file join [file dirname $slice_view] ${slice_master}_[string tolower $::env(CORNER)].lib]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc bin {value width} {
  return [expr {int(floor($value / $width)) * $width}]
}

# the ECO revision doubles the hold uncertainty and lowers the transition limit
set base_hold_uncertainty 5
set eco_hold_uncertainty 10
set eco_max_transition 100

set report [open $::env(OUT_REPORT) w]
puts $report "corner $::env(CORNER)"

# hold slack of every timed endpoint, in 5 ps bins up to 50 ps
set endpoints [concat [all_registers -data_pins] [all_outputs] \
  [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "direction == input"]]
set hold_bins {}
set below_eco 0
set timed 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e6} {
    continue
  }
  incr timed
  if {$slack < $eco_hold_uncertainty - $base_hold_uncertainty} {
    incr below_eco
  }
  if {$slack < 50} {
    dict incr hold_bins [bin $slack 5]
  }
}
puts $report "hold slack, ps: endpoints"
foreach key [lsort -real [dict keys $hold_bins]] {
  puts $report [format "  %4d to %4d: %d" $key [expr {$key + 5}] [dict get $hold_bins $key]]
}
puts $report "timed endpoints $timed, hold slack under [expr {$eco_hold_uncertainty - $base_hold_uncertainty}] ps: $below_eco"

# worst transition on each data net, in 10 ps bins from 50 ps up
set slew_bins {}
set over_eco 0
set nets 0
foreach net [get_nets *] {
  set worst 0
  set clock 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$clock} {
    continue
  }
  incr nets
  if {$worst > $eco_max_transition} {
    incr over_eco
  }
  if {$worst >= 50} {
    dict incr slew_bins [bin $worst 10]
  }
}
puts $report "transition, ps: data nets"
foreach key [lsort -real [dict keys $slew_bins]] {
  puts $report [format "  %4d to %4d: %d" $key [expr {$key + 10}] [dict get $slew_bins $key]]
}
puts $report "data nets $nets, over $eco_max_transition ps: $over_eco"
close $report
