# Run 14 diagnostic: the router's own check (drt::check_drc) of one box of a database, with
# the wires of the nets not in DIAG_KEEP as they are (DIAG_MODE real: DIAG_ODB), FIXED
# (fixed: DIAG_DEF_FIXED, written by run14_fix_def.py), special wires with special vias
# (via: DIAG_DEF) or special wires with each via split into its boxes (box: DIAG_DEF).
# Run in an ORFS session of the ECO variant (RUN_SCRIPT), as runs/run14_eco.rst says.
set mode $::env(DIAG_MODE)
if {$mode eq "fixed"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(DIAG_DEF_FIXED)
} elseif {$mode eq "real"} {
  read_db $::env(DIAG_ODB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_def $::env(DIAG_DEF)
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set keep [dict create]
foreach n $::env(DIAG_KEEP) { dict set keep $n 1 }
if {$mode ni {real fixed}} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { $net setSpecial; continue }
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          if {$mode eq "via"} {
            odb::dbSBox_create $special $via $x $y NONE
          } else {
            foreach box [$via getBoxes] {
              odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
            }
          }
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
  }
}
drt::check_drc -box $::env(DIAG_BOX) -output_file $::env(DIAG_OUT) -marker_name diag
if {$mode eq "real" && [info exists ::env(DIAG_WRITE_DEF)]} { write_def $::env(DIAG_WRITE_DEF) }
