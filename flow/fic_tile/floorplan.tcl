# Routing tile: taps, pins and power grid

# taps
tapcell -distance $tap_distance -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell)

# Offset and pitch of a pin layer's tracks across its edge, in microns
proc pin_tracks {layer} {
    set tech  [[ord::get_db] getTech]
    set dbu   [$tech getDbUnitsPerMicron]
    set layer [$tech findLayer $layer]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    set offset [expr {double([lindex $positions 0]) / $dbu}]
    set pitch  [expr {double([lindex $positions 1] - [lindex $positions 0]) / $dbu}]
    return [list $offset $pitch]
}

proc snap {position tracks} {
    lassign $tracks offset pitch
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Slot spacing for a number of pins along an edge, a whole number of tracks
proc slot_stride {length count tracks} {
    global pin_corner_keepout
    set pitch  [lindex $tracks 1]
    set usable [expr {$length - 2 * $pin_corner_keepout}]
    set stride [expr {int($usable / ($count * $pitch))}]
    if {$stride < 2} {
        error "$count pins do not fit along $length um"
    }
    return [expr {$stride * $pitch}]
}

proc place_on_edge {port side position} {
    global pin_layer die_width die_height
    switch $side {
        N {set location [list $position $die_height]}
        S {set location [list $position 0]}
        E {set location [list $die_width $position]}
        W {set location [list 0 $position]}
    }
    place_pin -pin_name $port -layer $pin_layer($side) -location $location -force_to_die_boundary
}

# Pairs of out and in ports of one side, by bit slice. Slice k holds bit k
# of every word track, nibble bit k and control track k, the bits that the
# packers and unpackers join, so that each slice is one column of logic.
set word_tracks [expr {[llength [get_ports n_word_out[*]]] / 32}]

proc side_pairs {prefix} {
    global word_tracks
    set pairs {}
    for {set bit 0} {$bit < 32} {incr bit} {
        for {set track 0} {$track < $word_tracks} {incr track} {
            set index [expr {32 * $track + $bit}]
            lappend pairs [list ${prefix}_word_out\[$index\] ${prefix}_word_in\[$index\]]
        }
        lappend pairs [list ${prefix}_nib_out\[$bit\] ${prefix}_nib_in\[$bit\]]
        lappend pairs [list ${prefix}_ctl_out\[$bit\] ${prefix}_ctl_in\[$bit\]]
    }
    return $pairs
}

# N: out and in of a track side by side, west to east
set pairs  [side_pairs n]
set slots  [expr {2 * [llength $pairs]}]
set tracks [pin_tracks $pin_layer(N)]
set stride [slot_stride $die_width $slots $tracks]
set slot 0
foreach pair $pairs {
    foreach port $pair {
        set x [expr {$die_width / 2 + ($slot - ($slots - 1) / 2.0) * $stride}]
        place_on_edge $port N [snap $x $tracks]
        incr slot
    }
}

# E and W: E_out and W_in of a track share a y, as do E_in and W_out, so
# that tile-to-tile nets are straight in both rows
set tracks [pin_tracks $pin_layer(E)]
set stride [slot_stride $die_height $slots $tracks]
set slot 0
foreach east [side_pairs e] west [side_pairs w] {
    set lower [snap [expr {$die_height / 2 + ($slot - ($slots - 1) / 2.0) * $stride}] $tracks]
    set upper [snap [expr {$die_height / 2 + ($slot + 1 - ($slots - 1) / 2.0) * $stride}] $tracks]
    place_on_edge [lindex $east 0] E $lower
    place_on_edge [lindex $east 1] E $upper
    place_on_edge [lindex $west 1] W $lower
    place_on_edge [lindex $west 0] W $upper
    incr slot 2
}

# S: service pins in the middle, and S_in of each track at the mirror x of
# its S_out, so that links across the spine to the rotated south row are
# straight. Outs take the even slots west to east, ins the odd slots east
# to west.
set service {}
foreach pattern $service_pins {
    lappend service {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
set pairs   [side_pairs s]
set count   [llength $pairs]
set tracks  [pin_tracks $pin_layer(S)]
set stride  [slot_stride $die_width [expr {2 * $count + [llength $service] + 4}] $tracks]
set centre  [expr {$die_width / 2}]
set band    [expr {([llength $service] / 2.0 + 2) * $stride}]
set west {}
for {set slot 0} {$slot < $count} {incr slot} {
    lappend west [snap [expr {$centre - $band - ($count - $slot - 0.5) * $stride}] $tracks]
}
set slots [concat $west [lreverse [lmap x $west {expr {$die_width - $x}}]]]
set slot 0
foreach pair $pairs {
    place_on_edge [lindex $pair 0] S [lindex $slots $slot]
    place_on_edge [lindex $pair 1] S [lindex $slots [expr {2 * $count - 1 - $slot}]]
    incr slot 2
}
set slot 0
foreach port $service {
    set x [expr {$centre + ($slot - ([llength $service] - 1) / 2.0) * $stride}]
    place_on_edge $port S [snap $x $tracks]
    incr slot
}

# power grid
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
    dict with grid($layer) {
        add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
