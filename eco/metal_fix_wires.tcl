# Wire procedures of the metal fix

# Elements of a net's wire, one a path: {segment LAYER TYPE RULE X1 Y1 X2 Y2 EXT1 EXT2},
# {via NAME TYPE LAYER X Y} or {rect LAYER TYPE X Y DX1 DY1 DX2 DY2}. An empty EXT is the default.
proc wire_elements {wire} {
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set rule NULL
        set point {}
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set extension {}
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $point]} {
          lassign $point x0 y0 extension0
          lappend elements [list segment [$layer getName] $type $rule $x0 $y0 $x $y $extension0 $extension]
        }
        set point [list $x $y $extension]
      }
      6 - 7 {
        if {$opcode == 7} {
          set via [$decoder getTechVia]
          set kind via
        } else {
          set via [$decoder getVia]
          set kind block_via
        }
        lassign $point x y
        lappend elements [list $kind [$via getName] $type [$layer getName] $x $y]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set point [list $x $y {}]
      }
      8 {
        lassign $point x y
        lappend elements [list rect [$layer getName] $type $x $y {*}[$decoder getRect]]
      }
      9 - 10 {}
      11 {
        set rule [$decoder getRule]
      }
      12 {
        break
      }
      default {
        error "metal_fix_wires.tcl: wire of [[$wire getNet] getName] holds opcode $opcode, which this script does not read"
      }
    }
  }
  return $elements
}

# Rewrite a net's wire from elements
proc wire_build {net elements} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $elements]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch -- [lindex $element 0] {
      segment {
        lassign $element - layer type rule x1 y1 x2 y2 extension1 extension2
        if {$rule ne "NULL"} {
          $encoder newPath [$tech findLayer $layer] $type $rule
        } else {
          $encoder newPath [$tech findLayer $layer] $type
        }
        if {$extension1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $extension1 }
        if {$extension2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $extension2 }
      }
      via - block_via {
        lassign $element kind name type layer x y
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        if {$kind eq "via"} {
          $encoder addTechVia [$tech findVia $name]
        } else {
          $encoder addVia [$block findVia $name]
        }
      }
      rect {
        lassign $element - layer type x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Shapes of a net's wire, one a line: LAYER XMIN YMIN XMAX YMAX, and VIA NAME X Y for vias
proc wire_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list VIA [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
