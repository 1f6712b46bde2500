# =============================================================================
# handoff_facts.tcl : outline, ports and instances of a final database
# =============================================================================

source $::env(FLOW_DIR)/lib/kit.tcl

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach file $macro_lefs {
  read_lef $file
}
read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set handle [open $::env(OUT) w]

# Outline in database units
set die [$block getDieArea]
puts $handle "dbu [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances, with the fill that the netlists leave out
set counts [dict create all 0 fill 0 block 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts all
  if {[$master getName] in $fill_cells} {
    dict incr counts fill
  } elseif {[$master isBlock]} {
    dict incr counts block
  }
}
dict for {kind count} $counts {
  puts $handle "instances $kind $count"
}

# Spares, origins in database units
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  lassign [$inst getLocation] x y
  puts $handle "spare [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [join [lsort $pins] " "]"
}

# Ports and their shapes
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $handle "pin [$bterm getIoType] [$bterm getSigType] $name"
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $handle "box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
    }
  }
}
close $handle
