source [file join [file dirname [info script]] layout_session.tcl]

# Hold repair cells (every instance named hold*) and the timing endpoints
# that each reaches, as
#   CELL name master count endpoint...
#   ENDPOINT pin owner slack launch_clock capture_clock startpoint
# where owner is macro, cell or port, and the ENDPOINT lines give the worst
# hold path into each endpoint that some hold cell reaches.

set cells [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { dict set cells [string map {\\ ""} [$inst getName]] $inst }
}
if {![dict size $cells]} { fail "no hold cell in the layout" }

set reached [dict create]
foreach name [lsort -dictionary [dict keys $cells]] {
  set inst [dict get $cells $name]
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach pin [get_fanout -from [get_pins $name/[[$iterm getMTerm] getName]] -endpoints_only -flat] {
      lappend ends [get_full_name $pin]
    }
  }
  set ends [lsort -unique $ends]
  foreach end $ends {
    dict set reached $end 1
  }
  puts "CELL $name [[$inst getMaster] getName] [llength $ends] [join $ends]"
}
puts "CELLS [dict size $cells]"

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return "none" }
  get_name $clock
}

proc find_pin {name} {
  if {[string first / $name] < 0} { return [get_ports $name] }
  get_pins $name
}

# worst hold path of each endpoint, read before the next search
set worst [dict create]
set pins [lmap end [dict keys $reached] { find_pin $end }]
if {[llength $pins]} {
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
    dict set worst $end [list $slack [clock_name [get_property $path startpoint_clock]] \
      [clock_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]]]
  }
}

foreach end [lsort [dict keys $reached]] {
  set owner port
  if {[string first / $end] >= 0} {
    set master [[sta::sta_to_db_inst [[get_pins $end] instance]] getMaster]
    set owner [expr {[$master isBlock] ? "macro" : "cell"}]
  }
  if {[dict exists $worst $end]} {
    lassign [dict get $worst $end] slack launch capture start
    puts [format "ENDPOINT %s %s %.4f %s %s %s" $end $owner $slack $launch $capture $start]
  } else {
    puts "ENDPOINT $end $owner none none none none"
  }
}
puts "ENDPOINTS [dict size $reached]"
