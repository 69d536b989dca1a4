# instances that no repair may touch, one name a line, for the own checks
# that read the DEF, which does not carry the attribute
read_db $::env(ODB_FILE)
set list [open $::env(LIST_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { puts $list [$inst getName] }
}
close $list
