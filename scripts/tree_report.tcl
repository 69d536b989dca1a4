source [file join [file dirname [info script]] layout_session.tcl]

# Wide nets of the logic as built at placement, and the two resets, as
#   TREE name driver sinks depth setup_slack
#   RESET name driver sinks depth recovery_slack removal_slack
# Depth counts the buffer and inverter levels from the root net to the
# farthest load, repeaters of a long root wire included.

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc tree_loads {net} {
  set depth 0
  set loads {}
  set frontier [list $net]
  for {set level 0} {[llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && ![string match hold* [$inst getName]]} {
          set out [output_of $inst]
          if {$out ne ""} { lappend next [$out getNet] }
        } else {
          lappend loads $iterm
          set depth [expr {max($depth, $level)}]
        }
      }
    }
    set frontier $next
  }
  list $depth $loads
}

# the root of a tree: up through repeaters to the first other driver
proc root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_repeater [$driver getInst]]} { return [list $net $driver] }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return [list $net $driver] }
    set net [$input getNet]
  }
}

proc worst {pins side} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  if {![llength $paths]} { return "none" }
  format %.3f [get_property [lindex $paths 0] slack]
}

proc pin_list {iterms} {
  get_pins [lmap iterm $iterms { string map {\\ ""} [$iterm getName] }]
}

# resets: the roots of the nets into the reset pins, tie cells apart
set resets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [root_of [$iterm getNet]] root driver
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict set resets [$root getName] $driver
}
foreach {pattern label} {*u_core_reset* core *u_control_reset* control} {
  set found 0
  dict for {name driver} $resets {
    set net [$block findNet $name]
    set reaches 0
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [root_of [$iterm getNet]] above source
      if {$source ne "" && [string match $pattern [[$source getInst] getName]]} { set reaches 1 }
    }
    if {!$reaches} continue
    lassign [tree_loads $net] depth loads
    set pins [pin_list [lmap iterm $loads { expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $iterm : [continue]} }]]
    puts "RESET $label [$driver getName] [llength $loads] $depth [worst $pins max] [worst $pins min]"
    set found 1
  }
  if {!$found} { puts "MISSING reset $label: no reset tree is driven from $pattern" }
}

# nets built as trees at placement: the root above each tree's cells
set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(load_tree_\d+|scan_en_tree|test_mode_tree)_} [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  lassign [root_of [$input getNet]] root driver
  dict set roots [$root getName] $driver
}
if {![dict size $roots]} { puts "MISSING trees: no cell of a tree built at placement" }
dict for {name driver} $roots {
  set net [$block findNet $name]
  lassign [tree_loads $net] depth loads
  if {$driver eq ""} {
    set from [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
    set slack [worst [pin_list $loads] max]
  } else {
    set from [$driver getName]
    set slack [get_property [get_pins [string map {\\ ""} $from]] slack_max]
    set slack [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}]
  }
  puts "TREE $name $from [llength $loads] $depth $slack"
}
