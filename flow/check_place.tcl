# ============================================================================
# check_place.tcl
# Legal placement, macros and supplies after placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set grid   [$tech getManufacturingGrid]
set core   [$block getCoreArea]
set faults 0

proc fault {text} {
  puts "check_place: $text"
  incr ::faults
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  fault "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fault "the design holds no macro"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Every cell of a placement region's group lies inside one of its boxes.
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach bound $boxes {
        if {[$box xMin] >= [$bound xMin] && [$box yMin] >= [$bound yMin] &&
            [$box xMax] <= [$bound xMax] && [$box yMax] <= [$bound yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        fault "[$inst getName] lies outside its region [$region getName]"
      }
    }
  }
  if {$members == 0} {
    fault "region [$region getName] holds no cell"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {![llength $supplies]} {
  fault "the design has no supply net"
}

set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      if {[incr open] <= 10} {
        fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins are not connected"
}

foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName]} message] || $message == 0} {
    fault "grid of [$net getName] does not reach every instance"
  }
}

if {$faults} {
  error "check_place: $faults faults"
}
puts "check_place: [llength $macros] macros and [llength $supplies] supplies are in order"
