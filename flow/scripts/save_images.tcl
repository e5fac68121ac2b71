read_db $::env(FLOW_INPUT)
set stem $::env(FLOW_REPORTS)/[file rootname [file tail $::env(FLOW_INPUT)]]

# The supply straps on Metal5 and TopMetal1 would hide the cells.
save_image -width 1200 -display_option {{Layers/TopMetal1} false} -display_option {{Layers/Metal5} false} \
  ${stem}_layout.png
save_image -width 1200 -display_option {{Heat Maps/Placement Density} true} ${stem}_density.png
save_image -width 1200 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_rudy.png
