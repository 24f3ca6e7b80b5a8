# Floorplan dimensions

# Every figure is in microns. The tile's size comes from its placed LEF, so
# the die follows the measured tile. Run alone with that LEF, this prints the
# die and core corners for the flow's settings, and with the word "report"
# after the LEF also the derivation of the spine.

namespace eval floorplan {
  variable edge_margin 2.7
  variable tile_channel 10.8

  # spine cross-section, from a tile's pin edge inwards
  variable port_channel 6.48
  variable pin_channel 4.32

  # centre column clearances
  variable centre_gap 4.32

  variable bank_width 16.72
  variable bank_height 84.0
  variable queue_width 8.36
  variable queue_height 33.6
  variable sens_height 42.0

  # The top's own cells with every flop counted as its scan twin, from the
  # synthesized netlist (build/evt_top/synth/reports/own_cells.txt). The
  # spine is widened past its macro cross-section only where these cells
  # would fill more than the utilization ceiling of the free area.
  variable cell_area 16300.0
  variable utilization_ceiling 0.65

  # Tiles sit on this grid so that their M4 and M6 pins stay on the top's tracks
  variable tile_grid 0.192

  # bumps of the flip-chip array, VDD where column plus row is even
  variable bump_pitch 50.0
  variable bump_pad 16.0

  # The block assumes a bump on its centre, so that the array's margins are
  # equal on opposite edges. Returns the centre of the south-west bump.
  proc bump_origin {width height} {
    variable bump_pitch
    variable bump_pad
    set origin {}
    foreach size [list $width $height] {
      set first [expr {fmod($size / 2.0, $bump_pitch)}]
      if {$first < $bump_pad / 2.0} {
        set first [expr {$first + $bump_pitch}]
      }
      lappend origin $first
    }
    return $origin
  }

  proc grid_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
  }

  # Bottom edge of each tile row, row 0 at the top
  proc row_bottoms {tile_height} {
    variable edge_margin
    variable tile_channel
    variable tile_grid
    set pitch [grid_up [expr {$tile_height + $tile_channel}] $tile_grid]
    set lowest [grid_up $edge_margin $tile_grid]
    return [lmap row {0 1 2 3} {expr {$lowest + (3 - $row) * $pitch}}]
  }

  proc core_height {tile_height} {
    variable edge_margin
    set core_top [expr {[lindex [row_bottoms $tile_height] 0] + $tile_height}]
    return [grid_up [expr {$core_top - $edge_margin}] 0.27]
  }

  # Two port slices and the centre column side by side
  proc slice_width {} {
    variable port_channel
    variable pin_channel
    variable bank_width
    variable queue_width
    return [expr {$port_channel + 2 * $bank_width + 2 * $pin_channel + $queue_width}]
  }

  proc macro_spine {} {
    variable centre_gap
    variable bank_width
    return [expr {2 * [slice_width] + 2 * $centre_gap + $bank_width}]
  }

  # Area of the 30 SRAMs
  proc sram_area {} {
    variable bank_width
    variable bank_height
    variable queue_width
    variable queue_height
    variable sens_height
    return [expr {18 * $bank_width * $bank_height + 4 * $bank_width * $sens_height + 8 * $queue_width * $queue_height}]
  }

  # Core area left free by the tiles and SRAMs for a given spine
  proc free_area {tile_width tile_height spine} {
    set core_width [expr {2 * $tile_width + $spine}]
    set macros [expr {8 * $tile_width * $tile_height + [sram_area]}]
    return [expr {$core_width * [core_height $tile_height] - $macros}]
  }

  # Narrowest spine that keeps the top's cells under the utilization ceiling
  proc utilization_spine {tile_width tile_height} {
    variable cell_area
    variable utilization_ceiling
    set needed [expr {$cell_area / $utilization_ceiling + 8 * $tile_width * $tile_height + [sram_area]}]
    return [expr {$needed / [core_height $tile_height] - 2 * $tile_width}]
  }

  proc spine_width {tile_width tile_height} {
    return [expr {max([macro_spine], [utilization_spine $tile_width $tile_height])}]
  }

  # The core is a whole number of sites and rows
  proc die_size {tile_width tile_height} {
    variable edge_margin
    set spine [spine_width $tile_width $tile_height]
    set core_width [grid_up [expr {2 * $tile_width + $spine}] 0.054]
    set core_height [core_height $tile_height]
    return [list [expr {$core_width + 2 * $edge_margin}] [expr {$core_height + 2 * $edge_margin}]]
  }
}

if {[info exists argv0] && [file tail $argv0] eq "dimensions.tcl"} {
  set lef [open [lindex $argv 0]]
  set text [read $lef]
  close $lef
  regexp {MACRO\s+evt_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> tile_width tile_height
  lassign [floorplan::die_size $tile_width $tile_height] width height
  set margin $floorplan::edge_margin
  puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $width $height \
    $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  if {[lindex $argv 1] eq "report"} {
    set spine [expr {$width - 2 * $margin - 2 * $tile_width}]
    set free [floorplan::free_area $tile_width $tile_height $spine]
    puts [format "tile %.2f x %.2f um, core height %.2f um" $tile_width $tile_height [floorplan::core_height $tile_height]]
    puts [format "spine for the macros %.2f um, for %.0f%% utilization %.2f um, chosen %.3f um" \
      [floorplan::macro_spine] [expr {100 * $floorplan::utilization_ceiling}] \
      [floorplan::utilization_spine $tile_width $tile_height] $spine]
    puts [format "free area %.0f um2 (SRAMs %.0f um2), top cells %.0f um2, utilization %.1f%%" \
      $free [floorplan::sram_area] $floorplan::cell_area [expr {100 * $floorplan::cell_area / $free}]]
  }
}
