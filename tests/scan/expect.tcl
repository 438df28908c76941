# Writes the module scan_expect from the stitching report: each chain's length, and a check that every flop
# holds the bit that its place in the chain gives it.
lassign $argv report
set channel [open $report]
set chains [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+) \S+ (\d+)} $line -> number length]} {
    set chain $number
    dict set chains $chain length $length
    dict set chains $chain flops {}
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    dict with chains $chain { lappend flops [string map {\\ {}} $name] }
  }
}
close $channel

set count [dict size $chains]
puts "module scan_expect;"
puts ""
set lengths [lmap chain [lsort -integer [dict keys $chains]] { dict get $chains $chain length }]
puts "  int lengths \[$count\] = '{[join $lengths {, }]};"
puts ""
puts "  task automatic check_order;"
dict for {chain entry} $chains {
  set place 0
  foreach name [dict get $entry flops] {
    puts "    if (scan_shift_tb.dut.\\$name .Q !== scan_shift_tb.fed\[$chain\]\[scan_shift_tb.cycles - 1 - $place\])"
    puts "      scan_shift_tb.mismatch(\"chain $chain place $place: [string map {\\ \\\\ \" \\\"} $name] holds a wrong bit\");"
    incr place
  }
  if {$place != [dict get $entry length]} {
    error "chain $chain lists $place flops for a length of [dict get $entry length]"
  }
}
puts "  endtask"
puts ""
puts "endmodule"
