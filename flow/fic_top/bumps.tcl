# Supply bumps of fic_top on the 50 um pattern, and their feed points on M9

# Bump centres as {net x y}: VDD_AON and VSS alternate along the spine's centre line, VDD_FAB and
# VSS over the tile rows 50 um above and below it, so that every supply bump has VSS beside it
proc bump_sites {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set spine_bottom [$die yMin]
    set spine_top [$die yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R180"} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set centre_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
    set columns [expr {int(floor(([$die dx] / double($dbu) - $::bump_pad) / $::bump_pitch)) + 1}]
    set first_x [expr {$centre_x - ($columns - 1) * $::bump_pitch / 2.0}]

    set sites {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $::bump_pitch}]
        foreach {row y} [list -1 [expr {$centre_y - $::bump_pitch}] 0 $centre_y 1 [expr {$centre_y + $::bump_pitch}]] {
            set supply [expr {($column + $row) % 2 == 1}]
            if {$row == 0} {
                set net [expr {$supply ? "VDD_AON" : "VSS"}]
            } else {
                set net [expr {$supply ? "VDD_FAB" : "VSS"}]
            }
            lappend sites [list $net $x $y]
        }
    }
    return $sites
}

# Feed points on every M9 strap of the bump's net under its pad, spread along the strap over the
# pad's height, since the pad touches the straps all the way across
proc bump_feeds {net x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half_pad [expr {$::bump_pad / 2.0}]
    set feeds {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set half_width [expr {[$box getDX] / 2.0 / $dbu}]
            if {abs($strap_x - $x) + $half_width > $half_pad} {
                continue
            }
            for {set offset [expr {$::feed_step / 2.0 - $half_pad}]} {$offset < $half_pad} {set offset [expr {$offset + $::feed_step}]} {
                set feed_y [expr {$y + $offset}]
                if {[$box yMin] <= $feed_y * $dbu && [$box yMax] >= $feed_y * $dbu} {
                    lappend feeds [list $strap_x $feed_y]
                }
            }
        }
    }
    return [lsort -real -index 0 [lsort -real -index 1 $feeds]]
}

# Bump table and the sign-off feed points
proc write_bump_map {folder} {
    set table [open $folder/bumps.csv w]
    puts $table "net,x_um,y_um,feed_points"
    set sources [dict create]
    foreach site [bump_sites] {
        lassign $site net x y
        set feeds [bump_feeds $net $x $y]
        if {[llength $feeds] == 0} {
            error "bump $net at ($x, $y) has no M9 strap of its net under the pad"
        }
        puts $table [format "%s,%.3f,%.3f,%d" $net $x $y [llength $feeds]]
        foreach feed $feeds {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} {*}$feed]
        }
    }
    close $table

    set toml [open $folder/bumps.toml w]
    puts $toml "\[power\]"
    foreach net [lsort [dict keys $sources]] {
        puts $toml "sources.$net = \[[join [dict get $sources $net] {, }]\]"
    }
    close $toml
    puts "Bumps: [llength [bump_sites]] written to $folder/bumps.csv and $folder/bumps.toml"
}
