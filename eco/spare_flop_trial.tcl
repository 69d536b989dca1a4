# Scratch change on a release 1.6 layout: one spare flop taken into service
# as a clone of a register, which keeps the function. The register is named.
# The spare flop, its group's clock gate and the inverter that opens that gate
# are found by rule, because a rebuilt layout can group the spare flops
# differently.

set block [ord::get_db_block]

proc manhattan {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# the first cell above a clock pin that is no buffer, or none for a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

# The register stands 35 um from a spare flop on the layout it was chosen on,
# has over 5 ns of setup slack at the slow corner into D and out of Q, and
# four functional loads. It is clocked by clk without a clock gate and reset
# by the core reset, as a spare flop is once its gate is open.
set original {u_geometry.u_setup.busy$_DFF_PP0_}
set register [$block findInst $original]
if {$register eq "NULL"} { utl::error FLW 990 "no register $original" }
if {[clock_source [$register findITerm CLK]] ne ""} { utl::error FLW 997 "$original is behind a clock gate" }

set loads {}
foreach iterm [[$block findNet [eco_net_of $original Q]] getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
  lappend loads $iterm
}
if {[llength $loads] < 2} { utl::error FLW 991 "$original has [llength $loads] functional loads, too few to halve" }

# nearest unused spare flop
set clone ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop$} [$inst getName] -> cluster]} continue
  if {[eco_net_of [$inst getName] D] ne "spare_${cluster}_low"} continue
  set distance [manhattan $inst $register]
  if {$clone eq "" || $distance < [lindex $clone 0]} { set clone [list $distance [$inst getName]] }
}
if {$clone eq ""} { utl::error FLW 992 "no unused spare flop" }
lassign $clone distance clone
utl::info FLW 993 "$original takes $clone, [expr {$distance / 1000.0}] um away"

# its clock gate, above the buffers of the gated branch
set gate [clock_source [[$block findInst $clone] findITerm CLK]]
if {$gate eq "" || ![string match spare_gate_* [$gate getName]]} {
  utl::error FLW 994 "$clone is clocked by no spare clock gate"
}
set gate [$gate getName]

# The gate opens on an unused spare inverter nearest to it, whose input is
# already on its cluster's tie-low net, so its output is a constant 1.
set inverter ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_inv_\d$} [$inst getName] -> cluster]} continue
  if {[eco_net_of [$inst getName] A] ne "spare_${cluster}_low"} continue
  if {[[$inst findITerm Y] getNet] ne "NULL"} continue
  set distance [manhattan $inst [$block findInst $gate]]
  if {$inverter eq "" || $distance < [lindex $inverter 0]} { set inverter [list $distance [$inst getName]] }
}
if {$inverter eq ""} { utl::error FLW 995 "no unused spare inverter" }
lassign $inverter distance inverter
utl::info FLW 996 "$gate opens on $inverter, [expr {$distance / 1000.0}] um away, in place of [eco_net_of $gate GATE]"

eco_connect $inverter Y eco_spare_open
eco_connect $gate GATE eco_spare_open

# The clone shares the register's D and takes the half of its functional
# loads nearest to it. Both keep their own scan links and clock leaves.
eco_connect $clone D [eco_net_of $original D]

set output [eco_net_of $clone Q]
set nearest [lsort -integer -index 0 [lmap iterm $loads {
  list [manhattan [$iterm getInst] [$block findInst $clone]] [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]]
foreach load [lrange $nearest 0 [expr {[llength $nearest] / 2 - 1}]] {
  eco_connect [lindex $load 1] [lindex $load 2] $output
}
