# ============================================================================
# macros.tcl   macro placement by instance name, channel blockages
# ============================================================================

source [file join [file dirname [info script]] plan.tcl]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# The one macro whose name matches, with its size in um
proc find_macro {pattern} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "Macro pattern $pattern matches [llength $found] instances."
    }
    set inst   [lindex $found 0]
    set dbu    [$block getDbUnitsPerMicron]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    return [list $inst $width $height]
}

# M4 track grid in y, which the macros' signal pins must meet
set tech        [ord::get_db_tech]
set m4_grid     [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set track_y0    [expr {$m4_origin / double($dbu)}]
set track_pitch [expr {$m4_step / double($dbu)}]

# Centre of the first signal pin on M4, from the macro's lower edge
proc pin_offset {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                }
            }
        }
    }
    utl::error FLW 913 "[$inst getName] has no signal pin on M4."
}

# Lower-left corner: x on the site grid toward the core origin, y at or below
# the request with the pins on M4 tracks. The pitch of the M4 tracks does not
# divide the row height, so a macro on the row grid can miss them.
proc place_on_grid {inst x y orientation} {
    upvar core_x0 core_x0 core_y0 core_y0 site_width site_width track_y0 track_y0 track_pitch track_pitch
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set offset [expr {[pin_offset $inst] - $track_y0}]
    set y [expr {floor(($y + $offset) / $track_pitch + 1e-6) * $track_pitch - $offset}]
    if {$y < $core_y0 - 1e-6} {
        set y [expr {$y + $track_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Lane banks, stacked flush north on the column side of each lane
# ----------------------------------------------------------------------------
# Pins face the lane logic: west (R0) in lanes 0 and 1, east (MY) in 2 and 3.
foreach lane {0 1 2 3} {
    lassign [find_macro "u_lane$lane*u_bank0*u_macro"] upper width height
    lassign [find_macro "u_lane$lane*u_bank1*u_macro"] lower
    if {$lane < 2} {
        set x [expr {$lane_x1($lane) - $width}]
        set orientation R0
    } else {
        set x $lane_x0($lane)
        set orientation MY
    }
    lassign [place_on_grid $upper $x [expr {$core_y1 - $height}] $orientation] x y
    place_on_grid $lower $x [expr {$y - $height}] $orientation
}

# ----------------------------------------------------------------------------
# Column: history pair, error FIFO, master taps
# ----------------------------------------------------------------------------
# The history pair stands flush south with its pins outward. The FIFO and the
# master stand flush north east of it, each in an x range of its own because
# neither fits above the history, with their pins facing each other across the
# mapper and engine logic.
lassign [find_macro "u_front_end*u_even*u_macro"] even history_width
lassign [find_macro "u_front_end*u_odd*u_macro"] odd
lassign [find_macro "u_error_mapper*u_fifo*u_macro"] fifo fifo_width fifo_height
lassign [find_macro "u_update_engine*u_master*u_macro"] master master_width master_height

set group_width [expr {2 * $history_width + $history_gap + $fifo_width + $engine_gap + $master_width}]
set x [expr {($column_x0 + $column_x1 - $group_width) / 2}]

lassign [place_on_grid $even $x $core_y0 R0] x
set x [expr {$x + ceil($history_width / $site_width - 1e-6) * $site_width}]
place_on_grid $odd $x $core_y0 MY

set x [expr {$x + $history_width + $history_gap}]
place_on_grid $fifo $x [expr {$core_y1 - $fifo_height}] MY

set x [expr {$x + $fifo_width + $engine_gap}]
place_on_grid $master $x [expr {$core_y1 - $master_height}] R0

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Gaps narrower than this between two macros, or between a macro and the core
# edge, get a soft blockage, so that global placement leaves them to buffers.
set channel_limit 6.0

set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set channels {}
foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1

    # toward the core edges
    if {$ax0 - $core_x0 > 0.01 && $ax0 - $core_x0 < $channel_limit} { lappend channels [list $core_x0 $ay0 $ax0 $ay1] }
    if {$core_x1 - $ax1 > 0.01 && $core_x1 - $ax1 < $channel_limit} { lappend channels [list $ax1 $ay0 $core_x1 $ay1] }
    if {$ay0 - $core_y0 > 0.01 && $ay0 - $core_y0 < $channel_limit} { lappend channels [list $ax0 $core_y0 $ax1 $ay0] }
    if {$core_y1 - $ay1 > 0.01 && $core_y1 - $ay1 < $channel_limit} { lappend channels [list $ax0 $ay1 $ax1 $core_y1] }

    # toward the macro east or north of it
    foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$y1 > $y0 && $bx0 - $ax1 > 0.01 && $bx0 - $ax1 < $channel_limit} {
            lappend channels [list $ax1 $y0 $bx0 $y1]
        }
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$x1 > $x0 && $by0 - $ay1 > 0.01 && $by0 - $ay1 < $channel_limit} {
            lappend channels [list $x0 $ay1 $x1 $by0]
        }
    }
}

foreach channel $channels {
    create_blockage -region $channel -soft
}
utl::info FLW 912 "Macros placed; [llength $channels] channels under soft blockage."
