source fix/settings.tcl
read_db $start_dir/final.odb
load_scenes
set_propagated_clocks
foreach scene [get_scenes] {
    set name [get_name $scene]
    read_spef -corner $name $start_dir/final_[scene_corner $name].spef
}

# SLACK OF THE MOVED LOADS
# Worst setup slack at the slow corner through each load that the patch moves, in the start layout.
set in [open $build_dir/patch_loads.txt]
set out [open $build_dir/start_slack.txt w]
while {[gets $in line] >= 0} {
    lassign $line inst pin
    set slack [get_property [get_pins "$inst/$pin"] slack_max]
    puts $out "$inst $pin $slack"
}
close $in
close $out
