# ============================================================================
# plan.tcl   core regions shared by the pin and macro scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Core box
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------------
# Regions, west to east
# ----------------------------------------------------------------------------
# Shares of the core width, from each unit's synthesized area with its macros
# at 52%: the ring and crossing about 2%, each lane with its two banks about
# 14%, and the column (front end, mapper, engine, five macros) about 44%.
set ring_share   0.03
set column_share 0.42
set lane_share   [expr {(1.0 - $ring_share - $column_share) / 4}]

set lane_width [expr {$lane_share * $core_width}]
set ring_x0    $core_x0
set ring_x1    [expr {$core_x0 + $ring_share * $core_width}]
set column_x0  [expr {$ring_x1 + 2 * $lane_width}]
set column_x1  [expr {$column_x0 + $column_share * $core_width}]

set lane_x0(0) $ring_x1
set lane_x0(1) [expr {$ring_x1 + $lane_width}]
set lane_x0(2) $column_x1
set lane_x0(3) [expr {$column_x1 + $lane_width}]
foreach lane {0 1 2 3} {
    set lane_x1($lane) [expr {$lane_x0($lane) + $lane_width}]
}

# Logic gaps in the column, west to east: history pair, FIFO, master. The
# FIFO head feeds the history check, the engine start and the master address
# in one cycle, so the three macros stand close around that logic.
set history_gap 10.0
set engine_gap  20.0
