# deliberate bad input: the scratch change of release 1.6 with a register
# behind a clock gate, which a clone on an opened spare gate, clocked on every
# edge, would not copy; the edit file itself must stop on it
set trial [open [file join [file dirname [info script]] .. .. .. eco spare_flop_trial.tcl]]
set text [read $trial]
close $trial
if {![regsub {set original \{[^\}]*\}} $text {set original {u_geometry.last_line\[10\]$_DFFE_PP0P_}} text]} {
  error "the edit file names no register"
}
eval $text
