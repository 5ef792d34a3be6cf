read_db $::env(DATABASE)
set block [ord::get_db_block]

# SRAM TURNED TO R180
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

# CLOCK PIN ON THE SOUTH EDGE
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set shape [lindex [$clock_pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape dx]
set height [$shape dy]
odb::dbBox_destroy $shape
odb::dbBox_create $clock_pin $layer 20000 0 [expr {20000 + $width}] $height

# FIRST CHAIN CUT AT ITS INPUT
set first [lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0]
$first disconnect

write_db $::env(BAD_DATABASE)
