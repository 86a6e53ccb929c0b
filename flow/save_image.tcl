# ==========================================================================
# save_image.tcl : picture of the placed design
# ==========================================================================

source flow/settings.tcl
read_db $results_dir/3_3_place.odb
file mkdir $reports_dir

# Cells, SRAMs, blockages and pins; supply straps and wiring hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Flops of each unit in a colour of their own, west to east in data flow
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

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 2400 [file normalize $reports_dir/3_place.png]
