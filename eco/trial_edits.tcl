# The trial change keeps the function, so that every check can judge the
# spares it uses. Registers are named, and each takes the spares of the
# nearest cluster whose cells are still unused.

proc nearest_cluster {inst_name kinds} {
  set block [ord::get_db_block]
  lassign [[$block findInst $inst_name] getLocation] x y
  set best ""
  foreach spare [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop$} [$spare getName] -> index]} continue
    set unused 1
    foreach kind $kinds {
      foreach iterm [[$block findInst spare_${index}_$kind] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}
            && [[$iterm getNet] getName] ne "spare_${index}_low"} { set unused 0 }
      }
    }
    if {!$unused} continue
    lassign [[$block findInst spare_${index}_[lindex $kinds 0]] getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
  }
  if {$best eq ""} { utl::error FLW 990 "no unused cluster for $inst_name" }
  utl::info FLW 991 "$inst_name takes cluster [lindex $best 1], [expr {[lindex $best 0] / 1000.0}] um away"
  lindex $best 1
}

# inverter pair into a D net with several ns of setup slack at the slow corner
set register {u_pass0.u_history.g_bank\[0\].u_scheduler.access_data\[48\]$_DFF_P_}
set cluster [nearest_cluster $register {inv_0 inv_1}]
set data [eco_net_of $register D]

eco_connect spare_${cluster}_inv_0 A $data
eco_connect spare_${cluster}_inv_0 Y eco_trial_inverted
eco_connect spare_${cluster}_inv_1 A eco_trial_inverted
eco_connect spare_${cluster}_inv_1 Y eco_trial_data
eco_connect $register D eco_trial_data

# The spare flop clones an ungated register whose reset is the core reset,
# as the spare's is, and takes the functional loads of its Q nearest to the
# clone, half of them. Both keep their own scan links and clock leaves.
set original {u_regs.status_sticky\[1\]$_DFF_PP0_}
set cluster [nearest_cluster $original {flop}]
set clone spare_${cluster}_flop
eco_connect $clone D [eco_net_of $original D]

set block [ord::get_db_block]
lassign [[$block findInst $clone] getLocation] clone_x clone_y
set loads {}
foreach iterm [[$block findNet [eco_net_of $original Q]] getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list [expr {abs($x - $clone_x) + abs($y - $clone_y)}] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set output [eco_net_of $clone Q]
foreach load [lrange [lsort -integer -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]] {
  eco_connect [lindex $load 1] [lindex $load 2] $output
}
