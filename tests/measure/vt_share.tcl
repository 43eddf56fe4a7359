# Threshold flavour share of a layout

read_db $::env(VT_DB)
set flavour $::env(VT_FLAVOUR)
set limit $::env(VT_LIMIT_PCT)

# Count standard cells by flavour suffix, leaving out macros and physical-only cells
set total 0
set matching 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_$flavour" [$master getName]]} {
    incr matching
  }
}
set share [expr {$total ? 100.0 * $matching / $total : 0.0}]
puts [format "vt: %d of %d cells are %s, %.2f%% against at most %s%%" $matching $total $flavour $share $limit]
if {$total == 0 || $share > $limit} {
  puts "vt: FAIL"
  exit 1
}
puts "vt: PASS"
