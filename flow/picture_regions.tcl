# Coosa-BRC placed layout by unit and region

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Colour the cells of each unit group, by the units that the density
# report gave each cell
set groups {
  0 {u_firN}
  1 {u_correlator u_snapN u_capture u_noise_ram}
  2 {u_bandN u_band_sum {port out_data}}
  3 {u_coef_synth u_coef_bank u_basis_ram}
  4 {u_weight_unit u_weight_ram u_update_seq u_gate_ana u_gate_wgt u_gate_syn}
  5 {u_reg_bank u_bridge u_core_rst_sync u_reg_rst_sync {port host_rdata} {port host_ack}}
}
set group_of [dict create]
foreach {group units} $groups {
  foreach unit $units {
    dict set group_of $unit $group
  }
}
set unit_of [dict create]
set units_file [open $::env(PICTURE_UNITS)]
while {[gets $units_file line] >= 0} {
  set space [string first " " $line]
  dict set unit_of [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $units_file

# A name read from the DEF keeps its escapes, which the report has not
set coloured 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $unit_of $name]} continue
  set unit [dict get $unit_of $name]
  if {[dict exists $group_of $unit]} {
    gui::highlight_inst [$inst getName] [dict get $group_of $unit]
    incr coloured
  }
}
puts "picture_regions: $coloured cells coloured"

# Mark the engine band's lower edge and the three filter stripes
lassign [ord::get_core_area] core_left core_bottom core_right core_top
set stripe_top [expr {$core_top - $::env(ENGINE_DEPTH)}]
set stripe [expr {($stripe_top - $core_bottom) / 3.0}]
for {set band 0} {$band < 3} {incr band} {
  set y [expr {$stripe_top - $band * $stripe}]
  gui::add_ruler $core_left $y $core_right $y "" "" 0
}

# The graphical mode writes no picture without an area
save_image -resolution $::env(PICTURE_RESOLUTION) -area [ord::get_die_area] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
