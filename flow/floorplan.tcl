source flow/settings.tcl
set_thread_count $threads

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f %%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $die_margin_x}] [expr {$core_ury + $die_margin_y}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1

# MACRO ROLES
# Each role must find exactly one instance of its master.
set role_inst [dict create]
dict for {role spec} $macro_roles {
    lassign $spec master_name pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: role $role ($master_name $pattern) matches [llength $found] instances"
    }
    dict set role_inst $role [lindex $found 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni [dict values $role_inst]} {
        error "floorplan: macro [$inst getName] has no role"
    }
}

# MACRO ROWS
# Both rows lie flush with the long core edges, pins toward the band; the corridor splits each row after the ROB pair.
proc macro_width {role} {
    expr {[[[dict get $::role_inst $role] getMaster] getWidth] / 1000.0}
}
set roles [lindex [dict get $macro_rows north] 1]
set span 0.0
foreach role $roles next [lrange $roles 1 end] {
    if {[dict exists $role_inst $role]} {
        set span [expr {$span + [macro_width $role]}]
        if {[dict exists $role_inst $next]} { set span [expr {$span + $macro_gap}] }
    }
}
set spare [expr {$core_width - $span}]
set corridor_width [expr {floor($spare * $corridor_share / $site_width) * $site_width}]
set east_width [expr {$spare - $corridor_width}]
if {$corridor_width < $channel_least || $east_width < $channel_least} {
    error [format "floorplan: corridor %.1f um and east strip %.1f um, least %.1f" $corridor_width $east_width $channel_least]
}

set channels {}
dict for {side spec} $macro_rows {
    lassign $spec orient roles
    set x $core_llx
    foreach role $roles next [lrange $roles 1 end] {
        if {![dict exists $role_inst $role]} {
            set x1 [expr {$role eq "east" ? $core_urx : $x + $corridor_width}]
            lappend channels $side $role $x $x1
            set x $x1
            continue
        }
        set inst [dict get $role_inst $role]
        set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
        set y [expr {$side eq "north" ? $core_ury - $height : $core_lly}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [macro_width $role]}]
        if {[dict exists $role_inst $next]} { set x [expr {$x + $macro_gap}] }
    }
}

# KEEP-OUTS
# Rows stop short of every macro. Corridors and east strips keep room for the port buses, which can cross the macro rows only there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set macro_height [expr {[[[dict get $role_inst rob_data_high] getMaster] getHeight] / 1000.0}]
foreach {side role x0 x1} $channels {
    set y0 [expr {$side eq "north" ? $core_ury - $macro_height : $core_lly}]
    set y1 [expr {$y0 + $macro_height}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setMaxDensity $channel_density
}

save_stage 1_floorplan
