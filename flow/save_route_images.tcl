# ==========================================================================
# save_route_images.tcl : pictures of the routed strip and its congestion
# ==========================================================================

source flow/common.tcl
read_libraries
read_db $results_dir/6_final.odb
file mkdir $reports_dir

set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# --------------------------------------------------------------------------
# Routed layout
# --------------------------------------------------------------------------
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2400 [file normalize $reports_dir/6_final.png]

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
save_image -area $area -width 2400 [file normalize $reports_dir/6_clock.png]

# --------------------------------------------------------------------------
# Overview for the README
# --------------------------------------------------------------------------
# Cells only, each unit's flops in a colour of their own, small enough for
# the README.
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
foreach {pattern colour} {
    u_ingress*                       0
    u_wander_restore.u_wander*       1
    u_wander_restore.u_delay_line*   2
    u_wander_restore.u_restore*      3
    u_ffe*                           4
    u_lms*                           5
    u_slicer*                        6
    u_burst_timer*                   7
    u_mac_if*                        7
    u_axi_regs*                      7
} {
    select -type Inst -name $pattern -highlight $colour
}
save_image -area $area -width 800 [file normalize $reports_dir/6_overview.png]
