source [file join [file dirname [info script]] layout_session.tcl]

if {![info exists ::env(MBE_ECO_USED)] || ![file readable $::env(MBE_ECO_USED)]} { fail "no list of used spares" }
set used {}
set list [open $::env(MBE_ECO_USED)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend used $line
}
close $list
if {[llength $used] == 0} { fail "the list of used spares is empty" }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc tied {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} { return 0 }
  }
  return 1
}

proc clock_arrival {pin} {
  set pin [get_pins $pin]
  format "late %.3f early %.3f" [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# A used spare gate is timed through its output, a used spare flop into its
# D and out of its clock pin. Every one of them must lie on a timed path,
# except a used tie cell and a used gate whose inputs are all tied, which
# drive constants. A spare clock gate is timed into its enable, unless that
# is a constant, and its clock arrival is given. A spare flop that shares its
# D with a register is a clone of it, and its clock arrival is given against
# that register's.
set missing 0
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    puts "PATHS $name constant, a tie cell on no timed path"
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set loaded 1 }
  }
  if {$loaded && [tied $inst]} {
    puts "PATHS $name constant, every input tied"
    continue
  }
  if {[string match sg13g2_slgcp* $master]} {
    puts "PATHS $name clock gate, GCLK [clock_arrival $name/GCLK]"
    set enable [driver_of [[$inst findITerm GATE] getNet]]
    if {$enable ne "NULL" && [tied $enable]} {
      puts "PATHS $name enable constant, from [$enable getName]"
      continue
    }
    set queries [list enable [list -to $name/GATE]]
  } elseif {[string match sg13g2_sdf* $master]} {
    set queries [list into [list -to $name/D] from [list -from $name/CLK]]
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [[$iterm getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
      puts "PATHS $name clock [clock_arrival $name/CLK], [$other getName] [clock_arrival [$other getName]/CLK]"
    }
  } else {
    set queries {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend queries through [list -through $name/[[$iterm getMTerm] getName]] }
    }
  }
  foreach {label selection} $queries {
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst eq ""} {
        puts "PATHS $name $label $check none"
        incr missing
        continue
      }
      lassign $worst slack start end
      puts [format "PATHS %s %s %s %.3f from %s to %s" $name $label $check $slack $start $end]
    }
  }
}
if {$missing} { fail "$missing queries of used spares found no timed path" }
