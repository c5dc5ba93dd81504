# openroad -gui with QT_QPA_PLATFORM=offscreen: a picture of FLOW_IMAGE_ODB
read_db $::env(FLOW_IMAGE_ODB)

# Without a query of the block first, the offscreen view stays empty and
# save_image fails (GUI-0078).
set block [ord::get_db_block]
puts "picture of [$block getName]"
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 2.0
set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true

# signal wires only once the design is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 700 $::env(FLOW_IMAGE_PNG)

# estimated congestion over the macros, with its colour scale
gui::set_heatmap RUDY ShowLegend 1
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 700 [file rootname $::env(FLOW_IMAGE_PNG)]_congestion.png
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

# the supply grid alone
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $area -width 700 [file rootname $::env(FLOW_IMAGE_PNG)]_grid.png
exit
