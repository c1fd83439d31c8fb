source flow/technology.tcl
source flow/spare_check.tcl

set eco_dir $::env(METAL_ECO_DIR)
read_db $::env(METAL_ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare edits
source $::env(METAL_ECO_EDITS)

set channel [open $::env(METAL_ECO_NETS)]
set route_nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set route_nets [lsearch -all -inline -not -glob $route_nets {#*}]

# A new cell in place of one spare
# This is the change as it must not be made: one taken spare gate gives its
# connections to a new cell of its master, placed on fill near it, and goes
# back to its tie-low. The frozen check of the change must then fail.
if {[info exists ::env(METAL_ECO_NEW_CELL)] && $::env(METAL_ECO_NEW_CELL)} {
  set spare ""
  foreach name $eco_spares_taken {
    if {![string match *_tie_* $name] && ![string match *SDFH* $name]} {
      set spare [$block findInst $name]
      break
    }
  }
  if {$spare eq ""} {
    error "new cell variant: the change takes no spare gate"
  }
  set master [$spare getMaster]
  lassign [$spare getLocation] spare_x spare_y

  # Fill and decap cells that abut in one row, nearest the spare first
  set fill {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend fill [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $x $y $inst]
    }
  }
  set fill [lsort -real -index 0 $fill]
  set by_place {}
  foreach entry $fill {
    lassign $entry distance x y inst
    dict set by_place $x,$y $inst
  }
  set site {}
  foreach entry $fill {
    lassign $entry distance x y inst
    set run [list $inst]
    set width [[$inst getMaster] getWidth]
    while {$width < [$master getWidth] && [dict exists $by_place [expr {$x + $width}],$y]} {
      set next [dict get $by_place [expr {$x + $width}],$y]
      lappend run $next
      incr width [[$next getMaster] getWidth]
    }
    if {$width >= [$master getWidth]} {
      set site [list $x $y [$inst getOrient] $run]
      break
    }
  }
  if {$site eq {}} {
    error "new cell variant: no run of fill wide enough for [$master getName]"
  }
  lassign $site x y orient run
  foreach inst $run {
    odb::dbInst_destroy $inst
  }
  set cell [odb::dbInst_create $block $master metal_eco_new_cell]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED

  # Connections move from the spare to the new cell
  $spare setDoNotTouch 0
  regexp {^spare_([0-9]+)_} [$spare getName] -> cluster
  set low [$block findNet spare_${cluster}_low]
  $low setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    [$cell findITerm [[$iterm getMTerm] getName]] connect $net
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  $low setDoNotTouch 1
  $spare setDoNotTouch 1
  set eco_spares_taken [lsearch -all -inline -not -exact $eco_spares_taken [$spare getName]]
  lappend route_nets [$low getName]
  filler_placement -prefix FILL_ECO_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  puts [format "New cell variant: [$master getName] metal_eco_new_cell at (%.3f, %.3f) um in place of [$spare getName], on [llength $run] fill cells" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

check_spares $block $eco_spares_taken

set channel [open $eco_dir/route_nets.txt w]
puts $channel [join [lsort -unique $route_nets] \n]
close $channel
set channel [open $eco_dir/spares_taken.txt w]
puts $channel [join $eco_spares_taken \n]
close $channel

write_db $eco_dir/edited.odb
