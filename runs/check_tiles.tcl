# Diagnostic: the router's own check (drt::check_drc) of one box of a routed database, with
# the gcell grid set to a step of CHECK_STEP database units in x and y. The check works in
# tiles of 7 gcells, so a different step moves its tile boundaries while every wire stays
# where it is. runs/check_tiles.rst gives the runs and the results.
#   CHECK_ODB=... CHECK_THREADS=3 CHECK_STEP=570 CHECK_BOX="2000 76000 14000 88000" \
#   CHECK_OUT=out.rpt openroad -no_init -no_splash -exit runs/check_tiles.tcl
foreach name {CHECK_ODB CHECK_THREADS CHECK_STEP CHECK_BOX CHECK_OUT} {
  if {![info exists ::env($name)]} { error "check_tiles: $name is not set" }
}
read_db $::env(CHECK_ODB)
set_thread_count $::env(CHECK_THREADS)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set step $::env(CHECK_STEP)
set die [$block getDieArea]
if {$grid ne "NULL"} { $grid resetGrid } else { set grid [odb::dbGCellGrid_create $block] }
$grid addGridPatternX 0 [expr {[$die xMax] / $step}] $step
$grid addGridPatternY 0 [expr {[$die yMax] / $step}] $step
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_OUT) -marker_name tiles
if {![file exists $::env(CHECK_OUT)]} { error "check_tiles: no report written" }
