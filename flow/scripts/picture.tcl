# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed or routed database
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)

# The view is drawn by the GUI, which runs headless with QT_QPA_PLATFORM=offscreen
gui::show {
  gui::fit

  # Cells and macros, without the grid that hides them
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Each unit in its own colour
  set group 0
  # Instance names escape their brackets, which ? matches
  foreach pattern {
    u_lookup/g_bank??0??.*  u_lookup/g_bank??1??.*  u_lookup/g_bank??2??.*  u_lookup/g_bank??3??.*
    u_lookup/u_*  u_miss/g_walker*  u_miss/u_*  u_config/*
  } {
    select -type Inst -name $pattern -highlight $group
    incr group
  }

  save_image -width 640 $::env(PICTURE_PNG)
} false
