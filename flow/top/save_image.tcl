# Layout picture without the supply straps, which would hide the cells.
proc top_picture {path {hidden {Metal5 TopMetal1 TopMetal2}}} {
  set options {}
  foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -width 2400 {*}$options $path
}
