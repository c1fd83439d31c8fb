source flow/technology.tcl
source flow/settings.tcl

set_thread_count $::env(THREADS)
set input $::env(METAL_ECO_DB)
set net_list $::env(METAL_ECO_NETS)
set output $::env(METAL_ECO_OUT)

set times {}
set started [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  lappend ::times $name [expr {($now - $::started) / 1000.0}]
  puts [format "Metal ECO route: %s took %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
step_done read

# Listed nets
set channel [open $net_list]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set names [lsort -unique [lmap name $names {string trim $name}]]
if {![llength $names]} {
  error "metal ECO route: $net_list lists no net"
}
set missing {}
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "metal ECO route: listed net $name is a supply or special net"
  } else {
    dict set changed $name $net
  }
}
if {[llength $missing]} {
  error "metal ECO route: [llength $missing] listed nets are not in $input: [lrange $missing 0 9]"
}

# Changed nets lose their wires
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

# Held nets
# The detailed router rips up and moves any routed net near its work, wire
# type FIXED or not, but it never touches a special net. Each held net is
# therefore made special for the session, with a special wire that repeats
# its shapes exactly. Shape type STRIPE makes the router take a box as drawn,
# where type NONE would extend it by half its width at each end. The router
# destroys the wire of every net, special or not, before it writes its own,
# so each held net's wire is detached until the router is done.
proc previous_point {wire index} {
  set x {}
  set y {}
  set layer {}
  while {$x eq {} || $y eq {} || $layer eq {}} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 0x1f}] {
      2 {
        set index $data
        continue
      }
      4 {if {$x eq {}} {set x $data}}
      5 {if {$y eq {}} {set y $data}}
      0 - 1 {if {$layer eq {}} {set layer [odb::dbTechLayer_getTechLayer $::tech $data]}}
      7 - 8 {
        if {$layer eq {}} {
          if {($opcode & 0x1f) == 8} {
            set via [odb::dbTechVia_getTechVia $::tech $data]
          } else {
            set via [odb::dbVia_getVia $::block $data]
          }
          if {$opcode & 0x80} {
            set layer [$via getTopLayer]
          } else {
            set layer [$via getBottomLayer]
          }
        }
      }
    }
    incr index -1
  }
  return [list $layer $x $y]
}

proc hold_box {swire layer x1 y1 x2 y2} {
  # The router reads a box whose sides are both odd as an error, so such a
  # patch is held as two overlapping boxes of even width.
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 STRIPE
    odb::dbSBox_create $swire $layer [expr {$x2 - 2}] $y1 $x2 $y2 STRIPE
    incr ::odd_patches
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

set held {}
set held_guides {}
set held_wires {}
set held_shapes 0
set odd_patches 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  # The router also reads every net's guides, and stops on those of a special net.
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    dict set held_guides [$net getName] $guides
    $net clearGuides
  }
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$piece cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
      } else {
        hold_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr held_shapes
    }
  }
  # Patches (RECT) are not paths, so they are read from the wire's codes.
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lassign [previous_point $wire [expr {$index - 1}]] layer x y
    set offsets {}
    foreach k {0 1 2 3} {
      lappend offsets [$wire getData [expr {$index + $k}]]
    }
    lassign $offsets x1 y1 x2 y2
    hold_box $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    incr held_shapes
  }
  $wire detach
  dict set held_wires [$net getName] $wire
}
puts "Metal ECO route: [dict size $changed] nets to route, [llength $held] held as special with $held_shapes shapes ($odd_patches odd patches split)"
step_done hold

# Global route of the changed nets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose
step_done global_route

# Detailed route of the changed nets
# Pin access is kept as the input has it. Computed again, it skips the pins of
# special nets and then stops (DRT-0300) on writing their access points.
detailed_route -output_drc ${output}_drc.rpt -output_maze ${output}_maze.log -no_pin_access -verbose 1
step_done detailed_route

set drc_count 0
if {[file exists ${output}_drc.rpt]} {
  set channel [open ${output}_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Metal ECO route: $drc_count violations"

# Held nets as they were, guides included
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[dict exists $held_wires [$net getName]]} {
    [dict get $held_wires [$net getName]] attach $net
  }
  if {[dict exists $held_guides [$net getName]]} {
    foreach guide [dict get $held_guides [$net getName]] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
}

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
}
step_done release

# The database is written ahead of extraction, which drops the router's patches.
write_db $output.odb
write_def $output.def
step_done write
if {$drc_count > 0} {
  error "metal ECO route: the router left $drc_count violations (${output}_drc.rpt)"
}
if {[llength $unrouted]} {
  error "metal ECO route: [llength $unrouted] listed nets have no wire: [lrange $unrouted 0 9]"
}

# Everything else as in the input
exec openroad -python -exit flow/metal_eco/route_compare.py $input $output.odb $net_list >@ stdout 2>@ stderr
step_done compare

set channel [open ${output}_times.txt w]
foreach {name seconds} $times {
  puts $channel [format "%-15s %7.1f s" $name $seconds]
}
close $channel
