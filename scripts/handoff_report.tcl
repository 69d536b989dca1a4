source [file join [file dirname [info script]] layout_session.tcl]

# The hold enable and the broadcast nets, as
#   ROW item nets depth sinks slack driver
# where depth counts buffer and inverter levels from the root net to the
# farthest load and slack is the worst setup slack through the root's driver.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tree {net} {
  set depth 0
  set sinks 0
  set frontier [list $net]
  for {set level 0} {[llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      incr sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
          incr sinks
          set depth [expr {max($depth, $level)}]
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  list $depth $sinks
}

proc setup_slack {iterm} {
  set slack [get_property [get_pins [$iterm getName]] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
  return $slack
}

proc row {item nets depth sinks slack driver} {
  set shown [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
  puts "ROW $item $nets $depth $sinks $shown $driver"
}

# hold enable: the first nets that every source register reaches through
# logic alone, ahead of the buffer tree
set sources {}
foreach pattern $::env(MBE_HOLD_SOURCES) {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    lappend sources [$q getNet]
    incr found
  }
  if {!$found} { puts "MISSING pipe_hold: no register matches $pattern" }
}

set reach [dict create]
set bit 0
foreach source $sources {
  set frontier [list $source]
  for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set name [$net getName]
      set mask [expr {[dict exists $reach $name] ? [dict get $reach $name] : 0}]
      if {($mask >> $bit) & 1} continue
      dict set reach $name [expr {$mask | (1 << $bit)}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  incr bit
}

set all [expr {(1 << $bit) - 1}]
set roots 0
if {$bit} {
  dict for {name mask} $reach {
    if {$mask != $all} continue
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || [is_repeater [$driver getInst]]} continue
    set later 0
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [[$iterm getNet] getName]
      if {[dict exists $reach $input] && [dict get $reach $input] == $all} { set later 1 }
    }
    if {$later} continue
    lassign [tree $net] depth sinks
    row pipe_hold 1 $depth $sinks [setup_slack $driver] [$driver getName]
    incr roots

    # the SRAM enables that the hold enable reaches, which the macro clock
    # lead makes the tightest of its endpoints
    set enables [get_pins -quiet -hierarchical */A_MEN]
    if {![llength $enables]} {
      puts "MISSING pipe_hold_men: no SRAM enable pin"
      continue
    }
    set paths [find_timing_paths -path_delay max -through [get_pins [$driver getName]] -to $enables \
      -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      row pipe_hold_men 1 $depth 0 "" [$driver getName]
      continue
    }
    set worst_men [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    row pipe_hold_men 1 $depth [llength $paths] $worst_men [$driver getName]
  }
}
if {!$roots} { puts "MISSING pipe_hold: no net is reached by all $bit source registers" }

# broadcast nets by name, one net for each driving register or gate
foreach {item pattern} $::env(MBE_BROADCAST_NETS) {
  set count 0
  set deepest 0
  set widest 0
  set worst ""
  set worst_driver ""
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [tree $net] depth sinks
    set slack [setup_slack $driver]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_driver [$driver getName]
    }
    set deepest [expr {max($deepest, $depth)}]
    set widest [expr {max($widest, $sinks)}]
    incr count
  }
  if {!$count} {
    puts "MISSING $item: no driven net matches $pattern"
  } else {
    row $item $count $deepest $widest $worst [expr {$worst_driver eq "" ? "-" : $worst_driver}]
  }
}

puts "WORST [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
