# gatesyn tools/synth.tcl OUT_DIR, from the repository root

set out [lindex $argv 0]
if {$out eq ""} { set out build/synth }
file mkdir $out/reports

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# libraries, slow corner; the first sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# scan flops are swapped in by the flow after the floorplan, so synthesis
# must not take them as enable flops
set_dont_use {sg13g2_sdf* sg13g2_sighold}

# registers as written, so that every RTL register pairs with a flop
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set list [open rtl/files.f]
set sources {}
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} { lappend sources $line }
}
close $list

# name the bits of unpacked arrays as Yosys's slang reader does (over the
# whole array, memories by word and bit), since sign-off reads the RTL that
# way and pairs flip-flops by name. Named by element, valid_register[2] of a
# [2:10] array met the RTL's bit 2, which holds element 8.
read_rtl -top mbe -arrays bits {*}$sources

read_sdc -read_dir /opt/signoff constraints/mbe_func.sdc

# instantiated clock gates stay, also where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates in the RTL: [llength $gates]"
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages

# netlist and the constraints that go with it
write_netlist $out/mbe.v
write_register_record $out/reports/registers.txt
file copy -force constraints/mbe_func.sdc $out/mbe.sdc

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 30 > $out/reports/paths.txt
report_checks -path_count 200 -format end > $out/reports/endpoints.txt
report_check_types -violators > $out/reports/electrical.txt
report_memories > $out/reports/memories.txt

# cell count against the planned size, macros, buffers and ties aside as
# sign-off counts
set cells 0
set macros 0
set buffers 0
set ties 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[string match sg13g2_tie* [get_property $cell ref_name]]} { incr ties }
}
set summary [open $out/reports/summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "logic_cells [expr {$cells - $buffers - $ties}]"
set registers 0
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro]} { incr registers }
}
puts $summary "registers $registers"
puts $summary "cell_area_um2 [format %.0f $area]"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary
