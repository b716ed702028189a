# Coosa-BRC scan flop swap

source flow/common.tcl

read_stage taps
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Swap each flop for the scan flop of the same drive and threshold. The scan
# input joins the data input until the chains are stitched, so every flop
# keeps its function in either mode.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "scan_swap: no scan flop for [[$inst getMaster] getName] ($name)"
  }
  set scan_flop [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
global_connect

# Stop if a flop without a scan twin is left
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![regexp {^(SDFH|ICG|DLL)} [$master getName]] && ![$master isBlock]} {
    puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
puts "scan_swap: $swapped flops swapped"
if {$left} {
  error "scan_swap: $left flops are left without scan"
}

write_stage scan_swap
