# Floorplan check fault

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)
puts "fault: $fault on $::env(FAULT_IN)"

switch $fault {
  macro {
    # Move candidates 1 east, into the channel before sums 1
    set inst [$block findInst u_cand1.macro]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 50 * $dbu}] $y
    $inst setPlacementStatus $status
    puts "fault: u_cand1.macro moved 50 um east"
  }
  slot {
    # Move estimator state 0 20 um west, still more than a channel from the core edge
    set inst [$block findInst u_state0.macro]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 20 * $dbu}] $y
    $inst setPlacementStatus $status
    puts "fault: u_state0.macro moved 20 um west"
  }
  pin {
    # Move the record valid pin from the west edge to the east half of the south edge
    set bpin [lindex [[$block findBTerm rec_valid] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set width [expr {[$box yMax] - [$box yMin]}]
    set depth [expr {[$box xMax] - [$box xMin]}]
    set layer [[$block getTech] findLayer met2]
    odb::dbBox_destroy $box
    set x [expr {2000 * $dbu}]
    odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $depth
    puts "fault: rec_valid moved to the south edge at 2000 um"
  }
  layer {
    # Let signals route on met5
    set met5 [[$block getTech] findLayer met5]
    $block setMaxRoutingLayer [$met5 getRoutingLevel]
    puts "fault: signal layers up to met5"
  }
  utilization {
    # Shrink the core about its centre, from 45.7% to about 52% starting utilization
    set core [$block getCoreArea]
    set scale [expr {sqrt(45.7 / 52.0)}]
    set width [expr {([$core xMax] - [$core xMin]) * $scale}]
    set height [expr {([$core yMax] - [$core yMin]) * $scale}]
    set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set x0 [expr {round($center_x - $width / 2)}]
    set y0 [expr {round($center_y - $height / 2)}]
    $block setCoreArea [odb::new_Rect $x0 $y0 [expr {round($x0 + $width)}] [expr {round($y0 + $height)}]]
    puts [format "fault: core %.2f x %.2f um" [expr {$width / $dbu}] [expr {$height / $dbu}]]
  }
  default {
    error "fault: unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
