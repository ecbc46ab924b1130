read_db $::env(POWER_DB)

# one line an instance: name, master, and its output pins; then one line a port
set block [ord::get_db_block]
set file [open $::env(POWER_LIST) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set outputs {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  puts $file [list instance [$inst getName] [$master getName] [$master getType] $outputs]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL"} {
    puts $file [list port [$port getName] [$port getIoType]]
  }
}
close $file
