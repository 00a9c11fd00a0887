# Spare cells untied, for the spare reports' tests

source flow/setup.tcl
read_db $::env(SPARES_DB)

# Disconnect the first input of each spare whose master matches, up to the limit (0 for every one). The flow holds the
# spares and their tie nets with dont_touch, which is lifted for the change.
set untied {}
foreach inst [find_spares] {
  if {![string match $::env(UNTIE_MASTERS) [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      break
    }
  }
  lappend untied [$inst getName]
  if {$::env(UNTIE_LIMIT) && [llength $untied] >= $::env(UNTIE_LIMIT)} break
}
if {![llength $untied]} {
  error "untie: no spare matches $::env(UNTIE_MASTERS)"
}
puts "untie: [join $untied " "]"
write_db $::env(UNTIE_OUT)
