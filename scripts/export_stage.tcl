# Stage database to DEF or Verilog

read_db $::env(STAGE_DATABASE)
if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
}
if {[info exists ::env(STAGE_VERILOG)]} {
  write_verilog $::env(STAGE_VERILOG)
}
