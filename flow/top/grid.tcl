# nbic_top power grid: rails and M5, M6 straps in the strip, M7 over everything, M8 and M9 to the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -spacing $m8_strap_spacing \
  -offset [expr {$m8_strap_pitch / 4}]

# Bumps alternate VDD and VSS by column. Three M9 straps run under each bump pad,
# so that a pad feeds its strap group across its whole width. Straps closer than
# this are dropped by the grid generator.
set bump_offsets [list [expr {$m9_strap_width - $bump_pad / 2}] 0.0 [expr {$bump_pad / 2 - $m9_strap_width}]]
foreach offset $bump_offsets {
  add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch [expr {2 * $bump_pitch}] \
    -spacing [expr {$bump_pitch - $m9_strap_width}] -starts_with POWER \
    -offset [expr {$bump_pitch / 2 + $offset - $core_margin}]
}

# Vias between M6 and M7, and between M8 and M9, are spread to keep the cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M7 straps at their own M6 pins. Each SRAM gets dense M5 straps over its M4 pins,
# which carry its 5 mW in through many vias.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_cell -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# The delay line's register file, the densest load, also gets M6 and M7 straps of its own up to M8.
# Over every SRAM they would take too many of the tracks that cross the strip.
define_pdn_grid -name dense_sram -voltage_domains CORE -macro -instances $dense_sram
add_pdn_stripe -grid dense_sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_stripe -grid dense_sram -layer M6 -width $m6_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_stripe -grid dense_sram -layer M7 -width $m7_strap_width -pitch [expr {2 * $sram_strap_pitch}] -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid dense_sram -layers {M4 M5}
add_pdn_connect -grid dense_sram -layers {M5 M6}
add_pdn_connect -grid dense_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid dense_sram -layers {M7 M8}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fake.*}
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Bump feed points for the IR-drop analysis, spread along each strap under the pad
set feed_step [expr {($bump_pad - $m9_strap_width) / ($pad_feed_points - 1)}]
set sources [open $report_dir/power_sources.toml w]
foreach net {VDD VSS} first {0 1} {
  set points {}
  for {set column $first} {$bump_pitch * ($column + 0.5) < $die_width} {incr column 2} {
    for {set row 0} {$bump_pitch * ($row + 0.5) < $die_height} {incr row} {
      foreach offset $bump_offsets {
        for {set point 0} {$point < $pad_feed_points} {incr point} {
          lappend points [format {["M9", %.3f, %.3f]} \
            [expr {$bump_pitch * ($column + 0.5) + $offset}] \
            [expr {$bump_pitch * ($row + 0.5) + ($point - ($pad_feed_points - 1) / 2.0) * $feed_step}]]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
