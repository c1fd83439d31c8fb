# Bank gate check: every SRAM clocked straight from its own bank gate, which
# takes its edge from its own tap and stands at the macro's pin channel
proc check_bank_gates {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set faults 0
  set count 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] ||
        [llength [$net getITerms]] != 2} {
      puts "Bank gate missing at [$inst getName]"
      incr faults
      continue
    }
    set gate [$driver getInst]
    set tap [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$tap eq "NULL" || ![string match clock_tap_* [[$tap getInst] getName]] ||
        [llength [[[$gate findITerm CLK] getNet] getITerms]] != 2} {
      puts "Bank gate [$gate getName] not fed by a tap of its own"
      incr faults
    }
    set pin [[$inst findITerm clk] getBBox]
    lassign [$gate getLocation] x y
    set span [expr {double(abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)) / $dbu}]
    set farthest [expr {max($farthest, $span)}]
    if {$span > $limit_um} {
      puts [format "Bank gate %s %.1f um from its macro's clock pin" [$gate getName] $span]
      incr faults
    }
  }
  puts [format "Bank gates: %d SRAMs, %d faults, farthest gate %.1f um from its clock pin" $count $faults $farthest]
  if {$count != 20 || $faults} {
    error "bank gate check failed: $count SRAMs, $faults faults"
  }
}
