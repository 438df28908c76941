source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop becomes its scan twin under the same name. The masters differ in pin count, so the instance is
# made anew and its nets are joined again. SCE goes to scan_en now; SCD is joined when the chains are stitched.
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $twins $name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdfrbp_* $name] && $name ne "sg13g2_slgcp_1"} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $name]] $inst_name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"

save_stage 2_1_scan
