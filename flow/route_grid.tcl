# GCELL GRID
# The detailed router cuts its windows on the gcell grid, which global route leaves at 570 nm from the die
# corner, off the M3 tracks. A window edge that falls on a scan flop's M2 pin beyond its last access point can
# leave a wire end there, and a later route with a window on the same line then finds that pin without an
# access point (DRT-1231). Vertical lines are moved onto M3 tracks and horizontal lines onto row edges, 15
# tracks or two rows apart.
set block [ord::get_db_block]
set tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_pitch
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {15 * $track_pitch}]
if {$step % $row_height != 0} {
  error "gcell step $step is not a whole number of rows of $row_height"
}
set die [$block getDieArea]
set row_origin [expr {[[$block getCoreArea] yMin] % $step}]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX $track_origin [expr {([$die xMax] - $track_origin) / $step + 1}] $step
$grid addGridPatternY $row_origin [expr {([$die yMax] - $row_origin) / $step + 1}] $step
