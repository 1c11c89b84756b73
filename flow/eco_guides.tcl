# Route guides kept through an incremental global route (the ECO and
# antenna stages).
#
# The incremental global route plans the nets whose wires were taken up
# within the route stage's capacities, and those edges stand full or over
# (the global route's overflow). Planned again, nets at a resized cell went
# round the macros: on revision B (a1257aa) bank 7's column_op_data[27],
# whose pins lie within 61 by 16 um, got guides 849 by 518 um round B7
# through the south strip (0.018 to 0.444 pF), and 16 nets came back at more
# than twice their capacitance and 50 fF more; they bore the worst slew
# misses of its sign-off (4.011 ns). The global router's -infinite_cap has
# no effect in its incremental mode (the same guides and the same 16 nets).
# A net whose pins all still lie within (or within 10 um of) the guides that
# the route stage gave it is routed again within those guides, where the
# detailed router found its way before; only the other nets (a new buffer's
# output, a pin moved farther) keep the guides of the incremental route.

# the guides of each net, as records that outlast the guides themselves
proc eco_guides_save {nets} {
    set saved {}
    dict for {name net} $nets {
        set records {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend records [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {$records ne {}} {
            dict set saved $name $records
        }
    }
    return $saved
}

# The records, widened to reach every pin of the net (the centre of its
# shapes), or {} when a pin lies farther than reach (database units) from
# every box. A sized cell's pins move within it and can cross into the next
# gcell: on revision B's ECO, bank 7's column_op_data[25] gained a pin 6 um
# below its guides when its driver went from sdfxtp_2 to sdfxtp_4. Such a pin
# widens the nearest box (on that box's layer) to take it in.
proc eco_guides_cover {net records reach} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach pin $pins {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set nearest -1
        set best ""
        set index 0
        foreach record $records {
            lassign $record layer via x1 y1 x2 y2
            set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
            set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
            set distance [expr {max($dx, $dy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
            if {$distance == 0} break
            incr index
        }
        if {$best eq "" || $best > $reach} {
            return {}
        }
        if {$best > 0} {
            set record [lindex $records $nearest]
            lassign $record layer via x1 y1 x2 y2
            lset record 2 [expr {min($x1, $x)}]
            lset record 3 [expr {min($y1, $y)}]
            lset record 4 [expr {max($x2, $x)}]
            lset record 5 [expr {max($y2, $y)}]
            lset records $nearest $record
        }
    }
    return $records
}

# after the incremental route: the saved guides back on every net whose pins
# they still cover; returns the number of nets given their guides back and
# the number left with the new ones.
#
# A pin may lie up to 10 um beyond the guides, and farther by the distance
# that legalization moved a cell of the net (moved, a dict of net name to
# that distance in database units). The ECO's legalization moves resized
# cells up to 58 um (revision B's ECO on 8a252c7): wire2763, sized up and
# moved 15 um, left net2764's pin beyond the 10 um reach; the incremental
# route planned net2764 round the macros (guides 904 by 695 um) and its
# stage from ebuf[1]'s dout1[23] took 2.194 ns.
proc eco_guides_restore {nets saved {moved {}}} {
    set block [ord::get_db_block]
    set base [expr {10 * [$block getDbUnitsPerMicron]}]
    set kept 0
    set planned 0
    dict for {name net} $nets {
        set records {}
        set reach $base
        if {[dict exists $moved $name]} {
            set reach [expr {$base + [dict get $moved $name]}]
        }
        if {[dict exists $saved $name]} {
            set records [eco_guides_cover $net [dict get $saved $name] $reach]
        }
        if {$records eq {}} {
            incr planned
            continue
        }
        $net clearGuides
        foreach record $records {
            lassign $record layer via x1 y1 x2 y2 congested jumper term
            set box [odb::Rect]
            $box init $x1 $y1 $x2 $y2
            set guide [odb::dbGuide_create $net $layer $via $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $term
        }
        incr kept
    }
    return [list $kept $planned]
}
