source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
read_def $::env(IMAGE_DEF)

# Cells, macros and pins without the power grid, which would cover the placement; a routed picture keeps the signal
# layers and hides only the top metals.
set hidden {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[info exists ::env(IMAGE_ROUTES)]} { set hidden {TopMetal1 TopMetal2} }
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(IMAGE_RUDY)]} {
    lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
