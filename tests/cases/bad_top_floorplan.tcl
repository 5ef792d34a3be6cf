read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc find_inst {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "bad_top_floorplan: no instance $name"
}

# UPPER-ROW PARTITION TURNED TO R0
set upper [find_inst {gen_part[3].u_part}]
$upper setPlacementStatus PLACED
set origin [$upper getLocation]
$upper setOrient R0
$upper setLocation {*}$origin
$upper setPlacementStatus FIRM

# CHANNEL WIDENED
# Partition 2 moves 3 um west, which widens the channel between columns 1 and 2 past 12 um.
set lower [find_inst {gen_part[2].u_part}]
$lower setPlacementStatus PLACED
lassign [$lower getLocation] x y
$lower setLocation [expr {$x - 3 * $dbu}] $y
$lower setPlacementStatus FIRM

# STREAM PIN ON THE NORTH EDGE
set die [$block getDieArea]
set pin [lindex [[$block findBTerm s_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape dx]
set height [$shape dy]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 400000 [expr {[$die yMax] - $height}] [expr {400000 + $width}] [$die yMax]

# SIGNAL PIN ON M8
set pin [odb::dbBPin_create [$block findBTerm tdo]]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M8] 0 140000 400 140400
$pin setPlacementStatus FIRM

# FIRST TOP CHAIN CUT AT ITS INPUT
set first [lindex [[[$block findBTerm "scan_in\[120\]"] getNet] getITerms] 0]
$first disconnect

write_db $::env(BAD_DATABASE)
