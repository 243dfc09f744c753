# ------------------------------------------------------------------------------
# floorplan.tcl : port column fence and later floorplan steps
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Port column
# ------------------------------------------------------------------------------

# The digitizer port registers stay within 6 um of the west core edge, so
# that each lies within 10 um of its pin. Other cells may share the column.
set port_column 6.0
set region [odb::dbRegion_create $block port_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($port_column * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region port_column]
set members 0
foreach inst [$block getInsts] {
    if {[string match {u_dig_if.*} [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "floorplan.tcl: no cell of u_dig_if found for the port column"
}
puts "port column: $members cells of u_dig_if"

# ------------------------------------------------------------------------------
# Later steps
# ------------------------------------------------------------------------------

foreach script $::env(FLOORPLAN_STEPS) {
    source $script
}
