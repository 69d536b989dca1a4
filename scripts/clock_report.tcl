source [file join [file dirname [info script]] layout_session.tcl]

# utilization of the core, fill and decap cells left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "UTILIZATION core %.2f x %.2f um %.0f um2, %d cells %.0f um2, macros %.0f um2, %.2f %% with macros, %.2f %% of the core outside macros" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# clock sinks: every flip-flop, and the clock pin of every macro
set sinks [dict create register {} macro {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { dict lappend sinks register $pin }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$iterm getName]]
    if {[sta::is_clock $pin]} { dict lappend sinks macro $pin }
  }
}
if {![llength [dict get $sinks macro]]} { fail "no macro clock pin found" }

# the rising-edge latency at each sink, midway between early and late
set latency [dict create]
foreach kind {register macro} {
  foreach pin [dict get $sinks $kind] {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found 0
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
      set rise [lindex [[sta::find_clock $clock] waveform] 0]
      dict lappend latency [list $clock $kind] [expr {($early + $late) / 2 - $rise}]
      set found 1
    }
    if {!$found} { fail "no rising clock arrival at [get_full_name $pin]" }
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

foreach clock [lsort -unique [lmap key [dict keys $latency] { lindex $key 0 }]] {
  set everything {}
  foreach kind {register macro} {
    if {![dict exists $latency [list $clock $kind]]} continue
    set values [dict get $latency [list $clock $kind]]
    lappend everything {*}$values
    puts [format "CLOCK %s %s %d %.3f %.3f %.3f %.3f" $clock $kind {*}[stats $values]]
  }
  puts [format "CLOCK %s all %d %.3f %.3f %.3f %.3f" $clock {*}[stats $everything]]
}

# worst slack between the two clocks in each direction, which bounds the skew
# that the chip may leave between the clock pins
proc worst {from to side} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
  if {![llength $ends]} { fail "no $side path from $from to $to" }
  get_property [lindex $ends 0] slack
}
foreach {from to} {clk ctl_clk ctl_clk clk} {
  puts [format "CROSS %s %s %.3f %.3f" $from $to [worst $from $to max] [worst $from $to min]]
}

# hold repair cells on the paths between the clocks: every endpoint's worst
# hold path, and the cells on it that the repair named
foreach {from to} {clk ctl_clk ctl_clk clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name]} { dict set cells $name [get_property [get_cells $name] ref_name] }
    }
  }
  set kinds [dict create]
  dict for {name master} $cells { dict incr kinds $master }
  puts [format "CROSSCELLS %s %s %d %d %s" $from $to [llength $paths] [dict size $cells] \
    [join [lmap {master count} [lsort -stride 2 [dict get $kinds]] {format "%s=%d" $master $count}] ","]]
}
