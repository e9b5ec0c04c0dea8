# ---------------------------------------------------------------------------
# pdn.tcl   North strip supply grid and DAC macro straps
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. londrina settings.tcl]

read_db $results/3_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

set dac {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "dacser"} {
    set dac $inst
  }
}
set dac_box [$dac getBBox]
set dac_x   [$dac_box xMin]
set dac_y   [$dac_box yMin]

# The macro is placed in R0 (floorplan.tcl), so its pins move by its
# origin alone.
if {[$dac getOrient] != "R0"} {
  error "[$dac getName] is not in R0"
}

# Microns to database units
proc um {microns} {
  upvar #0 dbu dbu
  return [expr {round($microns * $dbu)}]
}

# TopVia2 cuts on a 2 um pitch filling the overlap of a TopMetal1 and a
# TopMetal2 shape of one net; returns the number of cuts
proc fill_top_vias {swire x1 y1 x2 y2} {
  upvar #0 tech tech
  set via  [$tech findVia TopVia2EWNS]
  set step [um 2.0]
  set edge [um 0.95]
  set cuts 0
  for {set y [expr {$y1 + $edge}]} {$y <= $y2 - $edge} {incr y $step} {
    for {set x [expr {$x1 + $edge}]} {$x <= $x2 - $edge} {incr x $step} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr cuts
    }
  }
  return $cuts
}

# ---- Supply nets -------------------------------------------------------------
# AVDD and AVSS only reach the macro's TopMetal2 pins. The chip level
# brings them in over the macro, so here they are just block pins.
foreach {name type} {VDD POWER VSS GROUND AVDD POWER AVSS GROUND} {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
}

add_global_connection -net VDD  -pin_pattern {^VDD$}  -power
add_global_connection -net VSS  -pin_pattern {^VSS$}  -ground
add_global_connection -net AVDD -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Regions -----------------------------------------------------------------
# The macro's straps land on a TopMetal2 pair in a 15 um band of the north
# region just below the halo. The partitions and channels lie between the
# top of the bottom row and the bottom of the north region.
set halo_bottom    [expr {[$dac_box yMin] - [um 15.0]}]
set landing        [expr {$halo_bottom - [um 15.0]}]
set halo_x         [expr {[$dac_box xMax] + [um 15.0]}]
set bottom_top     [$die yMax]
set north_bottom   [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pathgroup"} {
    set bottom_top   [expr {min($bottom_top, [[$inst getBBox] yMin] - [um 15.0])}]
    set north_bottom [expr {max($north_bottom, [[$inst getBBox] yMax] + [um 15.0])}]
  }
}

# ---- Tie corridors along the long edges ---------------------------------------
# Over the partitions the top has no metal across the stripes, and the
# stripes meet only through the partitions' own grid, which the checks of
# the top do not count. One TopMetal1 tie per net therefore runs up a side
# margin that the partitions leave free on TopMetal1, VDD on the west and
# VSS on the east, with vias to every stripe of its net.
set tie_width [um 2.0]
set spacing   [expr {round([$top_metal1 getSpacing])}]
set used_x1   [$die xMax]
set used_x2   [$die xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] != "pathgroup"} {
    continue
  }
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set shapes [concat $shapes [$mpin getGeometry]]
    }
  }
  foreach shape $shapes {
    if {[$shape getTechLayer] == $top_metal1} {
      set used_x1 [expr {min($used_x1, [[$inst getBBox] xMin] + [$shape xMin])}]
      set used_x2 [expr {max($used_x2, [[$inst getBBox] xMin] + [$shape xMax])}]
    }
  }
}
set ties(VDD) [list [um 1.0] [expr {[um 1.0] + $tie_width}]]
set ties(VSS) [list [expr {$used_x2 + $spacing}] [expr {$used_x2 + $spacing + $tie_width}]]
if {[lindex $ties(VDD) 1] + $spacing > $used_x1 || [lindex $ties(VSS) 1] > [$die xMax] - [um 1.0]} {
  error "the partitions leave no TopMetal1 margin for the supply ties"
}

# ---- TopMetal1 kept to the top's own regions ---------------------------------
# Temporary obstructions keep the top's TopMetal1 stripes off the
# partitions, whose TopMetal1 is their own grid, out of the channels, which
# stay free for the nets that pass between the levels, and out of the macro
# halo and the landing band below it, where the macro straps go. They stop
# 4 um short of the regions' edges so that the outermost follow-pins are
# still reached. East of the halo the north region's stripes run on across
# the landing band and join its TopMetal2 pair to the grid.
set reach    [um 4.0]
set keepouts {}
lappend keepouts [odb::dbObstruction_create $block $top_metal1 \
  [$die xMin] [expr {$bottom_top + $reach}] [$die xMax] [expr {$north_bottom - $reach}]]
lappend keepouts [odb::dbObstruction_create $block $top_metal1 \
  [$die xMin] [expr {$landing + $reach}] $halo_x [$die yMax]]

# The stripes also stay a spacing clear of the two ties, which run the full
# length of the strip.
foreach net_name {VDD VSS} {
  lassign $ties($net_name) x1 x2
  lappend keepouts [odb::dbObstruction_create $block $top_metal1 \
    [expr {max([$die xMin], $x1 - $spacing)}] [$die yMin] [expr {min([$die xMax], $x2 + $spacing)}] [$die yMax]]
}

# ---- Top grid ----------------------------------------------------------------
# The offset is to the centre of the first stripe of a pair (VSS). One
# VSS/VDD pair of TopMetal2 stripes lies in the landing band under the
# halo, where the macro's straps land: the band is 15 um tall, so a pair of
# 4.8 um stripes 2 um apart fits with 1.7 um to spare on each side.
set stripe_width  4.8
set stripe_space  2.0
set stripe_pitch 30.0
set stripe_edge   [expr {(15.0 - 2 * $stripe_width - $stripe_space) / 2.0}]
set stripe_offset [expr {fmod($landing / double($dbu) + $stripe_edge + $stripe_width / 2.0, $stripe_pitch)}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -spacing 4.0 \
  -pitch 40.0 -offset 20.0
add_pdn_stripe -grid top -layer TopMetal2 -width $stripe_width -spacing $stripe_space \
  -pitch $stripe_pitch -offset $stripe_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---- Partitions --------------------------------------------------------------
# Each partition's supply pins are its TopMetal1 stripes; the top's
# TopMetal2 stripes cross them and only the vias are added.
define_pdn_grid -macro -name partitions -cells pathgroup -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# ---- Pins clear of the via stacks --------------------------------------------
# The bottom row's rail lies on the die edge, and the stacks from the
# TopMetal1 stripes down to it would touch the signal pins there. Stacks
# within spacing of a pin are taken out; that rail keeps its other stacks.
set clearance [um 0.5]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set removed 0
set stack_points {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach pin_box $pin_boxes {
        lassign $pin_box x1 y1 x2 y2
        if {[$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
          lappend stack_points [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}

# Small patches that the grid added to those stacks go with them.
set patch_size [um 10.0]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getDX] > $patch_size || [$sbox getDY] > $patch_size
          || [[$sbox getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      foreach point $stack_points {
        lassign $point x y
        if {[$sbox xMin] <= $x && [$sbox xMax] >= $x && [$sbox yMin] <= $y && [$sbox yMax] >= $y} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
}
puts "via stacks taken off the pins: $removed vias"

# ---- Supply pins -------------------------------------------------------------
# Every TopMetal2 stripe is a supply pin where it meets a long edge. The
# channels are identical and abut there, so the stripes run on through the
# siblings to the chip's supply at its sides. Each end is a pin of its own,
# so that each stripe counts as fed.
set edge_length [um 2.0]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set ends  {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] != $top_metal2 || [$sbox getDX] <= [$sbox getDY]} {
        continue
      }
      if {[$sbox xMin] <= [$die xMin]} {
        lappend ends [list [$die xMin] [$sbox yMin] [expr {[$die xMin] + $edge_length}] [$sbox yMax]]
      }
      if {[$sbox xMax] >= [$die xMax]} {
        lappend ends [list [expr {[$die xMax] - $edge_length}] [$sbox yMin] [$die xMax] [$sbox yMax]]
      }
    }
  }
  foreach end [lsort -unique $ends] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal2 {*}$end
    $bpin setPlacementStatus FIRM
  }
  puts "$net_name pins: [llength [lsort -unique $ends]] stripe ends on the long edges"
}

# ---- Ties along the long edges -----------------------------------------------
set tie_top(VDD) [expr {$halo_bottom - [um 1.0]}]
set tie_top(VSS) [$die yMax]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  lassign $ties($net_name) x1 x2
  set crossings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $top_metal2 && [$sbox getDX] > [$sbox getDY]
          && [$sbox xMin] <= $x1 && [$sbox xMax] >= $x2 && [$sbox yMax] <= $tie_top($net_name)} {
        lappend crossings [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal1 $x1 [$die yMin] $x2 $tie_top($net_name) STRIPE
  set cuts 0
  foreach crossing [lsort -unique $crossings] {
    lassign $crossing y1 y2
    incr cuts [fill_top_vias $swire $x1 $y1 $x2 $y2]
  }
  puts [format "%s tie: x %.2f .. %.2f um, %d stripes, %d TopVia2 cuts" $net_name \
    [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [llength [lsort -unique $crossings]] $cuts]
}

# ---- DAC macro straps --------------------------------------------------------
# Each TopMetal1 supply pin of the macro gets a strap straight south, past
# the halo, onto the landing stripe of its net. The straps take 6 mV of the
# top's 18 mV share at 20 mA (0.3 ohm, 14 squares at 21 mohm), since the
# grid beneath the landing carries the north region's own current: a strap
# L um long is at least L/14 um wide, and never narrower than its pin.
foreach mterm [[$dac getMaster] getMTerms] {
  set net_name [$mterm getName]
  if {$net_name != "VDD" && $net_name != "VSS"} {
    continue
  }
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] != $top_metal1} {
        continue
      }
      set pin_x1 [expr {$dac_x + [$shape xMin]}]
      set pin_x2 [expr {$dac_x + [$shape xMax]}]
      set pin_y1 [expr {$dac_y + [$shape yMin]}]
      set center [expr {($pin_x1 + $pin_x2) / 2}]

      # Channel stripe of this net under the pin
      set stripe {}
      foreach candidate [$net getSWires] {
        foreach sbox [$candidate getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] != $top_metal2} {
            continue
          }
          if {[$sbox yMin] >= $landing && [$sbox yMax] <= $halo_bottom
              && [$sbox xMin] < $center && [$sbox xMax] > $center} {
            set stripe [list [$sbox yMin] [$sbox yMax]]
          }
        }
      }
      if {$stripe == ""} {
        error "no $net_name stripe in the landing band under the macro"
      }
      lassign $stripe stripe_y1 stripe_y2

      set length [expr {($pin_y1 - ($stripe_y1 + $stripe_y2) / 2) / double($dbu)}]
      set width  [expr {max(($pin_x2 - $pin_x1) / double($dbu), ceil($length / 14.0), 4.0)}]
      set half   [expr {round($width * $dbu / 2.0 / 5) * 5}]
      set x1 [expr {$center - $half}]
      set x2 [expr {$center + $half}]
      set y2 [expr {$pin_y1 + min([$shape getDY], [um 10.0])}]
      odb::dbSBox_create $swire $top_metal1 $x1 $stripe_y1 $x2 $y2 STRIPE
      set cuts [fill_top_vias $swire $x1 $stripe_y1 $x2 $stripe_y2]
      if {$cuts < 4} {
        error "$net_name strap has $cuts TopVia2 cuts"
      }
      puts [format "%s strap: %.1f um long, %.1f um wide (L/14 = %.2f), %d TopVia2 cuts" \
        $net_name $length [expr {($x2 - $x1) / double($dbu)}] [expr {$length / 14.0}] $cuts]
    }
  }
}

# ---- Analog pins -------------------------------------------------------------
# A block pin over each of the macro's TopMetal2 supply pins
foreach name {AVDD AVSS} {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  foreach mpin [[[$dac getMaster] findMTerm $name] getMPins] {
    foreach shape [$mpin getGeometry] {
      odb::dbBox_create $bpin [$shape getTechLayer] \
        [expr {$dac_x + [$shape xMin]}] [expr {$dac_y + [$shape yMin]}] \
        [expr {$dac_x + [$shape xMax]}] [expr {$dac_y + [$shape yMax]}]
    }
  }
  $bpin setPlacementStatus FIRM
}

# ---- Checks ------------------------------------------------------------------
foreach net {VDD VSS AVDD AVSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/4_pdn_$net.rpt
}

save_stage 4_pdn
