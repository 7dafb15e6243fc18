read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(IMAGE_DEF)

# wire demand over supply from the placement (RUDY), over cells and macros
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Via1 Via2 Via3 Via4 TopVia1} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true]
save_image -width 3000 {*}$options [file rootname $::env(IMAGE_DEF)]_congestion.png
gui::dump_heatmap RUDY [file rootname $::env(IMAGE_DEF)]_congestion.csv
