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

# A used spare gate is timed through its output, a used spare flop into its
# D and out of its clock pin. Every one of them must lie on a timed path,
# except a used tie cell, which drives a constant.
set missing 0
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    puts "PATHS $name constant, a tie cell on no timed path"
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set queries [list into [list -to $name/D] from [list -from $name/CLK]]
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
