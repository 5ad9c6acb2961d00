source $::env(FLOW_DIR)/settings.tcl
source $::env(COMMON_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]

# The drop analysis feeds a hardened block at the middle of each of its supply
# pin shapes, and the slices' M6 pins span the slice. One M7 pair therefore
# stands astride each slice's centre line, VSS to the west and VDD to the east,
# so that those points lie next to the pair's M6 to M7 cuts; pdngen puts the
# first strap of a pair (VSS) at the offset from the core's west edge.
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $slice_master} {
    continue
  }
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne "VDD"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend xs [$box xMin] [$box xMax]
      }
    }
  }
  set origin [lindex [$inst getOrigin] 0]
  lappend centres [expr {($origin + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) / $dbu}]
}
if {[llength $centres] != $slice_count} {
  error "pdn: found [llength $centres] slices with VDD pins, expected $slice_count"
}
# The pair pitch is the one nearest m7_strap_pitch that divides the slices'
# step, on the database grid, so that a pair meets every slice's centre line
# (10.8 um for the slices' step of 140.4 um).
set centres [lsort -real $centres]
set slice_step [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m7_pitch [expr {round($slice_step / max(1, round($slice_step / $m7_strap_pitch)) * $dbu) / double($dbu)}]
set centre_pitch [expr {$m7_strap_width + $m7_strap_spacing}]
set first [expr {[lindex $centres 0] - $centre_pitch / 2.0 - $core_x}]
set m7_offset [expr {$first - floor($first / $m7_pitch) * $m7_pitch}]
foreach centre $centres {
  set miss [expr {fmod($centre - $centre_pitch / 2.0 - $core_x - $m7_offset + 1e-6, $m7_pitch)}]
  if {$miss > 0.05 && $miss < $m7_pitch - 0.05} {
    error "pdn: a slice's centre line at $centre um is off the M7 pairs by $miss um"
  }
}
puts "pdn: M7 pairs every $m7_pitch um, astride the slices' centre lines at [join $centres {, }] um"

# rails in the strip and under the slices; M7 straps over the whole die down
# to the rails and to the slices' M6 supply pins; M8 and M9 a mesh of the
# widest straps that the rules allow (2 um), VSS and VDD alternating, with the
# M9 pitch a ninth of the bump pitch so that VSS and VDD bump columns, half a
# bump pitch apart, each stand on a strap of their net. The M9 straps are the
# supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width \
  -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -pitch $m9_strap_pitch \
  -offset [expr {fmod($bump_pitch / 4, $m9_strap_pitch)}]
add_pdn_connect -grid top -layers {M1 M2}
# the stacks' cuts 78 nm apart, since the deck wants 45 nm between V6 cuts and
# pdngen's own pitch leaves 34
add_pdn_connect -grid top -layers {M2 M7} -max_columns 2 -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 lands on their M6 supply straps; the deck wants the V6 cuts
# further apart than pdngen puts them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
