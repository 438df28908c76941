# Reads EXTRACT_DEF (with the libraries) or EXTRACT_DB unless a design is loaded already. Writes
# EXTRACT_NAME_slow.spef (max RC), EXTRACT_NAME_typ.spef (nominal) and EXTRACT_NAME_fast.spef (min RC).
if {[info exists ::env(EXTRACT_DEF)]} {
  source [file join [file dirname [info script]] common.tcl]
  read_libraries
  read_def $::env(EXTRACT_DEF)
} elseif {[ord::get_db_block] eq "NULL"} {
  read_db $::env(EXTRACT_DB)
}
set spef_name $::env(EXTRACT_NAME)

# VIA RESISTANCE
# Each cut layer gets a fixed resistance per via, in ohms, the values that sign-off's extraction uses.
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# NOMINAL EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef ${spef_name}_typ.spef

# CORNERS
# The rules hold the nominal model alone. Max and min RC scale every capacitance, coupling included, by 1.12
# and 0.88 through the capacitance unit of the header, and keep the resistance, as sign-off derives its corners.
proc write_scaled_spef {source target factor} {
  set input [open $source]
  set output [open $target.tmp w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    error "$source: no *C_UNIT line"
  }
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.tmp $target
}

write_scaled_spef ${spef_name}_typ.spef ${spef_name}_slow.spef 1.12
write_scaled_spef ${spef_name}_typ.spef ${spef_name}_fast.spef 0.88
