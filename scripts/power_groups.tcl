# Connectivity for the power breakdown

set script power_groups
foreach name {BDM_SIGNOFF_RUN BDM_POWER_OUT} {
  if {![info exists env($name)]} {
    puts "$script: FAIL $name is not set"
    exit 1
  }
}
set run $env(BDM_SIGNOFF_RUN)
set output $env(BDM_POWER_OUT)
set database $run/layout/final.odb

if {![file readable $database]} {
  puts "$script: FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
file mkdir $output

# Write every instance and its signal pins
# Names lose their escapes, as in sign-off's table of instance power.
set handle [open $output/connectivity.tsv w]
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  puts $handle "inst\t$name\t[$master getName]\t[$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $handle "pin\t$name\t[[$iterm getMTerm] getName]\t$direction\t[string map {\\ {}} [$net getName]]"
    incr pins
  }
}

# Write the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[string map {\\ {}} [$net getName]]"
}
close $handle
puts "$script: wrote [llength [$block getInsts]] instances and $pins pins to $output/connectivity.tsv"
