foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and blockages only: the supply grid and the signal wires
# would hide the keep-out and the macros' outlines.
gui::show {
  gui::fit
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # Cells named in PICTURE_USED take a highlight of their own, so they are
  # picked one by one out of the pattern's cells.
  if { [info exists ::env(PICTURE_USED)] } {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if { [lsearch -exact $::env(PICTURE_USED) $name] >= 0 } {
        select -type Inst -name $name -highlight 1
      } elseif { [string match $::env(PICTURE_HIGHLIGHT) $name] } {
        select -type Inst -name $name -highlight 0
      }
    }
  } elseif { [info exists ::env(PICTURE_HIGHLIGHT)] } {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  if { [info exists ::env(PICTURE_AREA)] } {
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  }
} false
if { ![file exists $::env(PICTURE_PNG)] } {
  error "no picture written to $::env(PICTURE_PNG)"
}
