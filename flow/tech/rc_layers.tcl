# sums of routed length (um), extracted resistance (ohm) and capacitance (fF) over the signal and
# clock nets, keyed kind,layer,quantity, with via counts on the cut layers. Extraction must run
# with -max_res 0 first, or one resistor spans several shapes and its layer is lost.
proc measure_layers {block sums_name} {
  upvar $sums_name sums
  array unset sums
  set dbu [$block getDbUnitsPerMicron]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set paths [odb::new_dbWirePathItr]
  set cut_of [dict create]

  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    incr sums($kind,nets)

    # routed length from the wire's paths
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set layer [shape_layer $shape cut_of]
          incr sums($kind,$layer,count)
        } elseif {[$shape isSegment]} {
          set layer [[$shape getTechLayer] getName]
          add_to sums($kind,$layer,length) [expr {double([$shape getLength]) / $dbu}]
        }
      }
    }

    # resistance and ground capacitance by the shape of each resistor
    set node_layer [dict create]
    foreach rseg [$net getRSegs] {
      set layer [shape_layer [$wire getShape [$rseg getShapeId]] cut_of]
      add_to sums($kind,$layer,r) [$rseg getResistance 0]
      add_to sums($kind,$layer,c) [$rseg getCapacitance 0 0.0]
      dict set node_layer [[$rseg getTargetCapNode] getId] $layer
      set source [[$rseg getSourceCapNode] getId]
      if {![dict exists $node_layer $source]} {
        dict set node_layer $source $layer
      }
    }

    # coupling capacitance on the layer of the node that carries it
    foreach node [$net getCapNodes] {
      set coupling 0.0
      foreach segment [$node getCCSegs] {
        set coupling [expr {$coupling + [$segment getCapacitance]}]
      }
      if {$coupling == 0.0} continue
      set layer unknown
      if {[dict exists $node_layer [$node getId]]} {
        set layer [dict get $node_layer [$node getId]]
      }
      add_to sums($kind,$layer,c) $coupling
    }

    # net totals, to show that every ohm and femtofarad found a layer
    add_to sums($kind,total,r) [$net getTotalResistance]
    add_to sums($kind,total,c) [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  }
}

proc add_to {name value} {
  upvar $name sum
  if {![info exists sum]} {
    set sum 0.0
  }
  set sum [expr {$sum + $value}]
}

# routing layer of a segment, or the cut layer of a via
proc shape_layer {shape cut_name} {
  upvar $cut_name cut_of
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set name [$via getName]
  if {![dict exists $cut_of $name]} {
    set cut unknown_cut
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set cut [$layer getName]
      }
    }
    dict set cut_of $name $cut
  }
  return [dict get $cut_of $name]
}
