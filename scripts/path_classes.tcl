source $::env(FLOW_SETTINGS)
set_thread_count $threads
set stage $::env(PATH_STAGE)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5000}]

# TIMING
# A placed stage with estimated wires, or the final one with its slow extraction.
read_db $build_dir/$stage.odb
load_scenes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        read_spef -corner $name $build_dir/final_[dict get {slow slow fast fast} [scene_corner $name]].spef
    }
} elseif {[regexp {route} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# CLASSES
# The first pattern that matches a path's start and end names its class.
set classes {
    {drain copy read}       {u_sb_data\.u_drn_\w+\.u_macro/}  {.}
    {forwarding copy read}  {u_sb_data\.u_fwd_\w+\.u_macro/}  {.}
    {ROB read}              {u_rob\.u_\w+\.u_macro/}          {.}
    {SRAM write}            {.}                               {\.u_macro/}
    {freed-entry allocation} {^u_axi_port\.r_}               {^u_tracker\.g_read\[}
    {freed-ID loop}         {^u_axi_port\.[rb]_}              {.}
    {issue loop}            {^u_req_port\.}                   {.}
    {request inputs}        {^req_}                           {.}
    {AXI inputs}            {^axi_}                           {.}
    {other inputs}          {^[a-z_]+(\[\d+\])?$}             {.}
    {writeback outputs}     {.}                               {^wb_}
    {request outputs}       {.}                               {^req_}
    {AXI outputs}           {.}                               {^axi_}
    {other outputs}         {.}                               {^[a-z_]+(\[\d+\])?$}
}

proc class_of {start end} {
    foreach {name start_pattern end_pattern} $::classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} { return $name }
    }
    set source [expr {[regexp {^([^./]+)\.} $start -> unit] ? $unit : $start}]
    if {[regexp {^clockgate} $end]} { return "$source to clock-gate enables" }
    set target [expr {[regexp {^([^./]+)\.} $end -> unit] ? $unit : $end}]
    return "$source to $target"
}

# PATHS
# The worst path to each endpoint at the slow corner of the functional mode.
set found {}
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count $count -endpoint_path_count 1 \
                  -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [class_of $start $end]
    dict lappend found $class [list $slack $start $end]
}
if {![dict size $found]} { error "path_classes: no path found at $stage" }

set rows {}
dict for {class paths} $found {
    set paths [lsort -real -index 0 $paths]
    set below 0
    foreach path $paths { if {[lindex $path 0] < 0} { incr below } }
    lappend rows [list [lindex $paths 0 0] $class [llength $paths] $below [lindex $paths 0 1] [lindex $paths 0 2]]
}
puts [format "%-26s %9s %9s %9s  %s" class "worst ns" endpoints negative "worst path"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack class paths below start end
    puts [format "%-26s %+9.3f %9d %9d  %s -> %s" $class $slack $paths $below $start $end]
}
